#!/usr/bin/env python3
"""Trace the scan chains of a netlist back from each scan_out pin.

Prints one line a chain: index, flops, inversions, and the clock net of the
first flop. A chain that does not reach its scan_in prints 'broken' and the
net where the trace stopped. A last line, starting with '#', counts the scan
flops of the netlist and those on the chains; every scan flop must be on
exactly one chain. The exit status is 1 on a broken chain or a scan flop on
no chain or on two.
"""
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_cells(path):
    text = open(path).read()
    drivers = {}
    scan_flops = set()
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if kind.startswith("SDFH"):
            scan_flops.add(name)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (kind, name, pins)
    return drivers, scan_flops


def trace(drivers, chain, seen):
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    clock = None
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            return flops, inversions, clock, None
        if net not in drivers:
            return flops, inversions, clock, net
        kind, name, pins = drivers[net]
        if kind.startswith("SDFH"):
            seen.append(name)
            flops += 1
            inversions += 1
            clock = pins.get("CLK")
            net = pins["SI"]
        elif kind.startswith("BUF") or kind.startswith("HB"):
            net = pins["A"]
        elif kind.startswith("INV") or kind.startswith("CKINV"):
            inversions += 1
            net = pins["A"]
        else:
            return flops, inversions, clock, net
    return flops, inversions, clock, net


def main():
    drivers, scan_flops = read_cells(sys.argv[1])
    status = 0
    seen = []
    for chain in range(CHAINS):
        flops, inversions, clock, stop = trace(drivers, chain, seen)
        if stop is None:
            print(f"{chain} {flops} {inversions} {clock}")
        else:
            print(f"{chain} broken {flops} {stop}")
            status = 1
    distinct = set(seen)
    print(f"# {len(scan_flops)} scan flops, {len(distinct)} on chains, "
          f"{len(scan_flops - distinct)} on none, {len(seen) - len(distinct)} on two")
    if distinct != scan_flops or len(seen) != len(distinct):
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
