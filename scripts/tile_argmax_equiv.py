#!/usr/bin/env python3
# Tile argmax equivalence helpers

import argparse
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
ORIGINAL = "\\g_copy[0].g_original.dut."
MUTANT = "\\g_copy[1].g_mutant.dut."
FREE = ("g_row[0].u_row.best_key", "g_row[0].u_row.best_value")
CLEAR_TEXT = ".argmax_clear  (chain_config && (chain_select == 3'd0)),"
MUTANT_TEXT = ".argmax_clear  (chain_config && ((chain_select == 3'd0) != (row == 0))),"


def fail(message):
    print(f"tile_argmax_equiv: FAIL {message}")
    sys.exit(1)


def write_mutant(source, target):
    text = open(source).read()

    # Invert the select test of row 0's argmax clear, as sign-off's mutant 23 does
    if text.count(CLEAR_TEXT) != 1:
        fail(f"{source}: the argmax clear is not where the mutant expects it")
    text = text.replace(CLEAR_TEXT, MUTANT_TEXT)

    # Rename the module so that both copies stand in one design
    text, renamed = re.subn(r"^module svb_tile\b", "module svb_tile_mutant", text, flags=re.M)
    if renamed != 1:
        fail(f"{source}: no module svb_tile")

    open(target, "w").write(text)
    print(f"tile_argmax_equiv: wrote {target}, row 0 clears on select 1 to 7")


def split_cells(lines):
    # Group each cell with the attribute lines above it
    items = []
    pending = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("  attribute "):
            pending.append(line)
            index += 1
            continue
        if line.startswith("  cell "):
            block = [line]
            index += 1
            while lines[index] != "  end":
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            items.append(("cell", pending, block))
        else:
            items.append(("line", pending, [line]))
        pending = []
        index += 1
    return items


def port(block, name):
    for line in block:
        parts = line.split(None, 2)
        if parts[:2] == ["connect", "\\" + name]:
            return parts[2]
    return None


def width(block):
    for line in block:
        parts = line.split()
        if parts[:2] == ["parameter", "\\WIDTH"]:
            return int(parts[2])
    fail(f"flop {block[0].split()[2]} has no width")


def pair_flops(flops):
    # Pair every flop of the mutant with the original's
    pairs = {}
    for block in flops:
        q = port(block, "Q")
        if q.startswith(ORIGINAL) or q.startswith(MUTANT):
            pairs[q] = width(block)
    matched = []
    for q, size in sorted(pairs.items()):
        if not q.startswith(ORIGINAL):
            continue
        partner = MUTANT + q[len(ORIGINAL):]
        if pairs.get(partner) != size:
            fail(f"flop {q} has no partner in the mutant")
        matched.append((q, partner, size, q[len(ORIGINAL):].split(" ")[0]))
    if len(matched) * 2 != len(pairs):
        fail("the two copies do not hold the same flops")
    return matched


def equality(name, matched):
    original = " ".join(q for q, partner, size, local in matched)
    mutant = " ".join(partner for q, partner, size, local in matched)
    bits = sum(size for q, partner, size, local in matched)
    cells = [
        f"  cell $eq {name}$eq",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {bits}",
        f"    parameter \\B_WIDTH {bits}",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A { " + original + " }",
        "    connect \\B { " + mutant + " }",
        f"    connect \\Y {name}",
        "  end",
    ]
    return bits, [f"  wire {name}"], cells


def state_lemma(flops):
    # Assert every pair equal but row 0's argmax
    matched = [pair for pair in pair_flops(flops) if pair[3] not in FREE]
    wire = "$tile_argmax_state_equal"
    bits, wires, cells = equality(wire, matched)
    cells += [
        '  attribute \\src "tile_argmax_equiv.py:state"',
        f"  cell $assert {wire}$assert",
        f"    connect \\A {wire}",
        "    connect \\EN 1'1",
        "  end",
    ]
    print(f"tile_argmax_equiv: lemma on {len(matched)} flop pairs, {bits} bits, all but row 0's argmax")
    return wires, cells


