#!/usr/bin/env python3
"""Power of both levels by part, from the sign-off runs' reports"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TILE = "svb_tile"
SRAM = "fakeram7_256x256"
TOLERANCE_MW = 0.01


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path} does not exist or is empty")
    return path


def progress(text):
    print(f"power_split: {text}", flush=True)


def read_script(path):
    """Corner, parasitics and activity that the power run used"""
    text = need(path).read_text()
    values = {}
    for key in ("spef", "annotate", "odb"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise ReportError(f"{path}: no ::so::{key}")
        values[key] = match.group(1)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not libs:
        raise ReportError(f"{path}: no ::so::libs")
    corners = set(re.findall(r"asap7sc7p5t_\w+?_(SS|TT|FF)_nldm", libs.group(1)))
    if len(corners) != 1:
        raise ReportError(f"{path}: expected the cells of one corner, found {sorted(corners) or 'none'}")
    values["corner"] = corners.pop()
    return values


def read_log(path):
    """Number of annotated pins; the run must have finished"""
    lines = need(path).read_text().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if errors:
        raise ReportError(f"{path}: {errors[0]}")
    if "SCRIPT FINISHED" not in lines:
        raise ReportError(f"{path}: the power run did not finish")
    pins = [line for line in lines if line.startswith("PINS ")]
    if len(pins) != 1 or not re.fullmatch(r"PINS \d+", pins[0]):
        raise ReportError(f"{path}: no PINS line")
    if any(line.startswith("NO LIBERTY") for line in lines):
        raise ReportError(f"{path}: an instance has no Liberty")
    return int(pins[0].split()[1])


def read_groups(path):
    """Instances of the clock tree and the registers, as sign-off grouped them"""
    lines = need(path).read_text().splitlines()
    if "SCRIPT FINISHED" not in lines:
        raise ReportError(f"{path}: the grouping run did not finish")
    groups = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("GROUP "):
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                raise ReportError(f"{path}:{number}: unparsed group line '{line}'")
            groups.setdefault(fields[2], set()).add(fields[1])
    if not groups:
        raise ReportError(f"{path}: no GROUP lines")
    return groups


def read_instances(path):
    """Rows of instance, cell and the four powers in W"""
    rows = []
    with need(path).open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise ReportError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed row '{line.strip()}'") from None
            if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
                raise ReportError(f"{path}:{number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_components(path):
    """Number of instances in the layout that the power run read"""
    with need(path).open() as layout:
        for line in layout:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise ReportError(f"{path}: no COMPONENTS line")


def read_workload(annotate):
    """The bench run that gave the activity"""
    folder = Path(annotate).parent
    command = need(folder / "run.log.cmd").read_text()
    test = re.search(r"\+test=(\S+)", command)
    period = re.search(r"\+period_ns=(\S+)", command)
    if not test or not period:
        raise ReportError(f"{folder / 'run.log.cmd'}: no +test or +period_ns")
    return test.group(1), float(period.group(1))


def read_report(path):
    report = json.loads(need(path).read_text())
    try:
        figures = report["figures"]
        power = report["checks"]["power"]
        return {
            "verdict": report["verdict"],
            "power_mw": figures["power_mw"],
            "clock_power_mw": figures["clock_power_mw"],
            "sequential_power_mw": figures["sequential_power_mw"],
            "combinational_power_mw": figures["combinational_power_mw"],
            "macro_power_mw": figures["macro_power_mw"],
            "workload_ns": figures["workload_ns"],
            "notes": power.get("notes", []),
            "items": {item["name"]: item["text"] for item in power["items"]},
        }
    except (KeyError, TypeError) as missing:
        raise ReportError(f"{path}: no {missing}") from None


def read_level(run):
    power = run / "power"
    level = {"run": run}
    level["script"] = read_script(power / "power.tcl")
    level["pins"] = read_log(power / "power.log")
    level["groups"] = read_groups(power / "clocks.log")
    level["rows"] = read_instances(power / "instances.tsv")
    components = read_components(run / "layout" / "final.def")
    if len(level["rows"]) != components:
        raise ReportError(f"{power / 'instances.tsv'}: {len(level['rows'])} instances, but the layout has {components}")
    listed = {row[0] for row in level["rows"]}
    missing = [name for name in level["groups"] if name not in listed]
    if missing:
        raise ReportError(f"{power / 'instances.tsv'}: {len(missing)} grouped instances missing, such as {missing[0]}")
    level["report"] = read_report(run / "report.json")
    level["workload"] = read_workload(level["script"]["annotate"])
    progress(f"read {run}: {len(level['rows'])} instances, {level['pins']} annotated pins, "
             f"corner {level['script']['corner']}, workload test={level['workload'][0]}")
    return level


def split(level, macro_mw):
    """Dynamic and leakage power in mW of each part of a level"""
    parts = {}

    def add(part, dynamic, leakage, count=1):
        entry = parts.setdefault(part, [0.0, 0.0, 0])
        entry[0] += dynamic * 1e3
        entry[1] += leakage * 1e3
        entry[2] += count

    for name, cell, internal, switching, leakage, total in level["rows"]:
        groups = level["groups"].get(name, set())
        if cell == TILE:
            add("tiles", internal + switching, leakage)
        elif cell == SRAM:
            add("SRAM banks", internal + switching, leakage)
        elif "_ASAP7_" not in cell:
            raise ReportError(f"{name} is a {cell}, which is neither a cell of the kit, a tile nor an SRAM")
        elif "clock" in groups:
            add("clock tree", internal + switching, leakage)
        else:
            add("logic", internal + switching, leakage)
    if "SRAM banks" in parts and SRAM in macro_mw:
        parts["SRAM banks"][0] += macro_mw[SRAM] * parts["SRAM banks"][2]
    return parts


def check(name, computed, recorded):
    if abs(computed - recorded) > TOLERANCE_MW:
        raise ReportError(f"{name}: {computed:.3f} mW from the reports, {recorded:.3f} mW in the run's report.json")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=Path("build/signoff/svb"), help="sign-off run of the top")
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/svb_tile"), help="sign-off run of the tile")
    parser.add_argument("--limits", type=Path, default=Path("signoff/svb.limits.toml"),
                        help="the top's limits, for the SRAM's power budget")
    parser.add_argument("--csv", type=Path, help="also write the split to this file")
    arguments = parser.parse_args()

    try:
        limits = tomllib.loads(need(arguments.limits).read_text())
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        if SRAM not in macro_mw:
            raise ReportError(f"{arguments.limits}: no power.macro_mw.{SRAM}")
        top = read_level(arguments.top)
        tile = read_level(arguments.tile)

        # Split the tile, then the top with every tile at the tile's own total
        tile_parts = split(tile, {})
        tile_total = sum(dynamic + leakage for dynamic, leakage, _ in tile_parts.values())
        check("tile total", tile_total, tile["report"]["power_mw"])
        check("tile clock tree", sum(tile_parts["clock tree"][:2]), tile["report"]["clock_power_mw"])

        top_parts = split(top, macro_mw)
        if top_parts.get("tiles", [0, 0, 0])[2] != 8 or top_parts.get("SRAM banks", [0, 0, 0])[2] != 8:
            raise ReportError(f"{arguments.top}: expected 8 tiles and 8 SRAMs in instances.tsv")
        if sum(top_parts["tiles"][:2]) != 0.0:
            raise ReportError(f"{arguments.top}: the tiles have power of their own in instances.tsv")
        top_parts["tiles"] = [8 * sum(part[0] for part in tile_parts.values()),
                              8 * sum(part[1] for part in tile_parts.values()), 8]
        top_total = sum(dynamic + leakage for dynamic, leakage, _ in top_parts.values())
        check("top total", top_total, top["report"]["power_mw"])
        check("top clock tree", sum(top_parts["clock tree"][:2]), top["report"]["clock_power_mw"])
        check("top logic", sum(top_parts["logic"][:2]),
              top["report"]["sequential_power_mw"] + top["report"]["combinational_power_mw"])
        check("top tiles and SRAM banks", sum(top_parts["tiles"][:2]) + sum(top_parts["SRAM banks"][:2]),
              top["report"]["macro_power_mw"])
        tile_note = f"each {TILE} counts with the {tile['report']['power_mw']:.3f} mW of its own run"
        if tile_note not in top["report"]["notes"]:
            raise ReportError(f"{arguments.top}/report.json: no note '{tile_note}', so the top did not take this tile run")
    except ReportError as problem:
        print(f"power_split: FAIL {problem}")
        return 1

    # Print each level
    rows = []
    for label, level, parts in (("svb_tile", tile, tile_parts), ("svb", top, top_parts)):
        test, period = level["workload"]
        total = sum(dynamic + leakage for dynamic, leakage, _ in parts.values())
        print()
        print(f"{label}: {total:.2f} mW at {level['script']['corner']}, activity of the bench run test={test} "
              f"(core_clk {period:g} ns, {level['report']['workload_ns']:,.0f} ns simulated), "
              f"from {level['run']}, {level['pins']} pins annotated")
        print(f"  {'part':<34} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
        for part in ("tiles", "SRAM banks", "clock tree", "logic"):
            if part not in parts:
                continue
            dynamic, leakage, count = parts[part]
            name = "strip logic" if label == "svb" and part == "logic" else part
            if part == "tiles":
                name = f"tiles, 8 x {tile_total:.3f} mW"
            elif part == "SRAM banks":
                name = f"SRAM banks, 8 x ({(dynamic - macro_mw[SRAM] * count + leakage) / count:.3f} + " \
                       f"{macro_mw[SRAM]:g}) mW"
            print(f"  {name:<34} {dynamic:11.2f} {leakage:11.3f} {dynamic + leakage:9.2f} "
                  f"{100 * (dynamic + leakage) / total:5.1f}%")
            rows.append((label, part, dynamic, leakage))
        leakage = sum(leakage for _, leakage, _ in parts.values())
        print(f"  {'all leakage':<34} {'':>11} {leakage:11.3f} {leakage:9.3f} {100 * leakage / total:5.1f}%")
        print(f"  {'total':<34} {total - leakage:11.2f} {leakage:11.3f} {total:9.2f}")
    print()
    print(f"power_split: the SRAM banks are an estimate: Liberty's typical figure plus the "
          f"{macro_mw[SRAM]:g} mW a bank of power.macro_mw in {arguments.limits}")

    if arguments.csv:
        with arguments.csv.open("w") as table:
            table.write("level,part,dynamic_mw,leakage_mw,total_mw\n")
            for label, part, dynamic, leakage in rows:
                table.write(f"{label},{part},{dynamic:.4f},{leakage:.4f},{dynamic + leakage:.4f}\n")
    progress("PASS, every total matches its run's report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
