"""Scan chains at both levels: count, lengths, boundaries, lockup latches and synchronizer ends."""

import argparse
import glob
import os
import re
import sys
import traceback

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, describe, find_database  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--stage", help="stage name, e.g. 3_place; default the latest that exists")
parser.add_argument("--build", default="build")
parser.add_argument("--partition-db")
parser.add_argument("--top-db")
parser.add_argument("--rtl", default="rtl", help="RTL folder, read for the synchronizer instances")
parser.add_argument("--partition-chains", type=int, default=12)
parser.add_argument("--top-chains", type=int, default=4)
parser.add_argument("--partitions", type=int, default=8)
parser.add_argument("--max-ratio", type=float, default=1.10)
parser.add_argument("--map", help="write each chain's length and inversion count to this file")
args = parser.parse_args()

results = Results("check_chains")
PARTITION_MASTER = "tfe_partition"
LOCKUP_PREFIX = "DLLx1"
SCAN_PREFIX = "SDFH"


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB", "INV"))


# Synchronizer instance names, read from the RTL
def synchronizer_instances(folder):
    names = set()
    pattern = re.compile(r"\b(tfe_sync|tfe_reset_sync)\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
    for path in glob.glob(os.path.join(folder, "**", "*.sv"), recursive=True):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in pattern.finditer(text):
            if match.group(3) != "module":
                names.add(match.group(3))
    return names


class Level:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.ports = {plain(bterm.getName()): bterm for bterm in self.block.getBTerms()}
        self.flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith(SCAN_PREFIX)]
        self.clock_cache = {}

    # Clock root of a pin: back through buffers, inverters and clock gates to a port
    def clock_root(self, inst):
        net = inst.findITerm("CLK").getNet()
        path = []
        for _ in range(100):
            if net is None:
                return None
            if net.getId() in self.clock_cache:
                root = self.clock_cache[net.getId()]
                break
            path.append(net.getId())
            if net.getBTerms():
                root = plain(net.getBTerms()[0].getName())
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0].getInst()
            inputs = [iterm for iterm in driver.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
            if not inputs:
                return None
            net = inputs[0].getNet()
        else:
            return None
        for net_id in path:
            self.clock_cache[net_id] = root
        return root

    # Chain elements fed by a net, through buffers and inverters. Functional loads are skipped.
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out["):
                    found.append(("port", plain(bterm.getName()), None, parity))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.getName().startswith(SCAN_PREFIX) and pin == "SI":
                    found.append(("flop", inst, None, parity))
                elif master.getName().startswith(LOCKUP_PREFIX) and pin == "D":
                    found.append(("latch", inst, None, parity))
                elif master.getName() == PARTITION_MASTER and pin.startswith("scan_in["):
                    found.append(("block", inst, pin, parity))
                elif is_buffer(master):
                    inverts = 1 if master.getName().startswith("INV") else 0
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            pending.append((output.getNet(), parity ^ inverts))
        return found

    # Follow chain k from its scan_in port to a scan_out port
    def trace(self, port_index):
        name = f"scan_in[{port_index}]"
        if name not in self.ports or self.ports[name].getNet() is None:
            return {"error": f"no net on {name}"}
        chain = {"elements": [], "error": None, "end": None, "inversions": 0}
        net = self.ports[name].getNet()
        visited = set()
        while True:
            following = self.successors(net)
            if len(following) != 1:
                labels = [f"{kind} {plain(obj.getName()) if kind != 'port' else obj}" for kind, obj, _, _ in following]
                chain["error"] = (f"after {len(chain['elements'])} elements the chain "
                                  f"{'stops' if not following else 'forks into ' + ', '.join(labels[:4])}")
                return chain
            kind, obj, pin, parity = following[0]
            chain["inversions"] += parity + (1 if kind == "flop" else 0)
            if kind == "port":
                chain["end"] = obj
                return chain
            if obj.getId() in visited and kind != "block":
                chain["error"] = f"loop at {plain(obj.getName())}"
                return chain
            visited.add(obj.getId())
            chain["elements"].append((kind, obj, pin))
            if kind == "flop":
                net = obj.findITerm("QN").getNet()
            elif kind == "latch":
                net = obj.findITerm("Q").getNet()
            else:
                net = obj.findITerm(pin.replace("scan_in", "scan_out")).getNet()


def load(level_name, override):
    path = override or find_database(args.build, level_name, args.stage)
    if path is None or not os.path.isfile(path):
        results.fail(f"{level_name} database", f"none found ({override or args.build + '/' + level_name}, "
                     f"stage {args.stage or 'latest'})")
        return None
    print(f"read  {level_name}: {describe(path)}", flush=True)
    return Level(path)


def judge_chain(level, label, chain, synchronizer_stage):
    flops = [obj for kind, obj, _ in chain["elements"] if kind == "flop"]
    scan_elements = [(kind, obj) for kind, obj, _ in chain["elements"] if kind in ("flop", "latch")]

    # Clock changes need a lockup latch on the launching clock
    missing = []
    latches = 0
    previous = None
    latch_between = None
    for kind, obj in scan_elements:
        if kind == "latch":
            latches += 1
            latch_between = obj
            continue
        if previous is not None:
            source = level.clock_root(previous)
            target = level.clock_root(obj)
            if source is None or target is None:
                missing.append(f"{plain(obj.getName())}: clock root not found")
            elif source != target:
                if latch_between is None:
                    missing.append(f"{plain(previous.getName())} ({source}) -> {plain(obj.getName())} ({target})")
                elif level.clock_root(latch_between) != source:
                    missing.append(f"latch {plain(latch_between.getName())} not on launching clock {source}")
        previous = obj
        latch_between = None
    clocks = sorted({str(level.clock_root(flop)) for flop in flops})
    results.check(f"{label} lockup latches", not missing,
                  f"clocks {', '.join(clocks)}, {latches} latch(es)" +
                  (f", missing at {'; '.join(missing[:3])}" if missing else ""), "DLLx1 at every clock change")

    # Last flop before scan_out
    if flops:
        last = plain(flops[-1].getName())
        results.check(f"{label} last flop", not synchronizer_stage.search(last), last,
                      "not a synchronizer's first stage")
    return len(flops)


instances = synchronizer_instances(args.rtl)
if instances:
    synchronizer_stage = re.compile(r"(^|\.)(" + "|".join(sorted(instances)) + r")\.stage1(\$|\[|$)")
else:
    synchronizer_stage = re.compile(r"(^|\.)stage1(\$|\[|$)")
print(f"read  {args.rtl}: synchronizer instances {', '.join(sorted(instances)) or 'none'}", flush=True)

try:
    partition = load("tfe_partition", args.partition_db)
    top = load("tfe_engine", args.top_db)
    partition_lengths = {}
    top_lengths = {}
    chain_map = []

    # Partition chains
    if partition is not None:
        on_chain = set()
        for k in range(args.partition_chains):
            chain = partition.trace(k)
            label = f"partition chain {k}"
            if chain["error"] or chain["end"] != f"scan_out[{k}]":
                results.fail(label, chain["error"] or f"ends at {chain['end']}, not scan_out[{k}]")
                continue
            blocks = [obj for kind, obj, _ in chain["elements"] if kind == "block"]
            if blocks:
                results.fail(label, f"passes through block {plain(blocks[0].getName())}")
            partition_lengths[k] = judge_chain(partition, label, chain, synchronizer_stage)
            chain_map.append(f"tfe_partition {k} {partition_lengths[k]} {chain['inversions']}")
            on_chain.update(obj.getId() for kind, obj, _ in chain["elements"] if kind == "flop")
            print(f"      {label}: {partition_lengths[k]} flops", flush=True)
        extra = [name for name in partition.ports if re.fullmatch(r"scan_in\[(\d+)\]", name)
                 and int(name[8:-1]) >= args.partition_chains]
        results.check("partition scan ports", not extra and len(partition_lengths) == args.partition_chains,
                      f"{len(partition_lengths)} chains traced, {len(extra)} extra scan_in ports",
                      args.partition_chains)
        off = [plain(flop.getName()) for flop in partition.flops if flop.getId() not in on_chain]
        results.check("partition flops on a chain", not off,
                      f"{len(partition.flops) - len(off)} of {len(partition.flops)}" +
                      (f", missing {', '.join(off[:3])}" if off else ""), "every scan flop")
        found = [plain(flop.getName()) for flop in partition.flops if synchronizer_stage.search(plain(flop.getName()))]
        print(f"      partition synchronizer first stages: {len(found)}", flush=True)

    # Top chains, and the partitions' chains as they pass the top
    if top is not None:
        blocks = sorted((inst for inst in top.block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: plain(inst.getName()))
        results.check("partition instances", len(blocks) == args.partitions,
                      f"{len(blocks)} ({', '.join(plain(b.getName()) for b in blocks)})", args.partitions)
        owner = {}
        for k in range(args.partitions * args.partition_chains):
            chain = top.trace(k)
            label = f"engine chain {k}"
            p, i = divmod(k, args.partition_chains)
            if chain["error"] or chain["end"] != f"scan_out[{k}]":
                results.fail(label, chain["error"] or f"ends at {chain['end']}, not scan_out[{k}]")
                continue
            kinds = [kind for kind, _, _ in chain["elements"]]
            if kinds != ["block"] or chain["elements"][0][2] != f"scan_in[{i}]":
                results.fail(label, "leaves its partition: " + ", ".join(
                    f"{kind} {plain(obj.getName())}{'/' + pin if pin else ''}" for kind, obj, pin in chain["elements"][:4]))
                continue
            inst = chain["elements"][0][1]
            numbers = re.findall(r"\d+", plain(inst.getName()))
            owner.setdefault(p, set()).add(plain(inst.getName()))
            if not numbers or int(numbers[-1]) != p:
                results.fail(label, f"runs through {plain(inst.getName())}, expected partition {p}")
                continue
            top_lengths[k] = partition_lengths.get(i)
        for p in range(args.partitions):
            names = owner.get(p, set())
            results.check(f"chains {p * args.partition_chains}-{(p + 1) * args.partition_chains - 1}",
                          len(names) == 1 and all(top_lengths.get(p * args.partition_chains + i) is not None
                                                  for i in range(args.partition_chains)),
                          f"each from the engine's port through {', '.join(sorted(names)) or 'no partition'}"
                          f" to the same partition pin", "one partition, scan_in[i] to scan_out[i]")

        on_chain = set()
        first_top = args.partitions * args.partition_chains
        for k in range(first_top, first_top + args.top_chains):
            chain = top.trace(k)
            label = f"engine chain {k}"
            if chain["error"] or chain["end"] != f"scan_out[{k}]":
                results.fail(label, chain["error"] or f"ends at {chain['end']}, not scan_out[{k}]")
                continue
            entered = [obj for kind, obj, _ in chain["elements"] if kind == "block"]
            if entered:
                results.fail(label, f"enters partition {plain(entered[0].getName())}")
                continue
            top_lengths[k] = judge_chain(top, label, chain, synchronizer_stage)
            chain_map.append(f"tfe_engine {k} {top_lengths[k]} {chain['inversions']}")
            on_chain.update(obj.getId() for kind, obj, _ in chain["elements"] if kind == "flop")
            print(f"      {label}: {top_lengths[k]} flops", flush=True)
        off = [plain(flop.getName()) for flop in top.flops if flop.getId() not in on_chain]
        results.check("engine flops on a chain", not off,
                      f"{len(top.flops) - len(off)} of {len(top.flops)}" +
                      (f", missing {', '.join(off[:3])}" if off else ""), "every scan flop")
        found = [plain(flop.getName()) for flop in top.flops if synchronizer_stage.search(plain(flop.getName()))]
        results.check("engine synchronizer first stages found", bool(found) or not instances,
                      f"{len(found)} in the database for {len(instances)} instances in the RTL",
                      "at least one where the RTL has synchronizers")

    if args.map:
        with open(args.map, "w") as out:
            out.write("\n".join(chain_map) + "\n")

    # Balance across all chains of the engine
    lengths = [length for length in top_lengths.values() if length]
    expected = args.partitions * args.partition_chains + args.top_chains
    if len(lengths) == expected and min(lengths) > 0:
        ratio = max(lengths) / min(lengths)
        results.check("chain balance", ratio <= args.max_ratio,
                      f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}, max/min {ratio:.3f}",
                      f"{args.max_ratio:.2f}")
    else:
        results.fail("chain balance", f"{len(lengths)} of {expected} chains measured")
except Exception:
    traceback.print_exc()
    results.fail("check_chains", "crashed")

results.finish()
