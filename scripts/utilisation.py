#!/usr/bin/env python3
# Device utilisation from a nextpnr log

import re
import sys

LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation.py NEXTPNR_LOG")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    start = text.find("Device utilisation:")
    if start < 0:
        sys.exit("utilisation: no device utilisation section in the log")
    rows = []
    for line in text[start:].splitlines()[1:]:
        match = LINE.match(line)
        if not match:
            break
        rows.append(match.groups())
    if not rows:
        sys.exit("utilisation: the utilisation section has no rows")
    over = [(name, used, total) for name, used, total, _ in rows if int(used) > int(total)]
    for name, used, total, percent in rows:
        if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "MULT18X18D",
                    "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF", "DELAYF"):
            print(f"utilisation: {name:14s} {used:>6s} of {total:>6s} ({percent}%)")
    for name, used, total in over:
        print(f"utilisation: {name} needs {used} of {total}, the design does not fit")

    # one outcome line that a known miss can match exactly
    if over:
        listed = ", ".join(f"{name} {used} of {total}" for name, used, total in sorted(over))
        print(f"utilisation: does not fit: {listed}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
