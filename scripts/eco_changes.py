#!/usr/bin/env python3
"""Counts an ECO's changes against the base layout, by kind, and holds their share to the limit."""

import argparse
import json
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SLVT = "SL"


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    sizes[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[0] == "CLASS" and len(words) > 1:
                    sizes[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name]["width"] = float(words[1])
                    sizes[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_components(path):
    """{instance: (master, x, y, orientation)} of a DEF's components."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = (master,) + (place or (None, None, None))
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: {len(components)} components read, the section declares {match.group(1)}")
    return components


def vt_of(master):
    found = VT_SUFFIX.search(master)
    return found.group(1) if found else None


def same_cell_other_vt(old, new):
    return vt_of(old) and vt_of(new) and VT_SUFFIX.sub("", old) == VT_SUFFIX.sub("", new)


def kind_of(master, sizes):
    if PHYSICAL_ONLY.match(master):
        return "physical"
    if master not in sizes:
        raise InputError(f"no LEF for {master}")
    return "macro" if sizes[master]["class"] == "BLOCK" else "cell"


def shares(components, sizes):
    """Standard cells, SLVT share and hold-buffer area share of one layout."""
    cells = slvt = 0
    area = hold_area = 0.0
    for name, (master, *_place) in components.items():
        if kind_of(master, sizes) != "cell":
            continue
        cells += 1
        cell_area = sizes[master]["width"] * sizes[master]["height"]
        area += cell_area
        if vt_of(master) == SLVT:
            slvt += 1
        if HOLD_BUFFER.match(name):
            hold_area += cell_area
    return {
        "cells": cells,
        "slvt_pct": 100.0 * slvt / max(cells, 1),
        "hold_buffer_area_pct": 100.0 * hold_area / max(area, 1e-9),
    }


def compare(base, eco, sizes):
    kinds = {"added": [], "removed": [], "resized": [], "vt_swapped": [], "moved": [], "macros_moved": []}
    for name, (master, x, y, orient) in eco.items():
        kind = kind_of(master, sizes)
        if kind == "physical":
            continue
        if name not in base:
            kinds["added"].append(name)
            continue
        old_master, old_x, old_y, old_orient = base[name]
        if old_master != master:
            kinds["vt_swapped" if same_cell_other_vt(old_master, master) else "resized"].append(name)
        if (old_x, old_y, old_orient) != (x, y, orient):
            kinds["macros_moved" if kind == "macro" else "moved"].append(name)
    for name, (master, *_place) in base.items():
        if kind_of(master, sizes) != "physical" and name not in eco:
            kinds["removed"].append(name)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the signed-off base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, required=True, help="most changed instances, percent of the base's")
    parser.add_argument("--report", required=True, help="JSON report")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        base = read_components(args.base)
        eco = read_components(args.eco)
        kinds = compare(base, eco, sizes)
        before = shares(base, sizes)
        after = shares(eco, sizes)
    except (InputError, OSError) as error:
        print(f"eco changes: FAIL, {error}")
        return 1

    # Each changed instance counts once, whatever else changed with it.
    changed = set().union(*kinds.values())
    share = 100.0 * len(changed) / max(before["cells"], 1)
    passed = share <= args.limit and not kinds["macros_moved"] and before["cells"] > 0
    report = {
        "base": args.base,
        "eco": args.eco,
        "base_cells": before["cells"],
        "counts": {kind: len(names) for kind, names in kinds.items()},
        "changed": len(changed),
        "changed_pct": share,
        "limit_pct": args.limit,
        "before": before,
        "after": after,
        "examples": {kind: sorted(names)[:10] for kind, names in kinds.items()},
        "verdict": "pass" if passed else "fail",
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)

    counts = ", ".join(f"{kind} {len(names)}" for kind, names in kinds.items())
    print(f"eco changes: {counts}")
    print(f"eco changes: {len(changed)} instances of {before['cells']} changed, {share:.3f}% (at most {args.limit}%)")
    for name in kinds["macros_moved"]:
        print(f"eco changes: macro {name} moved")
    print(f"eco changes: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