def start_values(flops):
    # Give each pair of flops one free first value, shared by both copies
    values = {}
    wires = ["  wire $tile_argmax_start"]
    cells = [
        "  cell $initstate $tile_argmax_start$initstate",
        "    connect \\Y $tile_argmax_start",
        "  end",
    ]
    matched = pair_flops(flops)
    for number, (q, partner, size, local) in enumerate(matched):
        value = f"$tile_argmax_start${number}"
        values[q] = values[partner] = value
        wires.append(f"  wire width {size} {value}")
        cells += [
            f"  cell $anyconst {value}$anyconst",
            f"    parameter \\WIDTH {size}",
            f"    connect \\Y {value}",
            "  end",
        ]

    # Set the tile's reset flop in the first cycle
    if not any(local == "reset" for q, partner, size, local in matched):
        fail("no reset flop in the original")
    cells += [
        "  cell $assume $tile_argmax_start_reset$assume",
        f"    connect \\A {ORIGINAL}reset",
        "    connect \\EN $tile_argmax_start",
        "  end",
    ]
    bits = sum(size for q, partner, size, local in matched)
    print(f"tile_argmax_equiv: both copies start in one unknown state of {bits} bits, with the reset flop set")
    return values, wires, cells


def show_start(block, value, number):
    # Show the shared value in the first cycle and the flop's own after it
    q = port(block, "Q")
    size = width(block)
    held = f"$tile_argmax_held${number}"
    wires = [f"  wire width {size} {held}"]
    cells = [
        f"  cell $mux {held}$mux",
        f"    parameter \\WIDTH {size}",
        f"    connect \\A {held}",
        f"    connect \\B {value}",
        "    connect \\S $tile_argmax_start",
        f"    connect \\Y {q}",
        "  end",
    ]
    block = [f"    connect \\Q {held}" if line.split(None, 2)[:2] == ["connect", "\\Q"] else line
             for line in block]
    return block, wires, cells


