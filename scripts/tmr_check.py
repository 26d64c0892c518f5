#!/usr/bin/env python3
# Netlist and placement check of the triplicated copies

import argparse
import itertools
import json
import re
import sys
import time

LETTERS = "abc"
COPY_INSTANCE = re.compile(r"(?:^|\.)copy_([abc])$")
FLATTENED_COPY = re.compile(r"(?:^|\.)copy_([abc])\.")
PACKER_SUFFIX = re.compile(r"^(.*)\$(CCU2_COMB[01]|DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
STATE_TYPES = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD")
LUT_PINS = ("A", "B", "C", "D")
SHOWN = 40


class CheckError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the {what} {path}: {error}")


def top_module(design, what):
    modules = design.get("modules")
    if not modules:
        raise CheckError(f"the {what} holds no modules")
    tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
    if len(tops) == 1:
        return tops[0]
    if len(modules) == 1:
        return next(iter(modules))
    raise CheckError(f"the {what} has {len(tops)} top modules, name one with --top")


def is_leaf(modules, kind):
    module = modules.get(kind)
    if module is None:
        return True
    attributes = module.get("attributes", {})
    return "blackbox" in attributes or "whitebox" in attributes


class Leaf:
    __slots__ = ("name", "kind", "parameters", "pins", "directions", "copy")

    def __init__(self, name, kind, parameters, pins, directions, copy):
        self.name = name
        self.kind = kind
        self.parameters = parameters
        self.pins = pins
        self.directions = directions
        self.copy = copy


class Netlist:
    """The synthesized design flattened the way nextpnr names it"""

    def __init__(self, design, top):
        self.modules = design["modules"]
        self.cells = {}
        self.copies = {}
        self.flattened = []
        self.counter = itertools.count(1)
        self.alias = {}
        self.constant = {}
        root = self.modules[top]
        mapping = {}
        self.ports = set()
        for port_name, port in root.get("ports", {}).items():
            self.ports.add(port_name)
            for index, bit in enumerate(port["bits"]):
                self.ports.add(f"{port_name}[{index}]")
                self.global_bit(mapping, bit)
        self.walk(root, "", mapping, None)
        self.resolve()

    def global_bit(self, mapping, bit):
        if isinstance(bit, str):
            return bit
        if bit not in mapping:
            mapping[bit] = next(self.counter)
        return mapping[bit]

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit in self.alias and self.alias[bit] != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def connect(self, child_mapping, inner, outer):
        if isinstance(inner, str):
            if isinstance(outer, int):
                self.constant[outer] = inner
            return
        previous = child_mapping.setdefault(inner, outer)
        if previous == outer:
            return
        if isinstance(previous, int) and isinstance(outer, int):
            self.join(previous, outer)
        elif isinstance(previous, int):
            self.constant[previous] = outer
        elif isinstance(outer, int):
            self.constant[outer] = previous

    def walk(self, module, path, mapping, copy):
        stack = [(module, path, mapping, copy)]
        while stack:
            module, path, mapping, copy = stack.pop()
            for cell_name, cell in module.get("cells", {}).items():
                name = f"{path}.{cell_name}" if path else cell_name
                kind = cell["type"]
                pins = {port: [self.global_bit(mapping, bit) for bit in bits]
                        for port, bits in cell.get("connections", {}).items()}
                if not is_leaf(self.modules, kind):
                    child = self.modules[kind]
                    child_mapping = {}
                    directions = {}
                    # Two ports of a module can carry one net, and a port can be
                    # tied inside, so the outer bits are joined or marked constant.
                    for port_name, port in child.get("ports", {}).items():
                        outer = pins.get(port_name, [])
                        directions[port_name] = port["direction"]
                        for index, bit in enumerate(port["bits"]):
                            if index >= len(outer):
                                continue
                            self.connect(child_mapping, bit, outer[index])
                    child_copy = copy
                    match = COPY_INSTANCE.search(name)
                    if match:
                        group = name[:match.start()] if match.start() else ""
                        child_copy = (group, match.group(1))
                        self.copies[child_copy] = {
                            "path": name, "module": kind, "pins": pins, "directions": directions}
                    stack.append((child, name, child_mapping, child_copy))
                    continue
                if kind == "$scopeinfo":
                    continue
                if FLATTENED_COPY.search(cell_name):
                    self.flattened.append((name, kind))
                self.cells[name] = Leaf(name, kind, cell.get("parameters", {}), pins,
                                        cell.get("port_directions", {}), copy)

    def resolve(self):
        # name every net by one bit, and tied nets by their constant
        constant = {self.find(bit): value for bit, value in self.constant.items()}

        def settle(bits):
            result = []
            for bit in bits:
                if isinstance(bit, int):
                    bit = self.find(bit)
                    bit = constant.get(bit, bit)
                result.append(bit)
            return result

        for leaf in self.cells.values():
            leaf.pins = {port: settle(bits) for port, bits in leaf.pins.items()}
        for copy in self.copies.values():
            copy["pins"] = {port: settle(bits) for port, bits in copy["pins"].items()}


def copy_label(copy):
    if copy is None:
        return "outside the copies"
    group, letter = copy
    return f"{group}.copy_{letter}" if group else f"copy_{letter}"


def group_label(group):
    return group if group else "(unit top)"


def build_drivers(cells):
    drivers = {}
    for leaf in cells:
        for port, bits in leaf.pins.items():
            if leaf.directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (leaf, port)
    return drivers


def lut_table(leaf):
    text = str(leaf.parameters.get("INIT", ""))
    if not re.fullmatch(r"[01]{16}", text):
        return None
    return [int(text[15 - index]) for index in range(16)]


def votes_through_majority(table, triple, constants):
    # each value of the other inputs must see the triple only as its majority
    seen = {}
    for index in range(16):
        values = [(index >> position) & 1 for position in range(4)]
        if any(values[position] != value for position, value in constants.items()):
            continue
        majority = int(sum(values[position] for position in triple) >= 2)
        others = tuple(values[position] for position in range(4) if position not in triple)
        previous = seen.setdefault((others, majority), table[index])
        if previous != table[index]:
            return False
    return True


class Report:
    def __init__(self):
        self.failures = {}

    def fail(self, kind, text):
        self.failures.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(items) for items in self.failures.values())


