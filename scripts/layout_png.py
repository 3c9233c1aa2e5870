# ============================================================================
# layout_png.py
# Layout picture with the cells coloured by unit
# ============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay
import odb

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNITS = [
    ("align",  "alignment, line buffers", 0x1f77b4),
    ("layer1", "layer 1",                 0x2ca02c),
    ("fusion", "fusion",                  0xd62728),
    ("output", "output layer",            0x9467bd),
    ("zone",   "zone control, shadows",   0xff7f0e),
    ("apb",    "APB, registers",          0x8c564b),
    ("clock",  "clock tree",              0x17becf),
    ("hold",   "hold buffers",            0xbcbd22),
    ("other",  "resets, valid, scan",     0x7f7f7f),
]

# Register and macro names left by the flat synthesis, with the unit and the
# part of it that each belongs to. The first match wins.
NAME_RULES = [
    (r"(clkbuf|clkload|delaybuf)|.*\.u_icg$",              "clock",  "clock tree"),
    (r"hold\d",                                            "hold",   "hold buffers"),
    (r"g_reader\[\d\]\.u_conv\.[ws]1_shadow|b1_shadow\[",  "zone",   "layer 1 shadows"),
    (r"u_fusion\.w2_shadow|[bs]2_shadow\[",                "zone",   "fusion shadows"),
    (r"u_output\.w3_shadow|[bs]3_shadow\[",                "zone",   "output shadows"),
    (r"u_zone_ctrl\.|copy_|load0|sector0|loaded|swapped|load_zone|swap_zone",
                                                           "zone",   "zone control"),
    (r"g_reader\[(\d)\]\.(u_align|cur_|prev_)",            "align",  "alignment, reader {}"),
    (r"g_reader\[(\d)\]\.u_conv\.",                        "layer1", "layer 1, reader {}"),
    (r"a1\[(\d+)\]",                                       "layer1", "layer 1, reader {}"),
    (r"u_fusion\.|h\[",                                    "fusion", "fusion"),
    (r"u_output\.|llr",                                    "output", "output layer"),
    (r"u_apb_bridge\.|u_reg_file\.|access|apb_|delay(_next)?\[",
                                                           "apb",    "APB, registers"),
    (r"u_rst_sync\.|u_prst_sync\.|valid\[",                "other",  "resets, valid, scan"),
]

# a1 is packed by reader, 32 bits each
A1_BITS_PER_READER = 32

# Pin groups named under the edges
SOUTH_GROUPS = [
    (r"smp_r0_",       "samples r0"),
    (r"smp_r1_",       "samples r1"),
    (r"smp_r2_",       "samples r2"),
    (r"llr_l",         "LLR"),
]
WEST_GROUPS = [
    (r"apb_",          "APB"),
    (r"sector|zone|scan|test|clk|rst|pclk|preset", "strobes, scan, clocks"),
]

# Picture size in pixels, lengths in microns
IMAGE_WIDTH  = 1000
IMAGE_HEIGHT = 520
LABEL_HEIGHT = 2.4
PIN_LENGTH   = 2.2


def part_by_name(name):
    for pattern, unit, part in NAME_RULES:
        match = re.match(pattern, name)
        if not match:
            continue
        if "{}" in part:
            index = int(match.group(1))
            if pattern.startswith("a1"):
                index //= A1_BITS_PER_READER
            part = part.format(index)
        return unit, part
    return None


def unit_of_part(part):
    for pattern, unit, name in NAME_RULES:
        if re.fullmatch(name.replace("{}", r"\d"), part):
            return unit
    return "other"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Data inputs only: a flop's scan and clock pins and a memory's clock would tie
# every register to the scan-enable and clock trees.
def is_data_input(iterm):
    if iterm.getIoType() != "INPUT" or iterm.getMTerm().getSigType() != "SIGNAL":
        return False
    net = iterm.getNet()
    if net is None or net.getSigType() != "SIGNAL":
        return False
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return iterm.getMTerm().getName() != "clk"
    if master.findMTerm("CLK") is not None:
        return iterm.getMTerm().getName() == "D"
    return True


