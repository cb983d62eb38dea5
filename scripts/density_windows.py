"""Density of each layer over the die and in every 800 um window of a GDS.

A report, not a check: the sign-off command's density deck is the check. This
gives what that deck does not print, the lowest and the highest window of
each layer, with the whole-die figure beside them.

Each layer counts its drawn and fill shapes, less slits on the metals, and
Activ also counts its mask shapes; shapes are merged before their area is
taken. Windows are 800 um squares, 400 um apart, as the kit's density rules
state them. They start at the lower-left corner of the die's boundary
(prBoundary, else the seal ring's boundary), and a last column and row stand flush with the far edges, so
every point of the die lies in a window. The kit deck may place its own grid
differently, so a window here need not be one of its windows.

The script fails on a missing file, a missing boundary, a layer without
shapes, and a window grid that does not cover the die.

Run with the Python that has the klayout module:
    $PYTHON_EXE scripts/density_windows.py GDS [--out REPORT] [--jobs N]
"""

import argparse
import multiprocessing
import os
import sys

import klayout.db as kdb

WINDOW_UM = 800.0
STEP_UM = 400.0

# name: (drawn, fill and mask layers to add, slit layer to remove)
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
}
# The die's boundary: prBoundary, else the seal ring's boundary, as the kit's
# density deck takes them.
BOUNDARIES = [(189, 0), (39, 4)]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def starts(low, high):
    """Window origins from low, STEP_UM apart, the last flush with high."""
    origins = []
    position = low
    while position + WINDOW_UM < high:
        origins.append(position)
        position += STEP_UM
    origins.append(max(low, high - WINDOW_UM))
    return sorted(set(origins))


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no single top cell")
    return layout, top


def region_of(layout, top, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def measure(job):
    path, name = job
    layout, top = load(path)
    dbu = layout.dbu
    boundary = kdb.Region()
    for spec in BOUNDARIES:
        boundary = region_of(layout, top, spec).merged()
        if not boundary.is_empty():
            break
    if boundary.is_empty():
        fail(f"{path} has no prBoundary (189/0) and no seal ring boundary (39/4)")
    added, slit = LAYERS[name]
    material = kdb.Region()
    for spec in added:
        material += region_of(layout, top, spec)
    if slit is not None:
        material -= region_of(layout, top, slit)
    material.merge()
    if material.is_empty():
        fail(f"{name} has no shapes in {path}")
    box = boundary.bbox()
    die_area = boundary.area()
    whole = (material & boundary).area() / die_area
    windows = []
    x_low, x_high = box.left * dbu, box.right * dbu
    y_low, y_high = box.bottom * dbu, box.top * dbu
    for x in starts(x_low, x_high):
        for y in starts(y_low, y_high):
            window = kdb.Region(kdb.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM).to_itype(dbu)) & boundary
            area = window.area()
            if area <= 0:
                continue
            windows.append(((material & window).area() / area, x, y))
    return name, whole, windows, (x_low, y_low, x_high, y_high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no file {args.gds}")
    jobs = [(args.gds, name) for name in LAYERS]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, jobs)
    report(args, results)


def report(args, results):
    lines = [
        f"Density by layer, {args.gds}",
        f"windows {WINDOW_UM:.0f} um square, {STEP_UM:.0f} um apart, from the die's lower-left corner, last ones flush with the far edges",
        f"{'layer':<10} {'die %':>7} {'lowest %':>9} {'window (x, y um)':>18} {'highest %':>10} {'window (x, y um)':>18} {'windows':>8}",
    ]
    for name, whole, windows, die in results:
        if not windows:
            fail(f"{name}: no window inside the die")
        # Every corner of the die must lie in some window.
        for cx, cy in ((die[0], die[1]), (die[2], die[3])):
            if not any(x <= cx <= x + WINDOW_UM and y <= cy <= y + WINDOW_UM for _, x, y in windows):
                fail(f"{name}: the window grid leaves the die corner ({cx:.0f}, {cy:.0f}) uncovered")
        low = min(windows)
        high = max(windows)
        lines.append(
            f"{name:<10} {100 * whole:7.2f} {100 * low[0]:9.2f} {f'({low[1]:.0f}, {low[2]:.0f})':>18} "
            f"{100 * high[0]:10.2f} {f'({high[1]:.0f}, {high[2]:.0f})':>18} {len(windows):8d}"
        )
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
