import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

import image_flavours as flavours


def fail(message):
    print(f"image_changes: {message}", file=sys.stderr)
    sys.exit(1)


# The readers of the flavour pictures are shared, and their errors are reported under this script's name.
flavours.fail = fail

BACKGROUND = flavours.BACKGROUND

# STYLES
# name: fill, frame, frame width in pixels (0 for none), hollow
# Removed cells come last, so that they stay on top of the resized ones around them.
STYLES = {
    "die": (BACKGROUND, 0x5A6470, 1, False),
    "physical": (0x252B33, 0x252B33, 0, False),
    "logic": (0x424B57, 0x424B57, 0, False),
    "macro": (0x1E2630, 0xD8DEE6, 2, False),
    "partition": (BACKGROUND, 0xE8ECF0, 2, True),
    "resized": (0x2ED3E6, 0x2ED3E6, 0, False),
    "removed": (0xFF3030, 0x801818, 1, False),
    "halo": (BACKGROUND, BACKGROUND, 1, False),
    "text": (0xF0F0F0, 0xF0F0F0, 1, False),
}

# Smallest marks in pixels. A kit cell is a pixel or two at the top's scale and a few at the partition's, so a
# changed cell is drawn at least this size about its own centre. Larger marks run together where the top's
# hold buffers are dense.
RESIZED_PX = 3
REMOVED_PX = 6

ACTIONS = ("removed", "resized")
FIELDS = 8


# RECOVERY CHANGES
# One line a cell: instance, action, from master, to master ("-" once removed), and its box in um.
def read_changes(path, sizes):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read changes {path}: {error.strerror}")
    changes = []
    seen = set()
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS:
                fail(f"{where}: {len(fields)} fields, {FIELDS} expected (instance, action, from, to, "
                     f"xmin, ymin, xmax, ymax): {line.strip()[:120]!r}")
            name, action, before, after = fields[:4]
            try:
                xmin, ymin, xmax, ymax = (float(value) for value in fields[4:])
            except ValueError:
                fail(f"{where}: the box of {name} is not four numbers: {' '.join(fields[4:])}")
            if not name:
                fail(f"{where}: no instance name")
            if action not in ACTIONS:
                fail(f"{where}: action of {name} is {action!r}, not removed or resized")
            if (action == "removed") != (after == "-"):
                fail(f"{where}: {name} is {action} with new master {after!r}")
            if xmax <= xmin or ymax <= ymin:
                fail(f"{where}: the box of {name} is empty")
            if name in seen:
                fail(f"{where}: {name} is listed twice")
            seen.add(name)
            for master in (before, after):
                if master != "-" and master not in sizes:
                    fail(f"{where}: no LEF size for {master} ({name})")
            changes.append(dict(name=name, action=action, before=before, after=after,
                                box=(xmin, ymin, xmax, ymax), where=where))
    return changes


# DEF HEADER
# The partition's outline only, so its components are not read.
def read_outline(path):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    design = units = None
    with handle:
        for line in handle:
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
                if len(points) < 2 or design is None or units is None:
                    fail(f"{path}: cannot read DESIGN, UNITS and DIEAREA")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                return dict(design=design, units=units, die=db.Box(min(xs), min(ys), max(xs), max(ys)))
            elif fields[0] == "COMPONENTS":
                break
    fail(f"{path} has no DIEAREA before its COMPONENTS")


def area_of(master, sizes):
    width, height = sizes[master]
    return width * height


