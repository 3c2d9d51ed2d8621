#!/usr/bin/env python3
# Reset-crossing structural check

import argparse
import json
import re
import sys
import time
from collections import defaultdict


class CannotRun(Exception):
    pass


def say(message):
    print(f"reset_crossings: {message}", flush=True)


# Liberty libraries

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
LIBERTY_KEPT = {"library", "cell", "pin", "bus", "ff", "latch", "ff_bank", "latch_bank", "statetable"}
EXPRESSION_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, name):
        return self.attributes.get(name)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read liberty {path}: {error.strerror}")

    # Keep line ends, because some kit libraries end attributes without a semicolon
    tokens = [(match.group(), match.start()) for match in LIBERTY_TOKEN.finditer(text)
              if not match.group().startswith(("/*", "\\"))]
    count = len(tokens)

    def error(position, message):
        line = text.count("\n", 0, position) + 1
        raise CannotRun(f"{path}:{line}: {message}")

    def skip_lines(index):
        while index < count and tokens[index][0] == "\n":
            index += 1
        return index

    # Walk the statements with an explicit stack of open groups
    root = Group("", [])
    stack = [root]
    skipping = 0
    index = 0
    while index < count:
        word, position = tokens[index]
        if word == "}":
            if skipping:
                skipping -= 1
            elif len(stack) == 1:
                error(position, "unmatched '}'")
            else:
                stack.pop()
            index += 1
            continue
        if word in (";", ",", "\n"):
            index += 1
            continue
        if word in ("{", "(", ")", ":"):
            error(position, f"unexpected '{word}'")
        index = skip_lines(index + 1)
        following = tokens[index][0] if index < count else ""

        # Read a simple attribute
        if following == ":":
            index = skip_lines(index + 1)
            values = []
            while index < count and tokens[index][0] not in (";", "}", "\n"):
                if tokens[index][0] == "{":
                    error(tokens[index][1], f"unexpected '{{' in attribute {word}")
                values.append(tokens[index][0])
                index += 1
            if not skipping:
                stack[-1].attributes[word] = unquote(" ".join(values))
            continue

        if following != "(":
            error(position, f"unexpected '{word}'")

        # Open a group or skip a complex attribute
        index += 1
        names = []
        while index < count and tokens[index][0] != ")":
            if tokens[index][0] in ("{", "}", ";"):
                error(tokens[index][1], f"unclosed argument list of {word}")
            if tokens[index][0] not in (",", "\n"):
                names.append(unquote(tokens[index][0]))
            index += 1
        if index >= count:
            error(position, f"unclosed argument list of {word}")
        index = skip_lines(index + 1)
        if index < count and tokens[index][0] == "{":
            index += 1
            if skipping or word not in LIBERTY_KEPT:
                skipping += 1
            else:
                group = Group(word, names)
                stack[-1].groups.append(group)
                stack.append(group)
    if len(stack) != 1 or skipping:
        error(len(text), "unexpected end of file inside a group")
    return root


def expression_names(text):
    return set(EXPRESSION_NAME.findall(text or ""))