def read_cells(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP"):
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = inst.getBBox()
        cells[inst.getName()] = {
            "inst":  inst,
            "name":  inst.getName().replace("\\", ""),
            "box":   (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
            "macro": master.isBlock(),
        }
    return cells


# Loads and drivers keep the database's order, so ties between parts break the
# same way on every run
def connect(cells):
    loads = defaultdict(dict)
    drivers = defaultdict(dict)
    for key, cell in cells.items():
        for iterm in cell["inst"].getITerms():
            if iterm.getIoType() != "OUTPUT":
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for sink in net.getITerms():
                if is_data_input(sink):
                    target = sink.getInst().getName()
                    if target in cells and target != key:
                        loads[key][target] = True
                        drivers[target][key] = True
    return loads, drivers


# Logic and repair buffers carry no unit in their names. Each takes the part
# that most of its loads belong to, from the registers backwards, so a stage's
# logic goes with the register that it feeds. Logic that feeds only ports
# takes the part of its drivers instead.
def assign_parts(cells, loads, drivers):
    part = {}
    for key, cell in cells.items():
        found = part_by_name(cell["name"])
        if found and found[0] != "hold":
            part[key] = found[1]

    open_cells = [key for key in cells if key not in part]
    waiting = {key: sum(1 for load in loads[key] if load not in part) for key in open_cells}
    ready = [key for key in open_cells if waiting[key] == 0]
    while ready:
        key = ready.pop()
        votes = Counter(part[load] for load in loads[key] if part.get(load))
        part[key] = votes.most_common(1)[0][0] if votes else None
        for driver in drivers[key]:
            if driver in waiting and part.get(driver) is None and driver != key:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)

    changed = True
    while changed:
        changed = False
        for key in open_cells:
            if part.get(key):
                continue
            votes = Counter(part[driver] for driver in drivers[key] if part.get(driver))
            if votes:
                part[key] = votes.most_common(1)[0][0]
                changed = True

    # The scan-enable tree feeds no data pin and is left here with the resets
    unassigned = [key for key in cells if not part.get(key)]
    for key in unassigned:
        part[key] = "resets, valid, scan"
    print("layout_png: %d cells with no unit by name or connection" % len(unassigned))
    return part


# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def report_groups(cells, group_of, dbu):
    groups = defaultdict(list)
    for key, cell in cells.items():
        if not cell["macro"]:
            groups[group_of[key]].append(cell["box"])
    print("%-24s %6s %8s %15s %31s %31s" % ("group", "cells", "um2", "centroid", "bounding box", "middle 90%"))
    for group in sorted(groups, key=lambda name: (unit_order(name), name)):
        boxes = groups[group]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / dbu ** 2
        xs = [(x0 + x1) / 2 / dbu for x0, y0, x1, y1 in boxes]
        ys = [(y0 + y1) / 2 / dbu for x0, y0, x1, y1 in boxes]
        print("%-24s %6d %8.1f %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f %7.1f" % (
            group, len(boxes), area, sum(xs) / len(xs), sum(ys) / len(ys),
            min(xs), min(ys), max(xs), max(ys),
            percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95)))


def unit_order(group):
    keys = [key for key, _, _ in UNITS]
    unit = group if group in keys else unit_of_part(group)
    return keys.index(unit)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def text(shapes, string, x, y, height, rotate=False, centre=True):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, 0.001, height / 0.7)
    box = region.bbox()
    shift = kdb.Trans(-box.center().x if centre else 0, -box.center().y)
    place = kdb.ICplxTrans(1.0, 90 if rotate else 0, False, int(x * 1000), int(y * 1000))
    shapes.insert(region.transformed(shift).transformed(place))
    return box.width() / 1000.0


def micron_box(x0, y0, x1, y1):
    return kdb.DBox(x0, y0, x1, y1).to_itype(0.001)


