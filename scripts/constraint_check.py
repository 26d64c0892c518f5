#!/usr/bin/env python3
# Clock constraint check

import re
import sys

# every clock the design runs, by the port or net that carries it, in MHz
CLOCKS = {
    "ref_clk": 25.0,
    "spi_sck": 25.0,
    "rx_clock": 250.0,
    "rx_clk": 125.0,
    "core_clk": 90.0,
    "sram_clk": 133.33,
    "sram_fwd_clk": 133.33,
    "tx_eclk": 150.0,
    "tx_clk": 75.0,
}

# Clocks that reach only I/O-cell registers and gearboxes, which nextpnr does
# not time, so their margins come from the interface budgets alone.
IO_CELL_CLOCKS = {"rx_clock", "sram_fwd_clk", "tx_eclk"}

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;$', re.I)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: constraint_check.py LPF")
    constraints = {}
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text.upper().startswith("FREQUENCY"):
                continue
            match = FREQUENCY.match(text)
            if not match:
                sys.exit(f"constraints: line {number}: cannot parse '{text}'")
            constraints[match.group(2)] = float(match.group(3))

    extra = sorted(set(constraints) - set(CLOCKS))
    for name in extra:
        print(f"constraints: {name}: constrained but not a clock of the design")
    failures = len(extra)

    # match each clock to its constraint
    for clock, frequency in CLOCKS.items():
        if clock not in constraints:
            print(f"constraints: {clock}: no FREQUENCY constraint")
            failures += 1
            continue
        name, value = clock, constraints[clock]
        if value + 1e-6 < frequency:
            print(f"constraints: {clock}: {name} constrained to {value} MHz, below {frequency} MHz")
            failures += 1
        else:
            print(f"constraints: {clock}: {name} at {value} MHz")
    print(f"{len(CLOCKS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
