include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

# the top's filter SRAMs, for the slice testbench in which the lane is tested
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["pidx_tdata[109]", "pidx_tdata[110]", "pidx_tdata[111]", "pidx_tdata[112]", "pidx_tdata[113]", "pidx_tdata[114]", "pidx_tdata[115]", "pidx_tdata[116]", "pidx_tdata[117]", "pidx_tdata[118]", "pidx_tdata[119]", "pidx_tdata[120]", "pidx_tdata[121]", "pidx_tdata[122]", "pidx_tdata[123]", "pidx_tdata[124]", "pidx_tdata[125]", "pidx_tdata[126]", "pidx_tdata[127]"]
reason = "bits 127:109 of a page-index entry are reserved, written 0 and ignored (Interface specification, page index)"

[[allow]]
what = "unread_input"
names = ["sel_last"]
reason = "a lane ends its scan on the page-index entry marked last, so the broadcast's last-window flag is read only by the top"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take their test enable from scan_en and its resets have no test bypass, so test_mode is not read inside the lane"

[[allow]]
what = "constant_output"
names = ["rowpos_tdata[14]", "rowpos_tdata[15]", "rowpos_tdata[30]", "rowpos_tdata[31]", "rowpos_tdata[46]", "rowpos_tdata[47]", "rowpos_tdata[62]", "rowpos_tdata[63]", "rowpos_tdata[78]", "rowpos_tdata[79]", "rowpos_tdata[94]", "rowpos_tdata[95]", "rowpos_tdata[110]", "rowpos_tdata[111]", "rowpos_tdata[126]", "rowpos_tdata[127]"]
reason = "a row offset within a window of 16,384 rows needs 14 bits, so bits 15:14 of each 16-bit offset are always 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# port budgets derived from the slice's (doc/plan.rst, lane budgets); not locked

# readies that pass through the top's output stages
[[timing.port]]
name = ["fetch_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["surv_tready", "rowpos_tready"]
modes = ["func"]
input_ns = [0.0, 0.65]

# synchronized reset, which gates the ready and valid outputs after their registers
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

# every other port, from and to the top's registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