def draw(block, cells, display, part, png_file):
    dbu = block.getDbUnitsPerMicron()
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")

    def layer(number):
        return top.shapes(layout.layer(number, 0))

    def scaled(box):
        return kdb.Box(*[value * 1000 // dbu for value in box])

    unit_layer = {key: index + 1 for index, (key, _, _) in enumerate(UNITS)}
    macro_fill, macro_frame, die_frame, core_frame, pin_layer, label_layer, tag_layer = 20, 21, 22, 23, 24, 25, 26
    labels = layer(label_layer)
    pins = layer(pin_layer)

    # Cells by unit
    for key, cell in cells.items():
        if not cell["macro"]:
            layer(unit_layer[display[key]]).insert(scaled(cell["box"]))

    # Each reader's layer 1 tagged at its centroid, since the readers share a colour
    for reader in range(3):
        boxes = [cell["box"] for key, cell in cells.items() if part[key] == "layer 1, reader %d" % reader]
        if not boxes:
            continue
        x = sum(x0 + x1 for x0, _, x1, _ in boxes) / 2 / len(boxes) / dbu
        y = sum(y0 + y1 for _, y0, _, y1 in boxes) / 2 / len(boxes) / dbu
        layer(tag_layer).insert(micron_box(x - 3.2, y - 2.2, x + 3.2, y + 2.2))
        text(labels, "r%d" % reader, x, y, LABEL_HEIGHT)

    # Die and core
    die = block.getDieArea()
    core = block.getCoreArea()
    layer(die_frame).insert(scaled((die.xMin(), die.yMin(), die.xMax(), die.yMax())))
    layer(core_frame).insert(scaled((core.xMin(), core.yMin(), core.xMax(), core.yMax())))
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu

    # Macros with short names
    for key, cell in cells.items():
        if not cell["macro"]:
            continue
        box = scaled(cell["box"])
        layer(macro_fill).insert(box)
        layer(macro_frame).insert(box)
        index = re.search(r"\[(\d)\]", cell["name"]).group(1)
        x, y = box.center().x / 1000, box.center().y / 1000
        if box.width() < box.height() / 2:
            text(labels, "line buffer " + index, x, y, LABEL_HEIGHT, rotate=True)
        else:
            text(labels, "zone memory " + index, x, y, LABEL_HEIGHT)

    # Pins on the south and west edges, and the names of their groups
    south = defaultdict(list)
    west = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        x, y = box.xCenter() / dbu, box.yCenter() / dbu
        name = bterm.getName()
        if box.yMin() == die.yMin():
            pins.insert(micron_box(x - 0.15, -PIN_LENGTH, x + 0.15, 0))
            south[pin_group(SOUTH_GROUPS, name)].append(x)
        elif box.xMin() == die.xMin():
            pins.insert(micron_box(-PIN_LENGTH, y - 0.15, 0, y + 0.15))
            west[pin_group(WEST_GROUPS, name)].append(y)
    for group, positions in south.items():
        if group:
            text(labels, group, (min(positions) + max(positions)) / 2, -PIN_LENGTH - 3.0, LABEL_HEIGHT)
    for group, positions in west.items():
        if group:
            text(labels, group, -PIN_LENGTH - 3.0, (min(positions) + max(positions)) / 2, LABEL_HEIGHT, rotate=True)

    # Legend in two rows under the pins
    entries = [(unit_layer[key], legend) for key, legend, _ in UNITS]
    entries += [((macro_fill, macro_frame), "SRAM macro"), (core_frame, "core")]
    rows = [entries[:6], entries[6:]]
    for row, row_entries in enumerate(rows):
        x = 0.0
        y = -PIN_LENGTH - 9.0 - 6.0 * row
        for layers, legend in row_entries:
            for number in layers if isinstance(layers, tuple) else (layers,):
                layer(number).insert(micron_box(x, y - 1.6, x + 3.2, y + 1.6))
            x += 4.6 + text(labels, legend, x + 4.6, y, LABEL_HEIGHT, centre=False) + 6.0

    # Styles, bottom first: the view paints the last entry on top
    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def style(number, colour, dither, width=1):
        node = klay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    style(macro_fill, 0xe4e4e4, 0)
    for key, _, colour in UNITS:
        style(unit_layer[key], colour, 0)
    style(core_frame, 0x909090, 1)
    style(die_frame, 0x000000, 1, 2)
    style(macro_frame, 0x404040, 1, 2)
    style(pin_layer, 0x202020, 0)
    style(tag_layer, 0xffffff, 0)
    style(label_layer, 0x202020, 0)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    # Die centred across the width, legend at the foot
    span = die_height + 1.5 + PIN_LENGTH + 20.0
    width = span * IMAGE_WIDTH / IMAGE_HEIGHT
    left = (die_width - width) / 2
    target = kdb.DBox(left, die_height + 1.5 - span, left + width, die_height + 1.5)
    view.save_image_with_options(png_file, IMAGE_WIDTH, IMAGE_HEIGHT, 0, 1, 0, target, False)


def pin_group(groups, name):
    for pattern, group in groups:
        if re.match(pattern, name):
            return group
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -no_init scripts/layout_png.py DATABASE.odb PICTURE.png")
    odb_file, png_file = sys.argv[1:3]
    if not os.path.isfile(odb_file):
        sys.exit("layout_png: no database " + odb_file)

    database = odb.read_db(odb.dbDatabase.create(), odb_file)
    if database is None or database.getChip() is None:
        sys.exit("layout_png: no design in " + odb_file)
    block = database.getChip().getBlock()

    cells = read_cells(block)
    macros = sum(1 for cell in cells.values() if cell["macro"])
    if macros != 6:
        sys.exit("layout_png: expected six macros, found %d" % macros)
    print("layout_png: %d cells and %d macros" % (len(cells) - macros, macros))
    loads, drivers = connect(cells)
    part = assign_parts(cells, loads, drivers)

    display = {}
    for key, cell in cells.items():
        found = part_by_name(cell["name"])
        display[key] = "hold" if found and found[0] == "hold" else unit_of_part(part[key])

    report_groups(cells, {key: ("hold buffers" if display[key] == "hold" else part[key]) for key in cells},
                  block.getDbUnitsPerMicron())
    draw(block, cells, display, part, png_file)
    print("layout_png: wrote " + png_file)


if __name__ == "__main__":
    main()
