# ==============================================================================
# layout_units.py    Layout picture with cells coloured by unit
# ==============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_units.py \
#     -rd boxes=FILE -rd db=FILE -rd png=OUT.png
#
# Qt's font database needs the GUI application of -z; under -zz the first
# text drawn crashes klayout.

import math
import os
import re
import sys

import pya

width = 600
height = int(width * 1.6)
margin = 8
row_pitch = 20
text_size = 13

palette = ["#2ca02c", "#17becf", "#d62728", "#9467bd", "#ff7f0e", "#8c564b",
           "#e377c2", "#bcbd22", "#1f77b4"]
no_unit_colour = "#c4c4c4"
macro_colour = "#1f3f8f"


# klayout ends with status 0 on SystemExit with a message.
def fail(message):
    print(f"layout_units.py: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------

die = None
macros = []
cells = {}
counts = {}
with open(boxes) as listing:
    for line in listing:
        words = line.split()
        if words[0] == "die":
            die = [int(value) for value in words[1:5]]
        elif words[0] == "macro":
            macros.append(([int(value) for value in words[1:5]], words[5]))
        elif words[0] == "cell":
            cells.setdefault(words[1], []).append([int(value) for value in words[2:6]])
        elif words[0] == "unit":
            counts[words[1]] = int(words[2])
        else:
            fail(f"unknown line in {boxes}: {line.strip()}")
if die is None or not counts:
    fail(f"{boxes} has no die or no units")

units = [name for name in counts if name != "none"]
colours = {name: palette[index % len(palette)] for index, name in enumerate(units)}
colours["none"] = no_unit_colour

# ------------------------------------------------------------------------------
# Page geometry
# ------------------------------------------------------------------------------

# The legend sits under the die in two columns, followed by three notes.
legend_rows = (len(counts) + 1) // 2
notes = [
    "no unit: clock tree, taps, fill, reset synchronizers",
    "regfile N: u_store.gen_column[N].u_sram.u_regfile",
    f"scd_top, {os.path.join(*db.split(os.sep)[-2:])}",
]
legend_height = (legend_rows + len(notes)) * row_pitch + margin

die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = max(die_width / (width - 2 * margin),
            die_height / (height - legend_height - 3 * margin))
left = (die[0] + die[2]) / 2 - width * scale / 2
top = die[3] + margin * scale


def page_rect(box):
    return pya.QRectF((box[0] - left) / scale, (top - box[3]) / scale,
                      (box[2] - box[0]) / scale, (box[3] - box[1]) / scale)


# Cells are widened to whole pixels, so rows one pixel apart leave no seams.
def pixel_rect(box):
    x0 = math.floor((box[0] - left) / scale)
    y0 = math.floor((top - box[3]) / scale)
    x1 = math.ceil((box[2] - left) / scale)
    y1 = math.ceil((top - box[1]) / scale)
    return pya.QRect(x0, y0, max(x1 - x0, 1), max(y1 - y0, 1))


centred = pya.Qt.AlignCenter.to_i()
left_aligned = (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i()


def pen(colour, line):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(line)
    return result


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(text_size)
painter.setFont(font)

# Cells, units over the cells of no unit
for name in ["none"] + units:
    colour = pya.QColor(colours[name])
    for box in cells.get(name, []):
        painter.fillRect(pixel_rect(box), colour)

painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

painter.setPen(pen("#000000", 1))
painter.setBrush(pya.QBrush())
painter.drawRect(page_rect(die))

# Register files, labelled along their long side
label_font = pya.QFont(font)
label_font.setBold(True)
for box, name in macros:
    rect = page_rect(box)
    painter.setPen(pen(macro_colour, 2))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
    painter.drawRect(rect)
    match = re.search(r"gen_column\\?\[(\d+)", name)
    label = f"regfile {match.group(1)}" if match else name.split(".")[-1]
    painter.save()
    painter.translate(rect.center())
    if rect.height > rect.width:
        painter.rotate(-90)
        rect = pya.QRectF(-rect.height / 2, -rect.width / 2, rect.height, rect.width)
    else:
        rect = pya.QRectF(-rect.width / 2, -rect.height / 2, rect.width, rect.height)
    painter.setFont(label_font)
    painter.setPen(pya.QColor(macro_colour))
    painter.drawText(rect, centred, label)
    painter.restore()

# Legend and notes
painter.setFont(font)
legend_top = (top - die[1]) / scale + margin
column_width = (width - 2 * margin) / 2
for index, name in enumerate(units + ["none"]):
    x = margin + (index // legend_rows) * column_width
    y = legend_top + (index % legend_rows) * row_pitch
    painter.setPen(pen("#000000", 1))
    painter.setBrush(pya.QBrush(pya.QColor(colours[name])))
    painter.drawRect(pya.QRectF(x + 0.5, y + 4.5, 24, 12))
    caption = "no unit" if name == "none" else name
    painter.drawText(pya.QRectF(x + 32, y, column_width - 32, row_pitch),
                     left_aligned, f"{caption} ({counts[name]:,} cells)")
for index, note in enumerate(notes):
    y = legend_top + (legend_rows + index) * row_pitch
    painter.drawText(pya.QRectF(margin, y, width - 2 * margin, row_pitch),
                     left_aligned, note)

painter.end()
if not image.save(png, "PNG"):
    fail(f"cannot write {png}")
print(f"layout_units.py: wrote {png}")
