#!/usr/bin/env python3
# Functional patch of the routed top

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


def fail(message):
    print(f"patch: FAIL {message}")
    sys.exit(1)


# Pin directions of every master in the LEF files
def read_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    """A flat gate netlist: instances with their pins, nets with drivers and loads"""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.read(path)
        self.index()

    # Expand one connection into its bits, most significant first
    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            parts = split_top(text[1:-1])
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        text = clean(text)
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", text)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        if text in self.widths:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{i}]" for i in range(high, low + step, step)]
        return [text]

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = words[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = match.group(3) if match else rest
                for name in names.split(","):
                    name = clean(name)
                    if match:
                        self.widths[name] = (int(match.group(1)), int(match.group(2)))
                    bits = self.bits(name) if match else [name]
                    if keyword == "input":
                        self.inputs.update(bits)
                    elif keyword == "output":
                        self.outputs.update(bits)
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read statement {statement[:80]}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in self.directions:
                fail(f"{path}: no LEF direction for master {master}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                bits = self.bits(net)
                if len(bits) == 1 and pin in self.directions[master]:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - position}]"] = bit
            self.cells[name] = master
            self.pins[name] = pins

    def direction(self, name, pin):
        directions = self.directions[self.cells[name]]
        if pin in directions:
            return directions[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        return directions.get(base, directions.get(pin))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_leaf(self, name):
        master = self.cells[name]
        return master.startswith(SEQUENTIAL) or not master.endswith(("_L", "_R", "_SL"))

    def rename(self, name, new_name):
        self.cells[new_name] = self.cells.pop(name)
        self.pins[new_name] = self.pins.pop(name)
        self.index()

    def inputs_of(self, name):
        return sorted(pin for pin in self.pins[name] if self.direction(name, pin) != "OUTPUT")


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


# Structural signature of every net: a leaf by its name, a gate by its
# function and the signatures of its inputs, a buffer as its input
def family(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)


def signatures(netlist):
    memo = {}

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                kind = "port" if net in netlist.inputs else "open"
                memo[net] = hashlib.sha1(f"{kind}:{net}".encode()).hexdigest()
                stack.pop()
                continue
            name, pin = driver
            if netlist.is_leaf(name):
                memo[net] = hashlib.sha1(f"leaf:{name}/{pin}".encode()).hexdigest()
                stack.pop()
                continue
            pending = [netlist.pins[name][p] for p in netlist.inputs_of(name) if netlist.pins[name][p] not in memo]
            if pending:
                stack.extend(pending)
                continue
            if family(netlist.cells[name]) == "BUF":
                memo[net] = memo[netlist.pins[name]["A"]]
            else:
                parts = [family(netlist.cells[name]), pin] + [f"{p}={memo[netlist.pins[name][p]]}" for p in netlist.inputs_of(name)]
                memo[net] = hashlib.sha1(":".join(parts).encode()).hexdigest()
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        visit(net)
    return memo


def endpoints(netlist):
    """Every leaf input pin and output port bit, with the net on it"""
    result = {}
    for name in netlist.cells:
        if netlist.is_leaf(name):
            for pin in netlist.inputs_of(name):
                result[f"{name}/{pin}"] = netlist.pins[name][pin]
    for port in netlist.outputs:
        result[f"port:{port}"] = port
    return result


# Look-ups in the database
# The database keeps a name's bus brackets escaped where the netlist reader
# met them inside an escaped identifier, so each name is tried both ways.
# Only the patch's own nets may be created.
TCL_PROCS = """proc eco_find {kind name} {
    foreach candidate [list $name [string map [list {[} {\\[} {]} {\\]}] $name]] {
        set found [$::eco_block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

proc eco_net {name} {
    set net [eco_find Net $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match PREFIX_* $name]} {
        error "eco: no net $name"
    }
    return [odb::dbNet_create $::eco_block $name]
}

proc eco_inst {name} {
    set inst [eco_find Inst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin {inst pin} {
    set iterm [[eco_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst"
    }
    return $iterm
}

"""


# Output functions of the kit's cells, from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                stop = re.search(r"\bpin\s*\(", following)
                scope = following[:stop.start()] if stop else following
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", scope)
                if function and "direction : output" in scope:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


# Values of every net of a netlist over random cycles
# Each leaf (register, macro or port output) takes a random word drawn from
# its own name, so that two netlists see the same leaves alike, and each
# gate computes its Liberty function over the words. Nets of equal words
# are taken to carry the same function of the leaves; sign-off's
# equivalence check proves the patched layout afterwards.
# Independent uniform bits would miss the patch: its new term differs only
# where two 20-bit words are both all ones. So the bits of one register
# bus move together: in each cycle a bus is all ones or all zeros, each
# with odds of 3/8, or uniform, drawn from the bus's own name. With 16,384
# cycles and odds of 1/4, the registers that need the new term and the
# walk's last step at once were still taken as unchanged.
WIDTH = 131072
MASK = (1 << WIDTH) - 1


def bus_of(key):
    name = re.sub(r"\$[^/]*", "", key)
    return re.sub(r"\[\d+\](?=(/[^/]*)?$)", "", name)


def leaf_word(key, buses={}):
    bus = bus_of(key)
    if bus not in buses:
        draw = random.Random(hashlib.sha256(bus.encode()).digest())
        first, second, third = (draw.getrandbits(WIDTH) for _ in range(3))
        either = second | third
        buses[bus] = (first & either, ~either & MASK)
    ones, uniform = buses[bus]
    bits = random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)
    return ones | (uniform & bits)


