import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x0E1116

# STYLES
# name: fill, frame, frame width in pixels (0 for none), hollow
# Layers are painted in this order, so SLVT, the rarest flavour, stays on top. Cells have no frame, because a
# one-pixel frame lets the later flavour cover its neighbours at the top's scale.
STYLES = {
    "die": (BACKGROUND, 0x5A6470, 1, False),
    "physical": (0x2A3038, 0x2A3038, 0, False),
    "R": (0x3C8CF0, 0x3C8CF0, 0, False),
    "L": (0xF0A020, 0xF0A020, 0, False),
    "SL": (0xFF2E88, 0xFF2E88, 0, False),
    "other": (0xB8C0C8, 0xB8C0C8, 0, False),
    "macro": (0x1E2630, 0xD8DEE6, 2, False),
    "partition": (BACKGROUND, 0xE8ECF0, 2, True),
    "halo": (BACKGROUND, BACKGROUND, 1, False),
    "text": (0xF0F0F0, 0xF0F0F0, 1, False),
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|R|L)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# DEF orientation as a KLayout fixpoint transformation. Others are refused, since the rows of the kit and both
# floorplans use only these four.
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    print(f"image_flavours: {message}", file=sys.stderr)
    sys.exit(1)


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            handle = open(path, encoding="latin-1")
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        found = 0
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    macro = fields[1]
                elif macro and fields[0] == "END" and fields[1:2] == [macro]:
                    macro = None
                elif macro and fields[0] == "CLASS" and len(fields) >= 2:
                    classes[macro] = fields[1]
                elif macro and fields[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        fail(f"{path}:{number}: cannot read SIZE of {macro}")
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                    found += 1
        if not found:
            fail(f"{path} has no MACRO with a SIZE")
    return sizes, classes


# DEF COMPONENTS
# Only the header and the COMPONENTS section are read. A statement may span lines and ends at its semicolon.
def read_def(path):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    design = units = die = declared = None
    components = []
    statement = ""
    ended = False
    with handle:
        for line in handle:
            if declared is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "DESIGN" and len(fields) >= 2:
                    design = fields[1]
                elif fields[0] == "UNITS":
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                    if not match:
                        fail(f"{path}: cannot read the UNITS line")
                    units = int(match.group(1))
                elif fields[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        fail(f"{path}: cannot read the DIEAREA line")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = db.Box(min(xs), min(ys), max(xs), max(ys))
                elif fields[0] == "COMPONENTS":
                    if len(fields) < 2 or not fields[1].isdigit():
                        fail(f"{path}: cannot read the COMPONENTS line")
                    declared = int(fields[1])
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                fail(f"{path}: cannot read component statement: {statement.strip()[:120]}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if not placement:
                fail(f"{path}: component {name} ({master}) is not placed")
            _, x, y, orient = placement.groups()
            if orient not in ORIENTATIONS:
                fail(f"{path}: component {name} has orientation {orient}, which is not drawn (N, S, FN, FS)")
            components.append((name, master, int(x), int(y), orient))
            statement = ""

    for value, what in ((design, "DESIGN"), (units, "UNITS"), (die, "DIEAREA"), (declared, "COMPONENTS")):
        if value is None:
            fail(f"{path} has no {what} statement")
    if not ended:
        fail(f"{path}: COMPONENTS section has no END")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return dict(path=path, design=design, units=units, die=die, components=components)


def kind_of(master, classes):
    if PHYSICAL.match(master):
        return "physical"
    match = FLAVOUR_SUFFIX.search(master)
    if match:
        return match.group(1)
    if classes.get(master) in ("BLOCK", "RING", "PAD"):
        return "macro"
    return "other"


# Placement of a child whose lower-left corner after orientation sits at x, y
def placed(orient, box, x, y):
    turned = db.Trans(ORIENTATIONS[orient], db.Vector()) * box
    return db.Trans(ORIENTATIONS[orient], db.Vector(x - turned.left, y - turned.bottom))


class Canvas:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("PICTURE")
        self.layers = {style: self.layout.layer(number + 1, 0) for number, style in enumerate(STYLES)}
        self.generator = db.TextGenerator.default_generator()
        self.pixel = 1.0

    def dbox(self, style, box):
        self.top.shapes(self.layers[style]).insert(box)

    def text_width(self, string, size_px):
        return self.generator.text(string, self.layout.dbu, size_px * self.pixel / 0.7).bbox().width() \
            * self.layout.dbu

    # The font's capitals are 0.7 of its size. The text sits on a halo of the background colour.
    def text(self, string, x, y, size_px):
        dbu = self.layout.dbu
        height = size_px * self.pixel
        region = self.generator.text(string, dbu, height / 0.7)
        box = region.bbox()
        region.move(int(x / dbu - box.left), int(y / dbu - box.center().y))
        self.top.shapes(self.layers["halo"]).insert(region.sized(int(max(height * 0.25, 2 * self.pixel) / dbu)))
        self.top.shapes(self.layers["text"]).insert(region)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(self.top.cell_index(), index)
        for style, (fill, frame, frame_width, hollow) in STYLES.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[style]).layer}/0@{index + 1}"
            node.fill_color, node.frame_color, node.width = fill, frame, frame_width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        return height


# LEVEL CELLS
# Each DEF becomes one cell of the picture, so the partition is built once and placed at each of its instances.
def build_level(canvas, level, sizes, classes, partition):
    cell = canvas.layout.create_cell(level["design"])
    scale = round(1.0 / canvas.layout.dbu) / level["units"]
    counts = Counter()
    partitions = []
    missing = Counter()
    for name, master, x, y, orient in level["components"]:
        x, y = round(x * scale), round(y * scale)
        if partition and master == partition["design"]:
            partitions.append((name, placed(orient, partition["box"], x, y)))
            continue
        if master not in sizes:
            missing[master] += 1
            continue
        width, height = (round(value / canvas.layout.dbu) for value in sizes[master])
        box = db.Box(x, y, x + width, y + height)
        kind = kind_of(master, classes)
        cell.shapes(canvas.layers[kind]).insert(box)
        counts[kind] += 1
    if missing:
        listed = ", ".join(f"{master} ({count} placed)" for master, count in sorted(missing.items())[:8])
        fail(f"{level['path']}: no LEF size for {listed}")
    return cell, counts, partitions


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
        canvas.dbox(style, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        canvas.text(text, x + swatch * 1.5, y, size_px)
        x += width + gap * 1.5
    return db.DBox(area.left, y - gap, area.right, area.top)


def flavour_text(counts, own, partition_counts, copies):
    logic = sum(counts[flavour] for flavour in FLAVOURS) + counts["other"]
    entries = []
    for flavour, label in FLAVOURS.items():
        share = 100.0 * counts[flavour] / logic if logic else 0.0
        text = f"{label} {counts[flavour]:,} ({share:.1f}%)"
        if copies:
            text += f" = {own[flavour]:,} top + {copies} x {partition_counts[flavour]:,}"
        entries.append((flavour, text))
    if counts["other"]:
        entries.append(("other", f"other logic {counts['other']:,}"))
    return entries, logic


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level drawn")
    parser.add_argument("--partition-def", help="routed DEF of the partition, placed at each of its instances")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes, repeated")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--note", default="", help="added to the title line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, classes = read_lef_sizes(arguments.lef)
    level = read_def(arguments.def_path)
    canvas = Canvas(level["units"])

    partition = None
    if arguments.partition_def:
        partition = read_def(arguments.partition_def)
        scale = level["units"] / partition["units"]
        partition["box"] = db.Box(*(round(value * scale) for value in
                                    (partition["die"].left, partition["die"].bottom,
                                     partition["die"].right, partition["die"].top)))

    own_cell, own, instances = build_level(canvas, level, sizes, classes, partition)
    counts = Counter(own)
    partition_counts = Counter()
    if partition:
        if not instances:
            fail(f"{arguments.def_path} has no instance of {partition['design']}")
        partition_cell, partition_counts, _ = build_level(canvas, partition, sizes, classes, None)
        for name, transform in instances:
            own_cell.insert(db.CellInstArray(partition_cell.cell_index(), transform))
            counts += partition_counts
    canvas.top.insert(db.CellInstArray(own_cell.cell_index(), db.Trans()))

    # DIE AND PARTITION OUTLINES
    dbu = canvas.layout.dbu
    die = level["die"].to_dtype(dbu)
    margin = die.width() * 0.01
    area = die.enlarged(margin, margin)
    canvas.pixel = area.width() / arguments.width
    canvas.dbox("die", die)
    for name, transform in instances:
        canvas.dbox("partition", (transform * partition["box"]).to_dtype(dbu))

    # TITLE AND LEGEND
    title_px = max(16, arguments.width // 80)
    label_px = max(13, arguments.width // 110)
    note = f", {arguments.note}" if arguments.note else ""
    title = f"{level['design']}{note}: standard cells by threshold flavour"
    if instances:
        title += f", with {len(instances)} x {partition['design']}"
    title_px = min(title_px, title_px * (area.width() - 2 * margin) / canvas.text_width(title, title_px))
    top = area.top + title_px * 2.4 * canvas.pixel
    canvas.text(title, area.left + margin, area.top + title_px * 1.2 * canvas.pixel, title_px)
    area = db.DBox(area.left, area.bottom, area.right, top)
    entries, logic = flavour_text(counts, own, partition_counts, len(instances))
    entries.append(("physical", f"fill, taps and decap {counts['physical']:,}"))
    if counts["macro"]:
        entries.append(("macro", f"SRAM macros {counts['macro']}"))
    if instances:
        entries.append(("partition", f"{partition['design']} outline"))
    if not logic:
        fail(f"{arguments.def_path} has no logic cells to draw")
    area = draw_legend(canvas, entries, area, label_px)
    height = canvas.save(arguments.out, area, arguments.width)

    print(f"{level['design']}: {logic:,} logic cells, " +
          ", ".join(f"{label} {counts[flavour]:,}" for flavour, label in FLAVOURS.items()) +
          f", other {counts['other']:,}, fill, taps and decap {counts['physical']:,}")
    if instances:
        print(f"  {level['design']} own: " + ", ".join(f"{label} {own[flavour]:,}" for flavour, label in FLAVOURS.items()) +
              f"; each {partition['design']}: " +
              ", ".join(f"{label} {partition_counts[flavour]:,}" for flavour, label in FLAVOURS.items()))
    print(f"wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
