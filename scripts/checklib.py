"""Shared pieces of the project's own checks: database, view and parasitics lookup and PASS/FAIL bookkeeping."""

import os
import subprocess
import sys

STAGES = ("6_final", "5_2_route", "4_cts", "3_place")
LEVELS = ("tfe_partition", "tfe_engine")
CORNER_NAMES = {"ss": ("SS", "slow"), "ff": ("FF", "fast")}
PARTITION_MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
TOP_MACROS = ["fakeram7_2048x39"]


def find_database(build, level, stage=None):
    """Return the level's database for a stage, or the latest stage that exists."""
    folder = os.path.join(build, level)
    if stage:
        path = os.path.join(folder, stage + ".odb")
        return path if os.path.isfile(path) else None
    for name in STAGES:
        path = os.path.join(folder, name + ".odb")
        if os.path.isfile(path):
            return path
    return None


def cell_libraries(corner, work):
    """The kit's cell views and both levels' macro views at a corner."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    tag = CORNER_NAMES[corner][0]
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            name = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{date}.lib"

            # These ship gzipped, so plain copies go under the work folder.
            plain_copy = os.path.join(work, "lib", name)
            if not os.path.isfile(plain_copy):
                packed = os.path.join(nldm, name + ".gz")
                os.makedirs(os.path.dirname(plain_copy), exist_ok=True)
                with open(plain_copy + ".tmp", "wb") as out:
                    subprocess.run(["gzip", "-dc", packed], stdout=out, check=True)
                os.replace(plain_copy + ".tmp", plain_copy)
            libraries.append(plain_copy)
        libraries.append(os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"))
    macros = [os.path.join(nldm, f"{name}.lib") for name in PARTITION_MACROS + TOP_MACROS]
    return libraries + macros


def find_spef(build, level, corner, stage, spef_dir=None):
    """The level's extraction at a corner: a corner's own file first, then the stage's, then the sign-off run's."""
    name = CORNER_NAMES[corner][1]
    candidates = []
    if spef_dir:
        candidates += [os.path.join(spef_dir, f"{level}_{name}.spef"), os.path.join(spef_dir, f"{level}_{corner}.spef")]
    folder = os.path.join(build, level)
    candidates += [os.path.join(folder, f"{stage}_{name}.spef"), os.path.join(folder, f"{stage}_{corner}.spef"),
                   os.path.join(folder, f"{stage}.spef"), os.path.join(build, "signoff", level, "parasitics", f"{name}.spef")]
    for path in candidates:
        if os.path.isfile(path):
            return os.path.abspath(path)
    return None


def partition_constants_tcl(path):
    """Tcl that holds each partition pin named in the view's constants file at its value, in every placement."""
    return (f"foreach line [split [read [open {os.path.abspath(path)}]] \"\\n\"] {{\n"
            "  if {[llength $line] == 2} {\n"
            "    foreach pin [get_pins -quiet -of_objects [get_cells -filter \"ref_name == tfe_partition\"] "
            "-filter \"lib_pin_name == [lindex $line 0]\"] { set_case_analysis [lindex $line 1] $pin }\n"
            "  }\n}")


def describe(path):
    """File name with its modification time, for the report header."""
    import time
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{path} ({stamp})"


class Results:
    def __init__(self, title):
        self.title = title
        self.failures = 0
        self.passes = 0

    def info(self, text):
        print(f"      {text}", flush=True)

    def check(self, name, passed, figure, limit=""):
        verdict = "PASS" if passed else "FAIL"
        if passed:
            self.passes += 1
        else:
            self.failures += 1
        bound = f" (limit {limit})" if limit != "" else ""
        print(f"{verdict}  {name}: {figure}{bound}", flush=True)

    def fail(self, name, reason):
        self.check(name, False, reason)

    def finish(self):
        if self.passes + self.failures == 0:
            self.fail(self.title, "nothing was checked")
        print(f"{self.title}: {self.passes} passed, {self.failures} failed", flush=True)
        sys.exit(1 if self.failures else 0)
