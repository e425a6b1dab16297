#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Sign-off power by cell group, clock buffer loads
# ============================================================================

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCKS = ("clk", "ring_clk", "tck")
TOLERANCE_MW = 1e-6

GROUPS = (
    ("macro", "SRAM macros"),
    ("clock", "Clock network"),
    ("register", "Registers, without their clock pins"),
    ("other", "Other logic"),
)
PARTS = (
    ("macro", "macro_liberty", "SRAM macros, from their Liberty"),
    ("macro", "macro_added", "SRAM write power added by the sign-off configuration"),
    ("clock", "trunk", "clk trunk and tap buffers"),
    ("clock", "tree", "Tree buffers (tree builder, splits, macro clock buffers)"),
    ("clock", "balance", "Balance and pad buffers"),
    ("clock", "dummy", "Dummy loads of the tree builder"),
    ("clock", "gate", "Clock gates"),
    ("clock", "path", "Test clock muxes and other cells on clock paths"),
    ("clock", "clock_pins", "Register clock pins (estimate)"),
    ("register", "register", "Registers, without their clock pins"),
    ("other", "logic", "Combinational logic, data buffers and delay cells"),
    ("other", "spare", "Spare groups with their ties"),
    ("other", "physical", "Decap, ties, antenna diodes and fill"),
)
ROLES = {"trunk": "Trunk and taps", "tree": "Tree", "balance": "Balance and pads"}


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


# ----------------------------------------------------------------------------
# Sign-off power folder
# ----------------------------------------------------------------------------

def power_script(folder):
    """Liberty files, SPEF and activity script that the power session read."""
    text = read_text(folder / "power.tcl")
    libs = re.search(r'^set ::so::libs \[list ((?:"[^"]*"\s*)+)\]$', text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]*)"$', text, re.M)
    if not libs or not spef or not annotate:
        raise InputError(f"{folder / 'power.tcl'} names no Liberty list, SPEF or activity script")
    return re.findall(r'"([^"]*)"', libs[1]), Path(spef[1]), Path(annotate[1])


