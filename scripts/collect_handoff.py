"""Hand-off set of tfe_partition and tfe_engine, copied from the build with a manifest of sha256 sums."""

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--signoff", help="sign-off output folder, default BUILD/signoff")
parser.add_argument("--budgets", help="folder of port_budgets.sdc and .csv, default BUILD/tfe_partition")
parser.add_argument("--chain-map", default="doc/chain_map.csv")
parser.add_argument("--bist-map", default="doc/bist_map.rst")
parser.add_argument("--run", required=True, help="run name, such as r13")
parser.add_argument("--out", required=True)
args = parser.parse_args()

build = args.build
signoff = args.signoff or os.path.join(build, "signoff")
budgets = args.budgets or os.path.join(build, "tfe_partition")
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
modes = ("func", "bist", "shift")
errors = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Files of the set: name in the set, source, and the level whose sign-off run read the source
files = []
for level in ("tfe_partition", "tfe_engine"):
    level_build = os.path.join(build, level)
    level_signoff = os.path.join(signoff, level)
    files.append((f"{level}/{level}.gds", os.path.join(level_build, "6_final.gds"), level))
    if level == "tfe_partition":
        files.append((f"{level}/{level}.lef", os.path.join(level_build, "tfe_partition.lef"), "tfe_engine"))
        for corner in corners:
            files.append((f"{level}/{level}_{corner}.lib", os.path.join(level_build, f"tfe_partition_{corner}.lib"),
                          "tfe_engine"))

    # The netlist and parasitics that sign-off timed. Its layout step writes the netlist without fill and tap
    # cells, and its extraction writes one SPEF a corner.
    files.append((f"{level}/{level}.v", os.path.join(level_signoff, "layout", "final.v"), None))
    for corner, name in corners.items():
        files.append((f"{level}/{level}_{corner}.spef", os.path.join(level_signoff, "parasitics", f"{name}.spef"),
                      None))
    for mode in modes:
        files.append((f"{level}/{level}_{mode}.sdc", os.path.join("constraints", f"{level}_{mode}.sdc"), level))

files.append(("tfe_partition/port_budgets.sdc", os.path.join(budgets, "port_budgets.sdc"), None))
files.append(("tfe_partition/port_budgets.csv", os.path.join(budgets, "port_budgets.csv"), None))
files.append(("chain_map.csv", args.chain_map, None))
files.append(("bist_map.rst", args.bist_map, None))

missing = [source for _, source, _ in files if not os.path.isfile(source)]
for source in missing:
    if "port_budgets" in source:
        errors.append(f"{source} is missing: the port budgets come from scripts/port_budgets.py")
    elif source.startswith(signoff):
        errors.append(f"{source} is missing: the sign-off run of its level writes it (make signoff)")
    else:
        errors.append(f"{source} is missing")
if errors:
    sys.exit("ERROR: " + "\nERROR: ".join(errors))

# Commit of the checkout
try:
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], check=True,
                            capture_output=True, text=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"ERROR: no commit for the manifest: {error}")

# Sign-off runs
# Each level's report lists the sha256 of every input it read. The routed database must be the one in the build,
# since the netlist and parasitics come from its sign-off run, and every file of the set that the run read must
# be unchanged since.
sums = {}
reports = {}
for level in ("tfe_partition", "tfe_engine"):
    path = os.path.join(signoff, level, "report.json")
    try:
        reports[level] = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"ERROR: {path}: {error}")
    inputs = reports[level].get("inputs", {})
    database = os.path.join(build, level, "6_final.odb")
    read = [value for key, value in inputs.items() if key.endswith(f"{level}/6_final.odb")]
    if not read:
        errors.append(f"{path} names no {level}/6_final.odb among its inputs")
    elif read[0] != sha256(database):
        errors.append(f"{database} has changed since the sign-off run in {os.path.dirname(path)}")
    for name, source, reader in files:
        if reader != level:
            continue
        tail = "/".join(os.path.normpath(source).split(os.sep)[-2:])
        seen = [value for key, value in inputs.items() if key == os.path.relpath(source) or key.endswith(tail)]
        sums[source] = sums.get(source) or sha256(source)
        if not seen:
            errors.append(f"{path} does not list {source} among its inputs")
        elif seen[0] != sums[source]:
            errors.append(f"{source} differs from the file that the {level} sign-off run read")
    print(f"sign-off {level}: {reports[level].get('verdict')}, read {os.path.relpath(database)}")

# The committed chain map must come from the same databases
header = open(args.chain_map).readline()
for level in ("tfe_partition", "tfe_engine"):
    database = os.path.join(build, level, "6_final.odb")
    if f"{level}/6_final.odb sha256 {sha256(database)[:16]}" not in header:
        errors.append(f"{args.chain_map} was not generated from {database} (make chain-map)")
    if f"{level}/6_final.odb sha256 {sha256(database)[:16]}" not in "".join(open(args.bist_map).readlines()[:3]):
        errors.append(f"{args.bist_map} was not generated from {database} (make bist-map)")
if errors:
    sys.exit("ERROR: " + "\nERROR: ".join(errors))

# Copy
os.makedirs(args.out, exist_ok=True)
manifest_path = os.path.join(args.out, "manifest.csv")
if os.path.isfile(manifest_path):
    for row in csv.DictReader(open(manifest_path)):
        old = os.path.join(args.out, row["file"])
        if os.path.isfile(old):
            os.remove(old)

rows = []
for name, source, _ in files:
    target = os.path.join(args.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target + ".part")
    os.replace(target + ".part", target)
    digest = sha256(target)
    if source in sums and sums[source] != digest:
        sys.exit(f"ERROR: {source} changed while it was copied")
    rows.append({"file": name, "sha256": digest, "bytes": os.path.getsize(target), "run": args.run,
                 "commit": commit, "source": os.path.normpath(source)})
    print(f"  {name:<40} {digest[:16]}  {os.path.normpath(source)}")

with open(manifest_path + ".part", "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=["file", "sha256", "bytes", "run", "commit", "source"])
    writer.writeheader()
    writer.writerows(rows)
os.replace(manifest_path + ".part", manifest_path)
print(f"hand-off set of run {args.run} at {commit}: {len(rows)} files in {args.out}")
