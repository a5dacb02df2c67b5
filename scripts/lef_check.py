#!/usr/bin/env python3
"""A block's abstract LEF against its GDS: size, pins and layers."""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"lef check: {message}")
    sys.exit(1)


def order(layer):
    """Sort key of a layer name, metals by number."""
    number = re.fullmatch(r"M(\d+)", layer)
    return (0, int(number.group(1)), "") if number else (1, 0, layer)


def read_layer_map(path):
    """Layer names of the kit's KLayout technology, as (layer, datatype)."""
    with open(path) as file:
        text = file.read()
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)
    entries = {}
    for found in maps:
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found):
            entries[name] = (int(layer), int(datatype))
    if "DIEAREA" not in entries:
        fail(f"no DIEAREA layer in the layer map of {path}")
    return entries


def read_lef(path):
    """The macro's name, origin, size, pins and obstructions, in microns."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS",
                                         "DATABASE", "CLASS", "DIRECTION"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": None, "rects": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "PORT" and section == "pin":
                layer = None
            elif keyword == "OBS":
                section = "obstructions"
                layer = None
            elif keyword == "LAYER" and section in ("pin", "obstructions"):
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["rects"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END":
                if len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                    section = None
                elif len(words) == 1 and section == "obstructions":
                    section = None
                layer = None if len(words) == 1 else layer
            else:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    for key in ("name", "foreign", "size"):
        if key not in macro:
            fail(f"{path} has no {key.upper()}")
    return macro


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_check.py LEF GDS LAYER_MAP.lyt")
    lef_path, gds_path, map_path = sys.argv[1:]
    layers = read_layer_map(map_path)
    macro = read_lef(lef_path)

    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu

    def to_dbu(value):
        units = round(value / dbu)
        if abs(units * dbu - value) > dbu / 100:
            fail(f"{value} um is not on the GDS grid of {dbu} um")
        return units

    def box_of(rect):
        return db.Box(*(to_dbu(value) for value in rect))

    def microns(box):
        return f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})"

    def layer_index(name, purpose=""):
        key = name + purpose
        if key not in layers:
            fail(f"layer {key} of the LEF is not in the layer map")
        return layout.find_layer(*layers[key])

    failures = []
    name = macro["name"]
    top = layout.cell(name)
    if top is None or len(layout.top_cells()) != 1 or layout.top_cell().name != name:
        fail(f"the GDS's top cell is {[cell.name for cell in layout.top_cells()]}, not {name}")

    # Size
    width, height = macro["size"]
    outline = db.Box(0, 0, to_dbu(width), to_dbu(height))
    if macro["foreign"] != (name, 0.0, 0.0):
        failures.append(f"FOREIGN {macro['foreign']} is not {name} at 0 0")
    die_layer = layout.find_layer(*layers["DIEAREA"])
    die = top.bbox_per_layer(die_layer) if die_layer is not None else db.Box()
    if die != outline:
        failures.append(f"GDS die area {microns(die)} differs from the LEF size {microns(outline)}")
    if not top.bbox().inside(outline):
        failures.append(f"GDS shapes reach {microns(top.bbox())}, outside the LEF size {microns(outline)}")
    print(f"size: LEF {width} x {height} um, GDS die area {die.width() * dbu:g} x {die.height() * dbu:g} um")

    # Pins of the GDS: each label on a metal's label layer names the pin
    # shapes of that metal under it.
    metals = sorted((key for key in layers if re.fullmatch(r"M\d+", key)), key=order)
    gds_pins = {}
    unlabelled = {}
    pin_counts = {}
    for metal in metals:
        pin_layer = layout.find_layer(*layers[metal + ".PIN"])
        label_layer = layout.find_layer(*layers[metal + ".LABEL"])
        if pin_layer is None:
            continue
        shapes = []
        for shape in top.shapes(pin_layer).each():
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                failures.append(f"{metal} pin shape {shape} is not a rectangle")
                continue
            shapes.append([shape.bbox(), False])
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if not shape.is_text():
                    continue
                text = shape.text
                point = db.Point(text.x, text.y)
                found = [entry for entry in shapes if entry[0].contains(point)]
                if not found:
                    failures.append(f"label {text.string} on {metal} at ({point.x * dbu:g} {point.y * dbu:g}) marks no pin shape")
                for entry in found:
                    gds_pins.setdefault(text.string, set()).add((metal, entry[0]))
                    entry[1] = True
        unlabelled[metal] = [entry[0] for entry in shapes if not entry[1]]
        pin_counts[metal] = len(shapes)

    # Signal pins must match exactly; supply pins must lie on the GDS's metal
    # and cover every pin shape of their layers.
    signal = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    supply = {pin: data for pin, data in macro["pins"].items() if data["use"] in ("POWER", "GROUND")}
    for pin, data in signal.items():
        lef_shapes = {(layer, box_of(rect)) for layer, rect in data["rects"]}
        for layer, _ in lef_shapes:
            layer_index(layer)
        gds_shapes = gds_pins.get(pin, set())
        if lef_shapes != gds_shapes:
            lef_text = ", ".join(sorted(f"{layer} {microns(box)}" for layer, box in lef_shapes))
            gds_text = ", ".join(sorted(f"{layer} {microns(box)}" for layer, box in gds_shapes)) or "none"
            failures.append(f"pin {pin}: LEF {lef_text}, GDS {gds_text}")
    for pin in sorted(set(gds_pins) - set(macro["pins"])):
        failures.append(f"GDS pin {pin} is not in the LEF")

    supply_layers = set()
    for pin, data in supply.items():
        by_layer = {}
        for layer, rect in data["rects"]:
            by_layer.setdefault(layer, db.Region()).insert(box_of(rect))
        for layer, region in by_layer.items():
            supply_layers.add(layer)
            metal = db.Region(top.begin_shapes_rec(layer_index(layer)))
            metal += db.Region(top.begin_shapes_rec(layer_index(layer, ".PIN")))
            uncovered = region - metal
            if not uncovered.is_empty():
                failures.append(f"supply pin {pin} on {layer}: {uncovered.count()} pieces without GDS metal "
                                f"within {microns(uncovered.bbox())}")
            if not any(shape[0] == layer for shape in gds_pins.get(pin, set())):
                failures.append(f"supply pin {pin} has no GDS label on {layer}")
            labelled = db.Region([box for metal_name, box in gds_pins.get(pin, set()) if metal_name == layer])
            if not (labelled - region).is_empty():
                failures.append(f"GDS pin shapes of {pin} on {layer} lie outside the LEF pin")
        print(f"supply pin {pin}: {', '.join(f'{len(by_layer[layer])} rectangles on {layer}' for layer in sorted(by_layer))}")
    supply_region = {}
    for data in supply.values():
        for layer, rect in data["rects"]:
            supply_region.setdefault(layer, db.Region()).insert(box_of(rect))
    for metal, boxes in unlabelled.items():
        if not boxes:
            continue
        if metal in supply_region:
            outside = db.Region(boxes) - supply_region[metal]
            if not outside.is_empty():
                failures.append(f"{outside.count()} unlabelled GDS pin shapes on {metal} lie outside the LEF's supply pins")
        elif any(shape[0] == metal for pin in supply for shape in gds_pins.get(pin, set())):
            print(f"note: the GDS's {pin_counts[metal]} supply pin shapes on {metal} (rail ends) are left out of the abstract")
        else:
            failures.append(f"{len(boxes)} unlabelled GDS pin shapes on {metal}, first {microns(boxes[0])}")
    print(f"signal pins: {len(signal)} in the LEF, {len(set(gds_pins) - set(supply))} labelled in the GDS")

    # Layers: every metal that carries shapes anywhere in the GDS is
    # obstructed in the LEF, no other is, and the pins lie on those metals.
    used = set()
    for metal in metals:
        for purpose in ("", ".PIN"):
            index = layout.find_layer(*layers[metal + purpose])
            if index is not None and not top.begin_shapes_rec(index).at_end():
                used.add(metal)
    obstructed = {layer for layer, boxes in macro["obstructions"].items() if boxes}
    pinned = {layer for data in macro["pins"].values() for layer, _ in data["rects"]}
    for layer in obstructed | pinned:
        layer_index(layer)
    if used != obstructed:
        failures.append(f"layers: GDS {sorted(used, key=order)}, LEF obstructions {sorted(obstructed, key=order)}")
    if not pinned <= used:
        failures.append(f"pins on {sorted(pinned - used, key=order)}, where the GDS has no shape")
    for layer, boxes in macro["obstructions"].items():
        for rect in boxes:
            if not box_of(rect).inside(outline):
                failures.append(f"obstruction {rect} on {layer} leaves the block")
    print(f"layers: GDS {', '.join(sorted(used, key=order))}; "
          f"LEF obstructions {', '.join(sorted(obstructed, key=order))}")

    for failure in failures[:50]:
        print(f"  failed: {failure}")
    if len(failures) > 50:
        print(f"  ... and {len(failures) - 50} more")
    print(f"lef check {name}: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