def check_groups(netlist, report):
    groups = {}
    for (group, letter), copy in netlist.copies.items():
        groups.setdefault(group, {})[letter] = copy
    for group, copies in sorted(groups.items()):
        missing = [letter for letter in LETTERS if letter not in copies]
        if missing:
            report.fail("copies", f"{group_label(group)}: no copy_{', copy_'.join(missing)}")
        bases = {copy["module"].split("$")[0] for copy in copies.values()}
        if len(bases) > 1:
            report.fail("copies", f"{group_label(group)}: copies of different modules {sorted(bases)}")
    # Copies flattened into their parent are no longer kept, and identical
    # ones are merged by synthesis, so their flip-flops are shown per copy.
    flattened = {}
    for name, kind in netlist.flattened:
        match = list(FLATTENED_COPY.finditer(name))[-1]
        group = name[:match.start()] if match.start() else ""
        flops = flattened.setdefault(group, {letter: 0 for letter in LETTERS})
        flops[match.group(1)] += kind == "TRELLIS_FF"
    for group, flops in sorted(flattened.items()):
        report.fail("copies", f"{group_label(group)}: copies flattened into their parent, "
                    f"flip-flops per copy a, b, c {[flops[letter] for letter in LETTERS]}")
    return groups


def count_cells(netlist, groups, report):
    counts = {(group, letter): {} for group in groups for letter in LETTERS}
    for leaf in netlist.cells.values():
        if leaf.copy is not None:
            kinds = counts.setdefault(leaf.copy, {})
            kinds[leaf.kind] = kinds.get(leaf.kind, 0) + 1
    for group in sorted(groups):
        flops = [counts[(group, letter)].get("TRELLIS_FF", 0) for letter in LETTERS]
        if len(set(flops)) != 1 or flops[0] == 0:
            report.fail("flip-flops", f"{group_label(group)}: flip-flops per copy a, b, c {flops}")
        for kind in ("TRELLIS_DPR16X4", "DP16KD"):
            blocks = [counts[(group, letter)].get(kind, 0) for letter in LETTERS]
            if len(set(blocks)) != 1:
                report.fail("flip-flops", f"{group_label(group)}: {kind} per copy a, b, c {blocks}")
    return counts


