#!/usr/bin/env python3
"""Table of a level's figures before and after the ECO, from two sign-off runs of the revision's configuration."""

import argparse
import json
import os
import re
import sys

SLOW, FAST = "SS", "FF"


def load_run(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"eco table: no sign-off report {path}")
    with open(path) as handle:
        return json.load(handle)


def modes_of(run):
    modes = []
    for name in run["figures"]:
        found = re.match(r"setup_slack_(\w+)_SS_ns$", name)
        if found:
            modes.append(found.group(1))
    return modes


def timing_facts(folder, mode, corner):
    """Endpoint slacks {side: [ns]} and sink latencies [ns] from the timing check's own table."""
    slacks = {"max": [], "min": []}
    sinks = []
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        return None, None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) > 4:
                slacks[fields[1]].append(float(fields[4]))
            elif fields[0] == "sink" and len(fields) > 3:
                sinks.append(float(fields[3]))
    return slacks, sinks


def item_text(run, check, item):
    for entry in run["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    return None


def slew(run, mode):
    """Worst transition over the corners and the most pins over their limit at any corner."""
    worst = None
    over = None
    for corner in (SLOW, "TT", FAST):
        text = item_text(run, "electrical", f"slew/{mode}/{corner}")
        if text is None:
            continue
        found = re.match(r"(\d+) pins over; worst (\S+) ([\d.]+) ns", text)
        if not found:
            continue
        over = max(over or 0, int(found.group(1)))
        value = float(found.group(3)) * 1000
        if worst is None or value > worst[0]:
            worst = (value, found.group(2))
    return worst, over


def ps(value):
    return "n/a" if value is None else f"{value * 1000:.1f}"


def column(run, folder, changes_side):
    figures = run["figures"]
    rows = {}
    for mode in modes_of(run):
        for corner, label in ((SLOW, "SS"), (FAST, "FF")):
            slacks, sinks = timing_facts(folder, mode, corner)
            hold = slacks["min"] if slacks else None
            rows[f"hold WNS {mode} {label} (ps)"] = ps(figures.get(f"hold_slack_{mode}_{corner}_ns"))
            rows[f"hold TNS {mode} {label} (ps)"] = "n/a" if hold is None else f"{sum(s for s in hold if s < 0) * 1000:.1f}"
            rows[f"hold failing ends {mode} {label}"] = "n/a" if hold is None else str(sum(1 for s in hold if s < 0))
            # the late change's work: ends that keep less than 5 ps of hold slack
            rows[f"hold ends under 5 ps {mode} {label}"] = "n/a" if hold is None else str(sum(1 for s in hold if s < 0.005))
        slacks, sinks = timing_facts(folder, mode, SLOW)
        setup = slacks["max"] if slacks else None
        rows[f"setup WNS {mode} SS (ps)"] = ps(figures.get(f"setup_slack_{mode}_SS_ns"))
        rows[f"setup TNS {mode} SS (ps)"] = "n/a" if setup is None else f"{sum(s for s in setup if s < 0) * 1000:.1f}"
        worst, over = slew(run, mode)
        rows[f"worst transition {mode} (ps)"] = "n/a" if worst is None else f"{worst[0]:.1f} at {worst[1]}"
        rows[f"pins over the transition limit {mode}"] = "n/a" if over is None else str(over)
        rows[f"insertion, latest sink {mode} SS (ps)"] = "n/a" if not sinks else f"{max(sinks) * 1000:.1f}"
    rows["insertion, mean SS (ps)"] = ps(figures.get("clock_latency_ns"))
    rows["clock pin transition TT (ps)"] = (
        "n/a" if figures.get("clock_slew_ps") is None else f"{figures['clock_slew_ps']:.1f}")
    if changes_side:
        rows["SLVT share (%)"] = f"{changes_side['slvt_pct']:.1f}"
        rows["hold-buffer area share (%)"] = f"{changes_side['hold_buffer_area_pct']:.2f}"
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "eco_changed_pct"):
        if name in figures:
            value = figures[name]
            rows[f"sign-off {name}"] = f"{value:.2f}" if isinstance(value, float) else str(value)
    rows["verdict"] = run.get("verdict", "n/a")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", required=True, help="sign-off folder of the base timed by the revision")
    parser.add_argument("--after", required=True, help="sign-off folder of the ECO layout")
    parser.add_argument("--changes", help="report of scripts/eco_changes.py")
    args = parser.parse_args()

    changes = None
    if args.changes and os.path.exists(args.changes):
        with open(args.changes) as handle:
            changes = json.load(handle)
    before = column(load_run(args.before), args.before, changes and changes["before"])
    after = column(load_run(args.after), args.after, changes and changes["after"])
    if changes:
        for kind, count in changes["counts"].items():
            after[f"{kind.replace('_', ' ')}"] = str(count)
            before[f"{kind.replace('_', ' ')}"] = "0"
        after["changed instances (%)"] = f"{changes['changed']} ({changes['changed_pct']:.2f})"
        before["changed instances (%)"] = f"0 of {changes['base_cells']}"

    names = list(dict.fromkeys(list(before) + list(after)))
    width = max(len(name) for name in names)
    wide = max(len(value) for value in list(before.values()) + list(after.values()) + ["before"])
    print(f"{args.level}: before (base under the revision's constraints) and after the ECO")
    print(f"{'':{width}}  {'before':>{wide}}  {'after':>{wide}}")
    for name in names:
        print(f"{name:{width}}  {before.get(name, ''):>{wide}}  {after.get(name, ''):>{wide}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
