# Top layout check

import argparse
import os
import re
import sys
import time
import tomllib

import odb

CHANNEL_LIMIT = 10.0
SLVT_LIMIT = 32.0
TILE_TARGET_UTILISATION = 58.0
TILE_GRID = (0.432, 2.16)
ROW_LENGTHS = {"s": 5, "n": 3}
TILE_MASTER = "svb_tile"
SRAM_MASTER = "fakeram7_256x256"
SRAM_CHANNEL = 18.0
BANK_GAP_LIMIT = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LINK_PAIRS = (("chain_out_", "chain_in_"), ("act_east", "act_west"), ("res_east", "res_west"), ("credit_east", "credit_west"))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Strip column (0 at the west) and level of each bank
BANK_PLACES = {
    1: (0, "lower"), 5: (0, "upper"), 2: (1, "lower"), 6: (1, "upper"),
    3: (2, "lower"), 0: (2, "upper"), 4: (3, "lower"), 7: (3, "upper"),
}

# Edge and layer of each group of top ports
PIN_SIDES = (
    (re.compile(r"^core_clk$"), "west", "M6"),
    (re.compile(r"^(core_rst_n|weight_|act_)"), "west", "M4"),
    (re.compile(r"^(res_|accept_|apb_|scan_)"), "south", "M5"),
)

failures = []


def fail(message):
    failures.append(message)
    print(f"check_top: FAIL {message}", flush=True)


def passed(message):
    print(f"check_top: ok   {message}", flush=True)


def stop(message):
    print(f"check_top: FAIL {message}", flush=True)
    print("check_top: stopped, the remaining checks cannot run")
    sys.exit(1)


def open_block(path):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    return database, chip.getBlock()


def overlaps(box, rect):
    x1, y1, x2, y2 = rect
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def covers(box, rect):
    x1, y1, x2, y2 = rect
    return box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2


def find_tiles(block):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != TILE_MASTER:
            continue
        match = re.search(r"u_tile_([sn])(\d)$", inst.getName())
        if not match:
            stop(f"tile {inst.getName()} is not named u_tile_s<p> or u_tile_n<p>")
        tiles[(match.group(1), int(match.group(2)))] = inst
    expected = {(row, position) for row, length in ROW_LENGTHS.items() for position in range(length)}
    if set(tiles) != expected:
        stop(f"the tiles are {sorted(tiles)}, not {sorted(expected)}")
    return tiles


def find_notch(block):
    die = block.getDieArea()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    if len(points) != 6 or (die.xMax(), die.yMax()) in points:
        stop(f"the die outline has {len(points)} vertices and no notch at its north-east corner")

    # Corner of the notch from the vertices on the north and east edges
    west = max(x for x, y in points if y == die.yMax())
    south = max(y for x, y in points if x == die.xMax())
    if (west, south) not in points:
        stop("the die outline has no rectangular notch at its north-east corner")
    return (west, south, die.xMax(), die.yMax())


