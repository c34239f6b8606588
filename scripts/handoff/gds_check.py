# =====================================================================
# gds_check.py   hand-off GDS against its abstract
# =====================================================================
import sys

import klayout.db as db

# Arguments come as KLayout variables: gds_file, lef_file and top.

# ---------------------------------------------------------------------
# Kit layers
# ---------------------------------------------------------------------
# The kit's map keeps pin shapes on datatype 2 and pin labels on 25.
LAYER_NUMBERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------
def read_abstract(path, macro):
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[pin].append((layer, db.DBox(x0, y0, x1, y1)))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins


size, pins = read_abstract(lef_file, top)
if size is None:
    print(f"FAIL  {lef_file} gives no SIZE for {top}")
    sys.exit(1)
print(f"info  {lef_file}: {size[0]} by {size[1]} um, {len(pins)} pins")

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
cell = layout.cell(top)
if cell is None:
    print(f"FAIL  {gds_file} has no cell {top}")
    sys.exit(1)

box = cell.dbbox()
print(f"info  {gds_file}: cell {top} spans {box}")
outline = db.DBox(0, 0, size[0], size[1])
tolerance = layout.dbu
if any(abs(a - b) > tolerance for a, b in zip(
        (box.left, box.bottom, box.right, box.top),
        (outline.left, outline.bottom, outline.right, outline.top))):
    fail(f"cell box {box} differs from the abstract's outline {outline}")

# Labels and pin shapes of the cell itself, not of the cells inside it.
labels = {}
shapes = {}
for name, number in LAYER_NUMBERS.items():
    label_index = layout.find_layer(number, LABEL_DATATYPE)
    if label_index is not None:
        for shape in cell.shapes(label_index).each(db.Shapes.STexts):
            labels.setdefault((name, shape.text_string), []).append(shape.dtext.position())
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    shapes[name] = db.Region(cell.shapes(pin_index)) if pin_index is not None else db.Region()

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
checked = 0
for pin, rects in sorted(pins.items()):
    if not rects:
        fail(f"pin {pin} has no shape in the abstract")
        continue
    labelled = False
    drawn = False
    for layer, rect in rects:
        if layer not in LAYER_NUMBERS:
            fail(f"pin {pin} is on {layer}, which has no pin layer in the map")
            continue
        area = db.Region(rect.to_itype(layout.dbu))
        if not (shapes[layer] & area).is_empty():
            drawn = True
        for position in labels.get((layer, pin), []):
            if rect.contains(position):
                labelled = True
    if not drawn:
        fail(f"pin {pin}: no pin shape in the GDS at {rects[0][1]} on {rects[0][0]}")
    if not labelled:
        fail(f"pin {pin}: no label in the GDS inside its abstract shapes")
    checked += 1

print(f"info  {checked} pins compared")
if failures:
    print(f"FAIL  {top}: {len(failures)} faults between {gds_file} and {lef_file}")
    sys.exit(1)
print(f"pass  {top}: outline and every pin of the abstract found in the GDS")