def check_outputs(netlist, groups, drivers, report):
    # Every output of a copy comes from its own cells, or from one of its
    # inputs, or is tied alike in all three.
    checked = 0
    passed = 0
    for group in sorted(groups):
        ties = {}
        for letter in LETTERS:
            copy = netlist.copies.get((group, letter))
            if copy is None:
                continue
            inputs = {bit for port, bits in copy["pins"].items()
                      if copy["directions"].get(port) != "output" for bit in bits}
            for port, bits in copy["pins"].items():
                if copy["directions"].get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    checked += 1
                    if isinstance(bit, str):
                        ties.setdefault((port, index), {})[letter] = bit
                        continue
                    driver = drivers.get(bit)
                    if (driver is None or driver[0].copy != (group, letter)) and bit in inputs:
                        passed += 1
                        ties.setdefault((port, index), {})[letter] = "input"
                        continue
                    if driver is None or driver[0].copy != (group, letter):
                        source = driver[0].name if driver else "no cell"
                        report.fail("distinct", f"{copy['path']}.{port}[{index}] is driven by {source}")
                    ties.setdefault((port, index), {})[letter] = "driven"
        for (port, index), values in sorted(ties.items()):
            if len(set(values.values())) > 1:
                report.fail("distinct", f"{group_label(group)}: output {port}[{index}] differs between "
                            f"the copies {dict(sorted(values.items()))}")
    return checked, passed


def foreign_inputs(leaf, drivers):
    inputs = []
    foreign = []
    matched = 0
    for port, bits in leaf.pins.items():
        if leaf.directions.get(port) == "output":
            continue
        for bit in bits:
            if isinstance(bit, int) and bit in drivers:
                inputs.append((port, drivers[bit]))
    for port, (source, source_port) in inputs:
        if source.copy is None or source.copy == leaf.copy:
            continue
        if leaf.copy is not None and source.copy[1] == leaf.copy[1]:
            matched += 1
            continue
        if leaf.copy is None and source.kind not in STATE_TYPES:
            continue
        foreign.append((port, source, source_port))
    return inputs, foreign, matched


def check_reads(netlist, drivers, report):
    crossings = 0
    outside = 0
    matched_letters = 0
    suspects = {}
    for leaf in netlist.cells.values():
        inputs, foreign, matched = foreign_inputs(leaf, drivers)
        matched_letters += matched
        if not foreign:
            continue
        if leaf.copy is None:
            outside += 1
        else:
            crossings += 1
        problem = voter_problem(leaf, inputs, foreign)
        if problem:
            suspects[leaf.name] = (problem, foreign)

    # A vote that synthesis merged into the logic after it is proved on the
    # LUTs of the reader's own copy (or of the single logic) that it reaches.
    readers = {}
    if suspects:
        for leaf in netlist.cells.values():
            for port, bits in leaf.pins.items():
                if leaf.directions.get(port) != "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers.setdefault(bit, []).append(leaf)
    proved = {}
    spread = 0
    for name in sorted(suspects):
        problem, foreign = suspects[name]
        leaf = netlist.cells[name]
        if leaf.kind == "LUT4" and all(prove_vote(source.pins[port][0], leaf.copy, drivers, readers, proved)
                                       for _, source, port in foreign):
            spread += 1
            continue
        kind = "cross reads" if leaf.copy is not None else "single reads"
        report.fail(kind, f"{name} ({copy_label(leaf.copy)}) {problem}")
    voters = crossings + outside - len(suspects)
    return crossings, outside, voters, spread, matched_letters


