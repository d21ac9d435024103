import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

boxes, picture, source = sys.argv[1:4]
width = 900
margin = 8
legend_height = 66
oversample = 3

# unit colours and legend
lane_colours = [0x1f4e9c, 0x6c9ee0, 0x2a67c4]
colours = {f"lane{lane}": lane_colours[lane % 3] for lane in range(6)}
legend = [("lanes 0 to 5", lane_colours)]
for unit, label, colour in [
        ("ingress", "ingress", 0x2ca02c),
        ("banks", "arbiter, crossbar", 0xff7f0e),
        ("thread", "thread control", 0xd62728),
        ("transmit", "transmit delay", 0x9467bd),
        ("sum", "adder tree, egress", 0xd4a017),
        ("apod", "apodization", 0xe377c2),
        ("regs", "register file", 0x17becf),
        ("clock", "clock tree, gates", 0x000000),
        ("top", "top level, unknown", 0xa0a0a0)]:
    colours[unit] = colour
    legend.append((label, [colour]))
colours["other"] = 0xa0a0a0
wire_colour = np.array([30, 30, 50], float)
wire_shade = 0.2


def rgb(colour):
    return [(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]


# boxes in um
outline, bands, srams, cells, wires = {}, [], [], [], []
for line in open(boxes):
    kind, name, *numbers = line.split()
    if kind == "dbu":
        dbu = float(name)
        continue
    box = [int(number) / dbu for number in numbers]
    if kind in ("die", "core"):
        outline[kind] = box
    elif kind == "band":
        bands.append((name, box))
    elif kind == "sram":
        srams.append((name, box))
    elif kind == "cell":
        cells.append((name, box))
    elif kind == "wire":
        wires.append(box)

counts = {unit: 0 for unit in colours}
for unit, _ in cells:
    counts[unit] += 1
for unit, count in counts.items():
    print(f"picture: {unit:10s} {count:7d}")
grey = counts["top"] + counts["other"]
print(f"picture: {len(cells)} cells, {100.0 * grey / max(len(cells), 1):.1f}% grey "
      f"({counts['top']} top level, {counts['other']} unknown)")

# cells, oversampled and averaged
die_x0, die_y0, die_x1, die_y1 = outline["die"]
scale = (width - 2 * margin) / (die_x1 - die_x0)
pixel = 1 / scale
columns = width - 2 * margin
rows = int(round((die_y1 - die_y0) * scale))
units = list(colours)
index = np.full((rows * oversample, columns * oversample), len(units), np.uint8)
fine = scale * oversample
for unit, (x0, y0, x1, y1) in cells:
    column0, row0 = int((x0 - die_x0) * fine), int((die_y1 - y1) * fine)
    column1, row1 = int((x1 - die_x0) * fine), int((die_y1 - y0) * fine)
    index[row0:max(row1, row0 + 1), column0:max(column1, column0 + 1)] = units.index(unit)
palette = np.array([rgb(colours[unit]) for unit in units] + [[255, 255, 255]], float)
image = palette[index].reshape(rows, oversample, columns, oversample, 3).mean(axis=(1, 3))

# Every wire is drawn at one low alpha, applied per pixel from the number of
# wires that cross it, because a routed block has several wires on every
# pixel and lines would cover the cells. The alpha is chosen so that an
# average pixel under wires is shaded by wire_shade, which keeps the cells
# legible whatever the wire density.
if wires:
    segments = np.array(wires)
    horizontal = segments[:, 2] - segments[:, 0] >= segments[:, 3] - segments[:, 1]
    x0, y0, x1, y1 = segments[horizontal].T
    row = np.clip(((die_y1 - (y0 + y1) / 2) * scale).astype(int), 0, rows - 1)
    along_x = np.zeros((rows, columns + 1))
    np.add.at(along_x, (row, np.clip(((x0 - die_x0) * scale).astype(int), 0, columns)), 1)
    np.add.at(along_x, (row, np.clip(((x1 - die_x0) * scale).astype(int), 0, columns)), -1)
    x0, y0, x1, y1 = segments[~horizontal].T
    column = np.clip((((x0 + x1) / 2 - die_x0) * scale).astype(int), 0, columns - 1)
    along_y = np.zeros((rows + 1, columns))
    np.add.at(along_y, (np.clip(((die_y1 - y1) * scale).astype(int), 0, rows), column), 1)
    np.add.at(along_y, (np.clip(((die_y1 - y0) * scale).astype(int), 0, rows), column), -1)
    crossings = along_x.cumsum(axis=1)[:, :columns] + along_y.cumsum(axis=0)[:rows]
    wire_alpha = 1 - (1 - wire_shade) ** (1 / crossings[crossings > 0].mean())
    opacity = 1 - (1 - wire_alpha) ** crossings[:, :, None]
    image = image * (1 - opacity) + wire_colour * opacity
    routing = f"signal wires M2 to M7 at {wire_alpha:.1%} alpha each"
else:
    routing = "no routing in the database"
print(f"picture: {len(wires)} wire segments, {routing}")

# die raster as a png for klayout, which draws outlines, labels and legend over it
pixels = np.clip(image + 0.5, 0, 255).astype(np.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)
png = b"\x89PNG\r\n\x1a\n"
for tag, data in [(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)),
                  (b"IDAT", zlib.compress(raw, 6)), (b"IEND", b"")]:
    png += struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = {}


