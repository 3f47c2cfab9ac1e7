include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# the top holds about 300,000 cells flat with its lanes, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/slice.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lmf_lane"
lef = "build/lane/lmf_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lmf_lane_SS.lib", fast = "build/lane/lmf_lane_FF.lib", typical = "build/lane/lmf_lane_TT.lib" }

[[allow]]
what = "unread_input"
names = ["dma0_pidx_tdata[109]", "dma0_pidx_tdata[110]", "dma0_pidx_tdata[111]", "dma0_pidx_tdata[112]", "dma0_pidx_tdata[113]", "dma0_pidx_tdata[114]", "dma0_pidx_tdata[115]", "dma0_pidx_tdata[116]", "dma0_pidx_tdata[117]", "dma0_pidx_tdata[118]", "dma0_pidx_tdata[119]", "dma0_pidx_tdata[120]", "dma0_pidx_tdata[121]", "dma0_pidx_tdata[122]", "dma0_pidx_tdata[123]", "dma0_pidx_tdata[124]", "dma0_pidx_tdata[125]", "dma0_pidx_tdata[126]", "dma0_pidx_tdata[127]", "dma1_pidx_tdata[109]", "dma1_pidx_tdata[110]", "dma1_pidx_tdata[111]", "dma1_pidx_tdata[112]", "dma1_pidx_tdata[113]", "dma1_pidx_tdata[114]", "dma1_pidx_tdata[115]", "dma1_pidx_tdata[116]", "dma1_pidx_tdata[117]", "dma1_pidx_tdata[118]", "dma1_pidx_tdata[119]", "dma1_pidx_tdata[120]", "dma1_pidx_tdata[121]", "dma1_pidx_tdata[122]", "dma1_pidx_tdata[123]", "dma1_pidx_tdata[124]", "dma1_pidx_tdata[125]", "dma1_pidx_tdata[126]", "dma1_pidx_tdata[127]", "dma2_pidx_tdata[109]", "dma2_pidx_tdata[110]", "dma2_pidx_tdata[111]", "dma2_pidx_tdata[112]", "dma2_pidx_tdata[113]", "dma2_pidx_tdata[114]", "dma2_pidx_tdata[115]", "dma2_pidx_tdata[116]", "dma2_pidx_tdata[117]", "dma2_pidx_tdata[118]", "dma2_pidx_tdata[119]", "dma2_pidx_tdata[120]", "dma2_pidx_tdata[121]", "dma2_pidx_tdata[122]", "dma2_pidx_tdata[123]", "dma2_pidx_tdata[124]", "dma2_pidx_tdata[125]", "dma2_pidx_tdata[126]", "dma2_pidx_tdata[127]", "dma3_pidx_tdata[109]", "dma3_pidx_tdata[110]", "dma3_pidx_tdata[111]", "dma3_pidx_tdata[112]", "dma3_pidx_tdata[113]", "dma3_pidx_tdata[114]", "dma3_pidx_tdata[115]", "dma3_pidx_tdata[116]", "dma3_pidx_tdata[117]", "dma3_pidx_tdata[118]", "dma3_pidx_tdata[119]", "dma3_pidx_tdata[120]", "dma3_pidx_tdata[121]", "dma3_pidx_tdata[122]", "dma3_pidx_tdata[123]", "dma3_pidx_tdata[124]", "dma3_pidx_tdata[125]", "dma3_pidx_tdata[126]", "dma3_pidx_tdata[127]"]
reason = "bits 127:109 of a page-index entry are reserved, written 0 and ignored (Interface specification, page index)"

# the ring node's handshake with the core side (Interface specification, register ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_reg", "u_registers.armed_reg", "u_ring.request_reg"]
reason = "request and acknowledge of the ring handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address[*]_reg", "u_ring.request_data[*]_reg", "u_ring.request_write_reg"]
reason = "held by the ring node from the request until the acknowledge, and loaded on the core side after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_data[*]_reg", "u_registers.answer_status[1]_reg"]
to = ["u_ring.result_data[*]_reg", "u_ring.result_status[*]_reg"]
reason = "held on the core side with the acknowledge, and loaded by the ring node after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_reg", "u_ring_reset.stage2_reg"]
reason = "asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_core_ring_reset.stage1_reg", "u_core_ring_reset.stage2_reg"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain that it reaches"

[[crossing]]
scheme = "static"
from = ["u_lane*.rowpos_tdata[14]", "u_lane*.rowpos_tdata[15]", "u_lane*.rowpos_tdata[30]", "u_lane*.rowpos_tdata[31]", "u_lane*.rowpos_tdata[46]", "u_lane*.rowpos_tdata[47]", "u_lane*.rowpos_tdata[62]", "u_lane*.rowpos_tdata[63]", "u_lane*.rowpos_tdata[78]", "u_lane*.rowpos_tdata[79]", "u_lane*.rowpos_tdata[94]", "u_lane*.rowpos_tdata[95]", "u_lane*.rowpos_tdata[110]", "u_lane*.rowpos_tdata[111]", "u_lane*.rowpos_tdata[126]", "u_lane*.rowpos_tdata[127]"]
to = ["u_rowpos.even_data[*]_reg", "u_rowpos.odd_data[*]_reg"]
reason = "bits 15:14 of each lane row offset are tied to 0 inside the lane, so the lane's view gives them no clock"

# The stitch also rewires the lanes' scan inputs: each lane chain begins on a top flop beside its
# scan_in port (flow/scan/chain_heads.py), so a lane's scan_in pin is driven by that flop instead of
# the port. Inside the lane those pins reach only the scan flops' SI pins, which scan_en = 0 deselects,
# so in functional mode their value is free and they are held like the scan enable.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "lmf_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement, the lanes' scan inputs included"
