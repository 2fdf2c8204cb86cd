# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image_units.py -rd layout_def=DEF -rd out=PNG [-rd blocks=LEF]
import os
import re
import subprocess
from collections import Counter, defaultdict

import numpy
import pya

config_file = globals().get("config", "flow/config.tcl")
width = int(globals().get("width", 800))

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Names are matched in order, so the Jacobi array's own registers come after its units
UNITS = [
    ("ingest", "#4e79a7", r"u_ingest\."),
    ("accumulator lanes", "#f28e2b", r"(g_lane\[\d+\]|u_acc_ctrl)\."),
    ("snapshot", "#59a14f", r"u_snapshot\."),
    ("rotation unit", "#e15759", r"u_jacobi\.gen_unit\[\d+\]\."),
    ("matrix store", "#76b7b2", r"u_jacobi\.u_store\."),
    ("Jacobi control", "#edc948", r"u_jacobi\."),
    ("excess test and report FIFO", "#b07aa1", r"(u_excess|u_report_fifo)\."),
    ("register port and registers", "#9c755f", r"(u_reg_port|u_regs|u_reg_reset_sync)\."),
]
OTHER = len(UNITS)
OTHER_COLOR = "#a0a0a0"
CLOCK_TREE = r"(clkbuf_|memory_clock_\d+_tap)"
PIN_GROUPS = [
    ("channelizer link", r"chn_"),
    ("clk, rst_n", r"(clk|rst_n)$"),
    ("report link", r"rpt_"),
    ("register port", r"reg_"),
    ("scan", r"scan_"),
]


