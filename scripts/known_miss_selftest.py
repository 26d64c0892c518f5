#!/usr/bin/env python3
# Known-miss matching on committed logs

import os
import sys

from check_runner import excused, read_known

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "known_misses")

# log, status of the check, whether the known miss of pack must excuse it;
# the logs name the LUT count as the listed bound or one above it
EXPECTED = [
    ("does_not_fit.log", "failed", True),
    ("does_not_fit.log", "timed out", False),
    ("synthesis_error.log", "failed", False),
    ("above_bound.log", "failed", False),
    ("block_ram_too.log", "failed", False),
    ("outcome_twice.log", "failed", False),
]


def main():
    known = read_known(os.path.join(ROOT, "tests", "known_misses.tsv"))
    if "pack" not in known:
        print("known misses: the list has no entry for pack, so there is nothing to test")
        return 1
    bound = known["pack"]["bound"]
    failures = 0
    for name, status, wanted in EXPECTED:
        with open(os.path.join(CASES, name)) as handle:
            text = handle.read().replace("@BOUND@", str(bound)).replace("@ABOVE@", str(bound + 1))
            accepted, detail = excused(known["pack"], status, text)
        good = accepted == wanted
        failures += not good
        print(f"known misses: {name} ({status}): {'excused' if accepted else 'not excused'}, "
              f"{detail}, {'as expected' if good else 'WRONG'}")
    print(f"{len(EXPECTED) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
