import re
import pya

# Drawn from the DEF: logic cells as grey density, macros in light blue with dark outlines,
# and the M9 straps of VDD in red and VSS in green over them. Fill, taps and decaps count as empty.
scale = float(width) / 352.08

sizes = {}
for lef in lef_files.split():
    text = open(lef).read()
    for name, x, y in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))

def_text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]

picture_width = int(round(die[2] * scale))
picture_height = int(round(die[3] * scale))
cell_area = [[0.0] * picture_width for _ in range(picture_height)]
macros = []

components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Cells whose names start with a prefix in 'marked', if given, are drawn over the rest,
# in orange for the first prefix and in blue for the second.
prefixes = globals().get("marked", "").split()
marked_cells = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if physical.match(master) or master not in sizes:
        continue
    for kind, prefix in enumerate(prefixes):
        if name.startswith(prefix):
            marked_cells.append((float(x) / units, float(y) / units, kind))
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0 = float(x) / units
    y0 = float(y) / units
    if size_x * size_y > 100:
        macros.append((x0, y0, size_x, size_y))
        continue
    column = min(int(x0 * scale), picture_width - 1)
    row = min(int((die[3] - y0 - size_y / 2) * scale), picture_height - 1)
    cell_area[row][column] += size_x * size_y

image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)

bin_area = (1.0 / scale) ** 2
for row in range(picture_height):
    for column in range(picture_width):
        share = min(cell_area[row][column] / bin_area, 1.0)
        if share > 0:
            level = int(225 - 175 * share)
            painter.fillRect(column, row, 1, 1, pya.QColor(level, level, level))

for x0, y0, size_x, size_y in macros:
    box = pya.QRect(int(x0 * scale), int((die[3] - y0 - size_y) * scale),
                    max(1, int(size_x * scale)) - 1, max(1, int(size_y * scale)) - 1)
    painter.fillRect(box, pya.QColor(160, 190, 230))
    painter.setPen(pya.QColor(30, 50, 110))
    painter.drawRect(box)

special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
for net, body in re.findall(r"- (VDD|VSS) (.*?);\s*\n(?=\s*-|\s*$)", special + "\n", re.S):
    color = pya.QColor(220, 40, 40, 150) if net == "VDD" else pya.QColor(20, 150, 60, 150)
    for strap_width, x, y0, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)", body):
        left = (float(x) - float(strap_width) / 2) / units
        painter.fillRect(int(left * scale), 0, max(1, int(float(strap_width) / units * scale)),
                         picture_height, color)
marks = [pya.QColor(240, 120, 0), pya.QColor(20, 60, 220)]
for x0, y0, kind in marked_cells:
    painter.fillRect(int(x0 * scale) - 1, int((die[3] - y0) * scale) - 1, 3, 3, marks[kind % len(marks)])
painter.end()
image.save(output, "PNG")
print("layout picture: %d macros, %d marked cells, %d x %d pixels"
      % (len(macros), len(marked_cells), picture_width, picture_height))
