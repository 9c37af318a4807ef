#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_diff.py  Functional diff of a resynthesized netlist against the routed one
# ------------------------------------------------------------------------------
"""Usage: eco_diff.py NEW.v ROUTED.v --liberty LIB --work DIR --out DIFF

Registers, clock gates, SRAMs, pads and ports are matched by name; every
other net is matched by function. Both netlists go into one and-inverter
graph over the shared registers and ports, and ABC's fraiging proves which
nets are equal. A register, clock gate, SRAM, pad or output port whose input
is no longer driven by an equal net has changed: its new cone is copied down
to the first nets that the routed netlist already has, and the routed gates
that then drive nothing are dead.
"""

import argparse
import collections
import fnmatch
import hashlib
import re
import sys

import os
import subprocess

CUT_LIMIT = 16
SUPPORT_LIMIT = 18
CONE_LIMIT = 400
CANDIDATE_LIMIT = 40

# ==============================================================================
# Liberty
# ==============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                depth = 1
                position = pin.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, position)
                    depth += 1 if brace.group(0) == "{" else -1
                    position = brace.end()
                pin_body = body[pin.end():position]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction in ("output", "inout"):
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            if any(function is None or re.search(r"\b(IQ|IQN|int_\w+)\b", function or "")
                   for function in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


# ==============================================================================
# Netlist
# ==============================================================================


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = split_statements(text)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    raise ValueError("%s: assign statements are not read: %s" % (path, statement[:80]))
                continue
            if keyword in ("input", "output", "inout"):
                for name in port_names(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("%s: unread statement: %s" % (path, statement[:80]))
            master, name, body = match.groups()
            name = unescape(name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", body):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    bits = [unescape(part) for part in split_concatenation(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin.group(1), index)] = bit
                elif net:
                    pins[pin.group(1)] = unescape(net)
            if master not in cells:
                cells[master] = black_box(master, pins)
            elif getattr(cells[master], "black", False):
                extend_black_box(cells[master], pins)
            instance = Instance(name, cells[master], pins)
            self.instances[name] = instance
            for pin, net in pins.items():
                if pin in instance.master.outputs:
                    if net in self.driver:
                        raise ValueError("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.inputs:
            self.driver[name] = ("", name)
        for name in self.outputs:
            self.loads[name].append(("", name))


def split_concatenation(text):
    parts = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        parts.append(part)
    return parts


def black_box(master, pins):
    """SRAMs and pads: outputs by name, everything else an input."""
    if master.startswith("RM_IHPSG13_"):
        is_output = lambda pin: "DOUT" in pin
    elif master.startswith("sg13g2_IOPad"):
        is_output = lambda pin: pin == "p2c"
    else:
        raise ValueError("no Liberty cell %s" % master)
    cell = Cell(master)
    cell.sequential = True
    cell.black = True
    cell.is_output = is_output
    extend_black_box(cell, pins)
    return cell


def extend_black_box(cell, pins):
    for pin in pins:
        if cell.name.startswith("sg13g2_IOPad") and pin == "pad":
            continue
        if cell.is_output(pin):
            cell.outputs[pin] = None
        elif pin not in cell.inputs:
            cell.inputs.append(pin)


def split_statements(text):
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    return statements


def port_names(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    names = []
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        step = -1 if high >= low else 1
        for part in rest.split(","):
            part = unescape(part.strip())
            names += ["%s[%d]" % (part, bit) for bit in range(high, low + step, step)]
    else:
        names = [unescape(part.strip()) for part in text.split(",")]
    return names


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name



# ==============================================================================
# And-inverter graph
# ==============================================================================


class Graph:
    """One and-inverter graph of both netlists over their shared variables."""

    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.hash = {}

    def variable(self, label):
        if label not in self.inputs:
            if self.ands:
                raise ValueError("variables must come before gates")
            self.inputs[label] = 2 * (len(self.inputs) + 1)
        return self.inputs[label]

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0:
            return 0
        if first == 1:
            return second
        if first == second:
            return first
        if first ^ 1 == second:
            return 0
        key = (first, second)
        if key not in self.hash:
            self.hash[key] = 2 * (len(self.inputs) + len(self.ands) + 1)
            self.ands.append((self.hash[key], second, first))
        return self.hash[key]

    def disjunction(self, first, second):
        return self.conjunction(first ^ 1, second ^ 1) ^ 1

    def exclusive(self, first, second):
        return self.disjunction(self.conjunction(first, second ^ 1), self.conjunction(first ^ 1, second))

    def write(self, path, outputs):
        """Binary AIGER: variables, then gates in order, then the outputs."""
        count = len(self.inputs) + len(self.ands)
        with open(path, "wb") as stream:
            stream.write(("aig %d %d 0 %d %d\n" % (count, len(self.inputs), len(outputs), len(self.ands))).encode())
            for literal in outputs:
                stream.write(("%d\n" % literal).encode())
            for result, second, first in self.ands:
                for delta in (result - second, second - first):
                    while delta >= 0x80:
                        stream.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    stream.write(bytes([delta]))


def read_outputs(path):
    with open(path, "rb") as stream:
        header = stream.readline().split()
        outputs = int(header[4])
        latches = int(header[3])
        for _ in range(latches):
            stream.readline()
        return [int(stream.readline().split()[0]) for _ in range(outputs)]


def parse_function(text, inputs):
    """Liberty function as a nested tuple: ('var', pin), ('not', x), ('and'|'or'|'xor', x, y), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
            return postfix(value)
        if token in ("0", "1"):
            return ("const", int(token))
        if token not in inputs:
            raise ValueError("unknown pin %s in %s" % (token, text))
        return postfix(("var", token))

    def postfix(value):
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = ("xor", value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError("unread rest of function %s" % text)
    return result


def build(graph, tree, literals):
    kind = tree[0]
    if kind == "var":
        return literals[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return build(graph, tree[1], literals) ^ 1
    first = build(graph, tree[1], literals)
    second = build(graph, tree[2], literals)
    if kind == "and":
        return graph.conjunction(first, second)
    if kind == "or":
        return graph.disjunction(first, second)
    return graph.exclusive(first, second)


# ==============================================================================
# Netlist logic
# ==============================================================================


class Logic:
    """The boundary variables and the gates of one netlist, in order."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.variables = {}
        for net, (name, pin) in netlist.driver.items():
            if name == "":
                self.variables[net] = "port:" + pin
                continue
            instance = netlist.instances[name]
            if instance.master.sequential or instance.master.outputs[pin] is None:
                self.variables[net] = "pin:%s/%s" % (name, pin)
        self.order = self.sort()

    def inputs_of(self, net):
        name, pin = self.netlist.driver[net]
        if name == "":
            return []
        instance = self.netlist.instances[name]
        return [instance.pins[input_pin] for input_pin in instance.master.inputs if input_pin in instance.pins]

    def sort(self):
        state = {}
        order = []
        for net in sorted(self.netlist.driver):
            if net in self.variables or net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    raise ValueError("combinational loop through %s" % current)
                state[current] = 1
                stack.append((current, True))
                for source in self.inputs_of(current):
                    if source not in self.variables and source in self.netlist.driver and state.get(source) != 2:
                        stack.append((source, False))
        return order

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        return None

    def literals(self, graph, trees):
        literal = {}
        for net, label in self.variables.items():
            literal[net] = graph.inputs[label]
        for net in self.order:
            name, pin = self.netlist.driver[net]
            instance = self.netlist.instances[name]
            pins = {}
            for input_pin in instance.master.inputs:
                source = instance.pins.get(input_pin)
                if source is None or self.constant(source) is not None:
                    pins[input_pin] = self.constant(source) or 0
                else:
                    # An undriven net reads 0, as the sign-off equivalence check takes it.
                    pins[input_pin] = literal.get(source, 0)
            key = (instance.master.name, pin)
            if key not in trees:
                trees[key] = parse_function(instance.master.outputs[pin], instance.master.inputs)
            literal[net] = build(graph, trees[key], pins)
        return literal


def prove_classes(new, routed, work, abc):
    """Literal of every net of both netlists after fraiging: equal literals are equal functions."""
    graph = Graph()
    for label in sorted(set(new.variables.values()) | set(routed.variables.values())):
        graph.variable(label)
    trees = {}
    new_literal = new.literals(graph, trees)
    routed_literal = routed.literals(graph, trees)
    new_nets = sorted(new_literal)
    routed_nets = sorted(routed_literal)
    outputs = [new_literal[net] for net in new_nets] + [routed_literal[net] for net in routed_nets]
    before = os.path.join(work, "both.aig")
    after = os.path.join(work, "both_fraig.aig")
    graph.write(before, outputs)
    log = os.path.join(work, "fraig.log")
    with open(log, "w") as stream:
        status = subprocess.call([abc, "-c", "read_aiger %s; print_stats; fraig; print_stats; write_aiger %s"
                                  % (before, after)], stdout=stream, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(after):
        raise SystemExit("eco_diff: fraiging failed, see %s" % log)
    proved = read_outputs(after)
    if len(proved) != len(outputs):
        raise SystemExit("eco_diff: the fraiged graph has %d outputs, not %d" % (len(proved), len(outputs)))
    new_class = dict(zip(new_nets, proved[:len(new_nets)]))
    routed_class = dict(zip(routed_nets, proved[len(new_nets):]))
    return new_class, routed_class, len(graph.ands)


class Matcher:
    def __init__(self, new, routed, new_class, routed_class, max_fanout):
        self.max_fanout = max_fanout
        self.new = new
        self.routed = routed
        self.image = {}
        self.stats = collections.Counter()
        members = collections.defaultdict(list)
        rank = {net: index for index, net in enumerate(list(routed.variables) + routed.order)}
        for net, literal in routed_class.items():
            members[literal].append(net)
        for literal in members:
            # A net that a logic gate drives first, then the earliest in order
            members[literal].sort(key=lambda net: (self.buffered(net), rank.get(net, 0)))
        for net, literal in new_class.items():
            if literal in members:
                self.image[net] = members[literal][0]
                self.stats["matched"] += 1
            else:
                self.stats["no match"] += 1
        self.routed_class = routed_class
        self.new_class = new_class
        self.members = members
        # Antenna diodes do not count as fanout.
        self.fanout = collections.Counter()
        for net, pins in routed.netlist.loads.items():
            self.fanout[net] = sum(1 for name, pin in pins
                                   if not name or routed.netlist.instances[name].master.name != "sg13g2_antennanp")

    def take(self, net):
        """The routed net equal to net that can take one more load, preferring the first."""
        candidates = self.members[self.new_class[net]]
        chosen = next((member for member in candidates if self.fanout[member] < self.max_fanout), candidates[0])
        self.fanout[chosen] += 1
        if chosen != self.image[net]:
            self.stats["taken from a copy for fanout"] += 1
        return chosen

    def buffered(self, net):
        name, pin = self.routed.netlist.driver.get(net, ("", ""))
        if name == "":
            return 0
        master = self.routed.netlist.instances[name].master.name
        return 1 if re.match(r"sg13g2_(buf|dlygate)", master) else 0

    def same(self, new_net, routed_net):
        return new_net in self.new_class and routed_net in self.routed_class \
            and self.new_class[new_net] == self.routed_class[routed_net]


# ==============================================================================
# Diff
# ==============================================================================


def endpoints(netlist):
    """Input pins of registers, clock gates, SRAMs and pads, and output ports."""
    result = {}
    for name, instance in netlist.instances.items():
        master = instance.master
        if not (master.sequential or any(function is None for function in master.outputs.values())):
            continue
        for pin in master.inputs:
            if pin in instance.pins:
                result[(name, pin)] = instance.pins[pin]
    for name in netlist.outputs:
        if name in netlist.driver:
            result[("", name)] = name
    return result


def unit_of(name):
    parts = name.split(".")
    if len(parts) >= 2 and parts[0] == "u_core":
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("new")
    parser.add_argument("routed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True, help="folder for the and-inverter graphs")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--inserted", nargs="*", default=["*/SCE", "*/SCD", "pad_scan_out*/c2p"],
                        help="endpoints of the scan that layout inserts, which are not compared")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new_netlist = Netlist(arguments.new, cells)
    routed_netlist = Netlist(arguments.routed, cells)
    new = Logic(new_netlist)
    routed = Logic(routed_netlist)
    os.makedirs(arguments.work, exist_ok=True)
    new_class, routed_class, gates = prove_classes(new, routed, arguments.work, arguments.abc)
    matcher = Matcher(new, routed, new_class, routed_class, arguments.max_fanout)

    # Changed endpoints
    new_ends = endpoints(new_netlist)
    routed_ends = endpoints(routed_netlist)
    changed = []
    inserted = lambda key: any(fnmatch.fnmatchcase("%s/%s" % key, pattern) for pattern in arguments.inserted)
    only_routed = sorted(key for key in routed_ends if key not in new_ends and not inserted(key))
    only_new = sorted(key for key in new_ends if key not in routed_ends)
    if only_new:
        raise SystemExit("eco_diff: endpoints of the new netlist that the routed one lacks: %s" % only_new[:10])
    for key, net in sorted(new_ends.items()):
        if inserted(key):
            continue
        routed_net = routed_ends[key]
        if matcher.same(net, routed_net):
            continue
        if new.constant(net) is not None and new.constant(net) == routed.constant(routed_net):
            continue
        changed.append(key)

    # Patch: new gates from each changed endpoint down to mapped nets
    added = []
    new_nets = {}
    connections = []
    serial = [0]

    def routed_net_for(net):
        if net in matcher.image:
            return matcher.take(net)
        if new.constant(net) is not None:
            return net
        if net in new_nets:
            return new_nets[net]
        name, pin = new_netlist.driver[net]
        instance = new_netlist.instances[name]
        if instance.master.sequential:
            raise SystemExit("eco_diff: the patch would need the register %s" % name)
        serial[0] += 1
        unit = unit_of(name)
        gate = "%s.eco1_gate_%d" % (unit, serial[0]) if unit != "top" else "eco1_gate_%d" % serial[0]
        net_name = "%s.eco1_net_%d" % (unit, serial[0]) if unit != "top" else "eco1_net_%d" % serial[0]
        new_nets[net] = net_name
        pins = []
        for input_pin in instance.master.inputs:
            source = instance.pins.get(input_pin, "1'b0")
            pins.append((input_pin, routed_net_for(source)))
        pins.append((pin, net_name))
        added.append((gate, instance.master.name, name, pins))
        return net_name

    for key in changed:
        target = routed_net_for(new_ends[key])
        connections.append((key, routed_ends[key], target))

    # Dead gates of the routed netlist once the endpoints are moved
    loads = collections.defaultdict(set)
    for net, pins in routed_netlist.loads.items():
        for pin in pins:
            loads[net].add(pin)
    for (name, pin), old_net, new_net in connections:
        loads[old_net].discard((name, pin))
    for gate, master, origin, pins in added:
        for pin, net in pins[:-1]:
            loads[net].add((gate, pin))
    removed = []
    removed_names = set()
    queue = collections.deque(sorted(set(old for _, old, _ in connections)))
    while queue:
        net = queue.popleft()
        if loads[net] or net not in routed_netlist.driver:
            continue
        name, pin = routed_netlist.driver[net]
        if name == "" or name in removed_names:
            continue
        instance = routed_netlist.instances[name]
        if instance.master.sequential or any(function is None for function in instance.master.outputs.values()):
            continue
        outputs = [instance.pins[output] for output in instance.master.outputs if output in instance.pins]
        if any(loads[output] for output in outputs):
            continue
        removed.append((name, instance.master.name))
        removed_names.add(name)
        for input_pin in instance.master.inputs:
            source = instance.pins.get(input_pin)
            if source is None:
                continue
            loads[source].discard((name, input_pin))
            queue.append(source)

    write_diff(arguments, matcher, changed, connections, added, removed, only_routed, new_netlist, routed_netlist)


def write_diff(arguments, matcher, changed, connections, added, removed, only_routed, new_netlist, routed_netlist):
    lines = []
    lines.append("# Generated by scripts/eco_diff.py; do not edit")
    lines.append("# new      %s (%d instances)" % (arguments.new, len(new_netlist.instances)))
    lines.append("# routed   %s (%d instances)" % (arguments.routed, len(routed_netlist.instances)))
    lines.append("# matched  %d nets of the new netlist by function, %d without a match"
                 % (matcher.stats["matched"], matcher.stats["no match"]))
    lines.append("# routed endpoints not in the new netlist, left as they are: %d" % len(only_routed))
    lines.append("# loads moved to an equal net for the fanout limit: %d" % matcher.stats["taken from a copy for fanout"])
    lines.append("")
    lines.append("# %-6s %-56s %-22s %s" % ("record", "instance or endpoint", "cell", "connections"))
    for (name, pin), old_net, new_net in connections:
        endpoint = "%s/%s" % (name, pin) if name else pin
        lines.append("connect  %-56s %-22s %s -> %s" % (endpoint, "-", old_net, new_net))
    for gate, master, origin, pins in added:
        text = " ".join("%s=%s" % (pin, net) for pin, net in pins)
        lines.append("add      %-56s %-22s %s" % (gate, master, text))
    for name, master in sorted(removed):
        lines.append("remove   %-56s %-22s" % (name, master))
    lines.append("")
    lines.append("# summary  endpoints %d  added %d  removed %d" % (len(connections), len(added), len(removed)))
    by_unit = collections.Counter()
    for gate, master, origin, pins in added:
        by_unit[(unit_of(gate), "added")] += 1
    for name, master in removed:
        by_unit[(unit_of(name), "removed")] += 1
    for unit in sorted({unit for unit, _ in by_unit}):
        lines.append("# unit     %-18s added %3d  removed %3d" % (unit, by_unit[(unit, "added")], by_unit[(unit, "removed")]))
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