def classify_liberty_cell(cell, path):
    name = cell.names[0] if cell.names else "?"
    where = f"liberty cell {name} in {path}"

    # Collect the pins and buses
    pins = {}
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        direction = group.value("direction")
        clock = group.value("clock")
        if direction is None:
            for inner in group.groups:
                if inner.kind == "pin" and inner.value("direction") is not None:
                    direction = inner.value("direction")
        if clock is None:
            clock = next((inner.value("clock") for inner in group.groups
                          if inner.kind == "pin" and inner.value("clock") is not None), None)
        if direction not in ("input", "output", "inout", "internal"):
            raise CannotRun(f"{where}: pin {','.join(group.names)} has no usable direction")
        for pin in group.names:
            pins[pin] = (direction, clock == "true")
    inputs = [pin for pin, (direction, _) in pins.items() if direction in ("input", "inout")]
    outputs = [pin for pin, (direction, _) in pins.items() if direction in ("output", "inout")]
    external = set(inputs) | set(outputs)

    def check(names, what):
        unknown = sorted(names - external)
        if unknown:
            raise CannotRun(f"{where}: {what} names {', '.join(unknown)}, which is not a pin")
        return names

    # Classify flip-flops, latches and macros
    flops = [group for group in cell.groups if group.kind in ("ff", "ff_bank")]
    latches = [group for group in cell.groups if group.kind in ("latch", "latch_bank")]
    statetables = [group for group in cell.groups if group.kind == "statetable"]
    clocks = set()
    asynchronous = set()
    data_pin = None
    if flops or latches:
        kind = "flop" if flops else "latch"
        for group in flops + latches:
            clock_attributes = ("clocked_on", "clocked_on_also") if group.kind.startswith("ff") \
                else ("enable", "enable_also")
            group_clocks = set()
            for attribute in clock_attributes:
                group_clocks |= check(expression_names(group.value(attribute)), attribute)
            group_asynchronous = set()
            for attribute in ("clear", "preset"):
                group_asynchronous |= check(expression_names(group.value(attribute)), attribute)
            if group.kind.startswith("ff") and not group_clocks:
                raise CannotRun(f"{where}: ff group without clocked_on")
            if group.kind.startswith("latch") and not group_clocks and not group_asynchronous:
                raise CannotRun(f"{where}: latch group without enable, clear or preset")
            clocks |= group_clocks
            asynchronous |= group_asynchronous
        if len(flops) == 1 and not latches:
            next_state = (flops[0].value("next_state") or "").strip()
            if next_state in inputs:
                data_pin = next_state
    elif any(clock for _, clock in pins.values()):
        kind = "macro"
        clocks = {pin for pin, (direction, clock) in pins.items() if clock and pin in inputs}
    elif statetables:
        raise CannotRun(f"{where}: a statetable without a clock pin")
    else:
        kind = "comb"

    captures = [pin for pin in inputs if pin not in clocks and pin not in asynchronous]
    return {
        "kind": kind,
        "inputs": inputs,
        "outputs": outputs,
        "asynchronous": sorted(asynchronous),
        "captures": captures,
        "data": data_pin,
    }