PROOF_INPUTS = 22
PROOF_STEPS = 10


def prove_vote(bit, domain, drivers, readers, proved):
    """Show that the LUTs of one domain see a register only through the majority of its three copies"""
    key = (bit, domain)
    if key in proved:
        return proved[key]
    proved[key] = False
    source = drivers[bit][0]
    group, letter = source.copy
    others = [other for other in LETTERS if other != letter]
    # look for the other two copies on the LUTs around the readers, before
    # and after them, because a vote can be split over several LUTs
    near = [reader for reader in readers.get(bit, []) if reader.copy == domain and reader.kind == "LUT4"]
    for _ in range(2):
        step = []
        for reader in near:
            step.extend(other for other in readers.get(reader.pins["Z"][0], [])
                        if other.copy == domain and other.kind == "LUT4")
            for port in LUT_PINS:
                for pin in reader.pins.get(port, []):
                    if isinstance(pin, int) and pin in drivers:
                        other = drivers[pin][0]
                        if other.copy == domain and other.kind == "LUT4":
                            step.append(other)
        near.extend(other for other in step if other not in near)
    candidates = {other: [] for other in others}
    for reader in near:
        for port in LUT_PINS:
            for pin in reader.pins.get(port, []):
                if isinstance(pin, int) and pin in drivers and drivers[pin][0].copy in (
                        (group, others[0]), (group, others[1])):
                    choices = candidates[drivers[pin][0].copy[1]]
                    if pin not in choices:
                        choices.append(pin)
    for partner, third in itertools.product(candidates[others[0]][:8], candidates[others[1]][:8]):
        if prove_triple((bit, partner, third), domain, readers):
            for member in (bit, partner, third):
                proved[(member, domain)] = True
            return True
    return False


def prove_triple(triple, domain, readers):
    # Start from every LUT of the domain that reads one of the three
    # registers, and grow forward until each net that leaves the region
    # depends on them only through their majority, for every value of the
    # region's other inputs.
    region = {}
    for bit in triple:
        for reader in readers.get(bit, []):
            if reader.copy == domain:
                if reader.kind != "LUT4":
                    return False
                region[reader.name] = reader
    for _ in range(PROOF_STEPS):
        nets = {leaf.pins["Z"][0]: leaf for leaf in region.values()
                if leaf.pins.get("Z") and isinstance(leaf.pins["Z"][0], int)}
        if len(nets) != len(region) or any(lut_table(leaf) is None for leaf in region.values()):
            return False
        free = []
        for leaf in region.values():
            for port in LUT_PINS:
                for pin in leaf.pins.get(port, []):
                    if isinstance(pin, int) and pin not in nets and pin not in triple and pin not in free:
                        free.append(pin)
        if len(free) > PROOF_INPUTS:
            return False
        order = lut_order(nets)
        if order is None:
            return False
        values = [evaluate(order, free, triple, pattern) for pattern in range(8)]
        leaving = []
        for net in nets:
            outside = [reader for reader in readers.get(net, []) if reader.name not in region]
            if not readers.get(net) or outside:
                if not through_majority(values, net):
                    leaving.append((net, outside))
        if not leaving:
            return True

        # take in the LUTs that read a net not yet voted, because the rest of
        # the vote can sit there; a net that leaves the domain unvoted fails
        grown = False
        for net, outside in leaving:
            for reader in outside:
                if reader.copy == domain and reader.kind == "LUT4":
                    region[reader.name] = reader
                    grown = True
        if not grown:
            return False
    return False


