# Read-back of a hand-off abstract against its GDS

import argparse
import sys

import klayout.db as db

# The chip's own layer, which no hand-off view may use
CHIP_LAYER = "TopMetal2"


# Read the kit's stream map: pin shapes, pin labels and the die area by GDS layer
def read_map(path):
    pins, labels, numbers = {}, {}, {}
    die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "DIEAREA":
                die = (layer, datatype)
            elif name == "NAME":
                labels[(layer, datatype)] = purposes[0].split("/")[0]
            elif "LEFPIN" in purposes and datatype != 0:
                pins[name] = (layer, datatype)
            if name not in ("NAME", "DIEAREA", "COMP"):
                numbers.setdefault(name, set()).add(layer)
    if die is None:
        raise ValueError(f"{path} gives no DIEAREA layer")
    return pins, labels, numbers, die


# Read a one-macro LEF: its name, size, pins with their rectangles, and obstruction layers
def read_lef(path):
    macro, size, pins, obstructions = None, None, {}, set()
    pin, layer, section = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, section = words[1], "pin"
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif key == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif key == "RECT" and section == "pin":
                pins[pin]["rects"].append((layer, tuple(float(word) for word in words[1:5])))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                section = None
    if macro is None or size is None:
        raise ValueError(f"{path} holds no macro with a size")
    return macro, size, pins, obstructions


# Name the die edge that a pin rectangle touches, or None for none or several
def edge_of(rect, width, height):
    left, bottom, right, top = rect
    edges = [name for name, touches in (("west", left <= 0.0005), ("east", right >= width - 0.0005),
                                        ("south", bottom <= 0.0005), ("north", top >= height - 0.0005)) if touches]
    return edges[0] if len(edges) == 1 else None


