#!/usr/bin/env python3
import csv
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

POSITION_TOLERANCE_UM = 0.005  # half the 0.01 um grid of the kit
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = SIGNAL_LAYERS + [SUPPLY_LAYER]
CHIP_LAYER = "TopMetal2"
# Where the abstract leaves a layer open, a pin of that layer must lie within this distance, the widest
# spacing rule among the blocked layers (TopMetal1, 1.64 um) with margin.
ACCESS_UM = 2.0

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


# LEF
def read_lef(path):
    """Size, origin, pins and obstructions of the one macro in an abstract LEF."""
    macro = {"pins": {}, "obs": {}, "size": None, "origin": (0.0, 0.0), "layers": set()}
    state = "library"
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            macro["layers"].add(layer)
            continue
        if state == "library":
            if keyword == "MACRO":
                macro["name"] = words[1]
                state = "macro"
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                sys.exit(f"FAIL unparsed LEF line {number}: {line.strip()}")
        elif state == "macro":
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END":
                state = "library"
            elif keyword not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                sys.exit(f"FAIL unparsed LEF line {number}: {line.strip()}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "RECT":
                pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
            elif keyword == "END" and len(words) == 2:
                macro["pins"][pin["name"]] = pin
                state = "macro"
            elif keyword not in ("PORT", "END", "SHAPE"):
                sys.exit(f"FAIL unparsed LEF line {number}: {line.strip()}")
        elif state == "obs":
            if keyword == "RECT":
                macro["obs"].setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
            elif keyword == "END":
                state = "macro"
            else:
                sys.exit(f"FAIL unparsed LEF line {number}: {line.strip()}")
    if macro["size"] is None:
        sys.exit(f"FAIL no MACRO with a SIZE in {path}")
    return macro


def region(rects, dbu):
    shapes = kdb.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return shapes.merged()


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touching = [name for name, on in (("north", abs(y1 - height) < POSITION_TOLERANCE_UM),
                                      ("south", abs(y0) < POSITION_TOLERANCE_UM),
                                      ("west", abs(x0) < POSITION_TOLERANCE_UM),
                                      ("east", abs(x1 - width) < POSITION_TOLERANCE_UM)) if on]
    return touching[0] if len(touching) == 1 else None


# GDS
def layer_numbers(map_path):
    numbers = {}
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4:
            continue
        if fields[1] == "PIN,LEFPIN":
            numbers[(fields[0], "pin")] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "NAME" and fields[1].endswith("/PIN"):
            numbers[(fields[1][:-4], "label")] = (int(fields[2]), int(fields[3]))
    return numbers


def read_gds(path, numbers, dbu_expected):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    pins = {}
    labels = {}
    for layer in BLOCKED_LAYERS:
        for kind in ("pin", "label"):
            if (layer, kind) not in numbers:
                sys.exit(f"FAIL no {kind} layer for {layer} in the layer map")
        pin_index = layout.find_layer(*numbers[(layer, "pin")])
        label_index = layout.find_layer(*numbers[(layer, "label")])
        pins[layer] = kdb.Region() if pin_index is None else kdb.Region(top.begin_shapes_rec(pin_index)).merged()
        labels[layer] = []
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels[layer].append((shape.text.string, shape.text.x, shape.text.y))
    return layout, top, pins, labels


def north_order_of_specification(path):
    """Pins, layer and north edge of the specification's North pin order, with the x of each group's ends."""
    text = path.read_text()
    section = re.search(r"\nNorth pin order\n~+\n(.*?)(?:\n\S[^\n]*\n[~=-]+\n|\Z)", text, re.S)
    if not section:
        sys.exit(f"FAIL no section North pin order in {path}")
    body = section.group(1)
    where = re.search(r"on (\w+) at the die's north edge\s+\(y = ([\d.]+) um\)", body)
    if not where:
        sys.exit("FAIL the section North pin order gives no layer and edge")
    rows = re.findall(r"\* - (\d+) to (\d+)\n\s+- (.*?)\n\s+- ([\d.]+) to ([\d.]+)", body)
    if not rows:
        sys.exit("FAIL no rows in the table of the section North pin order")
    order = []
    ends = []
    for first, last, pins, x_first, x_last in rows:
        names = re.findall(r"``([^`]+)``", pins)
        span = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", pins.strip())
        if span and span.group(1) == span.group(3):
            names = [f"{span.group(1)}[{bit}]" for bit in range(int(span.group(2)), int(span.group(4)) + 1)]
        if len(names) != int(last) - int(first) + 1 or len(order) + 1 != int(first):
            sys.exit(f"FAIL positions {first} to {last} of the North pin order do not match their pins")
        ends.append((names[0], float(x_first)))
        ends.append((names[-1], float(x_last)))
        order += names
    return order, where.group(1), float(where.group(2)), ends


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views_pins.py VIEWS_DIR SPECIFICATION.rst")
    views, specification = Path(sys.argv[1]), Path(sys.argv[2])
    lef_path, gds_path, csv_path = views / "fdps.lef", views / "fdps.gds", views / "fdps_north_pins.csv"
    map_path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    for path in (lef_path, gds_path, csv_path, specification, map_path):
        if not path.is_file():
            sys.exit(f"FAIL missing {path}")

    macro = read_lef(lef_path)
    numbers = layer_numbers(map_path)
    layout, top, gds_pins, gds_labels = read_gds(gds_path, numbers, 0.001)
    dbu = layout.dbu
    size = macro["size"]

    # OUTLINE
    print(f"     LEF {macro.get('name')}: {size[0]} x {size[1]} um, origin {macro['origin']}, "
          f"{len(macro['pins'])} pins")
    check(macro.get("name") == top.name, f"LEF macro {macro.get('name')} is the GDS top cell {top.name}")
    check(macro["origin"] == (0.0, 0.0), "origin at the lower left corner")
    box = top.dbbox()
    check(abs(box.left) < POSITION_TOLERANCE_UM and abs(box.bottom) < POSITION_TOLERANCE_UM
          and abs(box.right - size[0]) < POSITION_TOLERANCE_UM and abs(box.top - size[1]) < POSITION_TOLERANCE_UM,
          f"GDS extent {box} equals the LEF size")

    # TOPMETAL2
    check(CHIP_LAYER not in macro["layers"], f"nothing on {CHIP_LAYER} in the LEF")

    # SIGNAL PINS AGAINST THE GDS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    other = sorted(set(macro["pins"]) - set(signals) - set(supplies))
    check(not other, f"every pin is a signal or a supply ({other})")
    label_at = {}
    for layer in BLOCKED_LAYERS:
        for text, x, y in gds_labels[layer]:
            label_at.setdefault(text, []).append((layer, x, y))
    misplaced = []
    edges = {}
    for name, pin in sorted(signals.items()):
        if len(pin["rects"]) != 1 or pin["rects"][0][0] not in SIGNAL_LAYERS:
            misplaced.append(f"{name}: {len(pin['rects'])} shapes on {[rect[0] for rect in pin['rects']]}")
            continue
        layer, rect = pin["rects"][0]
        edges.setdefault(edge_of(rect, size), []).append((name, layer))
        shape = region([rect], dbu)
        found = [(label_layer, x, y) for label_layer, x, y in label_at.get(name, [])
                 if label_layer == layer and shape.interacting(kdb.Region(kdb.Box(x, y, x, y).enlarged(1))).count()]
        if len(found) != 1:
            misplaced.append(f"{name}: {len(found)} labels on {layer} inside its LEF shape")
            continue
        grown = shape.sized(round(POSITION_TOLERANCE_UM / dbu))
        shrunk = shape.sized(-round(POSITION_TOLERANCE_UM / dbu))
        drawn = gds_pins[layer].interacting(kdb.Region(kdb.Box(found[0][1], found[0][2], found[0][1], found[0][2]).enlarged(1)))
        if drawn.is_empty() or not (drawn - grown).is_empty() or not (shrunk - drawn).is_empty():
            misplaced.append(f"{name}: GDS pin shape {list(drawn.each())} against LEF {rect}")
    extra = sorted(set(label_at) - set(macro["pins"]))
    for line in misplaced[:20]:
        print(f"     {line}")
    check(not misplaced, f"{len(signals)} signal pins in the GDS on their LEF layer and shape, "
                         f"within {POSITION_TOLERANCE_UM} um ({len(misplaced)} not)")
    check(not extra, f"every GDS pin label is a LEF pin ({extra[:8]})")
    for edge, members in sorted(edges.items(), key=lambda item: str(item[0])):
        layers = sorted({layer for _, layer in members})
        print(f"     {edge} edge: {len(members)} pins on {', '.join(layers)}")
    check(None not in edges, "every signal pin touches exactly one edge of the outline")

    # SUPPLY PINS
    check(sorted(supplies) == ["VDD", "VSS"], f"supply pins {sorted(supplies)}")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["rects"]}
        check(layers == {SUPPLY_LAYER}, f"{name} only on {SUPPLY_LAYER} ({sorted(layers)})")
        shapes = region([rect for _, rect in pin["rects"]], dbu)
        labelled = [label for label in label_at.get(name, []) if label[0] == SUPPLY_LAYER
                    and shapes.interacting(kdb.Region(kdb.Box(label[1], label[2], label[1], label[2]).enlarged(1))).count()]
        check(len(labelled) > 0, f"{name} label of the GDS lies on a {name} pin of the LEF")
    supply_shapes = region([rect for pin in supplies.values() for _, rect in pin["rects"]], dbu)
    difference = supply_shapes ^ gds_pins[SUPPLY_LAYER]
    check(not supply_shapes.is_empty() and difference.is_empty(),
          f"supply pins of the LEF cover exactly the {SUPPLY_LAYER} pin shapes of the GDS "
          f"({difference.area() * dbu * dbu:.1f} um2 apart)")

    # OBSTRUCTIONS
    outline = region([(0.0, 0.0, size[0], size[1])], dbu)
    for layer in BLOCKED_LAYERS:
        obstructed = region(macro["obs"].get(layer, []), dbu)
        pins = region([rect for pin in macro["pins"].values() for pin_layer, rect in pin["rects"]
                       if pin_layer == layer], dbu)
        open_area = outline - obstructed
        reachable = pins.sized(round(ACCESS_UM / dbu))
        check(not obstructed.is_empty() and (open_area - reachable).is_empty(),
              f"{layer} obstructed over the outline but within {ACCESS_UM} um of its "
              f"{pins.count()} pin shapes ({(open_area - reachable).area() * dbu * dbu:.1f} um2 open)")
        check((obstructed & pins).is_empty(), f"no {layer} obstruction over a pin of that layer")

    # NORTH PIN ORDER
    with csv_path.open() as handle:
        recorded = list(csv.DictReader(handle))
    if not recorded or set(recorded[0]) != {"pin", "layer", "x_um", "y_um"}:
        sys.exit(f"FAIL {csv_path} has no rows of pin, layer, x_um, y_um")
    order, layer, edge_y, ends = north_order_of_specification(specification)
    check([row["pin"] for row in recorded] == order,
          f"recorded north order ({len(recorded)} pins) equals the specification's ({len(order)})")
    check(all(row["layer"] == layer and abs(float(row["y_um"]) - edge_y) < POSITION_TOLERANCE_UM
              for row in recorded), f"recorded north pins on {layer} at y = {edge_y} um")
    positions = {row["pin"]: float(row["x_um"]) for row in recorded}
    check(all(abs(positions.get(name, -1) - x) < POSITION_TOLERANCE_UM for name, x in ends),
          "recorded x of the first and last pin of each group equals the specification's")
    north = sorted(((rect[0] + rect[2]) / 2, name) for name, pin in signals.items()
                   for layer_name, rect in pin["rects"] if edge_of(rect, size) == "north")
    check([name for _, name in north] == order, f"LEF north pins west to east in the specification's order")
    moved = [row["pin"] for row in recorded
             if row["pin"] not in signals
             or signals[row["pin"]]["rects"][0][0] != row["layer"]
             or abs((signals[row["pin"]]["rects"][0][1][0] + signals[row["pin"]]["rects"][0][1][2]) / 2
                    - float(row["x_um"])) > POSITION_TOLERANCE_UM
             or abs(signals[row["pin"]]["rects"][0][1][3] - float(row["y_um"])) > POSITION_TOLERANCE_UM]
    check(not moved, f"LEF north pins at their recorded layer and position ({moved[:8]})")

    print("view pin check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
