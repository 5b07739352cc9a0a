#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = ("RVT", "LVT", "SLVT", "other")
SUFFIX_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(\w+)$")
# The kit gives these layout-only cells a LEF view and no Liberty view.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_\w+$")
GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
POWER_UNIT = re.compile(r"^(\d+(?:\.\d*)?)\s*([fpnum]?)W$")
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
AGREEMENT = 0.005


class InputError(Exception):
    pass


def number(text, what):
    try:
        return float(text.strip('"'))
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number")


# LIBERTY
def read_liberty(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    library = None
    unit = None
    nominal = {}
    cells = {}
    depth = 0
    in_comment = False
    cell = None
    group = None

    with opener(path, "rt") as handle:
        for line_number, line in enumerate(handle, 1):
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            while "/*" in line:
                start = line.find("/*")
                end = line.find("*/", start + 2)
                if end < 0:
                    line = line[:start]
                    in_comment = True
                    break
                line = line[:start] + line[end + 2:]

            # Timing tables sit deep inside pin groups and are skipped unread.
            if depth > 2 and group is None and "{" not in line and "}" not in line:
                continue
            text = line.strip()
            if not text:
                continue
            bare = re.sub(r'"[^"]*"', '""', text) if '"' in text else text
            opens = bare.count("{")
            closes = bare.count("}")
            where = f"{path} line {line_number}"

            header = GROUP.match(text) if opens else None
            if header:
                name, argument = header.group(1), header.group(2).strip().strip('"')
                if depth == 0 and name == "library":
                    library = argument
                elif depth == 1 and name == "cell":
                    cell = {"name": argument, "groups": [], "cell_leakage": None, "line": line_number}
                elif depth == 2 and cell is not None and name == "leakage_power":
                    group = {"line": line_number}
            elif not opens and not closes:
                attribute = ATTRIBUTE.match(text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if depth == 1 and key == "leakage_power_unit":
                        unit = value
                    elif depth == 1 and key in ("nom_process", "nom_voltage", "nom_temperature"):
                        nominal[key] = number(value, where)
                    elif depth == 2 and cell is not None and key == "cell_leakage_power":
                        cell["cell_leakage"] = number(value, where)
                    elif depth == 3 and group is not None and key in ("value", "when", "related_pg_pin"):
                        group[key] = number(value, where) if key == "value" else value

            depth += opens - closes
            if depth < 0:
                raise InputError(f"{where}: unbalanced '}}'")
            if group is not None and depth < 3:
                if "value" not in group:
                    raise InputError(f"{path} line {group['line']}: leakage_power group of {cell['name']} has no value")
                cell["groups"].append(group)
                group = None
            if cell is not None and depth < 2:
                if cell["name"] in cells:
                    raise InputError(f"{where}: cell {cell['name']} is defined twice")
                cells[cell["name"]] = cell
                cell = None

    if in_comment or depth != 0:
        raise InputError(f"{path} ends inside a comment or group")
    if library is None:
        raise InputError(f"{path} has no library group")
    if not cells:
        raise InputError(f"{path} has no cells")
    if unit is None:
        raise InputError(f"{path} gives no leakage_power_unit")
    scale = POWER_UNIT.match(unit)
    if not scale:
        raise InputError(f"{path}: leakage_power_unit '{unit}' is not understood")
    watts = float(scale.group(1)) * UNIT_SCALE[scale.group(2)]
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        if key not in nominal:
            raise InputError(f"{path} gives no {key}")
    return {"unit": unit, "watts": watts, "nominal": nominal, "cells": cells}


# Per supply pin, the mean of the state-dependent values, or the single value when no state is given.
def cell_leakage(cell):
    states = defaultdict(list)
    plain = defaultdict(float)
    for group in cell["groups"]:
        pin = group.get("related_pg_pin", "")
        if "when" in group:
            states[pin].append(group["value"])
        else:
            plain[pin] += group["value"]
    if not cell["groups"]:
        return cell["cell_leakage"], None
    estimate = 0.0
    for pin in set(states) | set(plain):
        estimate += sum(states[pin]) / len(states[pin]) if states[pin] else plain[pin]
    kit_value = sum(plain.values()) if plain and states else None
    return estimate, kit_value


def read_libraries(paths):
    leakage = {}
    nominal = None
    units = set()
    agree = 0
    compared = 0
    for path in paths:
        library = read_liberty(path)
        if nominal is None:
            nominal = library["nominal"]
        elif library["nominal"] != nominal:
            raise InputError(f"{path} is at {library['nominal']}, the first library at {nominal}: more than one corner")
        units.add(library["unit"])
        for name, cell in library["cells"].items():
            estimate, kit_value = cell_leakage(cell)
            if estimate is None:
                continue
            watts = estimate * library["watts"]
            if name in leakage and abs(leakage[name] - watts) > 1e-3 * max(leakage[name], watts):
                raise InputError(f"{path}: cell {name} is given twice with different leakage")
            leakage[name] = watts
            if kit_value is not None:
                compared += 1
                if abs(kit_value - estimate) <= AGREEMENT * max(kit_value, estimate, 1e-30):
                    agree += 1
    return leakage, nominal, sorted(units), agree, compared


# DEF COMPONENTS
def read_components(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    design = None
    declared = None
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                declared = int(words[1])
                break
        if declared is None:
            raise InputError(f"{path} has no COMPONENTS section")
        if design is None:
            raise InputError(f"{path} names no DESIGN before its components")

        statement = []
        closed = False
        for line in handle:
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                closed = True
                break
            if not text:
                continue
            statement.extend(text.split())
            if not text.endswith(";"):
                continue
            if len(statement) < 4 or statement[0] != "-" or statement[1] in ("+", ";") or statement[2] in ("+", ";"):
                raise InputError(f"{path}: cannot read component '{' '.join(statement)}'")
            masters[statement[2]] += 1
            statement = []
        if not closed or statement:
            raise InputError(f"{path}: COMPONENTS section does not end cleanly")

    seen = sum(masters.values())
    if seen != declared:
        raise InputError(f"{path} declares {declared} components and lists {seen}")
    return design, masters


# LEVEL TOTALS
def empty_level():
    return {flavour: {"cells": 0, "physical": 0, "watts": 0.0} for flavour in FLAVOURS}


def count_level(masters, leakage, skip, problems, left_out, physical_seen, where):
    level = empty_level()
    for master, count in sorted(masters.items()):
        if master in skip:
            continue
        kit = KIT_CELL.search(master)
        if not kit:
            left_out[where][master] += count
            continue
        flavour = SUFFIX_FLAVOUR.get(kit.group(1), "other")
        row = level[flavour]
        row["cells"] += count
        if master in leakage:
            row["watts"] += count * leakage[master]
        elif PHYSICAL_ONLY.match(master):
            row["physical"] += count
            physical_seen[where][master] += count
        else:
            problems.append(f"{where}: {count} x {master} is a standard cell with no Liberty leakage in the given libraries")
    return level


def scaled(level, factor):
    return {flavour: {key: value * factor for key, value in row.items()} for flavour, row in level.items()}


def added(first, second):
    return {flavour: {key: first[flavour][key] + second[flavour][key] for key in first[flavour]} for flavour in FLAVOURS}


def total_watts(level):
    return sum(row["watts"] for row in level.values())


def level_table(title, level):
    lines = [title, f"  {'flavour':<8} {'cells':>10} {'tap/fill':>10} {'leakage uW':>12} {'share %':>8}"]
    whole = total_watts(level)
    for flavour in FLAVOURS:
        row = level[flavour]
        share = 100.0 * row["watts"] / whole if whole > 0 else 0.0
        lines.append(f"  {flavour:<8} {row['cells']:>10d} {row['physical']:>10d} {row['watts'] * 1e6:>12.3f} {share:>8.1f}")
    lines.append(f"  {'total':<8} {sum(row['cells'] for row in level.values()):>10d} "
                 f"{sum(row['physical'] for row in level.values()):>10d} {whole * 1e6:>12.3f} {100.0 if whole > 0 else 0.0:>8.1f}")
    return lines


def change_pct(before, after):
    return 100.0 * (after - before) / before if before > 0 else float("nan")


def main():
    parser = argparse.ArgumentParser(description="standard-cell leakage by threshold flavour, before and after a change")
    parser.add_argument("--before-top", required=True)
    parser.add_argument("--before-block", required=True)
    parser.add_argument("--after-top", required=True)
    parser.add_argument("--after-block", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the corner, repeatable")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    # A report must be asked for by name, so that a limit left out of a call can't pass as a report.
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--min-reduction-pct", type=float, help="the after figure must be at least this far below")
    mode.add_argument("--max-increase-pct", type=float, help="the after figure may be at most this far above")
    mode.add_argument("--report-only", action="store_true", help="give the change with no verdict")
    args = parser.parse_args()

    lines = [f"Standard-cell leakage by threshold flavour at {args.corner}",
             "Generated by scripts/leakage_by_flavour.py", ""]

    def finish(verdict):
        lines.append(verdict)
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        try:
            with open(args.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"LEAKAGE ERROR: cannot write {args.report}: {error}")
            return 1
        return 1 if verdict.startswith("FAIL") else 0

    try:
        leakage, nominal, units, agree, compared = read_libraries(args.lib)
        levels = {}
        for stage in ("before", "after"):
            top_path = getattr(args, f"{stage}_top")
            block_path = getattr(args, f"{stage}_block")
            block_design, block_masters = read_components(block_path)
            top_design, top_masters = read_components(top_path)
            copies = top_masters.get(block_design, 0)
            if copies <= 0:
                raise InputError(f"{top_path} ({top_design}) has no instance of {block_design}, the design of {block_path}")
            levels[stage] = {"top": (top_path, top_design, top_masters), "block": (block_path, block_design, block_masters),
                             "copies": copies}
    except InputError as error:
        lines.append(f"LEAKAGE ERROR: {error}")
        return finish(f"FAIL leakage: inputs not read at {args.corner}")

    # HEADER
    lines.append(f"Libraries   {len(args.lib)} files at nominal process {nominal['nom_process']:g}, {nominal['nom_voltage']:g} V, "
                 f"{nominal['nom_temperature']:g} C, leakage_power_unit {', '.join(units)}, {len(leakage)} cells with leakage")
    lines.append("Estimate    A cell's leakage is the plain mean of its state-dependent leakage_power values (groups with a")
    lines.append("            when condition), summed over its supply pins, so every listed state weighs the same. A timer")
    lines.append("            weighs each state by its probability from pin activity (0.5 per pin by default, and output")
    lines.append("            pins follow their functions), so its figure differs by some percent. The kit also lists one")
    lines.append(f"            state-independent value per pin, within {100 * AGREEMENT:g}% of the mean for {agree} of {compared} cells.")
    lines.append("Tap/fill    Tap, filler and decap cells count as cells of their flavour. Those that the libraries")
    lines.append("            do not hold count at 0 uW (column tap/fill).")
    lines.append("Partition   Each copy in the top takes the partition DEF's cells, so every copy changes alike.")
    for stage in ("before", "after"):
        level = levels[stage]
        lines.append(f"{stage.capitalize():<11} top {level['top'][0]}, partition {level['block'][0]} "
                     f"({level['copies']} copies of {level['block'][1]})")
    lines.append("")

    # COUNTS
    problems = []
    left_out = defaultdict(Counter)
    physical_seen = defaultdict(Counter)
    results = {}
    for stage in ("before", "after"):
        level = levels[stage]
        top_path, top_design, top_masters = level["top"]
        block_path, block_design, block_masters = level["block"]
        block = count_level(block_masters, leakage, set(), problems, left_out, physical_seen, f"{stage} {block_design}")
        top = count_level(top_masters, leakage, {block_design}, problems, left_out, physical_seen, f"{stage} {top_design}")
        copies = scaled(block, level["copies"])
        results[stage] = {"block": block, "copies": copies, "top": top, "whole": added(copies, top),
                          "names": (block_design, top_design, level["copies"])}
    if problems:
        lines.extend(f"LEAKAGE ERROR: {problem}" for problem in problems)
        return finish(f"FAIL leakage: standard cells without Liberty leakage at {args.corner}")

    for stage in ("before", "after"):
        block_design, top_design, copies = results[stage]["names"]
        lines.append(stage.upper())
        lines.extend(level_table(f"{block_design}, one copy", results[stage]["block"]))
        lines.extend(level_table(f"{block_design} x {copies}", results[stage]["copies"]))
        lines.extend(level_table(f"{top_design}, own cells", results[stage]["top"]))
        lines.extend(level_table("whole block", results[stage]["whole"]))
        lines.append("")

    # CHANGE
    lines.append("CHANGE")
    lines.append(f"  {'level':<24} {'before uW':>12} {'after uW':>12} {'change %':>9}")
    for key, label in (("copies", "partitions"), ("top", "top, own cells"), ("whole", "whole block")):
        before = total_watts(results["before"][key])
        after = total_watts(results["after"][key])
        lines.append(f"  {label:<24} {before * 1e6:>12.3f} {after * 1e6:>12.3f} {change_pct(before, after):>+9.1f}")
    lines.append("")

    lines.append("LEFT OUT")
    for stage in ("before", "after"):
        block_design, top_design, copies = results[stage]["names"]
        for where in (f"{stage} {block_design}", f"{stage} {top_design}"):
            if physical_seen[where]:
                lines.append(f"  {where}, at 0 uW with no Liberty view: "
                             + ", ".join(f"{master} {count}" for master, count in sorted(physical_seen[where].items())))
            outside = [f"{block_design} {copies} (counted from the partition DEF)"] if where.endswith(top_design) else []
            outside += [f"{master} {count}" + (" (its Liberty leakage is ignored)" if master in leakage else "")
                        for master, count in sorted(left_out[where].items())]
            if outside:
                lines.append(f"  {where}, not standard cells: " + ", ".join(outside))
    lines.append("")

    before = total_watts(results["before"]["whole"])
    after = total_watts(results["after"]["whole"])
    if before <= 0:
        return finish(f"FAIL leakage: whole block has no standard-cell leakage before the change at {args.corner}")
    change = change_pct(before, after)
    if args.report_only:
        return finish(f"leakage: whole block {change:+.1f}% at {args.corner}")
    if args.min_reduction_pct is not None:
        verdict = "PASS" if -change >= args.min_reduction_pct else "FAIL"
        return finish(f"{verdict} leakage: whole block {change:+.1f}% at {args.corner} (limit -{args.min_reduction_pct:g}%)")

    verdict = "PASS" if after <= before * (1.0 + args.max_increase_pct / 100.0) else "FAIL"
    return finish(f"{verdict} leakage: whole block {after * 1e6:.3f} against {before * 1e6:.3f} uW, {change:+.1f}% at "
                  f"{args.corner} (limit {args.max_increase_pct:+g}%)")


if __name__ == "__main__":
    sys.exit(main())