def lut_order(nets):
    order = []
    done = set()
    pending = list(nets.items())
    while pending:
        ready = [(net, leaf) for net, leaf in pending
                 if not any(isinstance(pin, int) and pin in nets and pin not in done
                            for port in LUT_PINS for pin in leaf.pins.get(port, []))]
        if not ready:
            return None
        for net, leaf in ready:
            order.append((net, leaf, lut_table(leaf)))
            done.add(net)
        pending = [item for item in pending if item[0] not in done]
    return order


def evaluate(order, free, triple, pattern):
    # every free input is one bit position of a wide integer, so one pass
    # evaluates the region for every assignment at once
    size = 1 << len(free)
    everything = (1 << size) - 1
    value = {"0": 0, "1": everything}
    for index, bit in enumerate(free):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        width = 2 << index
        while width < size:
            block |= block << width
            width *= 2
        value[bit] = block & everything
    for position, bit in enumerate(triple):
        value[bit] = everything if (pattern >> position) & 1 else 0
    for net, leaf, table in order:
        pins = [value.get(leaf.pins.get(port, ["0"])[0], 0) for port in LUT_PINS]
        result = 0
        for index in range(16):
            if not table[index]:
                continue
            term = everything
            for position in range(4):
                term &= pins[position] if (index >> position) & 1 else everything ^ pins[position]
            result |= term
        value[net] = result
    return value


def through_majority(values, net):
    low = {values[pattern][net] for pattern in (0, 1, 2, 4)}
    high = {values[pattern][net] for pattern in (3, 5, 6, 7)}
    return len(low) == 1 and len(high) == 1


def voter_problem(leaf, inputs, foreign):
    names = ", ".join(sorted({f"{source.name}.{port}" for _, source, port in foreign}))
    if leaf.kind != "LUT4" or any(port not in LUT_PINS for port, _, _ in foreign):
        return f"reads {names} directly ({leaf.kind} is no voter)"
    table = lut_table(leaf)
    if table is None:
        return f"reads {names} with an unreadable LUT INIT"
    constants = {}
    for position, port in enumerate(LUT_PINS):
        bits = leaf.pins.get(port, ["0"])
        if bits and isinstance(bits[0], str):
            constants[position] = 1 if bits[0] == "1" else 0
    by_pin = {port: source for port, source in inputs}
    groups = {source.copy[0] for _, source, _ in foreign}
    for group in groups:
        # Copies are synthesized apart, so their register names need not match.
        # Any choice of one pin per copy that covers the foreign pins and
        # reaches the output only through its majority makes the cell a voter.
        choices = {letter: [port for port in LUT_PINS if port in by_pin
                            and by_pin[port][0].copy == (group, letter)] for letter in LETTERS}
        foreign_pins = {port for port, source, _ in foreign if source.copy[0] == group}
        found = False
        for triple in itertools.product(*(choices[letter] for letter in LETTERS)):
            if not foreign_pins <= set(triple):
                continue
            positions = [LUT_PINS.index(port) for port in triple]
            if votes_through_majority(table, positions, constants):
                found = True
                break
        if not found:
            if not all(choices.values()):
                return f"reads {names} without the other copies of the same signal"
            return f"reads {names} in a function that is not their majority"
    return None


def parse_regions(arguments):
    regions = {}
    if arguments.regions:
        data = load_json(arguments.regions, "region file")
        if not isinstance(data, dict):
            raise CheckError(f"{arguments.regions}: want an object of name: [x0, y0, x1, y1]")
        for name, corners in data.items():
            if not (isinstance(corners, list) and len(corners) == 4
                    and all(isinstance(value, int) for value in corners)):
                raise CheckError(f"{arguments.regions}: region {name} is not [x0, y0, x1, y1]")
            regions[name.lstrip(".")] = corners
    if arguments.ooc_regions:
        for item in arguments.ooc_regions.split(","):
            match = re.fullmatch(r"\s*([^=\s]+)=(\d+):(\d+):(\d+):(\d+)\s*", item)
            if not match:
                raise CheckError(f"cannot parse the region {item!r}, want name=x0:y0:x1:y1")
            regions[match.group(1)] = [int(match.group(index)) for index in range(2, 6)]
    return regions