def read_liberties(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if not libraries:
            raise CannotRun(f"{path} holds no library group")
        count = 0
        for library in libraries:
            for cell in library.groups:
                if cell.kind == "cell" and cell.names:
                    cells[cell.names[0]] = classify_liberty_cell(cell, path)
                    count += 1
        say(f"read {count} cells from {path}")
    return cells


# Yosys fine-grained cells

COMBINATIONAL = {
    "$_BUF_": "A", "$_NOT_": "A",
    "$_AND_": "AB", "$_NAND_": "AB", "$_OR_": "AB", "$_NOR_": "AB", "$_XOR_": "AB",
    "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB",
    "$_MUX_": "ABS", "$_NMUX_": "ABS", "$_MUX4_": "ABCDST", "$_MUX8_": "ABCDEFGHSTU",
    "$_MUX16_": "ABCDEFGHIJKLMNOPSTUV",
    "$_AOI3_": "ABC", "$_OAI3_": "ABC", "$_AOI4_": "ABCD", "$_OAI4_": "ABCD", "$_TBUF_": "AE",
}

# Pattern, clock pins, asynchronous pins, capture pins
SEQUENTIAL = [
    (r"\$_FF_", "", "", "D"),
    (r"\$_DFF_[NP]_", "C", "", "D"),
    (r"\$_DFF_[NP][NP][01]_", "C", "R", "D"),
    (r"\$_DFFE_[NP][NP]_", "C", "", "DE"),
    (r"\$_DFFE_[NP][NP][01][NP]_", "C", "R", "DE"),
    (r"\$_SDFF_[NP][NP][01]_", "C", "", "DR"),
    (r"\$_SDFFE_[NP][NP][01][NP]_", "C", "", "DRE"),
    (r"\$_SDFFCE_[NP][NP][01][NP]_", "C", "", "DRE"),
    (r"\$_DFFSR_[NP][NP][NP]_", "C", "SR", "D"),
    (r"\$_DFFSRE_[NP][NP][NP][NP]_", "C", "SR", "DE"),
    (r"\$_ALDFF_[NP][NP]_", "C", ["L", "AD"], "D"),
    (r"\$_ALDFFE_[NP][NP][NP]_", "C", ["L", "AD"], "DE"),
    (r"\$_DLATCH_[NP]_", "E", "", "D"),
    (r"\$_DLATCH_[NP][NP][01]_", "E", "R", "D"),
    (r"\$_DLATCHSR_[NP][NP][NP]_", "E", "SR", "D"),
    (r"\$_SR_[NP][NP]_", "", "SR", ""),
]
SEQUENTIAL = [(re.compile(pattern + "$"), list(clocks), list(asynchronous), list(captures))
              for pattern, clocks, asynchronous, captures in SEQUENTIAL]


def yosys_cell(cell_type):
    if cell_type in COMBINATIONAL:
        return {"kind": "comb", "inputs": list(COMBINATIONAL[cell_type]), "outputs": ["Y"]}
    if cell_type == "$scopeinfo":
        return {"kind": "comb", "inputs": [], "outputs": []}
    for pattern, clocks, asynchronous, captures in SEQUENTIAL:
        if pattern.match(cell_type):
            latch = cell_type.startswith(("$_DLATCH", "$_SR_"))
            return {
                "kind": "latch" if latch else "flop",
                "inputs": clocks + asynchronous + captures,
                "outputs": ["Q"],
                "asynchronous": asynchronous,
                "captures": captures,
                "data": "D" if "D" in captures and "E" not in captures else None,
            }
    return None


# Flat netlist

class Element:
    __slots__ = ("name", "kind", "scope", "outputs", "asynchronous", "captures", "data_bit", "group",
                 "resets")

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.resets = frozenset()


class Netlist:
    def __init__(self, path, top, liberty_cells):
        try:
            with open(path, encoding="utf-8") as stream:
                design = json.load(stream)
        except OSError as error:
            raise CannotRun(f"cannot read netlist {path}: {error.strerror}")
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise CannotRun(f"cannot parse netlist {path}: {error}")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or top not in modules:
            raise CannotRun(f"netlist {path} holds no module {top}")
        module = modules[top]

        # Index the input ports
        self.port_of_bit = {}
        self.input_bits = []
        for name, port in module.get("ports", {}).items():
            bits = port.get("bits", [])
            if port.get("direction") not in ("input", "inout"):
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                    self.port_of_bit[bit] = label
                    self.input_bits.append(bit)

        # Index the public net names
        self.names_of_bit = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            hdlname = net.get("attributes", {}).get("hdlname")
            scope = " ".join(hdlname.split(" ")[:-1]) if hdlname else scope_of(name)
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.names_of_bit[bit].append((name, scope.replace(" ", ".")))

        # Classify the cells
        self.comb_inputs = []
        self.elements = []
        self.drivers = defaultdict(list)
        for name, cell in module.get("cells", {}).items():
            cell_type = cell.get("type", "")
            if cell_type.startswith("$"):
                info = yosys_cell(cell_type)
                if info is None:
                    raise CannotRun(f"cell {name} has unknown type {cell_type}")
            elif cell_type in liberty_cells:
                info = liberty_cells[cell_type]
            else:
                raise CannotRun(f"cell {name} has unknown type {cell_type}, found in no liberty")
            connections = cell.get("connections", {})
            unknown = sorted(set(connections) - set(info["inputs"]) - set(info["outputs"]))
            if unknown:
                raise CannotRun(f"cell {name} of type {cell_type} connects unknown pins {', '.join(unknown)}")

            def bits_of(pins):
                return [bit for pin in pins for bit in connections.get(pin, []) if isinstance(bit, int)]

            outputs = bits_of(info["outputs"])
            if info["kind"] == "comb":
                reference = ("comb", len(self.comb_inputs))
                self.comb_inputs.append(bits_of(info["inputs"]))
            else:
                element = Element(name, info["kind"])
                scope = cell.get("attributes", {}).get("scopename")
                if scope is None:
                    scope = "" if name.startswith("$") else scope_of(name)
                element.scope = scope.replace(" ", ".")
                element.outputs = outputs
                element.asynchronous = bits_of(info["asynchronous"])
                element.captures = bits_of(info["captures"])
                element.data_bit = None
                if info["kind"] == "flop" and info["data"]:
                    data = connections.get(info["data"], [])
                    if len(data) == 1 and isinstance(data[0], int):
                        element.data_bit = data[0]
                reference = ("element", len(self.elements))
                self.elements.append(element)
            for bit in outputs:
                self.drivers[bit].append(reference)
        self.cell_count = len(module.get("cells", {}))

        for element in self.elements:
            element.group = self.group_name(element)

    # Prefer an alias in the element's own scope, because the other aliases of its output are
    # mostly ports of the instances that it feeds
    def group_name(self, element):
        if element.kind == "macro":
            return element.name
        for bit in element.outputs:
            candidates = self.names_of_bit.get(bit)
            if candidates:
                name, _ = min(candidates, key=lambda candidate: (
                    candidate[1] != element.scope, candidate[0].count("."), len(candidate[0]), candidate[0]))
                return strip_index(name)
        return strip_index(element.name)


def scope_of(name):
    depth = 0
    for index in range(len(name) - 1, -1, -1):
        character = name[index]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:index]
    return ""


