#!/usr/bin/env python3
"""A copy of a netlist in which the register behind one control output has lost its reset."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_flush import BUFFER_CELL, INVERTER_CELL, Chains, cell_directions, read_netlists  # noqa: E402

HOLD_CELL = "INVx1_ASAP7_75t_R"


def reference(name):
    """A name as the netlist writes it."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def statement(text, instance):
    """Span of one instance's statement in the netlist text, from the end of the one before."""
    match = re.search(r"(?<=\s)" + re.escape(reference(instance).strip()) + r"\s+\(", text)
    if not match:
        sys.exit(f"break: no instance {instance}")
    return text.rfind(";", 0, match.start()) + 1, text.index(");", match.end()) + 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="the control output")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = read_netlists([args.netlist])
    top = next(iter(modules))
    module = modules[top]
    errors = []
    driver = Chains(modules, cell_directions(args.models)).drivers(top, errors)
    if errors:
        sys.exit("break: " + errors[0])

    # register behind the output, through buffers and inverters
    net = module.bits(args.output)[-1]
    while True:
        source = driver.get(net)
        if source is None or source[0] != "cell":
            sys.exit(f"break: no register drives {args.output}")
        cell, instance, pins = module.instances[source[1]]
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = pins["A"][0]
        elif re.match(r"^(SDF|DFF)", cell) and source[2] == "QN":
            break
        else:
            sys.exit(f"break: {args.output} comes from {instance} ({cell}), not a register")

    # The register loads its own state through an inverter, so it keeps the unknown value it starts
    # with.
    start, end = statement(text, instance)
    body, count = re.subn(r"\.D\(.*?\)", ".D(reset_removed_hold)", text[start:end], count=1, flags=re.S)
    if not count:
        sys.exit(f"break: {instance} has no pin D")
    hold = (f"\n wire reset_removed_hold;\n {HOLD_CELL} reset_removed (.A({reference(pins['QN'][0])}),"
            " .Y(reset_removed_hold));")
    text = text[:start] + hold + body + text[end:]
    Path(args.out).write_text(f"// {instance} behind {args.output} holds its state instead of taking its reset"
                              f" (made by {Path(__file__).name})\n" + text)
    print(f"break: {instance} behind {args.output} loses its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
