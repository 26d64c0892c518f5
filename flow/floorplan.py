# Whole-design floorplan of the triplicated copies
#
# Run by nextpnr-ecp5 --pre-place. Every triplicated group (an instance path
# with children copy_a, copy_b and copy_c) gets three adjacent rectangles of
# equal size inside the zone of its unit. The rectangles are written to
# $FLOORPLAN_OUT as JSON for the placement check.

import json
import math
import os
import re

# zones per unit, inclusive tile corners (x0, y0, x1, y1)
ZONES = {
    "engine": [(14, 23, 61, 93), (62, 23, 109, 93)],
    "framer": [(112, 2 + 11 * beam, 124, 2 + 11 * beam + 10) for beam in range(8)],
    "buffer": [(14, 2, 111, 20)],
    "ingress": [(2, 30, 13, 93)],
    "host": [(2, 2, 13, 29)],
}
TILE_CAPACITY = 8
MAX_FILL = 0.85

COPY = re.compile(r"^(.*?)\.?copy_([abc])\.")

# gather the copies and count their cells
groups = {}
for name, cell in ctx.cells:
    match = COPY.match(name)
    if not match:
        continue
    prefix, letter = match.group(1), match.group(2)
    counts = groups.setdefault(prefix, {}).setdefault(letter, {"comb": 0, "ff": 0, "cells": []})
    if cell.type == "TRELLIS_COMB":
        counts["comb"] += 1
    elif cell.type == "TRELLIS_FF":
        counts["ff"] += 1
    counts["cells"].append(name)


def zone_of(prefix):
    beam = re.search(r"beam\[(\d+)\]", prefix)
    index = int(beam.group(1)) if beam else 0
    if "engine" in prefix:
        group = re.search(r"group\[(\d+)\]", prefix)
        return "engine", int(group.group(1)) if group else 0
    if "framer" in prefix:
        return "framer", index
    if "ingress" in prefix:
        return "ingress", 0
    if "buffer" in prefix or "sram" in prefix:
        return "buffer", 0
    return "host", 0


# share each zone among its groups by size
placed = {}
members = {}
for prefix in sorted(groups):
    if sorted(groups[prefix]) != ["a", "b", "c"]:
        raise SystemExit("floorplan: group %s lacks a copy: %s" % (prefix, sorted(groups[prefix])))
    members.setdefault(zone_of(prefix), []).append(prefix)

for (zone, index), prefixes in sorted(members.items()):
    x0, y0, x1, y1 = ZONES[zone][index]
    height = y1 - y0 + 1
    width = x1 - x0 + 1

    # give each group the strips its largest copy needs, then share the spare columns by size
    needs = [max(max(c["comb"], c["ff"]) for c in groups[p].values()) for p in prefixes]
    strips = [max(1, math.ceil(need / (height * TILE_CAPACITY * MAX_FILL))) for need in needs]
    for prefix, need, strip in zip(prefixes, needs, strips):
        print("floorplan: %s needs %d places a copy, %d columns" % (prefix, need, 3 * strip))
    spare = width // 3 - sum(strips)
    if spare < 0:
        raise SystemExit("floorplan: zone %s %d needs %d columns of %d"
                         % (zone, index, 3 * sum(strips), width))
    total = float(sum(needs)) or 1.0
    shares = [int(spare * need / total) for need in needs]
    strips = [strip + share for strip, share in zip(strips, shares)]

    cursor = x0
    for prefix, strip in zip(prefixes, strips):
        for offset, letter in enumerate("abc"):
            left = cursor + offset * strip
            right = left + strip - 1
            capacity = strip * height * TILE_CAPACITY
            need = max(groups[prefix][letter]["comb"], groups[prefix][letter]["ff"])
            if need > capacity * MAX_FILL:
                raise SystemExit("floorplan: %s copy_%s needs %d of %d in its rectangle"
                                 % (prefix, letter, need, capacity))
            region = "%s.copy_%s" % (prefix, letter)
            ctx.createRectangularRegion(region, left, y0, right, y1)
            for name in groups[prefix][letter]["cells"]:
                ctx.constrainCellToRegion(name, region)
            placed[region] = [left, y0, right, y1]
            print("floorplan: %s at X%d..%d Y%d..%d, %d of %d places"
                  % (region, left, right, y0, y1, need, capacity))
        cursor += 3 * strip

if not placed:
    raise SystemExit("floorplan: no triplicated groups found")

output = os.environ.get("FLOORPLAN_OUT")
if output:
    with open(output, "w") as handle:
        json.dump(placed, handle, indent=1, sort_keys=True)
