#!/usr/bin/env python3
"""Copies a netlist with one AND2 cell of a unit made an OR2, for a run that must fail."""
import re
import sys


def main():
    source, target, unit = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    pattern = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)(\s+\\?" + re.escape(unit) + r"[./]\S*)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("break: no AND2 cell of %s in %s" % (unit, source))
    text = text[:match.start()] + match.group(1) + "OR2" + match.group(2) + match.group(3) + text[match.end():]
    open(target, "w").write(text)
    print("break: %s made OR2%s" % (match.group(3).strip(), match.group(2)))


if __name__ == "__main__":
    main()
