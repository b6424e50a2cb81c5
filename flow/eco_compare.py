#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : end points whose function differs between two netlists
# ============================================================================
"""Usage: eco_compare.py [--work DIR] [--abc PROGRAM] [--conflicts N] [--cut DIR]
                      [--omit END]... NETLIST_A NETLIST_B LIST LIBERTY...

Writes LIST with one line "new|changed|removed END" for each end point that
is not proved equal, where END is INSTANCE/PIN or an output port. A point
that the solver leaves undecided is listed as changed and named in the log.
Exit 1 when netlist B drops end points, 2 when the proof cannot run.
"""
import argparse
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"eco_compare: ERROR {message}")
    sys.exit(2)


def read_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as file:
            return file.read()
    with open(path) as file:
        return file.read()


# ---------------------------------------------------------------- Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = set()
        self.stateful = False

    def combinational(self):
        return not self.stateful and bool(self.outputs) and all(self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).split("\n"):
            match = re.match(r'\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', line)
            if match:
                cell = cells[match.group(1)] = Cell(match.group(1))
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) \
                    or "clock_gating_integrated_cell" in line:
                cell.stateful = True
            elif (match := re.match(r'\s*(pin|bus)\s*\(\s*"?([^\s")]+)"?\s*\)', line)):
                pin = match.group(2)
                if match.group(1) == "bus":
                    cell.buses.add(pin)
            elif pin and (match := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                if match.group(1) == "input":
                    cell.inputs.append(pin)
                elif match.group(1) in ("output", "inout"):
                    cell.outputs.setdefault(pin, None)
            elif pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                if re.search(r"\bIQN?\b", match.group(1)):
                    cell.stateful = True
                else:
                    cell.outputs[pin] = parse_function(match.group(1))
    return cells


# A Liberty function as a tree: ("pin", name), ("const", 0|1), ("not", x),
# ("and"|"or"|"xor", x, y). Inversion binds first, then xor, and, or.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = any_or()
            if take() != ")":
                raise ValueError(text)
            result = node
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def any_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def any_and():
        node = any_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, any_xor())
        return node

    def any_or():
        node = any_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, any_and())
        return node

    tree = any_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


# ---------------------------------------------------------------- netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.read(read_text(path), cells)

    def bits(self, tokens):
        """Net names of a connection, most significant bit first."""
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                width, base, digits = re.match(r"(\d+)'([bhdoBHDO])(.+)", token).groups()
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
                result += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]
                continue
            name = token[1:] if token.startswith("\\") else token
            if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
                close = tokens.index("]", index)
                select = "".join(tokens[index + 1:close])
                index = close + 1
                if ":" in select:
                    high, low = (int(part) for part in select.split(":"))
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(f"{name}[{int(select)}]")
            elif name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(name)
        return result

    def read(self, text, cells):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            fail(f"{self.path} is not a flat netlist of one module")
        self.module = re.search(r"\bmodule\s+(\\\S+|\w+)", text).group(1)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                bounds = None
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    high, low = (int(part) for part in "".join(rest[1:close]).split(":"))
                    bounds = (high, low)
                    rest = rest[close + 1:]
                for token in rest:
                    if token == ",":
                        continue
                    name = token[1:] if token.startswith("\\") else token
                    if bounds:
                        self.ranges[name] = bounds
                    if keyword in ("input", "output"):
                        self.ports.append((keyword, name, bounds))
                        bits = self.bits([token])
                        (self.inputs if keyword == "input" else self.outputs).extend(bits)
                    elif keyword == "inout":
                        fail(f"{self.path}: inout port {name}")
            elif keyword == "assign":
                equal = tokens.index("=")
                targets = self.bits(tokens[1:equal])
                sources = self.bits(tokens[equal + 1:])
                if len(targets) != len(sources):
                    fail(f"{self.path}: assign of unequal widths: {statement.strip()}")
                for target, source in zip(targets, sources):
                    self.add_assign(target, source)
            else:
                master = keyword
                name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
                if master not in cells:
                    if "." not in tokens:
                        continue
                    fail(f"{self.path}: cell {master} of {name} is in no library")
                cell = cells[master]
                connections = {}
                index = 3
                while index < len(tokens):
                    if tokens[index] != ".":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while depth > 0 or tokens[end] != ")":
                        depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                        end += 1
                    bits = self.bits(tokens[start:end])
                    if len(bits) == 1 and pin not in cell.buses:
                        connections[pin] = bits[0]
                    else:
                        for offset, net in enumerate(reversed(bits)):
                            connections[f"{pin}[{offset}]"] = net
                    index = end + 1
                self.instances[name] = (cell, connections)
                for pin, net in connections.items():
                    if pin.split("[")[0] in cell.outputs:
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)

    def add_assign(self, target, source):
        name = f"assign:{target}"
        if target in self.driver:
            fail(f"{self.path}: net {target} has two drivers")
        self.instances[name] = ("assign", {"A": source, "Y": target})
        self.driver[target] = (name, "Y")

    def end_points(self):
        """Input pins of registers, clock gates and macros, and output ports."""
        ends = {}
        for name, (cell, connections) in self.instances.items():
            if cell == "assign" or cell.combinational():
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] not in cell.outputs:
                    ends[f"{name}/{pin}"] = net
        for port in self.outputs:
            ends[port] = port
        return ends


