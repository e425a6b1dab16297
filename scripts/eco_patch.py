#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Register patches of a revision, from two syntheses
# ============================================================================
"""Finds the registers whose next state differs between the generic gate
netlists of two revisions (flow/generic.tcl) and writes, for each, a patch of
its D net in the layout netlist.

    eco_patch.py --old OLD.v --new NEW.v --layout FINAL.v \
                 --liberty CELLS.lib [--liberty MACRO.lib ...] --out PATCH.txt

A register whose D cone is built alike in both netlists keeps its next
state. Every other one is compared exactly, by binary decision diagrams over
the registers' states, the macros' outputs and the input ports, which the
three netlists share by name. A bit that goes from 0 to 1 takes old D OR
condition, one from 1 to 0 old D AND NOT condition, where the condition is
the difference of the two next states. The condition must be the AND of at
most three nets of the layout netlist, in either polarity, in the fan-in of
the register's D pin or of an earlier change's condition, no driver may pass
the library's fanout limit with the loads that the patch adds, and the patch
must fit one spare group; the script stops with an error otherwise.
"""

import argparse
import hashlib
import itertools
import re
import sys

NODE_LIMIT = 2_000_000

GENERIC = {
    '$_BUF_':    {'Y': 'A'},
    '$_NOT_':    {'Y': '!A'},
    '$_AND_':    {'Y': 'A*B'},
    '$_NAND_':   {'Y': '!(A*B)'},
    '$_OR_':     {'Y': 'A+B'},
    '$_NOR_':    {'Y': '!(A+B)'},
    '$_XOR_':    {'Y': 'A^B'},
    '$_XNOR_':   {'Y': '!(A^B)'},
    '$_ANDNOT_': {'Y': 'A*!B'},
    '$_ORNOT_':  {'Y': 'A+!B'},
    '$_MUX_':    {'Y': '(A*!S)+(B*S)'},
    '$_NMUX_':   {'Y': '!((A*!S)+(B*S))'},
}
GENERIC_STATE = re.compile(r'^\$_(DFF|DFFE|SDFF|ALDFF|DLATCH)\w*_$')


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    print("ECO PATCH FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Decision diagrams
# ----------------------------------------------------------------------------

class Diagrams:
    """Reduced ordered BDDs; node 0 is false, 1 is true."""

    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.order = {}
        self.memo = {}

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.make(self.order[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        entry = (level, low, high)
        node = self.unique.get(entry)
        if node is None:
            node = len(self.nodes)
            if node > NODE_LIMIT:
                fail(f"more than {NODE_LIMIT} decision-diagram nodes: the comparison is undecided")
            self.nodes.append(entry)
            self.unique[entry] = node
        return node

    def level(self, node):
        level = self.nodes[node][0]
        return float('inf') if level is None else level

    def ite(self, test, then, other):
        if test == 1:
            return then
        if test == 0:
            return other
        if then == other:
            return then
        if then == 1 and other == 0:
            return test
        key = (test, then, other)
        result = self.memo.get(key)
        if result is not None:
            return result
        top = min(self.level(test), self.level(then), self.level(other))
        parts = []
        for branch in (1, 2):
            values = []
            for node in (test, then, other):
                values.append(self.nodes[node][branch] if self.level(node) == top else node)
            parts.append(self.ite(*values))
        result = self.make(top, parts[0], parts[1])
        self.memo[key] = result
        return result

    def negate(self, node):
        return self.ite(node, 0, 1)

    def conjoin(self, first, second):
        return self.ite(first, second, 0)

    def disjoin(self, first, second):
        return self.ite(first, 1, second)

    def exclusive(self, first, second):
        return self.ite(first, self.negate(second), second)

    def support(self, node):
        seen = set()
        levels = set()
        stack = [node]
        while stack:
            current = stack.pop()
            if current in seen or current < 2:
                continue
            seen.add(current)
            level, low, high = self.nodes[current]
            levels.add(level)
            stack.extend((low, high))
        return levels


def evaluate(diagrams, function, pins):
    """Liberty function over pin diagrams."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()]|[01]', function.replace("'", ''))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return diagrams.negate(primary())
        if token == '(':
            value = expression()
            if take() != ')':
                fail(f"function {function!r} not understood")
            return value
        if token == '0':
            return 0
        if token == '1':
            return 1
        if token not in pins:
            fail(f"function {function!r} names an unconnected pin {token}")
        return pins[token]

    def product():
        value = primary()
        while peek() not in (None, '+', '^', ')'):
            if peek() == '*':
                take()
            value = diagrams.conjoin(value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = diagrams.exclusive(value, product())
        return value

    def expression():
        value = exclusive()
        while peek() == '+':
            take()
            value = diagrams.disjoin(value, exclusive())
        return value

    result = expression()
    if position != len(tokens):
        fail(f"function {function!r} not understood")
    return result


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def braces(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function or None}, 'state': bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = braces(text, match.end())
            state = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body))
            outputs = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = braces(body, pin.end())
                if pin.group(1) == 'bus':
                    pin_body = pin_body.split('pin', 1)[0]
                if re.search(r'direction\s*:\s*"?output', pin_body):
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin.group(2)] = function.group(1) if function else None
            cells[match.group(1)] = {'outputs': outputs, 'state': state}
    for name, outputs in GENERIC.items():
        cells[name] = {'outputs': outputs, 'state': False}
    if not cells:
        fail("no Liberty cells read")
    return cells


def max_fanout(path):
    """The cell library's default_max_fanout."""
    fanouts = {int(value) for value in re.findall(r'default_max_fanout\s*:\s*(\d+)', open(path).read())}
    if len(fanouts) != 1:
        fail(f"{path} gives no single default_max_fanout")
    return fanouts.pop()


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text


def split_nets(text):
    text = text.strip()
    if text.startswith('{'):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]
    return [net_name(text)] if text else []


class Netlist:
    def __init__(self, path, library, diagrams):
        self.path = path
        self.library = library
        self.diagrams = diagrams
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'(?m)//.*$', '', text)
        self.inputs = set()
        self.outputs = []
        for kind, width, names in re.findall(r'\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
            bits = [None]
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = range(min(high, low), max(high, low) + 1)
            for name in names.split(','):
                name = net_name(name)
                for bit in bits:
                    full = name if bit is None else f"{name}[{bit}]"
                    if kind == 'input':
                        self.inputs.add(full)
                    else:
                        self.outputs.append(full)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.constants = {}
        for target, value in re.findall(r'\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*([^;]+);', text):
            target = net_name(target)
            if not re.fullmatch(r"\d+'[bh]0+", value.strip()):
                fail(f"{path}: assign {target} = {value.strip()} not understood")
            bits = [net for net in self.outputs if net == target or net.startswith(target + '[')]
            if not bits:
                fail(f"{path}: assign to {target}, which is no output port")
            for net in bits:
                self.constants[net] = 0
        instance = re.compile(r'(\\\$\w+|\w+)\s+(\\\S+\s|\w+)\s*\(\s*(\..*?)\)\s*;', re.S)
        for match in instance.finditer(text):
            master = net_name(match.group(1))
            name = net_name(match.group(2))
            if master not in library:
                if GENERIC_STATE.match(master):
                    library[master] = {'outputs': {'Q': None}, 'state': True}
                else:
                    fail(f"{path}: cell {master} ({name}) has no model")
            pins = {}
            for pin, nets in re.findall(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', match.group(3)):
                nets = split_nets(nets)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]"] = net
            self.cells[name] = (master, pins)
            outputs = library[master]['outputs']
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs and net:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif net:
                    self.loads[net] = self.loads.get(net, 0) + 1
        if not self.cells:
            fail(f"{path}: no cells read")
        self.functions = {}

    def inverted(self, name):
        """A generic flip-flop that resets to 1 becomes a kit flip-flop that
        resets to 0 between two inverters, so its layout state is the
        inverse of its value."""
        return bool(re.match(r'^\$_DFF_[NP][NP]1_$', self.cells[name][0]))

    def registers(self):
        return {name: pins for name, (master, pins) in self.cells.items()
                if self.library[master]['state'] and 'D' in pins and name.endswith('_reg')}

    def source(self, net):
        """Source key of a net that no logic drives, or None."""
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        if net in self.constants:
            return self.constants[net]
        if net not in self.driver:
            if net not in self.inputs:
                fail(f"{self.path}: net {net} has no driver")
            return f"port:{net}"
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        entry = self.library[master]
        function = entry['outputs'].get(pin.split('[')[0])
        if entry['state'] or function is None:
            if function is not None and function.strip() in ('IQ', 'IQN'):
                return (f"{name}/state", function.strip() == 'IQN')
            if entry['state'] and pin in ('Q', 'Q_N') and master.startswith('$_'):
                return (f"{name}/state", self.inverted(name))
            return f"{name}/{pin}"
        return None

    def function(self, net):
        """Decision diagram of a net over the sources."""
        diagrams = self.diagrams
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.functions:
                stack.pop()
                continue
            key = self.source(current)
            if key is not None:
                if key in (0, 1):
                    value = key
                elif isinstance(key, tuple):
                    value = diagrams.variable(key[0])
                    if key[1]:
                        value = diagrams.negate(value)
                else:
                    value = diagrams.variable(key)
                self.functions[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            outputs = self.library[master]['outputs']
            inputs = {p: n for p, n in pins.items() if p.split('[')[0] not in outputs}
            missing = [n for n in inputs.values() if n not in self.functions]
            if missing:
                stack.extend(missing)
                continue
            self.functions[current] = evaluate(diagrams, outputs[pin.split('[')[0]],
                                               {p: self.functions[n] for p, n in inputs.items()})
            stack.pop()
        return self.functions[net]

    def cone(self, net):
        """Nets in the fan-in of a net, down to the sources."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.source(current) is not None:
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            outputs = self.library[master]['outputs']
            stack.extend(n for p, n in pins.items() if p.split('[')[0] not in outputs)
        return seen

    def shapes(self):
        """Structural hash of every net, blind to cell and net names."""
        memo = {}

        def shape(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                key = self.source(current)
                if key is not None:
                    memo[current] = repr(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                outputs = self.library[master]['outputs']
                inputs = sorted((p, n) for p, n in pins.items() if p.split('[')[0] not in outputs)
                missing = [n for p, n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                text = master + '/' + pin + '(' + ','.join(f"{p}={memo[n]}" for p, n in inputs) + ')'
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[net]
        return shape


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# ----------------------------------------------------------------------------
# Patch recipes
# ----------------------------------------------------------------------------

# Cells of one spare group that a patch may take
GROUP_CELLS = {'inv': 2, 'nand2': 2, 'nor2': 2, 'a21o': 1}
OUTPUT_PIN = {'inv': 'Y', 'nand2': 'Y', 'nor2': 'Y', 'a21o': 'X'}
LITERALS_MAX = 3


def build_recipes(kind, literals):
    """Ways to build a patch, each a list of cells of a master and
    pin=net entries. @old is the register's old D net, @new its new one,
    @nK a new net and @high the group's high tie. The condition is the AND
    of the literals."""
    recipes = []
    entries = sorted(literals, key=lambda entry: entry[1])
    for whole in (False, True):
        cells = []

        def gate(master, **pins):
            net = f"@n{len(cells) + 1}"
            cells.append([master] + [f"{pin}={value}" for pin, value in pins.items()] + [f"{OUTPUT_PIN[master]}={net}"])
            return net

        def literal(entry):
            net, polarity = entry
            return net if polarity == '+' else gate('inv', A=net)

        def conjunction(items):
            if len(items) == 1:
                return literal(items[0])
            if len(items) == 2 and items[0][1] == items[1][1] == '-':
                return gate('nor2', A=items[0][0], B=items[1][0])
            if len(items) == 2 and items[1][1] == '-':
                return gate('nor2', A=gate('inv', A=items[0][0]), B=items[1][0])
            return gate('inv', A=gate('nand2', A=literal(items[0]), B=conjunction(items[1:])))

        # Either the first literal stands apart from the rest, or the whole
        # condition is built first
        if kind == 'set':
            if whole or len(entries) == 1:
                first, rest = conjunction(entries), '@high'
            else:
                first, rest = literal(entries[0]), conjunction(entries[1:])
            gate('a21o', A1=first, A2=rest, B1='@old')
        else:
            if whole:
                negated = gate('inv', A=conjunction(entries))
            elif len(entries) == 1:
                negated = entries[0][0] if entries[0][1] == '-' else gate('inv', A=entries[0][0])
            else:
                negated = gate('nand2', A=literal(entries[0]), B=conjunction(entries[1:]))
            gate('inv', A=gate('nand2', A='@old', B=negated))
        cells[-1][-1] = cells[-1][-1].split('=')[0] + '=@new'
        recipes.append(cells)
    return recipes


def share_cells(index, cells, made):
    """Cells of a change that an earlier change already made, with the same
    master on the same inputs, are left out, and their output net is the
    earlier one's (@I.nK). The last cell, which drives the new D net, is
    always the change's own."""
    def qualified(net):
        return f"@{index}.{net[1:]}" if re.fullmatch(r'@n\d+', net) else net

    rename = {}
    kept = []
    for position, cell in enumerate(cells):
        master = cell[0]
        output_pin = OUTPUT_PIN[master]
        inputs = []
        for entry in cell[1:]:
            pin, net = entry.split('=', 1)
            if pin == output_pin:
                own = net
            else:
                inputs.append((pin, rename.get(net, net)))
        key = (master, tuple(sorted((pin, qualified(net)) for pin, net in inputs)))
        if position < len(cells) - 1 and key in made and all(net != '@old' for _, net in inputs):
            rename[own] = made[key]
            continue
        if own.startswith('@n'):
            made.setdefault(key, qualified(own))
        kept.append([master] + [f"{pin}={net}" for pin, net in inputs] + [f"{output_pin}={own}"])
    return kept


def recipe_fits(cells):
    counts = {}
    for cell in cells:
        counts[cell[0]] = counts.get(cell[0], 0) + 1
    return all(counts[master] <= GROUP_CELLS.get(master, 0) for master in counts)


UPPER = re.compile(r'\b(Metal[4-9]|TopMetal\d|Via[3-9]\w*|TopVia\d\w*)\b')


def upper_nets(path):
    """Nets of a DEF whose wiring reaches Metal4 or above."""
    nets = set()
    inside = False
    current = None
    with open(path) as channel:
        for line in channel:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            stripped = line.lstrip()
            if stripped.startswith('- '):
                current = stripped.split()[1].replace('\\', '')
            if current is not None and UPPER.search(line):
                nets.add(current)
    if not inside:
        fail(f"{path} has no NETS section")
    return nets


def reads(cells):
    """Pins of existing nets that a patch's cells read, by net."""
    counts = {}
    for cell in cells:
        for entry in cell[1:]:
            pin, net = entry.split('=', 1)
            if pin != OUTPUT_PIN[cell[0]] and not net.startswith('@'):
                counts[net] = counts.get(net, 0) + 1
    return counts


def find_condition(layout, diagrams, register, old_d, condition, kind, upper, most, index, made, added, fanout,
                   shared=frozenset()):
    """Literals, at most three nets of the D pin's fan-in, or of an earlier
    change's condition, in either polarity, whose AND is the condition. A net whose driver would exceed
    the Liberty fanout limit with the patch's loads is left out. Rerouting a
    net wired above Metal3 would change those masks, so the patch with the
    fewest such nets is taken, then the fewest cells that one spare group
    can hold, then the smallest support. The old D net and nets that read
    the register itself are left out."""
    own = diagrams.order.get(f"{register}/state")
    factors = []
    for net in sorted(layout.cone(old_d) | shared):
        if net == old_d or layout.source(net) in (0, 1):
            continue
        function = layout.function(net)
        support = diagrams.support(function)
        if own is not None and own in support:
            continue
        if diagrams.conjoin(condition, diagrams.negate(function)) == 0:
            factors.append((net, '+', function, len(support)))
        elif diagrams.conjoin(condition, function) == 0:
            factors.append((net, '-', diagrams.negate(function), len(support)))
    best = None
    for count in range(1, most + 1):
        found = []
        for group in itertools.combinations(factors, count):
            value = 1
            for entry in group:
                value = diagrams.conjoin(value, entry[2])
            if value != condition:
                continue
            literals = [(entry[0], entry[1]) for entry in group]
            for way, recipe in enumerate(build_recipes(kind, literals)):
                cells = share_cells(index, recipe, dict(made))
                if not recipe_fits(cells):
                    continue
                loads = reads(cells)
                if any(layout.loads.get(net, 0) + added.get(net, 0) + count > fanout for net, count in loads.items()):
                    continue
                high = sum(1 for net, _ in literals if net in upper)
                found.append((high, len(cells), sum(entry[3] for entry in group), literals, way, recipe, cells))
        if found:
            candidate = min(found, key=lambda entry: entry[:5])
            if best is None or candidate[:2] < best[:2]:
                best = candidate
            if best[0] == 0:
                break
    return (best[3], best[5], best[6]) if best else (None, None, None)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='generic netlist of the base revision')
    parser.add_argument('--new', required=True, help='generic netlist of the new revision')
    parser.add_argument('--layout', required=True, help='netlist of the base layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--def', dest='def_file', help="the base layout's DEF, to prefer nets on Metal3 and below")
    parser.add_argument('--max-literals', type=int, default=LITERALS_MAX, choices=range(1, LITERALS_MAX + 1))
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    upper = upper_nets(arguments.def_file) if arguments.def_file else set()


    library = read_liberty(arguments.liberty)
    fanout = max_fanout(arguments.liberty[0])
    diagrams = Diagrams()
    old = Netlist(arguments.old, library, diagrams)
    new = Netlist(arguments.new, library, diagrams)
    layout = Netlist(arguments.layout, library, diagrams)

    old_registers = old.registers()
    new_registers = new.registers()
    if set(old_registers) != set(new_registers):
        only = sorted(set(old_registers) ^ set(new_registers))
        fail(f"{len(only)} registers are in one revision only: {only[:10]}")
    layout_registers = layout.registers()

    # Points compared: every register's D pin and every output port
    points = [(f"register {name}", old_registers[name]['D'], new_registers[name]['D'], name)
              for name in sorted(old_registers)]
    if sorted(old.outputs) != sorted(new.outputs):
        fail("the two revisions have different output ports")
    points += [(f"output {port}", port, port, None) for port in sorted(old.outputs)]

    old_shape = old.shapes()
    new_shape = new.shapes()
    alike = 0
    changes = []
    for label, old_net, new_net, register in points:
        if old_shape(old_net) == new_shape(new_net):
            alike += 1
            continue
        before = old.function(old_net)
        after = new.function(new_net)
        if before == after:
            continue
        if register is None:
            fail(f"{label} changes combinationally, which no register patch covers")
        condition = diagrams.exclusive(before, after)
        if diagrams.conjoin(condition, before) == 0:
            kind = 'set'
        elif diagrams.conjoin(condition, before) == condition:
            kind = 'clear'
        else:
            fail(f"{label}: the next state changes in both directions")
        if old.inverted(register):
            kind = {'set': 'clear', 'clear': 'set'}[kind]
            before = diagrams.negate(before)
        changes.append((register, kind, condition, before))
    compared = len(points) - alike
    print(f"eco_patch: {len(points)} points, {alike} built alike, {compared} compared exactly, {len(changes)} changed")
    if not changes:
        fail("the two revisions have the same next states")

    lines = [
        "# Generated by scripts/eco_patch.py; do not edit",
        f"# old {arguments.old}",
        f"# new {arguments.new}",
        f"# layout {arguments.layout}",
        f"# points {len(points)}, built alike {alike}, compared exactly {compared}",
    ]
    made = {}
    added = {}
    shared = set()
    for index, (register, kind, condition, before) in enumerate(changes, start=1):
        if register not in layout_registers:
            fail(f"{register} is not a register of the layout netlist")
        old_d = layout_registers[register]['D']
        if layout.function(old_d) != before:
            fail(f"{register}: the layout's D function differs from the base revision's")
        nets, recipe, cells = find_condition(layout, diagrams, register, old_d, condition, kind, upper, arguments.max_literals,
                                     index, made, added, fanout, frozenset(shared))
        if nets is None:
            fail(f"{register}: no AND of up to {arguments.max_literals} nets in the D pin's fan-in is the "
                 f"condition within the fanout limit of {fanout}")
        for net, count in reads(cells).items():
            added[net] = added.get(net, 0) + count
        shared.update(net for net, _ in nets)
        support = sorted(key for key, level in diagrams.order.items() if level in diagrams.support(condition))
        lines.append(f"change {index} {odb_name(register)} D {kind} old {odb_name(old_d)}")
        lines.append(f"condition {index} " + ' '.join(f"{polarity}{odb_name(net)}" for net, polarity in nets)
                     + f" above_metal3 {sum(1 for net, _ in nets if net in upper)}")
        lines.append(f"support {index} " + ' '.join(support))
        share_cells(index, recipe, made)
        for cell in cells:
            cell = [cell[0]] + [f"{entry.split('=')[0]}={odb_name(entry.split('=', 1)[1])}" for entry in cell[1:]]
            lines.append(f"cell {index} " + ' '.join(cell))
    with open(arguments.out, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[5:]))
    print(f"ECO PATCH: {len(changes)} registers")


if __name__ == '__main__':
    main()
