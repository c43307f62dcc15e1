#!/usr/bin/env python3
"""Holds a level to the utilization, SLVT, hold-buffer and channel targets of the specification."""

import argparse
import os
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

# Targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 1.0
SLVT_MAX_PCT = 35.0
HOLD_MAX_PCT = {"reasm_slice": 10.0}
HOLD_MAX_OTHER_PCT = 8.0
CHANNEL_MAX_UM = 12.0

SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
ROTATED = {"W", "E", "FW", "FE"}

VERILOG_DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "integer", "genvar", "specparam",
}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_NOISE = re.compile(r"(\\\S+)|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


class InputError(Exception):
    pass


class Result:
    def __init__(self, key, title):
        self.key = key
        self.title = title
        self.lines = []
        self.passed = False
        self.figure = ""

    def add(self, text=""):
        self.lines.append(text)

    def verdict(self):
        return f"{'PASS' if self.passed else 'FAIL'} {self.key} {self.figure}"


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# paths below the working folder are shown relative to it
def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(os.getcwd()))
    except ValueError:
        return str(path)


def area_text(value):
    return f"{value:,.1f} um2"


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {what} {shown(path)} ({error.strerror})")


# LEF masters: class and size
def read_lefs(paths):
    masters = {}
    for path in paths:
        current = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = words[1]
                masters[current] = {"class": "", "size": None, "lef": path}
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                if masters[current]["size"] is None:
                    raise InputError(f"{shown(path)}:{number}: macro {current} has no SIZE")
                current = None
            elif words[0] == "CLASS" and not masters[current]["class"]:
                masters[current]["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    masters[current]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{shown(path)}:{number}: unreadable SIZE of {current}")
        if current is not None:
            raise InputError(f"{shown(path)}: macro {current} is not closed")
    return masters


# Structural Verilog: instance masters of every module
def read_netlist(path):
    text = VERILOG_NOISE.sub(lambda match: match.group(1) or " ", read_text(path, "netlist"))
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("`"))
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def skip_statement(start):
        depth = 0
        for index in range(start, len(tokens)):
            if tokens[index] in "([{":
                depth += 1
            elif tokens[index] in ")]}":
                depth -= 1
            elif tokens[index] == ";" and depth == 0:
                return index + 1
        raise InputError(f"{shown(path)}: statement without an end in module {module}")

    def skip_group(start):
        depth = 0
        for index in range(start, len(tokens)):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
        raise InputError(f"{shown(path)}: unbalanced parentheses in module {module}")

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = plain(tokens[position + 1].lstrip("\\"))
            if module in modules:
                raise InputError(f"{shown(path)}: module {module} defined twice")
            modules[module] = Counter()
            position = skip_statement(position)
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise InputError(f"{shown(path)}: '{token}' outside a module")
        elif token in VERILOG_DECLARATIONS:
            position = skip_statement(position)
        else:
            master = token.lstrip("\\")
            position += 1
            if position < len(tokens) and tokens[position] == "#":
                position = skip_group(position + 1)
            while True:
                if position + 1 >= len(tokens) or tokens[position + 1] != "(":
                    raise InputError(f"{shown(path)}: unparsed statement '{master} {' '.join(tokens[position:position + 3])}'"
                                     f" in module {module}")
                modules[module][master] += 1
                position = skip_group(position + 1)
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
                    continue
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                    break
                raise InputError(f"{shown(path)}: instance of {master} without an end in module {module}")
    if module is not None:
        raise InputError(f"{shown(path)}: module {module} has no endmodule")
    return modules


# DEF header and components
def read_def(path, level):
    design = {"design": None, "units": None, "components": [], "rows": []}
    declared = None
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if declared is None:
                    if words[:1] == ["ROW"] and len(words) >= 12 and words[6] == "DO":
                        try:
                            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                        except ValueError:
                            raise InputError(f"{shown(path)}: unreadable row: {' '.join(words)}")
                    if words[:1] == ["DESIGN"]:
                        design["design"] = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design["units"] = int(words[3])
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.extend(words)
                if statement and statement[-1] == ";":
                    design["components"].append(component(statement, path))
                    statement = []
            else:
                raise InputError(f"{shown(path)}: no complete COMPONENTS section")
    except OSError as error:
        raise InputError(f"cannot read DEF {shown(path)} ({error.strerror})")
    if design["design"] != level:
        raise InputError(f"{shown(path)} is the DEF of {design['design']}, not of {level}")
    if design["units"] is None:
        raise InputError(f"{shown(path)}: no UNITS DISTANCE MICRONS")
    if statement or len(design["components"]) != declared:
        raise InputError(f"{shown(path)}: COMPONENTS declares {declared}, and {len(design['components'])} were read")
    return design


