import re
import sys

# the top routes over a slice on M6 between its straps and on M7, so the abstract blocks M1 to M5 over the
# whole outline and keeps only the straps themselves on M6; M2 and M4 stay open along the edges for pin access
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

edge = 0.3
lines = ["  OBS"]
for name in ["M1", "M3", "M5"]:
    lines += [f"    LAYER {name} ;", f"      RECT 0 0 {width} {height} ;"]
for name in ["M2", "M4"]:
    lines += [f"    LAYER {name} ;", f"      RECT {edge} 0 {width - edge:.3f} {height} ;"]
lines += ["    LAYER M6 ;"] + ["      " + strap for strap in straps]
lines.append("  END")
open(target, "w").write(head + "\n" + "\n".join(lines) + "\n" + tail)
print(f"abstract: {target}, {len(straps)} M6 shapes kept")