# CONFIGURATION
def query(names):
    script = "source %s\n" % config_file + "".join("puts [set %s]\n" % name for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return dict(zip(names, lines))


settings = query(["monitor_box", "monitor_halo", "fill_cells", "pin_pitch"])
monitor_box = [float(value) for value in settings["monitor_box"].split()]
monitor_halo = float(settings["monitor_halo"])
fill_cells = set(settings["fill_cells"].split())
pin_pitch = float(settings["pin_pitch"])


# DEF
# Nets are read as far as their connections, and their wires are skipped
components = []
rows = []
pins = []
net_members = []
section = None
in_header = False
with open(layout_def) as handle:
    for line in handle:
        text = line.strip()
        if section == "NETS":
            if text.startswith("- "):
                members = []
                net_members.append(members)
                in_header = True
                text = text[2:].split(None, 1)[1] if " " in text[2:] else ""
            if in_header:
                head, plus, _ = text.partition("+")
                members.extend(instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN")
                in_header = not plus and not text.endswith(";")
            if text == "END NETS":
                section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
            elif text == "END COMPONENTS":
                section = None
            continue
        if section == "PINS":
            if text.startswith("- "):
                pin_name = text.split()[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                pins.append((pin_name, int(match.group(1)) / dbu, int(match.group(2)) / dbu))
            if text == "END PINS":
                section = None
            continue
        if text.startswith("DESIGN "):
            design = text.split()[1]
        elif text.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) / dbu for value in re.findall(r"-?\d+", text)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif text.startswith("ROW "):
            words = text.split()
            rows.append((words[2], int(words[3]) / dbu, int(words[4]) / dbu, int(words[7]) * int(words[11]) / dbu))
        elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
            section = text.split()[0]


# CELL SIZES
def platform_view(folder, name):
    path = os.path.join(platform, folder, name)
    return path if os.path.exists(path) else os.path.join(kit, "sg13g2_sram", folder, name)


# A hardened partition's abstract is given as -rd blocks=LEF[,LEF]; its instances are drawn as macros
block_lefs = [path for path in globals().get("blocks", "").split(",") if path]
memories = sorted({master for _, master, _, _, _ in components if master.startswith("RM_IHPSG13_")})
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
        [platform_view("lef", name + ".lef") for name in memories] + block_lefs:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                master = words[1]
                if lef in block_lefs and words[0] == "MACRO":
                    memories.append(master)
            elif words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

# UNITS BY NAME
index_of = {}
unit = []
spare_clusters = defaultdict(list)
macros = []
cells = []
unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]
for name, master, x, y, orient in components:
    if master in fill_cells:
        continue
    plain = name.replace("\\", "")
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = (x, y, x + width_um, y + height_um)
    if plain.startswith("spare_"):
        spare_clusters[plain.split("_")[1]].append(box)
        continue
    found = next((number for number, pattern in enumerate(unit_patterns) if pattern.match(plain)), None)
    if master in memories:
        macros.append((plain, master, box))
    elif found is None and (re.match(CLOCK_TREE, plain) or master.startswith("sg13g2_antenna")):
        found = OTHER
    index_of[name] = len(unit)
    unit.append(found)
    if master not in memories:
        cells.append((len(unit) - 1, box))
named = sum(1 for value in unit if value is not None and value != OTHER)

# UNITS BY CONNECTIVITY
# A cell without a unit in its name takes the unit that most of its already known neighbours have, counted over
# the nets it shares with them. Each round reaches one more net away from the named flops and macros, until no
# cell changes. Clock tree cells and nets of large fanout carry no vote.
nets_of = defaultdict(list)
members_of = []
for members in net_members:
    indices = [index_of[member] for member in members if member in index_of]
    if 2 <= len(indices) <= 32:
        for index in indices:
            nets_of[index].append(len(members_of))
        members_of.append(indices)
frontier = {index for index, value in enumerate(unit) if value is None}
rounds = 0
while frontier:
    assigned = {}
    for index in frontier:
        votes = Counter(unit[other] for net in nets_of[index] for other in members_of[net]
                        if other != index and unit[other] is not None and unit[other] != OTHER)
        if votes:
            assigned[index] = max(sorted(votes), key=votes.get)
    if not assigned:
        break
    for index, value in assigned.items():
        unit[index] = value
    frontier = {other for index in assigned for net in nets_of[index] for other in members_of[net]
                if unit[other] is None}
    rounds += 1
unresolved = sum(1 for value in unit if value is None)
unit = [OTHER if value is None else value for value in unit]
counts = Counter(unit[index] for index, _ in cells)
print("cells %d, named %d, connectivity rounds %d, unresolved %d" % (len(cells), named, rounds, unresolved))
for number, (label, _, _) in enumerate(UNITS):
    print("%-30s %7d" % (label, counts[number]))
print("%-30s %7d" % ("clock tree and unresolved", counts[OTHER]))
if not cells or not macros:
    raise RuntimeError("no cells or no macros in " + layout_def)

# PICTURE
# The die fills the width between two pin margins, with the title above and the legend below
entries = [(label, "unit", code, counts[number]) for number, (label, code, _) in enumerate(UNITS)]
entries += [
    ("clock tree and unresolved", "unit", OTHER_COLOR, counts[OTHER]),
    ("memory macro", "macro", None, None),
    ("monitor keep-out and halo", "keepout", None, None),
    ("spare cluster", "spare", None, None),
    ("pins, clk and rst_n in red", "pin", None, None),
]
margin = 26
top = 46
scale = (width - 2 * margin) / (die[2] - die[0])
columns = int(round((die[2] - die[0]) * scale))
lines = int(round((die[3] - die[1]) * scale))
legend_top = top + lines + 22
legend_rows = (len(entries) + 2) // 3
height = legend_top + legend_rows * 19 + 8


def px(x, y):
    return pya.QPointF(margin + (x - die[0]) * scale, top + (die[3] - y) * scale)


def rect(box):
    return pya.QRectF(px(box[0], box[3]), px(box[2], box[1]))


def color(code, alpha=255):
    value = pya.QColor(code)
    value.setAlpha(alpha)
    return value


def pen(code, width=1.0):
    value = pya.QPen(color(code))
    value.setWidthF(width)
    return value


def font(size, bold=False):
    value = pya.QFont("DejaVu Sans")
    value.setPixelSize(size)
    value.setBold(bold)
    return value


def centered_text(center, text, angle=0):
    metrics = pya.QFontMetricsF(painter.font)
    painter.save()
    painter.translate(center)
    painter.rotate(angle)
    painter.drawText(pya.QPointF(-metrics.width(text) / 2, metrics.ascent() / 2 - 1), text)
    painter.restore()


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("white"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# CELL SHADING
# Single cells are far below a pixel, so each pixel takes the unit with the most cell area within two pixels
# of it, shaded in quarter steps by the cell density around it. Rows without cells stay light grey.
planes = OTHER + 1
centers = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in cells])
column_of = numpy.clip(((centers[:, 0] - die[0]) * scale).astype(int), 0, columns - 1)
line_of = numpy.clip(((die[3] - centers[:, 1]) * scale).astype(int), 0, lines - 1)
unit_of = numpy.array([unit[index] for index, _ in cells])
cell_area = numpy.array([(box[2] - box[0]) * (box[3] - box[1]) for _, box in cells])
area = numpy.bincount((unit_of * lines + line_of) * columns + column_of, weights=cell_area,
                      minlength=planes * lines * columns).reshape(planes, lines, columns)


