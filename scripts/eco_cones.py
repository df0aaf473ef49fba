#!/usr/bin/env python3
"""Finds the logic that a functional ECO must add to a routed layout.

The base's synthesized netlist, the layout's netlist and the new netlist are simulated
from the same random values on every register, macro and clock gate output and every
input port. A register input of the new netlist whose values differ from its namesake's
has a changed cone, and the other inputs of its unit are proved unchanged by SAT. Each
changed cone is walked back from the register's pin and cut at every net whose values
equal those of a layout net (or their complement, through one inverter), each such
match proved by SAT. Only the gates above the cuts are new.

Writes a Tcl file for the layout ECO and a report with the counts.
"""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys

WIDTH = 24576

# Each block of bits draws the sources with one chance of a 1. In the last block every
# source with the same bit index takes the same values, so that fields compared for
# equality (a word count against a length) are equal in many draws.
BIASES = (0.5, 0.25, 0.75, 0.05, 0.95, "index")
RARE = 64


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|memory)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or name.startswith("fakeram")
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_text = body[pin_start:pin_start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_text)
                next_pin = re.search(r"\n\s*pin\s*\(", pin_text)
                if function and next_pin and function.start() > next_pin.start():
                    function = None
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    return names, compile(text, expression, "eval")


# NETLIST
# Both the synthesized netlists and the layout's own netlist are read: ports, and cell
# instances with their pin connections, buses given as concatenations.
def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        words = statement.strip()
        if not words:
            continue
        port = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", words)
        if port:
            direction, _, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"(wire|assign|inout)\b", words):
            if words.startswith("assign"):
                sys.exit(f"eco_cones.py: {path} has an assign statement, which this reader does not take")
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", words, re.S)
        if not head:
            sys.exit(f"eco_cones.py: unread statement in {path}: {words[:80]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", head.group(3)):
            net = pin.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = plain(net)
        instances[plain(head.group(2))] = {"cell": head.group(1), "pins": pins}
    return instances, ports


class Design:
    def __init__(self, path, cells, free=None, renames=(), spares=None, renames_optional=False):
        self.instances, self.ports = read_netlist(path)
        if spares:
            self.instances = {name: inst for name, inst in self.instances.items()
                              if not re.search(spares, name)}
        for new_name, old_name in renames:
            if renames_optional and new_name not in self.instances:
                continue
            if new_name not in self.instances or old_name in self.instances:
                sys.exit(f"eco_cones.py: cannot rename {new_name} to {old_name} in {path}")
            self.instances[old_name] = self.instances.pop(new_name)
        self.cells = cells
        self.free = re.compile(free) if free else None
        self.driver = {}
        for name, inst in self.instances.items():
            cell = cells.get(inst["cell"])
            for pin, net in inst["pins"].items():
                if cell is None or cell["pins"].get(pin) is None:
                    direction = "output" if pin.startswith("rd_out") else "input"
                else:
                    direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)

    def is_cut(self, name):
        cell = self.cells.get(self.instances[name]["cell"])
        return cell is None or cell["sequential"]

    def is_free(self, name):
        return self.free is not None and self.free.search(name) is not None


def source_key(design, net):
    if net in ("1'b0", "1'h0"):
        return "zero"
    if net in ("1'b1", "1'h1"):
        return "one"
    if net in design.ports and design.ports[net] == "input":
        return f"port:{net}"
    if net not in design.driver:
        return f"undriven:{net}"
    name, pin = design.driver[net]
    if design.is_cut(name):
        return f"cut:{name}:{pin}"
    if design.is_free(name):
        # A pattern with a group keys the source by it, so that a revision bit's tie in one
        # netlist and its namesake of another name in the other draw the same values.
        found = design.free.search(name)
        if found.groups():
            return f"free:{found.group(1)}"
        return f"free:{name}:{pin}"
    return None