def simulate(netlist, functions):
    compiled = {}
    values = {}

    def evaluate(name):
        master = netlist.cells[name]
        inputs = {pin: values[netlist.pins[name][pin]] for pin in netlist.inputs_of(name)}
        for pin, expression in functions[master].items():
            net = netlist.pins[name].get(pin)
            if net is None:
                continue
            if expression.strip() in ("0", "1"):
                values[net] = MASK if expression.strip() == "1" else 0
                continue
            key = (master, pin)
            if key not in compiled:
                text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                compiled[key] = compile(text, master, "eval")
            values[net] = eval(compiled[key], {}, inputs) & MASK

    for net in netlist.inputs:
        values[net] = leaf_word(f"port:{net}")
    for name in netlist.cells:
        if netlist.is_leaf(name) or netlist.cells[name] not in functions:
            for pin, net in netlist.pins[name].items():
                if netlist.direction(name, pin) == "OUTPUT":
                    values[net] = leaf_word(f"{name}/{pin}")

    # Evaluate the gates in an order where every input is known
    pending = {name: sum(1 for pin in netlist.inputs_of(name) if netlist.pins[name][pin] not in values)
               for name in netlist.cells if not netlist.is_leaf(name) and netlist.cells[name] in functions}
    ready = sorted(name for name, count in pending.items() if count == 0)
    while ready:
        name = ready.pop()
        evaluate(name)
        for pin, net in netlist.pins[name].items():
            if netlist.direction(name, pin) != "OUTPUT":
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    unknown = [name for name, count in pending.items() if count > 0]
    if unknown:
        fail(f"{netlist.path}: {len(unknown)} gates in a loop or without driven inputs, such as {sorted(unknown)[:5]}")
    return values


