# The global router leaves some nets of the H off the trunk layers where M7 is full: on slice 16 the
# north leg went round the strip on M5 and M4, and the drivers of lanes 1 and 2 ran 92 um of M2, which
# spread the lanes' clock pins over 52 ps at SS (runs/slice_clock_tree.rst). On slice 17 the north leg
# stayed on M6 and M7 but took 58 um more guide than the plan's route, and lanes 0 and 1 got their clock
# 33 to 63 ps after lanes 2 and 3 on the routed wires. A net of the H whose guides leave the trunk layers
# for more than 10 um, or run more than 10 um beyond the plan's route, gets the plan's route as guides:
# along the strip or channel of its driver, across on the other trunk layer, with a via stack at each
# pin. The detailed router makes room for them.
import json
import os
import re
import sys

import odb

LIMIT_UM = 10.0
H_NAMES = re.compile(r"^clock_(trunk_\d+|center|side|h_north|h_south|lane_feed_\d+|lane_driver_\d+|west_feed_\d+)$")

build = os.environ["BUILD"]
with open(f"{build}/rules/slice/rules.json") as rules:
    bottom_name, top_name = json.load(rules)["clock_trunk_layers"]
source = f"{build}/slice/5_1_grt.odb"
target = f"{build}/slice/5_1_grt_clock.odb"

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
bottom = tech.findLayer(bottom_name)
top = tech.findLayer(top_name)
if bottom is None or top is None:
    sys.exit(f"clock_guides: no layers {bottom_name} {top_name}")
if bottom.getDirection() != "HORIZONTAL" or top.getDirection() != "VERTICAL":
    sys.exit(f"clock_guides: {bottom_name} must run horizontal and {top_name} vertical")
routing = {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getRoutingLevel() > 0}

grid = block.getGCellGrid()
if grid is None:
    sys.exit("clock_guides: the database has no gcell grid, no global route")
grid_x = list(grid.getGridX()) + [block.getDieArea().xMax()]
grid_y = list(grid.getGridY()) + [block.getDieArea().yMax()]


def cell_index(lines, value):
    low, high = 0, len(lines) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


def cell(x, y):
    return cell_index(grid_x, x), cell_index(grid_y, y)


def box(first, second):
    (i0, j0), (i1, j1) = first, second
    return (grid_x[min(i0, i1)], grid_y[min(j0, j1)], grid_x[max(i0, i1) + 1], grid_y[max(j0, j1) + 1])


lanes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "lmf_lane"]
if len(lanes) != 4:
    sys.exit(f"clock_guides: {len(lanes)} lanes placed, not 4")


def in_channel(y):
    """A point between the lanes' rows, in a channel, rather than beside a lane in the strip."""
    return not any(lane.yMin() <= y <= lane.yMax() for lane in lanes)


def pin_of(iterm):
    """(x, y, routing level) of an instance pin, at the middle of its box on its top layer."""
    shapes = [(shape.getTechLayer(), shape) for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()
              if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > 0]
    if not shapes:
        sys.exit(f"clock_guides: no pin shape on {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    level = max(layer.getRoutingLevel() for layer, _ in shapes)
    bbox = iterm.getBBox()
    return (bbox.xMin() + bbox.xMax()) // 2, (bbox.yMin() + bbox.yMax()) // 2, level


def off_layer_length(net):
    total = 0
    for guide in net.getGuides():
        level = guide.getLayer().getRoutingLevel()
        guide_box = guide.getBox()
        length = max(guide_box.dx(), guide_box.dy())
        if level < bottom.getRoutingLevel() and length > 2 * (grid_x[1] - grid_x[0]):
            total += length
    return total / dbu


def run_length(rect):
    """Length of a guide box that spans more than two gcells, 0 for a pin stack or a jog."""
    length = max(rect[2] - rect[0], rect[3] - rect[1])
    return length if length > 2 * (grid_x[1] - grid_x[0]) else 0


def guide_length(net):
    """Guide wire of a net on every layer, pin stacks aside, in um."""
    return sum(run_length((g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax()))
               for g in net.getGuides()) / dbu


def plan_length(boxes):
    return sum(run_length(rect) for (_, rect) in boxes) / dbu


def plan_guides(net):
    driver = None
    sinks = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
        else:
            sinks.append(iterm)
    if driver is None or not sinks or net.getBTerms():
        return None
    dx, dy, dlevel = pin_of(driver)
    dcell = cell(dx, dy)
    vertical_first = not in_channel(dy)
    boxes = {}

    def add(level, rect, term=False):
        key = (level, rect)
        boxes[key] = boxes.get(key, False) or term

    def stack(at, low, high, term_level):
        for level in range(low, high + 1):
            add(level, box(at, at), term=(level == term_level))

    top_level = top.getRoutingLevel()
    bottom_level = bottom.getRoutingLevel()
    driver_high = bottom_level
    for sink in sinks:
        sx, sy, slevel = pin_of(sink)
        scell = cell(sx, sy)
        if vertical_first:
            corner = (dcell[0], scell[1])
            first_level, second_level = top_level, bottom_level
        else:
            corner = (scell[0], dcell[1])
            first_level, second_level = bottom_level, top_level
        if sink.getInst().getMaster().isBlock():
            # A lane's clock pin lies on its south edge on a vertical layer under the lane's
            # obstruction of the trunk layers, so it is reached from the channel on its own layer.
            if vertical_first or routing[slevel].getDirection() != "VERTICAL":
                sys.exit(f"clock_guides: {net.getName()} reaches block pin "
                         f"{sink.getInst().getName()}/{sink.getMTerm().getName()} other than up from a channel")
            second_level = slevel
        if corner != dcell:
            add(first_level, box(dcell, corner))
            driver_high = max(driver_high, first_level)
        if corner != scell:
            add(second_level, box(corner, scell))
            stack(corner, min(bottom_level, second_level), top_level, None)
            sink_high = second_level
        else:
            sink_high = first_level
        if corner == dcell:
            driver_high = max(driver_high, second_level)
        stack(scell, min(slevel, sink_high), sink_high, slevel)
    stack(dcell, min(dlevel, driver_high), driver_high, dlevel)
    return boxes


changed = 0
for inst in block.getInsts():
    if not H_NAMES.match(inst.getName()):
        continue
    output = inst.findITerm("Y")
    net = output.getNet() if output is not None else None
    if net is None:
        continue
    length = off_layer_length(net)
    boxes = plan_guides(net)
    if boxes is None:
        sys.exit(f"clock_guides: {net.getName()} has no driver and sinks to route between")
    detour = guide_length(net) - plan_length(boxes)
    if length <= LIMIT_UM and detour <= LIMIT_UM:
        continue
    net.clearGuides()
    levels = {}
    for (level, rect) in boxes:
        levels.setdefault(level, []).append(rect)
    for (level, rect), term in sorted(boxes.items()):
        above = level + 1
        overlaps_above = any(r[0] < rect[2] and rect[0] < r[2] and r[1] < rect[3] and rect[1] < r[3]
                             for r in levels.get(above, []))
        via = routing[above] if overlaps_above and above in routing else routing[level]
        guide = odb.dbGuide.create(net, routing[level], via, odb.Rect(*rect), False)
        if term:
            guide.setIsConnectedToTerm(True)
    changed += 1
    print(f"clock_guides: {net.getName()}: {length:.1f} um of guide below {bottom_name} and {detour:.1f} um "
          f"beyond the plan's route replaced by {len(boxes)} guides on {bottom_name} and {top_name}")

print(f"clock_guides: {changed} nets of the H given guides on their trunk layers")
odb.write_db(db, target)
