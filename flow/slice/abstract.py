import re
import sys

# the top routes over a slice on M6 between its straps and on M7, so the abstract blocks M1 to M5 over the
# whole outline and keeps only the straps themselves on M6. Along the west and east edges M2 and M4 stay open
# only on the pins' own tracks, for pin access: the slice's wires elsewhere in that band end as close as 36 nm
# to the edge, and a top wire ending at the edge beside them broke the 40 nm line-end spacing (M4.S.2).
source, target = sys.argv[1], sys.argv[2]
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

# pin shapes on the horizontal layers, by layer and side
pins = {"M2": {"west": [], "east": []}, "M4": {"west": [], "east": []}}
layer = None
for block in re.findall(r"\n  PIN \S+\n(.*?)\n  END \S+", head, re.S):
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", line)
        if found and layer in pins:
            x1, y1, x2, y2 = map(float, found.groups())
            if x1 <= 0.0:
                pins[layer]["west"].append((y1, y2))
            elif x2 >= width:
                pins[layer]["east"].append((y1, y2))
            else:
                sys.exit(f"abstract: pin shape on {layer} away from the west and east edges at {x1} {y1}")
if not any(pins[name][side] for name in pins for side in pins[name]):
    sys.exit("abstract: no pin shapes on M2 or M4")

edge = 0.3
# the openings keep the layer's spacing (24 nm across the track) from the pin's own wire
spacing = 0.024


def band(x1, x2, openings):
    rects = []
    low = 0.0
    for y1, y2 in sorted(openings):
        if y1 - spacing > low:
            rects.append(f"      RECT {x1:.3f} {low:.3f} {x2:.3f} {y1 - spacing:.3f} ;")
        low = max(low, y2 + spacing)
    if low < height:
        rects.append(f"      RECT {x1:.3f} {low:.3f} {x2:.3f} {height:.3f} ;")
    return rects


lines = ["  OBS"]
for name in ["M1", "M3", "M5"]:
    lines += [f"    LAYER {name} ;", f"      RECT 0 0 {width} {height} ;"]
for name in ["M2", "M4"]:
    lines += [f"    LAYER {name} ;", f"      RECT {edge} 0 {width - edge:.3f} {height} ;"]
    lines += band(0.0, edge, pins[name]["west"])
    lines += band(width - edge, width, pins[name]["east"])
lines += ["    LAYER M6 ;"] + ["      " + strap for strap in straps]
lines.append("  END")
open(target, "w").write(head + "\n" + "\n".join(lines) + "\n" + tail)
print(f"abstract: {target}, {len(straps)} M6 shapes kept, edge bands open on " + ", ".join(f"{len(pins[n][d])} {n} {d}" for n in pins for d in pins[n]) + " pin tracks")