# A register pattern is a name, or a name's start followed by *
def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers whose next state changed")
    parser.add_argument("--count", type=int, required=True, help="how many registers the patterns match")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True, help="sign-off exceptions for the swept cells")
    parser.add_argument("--renamed", required=True, help="the patched netlist with the release's register names")
    arguments = parser.parse_args()

    # Read the three netlists
    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    print(f"patch: read {len(old.cells)} old, {len(new.cells)} new and {len(layout.cells)} layout cells")

    # Pair registers that synthesis named apart by the cones of their inputs
    old_signature = signatures(old)
    new_signature = signatures(new)
    old_leaves = {name for name in old.cells if old.is_leaf(name)}
    new_leaves = {name for name in new.cells if new.is_leaf(name)}
    old_keys = defaultdict(list)
    for name in old_leaves - new_leaves:
        key = (old.cells[name],) + tuple(old_signature[old.pins[name][p]] for p in old.inputs_of(name))
        old_keys[key].append(name)
    renamed = 0
    renames = []
    for name in sorted(new_leaves - old_leaves):
        key = (new.cells[name],) + tuple(new_signature[new.pins[name][p]] for p in new.inputs_of(name))
        if len(old_keys.get(key, [])) != 1:
            fail(f"register {name} of the patched netlist has no single match in the release netlist")
        old_name = old_keys.pop(key)[0]
        new.rename(name, old_name)
        renames.append((name, old_name))
        renamed += 1
    if old_keys:
        fail(f"registers of the release netlist without a match: {sorted(n for v in old_keys.values() for n in v)[:20]}")
    print(f"patch: {renamed} registers paired by their input cones")

    # Write the patched netlist with the release's names for those registers
    # Sign-off compares the layout with this netlist register by register.
    with open(arguments.new) as stream:
        text = stream.read()
    for name, old_name in renames:
        token = f"\\{name} "
        if text.count(token) != 1:
            fail(f"register {name} is named {text.count(token)} times in {arguments.new}")
        text = text.replace(token, f"\\{old_name} ")
    with open(arguments.renamed, "w") as stream:
        stream.write(text)

    # Take the changed registers' inputs
    new_ends = endpoints(new)
    changed = sorted(end for end in new_ends
                     if not end.startswith("port:") and end.endswith("/D")
                     and any(matches(end[:-2], pattern) for pattern in arguments.registers))
    if len(changed) != arguments.count:
        fail(f"{len(changed)} registers match, {arguments.count} expected")
    print(f"patch: {len(changed)} registers changed")

    # Find each net of the patched netlist by its function in the layout
    # A net of the patched netlist whose values over the random words equal
    # a layout net's is taken from the layout. Of several such nets the one
    # with the fewest loads is taken, not a hold delay cell's, and never a
    # net on a port or a tile's or bank's pin, which are kept from repair.
    functions = read_functions(arguments.liberty)
    new_values = simulate(new, functions)
    layout_values = simulate(layout, functions)
    def kept(net):
        ends = layout.loads.get(net, []) + [layout.driver[net]]
        return (net in layout.inputs or net in layout.outputs
                or any(not layout.cells[name].endswith(("_L", "_R", "_SL")) for name, pin in ends))

    by_value = {}
    for net, value in layout_values.items():
        if net not in layout.driver or kept(net):
            continue
        driver = layout.cells[layout.driver[net][0]]
        rank = (driver.startswith("HB"), len(layout.loads.get(net, [])), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    print(f"patch: {len(by_value)} distinct functions among {len(layout_values)} layout nets")

    # Buffers of synthesis are not copied: their loads take the buffer's input
    copied = {}
    reused = {}
    alias = {}
    inverted = {}
    order = []

    def need(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in copied or net in reused:
                stack.pop()
                continue
            match = by_value.get(new_values[net])
            if match is not None:
                reused[net] = match[1]
                stack.pop()
                continue
            match = by_value.get(MASK ^ new_values[net])
            if match is not None:
                inverted[net] = match[1]
                copied[net] = None
                stack.pop()
                continue
            driver = new.driver.get(net)
            if driver is None or new.is_leaf(driver[0]):
                fail(f"no layout net for leaf net {net}")
            name = driver[0]
            if family(new.cells[name]) == "BUF":
                source = new.pins[name]["A"]
                if source in copied or source in reused:
                    alias[net] = source
                    copied[net] = None
                    stack.pop()
                else:
                    stack.append(source)
                continue
            pending = [new.pins[name][p] for p in new.inputs_of(name)
                       if new.pins[name][p] not in copied and new.pins[name][p] not in reused]
            if pending:
                stack.extend(pending)
                continue
            copied[net] = name
            order.append(name)
            stack.pop()

    for end in changed:
        need(new_ends[end])
    print(f"patch: {len(order)} cells copied, {len(inverted)} inverters added, {len(reused)} nets of the layout reused")

    # A net whose complement the layout has takes an inverter of its own
    inverter_names = {}
    for index, net in enumerate(sorted(inverted)):
        inverter_names[net] = f"{arguments.prefix}_inverter{index}"

    # Name the copies
    def cell_name(name):
        return f"{arguments.prefix}_cell{name.strip('_')}"

    def net_name(net):
        while net in alias:
            net = alias[net]
        if net in inverted:
            return f"{inverter_names[net]}_net"
        if net in reused:
            return reused[net]
        return f"{arguments.prefix}_net{copied[net].strip('_')}"

    # Follow the layout's loads after the patch, to sweep the dead cells
    loads = defaultdict(set)
    for net, pins in layout.loads.items():
        loads[net] = set(pins)
    for end in changed:
        if end.startswith("port:"):
            fail(f"an output port's cone changed ({end}); the patch does not rewire ports")
        name, pin = end.rsplit("/", 1)
        old_net = layout.pins[name].get(pin)
        if old_net is not None:
            loads[old_net].discard((name, pin))
    for name in order:
        for pin in new.inputs_of(name):
            loads[net_name(new.pins[name][pin])].add((f"new:{name}", pin))
    for net, source in inverted.items():
        loads[source].add((f"new:{inverter_names[net]}", "A"))

    removed = []
    candidates = set()
    for end in changed:
        name, pin = end.rsplit("/", 1)
        if layout.pins[name].get(pin) is not None:
            candidates.add(layout.pins[name][pin])
    while candidates:
        net = candidates.pop()
        if loads[net] or net in layout.outputs:
            continue
        driver = layout.driver.get(net)
        if driver is None or layout.is_leaf(driver[0]):
            continue
        name = driver[0]
        outputs = [n for p, n in layout.pins[name].items() if layout.direction(name, p) == "OUTPUT"]
        if any(loads[n] for n in outputs):
            continue
        removed.append(name)
        for pin in layout.inputs_of(name):
            input_net = layout.pins[name][pin]
            loads[input_net].discard((name, pin))
            candidates.add(input_net)
    print(f"patch: {len(removed)} cells swept")

    # Write the edit script
    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by flow/svb_eco1/patch.py, do not edit\n\n")
        stream.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n\n")
        stream.write(TCL_PROCS.replace("PREFIX", arguments.prefix))
        stream.write("set eco_new_cells {}\nset eco_changed_nets {}\n\n")
        for name in order:
            master = new.cells[name]
            stream.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{cell_name(name)}}}]\n")
            stream.write("lappend eco_new_cells $inst\n")
        for net in sorted(inverted):
            name = inverter_names[net]
            stream.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster INVx1_ASAP7_75t_L] {{{name}}}]\n")
            stream.write("lappend eco_new_cells $inst\n")
        stream.write("\n")
        nets = set()
        for net in sorted(inverted):
            name = inverter_names[net]
            nets.update([inverted[net], f"{name}_net"])
            stream.write(f"[eco_pin {{{name}}} A] connect [eco_net {{{inverted[net]}}}]\n")
            stream.write(f"[eco_pin {{{name}}} Y] connect [eco_net {{{name}_net}}]\n")
        for name in order:
            for pin, net in sorted(new.pins[name].items()):
                target = net_name(net)
                nets.add(target)
                stream.write(f"[eco_pin {{{cell_name(name)}}} {pin}] connect [eco_net {{{target}}}]\n")
        stream.write("\n")
        for end in changed:
            name, pin = end.rsplit("/", 1)
            target = net_name(new_ends[end])
            nets.add(target)
            old_net = layout.pins[name].get(pin)
            if old_net is not None:
                nets.add(old_net)
            stream.write(f"set iterm [eco_pin {{{name}}} {pin}]\n$iterm disconnect\n$iterm connect [eco_net {{{target}}}]\n")
        stream.write("\n")
        for name in sorted(removed):
            for pin, net in layout.pins[name].items():
                nets.add(net)
            stream.write(f"odb::dbInst_destroy [eco_inst {{{name}}}]\n")
        stream.write("\n")
        for net in sorted(nets):
            stream.write(f"lappend eco_changed_nets {{{net}}}\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"endpoints changed {len(changed)}\n")
        for end in changed:
            stream.write(f"  {end}\n")
        stream.write(f"cells added {len(order) + len(inverted)}\n")
        for name in order:
            stream.write(f"  {cell_name(name)} {new.cells[name]}\n")
        for net in sorted(inverted):
            stream.write(f"  {inverter_names[net]} INVx1_ASAP7_75t_L\n")
        stream.write(f"cells removed {len(removed)}\n")
        for name in sorted(removed):
            stream.write(f"  {name} {layout.cells[name]}\n")
        stream.write(f"layout nets reused {len(set(reused.values()))}\n")
    # List the swept cells for the sign-off's frozen placement
    with open(arguments.frozen, "w") as stream:
        stream.write("# Generated by flow/svb_eco1/patch.py, do not edit\n")
        stream.write("# Start cells of release 1.0 that the patch sweeps, since only the old\n")
        stream.write("# cones of the changed registers used them\n\n")
        stream.write("[frozen]\nexcept = [\n")
        for name in sorted(removed):
            stream.write(f'    "{name}",\n')
        stream.write("]\n")
    print(f"patch: wrote {arguments.tcl}, {arguments.report} and {arguments.frozen}")


if __name__ == "__main__":
    main()
