#!/usr/bin/env python3
import argparse
import os
import sys

import design_reader as reader

USAGE = """check_edge_bands.py [--edge UM] [--tech LEF] LEF DEF
Reads the slice's routed DEF and its abstract LEF. Every M2 and M4 shape of the layout (wires, vias, patches
and pin shapes, special nets included) that lies within UM (0.3) of the west or east edge must be covered in
the LEF, on its own layer, by a shape of its own net's pin or by an obstruction, so that the top's router
keeps its spacing to it."""

LAYERS = ("M2", "M4")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, passed, name, value, limit):
        print(f"{'PASS' if passed else 'FAIL'} {name} {value} {limit}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def detail(self, text):
        print(f"  {text}")


# lef

def read_abstract(path):
    size = None
    pins = {}
    obstructions = {}
    with reader.open_text(path) as stream:
        lines = stream.readlines()
    pin = None
    inside_obstruction = False
    layer = None
    macros = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and pin is None and not inside_obstruction:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            inside_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise reader.ReadError(f"{path}:{number}: rectangle not read")
            if inside_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pins[pin].append((layer, box))
        elif words[0] == "POLYGON":
            raise reader.ReadError(f"{path}:{number}: polygons are not read")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and inside_obstruction:
            inside_obstruction = False
    if macros != 1 or size is None:
        raise reader.ReadError(f"{path}: expected one macro with a size, found {macros}")
    return size, pins, obstructions


def read_vias(path):
    vias = {}
    with reader.open_text(path) as stream:
        lines = stream.readlines()
    name = None
    layer = None
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            vias[name].append((layer, tuple(float(value) for value in words[1:5])))
        elif name and words[0] == "END":
            name = None
    return vias


# def

def number(word, units):
    return float(word) / units


def def_via(words, units):
    shapes = []
    if "VIARULE" in words:
        cut = [number(words[words.index("CUTSIZE") + offset], units) for offset in (1, 2)]
        spacing = [number(words[words.index("CUTSPACING") + offset], units) for offset in (1, 2)]
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        enclosure = [number(words[words.index("ENCLOSURE") + offset], units) for offset in range(1, 5)]
        rows = int(words[words.index("ROWCOL") + 1])
        columns = int(words[words.index("ROWCOL") + 2])
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
        for layer, (x, y) in ((layers[0], enclosure[0:2]), (layers[2], enclosure[2:4])):
            shapes.append((layer, (-half_x - x, -half_y - y, half_x + x, half_y + y)))
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            values = [number(words[index + offset], units) for offset in (3, 4, 7, 8)]
            shapes.append((words[index + 1], tuple(values)))
            index += 9
        else:
            index += 1
    return shapes


def read_layout(path, widths, vias):
    units = None
    die = None
    pins = {}
    wiring = []
    tokens = reader.def_tokens(path)
    statement = []
    for token in tokens:
        if not statement and token in ("VIAS", "PINS", "NETS", "SPECIALNETS") and units is not None:
            section = token
            for word in tokens:
                if word == ";":
                    break
            for words in reader.statements(tokens, section):
                if not words:
                    continue
                if section == "VIAS":
                    vias[words[1]] = def_via(words, units)
                elif section == "PINS":
                    read_pin(words, units, pins)
                else:
                    wiring.extend(net_shapes(words, units, widths, vias, section == "SPECIALNETS"))
            continue
        if not statement and token in reader.DEF_SECTIONS:
            section = token
            for word in tokens:
                if word == ";":
                    break
            for _ in reader.statements(tokens, section):
                pass
            continue
        if token == ";":
            if statement[:2] == ["UNITS", "DISTANCE"]:
                units = float(statement[3])
            elif statement and statement[0] == "DIEAREA":
                values = [number(word, units) for word in statement if word not in ("DIEAREA", "(", ")")]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif statement[:2] == ["END", "DESIGN"]:
                break
            statement = []
        else:
            statement.append(token)
    if units is None or die is None:
        raise reader.ReadError(f"{path}: no UNITS or DIEAREA")
    return die, pins, wiring


def read_pin(words, units, pins):
    name = reader.plain_name(words[1])
    net = reader.plain_name(words[words.index("NET") + 1]) if "NET" in words else name
    boxes = []
    place = None
    index = 2
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            boxes.append((layer, [number(words[index + offset], units) for offset in (1, 2, 5, 6)]))
            index += 8
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            place = (number(words[index + 2], units), number(words[index + 3], units), words[index + 5])
            index += 6
        else:
            index += 1
    if boxes and place is None:
        raise reader.ReadError(f"pin {name} has shapes but no place")
    shapes = []
    for layer, box in boxes:
        if place[2] != "N":
            raise reader.ReadError(f"pin {name} is placed {place[2]}; only N is read")
        shapes.append((layer, (box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1])))
    pins[name] = (net, shapes)