# Count a cell's instances and its shapes on each layer
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    return cell.child_instances(), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--macro", action="append", default=[], help="a macro's own GDS, which the layout must hold")
    parser.add_argument("--fault", default="", help="empty the named cell after reading, to show the check failing")
    options = parser.parse_args()
    failures = []

    # Read both views
    pin_layers, label_layers, layer_numbers, die_layer = read_map(options.map)
    macro, (width, height), lef_pins, obstructions = read_lef(options.lef)
    print(f"Read {options.lef}: {macro}, {width} x {height} um, {len(lef_pins)} pins")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"Read {options.gds}: top cell {top.name}, {layout.cells()} cells")
    if options.fault:
        cell = layout.cell(options.fault)
        if cell is None:
            sys.exit(f"Error: no cell {options.fault} to empty")
        cell.clear()
        print(f"Fault: emptied cell {options.fault}")
    if top.name != macro:
        failures.append(f"the GDS's top cell is {top.name}, and the LEF's macro {macro}")

    # Compare the die
    die_index = layout.find_layer(*die_layer)
    boxes = [shape.dbox for shape in top.shapes(die_index).each()] if die_index is not None else []
    if len(boxes) != 1:
        failures.append(f"the GDS has {len(boxes)} die boxes on {die_layer[0]}/{die_layer[1]}")
    else:
        die = boxes[0]
        if abs(die.left) > 0.0005 or abs(die.bottom) > 0.0005 or abs(die.right - width) > 0.0005 \
                or abs(die.top - height) > 0.0005:
            failures.append(f"the GDS's die is {die}, and the LEF's 0 0 {width} {height}")
        else:
            print(f"Die: {width} x {height} um in both")

    # Collect the GDS's pins from their labels and shapes
    gds_pins = {}
    for (layer, datatype), name in label_layers.items():
        label_index = layout.find_layer(layer, datatype)
        pin_index = layout.find_layer(*pin_layers[name]) if name in pin_layers else None
        if label_index is None:
            continue
        for text in top.shapes(label_index).each():
            if not text.is_text():
                continue
            point = db.DPoint(text.text_dpos.x, text.text_dpos.y)
            shape = None
            if pin_index is not None:
                for candidate in top.shapes(pin_index).each_touching(db.DBox(point, point)):
                    shape = candidate.dbbox()
                    break
            gds_pins.setdefault(text.text_string, []).append((name, shape))

    # Compare every pin's layer, edge and place
    compared = 0
    sides = {}
    for name, pin in sorted(lef_pins.items()):
        if not pin["rects"]:
            failures.append(f"pin {name} has no shape in the LEF")
            continue
        layers = {layer for layer, _ in pin["rects"]}
        found = gds_pins.get(name, [])
        if not found:
            failures.append(f"pin {name} has no label in the GDS")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            gds_layers = {layer for layer, _ in found}
            if layers != gds_layers:
                failures.append(f"supply {name} is on {sorted(layers)} in the LEF and {sorted(gds_layers)} in the GDS")
            compared += 1
            continue
        layer, rect = pin["rects"][0]
        edge = edge_of(rect, width, height)
        if len(pin["rects"]) != 1 or edge is None:
            failures.append(f"pin {name} is not one shape on one edge in the LEF")
            continue
        if len(found) != 1 or found[0][1] is None:
            failures.append(f"pin {name} has {len(found)} labels in the GDS, or no pin shape under its label")
            continue
        gds_layer, box = found[0]
        gds_rect = (box.left, box.bottom, box.right, box.top)
        gds_edge = edge_of(gds_rect, width, height)
        if (gds_layer, gds_edge) != (layer, edge):
            failures.append(f"pin {name} is on {layer} at the {edge} edge in the LEF, "
                            f"and on {gds_layer} at the {gds_edge} edge in the GDS")
        elif max(abs(a - b) for a, b in zip(rect, gds_rect)) > 0.0005:
            failures.append(f"pin {name} is at {rect} in the LEF and {gds_rect} in the GDS")
        sides[(edge, layer)] = sides.get((edge, layer), 0) + 1
        compared += 1
    for name in sorted(set(gds_pins) - set(lef_pins)):
        failures.append(f"the GDS labels {name}, which the LEF lacks")
    print(f"Pins: {compared} of {len(lef_pins)} compared in name, layer, edge and place")
    print("Signal pins by edge: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(sides.items())))

    # Keep off the chip's layer
    used = {layer for pin in lef_pins.values() for layer, _ in pin["rects"]} | obstructions
    if CHIP_LAYER in used:
        failures.append(f"the LEF uses {CHIP_LAYER}")
    for number in sorted(layer_numbers.get(CHIP_LAYER, ())):
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number and not top.begin_shapes_rec(index).at_end():
                failures.append(f"the GDS draws on {CHIP_LAYER} ({layout.get_info(index)})")
    print(f"Layers of the LEF: {', '.join(sorted(used))}")

    # Check that every referenced cell is held, and that each macro is its own GDS
    empty_in_macros = set()
    for path in options.macro:
        source = db.Layout()
        source.read(path)
        empty_in_macros |= {cell.name for cell in source.each_cell() if cell.is_empty()}
        name = source.top_cell().name
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"the GDS holds no {name}")
        elif signature(layout, cell) != signature(source, source.top_cell()):
            failures.append(f"the GDS's {name} differs from {path}")
        else:
            print(f"Macro {name}: the same instances and shapes as {path}")
    referenced = set(top.called_cells())
    for index in referenced:
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            failures.append(f"the GDS references {cell.name} and does not define it")
        elif cell.is_empty() and cell.name not in empty_in_macros:
            failures.append(f"the GDS references {cell.name}, which holds nothing")
    print(f"Cells: {len(referenced)} referenced")

    for failure in failures[:20]:
        print(f"Error: {failure}")
    if len(failures) > 20:
        print(f"Error: and {len(failures) - 20} more")
    print(f"HANDOFF LAYOUT {'FAIL' if failures else 'PASS'} {macro}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