def attribute_placed(netlist, cells, report):
    """Give every placed cell the copy it belongs to, or None for outside every copy"""
    owner = {}
    how = {}
    unknown = []
    for name, cell in cells.items():
        leaf = netlist.cells.get(name)
        if leaf is None:
            match = PACKER_SUFFIX.match(name)
            if match:
                leaf = netlist.cells.get(match.group(1))
        if leaf is not None:
            owner[name] = leaf.copy
            how[name] = "netlist"
        else:
            unknown.append(name)

    # map every net bit to its driver and users
    drivers = {}
    users = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))

    def neighbours(name, ports=None):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        found = []
        for port, bits in cell.get("connections", {}).items():
            if ports is not None and port not in ports:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    found.extend(user for user, _ in users.get(bit, []))
                elif bit in drivers:
                    found.append(drivers[bit][0])
        return [other for other in found if other != name]

    def clock_only(name):
        # a global buffer is outside every copy when it drives clock pins only
        sinks = [user for port, bits in cells[name].get("connections", {}).items()
                 if cells[name].get("port_directions", {}).get(port) == "output"
                 for bit in bits if isinstance(bit, int) for user in users.get(bit, [])]
        return bool(sinks) and all("CLK" in port or port == "WCK" for _, port in sinks)

    # Pads of the top-level ports and global clock buffers are named after
    # their nets and belong to no copy. Carry helpers that the packer adds at
    # the ends of a chain take the copy of the chain, found along the carry nets.
    pending = []
    for name in unknown:
        cell = cells[name]
        inputs = [port for port, bits in cell.get("connections", {}).items()
                  if bits and cell.get("port_directions", {}).get(port) == "input"]
        outputs = [bits for port, bits in cell.get("connections", {}).items()
                   if bits and cell.get("port_directions", {}).get(port) == "output"]
        if not inputs and outputs:
            owner[name] = None
            how[name] = "constant"
        elif cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io") and name[:-len("$tr_io")] in netlist.ports:
            owner[name] = None
            how[name] = "I/O pad"
        elif cell["type"] == "DCCA" and clock_only(name):
            owner[name] = None
            how[name] = "clock buffer"
        elif name.startswith("$nextpnr_CCU2C"):
            seen = {name}
            frontier = [name]
            found = set()
            while frontier and not found:
                step = []
                for current in frontier:
                    for other in neighbours(current, ("FCI", "FCO")):
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in how and how[other] == "netlist":
                            found.add(owner[other])
                        else:
                            step.append(other)
                frontier = step
            if len(found) == 1:
                owner[name] = found.pop()
                how[name] = "carry chain"
            else:
                pending.append(name)
        else:
            pending.append(name)

    # other cells take the copy of every cell they connect to, when that is one
    for name in pending:
        around = {owner[other] for other in neighbours(name) if other in owner and how.get(other) != "constant"}
        if len(around) == 1:
            owner[name] = around.pop()
            how[name] = "connections"
        else:
            labels = sorted(copy_label(copy) for copy in around) or ["nothing"]
            report.fail("attribution", f"{name} ({cells[name]['type']}) connects to {', '.join(labels)}")
    return owner, how


