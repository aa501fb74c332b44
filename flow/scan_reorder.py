"""Scan chains reordered along the clock tree once it is built."""

import math
import os

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()

chains = int(env["SCAN_CHAINS"])
first_port = int(env.get("SCAN_FIRST_PORT", "0"))


def plain(name):
    return name.replace("\\", "")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL")


# Next element of a chain: the scan input or lockup latch that a net reaches, through buffers
def next_in_chain(net):
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_flop(inst) and pin == "SI":
                return iterm
            if is_lockup(inst) and pin == "D":
                return iterm
            if is_buffer(inst) and output_net(inst) is not None:
                nets.append(output_net(inst))
    return None


def position(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Clock leaf of a flop: the driver of its clock net, and the driver one level above it
def clock_branch(inst):
    net = inst.findITerm("CLK").getNet()
    leaf = driver(net)
    if leaf is None:
        return ("", "")
    above = ""
    for iterm in leaf.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK") and iterm.getNet() is not None:
            parent = driver(iterm.getNet())
            above = parent.getName() if parent is not None else ""
    return (above, leaf.getName())


# Order of a run's inner flops
# Flops below one leaf buffer or gate go together, and leaves below one branch follow one another, so that most
# hops launch and capture on the same clock path. Each next group is the nearest to where the chain stands.
def reorder(run):
    if len(run) < 4:
        return run
    inner = run[1:-1]
    groups = {}
    for inst in inner:
        groups.setdefault(clock_branch(inst), []).append(inst)
    order = []
    here = position(run[0])
    current_branch = None
    while groups:
        def distance(key):
            xs = [position(i)[0] for i in groups[key]]
            ys = [position(i)[1] for i in groups[key]]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
            return (0 if key[0] == current_branch else 1, abs(centre[0] - here[0]) + abs(centre[1] - here[1]))
        key = min(groups, key=distance)
        members = groups.pop(key)
        current_branch = key[0]
        while members:
            nearest = min(members, key=lambda i: abs(position(i)[0] - here[0]) + abs(position(i)[1] - here[1]))
            members.remove(nearest)
            order.append(nearest)
            here = position(nearest)
    return [run[0]] + order + [run[-1]]


def hop_length(sequence):
    return sum(abs(position(a)[0] - position(b)[0]) + abs(position(a)[1] - position(b)[1])
               for a, b in zip(sequence, sequence[1:]))


dbu = block.getDbUnitsPerMicron()
report = open(env["CHAIN_REPORT"], "w")
report.write("chain  flops  runs  same-leaf hops before  after  hop length before (um)  after\n")
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
for k in range(chains):
    scan_in = ports[f"scan_in[{first_port + k}]"]
    # Chain elements in order: flops, with lockup latches between runs
    elements = []
    pin = next_in_chain(scan_in.getNet())
    while pin is not None:
        inst = pin.getInst()
        elements.append(inst)
        net = inst.findITerm("QN").getNet() if is_flop(inst) else inst.findITerm("Q").getNet()
        if net is None or any(plain(b.getName()) == f"scan_out[{first_port + k}]" for b in net.getBTerms()):
            break
        pin = next_in_chain(net)
        if len(elements) > 100000:
            raise SystemExit(f"ERROR: chain {first_port + k} does not end")
    runs = [[]]
    for inst in elements:
        if is_lockup(inst):
            runs.append([])
        else:
            runs[-1].append(inst)

    before = [clock_branch(a)[1] == clock_branch(b)[1] for run in runs for a, b in zip(run, run[1:])]
    length_before = sum(hop_length(run) for run in runs)
    new_runs = [reorder(run) for run in runs]
    after = [clock_branch(a)[1] == clock_branch(b)[1] for run in new_runs for a, b in zip(run, run[1:])]

    # Rewire the scan inputs of every run's inner flops to their new predecessors. Buffers left driving nothing
    # are removed.
    for old, new in zip(runs, new_runs):
        if old == new:
            continue
        for previous, flop in zip(new, new[1:]):
            si = flop.findITerm("SI")
            si.disconnect()
            si.connect(previous.findITerm("QN").getNet())
    report.write(f"{first_port + k:5d}  {sum(len(r) for r in runs):5d}  {len(runs):4d}  {sum(before):21d}  "
                 f"{sum(after):5d}  {length_before / dbu:22.0f}  {sum(hop_length(r) for r in new_runs) / dbu:5.0f}\n")

removed = True
count = 0
while removed:
    removed = False
    for inst in list(block.getInsts()):
        if not is_buffer(inst):
            continue
        net = output_net(inst)
        if net is None or (not net.getBTerms() and all(not i.isInputSignal() for i in net.getITerms())):
            for iterm in inst.getITerms():
                iterm.disconnect()
            odb.dbInst_destroy(inst)
            if net is not None and not net.getITerms():
                odb.dbNet_destroy(net)
            removed = True
            count += 1
report.write(f"buffers removed: {count}\n")
report.close()
print(open(env["CHAIN_REPORT"]).read())
design.writeDb(env["OUTPUT_DB"])