def check_tiles(block, tiles, tile_block):
    units = block.getDbUnitsPerMicron()
    master = block.getDb().findMaster(TILE_MASTER)

    # Abstract against the tile database
    die = tile_block.getDieArea()
    if tile_block.getName() != TILE_MASTER:
        fail(f"the tile database holds {tile_block.getName()}, not {TILE_MASTER}")
    elif (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        fail(f"the tile is {master.getWidth() / units} x {master.getHeight() / units} um in the top "
             f"and {die.dx() / units} x {die.dy() / units} um in its database")
    else:
        moved = []
        for mterm in master.getMTerms():
            bterm = tile_block.findBTerm(mterm.getName())
            if bterm is None:
                moved.append(mterm.getName())
                continue
            outer = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                           for pin in mterm.getMPins() for box in pin.getGeometry())
            inner = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                           for pin in bterm.getBPins() for box in pin.getBoxes())
            if outer != inner:
                moved.append(mterm.getName())
        if moved:
            fail(f"{len(moved)} tile pins differ between the top's abstract and the tile database, such as {moved[0]}")
        else:
            passed(f"the top's tile abstract matches the tile database: {die.dx() / units} x {die.dy() / units} um "
                   f"and {len(list(master.getMTerms()))} pins")

    # Orientation
    orients = {str(inst.getOrient()) for inst in tiles.values()}
    if orients != {"R0"}:
        fail(f"tiles are placed {sorted(orients)}, not all R0")
    else:
        passed("all 8 tiles are R0")

    # Row, site and track grids
    rows = list(block.getRows())
    if not rows:
        stop("the top has no rows")
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    origin_x, origin_y = rows[0].getOrigin()
    grid_x = round(TILE_GRID[0] * units)
    grid_y = round(TILE_GRID[1] * units)
    off_grid = 0
    die = block.getDieArea()
    for _, inst in sorted(tiles.items()):
        x, y = inst.getLocation()
        if (x - origin_x) % site_width or (y - origin_y) % row_height:
            fail(f"{inst.getName()} at ({x / units}, {y / units}) um is off the row and site grid")
            off_grid += 1
        elif (x - die.xMin()) % grid_x or (y - die.yMin()) % grid_y:
            fail(f"{inst.getName()} at ({x / units}, {y / units}) um is off the {TILE_GRID[0]} x {TILE_GRID[1]} um tile grid")
            off_grid += 1
    if not off_grid:
        passed(f"all tiles on the row and site grid ({site_width / units} x {row_height / units} um) "
               f"and on the {TILE_GRID[0]} x {TILE_GRID[1]} um tile grid")

    # Channels in each row
    for row, length in ROW_LENGTHS.items():
        for position in range(length - 1):
            west = tiles[(row, position)].getBBox()
            east = tiles[(row, position + 1)].getBBox()
            gap = (east.xMin() - west.xMax()) / units
            names = f"u_tile_{row}{position} and u_tile_{row}{position + 1}"
            if west.yMin() != east.yMin():
                fail(f"{names} stand {(east.yMin() - west.yMin()) / units} um apart in y")
            elif gap <= 0 or gap > CHANNEL_LIMIT:
                fail(f"channel between {names} is {gap:.3f} um, outside 0 to {CHANNEL_LIMIT} um")
            else:
                passed(f"channel between {names} is {gap:.3f} um")

    # Channel between the rows
    for position in range(ROW_LENGTHS["n"]):
        south = tiles[("s", position)].getBBox()
        north = tiles[("n", position)].getBBox()
        gap = (north.yMin() - south.yMax()) / units
        names = f"u_tile_s{position} and u_tile_n{position}"
        if south.xMin() != north.xMin():
            fail(f"{names} stand {(north.xMin() - south.xMin()) / units} um apart in x")
        elif gap <= 0 or gap > CHANNEL_LIMIT:
            fail(f"channel between {names} is {gap:.3f} um, outside 0 to {CHANNEL_LIMIT} um")
        else:
            passed(f"channel between {names} is {gap:.3f} um")

    # South row on the die's south edge
    south_edge = {tiles[("s", position)].getBBox().yMin() for position in range(ROW_LENGTHS["s"])}
    if south_edge != {die.yMin()}:
        fail("the south row does not stand on the die's south edge")
    else:
        passed("the south row stands on the die's south edge")


def partner_of(name):
    for east, west in LINK_PAIRS:
        if name.startswith(east):
            return west + name[len(east):]
    return None


def check_links(block, tiles):
    units = block.getDbUnitsPerMicron()
    pairs = 0
    worst = 0
    bad_pairs = 0
    for row, length in ROW_LENGTHS.items():
        for position in range(length - 1):
            west = tiles[(row, position)]
            east = tiles[(row, position + 1)]
            count = 0
            apart = []
            split = []
            for iterm in west.getITerms():
                name = iterm.getMTerm().getName()
                partner = partner_of(name)
                if partner is None:
                    continue
                count += 1
                other = east.findITerm(partner)
                if other is None:
                    split.append(f"{partner} is missing")
                    continue
                net = iterm.getNet()
                if net is None or other.getNet() is None or net.getId() != other.getNet().getId():
                    split.append(f"{name} and {partner} are not on one net")
                from_box = iterm.getBBox()
                to_box = other.getBBox()
                offset = ((to_box.yMin() + to_box.yMax()) - (from_box.yMin() + from_box.yMax())) * 500 / units
                worst = max(worst, abs(offset))
                if offset:
                    apart.append((abs(offset), f"{partner} is {offset:g} nm off {name}"))
            pairs += count
            names = f"{west.getName()} to {east.getName()}"
            if not count:
                fail(f"{names}: no east pin has a west partner")
                bad_pairs += 1
            if split:
                fail(f"{names}: {len(split)} of {count} pin pairs are open or split, such as {split[0]}")
                bad_pairs += 1
            if apart:
                fail(f"{names}: {len(apart)} of {count} pin pairs are apart, worst {max(apart)[1]}")
                bad_pairs += 1
    if not bad_pairs:
        passed(f"{pairs} east pins of 6 tile pairs each on one net with its west partner, worst offset {worst:g} nm")
    else:
        fail(f"{bad_pairs} faults in the {pairs} pin pairs between neighbouring tiles, worst offset {worst:g} nm")