def box_sum(values, reach):
    padded = numpy.pad(values, ((0, 0), (reach, reach), (reach, reach)))
    total = numpy.zeros_like(values)
    for down in range(2 * reach + 1):
        for across in range(2 * reach + 1):
            total += padded[:, down:down + values.shape[1], across:across + values.shape[2]]
    return total


winner = box_sum(area, 2).argmax(axis=0)
density = box_sum(area.sum(axis=0, keepdims=True), 1)[0] * scale ** 2 / 9
alpha = numpy.clip(numpy.ceil(density / 0.5 * 4) / 4, 0, 1)[:, :, None]

background = numpy.full((lines, columns, 3), 255.0)
for site, x, y, length in rows:
    row_height = sizes[site][1]
    first = int((die[3] - y - row_height) * scale)
    last = int(numpy.ceil((die[3] - y) * scale))
    background[first:last, int((x - die[0]) * scale):int(numpy.ceil((x + length - die[0]) * scale))] = 235.0
palette = numpy.array([[int(code[place:place + 2], 16) for place in (1, 3, 5)]
                       for code in [code for _, code, _ in UNITS] + [OTHER_COLOR]], dtype=float)
shaded = (background * (1 - alpha) + palette[winner] * alpha).astype(numpy.uint8)
die_image = pya.QImage.fromData(b"P6 %d %d 255\n" % (columns, lines) + shaded.tobytes())
painter.drawImage(pya.QPointF(margin, top), die_image)

# SPARE CLUSTERS
painter.setPen(pen("white"))
painter.setBrush(pya.QBrush(color("black")))
for boxes in spare_clusters.values():
    center = px(sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    painter.drawRect(pya.QRectF(center.x - 2, center.y - 2, 4, 4))

# MACROS
painter.setFont(font(11))
for name, master, box in macros:
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.u_sum_(re|im)", name)
    snapshot = re.match(r"u_snapshot\.g_macro\[(\d+)\]", name)
    if lane:
        label = "lane %s %s sums" % (lane.group(1), "real" if lane.group(2) == "re" else "imaginary")
    elif snapshot:
        label = "snapshot %s" % snapshot.group(1)
    else:
        label = name
    outline = rect(box)
    painter.setPen(pen("#202020"))
    painter.setBrush(pya.QBrush(color("#505a66")))
    painter.drawRect(outline)
    painter.setPen(pen("white"))
    centered_text(pya.QPointF(outline.center().x, outline.center().y - 7), label)
    painter.setPen(pen("#c8d0d8"))
    centered_text(pya.QPointF(outline.center().x, outline.center().y + 8), master)

# MONITOR KEEP-OUT
left, bottom, right, upper = monitor_box
painter.setPen(pen("#b00000"))
painter.setBrush(pya.QBrush(color("#ffe0e0")))
painter.drawRect(rect((left - monitor_halo, bottom - monitor_halo, right + monitor_halo, upper + monitor_halo)))
painter.setBrush(pya.QBrush(color("#b00000"), pya.Qt.DiagCrossPattern))
painter.drawRect(rect(monitor_box))
label_center = px((left + right) / 2, bottom - monitor_halo - 20)
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(color("white", 220)))
painter.drawRect(pya.QRectF(label_center.x - 50, label_center.y - 8, 100, 16))
painter.setFont(font(10, True))
painter.setPen(pen("#b00000"))
centered_text(label_center, "monitor keep-out")

painter.setPen(pen("#404040"))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(rect(die))

