"""The LEF abstract's pins against the GDS, as a top owner would compare them.

Usage: $PYTHON_EXE scripts/views/lef_gds_pins.py LEF GDS

Every PIN of the LEF's macro must have, in the GDS top cell, a text of the
same name on the label layer of the pin's LEF layer, lying on one of the
pin's rectangles; a pin shape (the pin datatype) of that layer must cover the
label and equal the LEF rectangle, and a drawn wire of that layer must touch
it. Every label in the GDS must belong to a LEF pin. The die outline must
equal the LEF's SIZE.
Prints one line per finding and a summary, and exits 1 on any mismatch or
when a file cannot be read.
"""

import re
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 metals (drawing datatype 0, pin 251,
# label 2), as the flow's stream-out writes them
METAL_GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60,
             "M7": 70, "M8": 80, "M9": 90}
LABEL_DATATYPE = 2
DRAWING_DATATYPE = 0
PIN_DATATYPE = 251
TOLERANCE_UM = 0.001


def fail(message):
    print(f"lef_gds_pins: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
        name = pin.group(1)
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
            if found:
                if layer is None:
                    fail(f"pin {name}: RECT without LAYER")
                rects.append((layer, *map(float, found.groups())))
        if not rects:
            fail(f"pin {name} has no shape")
        pins[name] = rects
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_gds_pins.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    name, width, height, pins = read_lef(lef_path)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        fail(f"GDS top cells {[cell.name for cell in tops]}, LEF macro {name}")
    top = tops[0]
    dbu = layout.dbu

    problems = []
    box = top.bbox()
    if abs(box.left * dbu) > TOLERANCE_UM or abs(box.bottom * dbu) > TOLERANCE_UM \
            or abs(box.right * dbu - width) > TOLERANCE_UM or abs(box.top * dbu - height) > TOLERANCE_UM:
        problems.append(f"GDS extent {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                        f"{box.top * dbu:.3f} against LEF SIZE {width} BY {height}")

    labels = {}
    layer_index = {}
    for metal, number in METAL_GDS.items():
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        if label_index is not None:
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                position = shape.text_pos
                labels.setdefault(shape.text_string, []).append((metal, position.x * dbu, position.y * dbu))
        for datatype in (DRAWING_DATATYPE, PIN_DATATYPE):
            layer_index[metal, datatype] = layout.find_layer(number, datatype)

    def boxes_touching(metal, datatype, box):
        index = layer_index[metal, datatype]
        found = []
        if index is None:
            return found
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            if not shapes.shape().is_text():
                found.append(shapes.shape().bbox().transformed(shapes.trans()))
            shapes.next()
        return found

    for pin, rects in sorted(pins.items()):
        matched = False
        for metal, x, y in labels.get(pin, []):
            for layer, x0, y0, x1, y1 in rects:
                if layer != metal or not (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
                                          and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM):
                    continue
                matched = True
                lef_box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
                point = db.Box(round(x / dbu), round(y / dbu), round(x / dbu), round(y / dbu))
                pin_boxes = [b for b in boxes_touching(metal, PIN_DATATYPE, point)]
                if lef_box not in pin_boxes:
                    problems.append(f"pin {pin}: GDS pin shapes at its label on {metal} {pin_boxes} "
                                    f"are not its LEF rectangle {x0} {y0} {x1} {y1}")
                elif not boxes_touching(metal, DRAWING_DATATYPE, lef_box):
                    problems.append(f"pin {pin}: no {metal} wire touches its pin shape")
        if not matched:
            where = ", ".join(f"{m} {x:.3f} {y:.3f}" for m, x, y in labels.get(pin, [])) or "no label"
            problems.append(f"pin {pin}: no GDS label on its LEF shapes ({rects[0][0]} {rects[0][1]:.3f} "
                            f"{rects[0][2]:.3f}; GDS: {where})")
    for label in sorted(set(labels) - set(pins)):
        problems.append(f"GDS label {label} is no LEF pin")

    for problem in problems:
        print(f"lef_gds_pins: {problem}")
    summary = (f"{len(pins)} LEF pins, {sum(len(v) for v in labels.values())} GDS labels, "
               f"die {width} x {height} um")
    if problems:
        fail(f"{len(problems)} mismatches; {summary}")
    print(f"lef_gds_pins: PASS: every LEF pin has its label, pin shape and wire in the GDS; {summary}")


if __name__ == "__main__":
    main()
