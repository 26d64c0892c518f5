#!/usr/bin/env python3
# Stray cell for the copy check

import json
import sys

# add one LUT that reads a register of copy A and one of copy B
source, target = sys.argv[1:3]
with open(source) as handle:
    design = json.load(handle)
module = next(iter(design["modules"].values()))
cells = module["cells"]


def register_output(prefix):
    for name, cell in sorted(cells.items()):
        if name.startswith(prefix) and cell["type"] == "TRELLIS_FF":
            return cell["connections"]["Q"][0]
    sys.exit(f"stray: no register under {prefix}")


first = register_output("copy_a.")
second = register_output("copy_b.")
output = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int))
cells["state_mixed$stray"] = {
    "hide_name": 0,
    "type": "TRELLIS_COMB",
    "parameters": {"INITVAL": "0110011001100110", "MODE": "LOGIC"},
    "attributes": {"NEXTPNR_BEL": "X2/Y2/SLICEA.K0"},
    "port_directions": {"A": "input", "B": "input", "F": "output"},
    "connections": {"A": [first], "B": [second], "F": [output]},
}
with open(target, "w") as handle:
    json.dump(design, handle)
print(f"stray: {target} holds state_mixed$stray reading copy A and copy B")