def um(box, units):
    return " ".join(f"{value / units:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + " um"


# Escaped brackets are compared without their backslashes.
def plain(name):
    return name.replace("\\", "")


class Canvas(flavours.Canvas):
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("PICTURE")
        self.layers = {style: self.layout.layer(number + 1, 0) for number, style in enumerate(STYLES)}
        self.generator = db.TextGenerator.default_generator()
        self.pixel = 1.0

    # A box grown about its centre to at least the given size in pixels
    def mark(self, style, box, size_px):
        size = size_px * self.pixel
        grow_x = max(0.0, (size - box.width()) / 2)
        grow_y = max(0.0, (size - box.height()) / 2)
        self.dbox(style, box.enlarged(grow_x, grow_y))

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level drawn")
    parser.add_argument("--changes", required=True, help="the level's recover_cells.tsv")
    parser.add_argument("--partition-def", help="routed DEF of the partition, whose outline is drawn at each instance")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes, repeated")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--note", default="", help="added to the title line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, classes = flavours.read_lef_sizes(arguments.lef)
    changes = read_changes(arguments.changes, sizes)
    level = flavours.read_def(arguments.def_path)
    units = level["units"]
    partition = None
    if arguments.partition_def:
        partition = read_outline(arguments.partition_def)
        scale = units / partition["units"]
        die = partition["die"]
        partition["box"] = db.Box(*(round(value * scale) for value in (die.left, die.bottom, die.right, die.top)))
    canvas = Canvas(units)
    dbu = canvas.layout.dbu

    # LEVEL CELLS
    counts = Counter()
    placements = {}
    partitions = []
    missing = Counter()
    for name, master, x, y, orient in level["components"]:
        placements[plain(name)] = (master, x, y)
        if partition and master == partition["design"]:
            partitions.append(flavours.placed(orient, partition["box"], x, y) * partition["box"])
            continue
        if master not in sizes:
            missing[master] += 1
            continue
        width, height = (round(value * units) for value in sizes[master])
        kind = flavours.kind_of(master, classes)
        style = kind if kind in ("physical", "macro") else "logic"
        canvas.top.shapes(canvas.layers[style]).insert(db.Box(x, y, x + width, y + height))
        counts[style] += 1
    if missing:
        listed = ", ".join(f"{master} ({count} placed)" for master, count in sorted(missing.items())[:8])
        fail(f"{arguments.def_path}: no LEF size for {listed}")
    if partition and not partitions:
        fail(f"{arguments.def_path} has no instance of {partition['design']}")

    # CHANGES AGAINST THE DEF
    # The report gives a resized cell's box after the change. The smaller master keeps the cell's origin, so in
    # S and FN rows its box moves to the right edge of the old one. The listed box and the cell's box in the DEF
    # must hold one another: equal in the recovered DEF, the old one the larger in release 1.3's. A removed cell
    # that is still placed means that the DEF is not the recovered one; it is drawn and reported.
    removed = [change for change in changes if change["action"] == "removed"]
    resized = [change for change in changes if change["action"] == "resized"]
    still_placed = [change["name"] for change in removed if plain(change["name"]) in placements]
    other_master = 0
    for change in resized:
        placement = placements.get(plain(change["name"]))
        if placement is None:
            fail(f"{change['where']}: resized cell {change['name']} is not in {arguments.def_path}")
        master, x, y = placement
        width, height = (round(value * units) for value in sizes[master])
        placed_box = db.Box(x, y, x + width, y + height)
        listed = db.Box(*(round(value * units) for value in change["box"]))
        if not (listed.inside(placed_box.enlarged(1, 1)) or placed_box.inside(listed.enlarged(1, 1))):
            fail(f"{change['where']}: resized cell {change['name']} is listed at {um(listed, units)}, "
                 f"but {arguments.def_path} has it at {um(placed_box, units)}")
        if master != change["after"]:
            other_master += 1

    # DIE AND PARTITION OUTLINES
    die = level["die"].to_dtype(dbu)
    margin = die.width() * 0.01
    area = die.enlarged(margin, margin)
    canvas.pixel = area.width() / arguments.width
    canvas.dbox("die", die)
    for box in partitions:
        canvas.dbox("partition", box.to_dtype(dbu))

    # CHANGED CELLS
    for change in resized + removed:
        size_px = REMOVED_PX if change["action"] == "removed" else RESIZED_PX
        canvas.mark(change["action"], db.DBox(*change["box"]), size_px)

    # TITLE AND LEGEND
    title_px = max(16, arguments.width // 80)
    label_px = max(13, arguments.width // 110)
    note = f", {arguments.note}" if arguments.note else ""
    title = f"{level['design']}{note}: cells removed and resized by area and power recovery"
    title_px = min(title_px, title_px * (area.width() - 2 * margin) / canvas.text_width(title, title_px))
    top = area.top + title_px * 2.4 * canvas.pixel
    canvas.text(title, area.left + margin, area.top + title_px * 1.2 * canvas.pixel, title_px)
    area = db.DBox(area.left, area.bottom, area.right, top)

    removed_area = sum(area_of(change["before"], sizes) for change in removed)
    resized_area = sum(area_of(change["before"], sizes) - area_of(change["after"], sizes) for change in resized)
    entries = [
        ("removed", f"removed {len(removed):,} (area -{removed_area:.2f} um2)"),
        ("resized", f"resized {len(resized):,} (area -{resized_area:.2f} um2)"),
        ("logic", f"other logic {counts['logic'] - len(resized) - len(still_placed):,}"),
        ("physical", f"fill, taps and decap {counts['physical']:,}"),
    ]
    if counts["macro"]:
        entries.append(("macro", f"SRAM macros {counts['macro']}"))
    if partitions:
        entries.append(("partition", f"{partition['design']} outline, changes in its own picture"))
    area = flavours.draw_legend(canvas, entries, area, label_px)
    height = canvas.save(arguments.out, area, arguments.width)

    print(f"{level['design']}: {len(removed):,} removed ({removed_area:.2f} um2), {len(resized):,} resized "
          f"({resized_area:.2f} um2 less), {counts['logic']:,} logic cells in the DEF")
    if other_master:
        print(f"  {other_master:,} resized cells carry another master in the DEF than the one listed")
    if still_placed:
        print(f"  warning: {len(still_placed):,} removed cells are still placed in the DEF "
              f"(first {still_placed[0]})", file=sys.stderr)
    print(f"wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