def component(words, path):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{shown(path)}: unparsed component '{' '.join(words[:6])}'")
    entry = {"name": plain(words[1]), "master": words[2], "status": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    return entry


# Standard cells of a DEF, fillers, taps and decaps apart
def standard_cells(design, masters, partitions, path):
    cells = []
    for entry in design["components"]:
        master = entry["master"]
        if master in partitions:
            continue
        if master not in masters:
            raise InputError(f"{shown(path)}: no LEF for master {master} of {entry['name']}")
        if masters[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        width, height = masters[master]["size"]
        cells.append((entry["name"], master, width * height))
    return cells


class Level:
    def __init__(self, arguments):
        self.name = arguments.level
        self.partitions = set(arguments.partitions or [])
        self.netlists = {name: path for name, path in arguments.netlist or []}
        self.dies = {}
        for name, *corners in arguments.die or []:
            try:
                x0, y0, x1, y1 = (float(value) for value in corners)
            except ValueError:
                raise InputError(f"unreadable die of {name}: {' '.join(corners)}")
            self.dies[name] = (x1 - x0, y1 - y0)
        self.lef_paths = arguments.lef or []
        self.final_def = arguments.final_def
        self.placed_def = arguments.placed_def
        self.planned_utilization = arguments.planned_utilization
        self._masters = None
        self._modules = {}
        self._designs = {}

    def design(self, path):
        if path not in self._designs:
            self._designs[path] = read_def(path, self.name)
        return self._designs[path]

    def masters(self):
        if self._masters is None:
            self._masters = read_lefs(self.lef_paths)
        return self._masters

    def modules(self, name):
        if name not in self._modules:
            if name not in self.netlists:
                raise InputError(f"no netlist given for {name}")
            modules = read_netlist(self.netlists[name])
            if name not in modules:
                raise InputError(f"{shown(self.netlists[name])} holds no module {name}")
            self._modules[name] = modules
        return self._modules[name]

    def outline(self, name):
        masters = self.masters()
        if name in masters and masters[name]["class"] == "BLOCK":
            width, height = masters[name]["size"]
            source = f"LEF {shown(masters[name]['lef'])}"
            if name in self.dies and max(abs(a - b) for a, b in zip((width, height), self.dies[name])) > 0.0005:
                source += f", not the plan's {self.dies[name][0]:.3f} x {self.dies[name][1]:.3f} um"
            return width, height, source
        if name in self.dies:
            width, height = self.dies[name]
            return width, height, "die of the plan"
        raise InputError(f"no LEF and no die for {name}")

    # cell and macro area of a module, with partitions opened up when expand is set
    def content(self, level, module=None, expand=False):
        modules = self.modules(level)
        totals = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "partitions": Counter()}
        masters = self.masters()
        for master, count in modules[module or level].items():
            if master in modules:
                inner = self.content(level, master, expand)
            elif master in self.partitions and expand:
                inner = self.content(master, None, True)
            elif master in self.partitions:
                totals["partitions"][master] += count
                continue
            elif master in masters:
                width, height = masters[master]["size"]
                kind = "macro" if masters[master]["class"] == "BLOCK" else "cell"
                totals[kind + "s"] += count
                totals[kind + "_area"] += count * width * height
                continue
            else:
                raise InputError(f"{shown(self.netlists[level])}: no LEF for master {master}")
            for key in ("cells", "cell_area", "macros", "macro_area"):
                totals[key] += count * inner[key]
            for part, number in inner["partitions"].items():
                totals["partitions"][part] += count * number
        return totals


def check_utilization(level, result):
    target = level.planned_utilization if level.planned_utilization is not None else UTILIZATION_PCT
    low = target - UTILIZATION_BAND_PCT
    high = target + UTILIZATION_BAND_PCT
    result.figure = f"against {target:.1f}%"
    if level.planned_utilization is not None:
        result.add(f"Pass band: the specification's planned {target:.1f}% for this partition with one point either "
                   f"way, {low:.1f}% to {high:.1f}%, of the core area, which the flow makes equal to the die. "
                   f"The block as a whole is held to {UTILIZATION_PCT:.0f}%.")
    else:
        result.add(f"Pass band: {UTILIZATION_PCT:.0f}% with one point either way, {low:.1f}% to {high:.1f}%, of the "
                   "core area, which the flow makes equal to the die.")
    result.add(f"Cells from the synthesized netlist {shown(level.netlists.get(level.name, '(none given)'))}, "
               "sizes from the LEF views.")
    if level.name not in level.dies:
        raise InputError(f"no die given for {level.name}")
    width, height = level.dies[level.name]
    core = width * height
    own = level.content(level.name)
    result.add(f"  standard cells        {own['cells']:>8,}  {area_text(own['cell_area']):>14}")
    result.add(f"  macros                {own['macros']:>8,}  {area_text(own['macro_area']):>14}")
    used = own["cell_area"] + own["macro_area"]
    if own["partitions"]:
        outlines = 0.0
        for part, count in sorted(own["partitions"].items()):
            part_width, part_height, source = level.outline(part)
            outlines += count * part_width * part_height
            result.add(f"  {part} outline x{count}  {part_width:.3f} x {part_height:.3f} um  "
                       f"{area_text(count * part_width * part_height):>14}  ({source})")
        own_pct = 100 * (used + outlines) / core
        result.add(f"  This level alone, with its partitions as blocks, fills {own_pct:.1f}% of its core.")
        result.add("  The band applies to the whole block: the cells and macros of every level over the top's core.")
        block = level.content(level.name, expand=True)
        for part, count in sorted(own["partitions"].items()):
            inner = level.content(part, expand=True)
            result.add(f"  {part} x{count}, each: cells {inner['cells']:,} of {area_text(inner['cell_area'])}, "
                       f"macros {inner['macros']} of {area_text(inner['macro_area'])}")
        result.add(f"  whole block           {block['cells']:>8,}  {area_text(block['cell_area']):>14}  cells")
        result.add(f"                        {block['macros']:>8,}  {area_text(block['macro_area']):>14}  macros")
        used = block["cell_area"] + block["macro_area"]
    result.add(f"  core area             {width:.3f} x {height:.3f} um  {area_text(core)}")
    if core <= 0:
        raise InputError(f"empty die for {level.name}")
    share = 100 * used / core
    result.passed = low <= share <= high
    result.figure = f"{share:.1f}% against {target:.1f}%"


def final_design(level, result):
    if not level.final_def:
        raise InputError("no final DEF given")
    if not Path(level.final_def).is_file():
        raise InputError(f"no final DEF {shown(level.final_def)}")
    result.add(f"Cells from the final DEF {shown(level.final_def)}.")
    return level.design(level.final_def)


def check_slvt(level, result):
    result.figure = f"against {SLVT_MAX_PCT:.0f}% at most"
    result.add(f"Limit: SLVT cells (masters ending {SLVT_SUFFIX}) at most {SLVT_MAX_PCT:.0f}% of the cells, "
               "fillers, decaps, taps, macros and partitions apart.")
    design = final_design(level, result)
    cells = standard_cells(design, level.masters(), level.partitions, level.final_def)
    if not cells:
        raise InputError(f"{shown(level.final_def)}: no standard cells")
    slvt = sum(1 for _, master, _ in cells if master.endswith(SLVT_SUFFIX))
    share = 100 * slvt / len(cells)
    result.add(f"  cells {len(cells):,}, SLVT {slvt:,}")
    result.passed = share <= SLVT_MAX_PCT
    result.figure = f"{share:.1f}% against {SLVT_MAX_PCT:.0f}% at most"


def check_hold_buffers(level, result):
    limit = HOLD_MAX_PCT.get(level.name, HOLD_MAX_OTHER_PCT)
    result.figure = f"of cell area against under {limit:.0f}%"
    result.add(f"Limit: hold buffers (instances named hold<N> by the flow's repair) under {limit:.0f}% of the "
               "standard-cell area, fillers, decaps, taps, macros and partitions apart.")
    design = final_design(level, result)
    cells = standard_cells(design, level.masters(), level.partitions, level.final_def)
    total = sum(area for _, _, area in cells)
    if total <= 0:
        raise InputError(f"{shown(level.final_def)}: no standard-cell area")
    buffers = [(master, area) for name, master, area in cells if HOLD_BUFFER.match(name)]
    held = sum(area for _, area in buffers)
    masters = Counter(master for master, _ in buffers)
    result.add(f"  cell area {area_text(total)}, hold buffers {len(buffers):,} of {area_text(held)}")
    for master, count in masters.most_common():
        result.add(f"    {master} x{count}")
    share = 100 * held / total
    result.passed = share < limit
    result.figure = f"{share:.1f}% of cell area against under {limit:.0f}%"


# Channels between facing partitions
def uncovered_spans(low, high, covers):
    spans = []
    position = low
    for start, end in sorted(covers):
        if start > position:
            spans.append((position, min(start, high)))
        position = max(position, end)
        if position >= high:
            break
    if high > position:
        spans.append((position, high))
    return spans


def uncovered(low, high, covers):
    return sum(end - start for start, end in uncovered_spans(low, high, covers))


def facing_gaps(boxes):
    gaps = []
    overlaps = []
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                span_low = max(a[1][other], b[1][other])
                span_high = min(a[2][other], b[2][other])
                if span_high <= span_low:
                    continue
                gap_low = min(a[2][axis], b[2][axis])
                gap_high = max(a[1][axis], b[1][axis])
                if gap_high < gap_low:
                    if axis == 0:
                        overlaps.append((a[0], b[0]))
                    continue
                covers = [(c[1][other], c[2][other]) for c in boxes if c is not a and c is not b
                          and c[1][axis] < gap_high and c[2][axis] > gap_low]
                if gap_high == gap_low or uncovered(span_low, span_high, covers) > 0:
                    # the open part of the gap, as boxes {x_low y_low x_high y_high}
                    opening = []
                    for start, end in uncovered_spans(span_low, span_high, covers):
                        corners = [0, 0, 0, 0]
                        corners[axis], corners[axis + 2] = gap_low, gap_high
                        corners[other], corners[other + 2] = start, end
                        opening.append(tuple(corners))
                    gaps.append((a[0], b[0], "east-west" if axis == 0 else "north-south", gap_high - gap_low,
                                 opening))
    return gaps, overlaps


def check_channels(level, result):
    result.figure = f"against {CHANNEL_MAX_UM:.0f} um at most"
    result.add(f"Limit: every plain channel between two partitions that face each other at most "
               f"{CHANNEL_MAX_UM:.0f} um. A gap whose open part is at least half rows of the top holds the top's "
               "logic and is reported, not counted.")
    path = level.final_def
    if not path or not Path(path).is_file():
        missing = f"no final DEF {shown(path)}" if path else "no final DEF given"
        if not level.placed_def:
            raise InputError(f"{missing} and no placed DEF given")
        result.add(f"There is {missing}, so the placed DEF stands in.")
        path = level.placed_def
    design = level.design(path)
    units = design["units"]
    result.add(f"Partitions from {shown(path)}.")
    boxes = []
    for entry in design["components"]:
        if entry["master"] not in level.partitions:
            continue
        if entry["status"] is None:
            raise InputError(f"{shown(path)}: partition {entry['name']} is not placed")
        width, height, source = level.outline(entry["master"])
        if entry["orient"] in ROTATED:
            width, height = height, width
        low = (entry["x"], entry["y"])
        high = (entry["x"] + round(width * units), entry["y"] + round(height * units))
        boxes.append((entry["name"], low, high))
        result.add(f"  {entry['name']:<20} {entry['master']:<15} {entry['orient']:<3} "
                   f"({low[0] / units:.3f}, {low[1] / units:.3f}) to ({high[0] / units:.3f}, {high[1] / units:.3f})"
                   f"  ({source})")
    placed = Counter(entry["master"] for entry in design["components"] if entry["master"] in level.partitions)
    expected = level.content(level.name)["partitions"]
    if placed != expected:
        raise InputError(f"{shown(path)} places {dict(placed)} where the netlist has {dict(expected)}")
    if len(boxes) < 2:
        raise InputError(f"{shown(path)}: {len(boxes)} partitions of {', '.join(sorted(level.partitions))} placed")
    gaps, overlaps = facing_gaps(boxes)
    for first, second in overlaps:
        result.add(f"  {first} and {second} overlap")
    # A gap whose open part is mostly the top's own rows is a region of the top's logic, not a plain
    # channel: the band row's T1 rows between slices 1 and 2, say.
    rows = design.get("rows", [])
    origins = sorted({y for _, y, _, _ in rows})
    row_height = min((b - a for a, b in zip(origins, origins[1:]) if b > a), default=0)
    channels = []
    for first, second, direction, gap, opening in sorted(gaps, key=lambda item: -item[3]):
        open_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in opening)
        row_area = 0
        for x0, y0, x1, y1 in opening:
            for row_x, row_y, count, step in rows:
                width = max(0, min(x1, row_x + count * step) - max(x0, row_x))
                height = max(0, min(y1, row_y + row_height) - max(y0, row_y))
                row_area += width * height
        logic = open_area > 0 and row_area >= 0.5 * open_area
        kind = "region of the top's rows" if logic else "channel"
        result.add(f"  {first:<20} {second:<20} {direction:<11} {gap / units:7.3f} um  {kind}"
                   + (f", {100 * row_area / open_area:.0f}% rows" if open_area else ""))
        if not logic:
            channels.append((first, second, direction, gap))
    if not gaps and not overlaps:
        raise InputError(f"{shown(path)}: no two partitions face each other")
    if not channels and not overlaps:
        raise InputError(f"{shown(path)}: every gap between facing partitions is a region of the top's rows")
    widest = max(channels, key=lambda item: item[3]) if channels else None
    result.passed = not overlaps and widest[3] / units <= CHANNEL_MAX_UM
    if overlaps:
        result.figure = f"partitions overlap ({overlaps[0][0]} and {overlaps[0][1]}) against {CHANNEL_MAX_UM:.0f} um at most"
    else:
        result.figure = (f"{widest[3] / units:.3f} um ({widest[0]} to {widest[1]}) "
                         f"against {CHANNEL_MAX_UM:.0f} um at most")