# Remove every trailing index, so that the words of a register array form one group
def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


# Combinational fan-in

# Each bit gets the union of the leaf masks in its combinational fan-in. The walk is Tarjan's
# algorithm on an explicit stack, so that deep cones need no recursion and every bit of a
# combinational loop ends with the mask of the whole loop.
def fan_in_masks(netlist, targets, leaf):
    drivers = netlist.drivers
    comb_inputs = netlist.comb_inputs
    masks = {}
    index_of = {}
    low = {}
    accumulated = {}
    stack = []
    on_stack = set()
    counter = 0

    def successors(bit):
        following = []
        for kind, number in drivers.get(bit, ()):
            if kind == "comb":
                following.extend(comb_inputs[number])
        return following

    for root in targets:
        if root in masks or root in index_of:
            continue
        index_of[root] = low[root] = counter
        counter += 1
        accumulated[root] = leaf(root)
        stack.append(root)
        on_stack.add(root)
        work = [(root, iter(successors(root)))]
        while work:
            bit, remaining = work[-1]
            descended = False
            for following in remaining:
                if following in masks:
                    accumulated[bit] |= masks[following]
                elif following not in index_of:
                    index_of[following] = low[following] = counter
                    counter += 1
                    accumulated[following] = leaf(following)
                    stack.append(following)
                    on_stack.add(following)
                    work.append((following, iter(successors(following))))
                    descended = True
                    break
                elif following in on_stack:
                    low[bit] = min(low[bit], index_of[following])
            if descended:
                continue
            work.pop()
            if low[bit] == index_of[bit]:
                members = []
                total = 0
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    members.append(member)
                    total |= accumulated.pop(member)
                    if member == bit:
                        break
                for member in members:
                    masks[member] = total
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[bit])
                accumulated[parent] |= masks[bit] if bit in masks else accumulated[bit]
    return masks


def bits_set(mask):
    while mask:
        lowest = mask & -mask
        yield lowest.bit_length() - 1
        mask ^= lowest


# Waivers