def shapes(colour, solid=False, line_width=1):
    number = len(styles) + 1
    styles[number] = (colour, solid, line_width)
    return top.shapes(layout.layer(number, 0))


def text(on, string, x, y, halign=db.HAlign.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    on.insert(label)


# outline, bands, srams
shapes(0x000000).insert(db.DBox(*outline["die"]))
shapes(0x909090).insert(db.DBox(*outline["core"]))
band_outlines = shapes(0x0b2454, line_width=2)
band_tabs = shapes(0x0b2454, solid=True)
band_labels = shapes(0xffffff, line_width=0)
for name, box in bands:
    band_outlines.insert(db.DBox(*box))
    label = "transmit" if name == "tx" else name.replace("lane", "lane ")
    half = 26 * max(1.0, len(label) / 6)
    west = box[0] - die_x0 < die_x1 - box[2]
    x = box[0] + (half + 3) * pixel if west else box[2] - (half + 3) * pixel
    y = (box[1] + box[3]) / 2
    band_tabs.insert(db.DBox(x - half * pixel, y - 7 * pixel, x + half * pixel, y + 7 * pixel))
    text(band_labels, label, x, y, db.HAlign.HAlignCenter)
sram_boxes = shapes(0x303030, solid=True)
sram_labels = shapes(0xffffff, line_width=0)
for name, box in srams:
    sram_boxes.insert(db.DBox(*box))
    bank = re.search(r"gen_bank\[(\d+)\]", name)
    text(sram_labels, f"bank {bank.group(1)}" if bank else "weight", (box[0] + box[2]) / 2,
         (box[1] + box[3]) / 2, db.HAlign.HAlignCenter)

# legend and source below the die
legend_labels = shapes(0x000000, line_width=0)
for entry, (label, swatch_colours) in enumerate(legend):
    x = die_x0 + (entry % 5) * 176 * pixel
    y = die_y0 - (margin + 12 + 18 * (entry // 5)) * pixel
    for offset, colour in enumerate(swatch_colours):
        shapes(colour, solid=True).insert(
            db.DBox(x + 6 * offset * pixel, y - 5 * pixel, x + (6 * offset + 10) * pixel, y + 5 * pixel))
    text(legend_labels, label, x + (6 * len(swatch_colours) + 10) * pixel, y)
text(legend_labels, f"{source}: {len(cells)} cells, {routing}", die_x0, die_y0 - (margin + 52) * pixel)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour, solid, line_width = styles[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = line_width
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.insert_image(lay.Image(lay.PixelBuffer.from_png_data(png), db.DCplxTrans(
    pixel, 0, False, die_x0 + columns * pixel / 2, die_y1 - rows * pixel / 2)))
view.max_hier()
height = rows + 2 * margin + legend_height
target = db.DBox(die_x0 - margin * pixel, die_y1 + margin * pixel - height * pixel,
                 die_x1 + margin * pixel, die_y1 + margin * pixel)
view.save_image_with_options(picture, width, height, 0, 0, 0, target, False)
print(f"picture: {picture}, {width} x {height} px")
