"""Swap every DFFHQN flop for its SDFH scan twin and tie the scan enables to scan_en."""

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

# The twin keeps the drive and the threshold flavour: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("ERROR: no scan_en net")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
swapped = 0
for inst in flops:
    name = inst.getName()
    twin_name = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", inst.getMaster().getName())
    twin = db.findMaster(twin_name)
    if twin is None:
        raise SystemExit(f"ERROR: no scan twin {twin_name} for {name}")

    # odb cannot swap masters whose pin lists differ, so the flop is rebuilt under its own name.
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_enable)

    # Until the chains are stitched after placement, each SI takes its own flop's output, so it is driven and timed.
    if "QN" not in nets:
        nets["QN"] = odb.dbNet_create(block, f"{name}_qn")
        scan_flop.findITerm("QN").connect(nets["QN"])
    scan_flop.findITerm("SI").connect(nets["QN"])
    if status != "NONE":
        scan_flop.setOrient(orient)
        scan_flop.setLocation(*location)
        scan_flop.setPlacementStatus(status)
    swapped += 1

others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))})
if others:
    raise SystemExit("ERROR: flops without a scan twin: " + " ".join(others))
print(f"scan flops swapped: {swapped}")
design.writeDb(env["OUTPUT_DB"])
