# Picture of a routed GDS for the README, with the macros, the keep-out and the pins marked
#
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py -rd layout=IN.gds -rd out=OUT.png
#     -rd lefs="MACRO.lef ..." -rd keepout=SIDE_UM -rd keepout_layers="M1 M2" -rd width=900 [-rd title=TEXT]
#
# The labels need Qt's fonts, which klayout -zz does not load (drawing text there crashes), hence -z on the
# offscreen platform.

import re

import pya

image_width = int(width) if "width" in globals() else 900
caption = title if "title" in globals() else ""
oversampling = 4
keepout_side = float(keepout)
keepout_metals = keepout_layers.split() if "keepout_layers" in globals() else []

# Colours
paper = pya.QColor(255, 255, 255)
ink = pya.QColor(40, 40, 40)
row_colour = 0xefe7d6
logic_colour = 0xcdb98e
wire_colour = 0xd6dbe1
macro_fill = pya.QColor(58, 110, 165)
macro_edge = pya.QColor(22, 54, 92)
keepout_edge = pya.QColor(192, 41, 43)
edge_colours = {"west": pya.QColor(39, 137, 84), "east": pya.QColor(142, 68, 173), "south": pya.QColor(211, 84, 0),
                "north": pya.QColor(120, 120, 120)}

# Layout and its macros, whose cells the GDS leaves empty
gds_path = layout
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
die = top.dbbox()

macro_sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            macro_sizes[name] = (float(words[1]), float(words[3]))
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in macro_sizes:
        footprint = pya.DBox(0, 0, *macro_sizes[name])
        macros.append((name, instance.dcplx_trans * footprint))
if not macros:
    raise RuntimeError("layout_image: no instance of " + ", ".join(sorted(macro_sizes)) + " in " + top.name)

# Pins by edge, from the top cell's pin labels
pins = []
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    if info.datatype != 2:
        continue
    for shape in top.shapes(info_index).each():
        if not shape.is_text():
            continue
        text = shape.dtext
        if text.string in ("VDD", "VSS"):
            continue
        distances = {"west": text.x - die.left, "east": die.right - text.x,
                     "south": text.y - die.bottom, "north": die.top - text.y}
        edge = min(distances, key=distances.get)
        pins.append((edge, text.string, text.x, text.y, info.layer))
# ASAP7 stream numbers of the metals
layer_names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}

