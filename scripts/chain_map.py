"""Map of the engine's scan chains from the routed databases, and its cross-check against the scan shift simulation.

Run as: openroad -python -no_splash -exit scripts/chain_map.py --output doc/chain_map.csv --run r13
        python3 scripts/chain_map.py --check doc/chain_map.csv --shift-dir build/checks/scan_shift
"""

import argparse
import csv
import hashlib
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, describe  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--partition-db", help="default BUILD/tfe_partition/6_final.odb")
parser.add_argument("--top-db", help="default BUILD/tfe_engine/6_final.odb")
parser.add_argument("--output", help="write the map to this file")
parser.add_argument("--run", help="run name for the map's header")
parser.add_argument("--check", metavar="MAP", help="cross-check this map against the shift simulation")
parser.add_argument("--shift-dir", default="build/checks/scan_shift",
                    help="work folder of scripts/check_scan_shift.sh")
parser.add_argument("--partitions", type=int, default=8)
parser.add_argument("--partition-chains", type=int, default=12)
parser.add_argument("--top-chains", type=int, default=4)
args = parser.parse_args()

LEVELS = ("tfe_partition", "tfe_engine")
COLUMNS = ["chain", "scan_in", "scan_out", "level", "instance", "block_scan_in", "block_scan_out", "length",
           "first_flop", "last_flop", "lockup_latches", "clock_domains"]
databases = {
    "tfe_partition": args.partition_db or os.path.join(args.build, "tfe_partition", "6_final.odb"),
    "tfe_engine": args.top_db or os.path.join(args.build, "tfe_engine", "6_final.odb"),
}
chain_count = args.partitions * args.partition_chains + args.top_chains


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# The header names each database by level, file and the start of its sha256, which the cross-check and the
# hand-off compare with the build.
def database_tag(level):
    path = databases[level]
    return f"{level}/{os.path.basename(path)} sha256 {sha256(path)[:16]}"


def collapse(names):
    order = []
    for name in names:
        if not order or order[-1] != name:
            order.append(name)
    return order


def generate():
    from scan_trace import Level, plain

    for level, path in databases.items():
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no {level} database at {path}")
        print(f"read  {level}: {describe(path)}", flush=True)
    partition = Level(databases["tfe_partition"])
    top = Level(databases["tfe_engine"])

    # The partition's own chains, once for all eight instances
    inner = {}
    for k in range(args.partition_chains):
        chain = partition.trace(k)
        if chain["error"]:
            sys.exit(f"ERROR: partition chain {k}: {chain['error']}")
        inner[k] = chain

    rows = []
    for port in range(chain_count):
        chain = top.trace(port)
        if chain["error"]:
            sys.exit(f"ERROR: engine chain {port}: {chain['error']}")
        blocks = [(obj, pin) for kind, obj, pin in chain["elements"] if kind == "block"]
        row = {"chain": port, "scan_in": f"scan_in[{port}]", "scan_out": chain["end"], "instance": "",
               "block_scan_in": "", "block_scan_out": ""}

        # Elements as (kind, name, engine clock)
        if blocks:
            if len(chain["elements"]) != 1:
                sys.exit(f"ERROR: engine chain {port} mixes partition and top elements")
            block, pin = blocks[0]
            instance = plain(block.getName())
            k = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            if k not in inner:
                sys.exit(f"ERROR: engine chain {port} enters {instance} at {pin}, which has no chain")
            if inner[k]["end"] != f"scan_out[{k}]":
                sys.exit(f"ERROR: partition chain {k} ends at {inner[k]['end']}")
            elements = []
            for kind, obj, _ in inner[k]["elements"]:
                root = partition.clock_root(obj)
                engine_root = top.clock_root(block, root) if root else None
                elements.append((kind, f"{instance}/{plain(obj.getName())}", engine_root))
            row.update(level="tfe_partition", instance=instance, block_scan_in=pin, block_scan_out=inner[k]["end"])
        else:
            elements = [(kind, plain(obj.getName()), top.clock_root(obj)) for kind, obj, _ in chain["elements"]]
            row.update(level="tfe_engine")
        unknown = [name for _, name, clock in elements if clock is None]
        if unknown:
            sys.exit(f"ERROR: engine chain {port}: no clock port found for {unknown[0]}")

        flops = [name for kind, name, _ in elements if kind == "flop"]
        if not flops:
            sys.exit(f"ERROR: engine chain {port} holds no flop")
        row.update(length=len(flops), first_flop=flops[0], last_flop=flops[-1],
                   lockup_latches="; ".join(f"{name} ({clock})" for kind, name, clock in elements if kind == "latch"),
                   clock_domains=" ".join(collapse(clock for _, _, clock in elements)))
        rows.append(row)

    header = (f"# Scan chains of tfe_engine, generated by scripts/chain_map.py (make chain-map) from "
              f"{database_tag('tfe_partition')} and {database_tag('tfe_engine')}"
              f"{' of run ' + args.run if args.run else ''}. Do not edit.\n")
    with open(args.output + ".part", "w", newline="") as stream:
        stream.write(header)
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.output + ".part", args.output)
    lengths = [row["length"] for row in rows]
    latches = sum(1 for row in rows for name in row["lockup_latches"].split("; ") if name)
    print(f"wrote {args.output}: {len(rows)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{latches} lockup latches")