CHECKS = [
    ("utilization", "Starting utilization", check_utilization),
    ("slvt", "SLVT share", check_slvt),
    ("hold_buffers", "Hold buffers", check_hold_buffers),
    ("channels", "Channels between partitions", check_channels),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", help="cell, macro and partition LEFs")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("MODULE", "FILE"),
                        help="synthesized netlist of the level, and of each partition at the top")
    parser.add_argument("--die", nargs=5, action="append", metavar=("MODULE", "X0", "Y0", "X1", "Y1"),
                        help="die of the level, and of each partition that has no LEF")
    parser.add_argument("--partitions", nargs="+", help="masters that are partitions, at the top")
    parser.add_argument("--planned-utilization", type=float,
                        help="a partition's planned starting utilization in percent, instead of the block's 52")
    parser.add_argument("--final-def")
    parser.add_argument("--placed-def", help="for the channels while there is no final DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        level = Level(arguments)
        setup_error = None
    except InputError as error:
        level = None
        setup_error = error
    results = []
    for name, title, check in CHECKS:
        if name == "channels" and not arguments.partitions:
            continue
        result = Result(f"{name}_{arguments.level}", title)
        try:
            if setup_error:
                raise setup_error
            check(level, result)
        except InputError as error:
            result.passed = False
            result.add(f"  cannot check: {error}")
            result.figure = f"not measured, {error}"
        except Exception as error:
            traceback.print_exc()
            result.passed = False
            result.add(f"  the check stopped: {error!r}")
            result.figure = f"not measured, the check stopped ({type(error).__name__})"
        results.append(result)

    misses = [result for result in results if not result.passed]
    lines = [f"Targets of {arguments.level}", "Written by scripts/check_targets.py.", ""]
    for result in results:
        lines += [result.title] + result.lines + [result.verdict(), ""]
    lines.append("Pending lines for the misses")
    lines += [f"{result.key} {result.figure}" for result in misses] or ["(none)"]
    lines += ["", f"TARGETS {'FAIL' if misses else 'PASS'}: {len(results) - len(misses)} passed, {len(misses)} failed"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for result in results:
        print(result.verdict())
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
