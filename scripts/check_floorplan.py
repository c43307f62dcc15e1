#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLAN = ROOT / "flow" / "plan.tcl"

# Standard cells fill at most this share of a level's rows at placement, which leaves room for the
# clock tree, hold buffers, the timing ECO's 3% and routing. The partitions start denser than the
# block (specification, Floorplan and clocking) and place at about 67%.
ROWS_FULL_MAX = 0.70
CHAIN_LENGTH_MAX = 512
TOLERANCE = 0.002

# Edge of every port, by name, for each level
PIN_EDGES = {
    "reasm_slice": [
        (r"^beat_through\[", "inside"),  # pins in the band for the slice beyond
        (r"^(in_|notice_reads|rd_)", "north"),
        (r"^(core_clk$|core_rst_n$|ev_|scan_)", "west"),
    ],
    "reasm_delivery": [
        (r"^(notice_reads|rd_)", "north|south"),
        (r"^m_axis_", "east"),
        (r"^(core_clk$|core_rst_n$|scan_)", "west"),
    ],
    "reasm_engine": [
        (r"^(s_axis_|core_clk$|core_rst_n$)", "west"),
        (r"^m_axis_", "east"),
        (r"^(ahb_|hclk$|hresetn$)", "north"),
        (r"^scan_(in|out)\[", "west"),  # every chain, level with its partition's pins or its registers
        (r"^scan_", "south"),
    ],
}
TOP_LAYER = {"reasm_slice": "M6", "reasm_delivery": "M6", "reasm_engine": "M7"}
SUPPLY_LAYER = {"reasm_slice": "M6", "reasm_delivery": "M6", "reasm_engine": "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures.append(message)
        return ok


def read_lef(paths):
    """Masters: size, class and pin directions; sites: size."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
                masters[words[1]] = current
            elif words[0] == "SITE" and current is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif current is not None and words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif current is not None and words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(w for w in words[1:] if w != ";")
            elif current is not None and words[0] == "PIN":
                pin = words[1]
            elif current is not None and pin and words[0] == "DIRECTION":
                current["pins"][pin] = words[1]
            elif current is not None and pin and words[0] == "USE":
                current["use"][pin] = words[1]
            elif current is not None and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    current = None
    return masters, sites


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, float(x) / units, float(y) / units, orient)
        else:
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        entry = {"net": net, "use": use.group(1) if use else "SIGNAL", "layer": None, "at": None}
        if layer and place:
            entry["layer"] = layer.group(1)
            entry["at"] = (float(place.group(2)) / units, float(place.group(3)) / units)
        pins.setdefault(name, []).append(entry)
    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_vars(path):
    """The flow's settings, as a shell sees them after sourcing its vars.sh."""
    dump = subprocess.run(["bash", "-c", f'source "{path}" && env -0'],
                          capture_output=True, text=True, check=True).stdout
    return dict(item.split("=", 1) for item in dump.split("\0") if "=" in item)


def plan_value(*words):
    script = f"source {PLAN}; puts [{' '.join(words)}]"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()


def plain(name):
    return name.replace("\\", "")


def size_of(masters, master):
    if master not in masters:
        raise SystemExit(f"check_floorplan: no LEF for {master}")
    return masters[master]["size"]


def check_outline(level, design, findings):
    die = [float(v) for v in plan_value("plan::die", level)]
    findings.check(all(abs(a - b) < TOLERANCE for a, b in zip(design["die"], die)),
                   f"outline {design['die']} is not the plan's {die}")


def check_utilization(level, design, masters, sites, settings, findings):
    row_area = 0.0
    for site, _, _, count_x, count_y, _ in design["rows"]:
        width, height = sites[site]
        row_area += count_x * count_y * width * height
    cell_area = 0.0
    for master, *_ in design["components"].values():
        if masters[master]["class"].startswith("CORE"):
            width, height = size_of(masters, master)
            cell_area += width * height
    utilization = cell_area / row_area if row_area else math.inf
    print(f"{level}: standard cells {cell_area:.0f} um2 in rows of {row_area:.0f} um2 ({100 * utilization:.1f}%)")
    findings.check(utilization <= ROWS_FULL_MAX, f"rows {100 * utilization:.1f}% full, over {100 * ROWS_FULL_MAX:.0f}%")
    density = float(settings["PLACE_DENSITY"])
    findings.check(density <= ROWS_FULL_MAX, f"placement density {density} over {ROWS_FULL_MAX}")


def boxes(design, masters, kind):
    found = []
    for name, (master, status, x, y, orient) in design["components"].items():
        cls = masters[master]["class"]
        if (kind == "block") == cls.startswith("BLOCK"):
            width, height = size_of(masters, master)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            found.append((name, master, status, x, y, x + width, y + height, orient))
    return found


def check_keepouts(level, design, masters, sites, settings, findings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = [(b[3] - halo_x, b[4] - halo_y, b[5] + halo_x, b[6] + halo_y, b[0]) for b in boxes(design, masters, "block")]
    if level == "reasm_engine":
        # The channels and margins beside the partitions stay plain: cells stand only in the west
        # strip, in T1's rows of the band row and in the east margin.
        die_width, die_height = (float(v) for v in plan_value("plan::engine_size"))
        west_strip = float(plan_value("set ::plan::west_strip")[0])
        slice_width = float(plan_value("set ::plan::slice_width")[0])
        t1_x0, t1_y0, t1_x1, t1_y1 = (float(v) for v in plan_value("plan::t1_region"))
        west, east = west_strip - halo_x, west_strip + slice_width + halo_x
        owner = "the partitions and their channels"
        keepouts.append((west, 0.0, east, t1_y0 + halo_y, owner))
        keepouts.append((west, t1_y1 - halo_y, east, die_height, owner))
        keepouts.append((t1_x1 - halo_x, t1_y0 + halo_y, east, t1_y1 - halo_y, owner))
    # Rows: none may reach into a keep-out, since legal cells sit only on rows.
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = sites[site]
        x1 = x + (count_x - 1) * step_x + width
        y1 = y + count_y * height
        for kx0, ky0, kx1, ky1, owner in keepouts:
            overlap = x < kx1 - TOLERANCE and kx0 + TOLERANCE < x1 and y < ky1 - TOLERANCE and ky0 + TOLERANCE < y1
            findings.check(not overlap, f"a row at ({x:.3f}, {y:.3f}) reaches into the keep-out of {plain(owner)}")

    # Cells: held once legal, on a row's sites. Before detailed placement some lie off the rows, over
    # keep-outs, and are only counted.
    row_spans = defaultdict(list)
    for site, x, y, count_x, _, step_x in design["rows"]:
        row_spans[round(y, 3)].append((x, step_x, x + count_x * step_x))
    intruders = defaultdict(int)
    unsettled = 0
    for name, master, status, x0, y0, x1, y1, _ in boxes(design, masters, "cell"):
        center_x = (x0 + x1) / 2
        center_y = (y0 + y1) / 2
        # legal: on the sites of a row that reaches it
        legal = any(row_x - TOLERANCE <= x0 <= row_end + TOLERANCE
                    and abs((x0 - row_x) / step - round((x0 - row_x) / step)) < 1e-3
                    for row_x, step, row_end in row_spans.get(round(y0, 3), []))
        for kx0, ky0, kx1, ky1, owner in keepouts:
            if kx0 < center_x < kx1 and ky0 < center_y < ky1:
                if legal:
                    intruders[plain(owner)] += 1
                else:
                    unsettled += 1
    for owner, count in intruders.items():
        findings.check(False, f"{count} cells inside the keep-out of {owner}")
    if unsettled:
        print(f"{level}: {unsettled} cells not yet legal lie over keep-outs")


def check_macros(level, design, masters, settings, findings):
    blocks = boxes(design, masters, "block")
    for name, master, status, x0, y0, x1, y1, orient in blocks:
        findings.check(status in ("FIXED", "COVER"), f"macro {plain(name)} is {status}, not fixed")
    if level == "reasm_slice":
        order = settings.get("SLICE_MACRO_ORDER", "").split()
        findings.check(len(order) == len(blocks) == 18, f"{len(blocks)} macros for {len(order)} places in the order")
        for position, pattern in enumerate(order):
            regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
            matches = [b for b in blocks if re.match(regex, plain(b[0]))]
            if not findings.check(len(matches) == 1, f"macro order entry {pattern} names {len(matches)} macros"):
                continue
            name, master, status, x0, y0, x1, y1, orient = matches[0]
            findings.check(DEF_ORIENT[orient] == "R0", f"macro {plain(name)} is {DEF_ORIENT[orient]}, not R0")
            expected_x = float(plan_value("plan::macro_x", str(position))[0])
            findings.check(abs(x0 - expected_x) < TOLERANCE and abs(y0) < TOLERANCE,
                           f"macro {plain(name)} at ({x0}, {y0}), not in lane place {position}")
    if level == "reasm_engine":
        slices = sorted((int(re.search(r"\d+", plain(b[0])).group()), b) for b in blocks if b[1] == "reasm_slice")
        findings.check(len(slices) == 4, f"{len(slices)} slices placed")
        for index, (name, master, status, x0, y0, x1, y1, orient) in slices:
            x, y = (float(v) for v in plan_value("plan::slice_origin", str(index)))
            expected = plan_value("plan::slice_orient", str(index))[0]
            findings.check(DEF_ORIENT[orient] == expected, f"slice {index} is {DEF_ORIENT[orient]}, not {expected}")
            findings.check(abs(x0 - x) < TOLERANCE and abs(y0 - y) < TOLERANCE, f"slice {index} at ({x0}, {y0}), not ({x}, {y})")
        deliveries = [b for b in blocks if b[1] == "reasm_delivery"]
        x, y = (float(v) for v in plan_value("plan::delivery_origin"))
        findings.check(len(deliveries) == 1 and DEF_ORIENT[deliveries[0][7]] == "R0"
                       and abs(deliveries[0][3] - x) < TOLERANCE and abs(deliveries[0][4] - y) < TOLERANCE,
                       "delivery partition not at its place in R0")


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else "inside"


def check_pins(level, design, settings, findings):
    top = LAYER_ORDER.index(TOP_LAYER[level])
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["at"] is None:
                findings.check(False, f"pin {plain(name)} is not placed")
                continue
            layer = LAYER_ORDER.index(shape["layer"])
            if shape["use"] in ("POWER", "GROUND"):
                findings.check(shape["layer"] == SUPPLY_LAYER[level],
                               f"supply pin {name} on {shape['layer']}, not {SUPPLY_LAYER[level]}")
                continue
            findings.check(layer <= top, f"pin {plain(name)} on {shape['layer']}, above {TOP_LAYER[level]}")
            expected = next((edge for pattern, edge in PIN_EDGES[level] if re.match(pattern, plain(name))), None)
            actual = edge_of(shape["at"], design["die"])
            findings.check(expected is not None and actual in expected.split("|"),
                           f"pin {plain(name)} on the {actual} edge, not the {expected}")


def check_layers(level, settings, findings):
    findings.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                   f"flow routes up to {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER[level]}")
    findings.check(settings.get("MIN_ROUTING_LAYER") == "M2",
                   f"flow routes from {settings.get('MIN_ROUTING_LAYER')}, not M2")


def check_chains(level, design, masters, settings, findings):
    components = design["components"]
    driver = {}
    loads = defaultdict(list)
    port_of_net = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of_net[net] = pin
                continue
            net_of[(inst, pin)] = net
            direction = masters[components[inst][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_scan(inst):
        return components[inst][0].startswith("SDFH")

    def source_of(net):
        """The register, port or other cell behind a net, through buffers and inverters."""
        for _ in range(64):
            if net in port_of_net and net not in driver:
                return ("port", port_of_net[net])
            if net not in driver:
                return ("none", net)
            inst, pin = driver[net]
            master = components[inst][0]
            if is_scan(inst):
                return ("register", inst)
            if re.match(r"^(BUF|HB|INV|CKINV)", master):
                net = net_of.get((inst, "A"))
                continue
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
                continue
            return ("cell", inst)
        return ("none", net)

    first_stage = re.compile(settings.get("SCAN_SYNC_FIRST_STAGE", r"(^|[./])stage1([$\[]|$)"))
    expected = settings.get("SCAN_CHAINS", "").split()
    chained = set()
    for clock, first, count in zip(expected[0::3], expected[1::3], expected[2::3]):
        lengths = []
        for bit in range(int(first), int(first) + int(count)):
            port = f"scan_out[{bit}]"
            if not findings.check(port in design["pins"], f"no port {port}"):
                continue
            kind, inst = source_of(design["pins"][port][0]["net"])
            chain = []
            while kind == "register" and len(chain) <= 4 * CHAIN_LENGTH_MAX:
                chain.append(inst)
                kind, inst = source_of(net_of.get((inst, "SI")))
            chain.reverse()
            findings.check(kind == "port" and inst == f"scan_in[{bit}]",
                           f"chain {bit} starts at {kind} {plain(str(inst))}, not scan_in[{bit}]")
            findings.check(0 < len(chain) <= CHAIN_LENGTH_MAX, f"chain {bit} has {len(chain)} registers")
            clocks = {source_of(net_of.get((flop, "CLK")))[1] for flop in chain}
            findings.check(clocks == {clock}, f"chain {bit} is clocked by {sorted(clocks)}, not {clock}")
            if chain:
                findings.check(not first_stage.search(plain(chain[-1])),
                               f"chain {bit} ends on synchronizer stage {plain(chain[-1])}")
            for position, flop in enumerate(chain[:-1]):
                if first_stage.search(plain(flop)):
                    following = chain[position + 1]
                    fed = source_of(net_of.get((following, "D")))
                    findings.check(fed == ("register", flop),
                                   f"chain {bit}: {plain(flop)} is followed by {plain(following)}, not its second stage")
            lengths.append(len(chain))
            chained.update(chain)
        if lengths:
            print(f"{level}: {len(lengths)} chains on {clock}, {min(lengths)} to {max(lengths)} registers")
    scan_flops = {inst for inst in components if is_scan(inst)}
    findings.check(scan_flops == chained, f"{len(scan_flops - chained)} scan registers on no chain")
    plain_flops = [inst for inst, (master, *_) in components.items() if re.match(r"^DFF", master)]
    findings.check(not plain_flops, f"{len(plain_flops)} registers without scan, such as {plain(plain_flops[0]) if plain_flops else ''}")
    enables = [inst for inst in scan_flops if source_of(net_of.get((inst, "SE"))) != ("port", "scan_en")]
    findings.check(not enables, f"{len(enables)} scan registers whose SE is not on scan_en")
    fanout = max((len(loads[net]) for net in loads if source_of(net) == ("port", "scan_en")), default=0)
    findings.check(fanout <= int(settings.get("SCAN_ENABLE_FANOUT", "0") or 0) + 1,
                   f"scan_en drives {fanout} loads on one net, no buffer tree")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_EDGES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vars", required=True, help="the flow's vars.sh")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_vars(args.vars)
    findings = Findings()

    check_outline(args.level, design, findings)
    check_utilization(args.level, design, masters, sites, settings, findings)
    check_keepouts(args.level, design, masters, sites, settings, findings)
    check_macros(args.level, design, masters, settings, findings)
    check_pins(args.level, design, settings, findings)
    check_layers(args.level, settings, findings)
    check_chains(args.level, design, masters, settings, findings)

    for failure in findings.failures[:50]:
        print(f"FAIL {args.level}: {failure}")
    if len(findings.failures) > 50:
        print(f"FAIL {args.level}: {len(findings.failures) - 50} more")
    print(f"{args.level}: {findings.passes} passed, {len(findings.failures)} failed")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
