#!/usr/bin/env python3
# Test-suite runner with the known-miss list

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# A known miss names the one outcome it excuses: a line that its log must
# hold, and a bound on the number the line reports. Any other failure of the
# check, or a number above the bound, is a failure.
def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not fields[3].strip() or not fields[2].isdigit():
                sys.exit(f"checks: {path}:{number}: want 'check<TAB>outcome<TAB>bound<TAB>reason'")
            try:
                outcome = re.compile(fields[1])
            except re.error as problem:
                sys.exit(f"checks: {path}:{number}: bad outcome pattern: {problem}")
            if "value" not in outcome.groupindex:
                sys.exit(f"checks: {path}:{number}: the outcome pattern has no 'value' group")
            known[fields[0]] = {"outcome": outcome, "bound": int(fields[2]), "reason": fields[3]}
    return known


def excused(miss, status, log_text):
    if status != "failed":
        return False, f"it {status}, and the known miss excuses only a failure"
    values = []
    for line in log_text.splitlines():
        match = miss["outcome"].fullmatch(line.strip())
        if match:
            values.append(int(match.group("value")))
    if len(values) != 1:
        return False, f"its log holds {len(values)} lines of the excused outcome, not one"
    if values[0] > miss["bound"]:
        return False, f"it reports {values[0]}, above the bound of {miss['bound']}"
    return True, f"reports {values[0]}, within the bound of {miss['bound']}"


def run_check(target, build, timeout):
    log_path = os.path.join(build, "checks", f"{target}.log")
    start = time.time()
    print(f"checks: {target} started", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "-C", ROOT, target], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = "passed" if result.returncode == 0 else "failed"
        except subprocess.TimeoutExpired:
            status = "timed out"
    seconds = time.time() - start
    print(f"checks: {target} {status} after {seconds:.0f} s", flush=True)
    return target, status, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--known", required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=3000)
    arguments = parser.parse_args()

    known = read_known(arguments.known)
    unknown = sorted(set(known) - set(arguments.targets))
    if unknown:
        sys.exit(f"checks: known misses name checks that are not run: {', '.join(unknown)}")
    os.makedirs(os.path.join(arguments.build, "checks"), exist_ok=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda t: run_check(t, arguments.build, arguments.timeout),
                                arguments.targets))

    # compare with the list of known misses
    passed = failed = 0
    unexpected = []
    for target, status, log_path in results:
        if status == "passed":
            passed += 1
            if target in known:
                unexpected.append(f"{target} passes but is listed as a known miss")
        else:
            failed += 1
            with open(log_path, errors="replace") as handle:
                log_text = handle.read()
            if target in known:
                accepted, detail = excused(known[target], status, log_text)
            else:
                accepted, detail = False, status
            if accepted:
                print(f"checks: {target} is a known miss ({detail}): {known[target]['reason']}")
            else:
                unexpected.append(f"{target}: {detail}")
                tail = log_text.splitlines()[-25:]
                print(f"checks: last lines of {target}:")
                for line in tail:
                    print(f"  {line}")
    for problem in unexpected:
        print(f"checks: UNEXPECTED {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