# ---------------------------------------------------------------- cut netlists
def verilog_name(netlist, net):
    if net in ("1'b0", "1'b1") or re.fullmatch(r"eco_(cut|free)_\d+", net):
        return net
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and any(name == match.group(1) and bounds for _, name, bounds in netlist.ports):
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) and any(name == net for _, name, _ in netlist.ports):
        return net
    return f"\\{net} "


def write_cut(netlist, path, cut_inputs, cuts, frees, drop):
    """The netlist with each listed end point fed by an input of its own,
    and instances without partner replaced by inputs at their outputs."""
    rename = {}
    assigns = []
    for end, input_name in cuts.items():
        if "/" not in end:
            rename[end] = f"eco_held:{end}"
            assigns.append((end, input_name))
    for name in drop:
        cell, connections = netlist.instances[name]
        for pin, net in connections.items():
            if pin.split("[")[0] in cell.outputs:
                assigns.append((net, frees[f"{name}/{pin}"]))
    lines = [f"module {netlist.module} ({', '.join([name for _, name, _ in netlist.ports] + cut_inputs)});"]
    for direction, name, bounds in netlist.ports:
        lines.append(f"  {direction} {f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''}{name};")
    for name in cut_inputs:
        lines.append(f"  input {name};")
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    nets = set()
    for name, (cell, connections) in netlist.instances.items():
        if name not in drop:
            nets.update(rename.get(net, net) for net in connections.values())
    nets.update(target for target, _ in assigns)
    for net in sorted(nets - port_bits - {"1'b0", "1'b1"}):
        if not re.fullmatch(r"eco_(cut|free)_\d+", net):
            lines.append(f"  wire {verilog_name(netlist, net)};")
    for name, (cell, connections) in netlist.instances.items():
        if name in drop:
            continue
        nets = {pin: rename.get(net, net) for pin, net in connections.items()}
        for pin in connections:
            if f"{name}/{pin}" in cuts:
                nets[pin] = cuts[f"{name}/{pin}"]
        if cell == "assign":
            lines.append(f"  assign {verilog_name(netlist, nets['Y'])} = {verilog_name(netlist, nets['A'])};")
            continue
        buses = {}
        for pin, net in nets.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match and match.group(1) in cell.buses:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                buses[pin] = net
        pins = []
        for pin, net in buses.items():
            if isinstance(net, dict):
                bits = [verilog_name(netlist, net.get(bit, "1'b0")) for bit in reversed(range(max(net) + 1))]
                pins.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                pins.append(f".{pin}({verilog_name(netlist, net)})")
        lines.append(f"  {cell.name} \\{name}  ({', '.join(pins)});")
    for target, source in assigns:
        lines.append(f"  assign {verilog_name(netlist, target)} = {verilog_name(netlist, source)};")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_cuts(netlist_a, netlist_b, added, changed, folder):
    if set(netlist_a.inputs) != set(netlist_b.inputs) or set(netlist_a.outputs) != set(netlist_b.outputs):
        fail("the ports differ, so no cut netlists are written")
    ends = sorted(set(added) | set(changed), key=natural)
    drop = sorted({end.rsplit("/", 1)[0] for end in added if "/" in end}
                  - set(netlist_a.instances))
    cuts = {end: f"eco_cut_{index}" for index, end in enumerate(ends)}
    frees = {}
    for name in drop:
        cell, connections = netlist_b.instances[name]
        for pin in connections:
            if pin.split("[")[0] in cell.outputs:
                frees[f"{name}/{pin}"] = f"eco_free_{len(frees)}"
    cut_inputs = list(cuts.values()) + list(frees.values())
    os.makedirs(folder, exist_ok=True)
    write_cut(netlist_a, os.path.join(folder, "a.v"), cut_inputs,
              {end: name for end, name in cuts.items() if end in changed}, frees, [])
    write_cut(netlist_b, os.path.join(folder, "b.v"), cut_inputs,
              {end: name for end, name in cuts.items() if not any(end.startswith(f"{d}/") for d in drop)},
              frees, drop)
    print(f"eco_compare: cut netlists in {folder}: {len(cuts)} end points cut, "
          f"{len(drop)} instances of B without partner replaced by {len(frees)} inputs")


