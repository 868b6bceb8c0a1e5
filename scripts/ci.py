#!/usr/bin/env python3
"""Continuous integration checks"""

import os
import subprocess
import sys
import threading
import time

LOGS = "build/ci"

# Two groups run side by side: the function checks of the sign-off command, and the slice's
# flow through placement with the checks that read its result. Steps of a group run in order.
FUNCTION = [
    ("lock", "signoff lock"),
    ("pll views", "make pll-views && signoff run signoff/top.toml --only rebuilt -j 2 --out build/ci/pll_views"),
    ("slice function", "signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/slice_function"),
    ("top function", "signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top_function"),
    ("slice ECO 2 function", "make eco2-src && signoff run signoff/slice_eco2.toml --only lock,design,bench -j 8 --out build/ci/slice_eco2_function"),
]
FLOW = [
    ("slice placement", "make place-slice THREADS=6"),
    ("slice constraints", "make sdc-check-slice"),
    ("placed checks", "make check-placed-slice THREADS=6"),
    ("placed checks fault", "make check-placed-fault THREADS=6"),
    ("floorplan checks", "make check-slice"),
    ("floorplan checks fault", "python3 tests/cases/floorplan_bad_test.py"),
    ("keep-out check fault", "make keepout-test"),
    ("cell count fault", "python3 tests/cases/count_cells_bad_test.py"),
    ("pin table fault", "python3 tests/cases/pin_table_bad_test.py"),
    ("gds digest fault", "python3 tests/cases/gds_digest_test.py"),
    ("gds comparison fault", "python3 tests/cases/compare_gds_test.py"),
    ("flat budgets fault", "sta -no_splash -exit tests/cases/flat_budgets_stale.tcl"),
    ("equivalence", "make equivalence-slice THREADS=6"),
    ("equivalence fault", "make equivalence-slice-fault THREADS=6"),
    ("slice early", "make early-slice"),
    ("top early", "make early-top THREADS=6 TOP_SLICE_VIEWS=build/top/planned"),
    ("top constraints", "make sdc-check-top TOP_SLICE_VIEWS=build/top/planned"),
    ("top constraints fault", "make sdc-check-fault TOP_SLICE_VIEWS=build/top/planned"),
]

lock = threading.Lock()
results = []


def run_step(name, command):
    log = os.path.join(LOGS, name.replace(" ", "_") + ".log")
    with lock:
        print(f"ci: {name}: started ({command})", flush=True)
    start = time.monotonic()
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    passed = result.returncode == 0
    with lock:
        verdict = "passed" if passed else f"FAILED (exit {result.returncode})"
        print(f"ci: {name}: {verdict} in {seconds:.0f} s, log {log}", flush=True)
        if not passed:
            with open(log) as text:
                tail = text.readlines()[-25:]
            print("".join("  | " + line for line in tail), end="", flush=True)
        results.append((name, passed))
    return passed


def run_group(steps):
    for name, command in steps:
        run_step(name, command)


def main():
    os.makedirs(LOGS, exist_ok=True)
    groups = [threading.Thread(target=run_group, args=(steps,)) for steps in (FUNCTION, FLOW)]
    for group in groups:
        group.start()
    for group in groups:
        group.join()
    failed = [name for name, passed in results if not passed]
    for name in failed:
        print(f"ci: failed step: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