# Cross-check
# scripts/check_scan_shift.sh shifts a random pattern through each chain of a level's netlist and compares it at
# the chain's scan_out after as many cycles as the chain has flops. Its logs give each chain's port and length.
# The engine's run holds the partition as a stub, so chains 0 to 95 are compared with the partition's run.
def read_map(path):
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("#"):
            return header, None
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            return header, None
        return header, list(reader)


def read_simulation(folder, level, results):
    path = os.path.join(folder, level, "run.log")
    if not os.path.isfile(path):
        results.fail(f"{level} shift simulation", f"no log at {path}")
        return {}
    chains = {}
    verdict = None
    for line in open(path):
        match = re.match(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches$", line.strip())
        if match:
            chains[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif line.startswith("RESULT"):
            verdict = line.split()[1]
    bad = [port for port, (length, compared, mismatches) in chains.items() if mismatches or compared < length]
    results.check(f"{level} shift simulation", verdict == "PASS" and chains and not bad,
                  f"{path}: {len(chains)} chains, result {verdict or 'missing'}" +
                  (f", chains {', '.join(map(str, bad[:6]))} fail" if bad else ""), "RESULT PASS")
    return {port: length for port, (length, _, _) in chains.items()}


def cross_check():
    results = Results("chain_map")
    header, rows = read_map(args.check)
    if rows is None:
        results.fail("map", f"{args.check} has no generator line or not the columns {', '.join(COLUMNS)}")
        results.finish()

    # Map, simulation and build on the same databases
    simulated = {}
    log = os.path.join(args.shift_dir, "chains.log")
    if os.path.isfile(log):
        for line in open(log):
            match = re.match(r"read  (tfe_\w+): (.*) \((.*)\)$", line.strip())
            if match:
                simulated[match.group(1)] = (os.path.realpath(match.group(2)), match.group(3))
    for level, path in databases.items():
        if not os.path.isfile(path):
            results.fail(f"{level} database", f"none at {path}")
            continue
        tag = database_tag(level)
        results.check(f"map of {level}", tag in header, tag, "the build's database")
        stamp = describe(path)[len(path) + 2:-1]
        read = simulated.get(level)
        results.check(f"shift simulation of {level}", read == (os.path.realpath(path), stamp),
                      f"{read[0]} ({read[1]})" if read else f"not named in {log}", describe(path))

    lengths = {level: read_simulation(args.shift_dir, level, results) for level in LEVELS}

    # Rows and port pairs
    numbers = sorted(int(row["chain"]) for row in rows)
    results.check("map rows", numbers == list(range(chain_count)), f"{len(rows)} rows",
                  f"chains 0 to {chain_count - 1}")
    pairs = []
    for row in rows:
        port = int(row["chain"])
        expected = (f"scan_in[{port}]", f"scan_out[{port}]")
        if port < args.partitions * args.partition_chains:
            p, k = divmod(port, args.partition_chains)
            expected += ("tfe_partition", f"u_part{p}", f"scan_in[{k}]", f"scan_out[{k}]")
        else:
            expected += ("tfe_engine", "", "", "")
        found = tuple(row[name] for name in ("scan_in", "scan_out", "level", "instance", "block_scan_in",
                                             "block_scan_out"))
        if found != expected:
            pairs.append(f"chain {port} {' '.join(name or '-' for name in found)}")
    results.check("port pairs", not pairs, f"{len(rows) - len(pairs)} of {len(rows)} as numbered" +
                  (f", differ: {'; '.join(pairs[:4])}" if pairs else ""),
                  "engine scan_in[n] to scan_out[n], partition chains through u_part(n/12) pins n%12")

    # Lengths against the simulation
    # The partition's run covers the partition rows by their pin. The engine's run covers the top's chains by their
    # port, and the partition rows as well once it simulates through the partitions.
    for level in LEVELS:
        differ = []
        used = set()
        count = 0
        for row in rows:
            if level == "tfe_partition" and row["level"] == level:
                match = re.fullmatch(r"scan_in\[(\d+)\]", row["block_scan_in"])
                port = int(match.group(1)) if match else None
            elif level == "tfe_engine" and (row["level"] == level or int(row["chain"]) in lengths[level]):
                port = int(row["chain"])
            else:
                continue
            count += 1
            used.add(port)
            if lengths[level].get(port) != int(row["length"]):
                differ.append(f"chain {row['chain']} map {row['length']}, simulated "
                              f"{lengths[level].get(port, 'none')}")
        unmapped = sorted(set(lengths[level]) - used)
        figure = f"{count} rows on {len(used)} simulated chains"
        if differ:
            figure += ", differ: " + "; ".join(differ[:4])
        if unmapped:
            figure += f", simulated chains {', '.join(map(str, unmapped))} not in the map"
        results.check(f"{level} chain lengths", bool(used) and not differ and not unmapped, figure,
                      "as simulated")
    results.finish()


if args.check:
    try:
        cross_check()
    except Exception:
        traceback.print_exc()
        print("FAIL  chain_map: the cross-check crashed")
        sys.exit(1)
elif args.output:
    generate()
else:
    sys.exit("ERROR: give --output to write the map or --check to cross-check one")
