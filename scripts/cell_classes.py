#!/usr/bin/env python3
"""Cells of two layouts' netlists by class, side by side."""
import collections
import re
import sys

CLASSES = [
    ("tie cells", r"^TIE"),
    ("XOR and XNOR", r"^(XOR|XNOR)"),
    ("scan flip-flops", r"^SDF"),
    ("other flip-flops", r"^DFF"),
    ("latches", r"^(DLL|DHL)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("inverters", r"^INV"),
    ("taps, fill and decap", r"^(TAP|FILL|DECAP)"),
    ("other logic", r""),
]


def count(netlist):
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+\s+\\?\S+\s*\(", re.M)
    with open(netlist) as handle:
        for match in pattern.finditer(handle.read()):
            cell = match.group(1)
            for name, rule in CLASSES:
                if re.match(rule, cell):
                    counts[name] += 1
                    break
    if not counts:
        sys.exit(f"cell_classes: no kit cell in {netlist}")
    return counts


if len(sys.argv) != 3:
    sys.exit("usage: cell_classes.py BEFORE.v AFTER.v")
before, after = count(sys.argv[1]), count(sys.argv[2])
print(f"{'class':24s} {'before':>8s} {'after':>8s} {'change':>8s}")
for name, _ in CLASSES:
    print(f"{name:24s} {before[name]:8d} {after[name]:8d} {after[name] - before[name]:+8d}")
total_before, total_after = sum(before.values()), sum(after.values())
print(f"{'all cells':24s} {total_before:8d} {total_after:8d} {total_after - total_before:+8d}")
