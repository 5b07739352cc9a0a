import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
BACKGROUND = 0x0E1116

# STYLES
# name: fill, frame, frame width in pixels
STYLES = {
    "die": (BACKGROUND, 0x5A6470, 1),
    "band": (0x18202B, 0x18202B, 1),
    "signal": (0x222A34, 0x222A34, 1),
    "cells": (0x343C46, 0x343C46, 1),
    "partition": (0x1A2744, 0x7FA6E8, 2),
    "partition_clock": (0x4E4424, 0x4E4424, 1),
    "sram": (0x24402F, 0x8BD3A0, 2),
    "clock_muted": (0x5E5026, 0x5E5026, 1),
    "clock_leaf": (0x8A7030, 0x8A7030, 1),
    "clock_tree": (0xFFF0A0, 0xFFF0A0, 1),
    "port_leaf": (0x2A8098, 0x2A8098, 1),
    "port_tree": (0x40E0FF, 0x40E0FF, 2),
    "trunk": (0xFF9A00, 0xFF9A00, 3),
    "trunk_partition": (0xFF9A00, 0xFF9A00, 2),
    "gate": (0xFF3050, 0xFFFFFF, 1),
    "buffer": (0xFFFFFF, 0xFF9A00, 1),
    "pin": (0xFF9A00, 0xFFFFFF, 1),
    "halo": (BACKGROUND, BACKGROUND, 1),
    "text": (0xF0F0F0, 0xF0F0F0, 1),
    "text_trunk": (0xFFC840, 0xFFC840, 1),
    "text_gate": (0xFF8098, 0xFF8098, 1),
    "text_band": (0x8A9AB0, 0x8A9AB0, 1),
}

# Cells by unit, with colour and legend text
UNITS = {
    "top": {
        "bank": (0x2F8A5A, "bank logic"),
        "u_xbar": (0x7A52B0, "allocator and crossbar"),
        "u_axi": (0x3A70B8, "AXI master"),
        "u_insert": (0xB0503C, "insert engine"),
        "u_regs": (0x2A9A9A, "AHB slave and registers"),
        "clock": (0xC8A850, "clock buffers"),
        "other": (0x444C56, "other"),
    },
    "channel": {
        "u_port": (0x2A8CA8, "port side"),
        "u_fifo": (0x4AAAE8, "request FIFO"),
        "u_config": (0x7A5CC0, "seed and config registers"),
        "u_request": (0xC0609A, "hashes and bank request"),
        "u_miss": (0x357A52, "miss table"),
        "u_result": (0xC8583C, "slot compare and result"),
        "clock": (0xFFD060, "clock buffers and gates"),
        "other": (0x5A626C, "idle counter, syncs, other"),
    },
}
for level_name, level_units in UNITS.items():
    for key, (colour, _) in level_units.items():
        STYLES[f"unit_{level_name}_{key}"] = (colour, colour, 1)

# PICTURES
# area is x0 y0 x1 y1 in um, or None for the whole die. Text and markers are sized in pixels.
COMMON = dict(area=None, signal=True, clocks=True, units=True, buffers=False, sram_labels=True,
              name_px=20, label_px=14, marker_px=12)
PICTURES = {
    "clu_top": dict(COMMON, level="top", width=800, signal=False, clocks=False, units=False, sram_labels=False,
                    name_px=15, label_px=10, marker_px=9),
    "clu_top_large": dict(COMMON, level="top", width=2000, name_px=22),
    "clu_trunk": dict(COMMON, level="top", width=1200, area=(150.0, 0.0, 292.0, 134.0), buffers=True),
    "clu_channel": dict(COMMON, level="channel", width=1200),
}


def read_shapes(path):
    shapes = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                shapes[fields[0]].append(fields[1:])
    for kind in ("die", "cell", "wire", "gate"):
        if kind not in shapes:
            sys.exit(f"{path} has no {kind} lines")
    return shapes


def dbox(fields):
    return db.DBox(*(float(value) for value in fields))


def unit_key(unit, level):
    if level == "top" and unit.startswith("u_xbar.bank"):
        return "bank"
    return unit if unit in UNITS[level] else "other"


def bank_of(name):
    match = re.search(r"bank\\?\[(\d+)", name)
    return match.group(1) if match else None


def sram_label(name):
    way = re.search(r"u_data(\d+)", name)
    return f"bank {bank_of(name)}\n" + (f"way {way.group(1)}" if way else "tag")


def gate_label(name):
    if name.startswith("u_array"):
        return "bank-array gate"
    if name.startswith("u_insert"):
        return "insert gate"
    return "gate"


# Between the SRAMs' tops and the partitions' bottoms, across the die
def middle_band(macros, die):
    srams = [box for master, name, orient, box in macros if master != "clu_channel"]
    partitions = [box for master, name, orient, box in macros if master == "clu_channel"]
    if not srams or not partitions:
        return None
    return db.DBox(die.left, max(box.top for box in srams), die.right, min(box.bottom for box in partitions))


