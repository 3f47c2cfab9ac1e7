import json
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/slice/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tcl = design.evalTclString
rules = json.load(open(f"{build}/rules/slice/rules.json"))


def um(value):
    return int(round(value * dbu))


def snap(value, grid):
    return value // grid * grid


def index(inst):
    return int(re.search(r"(\d+)", inst.getName()).group(1))


def place(inst, x, y, orient):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x / dbu} {y / dbu}}} -orientation {orient}")
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")


def keep_out(inst, halo):
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - halo, die.xMin()), max(box.yMin() - halo, die.yMin()),
                          min(box.xMax() + halo, die.xMax()), min(box.yMax() + halo, die.yMax()))


channel = um(10.0)
west_strip = um(6.0)
east_strip = um(6.0)
# The strip between the lanes and the west SRAM column carries the lanes' buses north and south to the
# gap between the SRAM pairs. At 12 um it ran out of vertical tracks beside lanes 1 and 2, and the global
# router detoured over the lanes' east edges, where no horizontal track is free (slice 14).
lane_strip = um(30.0)
south_strip = um(10.0)
sram_gap = um(15.0)
sram_halo = um(2.0)
lane_halo = um(1.0)
site_width = um(0.054)
row_height = um(0.27)
# place_macro puts macro pins on the M4 tracks, so macros are laid out on that grid from the start
track = um(0.048)

# lanes stacked on the west, lane 0 at the north, each touching the west strip
lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lmf_lane"), key=index)
lane_width = lanes[0].getMaster().getWidth()
lane_height = lanes[0].getMaster().getHeight()
span_bottom = snap(die.yMin() + south_strip, track)
lane_x = snap(die.xMin() + west_strip, track)
lane_pitch = snap(lane_height + channel + track - 1, track)
lane_y = {}
for inst in lanes:
    lane_y[index(inst)] = span_bottom + (len(lanes) - 1 - index(inst)) * lane_pitch
    place(inst, lane_x, lane_y[index(inst)], "R0")
span_top = lane_y[0] + lane_height
span_middle = (span_bottom + span_top) // 2

# filter SRAMs in two columns of two pairs around the span's middle, pins facing the queue strip
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"), key=index)
sram_width = srams[0].getMaster().getWidth()
sram_height = srams[0].getMaster().getHeight()
column_x = {"MY": snap(lane_x + lane_width + lane_strip, site_width),
            "R0": snap(die.xMax() - east_strip - sram_width, site_width)}
