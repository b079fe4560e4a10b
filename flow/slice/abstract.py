import re
import sys

# the top routes over a slice on M6 between its straps and on M7, so the abstract blocks M1 to M5 over the
# whole outline and keeps only the straps themselves on M6; M2 and M4 stay open along the west and east
# edges for pin access
source, target, layout, tech = sys.argv[1:5]
text = open(source).read()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
head, rest = text.split("\n  OBS\n", 1)
obstructions, tail = rest.split("\n  END\n", 1)

straps = []
layer = None
for line in obstructions.splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    elif layer == "M6" and "RECT" in line:
        straps.append(line.strip())
if not straps:
    sys.exit("abstract: no M6 shapes in the raw abstract")

edge = 0.3
band_layers = ("M2", "M4")


def section(name, source_text):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", source_text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


# the routed slice's own M2 and M4 shapes in the edge bands
# the top's router sees nothing of these through the open bands and ended wires 36 nm from them (M4.S.2),
# so each becomes part of the pin where its net has a pin on that layer, and an obstruction otherwise
layout_text = open(layout).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout_text, re.M).group(1))

wire_widths = {}
via_shapes = {}
tech_text = open(tech).read()
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech_text, re.S | re.M):
    found = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    if found:
        wire_widths[name] = float(found.group(1))
for name, body in re.findall(r"^VIA (\S+) .*?\n(.*?)^END \1", tech_text, re.S | re.M):
    shapes = []
    for via_layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-\d. ]+);", body):
        shapes.append((via_layer, tuple(float(value) for value in rect.split())))
    via_shapes[name] = shapes

for words in statements(section("VIAS", layout_text)):
    name = words[1]
    shapes = []
    if "VIARULE" in words:
        cut = [float(words[words.index("CUTSIZE") + i]) / units for i in (1, 2)]
        spacing = [float(words[words.index("CUTSPACING") + i]) / units for i in (1, 2)]
        bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        enclosure = [float(words[words.index("ENCLOSURE") + i]) / units for i in range(1, 5)]
        rows, columns = int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
        shapes.append((bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])))
        shapes.append((top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])))
    for index, word in enumerate(words):
        if word == "RECT":
            via_layer = words[index + 1]
            values = [float(words[index + offset]) / units for offset in (3, 4, 7, 8)]
            shapes.append((via_layer, tuple(values)))
    via_shapes[name] = shapes

pins = {}
for words in statements(section("PINS", layout_text)):
    net = words[words.index("NET") + 1]
    if "LAYER" not in words:
        continue
    at = words.index("LAYER")
    pin_layer = words[at + 1]
    box = [float(words[at + offset]) / units for offset in (3, 4, 7, 8)]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            place = words.index(keyword)
            x, y = float(words[place + 2]) / units, float(words[place + 3]) / units
            if words[place + 5] != "N":
                sys.exit(f"abstract: pin {words[1]} is placed {words[place + 5]}, only N is read")
            pins[net] = (words[1], pin_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))


def path_shapes(words, special):
    # one ROUTED or NEW path: layer, width of a special wire, points, a via or a patch
    shape_layer = words[0]
    index = 1
    wire_width = wire_widths[shape_layer]
    if special:
        wire_width = float(words[1]) / units or wire_width
        index = 2
    points = []
    shapes = []
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            offsets = [float(value) / units for value in words[index + 2:index + 6]]
            x, y = points[-1]
            shapes.append((shape_layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            index += 7
        elif word in via_shapes:
            x, y = points[-1]
            for via_layer, box in via_shapes[word]:
                shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 1
        elif word in ("+", "TAPER", "VIRTUAL"):
            index += 1
        elif word in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            sys.exit(f"abstract: wiring word {word} not read")
    half = wire_width / 2
    for first, second in zip(points, points[1:]):
        shapes.append((shape_layer, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                     max(first[0], second[0]) + half, max(first[1], second[1]) + half)))
    return shapes


def net_shapes(body, special):
    for words in statements(body):
        net = words[1]
        paths = []
        for index, word in enumerate(words):
            if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+"):
                paths.append(index + 1)
        for number, start in enumerate(paths):
            stop = paths[number + 1] - 1 if number + 1 < len(paths) else len(words)
            path = words[start:stop]
            cut = len(path)
            for index in range(1, len(path)):
                if path[index - 1] == "+" and path[index] not in ("SHAPE", "MASK", "STYLE"):
                    cut = index - 1
                    break
            for shape in path_shapes(path[:cut], special):
                yield net, shape


# only a shape on the pin's own track joins the pin; the top places the slice so that its pins meet the tracks of
# the rightway-only layers, and a stub on another track of the same net could not meet them too
def on_pin_track(box, pin_box):
    return abs((box[1] + box[3]) - (pin_box[1] + pin_box[3])) < 2e-3


bands = [(0.0, edge), (width - edge, width)]
extra_ports = {}
extra_obstructions = {name: [] for name in band_layers}
for body, special in ((section("SPECIALNETS", layout_text), True), (section("NETS", layout_text), False)):
    for net, (shape_layer, box) in net_shapes(body, special):
        if shape_layer not in band_layers:
            continue
        for low, high in bands:
            if box[2] <= low or box[0] >= high:
                continue
            clipped = (max(box[0], low), box[1], min(box[2], high), box[3])
            if net in pins and pins[net][1] == shape_layer and not special and on_pin_track(clipped, pins[net][2]):
                extra_ports.setdefault(pins[net][0], []).append((shape_layer, clipped))
            else:
                extra_obstructions[shape_layer].append(clipped)


def rect(box):
    return "RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;"


# the pins' own wires in the bands widen the pins they join
for name, shapes in extra_ports.items():
    found = re.search(rf"(  PIN {re.escape(name)}\n.*?    PORT\n)(.*?)(    END\n)", head, re.S)
    if not found:
        sys.exit(f"abstract: pin {name} not in the raw abstract")
    added = "".join(f"      LAYER {shape_layer} ;\n        {rect(box)}\n" for shape_layer, box in shapes)
    head = head[:found.end(2)] + added + head[found.end(2):]

lines = ["  OBS"]
for name in ["M1", "M3", "M5"]:
    lines += [f"    LAYER {name} ;", f"      RECT 0 0 {width} {height} ;"]
for name in band_layers:
    lines += [f"    LAYER {name} ;", f"      RECT {edge} 0 {width - edge:.3f} {height} ;"]
    lines += ["      " + rect(box) for box in extra_obstructions[name]]
lines += ["    LAYER M6 ;"] + ["      " + strap for strap in straps]
lines.append("  END")
open(target, "w").write(head + "\n" + "\n".join(lines) + "\n" + tail)
ports = sum(len(shapes) for shapes in extra_ports.values())
print(f"abstract: {target}, {len(straps)} M6 shapes kept; in the edge bands {ports} shapes joined to "
      f"{len(extra_ports)} pins and " + ", ".join(f"{len(extra_obstructions[name])} obstructed on {name}"
                                                  for name in band_layers))