def check_srams(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM_MASTER:
            continue
        match = re.search(r"(\d+)", inst.getName())
        if not match or int(match.group(1)) in banks:
            fail(f"SRAM {inst.getName()} carries no bank number of its own")
            continue
        banks[int(match.group(1))] = inst
    if sorted(banks) != sorted(BANK_PLACES):
        fail(f"the SRAMs serve banks {sorted(banks)}, not {sorted(BANK_PLACES)}")
        return
    passed(f"{len(banks)} SRAMs, one for each bank")

    # Columns, levels and orientations
    members = {}
    for bank, (column, level) in BANK_PLACES.items():
        members.setdefault(column, {})[level] = banks[bank]
    misplaced = 0
    for column, places in sorted(members.items()):
        lower = places["lower"].getBBox()
        upper = places["upper"].getBBox()
        orient = "MY" if column % 2 == 0 else "R0"
        names = f"{places['lower'].getName()} and {places['upper'].getName()}"
        if lower.xMin() != upper.xMin():
            fail(f"column {column}: {names} do not stand in one column")
            misplaced += 1
        elif not 0 < upper.yMin() - lower.yMax() <= BANK_GAP_LIMIT * units:
            fail(f"column {column}: {places['upper'].getName()} stands {(upper.yMin() - lower.yMax()) / units} um "
                 f"above {places['lower'].getName()}, not above it within {BANK_GAP_LIMIT} um")
            misplaced += 1
        elif upper.yMax() != die.yMax():
            fail(f"column {column}: {places['upper'].getName()} ends {(die.yMax() - upper.yMax()) / units} um below the north edge")
            misplaced += 1
        if column and lower.xMin() <= members[column - 1]["lower"].getBBox().xMin():
            fail(f"column {column} does not stand east of column {column - 1}")
            misplaced += 1
        for inst in places.values():
            if str(inst.getOrient()) != orient:
                fail(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
                misplaced += 1
    if not misplaced:
        passed("banks 1, 5 (MY) and 2, 6 (R0) in pair A, banks 3, 0 (MY) and 4, 7 (R0) in pair B, "
               "each column up to the north edge with a gap between its banks")

    # Pin edges face the channel of each pair
    for first, name in ((0, "A"), (2, "B")):
        west = list(members[first].values())
        east = list(members[first + 1].values())
        channel = (min(inst.getBBox().xMin() for inst in east) - max(inst.getBBox().xMax() for inst in west)) / units
        turned = []
        for inst in west + east:
            box = inst.getBBox()
            middle = (box.xMin() + box.xMax()) / 2
            pins = [iterm.getBBox() for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
            mean = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / max(len(pins), 1)
            if not pins or (inst in west) != (mean > middle):
                turned.append(inst.getName())
        if turned:
            fail(f"pair {name}: {turned[0]} turns its pins away from the channel")
        elif abs(channel - SRAM_CHANNEL) > 1e-6:
            fail(f"pair {name}: channel is {channel:.3f} um, not {SRAM_CHANNEL} um")
        else:
            passed(f"pair {name}: face to face across a {channel:.3f} um channel")


def check_notch(block, notch):
    units = block.getDbUnitsPerMicron()
    x1, y1, x2, y2 = notch
    passed(f"notch from ({x1 / units}, {y1 / units}) um to the north-east corner, "
           f"{(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um, found from the die outline")

    # Blockages
    if any(covers(blockage.getBBox(), notch) for blockage in block.getBlockages()):
        passed("a placement blockage covers the notch")
    else:
        fail("no placement blockage covers the notch")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None and covers(obstruction.getBBox(), notch)}
    routing = [layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    open_layers = [name for name in routing if name not in blocked]
    if open_layers:
        fail(f"no routing obstruction covers the notch on {open_layers}")
    else:
        passed(f"routing obstructions cover the notch on all {len(routing)} routing layers")

    # Instances, rows and pins
    insts = list(block.getInsts())
    inside = [inst.getName() for inst in insts if overlaps(inst.getBBox(), notch)]
    if inside:
        fail(f"{len(inside)} instances overlap the notch, such as {inside[0]}")
    else:
        passed(f"none of {len(insts)} instances overlaps the notch")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
    if rows:
        fail(f"{len(rows)} rows reach into the notch, such as {rows[0]}")
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes() if overlaps(box, notch)]
    if pins:
        fail(f"{len(pins)} pin shapes lie in the notch, such as {pins[0]}")
    if not rows and not pins:
        passed("no row or pin reaches into the notch")

    # Power grid
    die = block.getDieArea()
    shapes = 0
    inside = 0
    beyond = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                shapes += 1
                if overlaps(wire, notch):
                    inside += 1
                reach = max(die.xMin() - wire.xMin(), die.yMin() - wire.yMin(), wire.xMax() - die.xMax(), wire.yMax() - die.yMax())
                if reach > 0:
                    beyond.append(reach)
    if not shapes:
        fail("the top has no power grid")
    elif inside:
        fail(f"{inside} of {shapes} power shapes lie in the notch")
    else:
        passed(f"none of {shapes} power shapes lies in the notch")
    if beyond:
        fail(f"{len(beyond)} power shapes reach beyond the die, by up to {max(beyond) * 1000 / units:g} nm")
    elif shapes:
        passed("every power shape lies inside the die")


def check_pins(block, tiles):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    strip_east = tiles[("s", 0)].getBBox().xMin()

    # Sides and layers of the signal pins
    wrong = 0
    signals = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        rule = next(((edge, layer) for pattern, edge, layer in PIN_SIDES if pattern.match(name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if rule is None:
            fail(f"pin {name} belongs to no edge")
            wrong += 1
            continue
        if not boxes:
            fail(f"pin {name} is not placed")
            wrong += 1
            continue
        edge, layer = rule
        for box in boxes:
            if box.getTechLayer().getName() != layer:
                fail(f"pin {name} is on {box.getTechLayer().getName()}, not {layer}")
                wrong += 1
            if edge == "west" and box.xMin() != die.xMin():
                fail(f"pin {name} is not on the west edge")
                wrong += 1
            elif edge == "south" and (box.yMin() != die.yMin() or box.xMax() > strip_east):
                fail(f"pin {name} is not on the south edge under the strip")
                wrong += 1
    if not wrong:
        passed(f"{signals} signal pins on their edges: core_clk west on M6, the streams west on M4, "
               f"results, record, APB and scan south on M5 under the strip")

    # Clock pin in the row channel
    clock = block.findBTerm("core_clk")
    boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock is not None else []
    if boxes:
        low = tiles[("s", 0)].getBBox().yMax()
        high = tiles[("n", 0)].getBBox().yMin()
        centre = (boxes[0].yMin() + boxes[0].yMax()) / 2
        offset = (centre - (low + high) / 2) * 1000 / units
        if not low < centre < high:
            fail(f"core_clk at y {centre / units} um is outside the row channel")
        else:
            passed(f"core_clk in the row channel, {offset:g} nm from its middle")
    else:
        fail("core_clk has no pin")

    # Supply pins
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm is not None else []
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        if layers != ["M9"]:
            fail(f"{name} pins are on {layers or 'no layer'}, not M9 alone")
        else:
            passed(f"{name} pins are {len(boxes)} M9 straps")

    # Every pin inside the die
    beyond = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                reach = max(die.xMin() - box.xMin(), die.yMin() - box.yMin(), box.xMax() - die.xMax(), box.yMax() - die.yMax())
                if reach > 0:
                    beyond.append((reach, bterm.getName()))
    if beyond:
        reach, name = max(beyond)
        fail(f"{len(beyond)} pin shapes reach beyond the die, by up to {reach * 1000 / units:g} nm ({name})")
    else:
        passed("every pin shape lies inside the die")


def count_cells(block):
    counts = {"logic": 0, "logic_slvt": 0, "all": 0, "all_slvt": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        slvt = master.getName().endswith("_SL")
        counts["all"] += 1
        counts["all_slvt"] += slvt
        if not PHYSICAL_ONLY.match(master.getName()):
            counts["logic"] += 1
            counts["logic_slvt"] += slvt
    return counts


def check_vt(block, tile_block):
    top = count_cells(block)
    tile = count_cells(tile_block)
    tiles = sum(ROW_LENGTHS.values())
    if not top["logic"] or not tile["logic"]:
        fail("the top or the tile has no logic cells to count")
        return

    # Physical-only cells included, reported only
    cells = top["all"] + tiles * tile["all"]
    slvt = top["all_slvt"] + tiles * tile["all_slvt"]
    passed(f"SLVT is {100.0 * slvt / cells:.1f}% of {cells} cells with tap, fill, decap and tie cells "
           f"(top {top['all']}, tile {tile['all']}), reported only")

    # Logic and clock cells, judged
    cells = top["logic"] + tiles * tile["logic"]
    slvt = top["logic_slvt"] + tiles * tile["logic_slvt"]
    share = 100.0 * slvt / cells
    message = (f"SLVT is {share:.1f}% of {cells} logic and clock cells (top {top['logic_slvt']} of {top['logic']}, "
               f"each of {tiles} tiles {tile['logic_slvt']} of {tile['logic']}), judged against {SLVT_LIMIT}%")
    if share > SLVT_LIMIT:
        fail(message)
    else:
        passed(message)


def report_tile_utilisation(tile_block):
    units = tile_block.getDbUnitsPerMicron()
    core = tile_block.getCoreArea()
    area = 0
    for inst in tile_block.getInsts():
        master = inst.getMaster()
        if not FILL.match(master.getName()):
            area += master.getWidth() * master.getHeight()
    passed(f"tile utilization as placed is {100.0 * area / (core.dx() * core.dy()):.1f}% "
           f"({area / units ** 2:.0f} um2 of cells without fill and decap in {core.dx() * core.dy() / units ** 2:.0f} um2 of core), "
           f"reported only: the target is {TILE_TARGET_UTILISATION}% at the floorplan and the tile's own check judges it")


def check_layers(block, top_layer, notch, routed):
    allowed = LAYERS[: LAYERS.index(top_layer) + 1]

    # Flow settings
    with open("flow/svb/corners.tcl") as source:
        settings = source.read()
    found = re.findall(r"set_routing_layers\s+(.*)", settings)
    ranges = [last for line in found for _, last in re.findall(r"(M\d)-(M\d)", line)]
    if not ranges:
        fail("flow/svb/corners.tcl sets no routing layers")
    elif any(last not in allowed for last in ranges):
        fail(f"the flow routes above {top_layer}: {found}")
    else:
        passed(f"the flow routes signals and clocks on {top_layer} and below: {found[0].strip()}")

    if not routed:
        print("check_top: routed wires not checked, --routed not given", flush=True)
        return

    # Routed signal wires
    per_layer = {}
    high = []
    inside = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                per_layer[layer] = per_layer.get(layer, 0) + 1
                if layer not in allowed:
                    high.append(net.getName())
                if overlaps(shape, notch):
                    inside.append(net.getName())
    if not per_layer:
        fail("--routed given, but the top holds no routed signal wire")
        return
    counts = ", ".join(f"{layer} {per_layer[layer]}" for layer in sorted(per_layer))
    if high:
        fail(f"{len(high)} signal shapes above {top_layer}, such as on {high[0]} (wires and vias by top layer: {counts})")
    else:
        passed(f"signal wires and vias on {top_layer} and below ({counts})")
    if inside:
        fail(f"{len(inside)} signal wires and vias lie in the notch, such as on {inside[0]}")
    else:
        passed(f"none of {sum(per_layer.values())} signal wires and vias lies in the notch")


def main():
    parser = argparse.ArgumentParser(
        description="Check the top's layout against its floorplan targets. "
                    "Run it under openroad -python -exit from the project's root.")
    parser.add_argument("--top", required=True, help="database of the top, placed or later")
    parser.add_argument("--tile", required=True, help="database of the routed tile")
    parser.add_argument("--routed", action="store_true", help="also check the routed wires")
    parser.add_argument("--limits", default="signoff/svb.limits.toml")
    args = parser.parse_args()
    start = time.time()

    with open(args.limits, "rb") as limits:
        top_layer = tomllib.load(limits)["routing"]["top_layer"]

    print(f"check_top: reading {args.tile}", flush=True)
    tile_database, tile_block = open_block(args.tile)
    print(f"check_top: reading {args.top}", flush=True)
    top_database, block = open_block(args.top)

    # Tiles and their links
    tiles = find_tiles(block)
    check_tiles(block, tiles, tile_block)
    check_links(block, tiles)

    # Strip, notch and pins
    check_srams(block)
    notch = find_notch(block)
    check_notch(block, notch)
    check_pins(block, tiles)

    # Cells and wires
    check_vt(block, tile_block)
    report_tile_utilisation(tile_block)
    check_layers(block, top_layer, notch, args.routed)

    elapsed = time.time() - start
    if failures:
        print(f"check_top: {len(failures)} failures in {elapsed:.0f} s")
        sys.exit(1)
    print(f"check_top: all checks pass in {elapsed:.0f} s")


# Report a crash as a failure of its own
try:
    main()
except Exception as error:
    print(f"check_top: FAIL cannot run: {type(error).__name__}: {error}", flush=True)
    sys.exit(1)
