#!/usr/bin/env python3
"""Stuck-pin netlist check."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runner-log", required=True, help="output of run_cases.py")
    parser.add_argument("--log-dir", required=True, help="case logs of that run")
    parser.add_argument("--beam", type=int, required=True, help="beam whose data pin is stuck")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.runner_log):
        print("netlist: %s is missing" % arguments.runner_log)
        return 1
    runner = open(arguments.runner_log, errors="replace").read().splitlines()

    # Each case must fail on its checks, with packets of the stuck beam lost,
    # and not by a crash, a time-out or a harness error.
    problems = 0
    lost = re.compile(r"FAIL lost: .* on beam %d$" % arguments.beam)
    for case in arguments.cases:
        name = os.path.splitext(os.path.basename(case))[0]
        lines = [line for line in runner if line.split()[:1] == [name]]
        verdict = lines[-1] if lines else ""
        log_path = os.path.join(arguments.log_dir, name + ".log")
        log = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []
        if " FAIL " not in verdict or not re.search(r"FAIL \(\d+ failures", verdict):
            print("netlist: %s did not fail on its checks: %s" % (name, verdict or "no result"))
            problems += 1
        elif not any(lost.search(line) for line in log):
            print("netlist: %s failed, but no packet of beam %d was lost" % (name, arguments.beam))
            problems += 1
        else:
            print("netlist: %s fails with packets of beam %d lost, as it must" % (name, arguments.beam))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
