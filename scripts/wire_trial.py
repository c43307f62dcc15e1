#!/usr/bin/env python3
"""Trial extraction of straight top-level M7 wires, with the sign-off's extraction settings.

Each case is a small DEF: a driver, one M7 run of the given length to a load's input, two
neighbours of the same length on either side, and the top's M8 straps above. The case is
extracted with the kit's RC rules and the sign-off's via resistances, and the slew at the far
pin is read at SS in the timer. Writes one CSV row a case.

    scripts/wire_trial.py OUT_DIR [--jobs N]
"""

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEFS = [
    os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
]
LIBS = [os.path.join(PLATFORM, "lib", "NLDM", name) for name in (
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
)]
RULES = os.path.join(PLATFORM, "rcx_patterns.rules")

# via resistances in ohm, as the sign-off sets them before extraction
CUTS = "V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3"

# rules: name -> (width, centre distance to the west and the east neighbour), um. M7's width table allows 0.032,
# 0.160 and wider only, so 0.064 is measured for comparison and marked illegal.
RULES_M7 = {
    "min": (0.032, 0.064, 0.064),
    "one_side_spaced": (0.032, 0.064, 0.128),
    "double_spacing": (0.032, 0.128, 0.128),
    "double_width": (0.064, 0.128, 0.128),
    "wide_0p16": (0.160, 0.192, 0.192),
}
LENGTHS = [40, 50, 60, 70, 80, 90, 100, 110, 120, 130, 140]
DRIVERS = ["BUFx24_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L",
           "BUFx4f_ASAP7_75t_L"]
LOAD = "BUFx4_ASAP7_75t_L"

# pin points, nm from the cell origin: the driver's Y and the load's A
DRIVER_PIN = {"BUFx24_ASAP7_75t_L": (1000, 234), "BUFx12f_ASAP7_75t_L": (700, 234),
              "BUFx8_ASAP7_75t_L": (400, 234), "BUFx6f_ASAP7_75t_L": (400, 234),
              "BUFx4f_ASAP7_75t_L": (300, 234)}
LOAD_PIN = (27, 135)
STACK = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]


def write_def(path, rule, length, driver):
    width, west, east = RULES_M7[rule]
    width_nm = round(width * 1000)
    x0 = 60000
    y0 = 10000
    length_nm = round(length * 1000)
    tracks = {"victim": x0, "west": x0 - round(west * 1000), "east": x0 + round(east * 1000)}
    rows = {"victim": 0, "west": 1, "east": 2}
    components = []
    nets = []
    for name, x in tracks.items():
        px, py = DRIVER_PIN[driver]
        lx, ly = LOAD_PIN
        drive_y = y0 - rows[name] * 540
        load_y = y0 + length_nm + rows[name] * 540
        components.append(f"- drv_{name} {driver} + PLACED ( {x - px} {drive_y} ) N ;")
        components.append(f"- ld_{name} {LOAD} + PLACED ( {x - lx} {load_y} ) N ;")
        top = load_y + ly
        bottom = drive_y + py
        wiring = [f"+ ROUTED M1 ( {x} {bottom} ) {STACK[0]}"]
        for level, via in enumerate(STACK[1:]):
            wiring.append(f"NEW M{level + 2} ( {x} {bottom} ) {via}")
        wiring.append(f"NEW M7 ( {x} {bottom} ) ( * {top} )")
        for level, via in enumerate(STACK):
            wiring.append(f"NEW M{level + 1} ( {x} {top} ) {via}")
        rule_name = f" + NONDEFAULTRULE {rule}" if width_nm != 32 else ""
        nets.append(f"- in_{name} ( PIN in_{name} ) ( drv_{name} A ) ;")
        nets.append(f"- wire_{name} ( drv_{name} Y ) ( ld_{name} A ){rule_name}\n  "
                    + "\n  ".join(wiring) + " ;")
        nets.append(f"- out_{name} ( ld_{name} Y ) ( PIN out_{name} ) ;")

    # M8 straps of the top's grid above the run: 1.7 um wide, two in every 5.4 um
    straps = []
    for start in range(y0 - 5400, y0 + length_nm + 5400, 5400):
        for offset in (2000, 4700):
            y = start + offset + 850
            straps.append(f"NEW M8 1700 ( {x0 - 20000} {y} ) ( {x0 + 20000} {y} )")
    straps[0] = straps[0].replace("NEW ", "+ ROUTED ", 1)

    pins = []
    for name in tracks:
        pins.append(f"- in_{name} + NET in_{name} + DIRECTION INPUT + USE SIGNAL ;")
        pins.append(f"- out_{name} + NET out_{name} + DIRECTION OUTPUT + USE SIGNAL ;")

    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN trial ;\n")
        handle.write("UNITS DISTANCE MICRONS 1000 ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( 120000 {y0 + length_nm + 20000} ) ;\n")
        if width_nm != 32:
            spacing_nm = round(min(west, east) * 1000) - width_nm // 2 - 16
            lower = " ".join(f"+ LAYER M{level} WIDTH {size} SPACING {size}"
                             for level, size in enumerate((18, 18, 18, 24, 24, 32), start=1))
            handle.write(f"NONDEFAULTRULES 1 ;\n- {rule} {lower} + LAYER M7 WIDTH {width_nm} "
                         f"SPACING {spacing_nm} + LAYER M8 WIDTH 40 SPACING 40 + LAYER M9 WIDTH 40 SPACING 40 ;\nEND NONDEFAULTRULES\n")
        handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        handle.write("SPECIALNETS 1 ;\n- VSS\n  " + "\n  ".join(straps) + " + USE GROUND ;\nEND SPECIALNETS\n")
        handle.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def write_tcl(path, def_path, spef_path):
    reads = "\n".join(f"read_lef {lef}" for lef in LEFS)
    libs = "\n".join(f"read_liberty {lib}" for lib in LIBS)
    with open(path, "w") as handle:
        handle.write(f"""{reads}
{libs}
read_def {def_path}
dict for {{layer ohms}} {{{CUTS}}} {{ [[ord::get_db_tech] findLayer $layer] setResistance $ohms }}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {RULES}
write_spef {spef_path}
read_spef {spef_path}
set_input_transition 20 [all_inputs]
puts "SLEW [get_property [get_pins ld_victim/A] slew_max]"
puts "DRIVE [get_property [get_pins drv_victim/Y] slew_max]"
""")


