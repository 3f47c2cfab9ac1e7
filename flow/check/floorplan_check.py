import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
MAX_CHANNEL = 12.0
ROW_HEIGHT = 0.27
CLOCK_PIN_TOLERANCE = 1.0
# room between an output pin and an SRAM in front of it, for the port buffer and its keep-out
SRAM_EDGE_ROOM = 10.0
MAX_CHAIN = 2000
ORIENTATIONS = ("R0", "MY")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

EDGES = {
    "lane": [
        (r"^(page_|pidx_|fetch_)", "west"),
        (r"^(surv_|rowpos_|probe_|sel_|cfg_|stat_)", "east"),
        (r"^(core_clk|core_rst_n|scan_|test_mode)", "south"),
    ],
    "slice": [
        (r"^dma", "west"),
        (r"^bf_", "north"),
        (r"^op", "east"),
        (r"^(ring_|core_clk|core_rst_n|scan_|test_mode)", "south"),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
parser.add_argument("--lane")
parser.add_argument("--slice")
parser.add_argument("--levels", nargs="+", choices=("lane", "slice"), default=["lane", "slice"])
args = parser.parse_args()
databases = {"lane": args.lane or f"{args.build}/lane/3_place.odb",
             "slice": args.slice or f"{args.build}/slice/3_place.odb"}
databases = {level: databases[level] for level in args.levels}

failures = []


def fail(level, message):
    failures.append(f"{level}: {message}")
    print(f"FAIL {level}: {message}")


def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def through_buffers(net):
    # loads of a net, looking through the port, repair and hold buffers on the way
    loads, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB")):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
            else:
                loads.append(term)
    return loads, ports


def lane_chains():
    # the routed lane's chain lengths, which a slice chain takes over where it passes through a lane
    path = f"{args.build}/lane/scan_chains.txt"
    if not os.path.exists(path):
        return None
    lengths = {}
    for line in open(path):
        match = re.match(r"lane chain (\d+) \S+ flops (\d+) ", line)
        if not match:
            raise SystemExit(f"floorplan check: unparsed line in {path}: {line.strip()}")
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def chain_length(block, index):
    """Flops on the chain, those of the lanes it passes included, and the block's own among them."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    count = 0
    own = 0
    seen = set()
    while net is not None:
        loads, ports = through_buffers(net)
        if f"scan_out[{index}]" in ports:
            return count, own
        following = [term for term in loads if term.getInst().getId() not in seen and
                     (term.getMTerm().getName() == "SI" or
                      term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in["))]
        if len(following) != 1:
            return None
        inst = following[0].getInst()
        seen.add(inst.getId())
        if inst.getMaster().isBlock():
            lane_chain = int(re.search(r"\[(\d+)\]", following[0].getMTerm().getName()).group(1))
            if LANE_CHAINS is None or lane_chain not in LANE_CHAINS:
                return None
            count += LANE_CHAINS[lane_chain]
            output = inst.findITerm(f"scan_out[{lane_chain}]")
            net = output.getNet() if output else None
            continue
        count += 1
        own += 1
        net = inst.findITerm("QN").getNet()
    return None


LANE_CHAINS = lane_chains()


def check(level, path):
    if not os.path.exists(path):
        fail(level, f"no database {path}")
        return
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    rules = json.load(open(f"{args.build}/rules/{level}/rules.json"))
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # utilization over the core: cells, taps and macros
    used = 0
    for inst in insts:
        box = inst.getBBox()
        overlap = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())) * \
            max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
        if not inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            used += overlap
    utilization = 100.0 * used / core.area()
    print(f"{level}: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, utilization {utilization:.1f}%, "
          f"{len(insts)} instances, {len(macros)} macros")
    if level == "lane" and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(level, f"utilization {utilization:.1f}%, target {UTILIZATION}% within {UTILIZATION_TOLERANCE} points")

    # macro orientation and keep-outs
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in macros:
        if inst.getOrient() not in ORIENTATIONS:
            fail(level, f"macro {inst.getName()} placed {inst.getOrient()}")
        box = inst.getBBox()
        if not any(b.xMin() <= box.xMin() and b.yMin() <= box.yMin() and b.xMax() >= box.xMax() and b.yMax() >= box.yMax()
                   and b.getDX() * b.getDY() > box.getDX() * box.getDY() for b in blockages):
            fail(level, f"macro {inst.getName()} has no keep-out around it")

    # lane SRAMs flush with the north edge, pins facing each other
    srams = sorted((inst for inst in macros if inst.getMaster().getName().startswith("fakeram")),
                   key=lambda inst: inst.getBBox().xMin())
    if level == "lane":
        if [inst.getOrient() for inst in srams] != ["MY", "R0"]:
            fail(level, "SRAMs west to east are " + " ".join(inst.getOrient() for inst in srams) + ", planned MY R0")
        for inst in srams:
            gap = (core.yMax() - inst.getBBox().yMax()) / dbu
            if gap > ROW_HEIGHT:
                fail(level, f"SRAM {inst.getName()} {gap:.3f} um below the north edge of the core")
        clock = block.findBTerm("core_clk")
        box = next(iter(clock.getBPins())).getBBox() if clock and clock.getBPins() else None
        if box is None or edge_of(box, die) != "south" or \
                abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > CLOCK_PIN_TOLERANCE * dbu:
            fail(level, "core_clk not at the middle of the south edge")

    # channels between lanes
    lanes = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "lmf_lane"),
                   key=lambda box: box.yMin())
    for lower, upper in zip(lanes, lanes[1:]):
        channel = (upper.yMin() - lower.yMax()) / dbu
        print(f"{level}: channel {channel:.2f} um")
        if channel > MAX_CHANNEL or channel < 0:
            fail(level, f"channel of {channel:.2f} um between lanes, at most {MAX_CHANNEL}")

    # pin sides
    wrong = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = next((edge for pattern, edge in EDGES[level] if re.match(pattern, name)), None)
        pins = list(bterm.getBPins())
        if planned is None or not pins:
            fail(level, f"port {name} has no planned edge or no pin")
            continue
        found = edge_of(pins[0].getBBox(), die)
        if found != planned:
            wrong.setdefault(re.sub(r"\[\d+\]$", "", name), (planned, found))
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["top_layer"]):
            fail(level, f"port {name} on {layer}, above {rules['top_layer']}")
    for bus, (planned, found) in sorted(wrong.items()):
        fail(level, f"port {bus} on the {found} edge, planned {planned}")

    # an output needs room for its port buffer beside its pin, so none stands behind an SRAM at the edge
    faced = {}
    for bterm in block.getBTerms():
        pins = list(bterm.getBPins())
        if bterm.getIoType() != "OUTPUT" or not pins:
            continue
        box = pins[0].getBBox()
        for inst in srams:
            sram = inst.getBBox()
            if box.yMin() <= sram.yMax() and sram.yMin() <= box.yMax():
                gap = max(box.xMin() - sram.xMax(), sram.xMin() - box.xMax())
            elif box.xMin() <= sram.xMax() and sram.xMin() <= box.xMax():
                gap = max(box.yMin() - sram.yMax(), sram.yMin() - box.yMax())
            else:
                continue
            if gap < SRAM_EDGE_ROOM * dbu:
                    faced.setdefault(re.sub(r"\[\d+\]$", "", bterm.getName()), []).append(inst.getName())
    for bus, names in sorted(faced.items()):
        fail(level, f"port {bus}: {len(names)} pins behind SRAM {names[0]}, less than {SRAM_EDGE_ROOM} um from it")

    # scan chains
    chains = sorted(int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))
                    for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    chained = 0
    for index in chains:
        traced = chain_length(block, index)
        length = traced[0] if traced else None
        chained += traced[1] if traced else 0
        print(f"{level}: chain {index} {length} flops")
        if length is None:
            fail(level, f"chain {index} broken between scan_in and scan_out")
        elif length > MAX_CHAIN:
            fail(level, f"chain {index} holds {length} flops, at most {MAX_CHAIN}")

    scan_flops = sum(1 for inst in insts if inst.getMaster().getName().startswith("SDF"))
    print(f"{level}: {chained} of {scan_flops} scan flops on chains")
    if chained != scan_flops:
        fail(level, f"{scan_flops - chained} scan flops on no chain")

    # a free site beside every padded cell
    padded = set(rules["padded_masters"])
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else None
    if site is None:
        fail(level, "no rows")
    else:
        rows = {}
        for inst in insts:
            if inst.getMaster().isCore() and inst.isPlaced():
                box = inst.getBBox()
                rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getMaster().getName()))
        crowded = 0
        for cells in rows.values():
            cells.sort()
            for left, right in zip(cells, cells[1:]):
                if (left[2] in padded or right[2] in padded) and right[0] - left[1] < site * rules["padding_sites"]:
                    crowded += 1
        print(f"{level}: {crowded} padded cells without their free site")
        if crowded:
            fail(level, f"{crowded} padded cells touch a neighbour")

    # routing layers in the flow's settings
    for script in (f"flow/{level}/global_place.tcl", f"flow/{level}/place.tcl"):
        for line in open(script):
            match = re.search(r"set_routing_layers .*-signal (M\d)-(M\d)", line)
            if match and match.group(2) != rules["top_layer"]:
                fail(level, f"{script} routes signals to {match.group(2)}, the level's top is {rules['top_layer']}")


for level, path in databases.items():
    check(level, path)

if failures:
    print(f"floorplan check: {len(failures)} failed")
    sys.exit(1)
print("floorplan check: passed")
