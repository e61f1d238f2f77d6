# Layout read back against the abstract

import os
import re
import sys

import pya

gds_file = os.environ["CHECK_GDS"]
lef_file = os.environ["CHECK_LEF"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
failures = 0


def result(name, passed, detail):
    global failures
    print(f"check_handoff_gds: {'ok   ' if passed else 'FAIL '} {name}: {detail}")
    if not passed:
        failures += 1


for path in (gds_file, lef_file):
    if not os.path.exists(path):
        print(f"check_handoff_gds: FAIL  {path} is missing")
        sys.exit(1)

# Read the platform's layer map: each metal's drawing, pin and label layers
mapping = {}
for line in open(os.path.join(platform, "KLayout", "asap7.lyt")):
    for name, layer, datatype in re.findall(r"'(M\d(?:\.PIN|\.LABEL)?) : (\d+)/(\d+)'", line):
        mapping[name] = (int(layer), int(datatype))
if not all(f"M{level}{kind}" in mapping for level in range(1, 10) for kind in ("", ".PIN", ".LABEL")):
    print("check_handoff_gds: FAIL  the platform's layer map gives no pin and label layers for M1 to M9")
    sys.exit(1)

# Read the abstract's size and pins
size = None
pins = {}
name = None
layer = None
for line in open(lef_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE" and name is None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        name = words[1]
        pins[name] = []
    elif words[0] == "END" and len(words) > 1 and words[1] == name:
        name = None
    elif name and words[0] == "LAYER":
        layer = words[1]
    elif name and words[0] == "RECT":
        pins[name].append((layer, tuple(float(value) for value in words[1:5])))
if size is None or not pins:
    print(f"check_handoff_gds: FAIL  {lef_file} gives no SIZE or no pins")
    sys.exit(1)
print(f"check_handoff_gds: {lef_file}, {size[0]} x {size[1]} um, {len(pins)} pins")

# Read the layout
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
result("top_cell", len(tops) == 1 and tops[0].name == "window_buffer",
       f"top cells {[cell.name for cell in tops]}, expected window_buffer alone")
top = layout.cell("window_buffer")
if top is None:
    print("check_handoff_gds: FAIL  no cell window_buffer")
    sys.exit(1)
box = top.dbbox()
result("outline", abs(box.left) < 0.001 and abs(box.bottom) < 0.001
       and abs(box.right - size[0]) < 0.001 and abs(box.top - size[1]) < 0.001,
       f"layout extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract 0 0 {size[0]} {size[1]}")

# Every cell has a layout, except the SRAM, which the kit ships without GDS
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_"))
result("cells", not empty, f"{layout.cells()} cells, {len(empty)} empty {empty[:5]}")

# Place the block as a macro in a chip cell of its own, 50 um in from the origin
offset = 50.0
chip = layout.create_cell("handoff_chip")
chip.insert(pya.DCellInstArray(top.cell_index(), pya.DTrans(offset, offset)))
placed = chip.dbbox()
result("placed", abs(placed.left - offset) < 0.001 and abs(placed.bottom - offset) < 0.001,
       f"window_buffer at {placed.left:.3f} {placed.bottom:.3f} um in the chip cell")

# Collect the labels and pin shapes on each metal through the placed instance, back in block coordinates
labels = {}
pin_shapes = {}
for level in range(1, 10):
    metal = f"M{level}"
    label_index = layout.find_layer(*mapping[f"{metal}.LABEL"])
    pin_index = layout.find_layer(*mapping[f"{metal}.PIN"])
    if label_index is not None:
        shapes = chip.begin_shapes_rec(label_index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shape.dtext.transformed(shapes.dtrans()).trans.disp
                labels.setdefault(shape.dtext.string, []).append((metal, point.x - offset, point.y - offset))
            shapes.next()
    if pin_index is not None:
        pin_shapes[metal] = pya.Region(chip.begin_shapes_rec(pin_index)).moved(
            -round(offset / layout.dbu), -round(offset / layout.dbu))

# Match every pin of the abstract with a label inside its rectangle and a pin shape under that label
unlabelled = []
no_pin_shape = []
for name, rects in sorted(pins.items()):
    found = False
    for metal, x, y in labels.get(name, []):
        for layer, (left, bottom, right, top_edge) in rects:
            if layer == metal and left - 0.001 <= x <= right + 0.001 and bottom - 0.001 <= y <= top_edge + 0.001:
                found = True
                point = pya.Point(round(x / layout.dbu), round(y / layout.dbu))
                probe = pya.Region(pya.Box(point, point).enlarged(1, 1))
                if metal not in pin_shapes or (pin_shapes[metal] & probe).is_empty():
                    no_pin_shape.append(name)
    if not found:
        unlabelled.append(name)
result("pin_labels", not unlabelled,
       f"{len(pins) - len(unlabelled)} of {len(pins)} abstract pins labelled on their layer inside their rectangle; missing {unlabelled[:5]}")
result("pin_shapes", not no_pin_shape, f"{len(no_pin_shape)} labels without a pin shape under them {no_pin_shape[:5]}")
extra = sorted(set(labels) - set(pins))
result("no_extra_labels", not extra, f"{len(extra)} labels that the abstract has no pin for {extra[:5]}")

# Report the verdict
if failures:
    print(f"check_handoff_gds: {failures} checks failed")
    sys.exit(1)
print("check_handoff_gds: PASS")
