#!/usr/bin/env python3
"""PLL keep-out and VDDPLL report"""

import argparse
import datetime
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that size the top's cells and macros")
    parser.add_argument("--drop", required=True, help="report of the VDDPLL drop run on the same database")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    problems = []

    # Run the keep-out check
    keepout = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_keepout.py")
    print(f"keepout_report: running the keep-out check on {args.def_file}", flush=True)
    run = subprocess.run([sys.executable, keepout, args.def_file, *args.lef], capture_output=True, text=True)
    lines = run.stdout.splitlines()
    verdict = [line for line in lines if re.match(r"keepout: (PASS|FAIL):", line)]
    counts = re.search(r"(\d+) cells, (\d+) signal wires, (\d+) straps", verdict[-1]) if verdict else None
    if run.returncode not in (0, 1) or not counts:
        problems.append(f"the keep-out check could not run (exit {run.returncode}): "
                        f"{(lines or run.stderr.splitlines() or ['no output'])[-1]}")
        keepout_ok = False
    else:
        keepout_ok = run.returncode == 0

    # Read the drop of the same database
    print(f"keepout_report: reading {args.drop}", flush=True)
    drop_line = database = None
    try:
        with open(args.drop) as handle:
            for line in handle:
                if re.match(r"vddpll: (PASS|FAIL):", line):
                    drop_line = line.strip()
                match = re.match(r"vddpll: database (\S+)", line)
                if match:
                    database = match.group(1)
    except OSError as error:
        problems.append(f"no VDDPLL drop report: {error}")
    drop = re.search(r"drop ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V \(limit ([\d.]+)%\)", drop_line or "")
    if not problems and not drop:
        problems.append(f"no drop figure in {args.drop}")
    if database and os.path.splitext(os.path.basename(database))[0] != \
            os.path.splitext(os.path.basename(args.def_file))[0]:
        problems.append(f"the drop was run on {database}, not on the stage of {args.def_file}")
    drop_ok = bool(drop_line and drop_line.startswith("vddpll: PASS"))

    # Write the report
    rows = []
    if counts:
        cells, wires, straps = counts.groups()
        rows += [("standard cells in the 10 um halo", cells, "0", cells == "0"),
                 ("signal wires and vias below M6 in the halo", wires, "0", wires == "0"),
                 ("VDD and VSS straps over the PLL or its halo", straps, "0", straps == "0")]
    if drop:
        millivolts, percent, volts, limit = drop.groups()
        rows.append((f"VDDPLL static drop at 3 mA, of {volts} V", f"{millivolts} mV ({percent}%)",
                     f"{limit}%", drop_ok))
    text = [f"PLL keep-out and VDDPLL report, {datetime.date.today().isoformat()}",
            f"top database: {args.def_file}",
            f"drop run on: {database or 'unknown'}",
            ""]
    text += [f"{what:<46} {value:>18}  limit {limit:<6} {'met' if ok else 'MISSED'}" for what, value, limit, ok in rows]
    text += [""] + [line.replace("keepout:  ", "found:") for line in lines if line.startswith("keepout:   ")]
    text += [f"cannot report: {problem}" for problem in problems]
    passed = keepout_ok and drop_ok and not problems
    text.append(f"keepout_report: {'PASS' if passed else 'FAIL'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"keepout_report: written to {args.out}")
    if problems:
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