# PINS
# A group's pins are split into runs along an edge, and each run is labelled, except where a side holds many
# short runs (the scan chains' pairs), which get one label over all of them
groups = defaultdict(list)
for name, x, y in pins:
    group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
    if group is None:
        continue
    if abs(x - die[0]) < 1:
        groups[(group, "west")].append(y)
    elif abs(x - die[2]) < 1:
        groups[(group, "east")].append(y)
    elif abs(y - die[3]) < 1:
        groups[(group, "north")].append(x)
    else:
        groups[(group, "south")].append(x)

tick = 6
painter.setFont(font(10))
for (group, side), positions in groups.items():
    ink = "#c00000" if group.startswith("clk") else "#202020"
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(color(ink)))
    for position in positions:
        if side in ("west", "east"):
            edge = px(die[0] if side == "west" else die[2], position)
            painter.drawRect(pya.QRectF(edge.x - tick if side == "west" else edge.x, edge.y - 0.6, tick, 1.2))
        else:
            edge = px(position, die[3] if side == "north" else die[1])
            painter.drawRect(pya.QRectF(edge.x - 0.6, edge.y - tick if side == "north" else edge.y, 1.2, tick))

    positions.sort()
    runs = [[positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][-1] > 2.5 * pin_pitch:
            runs.append([])
        runs[-1].append(position)
    painter.setPen(pen(ink))
    for run in runs if len(runs) <= 3 else [positions]:
        middle = (run[0] + run[-1]) / 2
        if side == "west":
            centered_text(pya.QPointF(margin - tick - 8, px(0, middle).y), group, -90)
        elif side == "east":
            centered_text(pya.QPointF(width - margin + tick + 8, px(0, middle).y), group, 90)
        elif side == "north":
            centered_text(pya.QPointF(px(middle, 0).x, top - tick - 8), group)
        else:
            centered_text(pya.QPointF(px(middle, 0).x, top + lines + tick + 8), group)

# LEGEND
painter.setFont(font(15, True))
painter.setPen(pen("#202020"))
painter.drawText(pya.QPointF(margin, 20), "%s final layout, standard cells by unit (power grid not shown)" % design)
painter.setFont(font(11))
metrics = pya.QFontMetricsF(painter.font)
x = margin
for number, (label, kind, code, count) in enumerate(entries):
    if count is not None:
        label = "%s (%s cells)" % (label, format(count, ","))
    y = legend_top + (number % legend_rows) * 19
    painter.setPen(pen("#404040", 0.8))
    if kind == "unit":
        painter.setBrush(pya.QBrush(color(code)))
        painter.drawRect(pya.QRectF(x, y, 14, 12))
    elif kind == "macro":
        painter.setBrush(pya.QBrush(color("#505a66")))
        painter.drawRect(pya.QRectF(x, y, 14, 12))
    elif kind == "keepout":
        painter.setPen(pen("#b00000"))
        painter.setBrush(pya.QBrush(color("#ffe0e0")))
        painter.drawRect(pya.QRectF(x, y, 14, 12))
        painter.setBrush(pya.QBrush(color("#b00000"), pya.Qt.DiagCrossPattern))
        painter.drawRect(pya.QRectF(x + 3, y + 3, 8, 6))
    elif kind == "spare":
        painter.setPen(pen("white"))
        painter.setBrush(pya.QBrush(color("black")))
        painter.drawRect(pya.QRectF(x + 5, y + 4, 4, 4))
    else:
        painter.setPen(pya.Qt.NoPen)
        for offset, ink in ((2, "#202020"), (5, "#202020"), (8, "#202020"), (11, "#c00000")):
            painter.setBrush(pya.QBrush(color(ink)))
            painter.drawRect(pya.QRectF(x + offset, y + 3, 1.2, 6))
    painter.setPen(pen("#202020"))
    painter.drawText(pya.QPointF(x + 20, y + 11), label)
    if number % legend_rows == legend_rows - 1:
        column_labels = entries[number - legend_rows + 1:number + 1]
        x += 20 + max(metrics.width("%s (%s cells)" % (text, format(value, ",")) if value is not None else text)
                      for text, _, _, value in column_labels) + 24
painter.end()

if not image.save(out, "PNG"):
    raise RuntimeError("could not write " + out)
print("wrote %s, %d x %d" % (out, width, height))