def read_waivers(path):
    waivers = []
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read waivers {path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise CannotRun(f"cannot read waivers {path}: {error.reason}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0]
        if not text.strip():
            continue
        fields = text.split("\t")
        if len(fields) != 3:
            raise CannotRun(f"{path}:{number}: a waiver needs RESET, CAPTURE_GLOB and REASON separated by tabs")
        reset, pattern, reason = (field.strip() for field in fields)
        if not reset or not pattern:
            raise CannotRun(f"{path}:{number}: empty reset or capture pattern")
        if not reason:
            raise CannotRun(f"{path}:{number}: the waiver gives no reason")
        waivers.append({"line": number, "reset": reset, "pattern": pattern, "glob": compile_glob(pattern),
                        "reason": reason, "used": 0})
    say(f"read {len(waivers)} waivers from {path}")
    return waivers


def waiver_matches(waiver, reset, capture):
    if waiver["reset"] != "*" and waiver["reset"] != reset:
        return False
    return waiver["glob"].fullmatch(capture) is not None


# Brackets match themselves, because they mostly stand in generate scopes (g_column[0])
def compile_glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


# Check

def check(arguments):
    start = time.monotonic()
    waivers = read_waivers(arguments.waivers) if arguments.waivers else []
    liberty_cells = read_liberties(arguments.liberty)

    netlist = Netlist(arguments.netlist, arguments.top, liberty_cells)
    elements = netlist.elements
    kinds = defaultdict(int)
    for element in elements:
        kinds[element.kind] += 1
    say(f"read {arguments.top}: {netlist.cell_count} cells, {kinds['flop']} flip-flops, "
        f"{kinds['latch']} latches, {kinds['macro']} macros "
        f"({time.monotonic() - start:.1f} s)")

    # Trace the asynchronous control pins to ports and elements
    port_positions = {bit: len(elements) + number for number, bit in enumerate(netlist.input_bits)}

    def async_leaf(bit):
        mask = 1 << port_positions[bit] if bit in port_positions else 0
        for kind, number in netlist.drivers.get(bit, ()):
            if kind == "element":
                mask |= 1 << number
        return mask

    async_targets = [bit for element in elements for bit in element.asynchronous]
    async_masks = fan_in_masks(netlist, async_targets, async_leaf)
    port_of_position = {position: netlist.port_of_bit[bit] for bit, position in port_positions.items()}

    direct_ports = []
    direct_elements = []
    reset_ports = set()
    for element in elements:
        mask = 0
        for bit in element.asynchronous:
            mask |= async_masks[bit]
        ports = set()
        sources = set()
        for position in bits_set(mask):
            if position < len(elements):
                sources.add(position)
            else:
                ports.add(port_of_position[position])
        direct_ports.append(ports)
        direct_elements.append(sources)
        reset_ports |= ports
    if reset_ports:
        say(f"reset ports: {' '.join(sorted(reset_ports))}")
    else:
        say("no input port reaches an asynchronous control pin")

    # Propagate the resets to a fixed point
    resets = [set(ports) for ports in direct_ports]
    dependents = defaultdict(list)
    for number, sources in enumerate(direct_elements):
        for source in sources:
            dependents[source].append(number)
    pending = [number for number in range(len(elements)) if resets[number]]
    while pending:
        source = pending.pop()
        for number in dependents.get(source, ()):
            if not resets[source] <= resets[number]:
                resets[number] |= resets[source]
                pending.append(number)
    for element, element_resets in zip(elements, resets):
        element.resets = frozenset(element_resets)
    cleared = sum(1 for element in elements if element.resets)
    say(f"{cleared} of {len(elements)} flip-flops, latches and macros are cleared asynchronously")

    # Number the launching sources by group and resets
    source_keys = {}
    source_mask_of_bit = defaultdict(int)
    for element in elements:
        if not element.resets:
            continue
        key = (element.group, element.resets)
        position = source_keys.setdefault(key, len(source_keys))
        for bit in element.outputs:
            source_mask_of_bit[bit] |= 1 << position
    for bit, port in netlist.port_of_bit.items():
        if port in reset_ports:
            position = source_keys.setdefault((port, frozenset([port])), len(source_keys))
            source_mask_of_bit[bit] |= 1 << position
    key_of_position = {position: key for key, position in source_keys.items()}

    # Collect the sources of every capture pin
    capture_targets = [bit for element in elements for bit in element.captures]
    capture_masks = fan_in_masks(netlist, capture_targets, lambda bit: source_mask_of_bit.get(bit, 0))
    say(f"traced {len(capture_targets)} capture pins through {len(capture_masks)} nets "
        f"({time.monotonic() - start:.1f} s)")

    findings = defaultdict(int)
    synchronizers = defaultdict(int)
    crossings = {}
    for element in elements:
        for bit in element.captures:
            # Let the first stage of a synchronizer sample a reset port
            port = netlist.port_of_bit.get(bit)
            if (bit == element.data_bit and port in reset_ports and port not in element.resets
                    and netlist.drivers.get(bit) is None):
                synchronizers[(port, element.group, port)] += 1
                continue
            mask = capture_masks[bit]
            if not mask:
                continue
            cache_key = (mask, element.resets)
            found = crossings.get(cache_key)
            if found is None:
                found = set()
                for position in bits_set(mask):
                    source, source_resets = key_of_position[position]
                    for reset in source_resets - element.resets:
                        found.add((reset, source))
                crossings[cache_key] = found
            for reset, source in found:
                findings[(reset, element.group, source)] += 1

    # Report the groups
    rows = []
    for (reset, capture, source), pins in sorted(synchronizers.items()):
        print(f"synchronizer {reset} {capture} <- {source} ({pins} pins)", flush=True)
        rows.append(("synchronizer", reset, capture, source, pins, ""))
    waived = 0
    for (reset, capture, source), pins in sorted(findings.items()):
        matching = [waiver for waiver in waivers if waiver_matches(waiver, reset, capture)]
        for waiver in matching:
            waiver["used"] += 1
        if matching:
            waived += 1
            reason = matching[0]["reason"]
            print(f"waived {reset} {capture} <- {source} ({pins} pins): {reason}", flush=True)
            rows.append(("waived", reset, capture, source, pins, reason))
        else:
            print(f"finding {reset} {capture} <- {source} ({pins} pins)", flush=True)
            rows.append(("finding", reset, capture, source, pins, ""))
    stale = [waiver for waiver in waivers if not waiver["used"]]
    for waiver in stale:
        print(f"stale waiver {waiver['reset']} {waiver['pattern']} (line {waiver['line']}): "
              f"matches no finding", flush=True)

    if arguments.report:
        try:
            with open(arguments.report, "w", encoding="utf-8") as stream:
                stream.write("status\treset\tcapture\tsource\tpins\treason\n")
                for row in rows:
                    stream.write("\t".join(str(field) for field in row) + "\n")
        except OSError as error:
            raise CannotRun(f"cannot write report {arguments.report}: {error.strerror}")

    unwaived = len(findings) - waived
    say(f"checked in {time.monotonic() - start:.1f} s")
    say(f"{len(findings)} groups, {waived} waived, {unwaived} unwaived, {len(stale)} stale waivers")
    if unwaived or stale:
        say("FAIL")
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reset-crossing structural check of a flat Yosys netlist")
    parser.add_argument("--netlist", required=True, help="flat netlist written by write_json")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--liberty", action="append", required=True, help="liberty of the kit cells")
    parser.add_argument("--waivers", help="waivers: RESET, CAPTURE_GLOB and REASON separated by tabs")
    parser.add_argument("--report", help="TSV of the groups")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        say(f"ERROR: {error}")
    except Exception as error:
        say(f"ERROR: internal failure: {error!r}")
    say("FAIL")
    return 2


if __name__ == "__main__":
    sys.exit(main())