# Geometry of the picture
font_size = max(9, image_width // 75)
margin = font_size * 3
top_margin = margin if any(pin[0] == "north" for pin in pins) else font_size
title_height = int(font_size * 2.5)
legend_height = font_size * 5
scale = (image_width - 2 * margin) / die.width()
die_width_px = int(round(die.width() * scale))
die_height_px = int(round(die.height() * scale))
image_height = title_height + top_margin + die_height_px + margin + legend_height
origin_x = margin
origin_y = title_height + top_margin


def to_pixels(x, y):
    return pya.QPointF(origin_x + (x - die.left) * scale, origin_y + (die.top - y) * scale)


def rect_pixels(box):
    corner = to_pixels(box.left, box.top)
    return pya.QRectF(corner.x, corner.y, box.width() * scale, box.height() * scale)


# Standard-cell area: the span of the taps that close every row
core = pya.DBox()
for instance in top.each_inst():
    if instance.cell.name.startswith("TAPCELL"):
        core += instance.dbbox()
if core.empty():
    raise RuntimeError("layout_image: no tap cells in " + top.name)

# Logic cells and signal wiring from KLayout, on a ground of the rows' colour. The logic shows by its active
# layer, which fillers and taps lack. The macros go first, since KLayout would draw their empty cells with names.
for name in macro_sizes:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#%06x" % row_colour)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def show(source, colour):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


for metal in (20, 30, 40, 50, 60, 70):
    show(f"{metal}/0@1", wire_colour)
show("11/0@1", logic_colour)
# At full size the rows, under a pixel high, beat with the pixel grid, so the drawing is made at half size and
# scaled up smoothly
drawing = view.get_image_with_options(die_width_px // 2, die_height_px // 2, 1, oversampling, 0.0, die, False)
drawing = drawing.scaled(die_width_px, die_height_px, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

picture = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
picture.fill(paper)
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(pya.QPoint(origin_x, origin_y), drawing)


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def pen(colour, line_width):
    stroke = pya.QPen(colour)
    stroke.setWidthF(line_width)
    return stroke


def label(text, centre, size, colour, angle=0.0, backdrop=None):
    painter.save()
    painter.setFont(font(size))
    metrics = pya.QFontMetricsF(font(size))
    text_width = metrics.horizontalAdvance(text)
    painter.translate(centre)
    painter.rotate(angle)
    box = pya.QRectF(-text_width / 2 - 3, -size * 0.7, text_width + 6, size * 1.4)
    if backdrop is not None:
        painter.fillRect(box, backdrop)
    painter.setPen(colour)
    painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()


# Die outline, with the margin outside the rows cleared
ring = pya.QPainterPath()
ring.addRect(rect_pixels(die))
inner = pya.QPainterPath()
inner.addRect(rect_pixels(core))
painter.fillPath(ring.subtracted(inner), pya.QBrush(paper))
painter.setPen(pen(ink, 1.2))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(rect_pixels(die))

# Macros
for name, box in macros:
    area = rect_pixels(box)
    painter.setPen(pen(macro_edge, 1.0))
    painter.setBrush(pya.QBrush(macro_fill))
    painter.drawRect(area)
    shape = re.sub(r"^fake\w*?_", "", name)
    size = min(int(area.width * 0.55), font_size)
    if size >= 7:
        label(shape, area.center(), size, pya.QColor(255, 255, 255), -90.0)

# Keep-out in the northeast corner
keepout_box = pya.DBox(die.right - keepout_side, die.top - keepout_side, die.right, die.top)
area = rect_pixels(keepout_box)
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
painter.drawRect(area)
painter.setBrush(pya.QBrush(keepout_edge, pya.Qt.BDiagPattern))
painter.drawRect(area)
painter.setPen(pen(keepout_edge, 2.0))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(area)
centre = area.center()
label("keep-out", pya.QPointF(centre.x, centre.y - font_size * 0.8), font_size, keepout_edge, 0.0, paper)
label(f"{keepout_side:g} \u00b5m square", pya.QPointF(centre.x, centre.y + font_size * 0.8), font_size - 1,
      keepout_edge, 0.0, paper)

# Pins: a tick outside the die edge for each, and one label for each group of names along the edge
tick = font_size * 0.7
for edge, name, x, y, metal in pins:
    point = to_pixels(x, y)
    painter.setPen(pen(edge_colours[edge], 1.0))
    if edge == "west":
        painter.drawLine(pya.QPointF(point.x - tick, point.y), pya.QPointF(point.x, point.y))
    elif edge == "east":
        painter.drawLine(pya.QPointF(point.x, point.y), pya.QPointF(point.x + tick, point.y))
    elif edge == "south":
        painter.drawLine(pya.QPointF(point.x, point.y), pya.QPointF(point.x, point.y + tick))
    else:
        painter.drawLine(pya.QPointF(point.x, point.y - tick), pya.QPointF(point.x, point.y))

groups = {}
for edge, name, x, y, metal in pins:
    prefix = re.sub(r"\[\d+\]$", "", name).split("_")[0]
    along = y if edge in ("west", "east") else x
    group = groups.setdefault((edge, prefix), {"low": along, "high": along, "count": 0})
    group["low"] = min(group["low"], along)
    group["high"] = max(group["high"], along)
    group["count"] += 1

metrics = pya.QFontMetricsF(font(font_size))
for edge in ("west", "east", "south", "north"):
    placed = []
    for (side, prefix), group in sorted(groups.items(), key=lambda item: item[1]["low"]):
        if side != edge:
            continue
        placed.append([prefix + "_*", group["low"], group["high"], group["count"]])
    # Groups whose labels would touch are named together
    merged = []
    for entry in placed:
        if merged:
            last = merged[-1]
            text_span = metrics.horizontalAdvance(last[0]) + metrics.horizontalAdvance(entry[0]) + 2 * font_size
            if (entry[1] + entry[2]) / 2 - (last[1] + last[2]) / 2 < text_span / 2 / scale:
                last[0] += ", " + entry[0]
                last[2] = max(last[2], entry[2])
                last[3] += entry[3]
                continue
        merged.append(entry)
    for text, low, high, count in merged:
        middle = (low + high) / 2
        words = f"{text}, {count} pins"
        offset = tick + font_size * 0.9
        if edge == "west":
            point = to_pixels(die.left, middle)
            label(words, pya.QPointF(point.x - offset, point.y), font_size, edge_colours[edge], -90.0)
        elif edge == "east":
            point = to_pixels(die.right, middle)
            label(words, pya.QPointF(point.x + offset, point.y), font_size, edge_colours[edge], 90.0)
        elif edge == "south":
            point = to_pixels(middle, die.bottom)
            label(words, pya.QPointF(point.x, point.y + offset), font_size, edge_colours[edge])
        else:
            point = to_pixels(middle, die.top)
            label(words, pya.QPointF(point.x, point.y - offset), font_size, edge_colours[edge])

# Title
painter.setPen(ink)
painter.setFont(font(font_size + 3, True))
stage = re.sub(r"\.gds(\.gz)?$", "", gds_path.split("/")[-1])
heading = caption or f"{top.name}, {stage}: die {die.width():g} \u00d7 {die.height():g} \u00b5m"
painter.drawText(pya.QRectF(0, 0, image_width, title_height), pya.Qt.AlignCenter.to_i(), heading)

# Legend
layers_by_edge = {}
for edge, name, x, y, metal in pins:
    layers_by_edge.setdefault(edge, set()).add(layer_names.get(metal, str(metal)))
shapes = sorted({name for name, box in macros})
keepout_text = "keep-out, no cells"
if keepout_metals:
    keepout_text += f" or {keepout_metals[0]}-{keepout_metals[-1]} wiring"
entries = [
    ("logic", "standard cells"),
    ("macro", "register-file macros (" + ", ".join(re.sub(r"^fake\w*?_", "", name) for name in shapes) + ")"),
    ("keepout", keepout_text),
    ("wire", "signal wiring M2-M7, dimmed"),
]
for edge in ("west", "east", "south", "north"):
    if edge in layers_by_edge:
        entries.append((edge, f"{edge} pins, " + "/".join(sorted(layers_by_edge[edge]))))

painter.setFont(font(font_size))
swatch = font_size
x = margin
y = origin_y + die_height_px + margin + font_size * 0.6
line_height = font_size * 1.9
for key, text in entries:
    text_width = metrics.horizontalAdvance(text)
    if x + swatch + 6 + text_width > image_width - margin:
        x = margin
        y += line_height
    box = pya.QRectF(x, y, swatch, swatch)
    if key == "logic":
        painter.fillRect(box, pya.QColor(logic_colour))
    elif key == "macro":
        painter.setPen(pen(macro_edge, 1.0))
        painter.setBrush(pya.QBrush(macro_fill))
        painter.drawRect(box)
    elif key == "keepout":
        painter.setPen(pen(keepout_edge, 1.5))
        painter.setBrush(pya.QBrush(keepout_edge, pya.Qt.BDiagPattern))
        painter.drawRect(box)
    elif key == "wire":
        painter.fillRect(box, pya.QColor(wire_colour))
    else:
        painter.setPen(pen(edge_colours[key], 2.0))
        for step in range(3):
            offset = box.left + (step + 0.5) * swatch / 3
            painter.drawLine(pya.QPointF(offset, box.top), pya.QPointF(offset, box.bottom))
    painter.setPen(ink)
    painter.drawText(pya.QRectF(x + swatch + 5, y - font_size * 0.3, text_width + 4, swatch + font_size * 0.6),
                     pya.Qt.AlignVCenter.to_i() | pya.Qt.AlignLeft.to_i(), text)
    x += swatch + 5 + text_width + font_size * 1.6

painter.end()
if not picture.save(out, "PNG", 0):
    raise RuntimeError("layout_image: cannot write " + out)
print("layout_image: wrote " + out)
