"""Shared pieces of the project's own checks: database lookup and PASS/FAIL bookkeeping."""

import os
import sys

STAGES = ("6_final", "5_2_route", "4_cts", "3_place")
LEVELS = ("tfe_partition", "tfe_engine")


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
