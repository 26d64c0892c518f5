# Copy placement repair before routing

import json
import os
import re

# The refinement placer can push a cell out of its region when an
# unconstrained cell takes its bel, so every copy cell found outside its
# rectangle is moved back to the nearest legal place inside it. A LUT that
# feeds the flip-flop beside it through DI moves together with it, because
# DI is reached only from inside the slice.
regions = {}
if os.environ.get("OOC_REGIONS"):
    for item in os.environ["OOC_REGIONS"].split(","):
        instance, corners = item.split("=")
        regions[instance] = tuple(int(value) for value in corners.split(":"))
else:
    with open(os.environ["FLOORPLAN_OUT"]) as handle:
        for instance, corners in json.load(handle).items():
            regions[instance.lstrip(".")] = tuple(corners)

SLICE_BEL = re.compile(r"^(.*\.)(K|FF)([01])$")


def region_of(name):
    for instance in regions:
        if name.startswith(instance + "."):
            return instance
    return None


def inside(location, region):
    x0, y0, x1, y1 = regions[region]
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


# pair every LUT with the flip-flop that it feeds through DI in its slice
feeds = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB" and "F" in cell.ports and cell.ports["F"].net is not None:
        feeds[cell.ports["F"].net.name] = name
pair = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.ports["DI"].net is None:
        continue
    driver = feeds.get(cell.ports["DI"].net.name)
    if driver is None or cell.bel is None or ctx.cells[driver].bel is None:
        continue
    first, second = SLICE_BEL.match(str(cell.bel)), SLICE_BEL.match(str(ctx.cells[driver].bel))
    if first and second and first.group(1) == second.group(1) and first.group(3) == second.group(3):
        pair[name] = driver
        pair[driver] = name

# find the stray cells
strays = []
for name, cell in ctx.cells:
    region = region_of(name)
    if region is not None and cell.bel is not None and not inside(ctx.getBelLocation(cell.bel), region):
        strays.append((name, region))
print("copy repair: %d copy cells outside their region" % len(strays))

region_bels = {}
if strays:
    wanted = {region for _, region in strays}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        for region in wanted:
            if inside(location, region):
                region_bels.setdefault(region, []).append((str(bel), location))


def bel_of(name):
    return str(ctx.cells[name].bel)


def try_move(group, targets):
    """Move the cells of group to targets, swapping cells of no copy out to their old bels"""
    olds = [bel_of(name) for name in group]
    others = []
    for target in targets:
        other = ctx.getBoundBelCell(target)
        if other is not None and other.name not in group:
            if region_of(other.name) is not None or other.name in pair:
                return False
            others.append((other.name, target))
    if len(others) > len(group):
        return False
    for name in group:
        ctx.unbindBel(bel_of(name))
    for name, target in others:
        ctx.unbindBel(target)
    spare = [old for old in olds if old not in targets]
    for (name, _), old in zip(others, spare):
        ctx.bindBel(old, ctx.cells[name], STRENGTH_WEAK)
    for name, target in zip(group, targets):
        ctx.bindBel(target, ctx.cells[name], STRENGTH_WEAK)
    touched = list(targets) + [old for old in spare[:len(others)]]
    if all(ctx.isBelLocationValid(bel, False) for bel in touched):
        return True

    # undo the move
    for name, target in zip(group, targets):
        ctx.unbindBel(target)
    for (name, _), old in zip(others, spare):
        ctx.unbindBel(old)
    for name, target in others:
        ctx.bindBel(target, ctx.cells[name], STRENGTH_WEAK)
    for name, old in zip(group, olds):
        ctx.bindBel(old, ctx.cells[name], STRENGTH_WEAK)
    return False


moved = 0
failed = []
done = set()
for name, region in strays:
    if name in done:
        continue
    cell = ctx.cells[name]
    mode = cell.params["MODE"] if "MODE" in cell.params else "LOGIC"
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF") or str(mode) not in ("LOGIC", "0"):
        failed.append(name)
        continue
    group = [name] + ([pair[name]] if name in pair else [])
    here = ctx.getBelLocation(cell.bel)
    slot = SLICE_BEL.match(bel_of(name))
    candidates = sorted((abs(location.x - here.x) + abs(location.y - here.y), bel)
                        for bel, location in region_bels[region]
                        if ctx.isValidBelForCellType(cell.type, bel))
    success = False
    for _, bel in candidates:
        targets = [bel]
        if len(group) == 2:
            match = SLICE_BEL.match(bel)
            if not match:
                continue
            partner = "FF" if match.group(2) == "K" else "K"
            targets.append(match.group(1) + partner + match.group(3))
        if try_move(group, targets):
            success = True
            break
    done.update(group)
    if success:
        moved += len(group)
    else:
        failed.append(name)

print("copy repair: %d cells moved, %d copy cells left outside their region" % (moved, len(failed)))
for name in failed:
    print("copy repair: cannot move %s" % name)
