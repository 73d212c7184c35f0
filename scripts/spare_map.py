# spare groups of a DEF as a PPM image: standard cells grey, macros green,
# spare cells red, spares wired into the design yellow, group centres blue
import re
import sys
from collections import defaultdict

def_file, lef_files, out_file = sys.argv[1], sys.argv[2].split(), sys.argv[3]
scale = 4

# macro sizes
sizes = {}
for path in lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int(die[2] / dbu * scale) + 1
height = int(die[3] / dbu * scale) + 1
image = [[(0, 0, 0)] * width for _ in range(height)]

def paint(x, y, colour, radius=0):
    for row in range(y - radius, y + radius + 1):
        for column in range(x - radius, x + radius + 1):
            if 0 <= row < height and 0 <= column < width:
                image[row][column] = colour

start = text.find("\nCOMPONENTS")
if start < 0:
    sys.exit("spare map: no COMPONENTS in " + def_file)
components = text[start:text.index("END COMPONENTS")]

# spares on any net but their group's tie nets
nets = text[text.index("\nNETS"):text.index("END NETS")]
used = set()
for net, pins in re.findall(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", nets, re.M):
    if not re.match(r"spare_\d+_(hi|lo)$", net):
        used.update(name for name, pin in re.findall(r"\( (\S+) (\S+) \)", pins) if re.match(r"spare_\d+_", name))
groups = defaultdict(list)
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    column = int(int(x) / dbu * scale)
    row = int(int(y) / dbu * scale)
    if master.startswith("fake"):
        macro_width, macro_height = sizes[master]
        for r in range(row, min(height, row + int(macro_height * scale))):
            for c in range(column, min(width, column + int(macro_width * scale))):
                image[r][c] = (60, 120, 60)
    elif re.match(r"spare_\d+_", name):
        groups[name.split("_")[1]].append((int(x), int(y)))
        paint(column, row, (255, 220, 0) if name in used else (255, 40, 40), 2 if name in used else 1)
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        if image[row][column] == (0, 0, 0):
            paint(column, row, (150, 150, 150))
if not groups:
    sys.exit("spare map: no spare cells in " + def_file)
for points in groups.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    paint(int(x / dbu * scale), int(y / dbu * scale), (80, 160, 255), 3)

with open(out_file, "wb") as stream:
    stream.write(b"P6 %d %d 255\n" % (width, height))
    for row in reversed(image):
        stream.write(bytes(value for pixel in row for value in pixel))
print(f"spare map: {len(groups)} groups of {def_file} in {out_file}, {len(used)} spares wired into the design")
