"""Abstract against layout"""

import argparse
import os
import re
import sys

import klayout.db as db

CHECK = "check-integration-abstract"
DESIGN = "yumberry_ks"
TOLERANCE_UM = 0.001


def fail(message):
    print(f"{CHECK}: FAIL, {message}")
    sys.exit(1)


def layer_map(platform):
    """GDS layer of each metal's drawing, pin and label purposes, from the kit's technology file."""
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(M\d)(\.PIN|\.LABEL)?\s*:\s*(\d+)/(\d+)'", text):
        layers.setdefault(name, {})[purpose.lstrip(".") or "DRAWING"] = (int(number), int(datatype))
    for name in [f"M{index}" for index in range(1, 10)]:
        if set(layers.get(name, {})) != {"DRAWING", "PIN", "LABEL"}:
            fail(f"{path} maps no drawing, pin and label layer for {name}")
    return layers


def read_lef(path):
    """Size, pins and obstructions of the block's macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = {"size": None, "pins": {}, "obs": {}}
    section = None
    pin = None
    layer = None
    in_macro = False
    skip_outside = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|END LIBRARY)\b")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if not in_macro:
            if words[:2] == ["MACRO", DESIGN]:
                in_macro = True
            elif not skip_outside.match(line):
                fail(f"{path} line {number} not understood: {line}")
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "DIRECTION", "SHAPE", "PORT") \
                or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
        elif keyword == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "OBS":
            section, pin, layer = "obs", None, None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                macro["pins"][pin]["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                fail(f"{path} line {number}: rectangle outside a pin or obstruction")
        elif keyword == "END":
            if len(words) == 1 and section == "obs":
                section = None
            elif len(words) > 1 and words[1] == DESIGN:
                in_macro = False
            elif len(words) > 1 and words[1] == pin:
                section, pin = None, None
        else:
            fail(f"{path} line {number} not understood: {line}")
    if macro["size"] is None or not macro["pins"]:
        fail(f"{path} has no macro {DESIGN} with a size and pins")
    return macro


def apply_case(macro, path):
    """Edits of a bad case: move PIN DX DY, drop LAYER, obstruct LAYER X1 Y1 X2 Y2."""
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move" and words[1] in macro["pins"]:
            dx, dy = float(words[2]), float(words[3])
            pin = macro["pins"][words[1]]
            pin["rects"] = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
                            for layer, (x1, y1, x2, y2) in pin["rects"]]
        elif words[0] == "drop":
            for pin in macro["pins"].values():
                pin["rects"] = [(layer, rect) for layer, rect in pin["rects"] if layer != words[1]]
            macro["obs"].pop(words[1], None)
        elif words[0] == "obstruct":
            macro["obs"].setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
        else:
            fail(f"{path}: edit not understood: {line.strip()}")
        print(f"{CHECK}: case edit: {line.strip()}")


def same_box(box, rect):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip((box.left, box.bottom, box.right, box.top), rect))


def rect_text(rect):
    return "(" + ", ".join(f"{value:.3f}" for value in rect) + ")"


def main():
    parser = argparse.ArgumentParser(description="Compare the block's abstract LEF with its GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--power-layers", default="M8,M9")
    parser.add_argument("--case", help="bad case: edits applied to the LEF before the comparison")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    layers = layer_map(platform)
    macro = read_lef(args.lef)
    if args.case:
        apply_case(macro, args.case)
    print(f"{CHECK}: {args.lef}: {len(macro['pins'])} pins, obstructions on {len(macro['obs'])} layers")

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(DESIGN)
    if top is None:
        fail(f"no cell {DESIGN} in {args.gds}")
    print(f"{CHECK}: {args.gds}: {layout.cells()} cells")
    errors = []

    # Outline
    outline = top.dbbox()
    width, height = macro["size"]
    if abs(outline.width() - width) > TOLERANCE_UM or abs(outline.height() - height) > TOLERANCE_UM:
        errors.append(f"outline {outline.width():.3f} x {outline.height():.3f} um, LEF size {width} x {height}")

    # Pin shapes and labels of the layout, by metal
    labels = {}
    pin_boxes = {}
    for metal, purposes in layers.items():
        pin_layer = layout.find_layer(*purposes["PIN"])
        label_layer = layout.find_layer(*purposes["LABEL"])
        boxes = []
        if pin_layer is not None:
            boxes = [shape.dbbox() for shape in top.shapes(pin_layer).each() if not shape.is_text()]
        pin_boxes[metal] = boxes
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each(db.Shapes.STexts):
            text = shape.dtext
            holders = [box for box in boxes if box.contains(db.DPoint(text.x, text.y))]
            if len(holders) != 1:
                errors.append(f"label {text.string} on {metal} lies on {len(holders)} pin shapes")
                continue
            labels.setdefault(text.string, []).append((metal, holders[0]))
    print(f"{CHECK}: layout has {sum(len(value) for value in labels.values())} pin labels and "
          f"{sum(len(value) for value in pin_boxes.values())} pin shapes")

    # Signal pins: same name, layer and rectangle
    matched = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = labels.get(name, [])
        if len(pin["rects"]) != 1 or len(found) != 1:
            errors.append(f"pin {name}: {len(pin['rects'])} LEF rectangles, {len(found)} layout labels")
            continue
        layer, rect = pin["rects"][0]
        metal, box = found[0]
        if layer != metal:
            errors.append(f"pin {name} on {layer} in the LEF, on {metal} in the layout")
        elif not same_box(box, rect):
            errors.append(f"pin {name} at {rect_text(rect)} in the LEF, "
                          f"{rect_text((box.left, box.bottom, box.right, box.top))} in the layout")
        else:
            matched += 1
    for name in sorted(set(labels) - set(macro["pins"])):
        errors.append(f"layout pin {name} is not in the LEF")

    # Supply pins: every layout pin shape of a supply layer is a LEF supply rectangle
    supply_rects = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, rect in pin["rects"]:
                supply_rects.setdefault(layer, []).append((name, rect))
    supply_matched = 0
    for metal, boxes in sorted(pin_boxes.items()):
        rects = supply_rects.get(metal, [])
        signal_boxes = [box for name, found in labels.items() if name not in ("VDD", "VSS")
                        for layer, box in found if layer == metal]
        for box in boxes:
            if any(box == signal for signal in signal_boxes):
                continue
            if any(same_box(box, rect) for _, rect in rects):
                supply_matched += 1
            else:
                errors.append(f"supply pin shape {rect_text((box.left, box.bottom, box.right, box.top))} "
                              f"on {metal} is not in the LEF")
    for net in ("VDD", "VSS"):
        for metal, box in labels.get(net, []):
            centre = box.center()
            if not any(layer == metal and rect[0] <= centre.x <= rect[2] and rect[1] <= centre.y <= rect[3]
                       for layer, rect in macro["pins"].get(net, {"rects": []})["rects"]):
                errors.append(f"{net} label on {metal} lies on no {net} rectangle of the LEF")
    print(f"{CHECK}: {matched} signal pins and {supply_matched} supply pin shapes match the layout")

    # Every layout shape lies under a pin or an obstruction of its layer
    power_layers = args.power_layers.split(",")
    for metal in sorted(layers, key=lambda name: int(name[1:])):
        index = layout.find_layer(*layers[metal]["DRAWING"])
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        cover = db.Region()
        lef_rects = [rect for _, rect in supply_rects.get(metal, [])]
        lef_rects += [rect for pin in macro["pins"].values() for layer, rect in pin["rects"]
                      if layer == metal and pin["use"] not in ("POWER", "GROUND")]
        obstruction = macro["obs"].get(metal, [])
        for rect in lef_rects + obstruction:
            cover.insert(db.DBox(*rect).to_itype(layout.dbu))
        uncovered = shapes - cover
        if not uncovered.is_empty():
            errors.append(f"{metal}: {uncovered.count()} layout shapes outside the LEF's pins and "
                          f"obstructions, first at {uncovered.bbox().to_dtype(layout.dbu)}")
        line = (f"{CHECK}: {metal}: {shapes.count()} layout shapes, {uncovered.count()} outside the LEF's "
                f"pins and obstructions")
        if metal in power_layers:
            blocked = db.Region()
            for rect in obstruction:
                blocked.insert(db.DBox(*rect).to_itype(layout.dbu))
            blocked -= shapes
            area = blocked.area() * layout.dbu * layout.dbu
            if area > 0:
                errors.append(f"{metal} holds only supply straps, but the LEF obstructs {area:.1f} um2 "
                              f"beyond them")
            strap_count = len(supply_rects.get(metal, []))
            line += f", {strap_count} as supply pins, {area:.1f} um2 obstructed beyond the layout"
        print(line)
    if "M8" in power_layers and not supply_rects.get("M8") and not macro["obs"].get("M8"):
        errors.append("the LEF shows no M8 straps")

    for error in errors[:40]:
        print(f"{CHECK}: {error}")
    if errors:
        fail(f"{len(errors)} differences between {os.path.basename(args.lef)} and {os.path.basename(args.gds)}")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {error!r}")