# ---------------------------------------------------------------- AIG
class Graph:
    """And-inverter graph with structural hashing; literal 0 is false."""

    def __init__(self):
        self.inputs = {}
        self.nodes = []
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(None)
            self.inputs[key] = 2 * len(self.nodes)
        return self.inputs[key]

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * len(self.nodes)
        return self.table[key]

    def disjoin(self, left, right):
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjoin(self.conjoin(left, right ^ 1), self.conjoin(left ^ 1, right))

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        return {"and": self.conjoin, "or": self.disjoin, "xor": self.exclusive}[kind](left, right)

    def write(self, path, outputs):
        """Binary AIGER. Inputs come first, so AND nodes are renumbered."""
        order = {}
        inputs = sorted(self.inputs.values())
        for position, literal in enumerate(inputs):
            order[literal >> 1] = position + 1
        variable = len(inputs)
        ands = []
        for index, pair in enumerate(self.nodes):
            if pair is not None:
                variable += 1
                order[index + 1] = variable
                ands.append(pair)

        def renumber(literal):
            return 2 * order[literal >> 1] + (literal & 1) if literal > 1 else literal

        with open(path, "wb") as file:
            file.write(f"aig {variable} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            for literal in outputs:
                file.write(f"{renumber(literal)}\n".encode())
            data = bytearray()
            lhs = len(inputs)
            for left, right in ands:
                lhs += 1
                left, right = renumber(left), renumber(right)
                if left < right:
                    left, right = right, left
                for delta in (2 * lhs - left, left - right):
                    while delta >= 0x80:
                        data.append((delta & 0x7F) | 0x80)
                        delta >>= 7
                    data.append(delta)
            file.write(bytes(data))


def cone_literal(graph, netlist, side, net, memo, cells_used):
    """Literal of a net over ports and register, clock gate and macro outputs.
    Those carry the same name in both netlists and so share one input. An
    undriven net is an input of its own netlist alone."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = int(current[-1])
            stack.pop()
            continue
        if current not in netlist.driver:
            key = f"port:{current}" if current in netlist.inputs else f"open:{side}:{current}"
            memo[current] = graph.input(key)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell, connections = netlist.instances[name]
        if cell == "assign" or cell.combinational():
            if cell == "assign":
                inputs = {"A": connections["A"]}
                tree = ("pin", "A")
            else:
                inputs = {input_pin: net for input_pin, net in connections.items() if input_pin in cell.inputs}
                tree = cell.outputs[pin]
            waiting = [source for source in inputs.values() if source not in memo]
            if waiting:
                if current in cells_used:
                    fail(f"{netlist.path}: combinational loop through {name}")
                cells_used.add(current)
                stack.extend(waiting)
                continue
            memo[current] = graph.evaluate(tree, {input_pin: memo[source] for input_pin, source in inputs.items()})
        else:
            memo[current] = graph.input(f"pin:{name}/{pin}")
        stack.pop()
    return memo[net]


# ---------------------------------------------------------------- proof
def prove(graph, points, work, abc, conflicts):
    """Status of each point: equal, differs or undecided."""
    status = {}
    open_points = []
    for end, literal in points:
        if literal == 0:
            status[end] = "equal"
        else:
            open_points.append((end, literal))
    if not open_points:
        return status
    miter = os.path.join(work, "miter.aig")
    result = os.path.join(work, "miter_status.txt")
    if os.path.exists(result):
        os.remove(result)
    graph.write(miter, [literal for _, literal in open_points])
    command = f"&r {miter}; &ps; &fraig -x -C {conflicts} -F {result}"
    for position, line in enumerate(run_abc(abc, command, result, len(open_points), work, "abc.log")):
        status[open_points[position][0]] = verdict(line, result)

    # The sweep leaves a few points open that a plain SAT call on their cone
    # alone decides at once.
    for position, (end, _) in enumerate(open_points):
        if status[end] != "undecided":
            continue
        log_name = f"abc_point_{position}.log"
        run_abc(abc, f"&r {miter}; &cone -O {position}; &put; dsat -C {10 * conflicts}", None, 0, work, log_name)
        with open(os.path.join(work, log_name)) as log:
            answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE)\b", log.read(), re.M)
        if answers == ["SATISFIABLE"]:
            status[end] = "differs"
        elif answers == ["UNSATISFIABLE"]:
            status[end] = "equal"
    return status


def run_abc(abc, command, result, count, work, log_name):
    if result and os.path.exists(result):
        os.remove(result)
    run = subprocess.run([abc, "-c", command], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(work, log_name), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the SAT sweep did not finish (exit {run.returncode}), see {work}/{log_name}")
    return read_status(result, count) if result else []


def read_status(result, count):
    if not os.path.exists(result):
        fail(f"the SAT sweep wrote no {result}")
    lines = [line.rstrip("\n") for line in open(result) if line.strip()]
    if len(lines) != count:
        fail(f"the SAT sweep reported {len(lines)} of {count} points in {result}")
    for position, line in enumerate(lines):
        if int(line.split()[0]) != position:
            fail(f"unexpected line in {result}: {line}")
    return lines


def verdict(line, result):
    """A line is the index alone for a proof, the index and a pattern for a
    difference, and the index and a dash for no answer."""
    fields = line.split()
    if len(fields) == 1:
        return "equal"
    if fields[1] == "-":
        return "undecided"
    if re.fullmatch(r"[01]+", fields[1]):
        return "differs"
    fail(f"unexpected line in {result}: {line}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", help="folder of the miter and the solver log (default: beside LIST)")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--cut", help="folder for copies of both netlists with the listed end points cut")
    parser.add_argument("--omit", action="append", default=[],
                        help="leave this end point off the list, as a compare that missed it would")
    parser.add_argument("netlist_a")
    parser.add_argument("netlist_b")
    parser.add_argument("list_file")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    work = arguments.work or os.path.dirname(os.path.abspath(arguments.list_file))
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # netlists
    try:
        cells = read_liberty(arguments.liberty)
    except ValueError as error:
        fail(f"Liberty function not understood: {error}")
    netlist_a = Netlist(arguments.netlist_a, cells)
    netlist_b = Netlist(arguments.netlist_b, cells)
    for name_b, name_a in pair_by_stem(netlist_a, netlist_b):
        print(f"eco_compare: {name_b} of B paired with {name_a} of A by the name before its synthesis suffix")
    ends_a = netlist_a.end_points()
    ends_b = netlist_b.end_points()
    print(f"eco_compare: {len(ends_a)} end points in A, {len(ends_b)} in B ({time.time() - start:.1f} s)")

    # cones and miter
    graph = Graph()
    memo_a, memo_b = {}, {}
    points = []
    for end in sorted(set(ends_a) & set(ends_b)):
        literal_a = cone_literal(graph, netlist_a, "a", ends_a[end], memo_a, set())
        literal_b = cone_literal(graph, netlist_b, "b", ends_b[end], memo_b, set())
        points.append((end, graph.exclusive(literal_a, literal_b)))
    opens = sorted(key for key in graph.inputs if key.startswith("open:"))
    trivial = sum(1 for _, literal in points if literal == 0)
    print(f"eco_compare: {len(points)} common end points, {trivial} alike in structure, "
          f"{len(graph.inputs)} inputs, {len(graph.table)} AND nodes, {len(opens)} undriven nets "
          f"({time.time() - start:.1f} s)")
    for key in opens:
        print(f"eco_compare: undriven net {key[5:]}")

    # proof
    status = prove(graph, points, work, arguments.abc, arguments.conflicts)

    # A register, clock gate or macro that changed its kind (another edge,
    # say) changes at every input pin, whatever their functions.
    for end in status:
        if "/" in end:
            name = end.rsplit("/", 1)[0]
            kind_a = cell_kind(netlist_a.instances[name][0])
            kind_b = cell_kind(netlist_b.instances[name][0])
            if kind_a != kind_b:
                status[end] = "differs"
                print(f"eco_compare: {name} is a {kind_a} in A and a {kind_b} in B")
    undecided = sorted(end for end, verdict in status.items() if verdict == "undecided")
    changed = sorted(end for end, verdict in status.items() if verdict != "equal")
    for end in arguments.omit:
        if end not in changed:
            fail(f"{end} is not a changed end point, so it cannot be left out")
        changed.remove(end)
        print(f"eco_compare: {end} left off the list on request")
    added = sorted(set(ends_b) - set(ends_a))
    removed = sorted(set(ends_a) - set(ends_b))

    # list
    with open(arguments.list_file, "w") as file:
        for kind, ends in (("new", added), ("changed", changed), ("removed", removed)):
            for end in sorted(ends, key=natural):
                file.write(f"{kind} {end}\n")
                print(f"eco_compare: {kind} {end}")
    for end in undecided:
        print(f"eco_compare: undecided {end}, listed as changed")
    print(f"eco_compare: {len(added)} end points new, {len(changed)} changed "
          f"({len(changed) - len(undecided)} proved different, {len(undecided)} undecided), "
          f"{len(removed)} removed, {sum(verdict == 'equal' for verdict in status.values())} proved equal "
          f"({time.time() - start:.1f} s)")
    if arguments.cut:
        write_cuts(netlist_a, netlist_b, added, changed, arguments.cut)
    if removed:
        print("eco_compare: revision B drops end points, which the ECO stage does not remove")
        sys.exit(1)


def sequential_names(netlist):
    return {name for name, (cell, _) in netlist.instances.items()
            if cell != "assign" and not cell.combinational()}


def pair_by_stem(netlist_a, netlist_b):
    """Synthesis names a register after its kind of reset or enable, so a
    register whose reset value changed comes out under another suffix. Such
    a register of B takes the name of A's register with the same name
    before the dollar sign, where each side has exactly one."""
    only_a = sequential_names(netlist_a) - sequential_names(netlist_b)
    only_b = sequential_names(netlist_b) - sequential_names(netlist_a)
    stems_a, stems_b = {}, {}
    for name in only_a:
        stems_a.setdefault(name.split("$")[0], []).append(name)
    for name in only_b:
        stems_b.setdefault(name.split("$")[0], []).append(name)
    pairs = []
    for stem, names in sorted(stems_b.items()):
        if "$" in names[0] and len(names) == 1 and len(stems_a.get(stem, [])) == 1:
            pairs.append((names[0], stems_a[stem][0]))
    for old, new in pairs:
        netlist_b.instances[new] = netlist_b.instances.pop(old)
        for net, (instance, pin) in list(netlist_b.driver.items()):
            if instance == old:
                netlist_b.driver[net] = (new, pin)
    return pairs


def cell_kind(cell):
    """A cell's function without its size and threshold voltage."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", cell.name)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