def check_placement(netlist, placed, regions, groups, counts, report):
    cells = placed["cells"]
    owner, how = attribute_placed(netlist, cells, report)

    # the regions of one group never overlap, and every copy has one
    for group in sorted(groups) if regions is not None else ():
        names = [f"{group}.copy_{letter}" if group else f"copy_{letter}" for letter in LETTERS]
        for name in names:
            if name not in regions:
                report.fail("regions", f"{name}: no region")
        for first, second in itertools.combinations([name for name in names if name in regions], 2):
            x0, y0, x1, y1 = regions[first]
            u0, v0, u1, v1 = regions[second]
            if not (x1 < u0 or u1 < x0 or y1 < v0 or v1 < y0):
                report.fail("regions", f"regions {first} and {second} overlap")
    known = {copy_label(copy) for copy in netlist.copies}
    for name in sorted(regions or ()):
        if name not in known:
            report.fail("regions", f"region {name} names no copy in the netlist")

    placed_flops = {}
    inside = {}
    summary = {}
    strays = 0
    foreign_in_region = 0
    for name, cell in cells.items():
        if name not in owner:
            continue
        copy = owner[name]
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        location = BEL.match(bel) if bel else None
        if copy is not None and cell["type"] == "TRELLIS_FF":
            placed_flops[copy] = placed_flops.get(copy, 0) + 1
        if regions is None:
            continue
        if location is None:
            if copy is not None:
                report.fail("placement", f"{name}: not placed" if not bel else f"{name}: cannot read BEL {bel}")
            continue
        x, y = int(location.group(1)), int(location.group(2))
        holders = [region for region, (x0, y0, x1, y1) in regions.items()
                   if x0 <= x <= x1 and y0 <= y <= y1]
        if copy is None:
            if holders:
                foreign_in_region += 1
            continue
        label = copy_label(copy)
        if label not in regions:
            continue
        if label in holders:
            inside[label] = inside.get(label, 0) + 1
        else:
            strays += 1
            x0, y0, x1, y1 = regions[label]
            distance = max(x0 - x, x - x1, y0 - y, y - y1)
            key = (label, cell_category(cell))
            low, high, number = summary.get(key, (distance, distance, 0))
            summary[key] = (min(low, distance), max(high, distance), number + 1)
            where = f"in {holders[0]}" if holders else "outside every copy region"
            report.fail("placement", f"{name} ({label}, {how[name]}) at X{x} Y{y}, {where}, "
                        f"region {regions[label]}")
    for copy, kinds in sorted(counts.items()):
        flops = kinds.get("TRELLIS_FF", 0)
        if placed_flops.get(copy, 0) != flops:
            report.fail("flip-flops", f"{copy_label(copy)}: {flops} flip-flops synthesized, "
                        f"{placed_flops.get(copy, 0)} placed")
    tally = {}
    for name in how:
        tally[how[name]] = tally.get(how[name], 0) + 1
    return owner, tally, inside, strays, foreign_in_region, summary


def cell_category(cell):
    mode = str(cell.get("parameters", {}).get("MODE", ""))
    if cell["type"] == "TRELLIS_FF":
        return "flip-flop"
    if cell["type"] == "TRELLIS_COMB" and mode == "CCU2":
        return "carry"
    if cell["type"] == "TRELLIS_COMB" and mode in ("", "LOGIC"):
        return "LUT"
    if cell["type"] == "TRELLIS_RAMW" or mode in ("DPRAM", "RAMW"):
        return "LUT RAM"
    return cell["type"]