# The partition's own shapes are placed on the top by its instance's orientation and box.
def partition_transform(orient, channel_die, box):
    rotation = {"R0": db.DTrans.R0, "MX": db.DTrans.M0, "MY": db.DTrans.M90, "R180": db.DTrans.R180}[orient]
    moved = db.DTrans(rotation, db.DVector()) * channel_die
    return db.DTrans(rotation, box.p1 - moved.p1)


class Canvas:
    def __init__(self, pixel, bounds):
        self.pixel = pixel
        self.bounds = bounds
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("PICTURE")
        self.order = []
        self.layers = {}
        self.taken = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, style):
        if style not in self.layers:
            self.layers[style] = self.layout.layer(len(self.layers) + 1, 0)
            self.order.append(style)
        return self.layers[style]

    def box(self, style, box):
        self.top.shapes(self.layer(style)).insert(box)

    def marker(self, style, centre, size_px):
        half = size_px * self.pixel / 2
        box = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        self.box(style, box)
        self.taken.append(box)

    def text_width(self, string, size_px):
        return self.generator.text(string, DBU, size_px * self.pixel / 0.7).bbox().width() * DBU

    # The font's capitals are 0.7 of its size. Each line sits on a halo of the background colour.
    def text(self, string, x, y, size_px, style, anchor="center"):
        height = size_px * self.pixel
        lines = string.split("\n")
        step = height * 1.5
        for number, line in enumerate(lines):
            region = self.generator.text(line, DBU, height / 0.7)
            box = region.bbox()
            left = x / DBU - (box.center().x if anchor == "center" else box.left)
            middle = (y + (len(lines) - 1) * step / 2 - number * step) / DBU - box.center().y
            region.move(int(left), int(middle))
            self.top.shapes(self.layer("halo")).insert(region.sized(int(max(height * 0.25, 2 * self.pixel) / DBU)))
            self.top.shapes(self.layer(style)).insert(region)

    # A label beside a marker goes to the first side inside the picture where it meets no marker or label placed
    # before it.
    def label(self, string, centre, size_px, style, gap_px):
        width = self.text_width(string, size_px)
        height = size_px * self.pixel
        gap = gap_px * self.pixel
        sides = [(gap, 0), (-gap - width, 0), (gap, 1.6 * height), (gap, -1.6 * height),
                 (-gap - width, 1.6 * height), (-gap - width, -1.6 * height), (-width / 2, 2.2 * height),
                 (-width / 2, -2.2 * height)]
        for dx, dy in sides + [sides[0]]:
            box = db.DBox(centre.x + dx, centre.y + dy - 0.7 * height,
                          centre.x + dx + width, centre.y + dy + 0.7 * height)
            inside = self.bounds.contains(box.p1) and self.bounds.contains(box.p2)
            if inside and not any(box.overlaps(other) for other in self.taken):
                break
        self.taken.append(box)
        self.text(string, box.left, box.center().y, size_px, style, anchor="left")

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(self.top.cell_index(), index)

        # The view paints its layer list in order, so the halos and the labels go last.
        last = [style for style in self.order if style == "halo" or style.startswith("text")]
        for style in [style for style in self.order if style not in last] + last:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(self.layers[style])
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color, node.frame_color, node.width = STYLES[style]
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def draw_legend(canvas, entries, area, size_px):
    swatch = size_px * canvas.pixel
    gap = swatch * 1.6
    x = area.left + gap
    y = area.bottom - gap
    for style, text in entries:
        width = swatch * 1.5 + canvas.text_width(text, size_px)
        if x + width > area.right:
            x = area.left + gap
            y -= gap * 1.3
        canvas.box(style, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        canvas.text(text, x + swatch * 1.5, y, size_px, "text", anchor="left")
        x += width + gap * 1.5
    return db.DBox(area.left, y - gap, area.right, area.top)


def draw(picture, shapes, channel_shapes, path):
    settings = PICTURES[picture]
    level = settings["level"]
    die = dbox(shapes["die"][0])
    margin = die.width() * 0.01
    area = dbox(settings["area"]) if settings["area"] else die.enlarged(margin, margin)
    canvas = Canvas(area.width() / settings["width"], area)
    macros = [(master, name, orient, dbox(box)) for master, name, orient, *box in shapes["macro"]]
    partitions = []
    if channel_shapes:
        channel_die = dbox(channel_shapes["die"][0])
        partitions = [(name, partition_transform(orient, channel_die, box))
                      for master, name, orient, box in macros if master == "clu_channel"]

    # Layers are painted in the order of their first use.
    canvas.box("die", die)
    band = middle_band(macros, die)
    if band:
        canvas.box("band", band)
    if settings["signal"]:
        for wire_class, _, *box in shapes["wire"]:
            if wire_class == "signal":
                canvas.box("signal", dbox(box))

    # CELLS AND MACROS
    for unit, *box in shapes["cell"]:
        canvas.box(f"unit_{level}_{unit_key(unit, level)}" if settings["units"] else "cells", dbox(box))
    for master, name, orient, box in macros:
        canvas.box("partition" if master == "clu_channel" else "sram", box)

    # CLOCK TREES
    if settings["clocks"]:
        for wire_class, _, *box in shapes["wire"]:
            if wire_class in ("signal", "trunk"):
                continue
            if level == "top":
                style = "clock_muted"
            elif wire_class.startswith("core_clk"):
                style = "clock_leaf" if wire_class.endswith("_leaf") else "clock_tree"
            else:
                style = "port_leaf" if wire_class.endswith("_leaf") else "port_tree"
            canvas.box(style, dbox(box))
        for name, transform in partitions:
            for wire_class, _, *box in channel_shapes["wire"]:
                if wire_class.startswith("core_clk"):
                    canvas.box("partition_clock", transform * dbox(box))

    # TRUNK AND GATES
    # On the top each partition's own stretch from its pin to its gate is drawn too.
    for name, transform in partitions:
        for wire_class, _, *box in channel_shapes["wire"]:
            if wire_class == "trunk":
                canvas.box("trunk_partition", transform * dbox(box))
    for wire_class, _, *box in shapes["wire"]:
        if wire_class == "trunk":
            canvas.box("trunk", dbox(box))
    gates = [(name, dbox(box).center()) for name, *box in shapes["gate"]]
    for name, transform in partitions:
        gates += [(f"{name}.{gate}", transform * dbox(box).center()) for gate, *box in channel_shapes["gate"]]
    marker_px = settings["marker_px"]
    for name, centre in gates:
        canvas.marker("gate", centre, marker_px)
    buffers = [(name, dbox(box).center()) for name, *box in shapes["buffer"]] if settings["buffers"] else []
    for name, centre in buffers:
        canvas.marker("buffer", centre, marker_px * 0.7)
    lift = db.DVector(0, marker_px * canvas.pixel / 2)
    pins = [(name, dbox(box).center() + lift) for name, *box in shapes["pin"]]
    for name, centre in pins:
        canvas.marker("pin", centre, marker_px)

    # LABELS
    name_px = settings["name_px"]
    label_px = settings["label_px"]
    for master, name, orient, box in macros:
        if not area.overlaps(box):
            continue
        if master == "clu_channel":
            canvas.text(name, box.center().x, box.top - name_px * 1.4 * canvas.pixel, name_px, "text")
        elif settings["sram_labels"]:
            canvas.text(sram_label(name), box.center().x, box.center().y, label_px, "text")
    if not settings["sram_labels"]:
        banks = defaultdict(list)
        for master, name, orient, box in macros:
            if bank_of(name) is not None:
                banks[bank_of(name)].append(box)
        for bank, boxes in sorted(banks.items()):
            span = boxes[0]
            for box in boxes[1:]:
                span += box
            canvas.text(f"bank {bank}", span.center().x, span.top - name_px * 1.2 * canvas.pixel, label_px, "text")
    for name, centre in gates:
        canvas.label(gate_label(name), centre, label_px, "text_gate", marker_px)
    for name, centre in pins:
        canvas.label(name, centre, label_px, "text_trunk", marker_px)
    for name, centre in buffers:
        canvas.label(name, centre, label_px * 0.8, "text_trunk", marker_px * 0.7)
    if band and area.overlaps(band):
        left = max(area.left, band.left) + name_px * canvas.pixel
        canvas.text("middle band", left, band.center().y, label_px, "text_band", anchor="left")

    # LEGEND
    if level == "top":
        entries = [("partition", "partition (clu_channel)"), ("sram", "SRAM"), ("trunk", "core_clk trunk"),
                   ("gate", "regional clock gate")]
        if settings["clocks"]:
            entries.append(("clock_muted", "other clock wires"))
    else:
        entries = [("trunk", "core_clk pin to gate"), ("clock_tree", "core_clk tree"), ("port_tree", "port_clk tree"),
                   ("gate", "channel clock gate")]
    if settings["units"]:
        entries += [(f"unit_{level}_{key}", text) for key, (_, text) in UNITS[level].items()]
    area = draw_legend(canvas, entries, area, label_px)
    canvas.save(path, area, settings["width"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True, choices=sorted(PICTURES))
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--channel-shapes", help="the partition's shapes, drawn inside each partition on the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if PICTURES[arguments.picture]["level"] == "top" and not arguments.channel_shapes:
        sys.exit(f"{arguments.picture} needs --channel-shapes")
    shapes = read_shapes(arguments.shapes)
    channel_shapes = read_shapes(arguments.channel_shapes) if arguments.channel_shapes else None
    if not any(wire[0] == "trunk" for wire in shapes["wire"]):
        sys.exit(f"{arguments.shapes} has no trunk wires")
    draw(arguments.picture, shapes, channel_shapes, arguments.out)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
