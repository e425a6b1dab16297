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


def main():
    parser = argparse.ArgumentParser(description="Power by cell group and clock buffer loads from a sign-off power folder")
    parser.add_argument("power", type=Path, help="sign-off power folder (instances.tsv, power.tcl, clocks.log)")
    parser.add_argument("netlist", type=Path, help="final netlist of the same database")
    parser.add_argument("output", type=Path, help="RST fragment to write")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the same database")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the run, for power.macro_mw")
    parser.add_argument("--spef", type=Path, help="parasitics for the loads (default: the SPEF that the power session read)")
    parser.add_argument("--report", type=Path, help="sign-off report.json (default: beside the power folder)")
    args = parser.parse_args()

    try:
        text = build(args)
    except InputError as error:
        fail(str(error))
    args.output.write_text(text)
    print(f"power_breakdown: wrote {args.output}")


def build(args):
    folder = args.power.resolve()
    libs, power_spef, annotate = power_script(folder)
    spef = args.spef or power_spef
    report = args.report or folder.parent / "report.json"
    status, figures, corner, window, notes = signoff_figures(report)
    if status != "pass":
        raise InputError(f"the power check of {report} did not pass ({status})")

    # Inputs
    rows = instance_table(folder / "instances.tsv")
    timer = timer_groups(folder / "clocks.log")
    added = macro_additions(args.config)
    activity = activity_script(annotate)
    cells = {}
    for lib in libs:
        cells.update(liberty_cells(lib))
    macros = {name for name, cell in cells.items() if cell["memory"]}
    instances, inputs = netlist(args.netlist)
    loads, spef_unit = spef_capacitance(spef)

    # Layout and netlist against the power table
    components = def_components(args.layout)
    if components != {name: row[0] for name, row in rows.items()}:
        odd = sorted(set(components.items()) ^ {(name, row[0]) for name, row in rows.items()})
        raise InputError(f"the power table and {args.layout} differ in {len(odd)} instances, e.g. {odd[0][0]}")
    for name, (master, *_) in rows.items():
        if name in instances:
            if instances[name][0] != master:
                raise InputError(f"{name} is a {master} in the power table and a {instances[name][0]} in {args.netlist}")
        elif not re.fullmatch(r"sg13g2_fill_\d+", master):
            raise InputError(f"{name} ({master}) of the power table is missing from {args.netlist}")
    if missing := sorted(set(instances) - set(rows)):
        raise InputError(f"{len(missing)} instances of {args.netlist} have no power, e.g. {missing[0]}")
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

    # Fragment
    total = figures["power_mw"]
    fit = [ratio / scale for ratio, _ in ratios]
    idle_masters = sorted({instances[name][0] for _, name in ratios})
    pure = [leaf for key, leaf in leaves.items() if key[2] == "Leaf"]
    leaf_count = sum(len(leaf[0]) for leaf in pure)
    branch_count = sum(len(leaf[0]) for key, leaf in leaves.items() if key[2] == "Branch")
    leaf_loads = [value for leaf in pure for value in leaf[1]]
    leaf_sinks = [value for leaf in pure for value in leaf[0]]
    full = [load for sink_count, load in zip(leaf_sinks, leaf_loads) if sink_count == max(leaf_sinks)]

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

    def mw(value):
        return f"{round(value * 1e3, 3) + 0.0:.3f}"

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
    grand = [sum(entry[column] for entry in parts.values()) for column in range(5)]
    grand[0] = len(rows)
    group_rows.append(figure_row("Total", grand))
    part_rows = []
    for group, key, label in PARTS:
        part_rows.append(figure_row(label, parts[key], split=key != "macro_added"))
    part_rows.append(figure_row("Total", grand))

    lines = [
        f".. Generated by scripts/power_breakdown.py from {folder}; do not edit by hand.",
        "",
        f"The sign-off's power analysis gives {total:.1f} mW at the ``{corner}`` corner{corner_text}, with the "
        "parasitics of the routed database and the activity of every pin from the workload's simulation of the "
        f"final netlist, counted from {int(window[0]):,} to {int(window[1]):,} ns, the power-virus part of the run."
        + (" The simulation has no cell delays, so glitch power is left out."
           if any("without cell delays" in note for note in notes) else "")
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
        + path_cells + ". The SRAM write power is the sign-off configuration's "
        + ", ".join(f"{milliwatts:g} mW for each ``{master}``" for master, milliwatts in sorted(added.items()))
        + ", which its Liberty does not carry and the sign-off adds to the total, so it has no split into "
        "internal, switching and leakage power.",
        "",
    ]
    lines += list_table("Power at the virus load by part", [30, 10, 12, 12, 12, 12, 12], header, part_rows)
    lines += [
        "The register clock pin row is an estimate, and every other figure is the sign-off's own. The clock pin "
        "power of each register with a running clock is its clock pin's internal energy from Liberty, each "
        "state's table weighted by the probability of its condition from the pins' duties as the timer weights "
        "it, times the clock pin's transition density in the activity. The tables are read at their smallest "
        f"slew and scaled by {scale:.3f}, the median ratio of the sign-off's internal power to this model over "
        f"the {len(ratios):,} registers ({', '.join(idle_masters)}) on which no pin but the clock toggles in the "
        "window, whose internal power is that of the clock pin alone. On those registers the scaled model "
        f"comes within {100 * (min(fit) - 1):+.1f} to {100 * (max(fit) - 1):+.1f}% of the sign-off. The rest of "
        "the registers' internal power, from their data, scan and reset pins and their outputs, stays with the "
        f"registers. Of the {counted:,} registers with a running clock, the idle ones count with their own "
        "internal power"
        + (f", and {capped} others have less internal power than the estimate, so they count with all of it."
           if capped else ".")
        + " The spare flip-flops stand on a stopped clock and count as spare cells.",
        "",
        "Loads are the total capacitance of each net in "
        + ("the SPEF that the power analysis read" if spef == power_spef else "the SPEF")
        + f" ({spef.name}, capacitance unit {spef_unit}), which holds wire and coupling capacitance only, plus the "
        "Liberty input capacitance of every pin on the net, the larger of rise and fall as the timer takes it. "
        "The clock buffers of each tree are listed below.",
        "",
    ]
    buffer_rows = []
    for clock in CLOCKS:
        order = list(ROLES.values())
        for (owner, role, master), entry in sorted(buffers.items(), key=lambda item: (order.index(item[0][1]), item[0][2])):
            if owner == clock:
                buffer_rows.append([f"``{clock}``", role, f"``{master}``", f"{entry[0]:,}", mw(entry[1]),
                                    f"{statistics.fmean(entry[2]):.1f}"])
        if clock in dummies:
            buffer_rows.append([f"``{clock}``", "Dummy loads", "buffers and inverters", f"{dummies[clock][0]:,}",
                                mw(dummies[clock][1]), ""])
    lines += list_table("Clock buffers by clock and master", [12, 18, 20, 12, 14, 14],
                        ["Clock", "Role", "Master", "Count", "Power (mW)", "Mean load (fF)"], buffer_rows)
    lines += [
        "Buffers that drive register clock pins directly are listed below. A leaf drives no other tree buffer, "
        "and a branch also drives buffers of the level below. Sinks are the input pins on the buffer's net, the "
        f"tree builder's dummy loads included, and the {diodes} antenna diodes on these nets count in the load "
        f"but not as sinks. The {leaf_count:,} leaves carry from {min(leaf_sinks)} to {max(leaf_sinks)} sinks and "
        f"from {min(leaf_loads):.1f} to {max(leaf_loads):.1f} fF. The {len(full):,} leaves with {max(leaf_sinks)} "
        f"sinks carry {statistics.fmean(full):.1f} fF on average, and {branch_count} branches carry registers.",
        "",
    ]
    leaf_rows = []
    for clock in CLOCKS:
        for (owner, master, kind), leaf in sorted(leaves.items(), key=lambda item: (item[0][1], item[0][2] != "Leaf")):
            if owner == clock:
                leaf_rows.append([f"``{clock}``", f"``{master}``", kind, f"{len(leaf[0]):,}", spread(leaf[0], 1),
                                  f"{statistics.fmean(leaf[2]):.1f}", spread(leaf[1], 1), mw(leaf[3])])
    lines += list_table("Buffers driving register clock pins", [10, 16, 10, 10, 18, 12, 20, 12],
                        ["Clock", "Master", "Kind", "Buffers", "Sinks (min / mean / max)", "Register pins (mean)",
                         "Load (fF, min / mean / max)", "Power (mW)"], leaf_rows)
    wrapped = []
    for line in lines:
        if line.startswith(".. Generated"):
            line = textwrap.fill(line, 79, subsequent_indent=".. ", break_on_hyphens=False)
        elif line and not line.startswith((" ", "..")):
            line = textwrap.fill(line, 79, break_long_words=False, break_on_hyphens=False)
        wrapped.append(line)
    return "\n".join(wrapped).rstrip("\n") + "\n"


if __name__ == "__main__":
    main()
