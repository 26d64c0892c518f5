#!/usr/bin/env python3
# Timing summary over place-and-route seeds

import os
import re
import sys

# the clock list of the constraint check is the list of targets
from constraint_check import CLOCKS as TARGETS, IO_CELL_CLOCKS

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"Hold/min time violation|hold time violation", re.I)


def target_for(clock):
    for name, target in TARGETS.items():
        if name in clock:
            return name, target
    return None, None


def read_seed(folder):
    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log_path):
        return None, f"no log in {folder}"
    with open(log_path) as handle:
        text = handle.read()
    results = {}
    for line in text.splitlines():
        if "Max frequency for clock" not in line:
            continue
        match = FMAX.search(line)
        if not match:
            return None, f"cannot parse '{line.strip()}' in {log_path}"
        results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not results:
        return None, f"no clock report in {log_path}"
    routed = "Routing complete" in text or "Router2 time" in text
    holds = len(HOLD.findall(text))
    return {"clocks": results, "routed": routed, "holds": holds}, None


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: timing_summary.py SEED_FOLDER...")
    passing = []
    broken = False
    for folder in folders:
        seed = os.path.basename(folder.rstrip("/"))
        summary, problem = read_seed(folder)
        if problem:
            print(f"timing: {seed}: {problem}")
            broken = True
            passing.append(False)
            continue
        seed_ok = summary["routed"] and summary["holds"] == 0

        # every clock with fabric registers must have a figure
        reported = {target_for(clock)[0] for clock in summary["clocks"]}
        for name in TARGETS:
            if name in IO_CELL_CLOCKS:
                print(f"timing: {seed}: {name:40s} I/O-cell registers only, timed by its interface budget")
            elif name not in reported:
                print(f"timing: {seed}: {name:40s} no figure in the log (MISSED)")
                seed_ok = False
        for clock, (fmax, verdict, constraint) in sorted(summary["clocks"].items()):
            name, target = target_for(clock)
            if name is None:
                print(f"timing: {seed}: clock {clock} has no target")
                broken = True
                seed_ok = False
                continue
            met = verdict == "PASS" and fmax >= target and constraint >= target
            seed_ok = seed_ok and met
            print(f"timing: {seed}: {clock:40s} {fmax:8.2f} MHz against {target:7.2f} "
                  f"({'met' if met else 'MISSED'})")
        print(f"timing: {seed}: routed {'yes' if summary['routed'] else 'no'}, "
              f"hold violations {summary['holds']}, {'met' if seed_ok else 'MISSED'}")
        passing.append(seed_ok)
    verdict = passing[0] and any(passing[1:]) and not broken
    print(f"timing: committed seed {'met' if passing[0] else 'missed'}, "
          f"{sum(passing[1:])} of {len(passing) - 1} other seeds met")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