def simulate(design, sources):
    mask = (1 << WIDTH) - 1
    values = {}
    state = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = source_key(design, top)
            if key is not None:
                if key == "zero":
                    values[top] = 0
                elif key == "one":
                    values[top] = mask
                else:
                    values[top] = sources(key)
                stack.pop()
                continue
            name, pin = design.driver[top]
            inst = design.instances[name]
            cell = design.cells[inst["cell"]]
            names, code = cell["compiled"][pin]
            missing = [inst["pins"][n] for n in names if inst["pins"][n] not in values]
            if missing:
                if state.get(top) == "open":
                    sys.exit(f"eco_cones.py: combinational loop at {top}")
                state[top] = "open"
                stack.extend(missing)
                continue
            scope = {n: values[inst["pins"][n]] for n in names}
            scope["MASK"] = mask
            values[top] = eval(code, {}, scope) & mask
            stack.pop()
        return values[net]

    return value


# PROOF
# Pairs of nets that the draws find equal are proved with ABC's SAT solver on a miter of
# their cones, which meet at the shared sources. A pair that is not proved equal within
# the conflict limit counts as different.
def truth_rows(cell, pin):
    names, code = cell["compiled"][pin]
    rows = []
    for combination in range(1 << len(names)):
        scope = {name: (combination >> index) & 1 for index, name in enumerate(names)}
        scope["MASK"] = 1
        if eval(code, {}, scope) & 1:
            rows.append("".join(str((combination >> index) & 1) for index in range(len(names))))
    return names, rows


class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.done = set()
        self.tables = {}

    def node(self, design, tag, net):
        """BLIF name of a net's value, with its cone written once."""
        stack = [net]
        while stack:
            top = stack[-1]
            if (tag, top) in self.done:
                stack.pop()
                continue
            key = source_key(design, top)
            if key is not None:
                name = "s_" + re.sub(r"[^\w]", "_", key) + f"_{len(self.inputs)}"
                if key not in self.inputs:
                    self.inputs[key] = name
                    if key == "zero":
                        self.lines.append(f".names {name}")
                    elif key == "one":
                        self.lines.append(f".names {name}\n1")
                self.done.add((tag, top))
                stack.pop()
                continue
            gate, pin = design.driver[top]
            inst = design.instances[gate]
            cell = design.cells[inst["cell"]]
            names, _ = cell["compiled"][pin]
            missing = [inst["pins"][n] for n in names if (tag, inst["pins"][n]) not in self.done]
            if missing:
                stack.extend(missing)
                continue
            table = (inst["cell"], pin)
            if table not in self.tables:
                self.tables[table] = truth_rows(cell, pin)
            _, rows = self.tables[table]
            inputs = " ".join(self.name(design, tag, inst["pins"][n]) for n in names)
            self.lines.append(f".names {inputs} {self.name(design, tag, top)}")
            self.lines.extend(f"{row} 1" for row in rows)
            self.done.add((tag, top))
            stack.pop()
        return self.name(design, tag, net)

    def name(self, design, tag, net):
        key = source_key(design, net)
        if key is not None:
            return self.inputs[key]
        return f"{tag}_" + re.sub(r"[^\w]", "_", net)


