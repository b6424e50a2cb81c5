#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py : a metal-only patch written into a flat netlist, as gates
# ============================================================================
"""Apply a metal-only patch to the synthesized netlist it was written for.

    patch_netlist.py NETLIST.v PATCH.tcl CHANGED.txt NAMES.v OUT.v RENAME.txt

PATCH.tcl is the patch as the metal-only ECO stage reads it (patch_inputs,
patch_registers, patch_gates, patch_outputs). Each gate becomes one plain
library cell of its own function, each register one flip-flop, with none of
the spare-cell mapping that the layout stage makes. The result is the
reference that the routed netlist of the patched revision is proved against;
a proof of it against the patched RTL's own synthesized netlist closes the
chain.

CHANGED.txt is the compare list of the two synthesized netlists ("new
NAME/PIN", "changed NAME/PIN"). NAMES.v is the patched revision's own
synthesized netlist: new registers take their names from it, and a changed
register whose name there differs in its synthesis suffix is renamed to it,
so that the two netlists name their registers alike. RENAME.txt lists those
renames ("OLD NEW" a line) for the routed netlist. The script stops on any name it can't find
once, on a patch signal that is driven twice or never, and on a patch whose
outputs and registers are not the compare list's end points.
"""

import re
import sys

# One plain cell a function: cell, output pin, input pins in the patch's
# argument order (AOI21: !(a0 & a1 | a2); AO22: a0 & a1 | a2 & a3).
CELLS = {
    "INV":   ("INVx1_ASAP7_75t_R",   "Y", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", "Y", ["A", "B"]),
    "NOR2":  ("NOR2x1_ASAP7_75t_R",  "Y", ["A", "B"]),
    "AND2":  ("AND2x2_ASAP7_75t_R",  "Y", ["A", "B"]),
    "OR2":   ("OR2x2_ASAP7_75t_R",   "Y", ["A", "B"]),
    "AOI21": ("AOI21x1_ASAP7_75t_R", "Y", ["A1", "A2", "B"]),
    "AO22":  ("AO22x1_ASAP7_75t_R",  "Y", ["A1", "A2", "B1", "B2"]),
}
FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE = {"1": ("TIEHIx1_ASAP7_75t_R", "H"), "0": ("TIELOx1_ASAP7_75t_R", "L")}

# Where each clock of the patch's registers is found in the netlist: a port,
# or the output pin of the clock gate that makes it.
CLOCKS = {"clk": ("port", "clk"), "clk_axi": ("pin", "u_clkrst.u_axi_clock_gate.u_icg", "GCLK")}

PREFIX = "patch_"          # nets
CELL_PREFIX = "patch_cell_"  # gates


def fail(message):
    sys.exit(f"patch_netlist: {message}")


def tcl_sets(text):
    """The braced bodies of 'set NAME {...}' at the top level of a Tcl file."""
    sets = {}
    for found in re.finditer(r"^set\s+(\w+)\s+\{", text, re.M):
        depth, start = 1, found.end()
        index = start
        while depth:
            if index >= len(text):
                fail(f"unbalanced braces after set {found.group(1)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        sets[found.group(1)] = text[start:index - 1]
    return sets


def lines_of(body):
    for line in body.splitlines():
        line = line.split("#", 1)[0].replace("{", " ").replace("}", " ").split()
        if line:
            yield line


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    netlist_in, patch_file, changed_file, names_file, netlist_out, rename_out = sys.argv[1:]
    text = open(netlist_in).read()
    sets = tcl_sets(open(patch_file).read())
    for key in ("patch_inputs", "patch_registers", "patch_gates", "patch_outputs"):
        if key not in sets:
            fail(f"{patch_file} sets no {key}")

    # ------------------------------------------------------------ netlist
    instances = {}
    for found in INSTANCE.finditer(text):
        name = found.group(3).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(4))}
        instances[name] = (found.group(2), pins, found.span(4))
    if not instances:
        fail(f"no instances read from {netlist_in}")
    by_stem = {}
    for name in instances:
        by_stem.setdefault(re.sub(r"\$.*$", "", name), []).append(name)

    def instance(name):
        names = [name] if name in instances else by_stem.get(name, [])
        if len(names) != 1:
            fail(f"{name} names {len(names)} instances of {netlist_in}")
        return names[0]

    def pin_net(name, pin):
        inst = instance(name)
        pins = instances[inst][1]
        if pin not in pins or not pins[pin]:
            fail(f"{inst} has no net on pin {pin}")
        # An escaped name ends at white space.
        return pins[pin] + " " if pins[pin].startswith("\\") else pins[pin]

    # Register names of the patched revision, by stem.
    revised = {}
    for found in INSTANCE.finditer(open(names_file).read()):
        name = found.group(3).strip().lstrip("\\")
        revised.setdefault(re.sub(r"\$.*$", "", name), []).append(name)

    def revised_name(stem):
        if len(revised.get(stem, [])) != 1:
            fail(f"{stem} names {len(revised.get(stem, []))} instances of {names_file}")
        return revised[stem][0]

    # ------------------------------------------------------------ compare list
    new_names, changed_names = {}, {}
    for line in open(changed_file):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("new", "changed") or "/" not in words[1]:
            fail(f"unparsed line in {changed_file}: {line.strip()}")
        name, pin = words[1].rsplit("/", 1)
        target = new_names if words[0] == "new" else changed_names
        target.setdefault(name, set()).add(pin)

    # ------------------------------------------------------------ signals
    signals = {}          # patch signal -> Verilog net expression
    drivers = {}          # patch signal -> what drives it

    def define(signal, net, driver):
        if signal in drivers:
            fail(f"patch signal {signal} is driven by {drivers[signal]} and {driver}")
        signals[signal] = net
        drivers[signal] = driver

    for words in lines_of(sets["patch_inputs"]):
        signal, kind = words[0], words[1]
        if kind == "qn" and len(words) == 3:
            define(signal, pin_net(words[2], "QN"), f"register {words[2]}")
        elif kind == "port" and len(words) == 3:
            define(signal, words[2], f"port {words[2]}")
        elif kind == "pin" and len(words) == 4:
            define(signal, pin_net(words[2], words[3]), f"pin {words[2]}/{words[3]}")
        else:
            fail(f"unparsed patch input: {' '.join(words)}")

    def new_net(signal):
        return verilog(PREFIX + signal)

    registers = []
    for words in lines_of(sets["patch_registers"]):
        if len(words) != 4 or words[1] not in CLOCKS:
            fail(f"unparsed patch register: {' '.join(words)}")
        stem, clock, data, output = words
        names = [name for name in new_names if re.sub(r"\$.*$", "", name) == stem]
        if len(names) != 1:
            fail(f"register {stem} matches {len(names)} new end points of {changed_file}")
        define(output, new_net(output), f"register {stem}")
        registers.append((revised_name(stem), clock, data, output))

    gates = []
    for words in lines_of(sets["patch_gates"]):
        function, output, inputs = words[0], words[1], words[2:]
        if function not in CELLS or len(inputs) != len(CELLS[function][2]):
            fail(f"unparsed patch gate: {' '.join(words)}")
        define(output, new_net(output), f"gate {output}")
        gates.append((function, output, inputs))

    def net_of(signal):
        if signal in TIE:
            return new_net("tie_" + signal)
        if signal not in signals:
            fail(f"patch signal {signal} is never driven")
        return signals[signal]

    # ------------------------------------------------------------ new cells
    added, wires = [], set()
    for signal in ("0", "1"):
        if any(signal in inputs for _, _, inputs in gates):
            cell, pin = TIE[signal]
            wires.add(new_net("tie_" + signal))
            added.append(f"  {cell} {verilog(CELL_PREFIX + 'tie_' + signal)}(.{pin}({new_net('tie_' + signal)}));")
    for function, output, inputs in gates:
        cell, out_pin, in_pins = CELLS[function]
        wires.add(new_net(output))
        pins = [f".{pin}({net_of(arg)})" for pin, arg in zip(in_pins, inputs)] + [f".{out_pin}({new_net(output)})"]
        added.append(f"  {cell} {verilog(CELL_PREFIX + output)}({', '.join(pins)});")
    for name, clock, data, output in registers:
        source = CLOCKS[clock]
        clock_net = source[1] if source[0] == "port" else pin_net(source[1], source[2])
        wires.add(new_net(output))
        added.append(f"  {FLOP} {verilog(name)}(.CLK({clock_net}), .D({net_of(data)}), .QN({new_net(output)}));")

    # ------------------------------------------------------------ patched pins
    edits, renames, patched = [], [], set()
    for words in lines_of(sets["patch_outputs"]):
        if len(words) != 3:
            fail(f"unparsed patch output: {' '.join(words)}")
        signal, target, pin = words
        inst = instance(target)
        cell, pins, span = instances[inst]
        if pin not in pins:
            fail(f"{inst} has no pin {pin}")
        body = text[span[0]:span[1]]
        body, count = PIN.subn(lambda found: f".{pin}({net_of(signal)})" if found.group(1) == pin else found.group(0), body)
        edits.append((span, body))
        stem = re.sub(r"\$.*$", "", inst)
        names = [name for name in changed_names if re.sub(r"\$.*$", "", name) == stem]
        if len(names) != 1 or pin not in changed_names[names[0]]:
            fail(f"patched pin {inst}/{pin} is not a changed end point of {changed_file}")
        patched.add((names[0], pin))
        if revised_name(stem) != inst and (inst, revised_name(stem)) not in renames:
            renames.append((inst, revised_name(stem)))
    listed = {(name, pin) for name, pins in changed_names.items() for pin in pins}
    if patched != listed:
        fail(f"changed end points not patched: {sorted(listed - patched)}")
    # Each patch register is a new flop, whose clock and data pins are both
    # new end points of the compare.
    listed_new = {(re.sub(r"\$.*$", "", name), pin) for name, pins in new_names.items() for pin in pins}
    patched_new = {(re.sub(r"\$.*$", "", name), pin) for name, *_ in registers for pin in ("CLK", "D")}
    if listed_new != patched_new:
        fail(f"new end points and patch registers differ: {sorted(listed_new ^ patched_new)}")

    for span, body in sorted(edits, reverse=True):
        text = text[:span[0]] + body + text[span[1]:]
    for old, new in renames:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(verilog(old).rstrip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda found: found.group(1) + verilog(new) + found.group(2).lstrip(), text)
        if count != 1:
            fail(f"{old} renamed {count} times")
    # Nets are declared after the module's header, ahead of their first use.
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);\n", text, re.M | re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        fail(f"{netlist_in} has no module header or no endmodule")
    block = ["  // metal-only patch as plain cells, written by scripts/patch_netlist.py"] + added
    text = text[:end] + "\n".join(block) + "\n" + text[end:]
    declared = "".join(f"  wire {wire};\n" for wire in sorted(wires))
    text = text[:header.end()] + declared + text[header.end():]
    open(netlist_out, "w").write(text)
    with open(rename_out, "w") as out:
        for old, new in renames:
            out.write(f"{old} {new}\n")
    print(f"patch_netlist: {len(gates)} gates, {len(registers)} registers, {len(edits)} pins patched, "
          f"{len(renames)} registers renamed")


if __name__ == "__main__":
    main()
