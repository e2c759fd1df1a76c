"""Routing congestion of a global route, as a picture.

Run with 'openroad -python -exit scripts/congestion_map.py DATABASE OUT_PNG'.
The global router stores each gcell's capacity and usage per layer in the
database (its GCell grid), which OpenROAD's heat map shows; drawing that heat
map needs a display, so this script reads the same figures and draws them.
Each pixel is one gcell, coloured by its usage over its capacity summed over
the routing layers: blue through green and yellow to red at full, white for
a gcell used beyond its capacity on any layer. Gcells wholly inside a macro
or partition are grey, since the router counts their obstructions as used.
"""
import os
import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import colour, write_png  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    if len(args) != 2:
        sys.exit("usage: openroad -python -exit congestion_map.py DATABASE OUT_PNG")
    database, out = args
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_map: {database} has no GCell grid (not globally routed)")
    columns = len(grid.getGridX())
    rows = len(grid.getGridY())
    layers = block.getTech()
    capacity = numpy.zeros((rows, columns))
    usage = numpy.zeros((rows, columns))
    overflow = numpy.zeros((rows, columns), dtype=bool)
    report = []
    for name in LAYERS:
        layer = layers.findLayer(name)
        if layer is None:
            sys.exit(f"congestion_map: no layer {name}")
        layer_capacity = numpy.zeros((rows, columns))
        layer_usage = numpy.zeros((rows, columns))
        for x in range(columns):
            for y in range(rows):
                layer_capacity[y, x] = grid.getCapacity(layer, x, y)
                layer_usage[y, x] = grid.getUsage(layer, x, y)
        capacity += layer_capacity
        usage += layer_usage
        overflow |= layer_usage > layer_capacity
        total = layer_capacity.sum()
        if total <= 0:
            sys.exit(f"congestion_map: layer {name} has no capacity in {database} (no global route stored?)")
        full = numpy.count_nonzero((layer_capacity > 0) & (layer_usage >= layer_capacity))
        report.append(f"{name} {100 * layer_usage.sum() / total:.1f}% used, {full} gcells full, "
                      f"{numpy.count_nonzero(layer_usage > layer_capacity)} over")
    ratio = numpy.divide(usage, capacity, out=numpy.zeros_like(usage), where=capacity > 0)
    # gcells wholly inside a macro or partition, whose own obstructions the
    # router counts as used, are drawn grey
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    covered = numpy.zeros((rows, columns), dtype=bool)
    macros = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        macros += 1
        box = inst.getBBox()
        inside_x = [i for i, x in enumerate(xs) if x >= box.xMin() and (xs[i + 1] if i + 1 < columns else block.getDieArea().xMax()) <= box.xMax()]
        inside_y = [j for j, y in enumerate(ys) if y >= box.yMin() and (ys[j + 1] if j + 1 < rows else block.getDieArea().yMax()) <= box.yMax()]
        if inside_x and inside_y:
            covered[inside_y[0]:inside_y[-1] + 1, inside_x[0]:inside_x[-1] + 1] = True
    pixels = numpy.zeros((rows, columns, 3))
    for y in range(rows):
        for x in range(columns):
            if overflow[y, x]:
                pixels[rows - 1 - y, x] = (255, 255, 255)
            elif covered[y, x]:
                pixels[rows - 1 - y, x] = (110, 110, 110)
            elif capacity[y, x] > 0:
                pixels[rows - 1 - y, x] = colour(min(ratio[y, x], 1.0))
    write_png(out, pixels)
    for line in report:
        print(f"congestion_map: {line}")
    busy = numpy.count_nonzero((ratio >= 0.9) & ~covered)
    print(f"congestion_map: {columns} x {rows} gcells, {busy} at 90% or more over {', '.join(LAYERS)}, "
          f"{numpy.count_nonzero(overflow)} over capacity on some layer; {macros} macros and partitions "
          f"(grey, {numpy.count_nonzero(covered)} gcells) left out; {out}")
    if not numpy.count_nonzero(capacity):
        sys.exit("congestion_map: no capacity at all")


if __name__ == "__main__":
    main()