def run_case(out_dir, rule, length, driver):
    name = f"{rule}_{length}_{driver.split('_')[0]}"
    def_path = os.path.join(out_dir, name + ".def")
    tcl_path = os.path.join(out_dir, name + ".tcl")
    spef_path = os.path.join(out_dir, name + ".spef")
    write_def(def_path, rule, length, driver)
    write_tcl(tcl_path, def_path, spef_path)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", tcl_path],
                            capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    with open(os.path.join(out_dir, name + ".log"), "w") as handle:
        handle.write(log)
    slew = re.search(r"^SLEW (\S+)", log, re.M)
    drive = re.search(r"^DRIVE (\S+)", log, re.M)
    if result.returncode != 0 or not slew or not drive:
        raise RuntimeError(f"{name}: no slew read (exit {result.returncode}), see {name}.log")
    resistance, ground, coupling = spef_figures(spef_path)
    return {"rule": rule, "width_um": RULES_M7[rule][0], "west_um": RULES_M7[rule][1],
            "east_um": RULES_M7[rule][2],
            "length_um": length, "driver": driver, "far_slew_ps": round(float(slew.group(1)), 1),
            "driver_slew_ps": round(float(drive.group(1)), 1), "wire_ohm": resistance,
            "ground_ff": ground, "coupling_ff": coupling}


def spef_figures(spef_path):
    """Resistance, grounded and coupling capacitance of the victim's net, from the SPEF."""
    text = open(spef_path).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    victim = next(key for key, value in names.items() if value == "wire_victim")
    block = re.search(rf"^\*D_NET \*{victim} .*?^\*END", text, re.M | re.S).group(0)
    units = re.search(r"^\*C_UNIT (\S+) (\S+)", text, re.M)
    scale = float(units.group(1)) * {"PF": 1000.0, "FF": 1.0}[units.group(2).upper()]
    ground = coupling = resistance = 0.0
    section = None
    for line in block.splitlines():
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2]) * scale
            elif len(fields) == 4:
                coupling += float(fields[3]) * scale
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance += float(fields[3])
    return round(resistance, 1), round(ground, 2), round(coupling, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    cases = [(rule, length, driver) for rule in RULES_M7 for length in LENGTHS for driver in DRIVERS]
    with ThreadPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(lambda case: run_case(args.out_dir, *case), cases))
    with open(os.path.join(args.out_dir, "wire_trial.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(",".join(str(value) for value in row.values()))


if __name__ == "__main__":
    sys.exit(main())