def prove_pairs(pairs, folder, conflicts):
    """pairs: (design_a, net_a, design_b, net_b, inverted). Returns the indices not proved."""
    if not pairs:
        return set()
    miter = Miter()
    outputs = []
    for index, (design_a, net_a, design_b, net_b, inverted) in enumerate(pairs):
        left = miter.node(design_a, "a", net_a)
        right = miter.node(design_b, "b", net_b)
        output = f"difference_{index}"
        miter.lines.append(f".names {left} {right} {output}")
        miter.lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
        outputs.append(output)
    blif = f"{folder}/miter.blif"
    inputs = [name for key, name in miter.inputs.items() if key not in ("zero", "one")]
    with open(blif, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(inputs) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(miter.lines) + "\n.end\n")
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; &get; &sat -a -C {conflicts}; &put; print_status"],
                            capture_output=True, text=True, timeout=1800)
    status = re.search(r"Status array contains (\d+) SAT, (\d+) UNSAT, and (\d+) UNDEC", result.stdout)
    if result.returncode or not status:
        sys.exit(f"eco_cones.py: the SAT run gave no status\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    failed = {int(po) for po in re.findall(r"CEX: Po =\s*(\d+)", result.stdout)}
    if len(failed) != int(status.group(1)):
        sys.exit("eco_cones.py: the SAT run's counterexamples do not match its count")
    undecided = int(status.group(3))
    if undecided:
        sys.exit(f"eco_cones.py: {undecided} pairs undecided; raise the conflict limit (--conflicts)")
    return failed


def changed_ends(old, old_value, new, new_value, ports=True):
    """Register, macro and clock gate inputs of the new netlist whose values differ.

    The layout's scan chains drive scan_out, so its ports are compared only at synthesis.
    """
    changed = []
    for name, inst in new.instances.items():
        if not new.is_cut(name):
            continue
        if name not in old.instances:
            sys.exit(f"eco_cones.py: {name} is new; a new register or macro needs its own handling")
        for pin, net in inst["pins"].items():
            if pin in ("CLK", "clk") or new.driver.get(net) == (name, pin):
                continue
            old_net = old.instances[name]["pins"].get(pin)
            if old_net is None:
                sys.exit(f"eco_cones.py: {name}/{pin} has no pin in the old netlist")
            if new_value(net) != old_value(old_net):
                changed.append((name, pin, net))
    for name, inst in old.instances.items():
        if re.match(r"(DFF|SDF|fakeram)", inst["cell"]) and name not in new.instances:
            sys.exit(f"eco_cones.py: register {name} is gone from the new netlist")
    for port, direction in new.ports.items() if ports else []:
        if direction == "output" and new_value(port) != old_value(port):
            sys.exit(f"eco_cones.py: output {port} changed, which this script does not patch")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True, help="the base's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the netlist of the base's final database")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--free", help="instances of the new netlist whose outputs are taken as free inputs")
    parser.add_argument("--layout-free", help="the layout's instances that stand for the free ones")
    # Synthesis names a register by its reset value, so a register whose reset value
    # changed comes back under another name, in the new netlist and in later syntheses.
    parser.add_argument("--rename", action="append", default=[], metavar="NEW=OLD",
                        help="a register of the new netlist, and of the synthesized one where it "
                             "holds that name, that stands for the layout's register OLD")
    parser.add_argument("--spares", help="cells of the layout that no synthesized netlist holds")
    parser.add_argument("--conflicts", type=int, default=200000, help="the SAT solver's conflict limit for each pair")
    # A unit with multipliers leaves their registers undecided, so such a unit is proved
    # over the instance that holds the changed register, without the instances below it.
    parser.add_argument("--proof-scope", choices=("unit", "instance"), default="unit",
                        help="registers proved unchanged: those of the changed ones' units or instances")
    args = parser.parse_args()
    renames = [tuple(pair.split("=", 1)) for pair in args.rename]
    if any(len(pair) != 2 for pair in renames):
        sys.exit("eco_cones.py: --rename takes NEW=OLD")

    cells = read_liberty(args.lib)
    for cell in cells.values():
        cell["compiled"] = {}
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and not cell["sequential"]:
                cell["compiled"][pin] = compile_function(function)

    synthesized = Design(args.synthesized, cells, args.free, renames, renames_optional=True)
    layout = Design(args.layout, cells, args.layout_free, spares=args.spares)
    new = Design(args.new, cells, args.free, renames)
    free_cells = sorted(name for name in new.instances if new.is_free(name))
    if args.free and not free_cells:
        sys.exit(f"eco_cones.py: no instance of the new netlist matches {args.free}")

    # RANDOM SOURCES
    generator = random.Random(args.seed)
    drawn = {}
    block = WIDTH // len(BIASES)
    by_index = {}

    def draw(bias):
        return sum(1 << bit for bit in range(block) if generator.random() < bias)

    def sources(key):
        if key not in drawn:
            word = 0
            for position, bias in enumerate(BIASES):
                if bias == "index":
                    found = re.findall(r"\[(\d+)\]", key)
                    index = found[-1] if found else "none"
                    if index not in by_index:
                        by_index[index] = draw(0.5)
                    bits = by_index[index]
                else:
                    bits = draw(bias)
                word |= bits << (position * block)
            drawn[key] = word
        return drawn[key]

    synthesized_value = simulate(synthesized, sources)
    layout_value = simulate(layout, sources)
    new_value = simulate(new, sources)
    mask = (1 << WIDTH) - 1

    # CHANGED ENDS
    # At synthesis the count comes from the two synthesized netlists. The patch is made
    # against the layout's netlist, which must show the same ends.
    counted = changed_ends(synthesized, synthesized_value, new, new_value)
    changed = changed_ends(layout, layout_value, new, new_value, ports=False)
    if sorted(end[:2] for end in counted) != sorted(end[:2] for end in changed):
        sys.exit("eco_cones.py: the layout's netlist and the synthesized one differ in changed ends")

    # NETS OF THE LAYOUT BY VALUE
    by_value = {}
    for net in list(layout.driver) + [p for p, d in layout.ports.items() if d == "input"]:
        by_value.setdefault(layout_value(net), []).append(net)

    def old_reference(net):
        if net in layout.ports and layout.ports[net] == "input":
            return ["port", net]
        name, pin = layout.driver[net]
        return ["pin", name, pin]

    # UNCHANGED INPUTS, PROVED
    # An input that the draws find unchanged may still differ in a state they missed. The
    # registers of each unit (or instance) that holds a changed one are proved unchanged;
    # the others rest on the draws and on the equivalence check of the final layout. A
    # proof over the whole block took 18 minutes and left the multipliers undecided.
    folder = args.tcl + ".proof"
    os.makedirs(folder, exist_ok=True)
    flagged = {(name, pin) for name, pin, _ in changed}
    units = {name.split("/")[0] + "/" for name, _, _ in changed}

    # a clock gate's own instance is its wrapper, so the scope is the wrapper's owner
    def owner(name):
        parent = name.rsplit("/", 1)[0]
        if new.instances[name]["cell"].startswith("ICG") and "/" in parent:
            return parent.rsplit("/", 1)[0]
        return parent

    instances = {owner(name) for name, _, _ in changed}

    def in_scope(name):
        if args.proof_scope == "unit":
            return name.startswith(tuple(units))
        return name.rsplit("/", 1)[0] in instances

    kept = []
    for name, inst in new.instances.items():
        if not new.is_cut(name) or not in_scope(name):
            continue
        for pin, net in inst["pins"].items():
            if pin in ("CLK", "clk") or new.driver.get(net) == (name, pin) or (name, pin) in flagged:
                continue
            kept.append((name, pin, net))
    missed = prove_pairs([(new, net, layout, layout.instances[name]["pins"][pin], False)
                          for name, pin, net in kept], folder, args.conflicts)
    changed += [kept[index] for index in sorted(missed)]
    print(f"unchanged inputs proved: {len(kept) - len(missed)}, found changed by proof: {len(missed)}")

    # WALK THE CONES
    # A net whose values equal a layout net's is taken from the layout, one with their
    # complement through an inverter, and any other is driven by a copy of its gate. A net
    # that is almost always 0 or 1 in the draws is never matched. Every match is proved;
    # a candidate that fails is dropped and the walk is made again.
    def telling(value):
        ones = bin(value).count("1")
        return RARE <= ones <= WIDTH - RARE

    rejected = set()
    for attempt in range(20):
        new_gates = {}
        cut_nets = {}
        inverted = {}
        for name, pin, net in changed:
            stack = [net]
            while stack:
                top = stack.pop()
                if top in new_gates or top in cut_nets or top in inverted:
                    continue
                key = source_key(new, top)
                if key is not None and key.startswith("free:"):
                    new_gates[top] = new.driver[top][0]
                    continue
                value = new_value(top)
                source = key is not None
                if source or telling(value):
                    same = [n for n in by_value.get(value, []) if (top, n, False) not in rejected][:8]
                    opposite = [n for n in by_value.get(value ^ mask, []) if (top, n, True) not in rejected][:8]
                    if same:
                        cut_nets[top] = same
                        continue
                    if opposite:
                        inverted[top] = opposite
                        continue
                if source:
                    sys.exit(f"eco_cones.py: {top} has no match in the layout")
                gate, output = new.driver[top]
                new_gates[top] = gate
                for input_pin, input_net in new.instances[gate]["pins"].items():
                    if new.driver.get(input_net) != (gate, input_pin):
                        stack.append(input_net)

        pairs = [(new, net, layout, old, False) for net, olds in cut_nets.items() for old in olds] + \
                [(new, net, layout, old, True) for net, olds in inverted.items() for old in olds]
        failed = prove_pairs(pairs, folder, args.conflicts)
        print(f"walk {attempt}: {len(new_gates)} gates, {len(pairs)} matches, {len(failed)} not proved")
        if not failed:
            break
        for index in failed:
            rejected.add((pairs[index][1], pairs[index][3], pairs[index][4]))
    else:
        sys.exit("eco_cones.py: the matches did not settle")

    cut_nets = {net: [old_reference(n) for n in olds] for net, olds in cut_nets.items()}
    inverted = {net: [old_reference(n) for n in olds] for net, olds in inverted.items()}

    gate_names = sorted(set(new_gates.values()))
    registers = sorted({name for name, _, _ in changed})

    # TCL FOR THE LAYOUT
    # A free cell is named after its wrapper's index and its own name (a revision cell's
    # u_high of g_revision[3] becomes PREFIX_revision_3_high), and every free cell of the
    # new netlist is listed with its wrapper, used or not, so that the layout can place the
    # unused ones beside their partners.
    def free_name(name):
        wrapper, own = name.rsplit("/", 1)
        index = re.findall(r"\[(\d+)\]", wrapper)
        return f"{args.prefix}_revision_{index[-1] if index else 0}_{re.sub(r'^u_', '', own)}"

    gate_label = {name: free_name(name) if new.is_free(name) else None for name in gate_names}
    labels = [label for label in gate_label.values() if label]
    if len(set(labels)) != len(labels) or len({free_name(name) for name in free_cells}) != len(free_cells):
        sys.exit("eco_cones.py: two free cells would take one name")
    net_names = {}
    for net in sorted(new_gates) + sorted(inverted):
        net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def token(net):
        if net in cut_nets:
            return ["old", cut_nets[net]]
        if net in inverted:
            return ["inverted", net_names[net], inverted[net]]
        return ["new", net_names[net]]

    def tcl_list(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl_list(x) for x in item) + "}"
        return "{" + item + "}" if re.search(r"[\[\]$ {}]", item) else item

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the base's layout netlist and the\n")
        handle.write("# patched RTL's synthesized netlist.\n")
        handle.write("set eco_gates {\n")
        for index, name in enumerate(gate_names):
            inst = new.instances[name]
            pins = [[pin, token(net)] for pin, net in sorted(inst["pins"].items())]
            handle.write("    " + tcl_list([gate_label[name] or f"{args.prefix}_cell_{index}", inst["cell"], pins]) + "\n")
        handle.write("}\n")
        if args.free:
            handle.write("set eco_free_cells {\n")
            for name in free_cells:
                used = int(name in gate_label)
                handle.write("    " + tcl_list([free_name(name), new.instances[name]["cell"], name.rsplit("/", 1)[0], str(used)]) + "\n")
            handle.write("}\n")
        # The clock tree step splits a clock gate by leaf into copies named NAME_leaf_K,
        # and each copy's enable must follow the original's.
        handle.write("set eco_ends {\n")
        for name, pin, net in changed:
            handle.write("    " + tcl_list([name, pin, token(net)]) + "\n")
            for copy in sorted(n for n in layout.instances if re.fullmatch(re.escape(name) + r"_leaf_\d+", n)):
                handle.write("    " + tcl_list([copy, pin, token(net)]) + "\n")
        handle.write("}\n")

    counts = [
        f"registers with a changed next state  {len(registers)}",
        f"changed register inputs               {len(changed)}",
        f"gates of the new netlist in the cones {len(gate_names)}",
        f"inverters at cuts                     {len(inverted)}",
        f"cells of the patch                    {len(gate_names) + len(inverted)}",
        f"cut nets taken from the layout        {len(cut_nets)}",
    ]
    if args.free:
        counts.append(f"free cells of the new netlist         {len(free_cells)}")
        counts.append(f"free cells that the cones use         {len(labels)}")
    print("\n".join(counts))
    with open(args.report, "w") as handle:
        handle.write("\n".join(counts) + "\n")
        for new_name, old_name in renames:
            handle.write(f"renamed {new_name} {old_name}\n")
        for name, pin, net in changed:
            handle.write(f"end {name}/{pin}\n")
        for name in gate_names:
            handle.write(f"gate {name} {new.instances[name]['cell']}\n")


if __name__ == "__main__":
    main()
