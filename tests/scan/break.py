#!/usr/bin/env python3
"""Write a copy of a netlist with one scan fault, for a run that must fail.

break.py NETLIST OUT MODE, with MODE one of
  si    the SI pin of one flop tied low (the chain trace breaks there)
  swap  the SI pins of two flops in two chains swapped (both traces break)
  se    the SE pin of one flop tied low (the trace is whole: only the shift finds it)
  clk   the CLK pin of one flop tied low (the trace is whole: only the shift finds it)
The flops are the 600th from scan_out[3] and, for swap, from scan_out[9]. Prints what it changed.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import INSTANCE, read_cells  # noqa: E402

POSITION = 600


def flop_at(drivers, chain, position):
    """Name and pins of the flop POSITION places back from scan_out[CHAIN]."""
    net = f"scan_out[{chain}]"
    count = 0
    while net in drivers:
        kind, name, pins = drivers[net]
        if kind.startswith("SDFH"):
            count += 1
            if count == position:
                return name, pins
            net = pins["SI"]
        else:
            net = pins["A"]
    sys.exit(f"break.py: chain {chain} has no flop {position}")


def set_pin(text, name, pin, net):
    """Connect PIN of instance NAME to NET in the netlist text."""
    for match in INSTANCE.finditer(text):
        if match.group(2) == name:
            start, end = match.span(3)
            body, count = re.subn(r"\.%s\((\\\S+\s|[^()]*?)\)" % pin, lambda _: f".{pin}({net})",
                                  text[start:end], count=1)
            if count != 1:
                sys.exit(f"break.py: {name} has no pin {pin}")
            return text[:start] + body + text[end:]
    sys.exit(f"break.py: no instance {name}")


def main():
    source, out, mode = sys.argv[1:4]
    text = open(source).read()
    drivers, _ = read_cells(source)
    name, pins = flop_at(drivers, 3, POSITION)
    if mode in ("si", "se", "clk"):
        pin = mode.upper()
        text = set_pin(text, name, pin, "1'b0")
        print(f"break.py: {pin} of {name} (chain 3, flop {POSITION} from scan_out) tied low, was {pins[pin]}")
    elif mode == "swap":
        other, other_pins = flop_at(drivers, 9, POSITION)
        text = set_pin(text, name, "SI", other_pins["SI"] + " ")
        text = set_pin(text, other, "SI", pins["SI"] + " ")
        print(f"break.py: SI of {name} (chain 3) and of {other} (chain 9), flop {POSITION} from "
              f"scan_out, swapped: {pins['SI']} and {other_pins['SI']}")
    else:
        sys.exit(f"break.py: unknown mode {mode}")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
