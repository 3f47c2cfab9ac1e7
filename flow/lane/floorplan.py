import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/lane/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tcl = design.evalTclString


def um(value):
    return int(round(value * dbu))


def snap(value, grid):
    return value // grid * grid


# SRAMs flush with the north edge, pins (all on their west edge) turned east to the aligner
halo = um(2.0)
m5_pitch = um(0.048)
m4_pitch = um(0.048)
site_width = um(0.054)
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")),
               key=lambda inst: inst.getName())
master = srams[0].getMaster()
signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))

# the west SRAM's pins escape on M5 through the gap, one track each
gap = snap(2 * halo + signal_pins * m5_pitch + site_width - 1, site_width) + site_width
middle = (die.xMin() + die.xMax()) // 2
y = snap(die.yMax() - master.getHeight(), m4_pitch)
x_west = snap(middle - gap // 2 - master.getWidth(), site_width)
x_east = x_west + master.getWidth() + gap
for inst, x in zip(srams, (x_west, x_east)):
    inst.setOrient("MY")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo,
                          min(box.xMax() + halo, die.xMax()), min(box.yMax() + halo, die.yMax()))
    print(f"macro {inst.getName()} {inst.getOrient()} at ({x / dbu:.3f}, {y / dbu:.3f})")

# taps along every row, also the short ones beside the SRAMs
tcl("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

# pins by edge
edges = {
    "left": ("page_", "pidx_", "fetch_"),
    "right": ("surv_", "rowpos_", "probe_", "sel_", "cfg_", "stat_", "core_rst_n"),
    "bottom": ("scan_", "test_mode"),
}
buses = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND") or name == "core_clk":
        continue
    bus = re.sub(r"\[\d+\]$", "", name)
    buses.setdefault(bus, []).append(name)
placed = set()
for edge, prefixes in edges.items():
    for bus, names in sorted(buses.items()):
        if not bus.startswith(prefixes):
            continue
        names.sort(key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else 0)
        listed = " ".join("{" + name + "}" for name in names)
        tcl(f"set_io_pin_constraint -region {edge}:* -pin_names {{{listed}}}")
        placed.add(bus)
        print(f"pins {edge}: {bus} ({len(names)})")
missing = sorted(set(buses) - placed)
if missing:
    raise SystemExit("ports without an edge: " + " ".join(missing))

# clock at the middle of the south edge, where the channel buffer of the slice drives it
clock_x = snap(middle, m5_pitch) + um(0.012)
tcl(f"place_pin -pin_name core_clk -layer M5 -location {{{clock_x / dbu} 0}} -pin_size {{0.048 0.5}}")
tcl("place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks")

design.writeDb(f"{build}/lane/2_2_floorplan_io.odb")
