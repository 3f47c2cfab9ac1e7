# Each lane chain of the slice begins on a top flop beside its scan_in port.
#
# The scan ports stand on the south edge east of the lanes, and a lane chain's input ran from its port
# straight to the lane's pin, about 450 um for lane 0. In func mode the port has a 500 ps budget from the
# registers' mean clock (about 580 ps at SS), against a lane clock pin at about 345 ps, and routed slice 17
# missed scan_in[1] to lane 0 by 84.5 ps at SS after both ECO passes. Begun on a top flop beside the port,
# the path to the lane has a whole cycle. The flop is taken out of the top chain that held it, whose
# neighbours are joined, and the chain list is written again from the stitched netlist.
#
# Run after flow/scan/scan.py's stitch step, on its database, for the slice only.
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
source = target = os.environ["SCAN_OUT_DB"]

LANE_CHAINS = list(range(24))
TOP_CHAINS = [24, 25, 26, 27, 28, 29]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_location(bterm):
    box = next(iter(bterm.getBPins())).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_out_buffer(inst):
    """A buffer that drives a scan_out port: the stitch's own or one that placement made."""
    if not inst.getMaster().getName().startswith("BUF"):
        return False
    output = inst.findITerm("Y").getNet()
    return output is not None and any(bterm.getName().startswith("scan_out[") for bterm in output.getBTerms())


def stop(term):
    """The chain stop that a load reaches, through buffers of one load each: a scan flop's SI, a
    lane's scan_in, or a scan_out port's buffer. None for a functional load."""
    for _ in range(64):
        inst, pin = term.getInst(), term.getMTerm().getName()
        if (is_scan_flop(inst) and pin == "SI") or \
           (inst.getMaster().getName() == "lmf_lane" and pin.startswith("scan_in")) or \
           (is_out_buffer(inst) and pin == "A"):
            return term
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        output = inst.findITerm("Y").getNet()
        loads = list(output.getITerms()) if output is not None else []
        loads = [load for load in loads if load.getInst().getId() != inst.getId()]
        if len(loads) != 1 or list(output.getBTerms()):
            return None
        term = loads[0]
    return None


def successor(net):
    """The load of a net that leads on along the chain, and the stop that it reaches."""
    found = [(term, stop(term)) for term in net.getITerms() if term.isInputSignal()]
    found = [(term, reached) for term, reached in found if reached is not None]
    if len(found) != 1:
        raise SystemExit(f"chain_heads: {len(found)} chain successors on {net.getName()}")
    return found[0]


def port_load(bterm):
    """The scan_in port's net past the port's own input buffer, where a flop beside the port joins."""
    net = bterm.getNet()
    loads = list(net.getITerms())
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().findITerm("Y").getNet()
    return net


def trace(index):
    """Top flops of chain index in order, and the lanes that it passes."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops, lanes = [], []
    for _ in range(5000):
        _, term = successor(net)
        inst = term.getInst()
        if is_out_buffer(inst):
            return flops, lanes
        if inst.getMaster().getName() == "lmf_lane":
            lanes.append(inst.getName())
            lane_chain = term.getMTerm().getName().replace("scan_in", "scan_out")
            net = inst.findITerm(lane_chain).getNet()
        else:
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        if net is None:
            raise SystemExit(f"chain_heads: chain {index} ends open after {inst.getName()}")
    raise SystemExit(f"chain_heads: chain {index} does not end")


# the top chains' flops, which are the pool; the tail flops of the lane chains are not among them
pool = {}
for index in TOP_CHAINS:
    flops, lanes = trace(index)
    if lanes:
        raise SystemExit(f"chain_heads: top chain {index} passes {lanes}")
    if index == 29:
        continue
    for flop in flops:
        pool[flop.getId()] = flop

for index in LANE_CHAINS:
    bterm = block.findBTerm(f"scan_in[{index}]")
    port_x, port_y = pin_location(bterm)
    head = min(pool.values(), key=lambda inst: abs(location(inst)[0] - port_x) + abs(location(inst)[1] - port_y))
    del pool[head.getId()]

    # out of its top chain: the next stop takes what fed the head
    before = head.findITerm("SI").getNet()
    after, _ = successor(head.findITerm("QN").getNet())
    after.disconnect()
    after.connect(before)
    head.findITerm("SI").disconnect()

    # into the lane chain, between the port's buffer and the wire to the lane's pin, which keeps the
    # buffers that placement gave it
    net = port_load(bterm)
    load, lane_pin = successor(net)
    if lane_pin.getInst().getMaster().getName() != "lmf_lane":
        raise SystemExit(f"chain_heads: scan_in[{index}] reaches {lane_pin.getInst().getName()}, not a lane")
    load.disconnect()
    head.findITerm("SI").connect(net)
    load.connect(head.findITerm("QN").getNet())

# the chain list, from the netlist as now stitched
report = []
for index in LANE_CHAINS + TOP_CHAINS:
    flops, lanes = trace(index)
    clock = "ring_clk" if index == 29 else "core_clk"
    first, last = location(flops[0]), location(flops[-1])
    report.append(f"slice chain {index} {clock} flops {len(flops)} "
                  f"first {flops[0].getName()} ({first[0] / 1000:.1f}, {first[1] / 1000:.1f}) "
                  f"last {flops[-1].getName()} ({last[0] / 1000:.1f}, {last[1] / 1000:.1f})")
    if index in LANE_CHAINS and (len(flops) != 2 or len(lanes) != 1):
        raise SystemExit(f"chain_heads: lane chain {index} has {len(flops)} top flops and lanes {lanes}")
with open(f"{build}/slice/scan_chains.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
design.writeDb(target)