def main():
    parser = argparse.ArgumentParser(description="netlist and placement check of the triplicated copies")
    parser.add_argument("netlist", help="synthesized netlist (yosys write_json) with the copies kept")
    parser.add_argument("--placed", help="placed or routed netlist written by nextpnr --write")
    parser.add_argument("--regions", help="JSON rectangles per copy, as flow/floorplan.py writes them")
    parser.add_argument("--ooc-regions", help="rectangles as OOC_REGIONS gives them, name=x0:y0:x1:y1,...")
    parser.add_argument("--packed", help="packed netlist (nextpnr --pack-only --write), to attribute its "
                        "cells without a placement")
    parser.add_argument("--top", help="top module of the synthesized netlist")
    arguments = parser.parse_args()
    if (arguments.regions or arguments.ooc_regions) and not arguments.placed:
        parser.error("regions need --placed")
    if arguments.placed and not (arguments.regions or arguments.ooc_regions):
        parser.error("--placed needs --regions or --ooc-regions")
    if arguments.placed and arguments.packed:
        parser.error("give --placed or --packed, not both")

    start = time.time()
    report = Report()
    try:
        print(f"tmr: reading {arguments.netlist}", flush=True)
        design = load_json(arguments.netlist, "synthesized netlist")
        top = arguments.top or top_module(design, "synthesized netlist")
        if top not in design["modules"]:
            raise CheckError(f"no module {top} in the synthesized netlist")
        netlist = Netlist(design, top)
        del design
        groups = check_groups(netlist, report)
        if not groups and not netlist.flattened:
            raise CheckError("no triplicated groups (instances copy_a, copy_b, copy_c) in the netlist")
        print(f"tmr: {len(netlist.cells)} cells, {len(groups)} triplicated groups", flush=True)

        counts = count_cells(netlist, groups, report)
        for group in sorted(groups):
            row = []
            for letter in LETTERS:
                kinds = counts[(group, letter)]
                row.append(f"{kinds.get('TRELLIS_FF', 0)} FF {kinds.get('LUT4', 0)} LUT4 "
                           f"{kinds.get('CCU2C', 0)} CCU2C {kinds.get('TRELLIS_DPR16X4', 0)} DPR16X4")
            print(f"tmr: group {group_label(group)}: " + " | ".join(row), flush=True)

        drivers = build_drivers(netlist.cells.values())
        outputs, passed = check_outputs(netlist, groups, drivers, report)
        print(f"tmr: {outputs} copy output bits checked, {passed} of them pass an input through", flush=True)
        crossings, outside, voters, spread, matched = check_reads(netlist, drivers, report)
        print(f"tmr: {crossings} copy cells and {outside} single cells read another copy, {voters} are "
              f"majority voters, {spread} vote in clusters of LUTs, {matched} reads between copies of one letter",
              flush=True)

        if arguments.placed or arguments.packed:
            regions = parse_regions(arguments) if arguments.placed else None
            path = arguments.placed or arguments.packed
            print(f"tmr: reading {path}", flush=True)
            placed_design = load_json(path, "placed netlist")
            placed = placed_design["modules"][top_module(placed_design, "placed netlist")]
            del placed_design
            owner, tally, inside, strays, foreign, summary = check_placement(
                netlist, placed, regions, groups, counts, report)
            print(f"tmr: {len(owner)} of {len(placed['cells'])} placed cells attributed ("
                  + ", ".join(f"{count} by {kind}" for kind, count in sorted(tally.items())) + ")", flush=True)
            if regions is None:
                print("tmr: placement not checked, the netlist is packed only", flush=True)
            else:
                for label in sorted(inside):
                    print(f"tmr: {label}: {inside[label]} cells inside {regions[label]}", flush=True)
                print(f"tmr: {strays} copy cells outside their region, {foreign} cells of no copy "
                      f"inside a copy region", flush=True)
            for (label, category), (low, high, number) in sorted(summary.items()):
                reach = f"{low} to {high} tiles" if low != high else f"{low} tile" + ("s" if low > 1 else "")
                print(f"tmr: {label}: {number} {category} cells outside, {reach} from the region", flush=True)
    except CheckError as error:
        print(f"tmr: cannot run: {error}", flush=True)
        return 2

    for kind, items in sorted(report.failures.items()):
        for text in items[:SHOWN]:
            print(f"tmr: FAILED {kind}: {text}")
        if len(items) > SHOWN:
            print(f"tmr: FAILED {kind}: {len(items) - SHOWN} more")
    seconds = time.time() - start
    if report.count():
        summary = ", ".join(f"{len(items)} {kind}" for kind, items in sorted(report.failures.items()))
        print(f"tmr: failed ({summary}) after {seconds:.0f} s")
        return 1
    print(f"tmr: passed after {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
