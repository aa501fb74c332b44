"""Partition utilization as the specification defines it, from the synthesized netlist and the built core."""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, find_database  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--netlist", help="synthesized partition netlist (default build/tfe_partition/1_synth.v)")
parser.add_argument("--database", help="partition database with the core (default the latest stage built)")
parser.add_argument("--target", type=float, default=52.0, help="percent")
parser.add_argument("--tolerance", type=float, default=0.5, help="percent below the target that still passes")
args = parser.parse_args()

results = Results("check_utilization")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
netlist = args.netlist or os.path.join(args.build, "tfe_partition", "1_synth.v")
database = args.database or find_database(args.build, "tfe_partition")
if not os.path.isfile(netlist) or database is None:
    results.fail("inputs", f"netlist {netlist} or partition database not found")
    results.finish()

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{name}.lef")
         for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(netlist)
design.link("tfe_partition")
block = design.getBlock()
db = tech.getDB()
dbu = db.getTech().getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Synthesized cells, each flop as its scan twin, and the macros
cells = 0.0
macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += area(master)
        continue
    name = master.getName()
    twin = db.findMaster(re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)) if name.startswith("DFFHQN") else None
    cells += area(twin or master)

# Core of the built partition
built = odb.dbDatabase.create()
odb.read_db(built, database)
core = built.getChip().getBlock().getCoreArea()
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
utilization = 100.0 * (cells + macros) / core_area
results.info(f"synthesized cells {cells:.1f} um2 with scan flops, macros {macros:.1f} um2, core {core_area:.1f} um2 "
             f"({(core.xMax() - core.xMin()) / dbu:.3f} x {(core.yMax() - core.yMin()) / dbu:.3f} um) of {database}")
results.check("partition utilization", args.target - args.tolerance <= utilization <= args.target,
              f"{utilization:.2f}%", f"{args.target - args.tolerance:.1f}% to {args.target:.0f}%")
results.finish()