upper = snap(span_middle + sram_gap // 2 + track - 1, track)
lower = snap(span_middle - sram_gap // 2 - sram_height, track)
# The SRAMs of a pair stand a few M4 tracks apart, since a pin at the corner where two abutted SRAMs
# meet could be reached only within the M4 spacing of the other SRAM's obstruction.
pair_gap = 20 * track
slots = [upper + sram_height + pair_gap, upper, lower, lower - sram_height - pair_gap]
for number, inst in enumerate(srams):
    orient = "MY" if number < 4 else "R0"
    place(inst, column_x[orient], slots[number % 4], orient)
queue_strip = column_x["R0"] - column_x["MY"] - sram_width
print(f"strips: west {west_strip / dbu:.2f}, lane column {lane_width / dbu:.2f}, "
      f"top {lane_strip / dbu:.2f} + sram {sram_width / dbu:.2f} + queues {queue_strip / dbu:.2f} + sram + east {east_strip / dbu:.2f} um")

# the lanes' abstract leaves M6 open, so that the global router keeps M7 over them
lane_layer = tech.getDB().getTech().findLayer("M6")
# M7 stays open over the lanes for nets that cross them, except along each lane's east edge. There the
# global router ran nets north and south on M7 over the lane's last gcells and stepped onto M6 inside the
# lane's obstruction to reach the top's cells and the lane's pins beside the edge (slice 15: 107 M6
# overflows, all horizontal at capacity 0, x 186.4 to 188.1 um), and the detailed router then dropped
# its vias into the lane (93 violations left, 17 shorts at sign-off).
edge_layer = tech.getDB().getTech().findLayer("M7")
edge_strip = um(2.0)
for inst in lanes:
    inst.setPlacementStatus("FIRM")
    keep_out(inst, lane_halo)
    box = inst.getBBox()
    odb.dbObstruction_create(block, lane_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbObstruction_create(block, edge_layer, box.xMax() - edge_strip, box.yMin(), box.xMax(), box.yMax())
for inst in srams:
    inst.setPlacementStatus("FIRM")
    keep_out(inst, sram_halo)

tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {sram_halo / dbu} -halo_width_y {sram_halo / dbu}")

# one M7 track in four stays free for chip nets crossing the slice
layer = tech.getDB().getTech().findLayer(rules["reserved_layer"])
pitch = um(rules["reserved_pitch"])
half = um(rules["reserved_width"]) // 2
x = die.xMin() + um(rules["reserved_offset"])
reserved = 0
# The keep-out is a thin line on the track's centre. Drawn at the track's full width, it also cost both
# neighbouring tracks in global routing, which then had one M7 track in four over the lanes, not three.
keep_out_half = um(0.001)
while x + half <= die.xMax():
    odb.dbObstruction_create(block, layer, x - keep_out_half, die.yMin(), x + keep_out_half, die.yMax())
    reserved += 1
    x += pitch
print(f"reserved {rules['reserved_layer']} tracks: {reserved}, every {rules['reserved_pitch']} um from {rules['reserved_offset']} um")

# pins by edge, the DMA streams of each lane level with their lane
buses = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    buses.setdefault(re.sub(r"\[\d+\]$", "", bterm.getName()), []).append(bterm.getName())


def constrain(region, names):
    names.sort(key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else 0)
    listed = " ".join("{" + name + "}" for name in names)
    tcl(f"set_io_pin_constraint -region {region} -pin_names {{{listed}}}")


# the filter load enters over the top column, the ring near the column's south end
column_west = lane_x + lane_width
ring_east = column_x["MY"] + sram_width
column_top = slots[0] + sram_height + sram_halo + um(2.0)
column_bottom = slots[3] - sram_halo - um(2.0)
clock_pins = ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n")
for bus, names in sorted(buses.items()):
    match = re.match(r"dma(\d)_", bus)
    if match:
        lane = int(match.group(1))
        constrain(f"left:{lane_y[lane] / dbu:.3f}-{(lane_y[lane] + lane_height) / dbu:.3f}", names)
    elif bus.startswith("bf_"):
        constrain(f"top:{column_west / dbu:.3f}-{die.xMax() / dbu:.3f}", names)
    elif bus.startswith("op"):
        # An output pin behind the east SRAM column could be driven only from west of the column, over
        # a wire of up to 150 um with no room for a buffer (slice 15: op2_surv_tdata[96] 230 ps of wire
        # and 690 ps of slew at the pin). The outputs leave north and south of the column instead, each
        # lane's port on the side of its lane, the row positions with the southern ports.
        port = re.match(r"op(\d)_", bus)
        if port and int(port.group(1)) < 2:
            constrain(f"right:{column_top / dbu:.3f}-{die.yMax() / dbu:.3f}", names)
        else:
            constrain(f"right:{die.yMin() / dbu:.3f}-{column_bottom / dbu:.3f}", names)
    elif bus.startswith("ring_") and bus not in clock_pins:
        constrain(f"bottom:{column_west / dbu:.3f}-{ring_east / dbu:.3f}", names)
    elif bus.startswith(("scan_", "test_mode")):
        # Each lane's scan pins face south, so ports east of the lanes reach them along the channels
        # and the top column, and no chain crosses a lane.
        constrain(f"bottom:{column_west / dbu:.3f}-{die.xMax() / dbu:.3f}", names)
    elif bus not in clock_pins:
        raise SystemExit(f"port without an edge: {bus}")
    print(f"pins {bus} ({len(names)})")

# clocks and resets enter at the south-west corner, in the west strip
m5_pitch = um(0.048)
for number, name in enumerate(clock_pins):
    x = snap(die.xMin() + um(1.0) + number * um(1.2), m5_pitch) + um(0.012)
    tcl(f"place_pin -pin_name {name} -layer M5 -location {{{x / dbu} 0.25}} -pin_size {{0.048 0.5}}")
tcl("place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks")

design.writeDb(f"{build}/slice/2_2_floorplan_io.odb")