def net_shapes(words, units, widths, vias, special):
    net = reader.plain_name(words[1])
    shapes = []
    index = 2
    layer = None
    width = None
    points = []
    while index < len(words):
        word = words[index]
        starts_path = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+")
        if starts_path:
            shapes.extend(segments(layer, width, points))
            layer = words[index + 1]
            if layer not in widths:
                raise reader.ReadError(f"net {net}: layer {layer} has no width in the technology LEF")
            width = widths[layer]
            index += 2
            if special:
                width = number(words[index], units) or width
                index += 1
            points = []
        elif word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else number(values[0], units)
            y = points[-1][1] if values[1] == "*" else number(values[1], units)
            points.append((x, y))
            index = end + 1
        elif word == "RECT" and layer is not None:
            x, y = points[-1]
            low_x, low_y, high_x, high_y = (number(value, units) for value in words[index + 2:index + 6])
            shapes.append((layer, (x + low_x, y + low_y, x + high_x, y + high_y)))
            index += 7
        elif word in vias and layer is not None:
            x, y = points[-1]
            shapes.extend((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for via_layer, box in vias[word])
            index += 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] not in ("SHAPE", "MASK", "STYLE"):
            if words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                shapes.extend(segments(layer, width, points))
                layer = None
                points = []
            index += 1
        else:
            index += 1
    shapes.extend(segments(layer, width, points))
    return [(net, layer, box) for layer, box in shapes]


def segments(layer, width, points):
    # a path's ends reach half its width past the points
    half = (width or 0.0) / 2
    return [(layer, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                     max(first[0], second[0]) + half, max(first[1], second[1]) + half))
            for first, second in zip(points, points[1:])]


# geometry

def covered(box, rects):
    xs = sorted({box[0], box[2]} | {value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3]})
    slack = 1e-6
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack
                       for rect in rects):
                return False
    return True


def overlapping(box, rects):
    return [rect for rect in rects if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]]


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--edge", type=float, default=0.3)
    parser.add_argument("--tech", default=TECH_LEF)
    options = parser.parse_args(arguments)
    results = Results()

    try:
        widths = {}
        with reader.open_text(options.tech) as stream:
            layer = None
            for line in stream:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[:1] == ["END"]:
                    layer = None
        vias = read_vias(options.tech)
        size, lef_pins, obstructions = read_abstract(options.lef)
        die, pins, wiring = read_layout(options.def_file, widths, vias)
        if abs(die[2] - die[0] - size[0]) > 1e-3 or abs(die[3] - die[1] - size[1]) > 1e-3:
            raise reader.ReadError(f"the LEF is {size[0]} x {size[1]} um and the DEF's die "
                                   f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
        missing = sorted(set(pins) - set(lef_pins))
        if missing:
            raise reader.ReadError(f"pins not in the LEF: {', '.join(missing[:4])}")

        shapes = [(net, layer, box) for net, layer, box in wiring if layer in LAYERS]
        for name, (net, pin_shapes) in pins.items():
            shapes.extend((net, layer, box) for layer, box in pin_shapes if layer in LAYERS)
        results.item(bool(wiring), "routed_shapes", len(shapes), "some")

        pin_of_net = {net: name for name, (net, _) in pins.items()}
        bands = {"west": (die[0], die[0] + options.edge), "east": (die[2] - options.edge, die[2])}
        for side, (low, high) in bands.items():
            for layer in LAYERS:
                found = 0
                open_shapes = []
                for net, shape_layer, box in shapes:
                    if shape_layer != layer or box[2] <= low or box[0] >= high:
                        continue
                    found += 1
                    inside = (max(box[0], low), box[1], min(box[2], high), box[3])
                    cover = list(obstructions.get(layer, []))
                    if net in pin_of_net:
                        cover += [rect for pin_layer, rect in lef_pins[pin_of_net[net]] if pin_layer == layer]
                    if not covered(inside, overlapping(inside, cover)):
                        open_shapes.append((net, inside))
                for net, box in open_shapes[:3]:
                    results.detail(f"open on {layer} at the {side} edge: {net} "
                                   + " ".join(f"{value:.3f}" for value in box))
                results.item(not open_shapes, f"band.{side}.{layer}", f"{len(open_shapes)}_open_of_{found}", "0_open")
    except reader.ReadError as error:
        results.item(False, "read", str(error).replace(" ", "_"), "readable")

    verdict = "PASS" if results.failed == 0 else "FAIL"
    print(f"check_edge_bands: {verdict} ({results.passed} passed, {results.failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
