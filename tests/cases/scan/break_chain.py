#!/usr/bin/env python3
"""Broken copies of a partition's routed netlist, one for each way a scan chain can fail."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_flush import Chains, cell_directions, read_netlists  # noqa: E402

CASES = {
    "open_input": "the scan input of the middle register of chain 5 is left open",
    "swapped_inputs": "the middle registers of chains 3 and 20 take each other's scan input",
    "capture": "the scan enable of the middle register of chain 9 is tied low, so it captures in shift",
    "gate_test_enable": "the test enable of the first clock gate is tied low, so its registers follow the"
                        " functional enable in shift",
}


def statement(text, instance):
    """Span of one instance's statement in the netlist text, from the end of the one before."""
    name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"break: no instance {instance}")
    return text.rfind(";", 0, match.start()) + 1, text.index(");", match.end()) + 2


def connection(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end], re.S)
    if not match:
        sys.exit(f"break: {instance} has no pin {pin}")
    return match.group(1).strip()


def rewire(text, instance, pin, net):
    start, end = statement(text, instance)
    # The space ends an escaped name.
    body, count = re.subn(r"\." + pin + r"\(.*?\)", lambda _: f".{pin}({net} )", text[start:end],
                          count=1, flags=re.S)
    if not count:
        sys.exit(f"break: {instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true", help="name every case")
    parser.add_argument("--case", choices=sorted(CASES))
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out")
    parser.add_argument("netlist", nargs="?")
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return 0
    if not (args.case and args.out and args.netlist):
        parser.error("--case, --out and a netlist are needed")

    text = Path(args.netlist).read_text()
    modules = read_netlists([args.netlist])
    top = next(iter(modules))
    chains = Chains(modules, cell_directions(args.models))
    errors = []
    chains.table(top, errors)
    if errors:
        sys.exit("break: the netlist is broken already: " + errors[0])

    def middle(bit):
        members = chains.members[top][bit]
        return members[len(members) // 2]

    if args.case == "open_input":
        text = rewire(text, middle(5), "SI", "")
    elif args.case == "swapped_inputs":
        first, second = middle(3), middle(20)
        first_net, second_net = connection(text, first, "SI"), connection(text, second, "SI")
        text = rewire(rewire(text, first, "SI", second_net), second, "SI", first_net)
    elif args.case == "capture":
        text = rewire(text, middle(9), "SE", "1'b0")
    elif args.case == "gate_test_enable":
        gates = [instance for cell, instance, _ in modules[top].instances if cell.startswith("ICG")]
        if not gates:
            sys.exit("break: no clock gate")
        text = rewire(text, gates[0], "SE", "1'b0")
    Path(args.out).write_text(f"// {args.case}: {CASES[args.case]} (made by {Path(__file__).name})\n" + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
