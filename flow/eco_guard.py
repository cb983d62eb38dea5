# Guard zones of a metal-only change: routing obstructions that keep the
# change's new wires out of a band beside the guarded nets' wires on their own
# layer (and, with reach adjacent, off the layers just above and below them),
# while every existing shape keeps its room.
#
# klayout -zz -r flow/eco_guard.py -rd design=DEF -rd lefs="LEF ..."
#   -rd guard=FILE    guarded nets, one a line
#   -rd changed=FILE  nets whose wires the change removes, one a line
#   -rd pins=FILE     "x1 y1 x2 y2" in database units: pins that the change
#                     connects, kept free with a margin
#   -rd rules=FILE    "units N", then "layer width spacing pitch margin band"
#                     in database units, bottom layer first
#   -rd out=FILE      "layer x1 y1 x2 y2" in database units, one a zone
#   -rd reach=same    zones on the guarded wire's own layer only; "adjacent"
#                     adds the layers just above and below
#
# On each layer of a guarded wire, the zone is the band up to the layer's
# band width from its edges, less the spacing next to the wire. The
# extraction adds load for a parallel neighbour out to the largest spacing of
# its layer's tables (2.52 um on Metal2 to Metal5), not only on the next
# track, so that is the band's width unless a narrower one is asked for
# (flow/eco_guard.tcl). With reach adjacent, the zone is
# also the wire's footprint grown by that layer's spacing on the layers above
# and below, which leaves a new wire only the layers two away to cross a
# guarded one. From every
# zone, each shape that stays (wires, vias, pins and cell obstructions, the
# guarded nets' own included) is cut out with its layer's spacing, and each
# pin of the change with the margin. Names are compared without escapes.
import sys

import pya


def names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


if reach not in ("same", "adjacent"):
    sys.exit(f"guard: ERROR unknown reach {reach}")
guarded = names(guard)
removed = names(changed)
layers = []
units = None
with open(rules) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = int(fields[1])
            continue
        if len(fields) != 6:
            sys.exit(f"guard: ERROR unread rule line: {line.strip()}")
        layers.append((fields[0], *map(int, fields[1:])))
if units is None or not layers:
    sys.exit("guard: ERROR no units or no layer in the rules")

free = pya.Region()
with open(pins) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"guard: ERROR unread pin line: {line.strip()}")
        free.insert(pya.Box(*map(int, fields)))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
# The cells' pins and obstructions from their LEF, although the LEF names a
# foreign layout for each.
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = "NET"
layout = pya.Layout()
layout.read(design, options)
if abs(layout.dbu * units - 1.0) > 1e-9:
    sys.exit(f"guard: ERROR layout unit {layout.dbu} um against {units} a micron")
top = layout.top_cell()

# SHAPES BY LAYER
# A layer's shapes are those of its drawing, pin and blockage layers, from the
# top cell and every cell below it (pins, obstructions, vias). The removed
# nets' wires in the top cell leave their room.
guard_shapes = {}
kept_shapes = {}
found = set()
for name, width, spacing, pitch, margin, band in layers:
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).name in (name, f"{name}.PIN", f"{name}.BLK", f"{name}.OBS")]
    every = pya.Region()
    gone = pya.Region()
    wires = pya.Region()
    for index in indexes:
        every.insert(top.begin_shapes_rec(index))
        for shape in top.shapes(index).each():
            net = shape.property("NET")
            if net is None:
                continue
            net = str(net).replace("\\", "")
            if net in removed:
                gone.insert(shape.polygon)
            elif net in guarded:
                wires.insert(shape.polygon)
                found.add(net)
    kept_shapes[name] = every - gone
    guard_shapes[name] = wires
missing = guarded - removed - found
print(f"guard: {len(found)} guarded nets with wires, {len(guarded & removed)} guarded nets removed by the change, "
      f"{len(missing)} without wires")

# ZONES
zones = {name: pya.Region() for name, *_ in layers}
for position, (name, width, spacing, pitch, margin, band) in enumerate(layers):
    wires = guard_shapes[name]
    if wires.is_empty():
        continue
    zones[name] += wires.sized(max(band, pitch)) - wires.sized(spacing)
    if reach == "same":
        continue
    for neighbour in (position - 1, position + 1):
        if 0 <= neighbour < len(layers):
            other, _, other_spacing, _, _, _ = layers[neighbour]
            zones[other] += wires.sized(other_spacing)

total = 0
with open(out, "w") as handle:
    for name, width, spacing, pitch, margin, band in layers:
        zone = zones[name] - kept_shapes[name].sized(spacing) - free.sized(margin)
        zone.merge()
        count = 0
        area = 0.0
        for polygon in zone.decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            if not polygon.is_box():
                sys.exit(f"guard: ERROR zone piece on {name} is not a rectangle: {polygon}")
            if box.width() <= 0 or box.height() <= 0:
                continue
            handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
            area += box.area() / units / units
        total += count
        print(f"guard: {name} {count} zones, {area:.1f} um2, band {band / units:g} um")
print(f"guard: zones {total}")