def instance_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(TABLE_HEADER)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(TABLE_HEADER):
            raise InputError(f"{where}: {len(fields)} fields, expected {len(TABLE_HEADER)}: {line!r}")
        name, master = fields[0], fields[1]
        if not name or not master:
            raise InputError(f"{where}: empty instance or cell name")
        if name in rows:
            raise InputError(f"{where}: instance {name} listed twice")
        internal, switching, leakage, total = (number(value, where) for value in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            raise InputError(f"{where}: internal, switching and leakage do not add up to the total")
        rows[name] = (master, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def timer_groups(path):
    """The timer's clock and sequential groups, from the sign-off's clocks.log."""
    groups = {}
    finished = False
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups.setdefault(match[2], match[1])
        elif re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{line_number}: unparsed line {line!r}")
    if not finished:
        raise InputError(f"{path} has no SCRIPT FINISHED line")
    return groups


def signoff_figures(path):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        check = report["checks"]["power"]
        items = {item["name"]: item["text"] for item in check["items"]}
        corner = re.search(r"corner (\w+)", items["total"])
        window = re.search(r"from (\d+) to (\d+) ns", " ".join(check["notes"]))
        if not corner or not window:
            raise InputError(f"{path} names no corner or activity window for the power")
        figures = {key: float(figures[key]) for key in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw")}
        return check["status"], figures, corner[1], window.groups(), check["notes"]
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path} gives no power figures ({error})")


def macro_additions(config):
    """power.macro_mw of a sign-off configuration, with its includes."""
    root = config.resolve().parent.parent
    added = {}

    def load(path):
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(root / include)
        for master, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise InputError(f"{path}: power.macro_mw.{master} is not a power above zero")
            added[master] = float(milliwatts)

    load(config)
    return added


def activity_script(path):
    """{instance.pin: (transitions per second, duty)} as the power session set them."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        if match := pattern.fullmatch(line):
            where = f"{path}:{line_number}"
            activity[match[1].replace("\\", "")] = (number(match[2], where), number(match[3], where))
        elif not re.fullmatch(r"\s*(foreach .*\{|set name .*|if \{\[info exists .*\}|\}\s*)", line):
            raise InputError(f"{path}:{line_number}: unparsed line {line!r}")
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\[ \t]*\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<mark>[(){}:;,])
''', re.S | re.X)


def liberty_tree(path):
    """Groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = read_text(path)
    stream = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        value = match.group()
        if match.lastgroup in ("string", "word", "mark"):
            stream.append((match.lastgroup, value.strip('"') if match.lastgroup == "string" else value, line))
        line += value.count("\n")
        position = match.end()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise InputError(f"{path}: ends inside a group")
        token = stream[index]
        if expected is not None and (token[0] != "mark" or token[1] != expected):
            raise InputError(f"{path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def body():
        attributes = {}
        children = []
        while index < len(stream) and stream[index][1] != "}":
            name = take()[1]
            if stream[index][1] == ":":
                take(":")
                _, value, line = take()
                # A simple attribute may end at its line instead of a semicolon
                while stream[index][1] not in (";", "}") and stream[index][2] == line:
                    value += " " + take()[1]
                if stream[index][1] == ";":
                    take(";")
                attributes[name] = value
                continue
            take("(")
            arguments = []
            while stream[index][1] != ")":
                if stream[index][1] == ",":
                    take(",")
                    continue
                arguments.append(take()[1])
            take(")")
            if stream[index][1] == "{":
                take("{")
                group_attributes, group_children = body()
                take("}")
                children.append((name, arguments, group_attributes, group_children))
            else:
                if index < len(stream) and stream[index][1] == ";":
                    take(";")
                attributes.setdefault(name, arguments)
        return attributes, children

    attributes, children = body()
    if index != len(stream):
        raise InputError(f"{path}: text after the library group")
    return children


def power_table(group, templates, where):
    """(slews, energies) of a rise_power or fall_power table on the input transition."""
    _, arguments, attributes, _ = group
    values = [number(value, where) for text in attributes.get("values", []) for value in text.split(",")]
    if arguments and arguments[0] == "scalar":
        if len(values) != 1:
            raise InputError(f"{where}: scalar table with {len(values)} values")
        return [0.0], values
    template = templates.get(arguments[0] if arguments else "")
    if template is None or template.get("variable_1") != "input_transition_time" or "variable_2" in template:
        raise InputError(f"{where}: clock pin power table {arguments} is not on the input transition alone")
    index = attributes.get("index_1") or template.get("index_1")
    slews = [number(value, where) for text in index for value in text.split(",")]
    if len(slews) != len(values):
        raise InputError(f"{where}: {len(values)} values for {len(slews)} slews")
    return slews, values


def liberty_cells(path):
    """{cell: {pins, sequential, clock_gate, memory}}, each pin with its direction, capacitance, clock
    flag and, for clock pins, its internal power groups as (when, rise table, fall table)."""
    cells = {}
    for library in liberty_tree(path):
        # Capacitance in pF and energy in pJ follow from these units alone
        units = library[2]
        load_unit = [value.lower() for value in units.get("capacitive_load_unit", [])]
        if load_unit != ["1", "pf"] or units.get("voltage_unit") != "1V":
            raise InputError(f"{path} does not give capacitance in pF and voltage in V")
        templates = {}
        for kind, arguments, attributes, children in library[3]:
            if kind == "power_lut_template" and arguments:
                templates[arguments[0]] = attributes
        for kind, arguments, attributes, children in library[3]:
            if kind != "cell" or not arguments:
                continue
            kinds = {child[0] for child in children}
            cell = {"pins": {}, "sequential": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}),
                    "clock_gate": "clock_gating_integrated_cell" in attributes,
                    "memory": "memory" in kinds}
            cells[arguments[0]] = cell
            pins = [child for child in children if child[0] == "pin"]
            pins += [inner for child in children if child[0] == "bus" for inner in child[3] if inner[0] == "pin"]
            for _, names, pin_attributes, pin_children in pins:
                for name in names:
                    # The timer loads a net with the larger of rise and fall capacitance
                    where = f"{path}: {arguments[0]} pin {name}"
                    edges = [pin_attributes.get(key) for key in ("rise_capacitance", "fall_capacitance")]
                    if None not in edges:
                        capacitance = max(number(value, where) for value in edges)
                    elif "capacitance" in pin_attributes:
                        capacitance = number(pin_attributes["capacitance"], where)
                    else:
                        capacitance = None
                    pin = {"direction": pin_attributes.get("direction"), "capacitance": capacitance,
                           "clock": pin_attributes.get("clock") == "true", "power": []}
                    cell["pins"][name] = pin
                    if not pin["clock"]:
                        continue
                    for group in pin_children:
                        if group[0] != "internal_power":
                            continue
                        tables = {child[0]: child for child in group[3]}
                        where = f"{path}: {arguments[0]} pin {name}"
                        if set(tables) != {"rise_power", "fall_power"}:
                            raise InputError(f"{where}: internal power without rise and fall tables")
                        pin["power"].append((group[2].get("when"), power_table(tables["rise_power"], templates, where),
                                             power_table(tables["fall_power"], templates, where)))
    if not cells:
        raise InputError(f"{path} defines no cell")
    return cells


def when_probability(expression, duties, where):
    """Probability that a Liberty when expression holds, with independent pins."""
    stream = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|\S", expression)
    index = 0

    def peek():
        return stream[index] if index < len(stream) else None

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            inner = primary()
            result = lambda values: not inner(values)
        elif token == "(":
            result = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced when {expression!r}")
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = lambda values, token=token: values[token]
        elif token in ("0", "1"):
            result = lambda values, token=token: token == "1"
        else:
            raise InputError(f"{where}: unparsed when {expression!r}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            result = (lambda left, right: lambda values: left(values) and right(values))(result, right)
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            right = both()
            result = (lambda left, right: lambda values: left(values) != right(values))(result, right)
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            result = (lambda left, right: lambda values: left(values) or right(values))(result, right)
        return result

    function = either()
    if index != len(stream):
        raise InputError(f"{where}: unparsed when {expression!r}")
    names = sorted({token for token in stream if re.fullmatch(r"[A-Za-z_]\w*", token)})
    for name in names:
        if name not in duties:
            raise InputError(f"{where}: when {expression!r} names {name}, which has no activity")
    probability = 0.0
    for bits in range(1 << len(names)):
        values = {name: bool(bits >> k & 1) for k, name in enumerate(names)}
        if function(values):
            weight = 1.0
            for name in names:
                weight *= duties[name] if values[name] else 1.0 - duties[name]
            probability += weight
    return probability


def clock_pin_model(groups, duties, where):
    """Internal energy of a clock pin per transition at the tables' smallest slew, weighted by state
    the way OpenSTA weights it: each group by the probability of its when, a group without one in full."""
    energy = 0.0
    for when, rise, fall in groups:
        weight = when_probability(when, duties, where) if when else 1.0
        energy += weight * sum(values[slews.index(min(slews))] for slews, values in (rise, fall)) / 2
    return energy


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<mark>[().,;{}\[\]:])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], line
        elif kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def netlist(path):
    """Instances {name: (master, {pin: net or [nets]})} and input ports of a flat netlist."""
    stream = list(tokens(read_text(path), path))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else ("end", "", stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise InputError(f"{path}:{token[2]}: expected {expected or 'more'}, found {token[1]!r}")
        index += 1
        return token

    def net_name():
        kind, value, line = take()
        if kind == "constant":
            return None
        if kind != "name":
            raise InputError(f"{path}:{line}: unparsed connection at {value!r}")
        if peek()[1] == "[":
            take("[")
            bit = take()
            take("]")
            value = f"{value}[{bit[1]}]"
        return value

    def expression():
        if peek()[1] == ")":
            return None
        if peek()[1] == "{":
            take("{")
            nets = [net_name()]
            while peek()[1] == ",":
                take(",")
                nets.append(net_name())
            take("}")
            return nets
        return net_name()

    instances = {}
    inputs = set()
    take("module")
    take()
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while peek()[1] != "endmodule":
        kind, word, line = take()
        if kind != "name":
            raise InputError(f"{path}:{line}: unparsed statement at {word!r}")
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            names = [take()[1]]
            while peek()[1] == ",":
                take(",")
                names.append(take()[1])
            take(";")
            if word == "input":
                for name in names:
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        inputs.update(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
                    else:
                        inputs.add(name)
            continue
        if word == "assign":
            raise InputError(f"{path}:{line}: assign statements are not read")
        master = word
        name = take()[1]
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            pins[pin] = expression()
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise InputError(f"{path}:{line}: instance {name} defined twice")
        instances[name] = (master, pins)
    take("endmodule")
    if index != len(stream):
        raise InputError(f"{path}:{peek()[2]}: text after endmodule")
    return instances, inputs


def def_components(path):
    """{instance: master} of the COMPONENTS section of a DEF."""
    components = {}
    expected = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            if expected is None:
                if match := re.fullmatch(r"COMPONENTS (\d+) ;\n?", line):
                    expected = int(match[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if match := re.match(r"\s*- (\S+) (\S+)", line):
                components[match[1].replace("\\", "")] = match[2]
            elif not re.match(r"\s*\+", line):
                raise InputError(f"{path}:{line_number}: unparsed line {line.rstrip()!r}")
    if expected is None or len(components) != expected:
        raise InputError(f"{path}: COMPONENTS section missing or not of its stated length")
    return components


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_capacitance(path):
    """Total capacitance of each net in fF, with the file's capacitance unit applied."""
    unit = None
    names = {}
    capacitance = {}
    section = "header"
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            where = f"{path}:{line_number}"
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise InputError(f"{where}: unreadable capacitance unit {line!r}")
                unit = number(fields[1], where) * units[fields[2].upper()] * 1e3
                unit_text = f"{fields[1]} {fields[2]}"
            elif line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{where}: unparsed line {line!r}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = number(fields[2], where)
                section = "net"
            elif section == "names" and re.fullmatch(r"\*\d+ \S+", line):
                key, name = line.split()
                names[key] = name
            elif section == "ports" and re.fullmatch(r"\S+ [IOB]( .*)?", line):
                continue
            elif section == "net" and (re.fullmatch(r"\*(CONN|CAP|RES|INDUC|END)", line)
                                       or re.fullmatch(r"\*[IP] \S+ [IOB]( .*)?", line)
                                       or re.fullmatch(r"\d+ \S+( \S+)? \S+ ?", line)):
                continue
            elif section == "header" and line.startswith("*"):
                continue
            else:
                raise InputError(f"{where}: unparsed line {line!r}")
    if unit is None or not capacitance:
        raise InputError(f"{path} has no capacitance unit or no net")
    return {net: value * unit for net, value in capacitance.items()}, unit_text


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def clock_role(name):
    """Role of a clock cell by the flow's names, or None."""
    if name.startswith("clk_trunk_"):
        return "trunk"
    if re.search(r"_pad\d+_\d+$", name) or re.search(r"_balance_\d+$", name):
        return "balance"
    if name.startswith("clk_tap_"):
        return "trunk"
    if name.startswith("clkload"):
        return "dummy"
    if name.startswith("clkbuf_") or re.fullmatch(r"clknet_.*_split_\d+", name) or name.endswith("_clock_buffer"):
        return "tree"
    return None


def classify(name, master, cell, macros, timer):
    """(part, clock role or None) of one instance."""
    if master in macros:
        return "macro_liberty", None
    if name.startswith("spare_"):
        return "spare", None
    if re.fullmatch(r"sg13g2_(fill|decap)_\d+|sg13g2_tie(hi|lo)|sg13g2_antennanp", master):
        return "physical", None
    if cell is None:
        raise InputError(f"{name}: master {master} is in no Liberty file that the power session read")
    role = clock_role(name)
    if role is not None:
        if not re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
            raise InputError(f"{name} is named as a clock buffer but is a {master}")
        if timer.get(name) != "clock":
            raise InputError(f"{name} is named as a clock buffer but the timer finds no clock at its output")
        return role, role
    if cell["clock_gate"]:
        if timer.get(name) != "clock":
            raise InputError(f"clock gate {name} drives no clock in the timer")
        return "gate", None
    if timer.get(name) == "clock":
        return "path", None
    if timer.get(name) == "sequential":
        if not cell["sequential"]:
            raise InputError(f"{name} ({master}) is a register to the timer but has no ff or latch in Liberty")
        return "register", None
    if cell["sequential"]:
        raise InputError(f"{name} ({master}) is sequential but the timer lists it as no register")
    return "logic", None


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def clock_input(name, master, pins, cell, activity):
    """The input pin through which a clock cell passes its clock."""
    if re.fullmatch(r"sg13g2_mux2_\d+", master):
        # The test clock muxes pass whichever input the mode selects, read from
        # the select pin's duty in the activity
        duty = activity.get(f"{name}.S")
        if duty is None or duty[0] != 0 or duty[1] not in (0.0, 1.0):
            raise InputError(f"clock mux {name} has no static select in the activity")
        return "A1" if duty[1] == 1.0 else "A0"
    clock_pins = [pin for pin, data in cell["pins"].items() if data["clock"] and pin in pins]
    if clock_pins:
        return clock_pins[0]
    if "A" in pins:
        return "A"
    raise InputError(f"{name} ({master}) is on a clock path with no input to follow")


def clock_tracer(instances, inputs, drivers, cells, activity):
    found = {}

    def trace_net(net, start):
        seen = []
        while True:
            if net in inputs:
                if net not in CLOCKS:
                    raise InputError(f"{start} is clocked from the port {net}, which is no clock")
                return net
            if net not in drivers:
                raise InputError(f"clock net {net} of {start} has no driver")
            name = drivers[net]
            if name in found:
                return found[name]
            if name in seen:
                raise InputError(f"clock path of {start} loops through {name}")
            seen.append(name)
            master, pins = instances[name]
            cell = cells.get(master)
            if cell is None or not (re.fullmatch(r"sg13g2_(buf|inv|mux2)_\d+", master) or cell["clock_gate"]):
                raise InputError(f"clock path of {start} runs through {name} ({master})")
            net = pins[clock_input(name, master, pins, cell, activity)]
            if not isinstance(net, str):
                raise InputError(f"clock input of {name} is not connected")

    def trace(name):
        if name not in found:
            master, pins = instances[name]
            net = pins[clock_input(name, master, pins, cells[master], activity)]
            if not isinstance(net, str):
                raise InputError(f"clock input of {name} is not connected")
            found[name] = trace_net(net, name)
        return found[name]

    return trace, trace_net


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def clock_levels(instances, inputs, drivers, cells, activity, timer):
    """Level of every clock cell, counted in clock cells from its port, and the clock pins
    that each level drives, as ({cell: (clock, level)}, {(clock, level): sink count})."""
    level_of = {}

    def level(start):
        path = []
        name = start
        while name not in level_of:
            if name in path:
                raise InputError(f"clock path of {start} loops through {name}")
            path.append(name)
            master, pins = instances[name]
            net = pins[clock_input(name, master, pins, cells[master], activity)]
            if not isinstance(net, str):
                raise InputError(f"clock input of {name} is not connected")
            if net in inputs:
                if net not in CLOCKS:
                    raise InputError(f"{name} is clocked from the port {net}, which is no clock")
                level_of[path.pop()] = (net, 1)
                break
            driver = drivers.get(net)
            if driver is None:
                raise InputError(f"clock net {net} of {name} has no driver")
            if timer.get(driver) != "clock":
                raise InputError(f"clock net {net} of {name} is driven by {driver}, which drives no clock in the timer")
            name = driver
        clock, depth = level_of[name]
        for inner in reversed(path):
            depth += 1
            level_of[inner] = (clock, depth)

    for name, group in timer.items():
        if group == "clock":
            level(name)

    # Register and macro clock pins on nets that a clock cell drives
    sinks = defaultdict(int)
    for name, (master, pins) in instances.items():
        if name in level_of or master not in cells:
            continue
        for pin, net in pins.items():
            data = cells[master]["pins"].get(pin)
            if data and data["clock"] and isinstance(net, str) and drivers.get(net) in level_of:
                sinks[level_of[drivers[net]]] += 1
    return level_of, sinks


def clock_tree_log(path):
    """Corner results of the collecting session of scripts/check_clock_tree.tcl."""
    corners = {}
    limits = None
    verdict = None
    result = re.compile(r"(\w+) +min +(\S+) +max +(\S+) +skew +(\S+) +insertion +(\S+) +(pass|FAIL) +(\d+) sinks, .*")
    banner = re.compile(r"OpenROAD \S+ ?|Features included .*|This program is licensed .*|Components of this program .*"
                        r"|\[INFO \S+\] .*")
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        where = f"{path}:{line_number}"
        if match := result.fullmatch(line):
            if match[1] in corners:
                raise InputError(f"{where}: a second result for the {match[1]} corner")
            figures = [number(value, where) for value in match.group(2, 3, 4, 5)]
            corners[match[1]] = {"skew": figures[2], "insertion": figures[3], "result": match[6],
                                 "sinks": int(match[7])}
        elif match := re.fullmatch(r"clk_core in \S+, limits (\S+) ns skew and (\S+) ns insertion", line):
            limits = (number(match[1], where), number(match[2], where))
        elif line in ("CLOCK TREE PASS", "CLOCK TREE FAIL"):
            verdict = line
        elif line.startswith("check_clock_tree: "):
            raise InputError(f"{where}: {line}")
        elif line and not banner.fullmatch(line):
            raise InputError(f"{where}: unparsed line {line!r}")
    if limits is None or verdict is None or not corners:
        raise InputError(f"{path} is no finished log of the clock tree check")
    return {"limits": limits, "verdict": verdict, "corners": corners}


# ----------------------------------------------------------------------------
# Clock gating estimate
# ----------------------------------------------------------------------------

GATING_GROUP = 8
GATING_DATA_RATE = 0.9
CONE_CELLS = 16
CONE_LEAVES = 14


def logic_function(expression, where):
    """A Liberty function as (callable on bit-parallel values and a mask, names it reads)."""
    stream = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|\S", expression)
    index = 0

    def peek():
        return stream[index] if index < len(stream) else None

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            inner = primary()
            result = lambda values, mask: ~inner(values, mask) & mask
        elif token == "(":
            result = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced function {expression!r}")
        elif token in ("0", "1"):
            result = lambda values, mask, token=token: mask if token == "1" else 0
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = lambda values, mask, token=token: values[token]
        else:
            raise InputError(f"{where}: unparsed function {expression!r}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values, mask: ~inner(values, mask) & mask)(result)
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            result = (lambda left, right: lambda values, mask: left(values, mask) & right(values, mask))(result, right)
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            right = both()
            result = (lambda left, right: lambda values, mask: left(values, mask) ^ right(values, mask))(result, right)
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            result = (lambda left, right: lambda values, mask: left(values, mask) | right(values, mask))(result, right)
        return result

    function = either()
    if index != len(stream):
        raise InputError(f"{where}: unparsed function {expression!r}")
    return function, sorted({token for token in stream if re.fullmatch(r"[A-Za-z_]\w*", token)})


def liberty_logic(path):
    """Output functions, flip-flop next states and clock gate energies of a Liberty file."""
    logic = {}
    gates = {}
    for library in liberty_tree(path):
        leakage_unit = re.fullmatch(r"1(pW|nW|uW)", library[2].get("leakage_power_unit", ""))
        if not leakage_unit:
            raise InputError(f"{path} gives no leakage power unit of 1pW, 1nW or 1uW")
        leakage_scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[leakage_unit[1]]
        templates = {}
        for kind, arguments, attributes, children in library[3]:
            if kind == "power_lut_template" and arguments:
                templates[arguments[0]] = attributes
        for kind, arguments, attributes, children in library[3]:
            if kind != "cell" or not arguments:
                continue
            name = arguments[0]
            where = f"{path}: {name}"
            entry = {"outputs": {}, "next_state": None, "state": {}, "scan_enable": []}
            logic[name] = entry
            for child in children:
                if child[0] == "pin" and "function" in child[2] and child[2].get("direction") == "output":
                    for pin in child[1]:
                        entry["outputs"][pin] = logic_function(child[2]["function"], f"{where} pin {pin}")

            # The test cell gives the next state with the scan pins at rest
            flops = [child for child in children if child[0] == "ff"]
            tests = [child for child in children if child[0] == "test_cell"]
            for test in tests:
                flops = [child for child in test[3] if child[0] == "ff"] or flops
                for pin in test[3]:
                    if pin[0] == "pin" and pin[2].get("signal_type") == "test_scan_enable":
                        entry["scan_enable"] += pin[1]
            if flops:
                _, states, flop, _ = flops[0]
                if "next_state" not in flop or len(states) != 2:
                    raise InputError(f"{where}: flip-flop without a next state or its two state names")
                entry["next_state"] = logic_function(flop["next_state"], f"{where} next_state")
                entry["state"] = {states[0]: False, states[1]: True}
            if "clock_gating_integrated_cell" in attributes:
                gates[name] = gate_energies(children, attributes, templates, leakage_scale, where)
    return logic, gates


def gate_energies(children, attributes, templates, leakage_scale, where):
    """Energies of a clock gate in pJ per transition at the tables' smallest slew: clock pin,
    enable pin, and output as (loads in pF, energies), with its leakage in W."""

    def smallest_slew(group, label):
        tables = {child[0]: child for child in group[3]}
        if set(tables) != {"rise_power", "fall_power"}:
            raise InputError(f"{where}: {label} internal power without rise and fall tables")
        rows = []
        for table in (tables["rise_power"], tables["fall_power"]):
            _, table_arguments, table_attributes, _ = table
            template = templates.get(table_arguments[0] if table_arguments else "", {})
            values = [[number(value, where) for value in text.split(",")]
                      for text in table_attributes.get("values", [])]
            first = table_attributes.get("index_1") or template.get("index_1")
            second = table_attributes.get("index_2") or template.get("index_2")
            if template.get("variable_1") != "input_transition_time" or not first or not values:
                raise InputError(f"{where}: {label} power table is not on the input transition")
            slews = [number(value, where) for text in first for value in text.split(",")]
            if second is None:
                if len(values) != 1 or len(values[0]) != len(slews):
                    raise InputError(f"{where}: {label} power table does not match its index")
                rows.append(([0.0], [values[0][slews.index(min(slews))]]))
                continue
            if template.get("variable_2") != "total_output_net_capacitance":
                raise InputError(f"{where}: {label} power table is not on the output load")
            loads = [number(value, where) for text in second for value in text.split(",")]
            if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
                raise InputError(f"{where}: {label} power table does not match its index")
            rows.append((loads, values[slews.index(min(slews))]))
        if rows[0][0] != rows[1][0]:
            raise InputError(f"{where}: {label} rise and fall tables differ in their loads")
        return rows[0][0], [(rise + fall) / 2 for rise, fall in zip(rows[0][1], rows[1][1])]

    energies = {}
    for kind, names, pin, groups in children:
        if kind != "pin":
            continue
        role = ("clock" if pin.get("clock_gate_clock_pin") == "true" else
                "enable" if pin.get("clock_gate_enable_pin") == "true" else
                "output" if pin.get("clock_gate_out_pin") == "true" else None)
        if role is None:
            continue
        # A pin's internal power without a when condition holds in every state
        plain = [group for group in groups if group[0] == "internal_power" and "when" not in group[2]]
        if len(plain) != 1:
            raise InputError(f"{where}: {role} pin {names[0]} has {len(plain)} internal power groups without a when")
        loads, values = smallest_slew(plain[0], f"{role} pin {names[0]}")
        energies[role] = (loads, values) if role == "output" else values[0]
    if set(energies) != {"clock", "enable", "output"}:
        raise InputError(f"{where}: clock gate without a clock, enable and output pin with internal power")
    if "cell_leakage_power" not in attributes:
        raise InputError(f"{where}: clock gate without a cell leakage power")
    energies["leakage"] = number(attributes["cell_leakage_power"], where) * leakage_scale
    return energies


def interpolate(points, values, point):
    """Linear in the table, and along its end segments beyond it."""
    if len(points) == 1:
        return values[0]
    step = 1
    while step < len(points) - 1 and points[step] < point:
        step += 1
    low, high = points[step - 1], points[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (point - low) / (high - low)


def gate_power(energies, clock_density, on_fraction, enable_density, load):
    """Power of one clock gate in W, its output switching with the clock while enabled."""
    loads, values = energies["output"]
    output = interpolate(loads, values, load)
    return ((energies["clock"] * clock_density + output * clock_density * on_fraction
             + energies["enable"] * enable_density) * 1e-12 + energies["leakage"])


def leaf_patterns(count):
    """Every assignment of count leaves at once, one bit of a value each, with its mask."""
    width = 1 << count
    patterns = []
    for bit in range(count):
        period = 2 << bit
        pattern = ((1 << (1 << bit)) - 1) << (1 << bit)
        while period < width:
            pattern |= pattern << period
            period *= 2
        patterns.append(pattern)
    return patterns, (1 << width) - 1


def load_enables(registers, instances, drivers, inputs, logic, activity):
    """{register: (enable net, value at which it holds, fraction of the window at that value, its
    transition density)} of the registers whose next state is their own state while one net is at
    one value, and the registers whose cone reaches their state with no such net."""
    sources = {}
    assignments = {}

    def source(net):
        """Net and polarity through buffers and inverters."""
        if net in sources:
            return sources[net]
        root = net
        inverted = False
        path = []
        while True:
            name = drivers.get(root)
            if name is None or name in path:
                break
            path.append(name)
            master, pins = instances[name]
            outputs = logic.get(master, {}).get("outputs", {})
            function = [entry for pin, entry in outputs.items() if pins.get(pin) == root]
            if len(function) != 1 or len(function[0][1]) != 1 or not isinstance(pins.get(function[0][1][0]), str):
                break
            table = [function[0][0]({function[0][1][0]: value}, 1) for value in (0, 1)]
            if table not in ([0, 1], [1, 0]):
                break
            inverted ^= table == [1, 0]
            root = pins[function[0][1][0]]
        sources[net] = (root, inverted)
        return sources[net]

    def driving_function(net):
        name = drivers.get(net)
        if name is None:
            return None
        master, pins = instances[name]
        entry = logic.get(master)
        if entry is None or entry["next_state"] is not None:
            return None
        function = [value for pin, value in entry["outputs"].items() if pins.get(pin) == net]
        if len(function) != 1 or any(not isinstance(pins.get(pin), str) for pin in function[0][1]):
            return None
        return function[0][0], {pin: source(pins[pin]) for pin in function[0][1]}

    def duty(net):
        name = drivers.get(net)
        if name is None:
            key = net if net in inputs else None
        else:
            key = next((f"{name}.{pin}" for pin, value in instances[name][1].items() if value == net
                        and pin in logic[instances[name][0]]["outputs"]), None)
        if key is None or key not in activity:
            raise InputError(f"net {net} has no activity at its driver")
        return activity[key]

    found = {}
    unresolved = []
    for register in registers:
        master, pins = instances[register]
        entry = logic.get(master)
        if entry is None or entry["next_state"] is None:
            continue
        for pin in entry["scan_enable"]:
            rest = activity.get(f"{register}.{pin}")
            if rest is None or rest[0] != 0 or rest[1] != 0:
                raise InputError(f"scan enable {pin} of {register} is not held at 0 in the activity")
        next_state, data_pins = entry["next_state"]
        if any(not isinstance(pins.get(pin), str) for pin in data_pins):
            continue

        # Own state, through either output
        state = {}
        for pin, (function, names) in entry["outputs"].items():
            if len(names) == 1 and names[0] in entry["state"] and isinstance(pins.get(pin), str):
                net, inverted = source(pins[pin])
                state[net] = inverted ^ entry["state"][names[0]]

        # Fan-in cone, nearest cells first
        cone = {}
        leaves = []
        frontier = [source(pins[pin])[0] for pin in data_pins]
        seen = set(frontier)
        for position, net in enumerate(frontier):
            function = None if net in state or len(cone) >= CONE_CELLS else driving_function(net)
            if function is not None:
                # A cell is taken in only while the leaves stay within their bound
                added = {root for root, _ in function[1].values()} - seen
                if len(leaves) + len(frontier) - position - 1 + len(added) > CONE_LEAVES:
                    function = None
            if function is None:
                leaves.append(net)
                continue
            cone[net] = function
            for root in sorted(added):
                seen.add(root)
                frontier.append(root)
        if not any(net in state for net in leaves):
            continue
        others = [net for net in leaves if net not in state]

        # Leaf patterns, the state first
        if len(others) + 1 not in assignments:
            assignments[len(others) + 1] = leaf_patterns(len(others) + 1)
        patterns, mask = assignments[len(others) + 1]
        own = patterns[0]
        base = {net: own ^ (mask if inverted else 0) for net, inverted in state.items() if net in leaves}
        base.update(zip(others, patterns[1:]))

        def evaluate(forced_net, forced):
            values = dict(base)
            values[forced_net] = forced

            def value(name):
                if name not in values:
                    function, inner = cone[name]
                    values[name] = function({pin: value(root) ^ (mask if flip else 0)
                                             for pin, (root, flip) in inner.items()}, mask)
                return values[name]

            return next_state({pin: value(source(pins[pin])[0]) ^ (mask if source(pins[pin])[1] else 0)
                               for pin in data_pins}, mask)

        # Any net at which the register holds can gate its clock. The one that
        # holds it longest in the window is taken, the farthest of equals, so
        # that copies of one enable share a gate.
        choices = []
        for depth, net in enumerate(list(cone) + others):
            for hold, forced in ((0, 0), (1, mask)):
                if evaluate(net, forced) == own:
                    density, high = duty(net)
                    choices.append((high if hold else 1.0 - high, depth, net, hold, density))
        if choices:
            off, _, net, hold, density = max(choices)
            found[register] = (net, hold, off, density)
        else:
            unresolved.append(register)
    return found, unresolved


def gating_estimate(libs, instances, inputs, drivers, cells, activity, register_clock, estimates, trace,
                    gate_masters):
    """Clock pin power that a gate on each load enable would save, by group."""
    logic = {}
    gates = {}
    for lib in libs:
        library_logic, library_gates = liberty_logic(lib)
        logic.update(library_logic)
        gates.update(library_gates)
    if len(gate_masters) != 1 or gate_masters[0] not in gates:
        found = ", ".join(gate_masters) or "none"
        raise InputError(f"the design's clock gates are not of one master with power tables ({found})")
    gate = gate_masters[0]

    # Registers on a clock without a gate
    free = []
    behind = 0
    for name in estimates:
        net = instances[name][1][register_clock[name][0]]
        while net not in inputs:
            driver = drivers[net]
            driver_master, driver_pins = instances[driver]
            if cells[driver_master]["clock_gate"]:
                behind += 1
                break
            net = driver_pins[clock_input(driver, driver_master, driver_pins, cells[driver_master], activity)]
        else:
            free.append(name)
    enables, unresolved = load_enables(free, instances, drivers, inputs, logic, activity)

    # Groups by clock, enable and holding value
    groups = defaultdict(list)
    busy = 0
    for name, (net, hold, off, density) in enables.items():
        cycles = register_clock[name][1] / 2
        data = max(activity[f"{name}.{pin}"][0] for pin in logic[instances[name][0]]["next_state"][1])
        if data >= GATING_DATA_RATE * cycles:
            busy += 1
            continue
        groups[(trace(name), net, hold)].append(name)
    rows = []
    for (clock, net, hold), members in groups.items():
        _, _, off, density = enables[members[0]]
        if clock not in activity:
            raise InputError(f"clock port {clock} has no activity")
        pins = sum(estimates[name] for name in members)
        load = 0.0
        for name in members:
            capacitance = cells[instances[name][0]]["pins"][register_clock[name][0]]["capacitance"]
            if capacitance is None:
                raise InputError(f"clock pin of {instances[name][0]} has no capacitance in Liberty")
            load += capacitance
        cost = gate_power(gates[gate], activity[clock][0], 1.0 - off, density, load)
        rows.append({"clock": clock, "enable": net, "hold": hold, "registers": sorted(members), "off": off,
                     "pins": pins, "gate": cost, "saving": pins * off - cost})
    rows.sort(key=lambda row: (-row["saving"], row["enable"]))
    counted = [row for row in rows if len(row["registers"]) >= GATING_GROUP and row["saving"] > 0]
    return {"gate": gate, "rows": rows, "counted": counted, "behind": behind, "unresolved": len(unresolved),
            "busy": busy, "enables": len(enables), "free": len(free),
            "saving": sum(row["saving"] for row in counted),
            "gate_power": sum(row["gate"] for row in counted)}


# ----------------------------------------------------------------------------
# One database
# ----------------------------------------------------------------------------

def analyse(power, netlist_path, layout, config, spef_path=None, report_path=None, tree=False, gating=False):
    folder = power.resolve()
    libs, power_spef, annotate = power_script(folder)
    spef = spef_path or power_spef
    report = report_path or folder.parent / "report.json"
    status, figures, corner, window, notes = signoff_figures(report)
    if status != "pass":
        raise InputError(f"the power check of {report} did not pass ({status})")

    # Inputs
    rows = instance_table(folder / "instances.tsv")
    timer = timer_groups(folder / "clocks.log")
    added = macro_additions(config)
    activity = activity_script(annotate)
    cells = {}
    for lib in libs:
        cells.update(liberty_cells(lib))
    macros = {name for name, cell in cells.items() if cell["memory"]}
    instances, inputs = netlist(netlist_path)
    loads, spef_unit = spef_capacitance(spef)

    # Layout and netlist against the power table
    components = def_components(layout)
    if components != {name: row[0] for name, row in rows.items()}:
        odd = sorted(set(components.items()) ^ {(name, row[0]) for name, row in rows.items()})
        raise InputError(f"the power table and {layout} differ in {len(odd)} instances, e.g. {odd[0][0]}")
    for name, (master, *_) in rows.items():
        if name in instances:
            if instances[name][0] != master:
                raise InputError(f"{name} is a {master} in the power table and a {instances[name][0]} in {netlist_path}")
        elif not re.fullmatch(r"sg13g2_fill_\d+", master):
            raise InputError(f"{name} ({master}) of the power table is missing from {netlist_path}")
    if missing := sorted(set(instances) - set(rows)):
        raise InputError(f"{len(missing)} instances of {netlist_path} have no power, e.g. {missing[0]}")
    if missing := sorted(name for name in timer if name not in rows):
        raise InputError(f"{missing[0]} of clocks.log is not in the power table")
    for master in added:
        if master not in macros:
            raise InputError(f"power.macro_mw names {master}, which is no SRAM of the power session's Liberty")

    # Net connectivity
    drivers = {}
    sinks = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            if direction == "output":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            elif direction == "input":
                sinks[net].append((name, pin))
            elif cell is not None:
                raise InputError(f"pin {pin} of {name} ({master}) has no direction in Liberty")

    def net_load(net):
        if net not in loads:
            raise InputError(f"net {net} is not in {spef}")
        pins = 0.0
        for name, pin in sinks[net]:
            capacitance = cells[instances[name][0]]["pins"][pin]["capacitance"]
            if capacitance is None:
                raise InputError(f"pin {pin} of {instances[name][0]} has no capacitance in Liberty")
            pins += capacitance * 1e3
        return loads[net], pins

    def output_net(name):
        master, pins = instances[name]
        nets = [net for pin, net in pins.items() if cells[master]["pins"].get(pin, {}).get("direction") == "output"]
        return nets[0] if nets and isinstance(nets[0], str) else None

    trace, trace_net = clock_tracer(instances, inputs, drivers, cells, activity)

    # Classification
    parts = {key: [0, 0.0, 0.0, 0.0, 0.0] for _, key, _ in PARTS}
    part_of = {}
    role_of = {}
    for name, (master, internal, switching, leakage, total) in rows.items():
        part, role = classify(name, master, cells.get(master), macros, timer)
        part_of[name] = part
        if role:
            role_of[name] = role
        entry = parts[part]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    for master, milliwatts in added.items():
        copies = [name for name, (cell, *_) in rows.items() if cell == master]
        parts["macro_added"][0] += len(copies)
        parts["macro_added"][4] += len(copies) * milliwatts / 1e3

    # Register clock pins
    # A register whose pins but the clock stand still in the window has the
    # internal power of its clock pin alone. The Liberty tables of the clock
    # pin, read at their smallest slew and weighted by state as the timer
    # weights them, are scaled to those registers' power by the median ratio,
    # which takes up the slew that the tables were read at.
    registers = [name for name, part in part_of.items() if part == "register"]
    register_clock = {}
    model = {}
    ratios = []
    for name in registers:
        master, pins = instances[name]
        clock_pins = [pin for pin, data in cells[master]["pins"].items() if data["clock"] and pin in pins]
        if len(clock_pins) != 1:
            raise InputError(f"register {name} ({master}) has {len(clock_pins)} clock pins")
        pin = clock_pins[0]
        duties = {}
        for other, net in pins.items():
            if not isinstance(net, str):
                continue
            if f"{name}.{other}" not in activity:
                raise InputError(f"pin {name}.{other} has no activity")
            duties[other] = activity[f"{name}.{other}"]
        density = duties[pin][0]
        register_clock[name] = (pin, density)
        if density == 0:
            continue
        groups = cells[master]["pins"][pin]["power"]
        if not groups:
            raise InputError(f"clock pin {pin} of {master} has no internal power in Liberty")
        energy = clock_pin_model(groups, {other: value[1] for other, value in duties.items()}, f"{name}.{pin}")
        model[name] = energy * 1e-12 * density
        if all(value[0] == 0 for other, value in duties.items() if other != pin):
            ratios.append((rows[name][1] / model[name], name))
    if not ratios:
        raise InputError("no register is idle in the window, so the clock pin model has no reference")
    scale = statistics.median(ratio for ratio, _ in ratios)
    idle = {name for _, name in ratios}
    share = 0.0
    capped = 0
    for name, value in model.items():
        estimate = rows[name][1] if name in idle else scale * value
        if estimate > rows[name][1]:
            estimate = rows[name][1]
            capped += 1
        share += estimate
    counted = len(model)
    parts["clock_pins"][0] = counted
    parts["clock_pins"][1] = share
    parts["clock_pins"][4] = share
    parts["register"][1] -= share
    parts["register"][4] -= share

    # Totals against the sign-off
    sums = [sum(entry[column] for entry in parts.values()) * 1e3 for column in (1, 2, 3, 4)]
    checks = (("internal", sums[0], figures["internal_power_mw"]), ("switching", sums[1], figures["switching_power_mw"]),
              ("leakage", sums[2], figures["leakage_power_mw"]), ("total", sums[3], figures["power_mw"]))
    for label, mine, theirs in checks:
        if abs(mine - theirs) > TOLERANCE_MW:
            raise InputError(f"{label} power adds up to {mine:.6f} mW, the sign-off reports {theirs:.6f} mW")
    timer_clock = sum(rows[name][4] for name, group in timer.items() if group == "clock") * 1e3
    if abs(timer_clock - figures["clock_power_mw"]) > TOLERANCE_MW:
        raise InputError(f"the timer's clock cells add up to {timer_clock:.6f} mW, "
                         f"the sign-off reports {figures['clock_power_mw']:.6f} mW")
    clock_cells = sum(parts[key][4] for group, key, _ in PARTS if group == "clock" and key != "clock_pins") * 1e3
    if abs(clock_cells - timer_clock) > TOLERANCE_MW:
        raise InputError(f"the clock cells by name add up to {clock_cells:.6f} mW, "
                         f"the timer's clock group to {timer_clock:.6f} mW")

    # Clock buffers
    buffers = defaultdict(lambda: [0, 0.0, []])
    dummies = defaultdict(lambda: [0, 0.0])
    leaves = defaultdict(lambda: [[], [], [], 0.0])
    diodes = 0
    register_pins = {(name, register_clock[name][0]) for name in registers}
    for name, role in role_of.items():
        clock = trace(name)
        master = instances[name][0]
        if role == "dummy":
            dummies[clock][0] += 1
            dummies[clock][1] += rows[name][4]
            continue
        net = output_net(name)
        if net is None:
            raise InputError(f"clock buffer {name} drives no net")
        wire, pins = net_load(net)
        entry = buffers[(clock, ROLES[role], master)]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2].append(wire + pins)
        if any(sink in register_pins for sink in sinks[net]):
            # Antenna diodes load the net but are no sinks. A buffer that also
            # drives other tree buffers is a branch with registers hung on it.
            loads_here = [sink for sink in sinks[net] if part_of[sink[0]] != "physical"]
            diodes += len(sinks[net]) - len(loads_here)
            branch = any(role_of.get(sink[0]) not in (None, "dummy") for sink in loads_here)
            leaf = leaves[(clock, master, "Branch" if branch else "Leaf")]
            leaf[0].append(len(loads_here))
            leaf[1].append(wire + pins)
            leaf[2].append(sum(1 for sink in loads_here if sink in register_pins))
            leaf[3] += rows[name][4]
    for name in registers:
        pin, density = register_clock[name]
        if density > 0:
            trace_net(instances[name][1][pin], name)

    # Clock tree by level
    levels = defaultdict(lambda: {"cells": defaultdict(int), "dummies": 0, "sinks": 0})
    if tree:
        level_of, level_sinks = clock_levels(instances, inputs, drivers, cells, activity, timer)
        for name, (clock, level) in level_of.items():
            if role_of.get(name) == "dummy":
                levels[(clock, level - 1)]["dummies"] += 1
            else:
                levels[(clock, level)]["cells"][instances[name][0]] += 1
        for key, count in level_sinks.items():
            levels[key]["sinks"] += count
        for name, role in role_of.items():
            if role != "dummy" and level_of[name][0] != trace(name):
                raise InputError(f"{name} is on {trace(name)} by its trace and on {level_of[name][0]} by its level")

    # Clock gating estimate
    gating_figures = None
    if gating:
        estimates = {name: min(rows[name][1] if name in idle else scale * value, rows[name][1])
                     for name, value in model.items()}
        gate_masters = sorted({rows[name][0] for name, part in part_of.items() if part == "gate"})
        gating_figures = gating_estimate(libs, instances, inputs, drivers, cells, activity, register_clock,
                                         estimates, trace, gate_masters)

    # Figures of the fragments
    fit = [ratio / scale for ratio, _ in ratios]
    pure = [leaf for key, leaf in leaves.items() if key[2] == "Leaf"]
    leaf_loads = [value for leaf in pure for value in leaf[1]]
    leaf_sinks = [value for leaf in pure for value in leaf[0]]
    path_masters = defaultdict(int)
    for name, part in part_of.items():
        if part == "path":
            path_masters[rows[name][0]] += 1
    path_cells = [f"{count} ``{master}``" for master, count in sorted(path_masters.items())] or ["none"]
    path_cells = " and ".join([", ".join(path_cells[:-1]), path_cells[-1]] if len(path_cells) > 1 else path_cells)
    conditions = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    corner_text = ""
    if conditions:
        corner_text = f" ({conditions[1]}.{conditions[2]} V, {'-' if conditions[3] else ''}{conditions[4]} C)"
    grand = [sum(entry[column] for entry in parts.values()) for column in range(5)]
    grand[0] = len(rows)
    return {
        "folder": folder, "total": figures["power_mw"], "corner": corner, "corner_text": corner_text,
        "window": window, "glitch": any("without cell delays" in note for note in notes),
        "parts": parts, "grand": grand, "added": added, "path_cells": path_cells,
        "scale": scale, "ratios": len(ratios), "fit": (min(fit), max(fit)),
        "idle_masters": sorted({instances[name][0] for _, name in ratios}), "counted": counted, "capped": capped,
        "spef": spef, "power_spef": spef == power_spef, "spef_unit": spef_unit,
        "buffers": buffers, "dummies": dummies, "leaves": leaves, "diodes": diodes,
        "leaf_count": sum(len(leaf[0]) for leaf in pure),
        "branch_count": sum(len(leaf[0]) for key, leaf in leaves.items() if key[2] == "Branch"),
        "leaf_loads": leaf_loads, "leaf_sinks": leaf_sinks,
        "full": [load for count, load in zip(leaf_sinks, leaf_loads) if count == max(leaf_sinks)],
        "clock_network_mw": clock_cells, "levels": levels, "gating": gating_figures,
    }


# ----------------------------------------------------------------------------
# Fragment
# ----------------------------------------------------------------------------

def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for column, value in enumerate(row):
            bullet = "*" if column == 0 else " "
            lines.append(f"   {bullet} - {value}" if value != "" else f"   {bullet} -")
    return lines + [""]


def spread(values, digits):
    ends = [f"{value:.{digits}f}" if isinstance(value, float) else str(value) for value in (min(values), max(values))]
    return f"{ends[0]} / {statistics.fmean(values):.{digits}f} / {ends[1]}"


def mw(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def wrap(lines):
    wrapped = []
    for line in lines:
        if line.startswith(".. Generated"):
            line = textwrap.fill(line, 79, subsequent_indent=".. ", break_on_hyphens=False)
        elif line and not line.startswith((" ", "..")):
            line = textwrap.fill(line, 79, break_long_words=False, break_on_hyphens=False)
        wrapped.append(line)
    return "\n".join(wrapped).rstrip("\n") + "\n"


def heading(label):
    return label[:1].upper() + label[1:]


def listing(items):
    return " and ".join([", ".join(items[:-1]), items[-1]]) if len(items) > 1 else items[0]


def single_fragment(result):
    total = result["total"]
    parts = result["parts"]
    grand = result["grand"]
    window = result["window"]

    def figure_row(label, entry, split=True):
        return [label, f"{entry[0]:,}", mw(entry[1]) if split else "", mw(entry[2]) if split else "",
                f"{round(entry[3] * 1e6, 2) + 0.0:.2f}" if split else "", mw(entry[4]),
                f"{100 * entry[4] * 1e3 / total:.1f}"]

    header = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"]
    group_rows = []
    for group, label in GROUPS:
        members = [key for owner, key, _ in PARTS if owner == group]
        entry = [sum(parts[key][column] for key in members) for column in range(5)]
        # The added write power and the clock pins belong to cells counted already
        entry[0] = sum(parts[key][0] for key in members if key not in ("macro_added", "clock_pins"))
        group_rows.append(figure_row(label, entry))
    group_rows.append(figure_row("Total", grand))
    part_rows = []
    for group, key, label in PARTS:
        part_rows.append(figure_row(label, parts[key], split=key != "macro_added"))
    part_rows.append(figure_row("Total", grand))

    lines = [
        f".. Generated by scripts/power_breakdown.py from {result['folder']}; do not edit by hand.",
        "",
        f"The sign-off's power analysis gives {total:.1f} mW at the ``{result['corner']}`` corner"
        f"{result['corner_text']}, with the parasitics of the routed database and the activity of every pin from "
        f"the workload's simulation of the final netlist, counted from {int(window[0]):,} to {int(window[1]):,} ns, "
        "the power-virus part of the run."
        + (" The simulation has no cell delays, so glitch power is left out." if result["glitch"] else "")
        + " The table below splits that total by cell group. Each cell's switching power is that of the net it "
        "drives, so the clock wires and the clock pin capacitance of the registers are counted with the buffers "
        "that drive them.",
        "",
    ]
    lines += list_table("Power at the virus load by cell group", [30, 10, 12, 12, 12, 12, 12], header, group_rows)
    lines += [
        "The groups are made up of the parts below. Macros, spare groups, decap, ties, antenna diodes and fill "
        "are found by master or name, and clock cells by the names that the clock flow gives them, each of which "
        "must also drive a clock in the timer. The other cells on clock paths are "
        + result["path_cells"] + ". The SRAM write power is the sign-off configuration's "
        + ", ".join(f"{milliwatts:g} mW for each ``{master}``" for master, milliwatts in sorted(result["added"].items()))
        + ", which its Liberty does not carry and the sign-off adds to the total, so it has no split into "
        "internal, switching and leakage power.",
        "",
    ]
    lines += list_table("Power at the virus load by part", [30, 10, 12, 12, 12, 12, 12], header, part_rows)
    lines += [clock_pin_text(result), "", load_text(result) + " The clock buffers of each tree are listed below.", ""]
    lines += list_table("Clock buffers by clock and master", [12, 18, 20, 12, 14, 14],
                        ["Clock", "Role", "Master", "Count", "Power (mW)", "Mean load (fF)"], buffer_rows(result))
    lines += [leaf_text(result), ""]
    lines += list_table("Buffers driving register clock pins", [10, 16, 10, 10, 18, 12, 20, 12],
                        ["Clock", "Master", "Kind", "Buffers", "Sinks (min / mean / max)", "Register pins (mean)",
                         "Load (fF, min / mean / max)", "Power (mW)"], leaf_rows(result))
    return wrap(lines)


def clock_pin_text(result):
    low, high = result["fit"]
    return (
        "The register clock pin row is an estimate, and every other figure is the sign-off's own. The clock pin "
        "power of each register with a running clock is its clock pin's internal energy from Liberty, each "
        "state's table weighted by the probability of its condition from the pins' duties as the timer weights "
        "it, times the clock pin's transition density in the activity. The tables are read at their smallest "
        f"slew and scaled by {result['scale']:.3f}, the median ratio of the sign-off's internal power to this model "
        f"over the {result['ratios']:,} registers ({', '.join(result['idle_masters'])}) on which no pin but the "
        "clock toggles in the window, whose internal power is that of the clock pin alone. On those registers the "
        f"scaled model comes within {100 * (low - 1):+.1f} to {100 * (high - 1):+.1f}% of the sign-off. The rest of "
        "the registers' internal power, from their data, scan and reset pins and their outputs, stays with the "
        f"registers. Of the {result['counted']:,} registers with a running clock, the idle ones count with their own "
        "internal power"
        + (f", and {result['capped']} others have less internal power than the estimate, so they count with all of it."
           if result["capped"] else ".")
        + " The spare flip-flops stand on a stopped clock and count as spare cells.")


def load_text(result):
    return ("Loads are the total capacitance of each net in "
            + ("the SPEF that the power analysis read" if result["power_spef"] else "the SPEF")
            + f" ({result['spef'].name}, capacitance unit {result['spef_unit']}), which holds wire and coupling "
            "capacitance only, plus the Liberty input capacitance of every pin on the net, the larger of rise and "
            "fall as the timer takes it.")


def leaf_text(result):
    sinks, loads, full = result["leaf_sinks"], result["leaf_loads"], result["full"]
    return (
        "Buffers that drive register clock pins directly are listed below. A leaf drives no other tree buffer, "
        "and a branch also drives buffers of the level below. Sinks are the input pins on the buffer's net, the "
        f"tree builder's dummy loads included, and the {result['diodes']} antenna diodes on these nets count in the "
        f"load but not as sinks. The {result['leaf_count']:,} leaves carry from {min(sinks)} to {max(sinks)} sinks "
        f"and from {min(loads):.1f} to {max(loads):.1f} fF. The {len(full):,} leaves with {max(sinks)} sinks carry "
        f"{statistics.fmean(full):.1f} fF on average, and {result['branch_count']} branches carry registers.")


def buffer_rows(result):
    rows = []
    order = list(ROLES.values())
    for clock in CLOCKS:
        for (owner, role, master), entry in sorted(result["buffers"].items(),
                                                   key=lambda item: (order.index(item[0][1]), item[0][2])):
            if owner == clock:
                rows.append([f"``{clock}``", role, f"``{master}``", f"{entry[0]:,}", mw(entry[1]),
                             f"{statistics.fmean(entry[2]):.1f}"])
        if clock in result["dummies"]:
            dummy = result["dummies"][clock]
            rows.append([f"``{clock}``", "Dummy loads", "buffers and inverters", f"{dummy[0]:,}", mw(dummy[1]), ""])
    return rows


def leaf_rows(result):
    rows = []
    for clock in CLOCKS:
        for (owner, master, kind), leaf in sorted(result["leaves"].items(),
                                                  key=lambda item: (item[0][1], item[0][2] != "Leaf")):
            if owner == clock:
                rows.append([f"``{clock}``", f"``{master}``", kind, f"{len(leaf[0]):,}", spread(leaf[0], 1),
                             f"{statistics.fmean(leaf[2]):.1f}", spread(leaf[1], 1), mw(leaf[3])])
    return rows


def side_by_side_fragment(results, labels, bar):
    first = results[0]
    corners = {result["corner"] for result in results}
    if len(corners) != 1:
        raise InputError(f"the revisions' power was analysed at different corners ({', '.join(sorted(corners))})")
    names = listing(labels)
    totals = listing([f"{result['total']:.1f} mW for {label}" for result, label in zip(results, labels)])
    windows = {tuple(result["window"]) for result in results}
    if len(windows) == 1:
        window = first["window"]
        window_text = f"counted from {int(window[0]):,} to {int(window[1]):,} ns, the power-virus part of the run"
    else:
        window_text = "counted over the power-virus part of the run, " + listing(
            [f"from {int(result['window'][0]):,} to {int(result['window'][1]):,} ns for {label}"
             for result, label in zip(results, labels)])
    glitch = all(result["glitch"] for result in results)

    def share(result, watts):
        return f"{100 * watts * 1e3 / result['total']:.1f}"

    def figure_row(label, entries, count=True):
        row = [label]
        for result, entry in zip(results, entries):
            row += [f"{entry[0]:,}" if count else "", mw(entry[4]), share(result, entry[4])]
        return row + [f"{round((entries[-1][4] - entries[0][4]) * 1e3, 3) + 0.0:+.3f}"]

    header = ["Group"]
    for label in labels:
        header += [f"{heading(label)} cells", f"{heading(label)} (mW)", f"{heading(label)} share (%)"]
    header.append("Change (mW)")
    widths = [28] + [9, 10, 9] * len(results) + [10]
    group_rows = []
    for group, title in GROUPS:
        members = [key for owner, key, _ in PARTS if owner == group]
        entries = []
        for result in results:
            entry = [sum(result["parts"][key][column] for key in members) for column in range(5)]
            # The added write power and the clock pins belong to cells counted already
            entry[0] = sum(result["parts"][key][0] for key in members if key not in ("macro_added", "clock_pins"))
            entries.append(entry)
        group_rows.append(figure_row(title, entries))
    group_rows.append(figure_row("Total", [result["grand"] for result in results]))
    part_rows = [figure_row(title, [result["parts"][key] for result in results])
                 for _, key, title in PARTS]
    part_rows.append(figure_row("Total", [result["grand"] for result in results]))

    network = listing([f"{result['clock_network_mw']:.3f} mW in {label}" for result, label in zip(results, labels)])
    added = {tuple(sorted(result["added"].items())) for result in results}
    if len(added) != 1:
        raise InputError("the revisions' sign-off configurations add different SRAM write power")
    lines = [
        ".. Generated by scripts/power_breakdown.py from "
        + listing([str(result["folder"]) for result in results]) + "; do not edit by hand.",
        "",
        f"The sign-off's power analysis gives {totals} at the ``{first['corner']}`` corner{first['corner_text']}, "
        f"with the parasitics of each routed database and the activity of every pin from the workload's "
        f"simulation of its final netlist, {window_text}."
        + (" The simulations have no cell delays, so glitch power is left out." if glitch else "")
        + f" The table below splits each total by cell group, for {names} side by side, with the change from "
        f"{labels[0]} to {labels[-1]}. Each cell's switching power is that of the net it drives, so the clock "
        "wires and the clock pin capacitance of the registers are counted with the buffers that drive them.",
        "",
    ]
    lines += list_table("Power at the virus load by cell group", widths, header, group_rows)
    lines += [
        "The groups are made up of the parts below. Macros, spare groups, decap, ties, antenna diodes and fill "
        "are found by master or name, and clock cells by the names that the clock flow gives them, each of which "
        "must also drive a clock in the timer. The other cells on clock paths are "
        + listing([f"{result['path_cells']} in {label}" for result, label in zip(results, labels)])
        + ". The SRAM write power is the sign-off configurations' "
        + ", ".join(f"{milliwatts:g} mW for each ``{master}``" for master, milliwatts in sorted(first["added"].items()))
        + ", which its Liberty does not carry and the sign-off adds to the total.",
        "",
    ]
    lines += list_table("Power at the virus load by part", widths, header, part_rows)
    lines += [
        f"The clock network, the clock rows without the register clock pin estimate, draws {network}"
        + (f", against a bar of {bar} mW for {labels[-1]}." if bar is not None else "."),
        "",
    ]
    lines += [
        "The register clock pin row is an estimate, and every other figure is the sign-off's own. The clock pin "
        "power of each register with a running clock is its clock pin's internal energy from Liberty, each "
        "state's table weighted by the probability of its condition from the pins' duties as the timer weights "
        "it, times the clock pin's transition density in the activity. The tables are read at their smallest "
        "slew and scaled by the median ratio of the sign-off's internal power to this model over the registers "
        "on which no pin but the clock toggles in the window, whose internal power is that of the clock pin "
        "alone. The rest of the registers' internal power stays with the registers. An idle register counts "
        "with its own internal power, and one with less internal power than the estimate counts with all of "
        "it. The spare flip-flops stand on a stopped clock and count as spare cells. "
        + " ".join(
            f"For {label} the scale is {result['scale']:.3f} over {result['ratios']:,} idle registers "
            f"({', '.join(result['idle_masters'])}), on which the scaled model comes within "
            f"{100 * (result['fit'][0] - 1):+.1f} to {100 * (result['fit'][1] - 1):+.1f}% of the sign-off, and "
            f"{result['capped']} of its {result['counted']:,} registers with a running clock count with all of "
            "their internal power."
            for result, label in zip(results, labels)),
        "",
        "Loads are the total capacitance of each net in "
        + ("the SPEF that its database's power analysis read" if all(result["power_spef"] for result in results)
           else "the SPEF given for its database")
        + ", which holds wire and coupling capacitance only, plus the Liberty input capacitance of every pin on "
        "the net, the larger of rise and fall as the timer takes it. The clock buffers of each tree are listed below.",
        "",
    ]
    keys = []
    order = list(ROLES.values())
    for clock in CLOCKS:
        found = {key for result in results for key in result["buffers"] if key[0] == clock}
        keys += sorted(found, key=lambda key: (order.index(key[1]), key[2]))
        if any(clock in result["dummies"] for result in results):
            keys.append((clock, "Dummy loads", None))
    buffer_header = ["Clock", "Role", "Master"]
    for label in labels:
        buffer_header += [f"{heading(label)} count", f"{heading(label)} (mW)", f"{heading(label)} mean load (fF)"]
    rows = []
    for key in keys:
        clock, role, master = key
        row = [f"``{clock}``", role, f"``{master}``" if master else "buffers and inverters"]
        for result in results:
            if master is None:
                dummy = result["dummies"].get(clock)
                row += [f"{dummy[0]:,}", mw(dummy[1]), ""] if dummy else ["0", "", ""]
            elif key in result["buffers"]:
                entry = result["buffers"][key]
                row += [f"{entry[0]:,}", mw(entry[1]), f"{statistics.fmean(entry[2]):.1f}"]
            else:
                row += ["0", "", ""]
        rows.append(row)
    lines += list_table("Clock buffers by clock and master", [10, 14, 16] + [8, 8, 9] * len(results),
                        buffer_header, rows)
    lines += [
        "Buffers that drive register clock pins directly are listed below. A leaf drives no other tree buffer, "
        "and a branch also drives buffers of the level below. Sinks are the input pins on the buffer's net, the "
        "tree builder's dummy loads included, and antenna diodes on these nets count in the load but not as "
        "sinks. "
        + " ".join(
            f"In {label}, {result['diodes']} antenna diodes lie on these nets, the {result['leaf_count']:,} leaves "
            f"carry from {min(result['leaf_sinks'])} to {max(result['leaf_sinks'])} sinks and from "
            f"{min(result['leaf_loads']):.1f} to "
            f"{max(result['leaf_loads']):.1f} fF, the {len(result['full']):,} leaves with {max(result['leaf_sinks'])} "
            f"sinks carry {statistics.fmean(result['full']):.1f} fF on average, and {result['branch_count']} branches "
            "carry registers."
            for result, label in zip(results, labels)),
        "",
    ]
    rows = []
    for result, label in zip(results, labels):
        rows += [[heading(label)] + row for row in leaf_rows(result)]
    lines += list_table("Buffers driving register clock pins", [10, 9, 14, 8, 8, 15, 10, 17, 9],
                        ["Revision", "Clock", "Master", "Kind", "Buffers", "Sinks (min / mean / max)",
                         "Register pins (mean)", "Load (fF, min / mean / max)", "Power (mW)"], rows)
    return wrap(lines)


def clock_tree_fragment(results, labels, logs):
    names = [heading(label) + " " if label else "" for label in labels]
    lines = [
        ".. Generated by scripts/power_breakdown.py from "
        + listing([str(result["folder"]) for result in results]) + "; do not edit by hand.",
        "",
        "The clock buffers of each tree are counted below by master. The trunk, tap, tree, balance and pad "
        "buffers are counted, and the tree builder's dummy loads are not.",
        "",
    ]
    header = ["Clock", "Master"]
    for name in names:
        header += [heading(f"{name}count"), heading(f"{name}mean load (fF)")]
    rows = []
    for clock in CLOCKS:
        masters = sorted({key[2] for result in results for key in result["buffers"] if key[0] == clock})
        for master in masters:
            row = [f"``{clock}``", f"``{master}``"]
            for result in results:
                entries = [entry for key, entry in result["buffers"].items() if key[0] == clock and key[2] == master]
                count = sum(entry[0] for entry in entries)
                loads = [load for entry in entries for load in entry[2]]
                row += [f"{count:,}", f"{statistics.fmean(loads):.1f}" if loads else ""]
            rows.append(row)
    lines += list_table("Clock buffers by master", [12, 20] + [12, 14] * len(results), header, rows)
    lines += [
        "The levels below are counted in clock cells from the clock port along the clock nets of the final "
        "netlist. The test clock muxes, the clock gates and every buffer and inverter on the path count as one "
        "level each. The dummy loads of the tree builder and the sinks, the register and macro clock pins, are "
        "counted at the level that drives them.",
        "",
    ]
    header = ["Clock", "Level"]
    for name in names:
        header += [heading(f"{name}cells"), heading(f"{name}dummy loads driven"), heading(f"{name}sinks driven")]
    rows = []
    for clock in CLOCKS:
        depth = max((key[1] for result in results for key in result["levels"] if key[0] == clock), default=0)
        for level in range(1, depth + 1):
            row = [f"``{clock}``", str(level)]
            for result in results:
                entry = result["levels"].get((clock, level))
                if entry is None:
                    row += ["", "", ""]
                    continue
                cells = [f"{count:,} ``{master}``" for master, count in sorted(entry["cells"].items())]
                row += [", ".join(cells), f"{entry['dummies']:,}" if entry["dummies"] else "",
                        f"{entry['sinks']:,}" if entry["sinks"] else ""]
            rows.append(row)
    lines += list_table("Clock cells by level", [10, 8] + [30, 10, 10] * len(results), header, rows)
    if logs:
        lines += [
            "The skew and insertion delay of ``clk_core`` come from the clock tree check on each final database, "
            "against the limits of the Maltase-RECT specification, section 9.5, Clock trees.",
            "",
        ]
        rows = []
        for log, label in zip(logs, labels):
            for corner, entry in log["corners"].items():
                rows.append(([heading(label)] if label else []) + [
                    corner, f"{entry['sinks']:,}", f"{entry['skew']:.3f}", f"{entry['insertion']:.3f}",
                    f"{log['limits'][0]:.2f}", f"{log['limits'][1]:.2f}", entry["result"]])
        header = ["Corner", "Sinks", "Skew (ns)", "Insertion (ns)", "Skew limit (ns)", "Insertion limit (ns)", "Result"]
        widths = [10, 10, 12, 14, 12, 14, 10]
        if labels[0]:
            header, widths = ["Revision"] + header, [14] + widths
        lines += list_table("clk skew and insertion", widths, header, rows)
    return wrap(lines)


def register_names(registers):
    """Vectors of a group, by their common hierarchy in each top-level instance when there are
    more than three."""
    vectors = sorted({re.sub(r"(\[\d+\])*_reg$", "", name) for name in registers})
    if len(vectors) <= 3:
        return ", ".join(f"``{vector}``" for vector in vectors)
    places = defaultdict(list)
    for vector in vectors:
        parts = vector.split(".")
        places[parts[0] if len(parts) > 1 else ""].append(parts[:-1])
    names = []
    for top, members in sorted(places.items()):
        common = []
        for level in zip(*members):
            if len(set(level)) != 1:
                break
            common.append(level[0])
        names.append(f"``{'.'.join(common)}``" if top else "the top level")
    return f"{len(vectors)} vectors in {listing(names)}"


def gating_fragment(result, shown=10):
    gating = result["gating"]
    counted = gating["counted"]
    registers = sum(len(row["registers"]) for row in counted)
    small = [row for row in gating["rows"] if len(row["registers"]) < GATING_GROUP]
    losing = [row for row in gating["rows"] if len(row["registers"]) >= GATING_GROUP and row["saving"] <= 0]
    pins = result["parts"]["clock_pins"][4]
    lines = [
        f".. Generated by scripts/power_breakdown.py from {result['folder']}; do not edit by hand.",
        "",
        f"Clock gating of the load enables could save an estimated {mw(gating['saving'])} mW at the virus load, "
        f"of the {mw(pins)} mW that the register clock pins draw, with {len(counted):,} gates on "
        f"{registers:,} registers. A register counts when, with its scan enable at 0, its next state equals its "
        "own output while one net of its fan-in cone is at one value. The cone is evaluated over every assignment "
        f"of its leaves, up to {CONE_CELLS} cells and {CONE_LEAVES} leaves, through buffers and inverters. Where "
        "several nets hold a register, the one that holds it for most of the window is taken. The registers are "
        "grouped by that net, its value and their clock. A group saves its clock pin power, as estimated for the "
        "register clock pin row, times the fraction of the window in which its enable holds, less the power of one "
        f"``{gating['gate']}``, the design's clock gate, from its Liberty tables at their smallest slew with its "
        "clock pin on the clock's activity, its output switching while enabled and its enable pin on the "
        f"enable's activity. The gates draw {mw(gating['gate_power'])} mW in all.",
        "",
        f"Of the {gating['free']:,} registers with a running clock that no gate drives, {gating['enables']:,} hold "
        f"on one net. {gating['busy']:,} of them are left out because their data input makes "
        f"{GATING_DATA_RATE} transitions per clock cycle or more. Groups of fewer than {GATING_GROUP} registers "
        f"({len(small):,} groups, {sum(len(row['registers']) for row in small):,} registers) are not counted, and "
        f"neither are {len(losing):,} groups of {sum(len(row['registers']) for row in losing):,} registers whose "
        f"enable is off too seldom to pay for the gate. {gating['behind']:,} registers already stand behind a "
        f"clock gate, and {gating['unresolved']:,} others feed back to their own output with no single net that "
        "holds them, such as counters and state machines. The switching power of the gated clock nets and of "
        "the tree buffers that would then idle is not counted either. The virus load is the worst case for this "
        "estimate. At a typical load the registers hold for more of the time, so the saving is larger.",
        "",
        f"The {min(shown, len(counted))} groups that save most are listed below.",
        "",
    ]
    rows = []
    for row in counted[:shown]:
        rows.append([register_names(row["registers"]), f"``{row['clock']}``",
                     f"``{row['enable']}`` at {row['hold']}", f"{len(row['registers']):,}",
                     f"{100 * row['off']:.1f}", mw(row["pins"]), mw(row["gate"]), mw(row["saving"])])
    lines += list_table("Largest clock gating groups at the virus load", [30, 8, 22, 8, 8, 8, 8, 8],
                        ["Vectors", "Clock", "Holds at", "Registers", "Holding (%)", "Clock pins (mW)",
                         "Gate (mW)", "Saving (mW)"], rows)
    return wrap(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Power by cell group and clock buffer loads from sign-off power folders",
        usage="%(prog)s POWER NETLIST [POWER NETLIST ...] OUTPUT --def DEF --config CONFIG [options]")
    parser.add_argument("inputs", type=Path, nargs="+", metavar="FILE",
                        help="sign-off power folder (instances.tsv, power.tcl, clocks.log) and final netlist of each "
                             "database, then the RST fragment to write")
    parser.add_argument("--def", dest="layout", type=Path, action="append", required=True,
                        help="DEF of each database, in the same order")
    parser.add_argument("--config", type=Path, action="append", required=True,
                        help="sign-off configuration of each run, for power.macro_mw")
    parser.add_argument("--spef", type=Path, action="append",
                        help="parasitics for the loads of each database (default: the SPEF that the power session read)")
    parser.add_argument("--report", type=Path, action="append",
                        help="sign-off report.json of each run (default: beside the power folder)")
    parser.add_argument("--label", action="append", help="name of each database in the text, e.g. 'revision B'")
    parser.add_argument("--max-clock-mw", type=float,
                        help="bar on the clock network of the last database, without the register clock pins")
    parser.add_argument("--clock-tree", type=Path, help="RST fragment of the clock tree tables to write")
    parser.add_argument("--clock-log", type=Path, action="append",
                        help="log of scripts/check_clock_tree.tcl for each database")
    parser.add_argument("--gating", type=Path, help="RST fragment of the clock gating estimate to write")
    args = parser.parse_args()

    if len(args.inputs) < 3 or len(args.inputs) % 2 == 0:
        parser.error("give a power folder and a netlist for each database, then the output")
    count = len(args.inputs) // 2
    for option, values in (("--def", args.layout), ("--config", args.config), ("--spef", args.spef),
                           ("--report", args.report), ("--label", args.label), ("--clock-log", args.clock_log)):
        if values is not None and len(values) != count:
            parser.error(f"{option} is given {len(values)} times for {count} databases")
    if count > 1 and args.label is None:
        parser.error("side by side, each database needs a --label")
    labels = args.label or [None]
    if args.clock_log and not args.clock_tree:
        parser.error("--clock-log needs --clock-tree")
    if args.gating and count > 1:
        parser.error("--gating takes one database")

    try:
        results = []
        for index in range(count):
            power, netlist_path = args.inputs[2 * index:2 * index + 2]
            results.append(analyse(power, netlist_path, args.layout[index], args.config[index],
                                   args.spef[index] if args.spef else None, args.report[index] if args.report else None,
                                   tree=args.clock_tree is not None, gating=args.gating is not None))
        logs = [clock_tree_log(path) for path in args.clock_log] if args.clock_log else []
        text = single_fragment(results[0]) if count == 1 else side_by_side_fragment(results, labels, args.max_clock_mw)
        tree = clock_tree_fragment(results, labels, logs) if args.clock_tree else None
        gating = gating_fragment(results[0]) if args.gating else None
    except InputError as error:
        if args.gating:
            print(f"power_breakdown: FAIL clock gating estimate, {error}; nothing written")
            sys.exit(1)
        fail(str(error))

    # Clock network bar
    if args.max_clock_mw is not None:
        figure = results[-1]["clock_network_mw"]
        name = labels[-1] or "the database"
        if not figure <= args.max_clock_mw:
            print(f"power_breakdown: FAIL clock network of {name} {figure:.3f} mW, above the bar of "
                  f"{args.max_clock_mw} mW; nothing written")
            sys.exit(1)
        print(f"power_breakdown: PASS clock network of {name} {figure:.3f} mW, within the bar of "
              f"{args.max_clock_mw} mW")

    output = args.inputs[-1]
    output.write_text(text)
    print(f"power_breakdown: wrote {output}")
    if tree is not None:
        args.clock_tree.write_text(tree)
        print(f"power_breakdown: wrote {args.clock_tree}")
    if gating is not None:
        figures = results[0]["gating"]
        print(f"power_breakdown: clock gating estimate {mw(figures['saving'])} mW in {len(figures['counted']):,} "
              f"groups of {sum(len(row['registers']) for row in figures['counted']):,} registers")
        for row in figures["counted"][:5]:
            print(f"power_breakdown:   {mw(row['saving'])} mW {len(row['registers']):,} registers on "
                  f"{row['clock']}, {row['enable']} at {row['hold']}, {register_names(row['registers'])}")
        args.gating.write_text(gating)
        print(f"power_breakdown: wrote {args.gating}")


if __name__ == "__main__":
    main()