def write_gates(source, target, lemma, reset_first):
    lines = open(source).read().split("\n")

    # Find the one flattened module that holds the gates
    starts = [i for i, line in enumerate(lines) if line.startswith("module ")]
    modules = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        modules.append((start, end))

    output = lines[:starts[0]] if starts else lines
    gates_total = 0
    flops_total = 0

    for start, end in modules:
        body = lines[start:end]
        header = body[0]
        end_line = max(i for i, line in enumerate(body) if line == "end")
        items = split_cells(body[1:end_line])

        # Map each gated clock to its clock and enables
        gates = {}
        for kind, attributes, block in items:
            if kind == "cell" and block[0].split()[1] == "\\" + GATE_CELL:
                gclk = port(block, "GCLK")
                if gclk in gates:
                    fail(f"gated clock {gclk} has two gates")
                gates[gclk] = (port(block, "CLK"), port(block, "ENA"), port(block, "SE"))

        if not gates:
            output.extend(body)
            continue

        # Turn every flop on a gated clock into a flop with an enable
        kept = []
        flops = []
        wires = []
        added = []
        values = {}
        if reset_first:
            all_flops = [block for kind, attributes, block in items
                         if kind == "cell" and block[0].split()[1] == "$dff"]
            values, start_wires, start_cells = start_values(all_flops)
            wires += start_wires
            added += start_cells
        for kind, attributes, block in items:
            if kind == "cell" and block[0].split()[1] == "\\" + GATE_CELL:
                continue
            if kind == "cell" and block[0].split()[1] == "$dff":
                clock = port(block, "CLK")
                if clock in gates:
                    source_clock, enable, test_enable = gates[clock]
                    if source_clock in gates:
                        fail(f"gate on gate at {clock}")
                    name = f"$tile_argmax_gate${flops_total}"
                    wires.append(f"  wire {name}")
                    added += [
                        f"  cell $or {name}$or",
                        "    parameter \\A_SIGNED 0",
                        "    parameter \\B_SIGNED 0",
                        "    parameter \\A_WIDTH 1",
                        "    parameter \\B_WIDTH 1",
                        "    parameter \\Y_WIDTH 1",
                        f"    connect \\A {enable}",
                        f"    connect \\B {test_enable}",
                        f"    connect \\Y {name}",
                        "  end",
                    ]
                    load = name
                    data = port(block, "D")
                    if reset_first:
                        # Load in the first cycle too, the shared value where
                        # the gate is shut, so that the copies stay alike by
                        # structure and their shared logic still merges
                        if port(block, "Q") not in values:
                            fail(f"gated flop {port(block, 'Q')} has no partner")
                        size = width(block)
                        load = f"{name}$load"
                        data = f"{name}$d"
                        wires += [f"  wire {load}", f"  wire width {size} {data}"]
                        added += [
                            f"  cell $or {load}$or",
                            "    parameter \\A_SIGNED 0",
                            "    parameter \\B_SIGNED 0",
                            "    parameter \\A_WIDTH 1",
                            "    parameter \\B_WIDTH 1",
                            "    parameter \\Y_WIDTH 1",
                            f"    connect \\A {name}",
                            "    connect \\B $tile_argmax_start",
                            f"    connect \\Y {load}",
                            "  end",
                            f"  cell $mux {data}$mux",
                            f"    parameter \\WIDTH {size}",
                            f"    connect \\A {values[port(block, 'Q')]}",
                            f"    connect \\B {port(block, 'D')}",
                            f"    connect \\S {name}",
                            f"    connect \\Y {data}",
                            "  end",
                        ]
                    rewritten = [block[0].replace("$dff", "$dffe", 1), "    parameter \\EN_POLARITY 1"]
                    for line in block[1:]:
                        field = line.split(None, 2)[:2]
                        if field == ["connect", "\\CLK"]:
                            rewritten.append(f"    connect \\CLK {source_clock}")
                            rewritten.append(f"    connect \\EN {load}")
                        elif field == ["connect", "\\D"]:
                            rewritten.append(f"    connect \\D {data}")
                        else:
                            rewritten.append(line)
                    block = rewritten
                    flops_total += 1
                elif clock is not None and clock != "\\core_clk":
                    fail(f"flop {block[0].split()[2]} on clock {clock}")
            elif kind == "cell" and block[0].split()[1] in ("$dffe", "$adff", "$sdff", "$dlatch", "$aldff", "$dffsr"):
                fail(f"cell {block[0].split()[2]} of type {block[0].split()[1]} is not expected before the rewrite")
            if kind == "cell" and block[0].split()[1] in ("$dff", "$dffe"):
                flops.append(block)
                if port(block, "Q") in values:
                    block, start_wires, start_cells = show_start(block, values[port(block, "Q")], len(flops))
                    wires += start_wires
                    added += start_cells
            kept.append(attributes + block)

        # Add the state lemma
        if lemma:
            lemma_wires, lemma_cells = state_lemma(flops)
            wires += lemma_wires
            added += lemma_cells

        # Declare the new wires before any cell reads them
        output.append(header)
        output.extend(wires)
        for block in kept:
            output.extend(block)
        output.extend(added)
        output.extend(body[end_line:])
        gates_total += len(gates)

    open(target, "w").write("\n".join(output))
    if gates_total == 0:
        fail(f"{source}: no {GATE_CELL} found")
    print(f"tile_argmax_equiv: {gates_total} clock gates become enables of {flops_total} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["mutant", "gates"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lemma", action="store_true")
    parser.add_argument("--reset-start", action="store_true")
    arguments = parser.parse_args()

    if arguments.step == "mutant":
        write_mutant(arguments.source, arguments.target)
    else:
        write_gates(arguments.source, arguments.target, arguments.lemma, arguments.reset_start)


if __name__ == "__main__":
    main()
