"""Scan chains stitched by location: equal lengths, lockup latches between clocks, no chain ending on a synchronizer."""

import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
db = tech.getDB()

chains = int(env["SCAN_CHAINS"])
first_port = int(env.get("SCAN_FIRST_PORT", "0"))
port_edge = env.get("SCAN_PORT_EDGE", "east")
sync_first_stage = re.compile(env.get("SYNC_FIRST_STAGE", r"(^|\.)stage1(\$|$)"))
lockup_master = db.findMaster(env.get("LOCKUP_CELL", "DLLx1_ASAP7_75t_L"))


def plain(name):
    return name.replace("\\", "")


ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}


# Clock domain of a flop: follow the clock pin back through gates and buffers to a port.
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Serpentine order
# The level is cut into two bands a chain. Each chain runs away from the scan port edge in its first band
# and comes back in the second, so it starts and ends near its ports.
def serpentine(flops, bands):
    along, across = (0, 1) if port_edge in ("east", "west") else (1, 0)
    outward = -1 if port_edge in ("east", "north") else 1
    flops = sorted(flops, key=lambda inst: centre(inst)[across])
    order = []
    for band in range(bands):
        members = flops[band * len(flops) // bands:(band + 1) * len(flops) // bands]
        direction = outward if band % 2 == 0 else -outward
        order += sorted(members, key=lambda inst: direction * centre(inst)[along])
    return order


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for inst in flops:
    domains.setdefault(clock_port(inst), []).append(inst)
if None in domains:
    raise SystemExit("ERROR: flops without a clock port: " + " ".join(i.getName() for i in domains[None][:5]))

# Domains follow one another in the order, so a chain changes clock at most twice for each extra domain. Every
# chain begins and ends on the largest domain, so that each scan port meets the clock that the constraints time
# the scan ports against: the other domains follow the largest one's first flop. At the top, an APB register at a
# chain's end fired about 500 ps before the core registers and missed output hold (r10), and one at a chain's start
# took the scan input across the clocks without a bound in the functional modes (r12).
ranked = sorted(domains, key=lambda p: len(domains[p]))
order = []
for port in ranked:
    share = max(1, round(2 * chains * len(domains[port]) / len(flops)))
    order += serpentine(domains[port], share)
if len(ranked) > 1:
    largest = len(order) - len(domains[ranked[-1]])
    order = [order[largest]] + order[:largest] + order[largest + 1:]

lengths = [len(order) // chains + (1 if k < len(order) % chains else 0) for k in range(chains)]
segments = []
start = 0
for length in lengths:
    segments.append(order[start:start + length])
    start += length


def output_net(inst):
    qn = inst.findITerm("QN")
    if qn.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{plain(inst.getName())}_qn")
        qn.connect(net)
    return qn.getNet()


def is_first_stage(inst):
    return sync_first_stage.search(plain(inst.getName())) is not None


lockups = 0
for k, chain in enumerate(segments):
    # A synchronizer's first stage may feed nothing but its second stage and the next flop's scan input, which the
    # scan enable deselects outside shift. So it may neither drive a scan output nor a lockup latch: at the chain's
    # end or ahead of a change of clock it trades places with the nearest earlier flop of its own clock that is no
    # first stage (at the top of r12, an APB first stage fed chain 96's lockup latch and failed the crossing check).
    for position in range(len(chain) - 1, -1, -1):
        last_of_clock = position == len(chain) - 1 or clock_port(chain[position + 1]) != clock_port(chain[position])
        if not last_of_clock or not is_first_stage(chain[position]):
            continue
        for index in range(position - 1, -1, -1):
            if clock_port(chain[index]) != clock_port(chain[position]):
                break
            if not is_first_stage(chain[index]):
                chain[index], chain[position] = chain[position], chain[index]
                break
        else:
            raise SystemExit(f"ERROR: chain {k} has no flop to put after {chain[position].getName()}")

    scan_in = ports[f"scan_in[{first_port + k}]"]
    scan_out = ports[f"scan_out[{first_port + k}]"]
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{first_port + k}]"))
    chain[0].findITerm("SI").connect(scan_in.getNet())

    for previous, flop in zip(chain, chain[1:]):
        source = output_net(previous)
        if clock_port(previous) != clock_port(flop):
            # Lockup latch on the launching clock, open while it is low
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{first_port + k}_{lockups}")
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(source)
            source = odb.dbNet_create(block, f"scan_lockup_{first_port + k}_{lockups}_q")
            latch.findITerm("Q").connect(source)
            latch.setLocation(*previous.getLocation())
            latch.setPlacementStatus("PLACED")
            lockups += 1
        flop.findITerm("SI").connect(source)

    # The port leaves its constant. If the old net keeps other loads it is renamed, because a net that still
    # carries the port's name would meet the chain's net under that name in the written netlist.
    constant = scan_out.getNet()
    scan_out.disconnect()
    if constant is not None and plain(constant.getName()) == plain(scan_out.getName()):
        constant.rename(f"scan_constant_{first_port + k}")
    scan_out.connect(output_net(chain[-1]))

# Cells left driving nothing once the scan outputs moved: the tie cell and its port buffers
removed = True
while removed:
    removed = False
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.isBlock() or not master.getName().startswith(("TIELO", "TIEHI", "BUF")):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if all(iterm.getNet() is None or (len(iterm.getNet().getITerms()) == 1 and not iterm.getNet().getBTerms())
               for iterm in outputs):
            nets = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
            odb.dbInst_destroy(inst)
            for net in nets:
                odb.dbNet_destroy(net)
            removed = True

# Every scan output is driven by its chain alone: one driver, the last flop, and no net left under its name
drivers_of = {}
for net in block.getNets():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers_of[plain(net.getName())] = (net, drivers)
for k, chain in enumerate(segments):
    name = f"scan_out[{first_port + k}]"
    net = ports[name].getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst() != chain[-1]:
        raise SystemExit(f"ERROR: {name} is driven by " + ", ".join(
            f"{d.getInst().getName()}/{d.getMTerm().getName()}" for d in drivers))
    other = drivers_of.get(name)
    if other is not None and other[0] != net:
        raise SystemExit(f"ERROR: a net named {name} remains beside the port's own net")

report = open(env["CHAIN_REPORT"], "w")
report.write("chain  scan_in  scan_out  length  first  last\n")
for k, chain in enumerate(segments):
    report.write(f"{k:5d}  {first_port + k:7d}  {first_port + k:8d}  {len(chain):6d}  "
                 f"{plain(chain[0].getName())}  {plain(chain[-1].getName())}\n")
report.write(f"flops {len(order)}, clocks {', '.join(f'{p} {len(f)}' for p, f in domains.items())}, "
             f"lockup latches {lockups}\n")
report.close()
print(open(env["CHAIN_REPORT"]).read())
design.writeDb(env["OUTPUT_DB"])
