#!/usr/bin/env python3
# Layout and floorplan pictures

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 1000

# Macro functions by instance name, with label variants from long to short
FUNCTIONS = [
    ("data", "staging data rows", re.compile(r"g_staging\[(\d+)\].*g_row\[(\d+)\].*g_half\[(\d+)\]"),
     [["staging {0}", "data row {1}", "half {2}"], ["row {1} half {2}"]]),
    ("check", "staging check bits", re.compile(r"g_staging\[(\d+)\].*u_check\b"),
     [["staging {0}", "check bits"], ["check", "bits {0}"], ["check {0}"]]),
    ("context", "window contexts", re.compile(r"g_context\[(\d+)\]"),
     [["window", "context {0}"], ["context {0}"]]),
    ("bank", "credit banks", re.compile(r"\bbanks\[(\d+)\]"),
     [["credit", "bank {0}"], ["bank {0}"]]),
]

# South pin groups by port-name prefix, and the north pins by name
PIN_GROUPS = [
    ("ing0_", "ingress 0"), ("ing1_", "ingress 1"), ("push0_", "push 0"), ("push1_", "push 1"),
    ("rsp", "responses"), ("crd", "returns"),
]
NORTH_NAMES = {"clk": "clock", "rst_n": "reset", "scan_en": "scan enable"}
SCAN_PIN = re.compile(r"scan_(?:in|out)\[(\d+)\]$")

# Frame and fill colours
COLOURS = {
    "data": (0x2f5fb3, 0xd4e0f5),
    "check": (0x7b3fb5, 0xe6d9f4),
    "context": (0x23834a, 0xd2eedc),
    "bank": (0xc0661a, 0xfadfc2),
}
GROUP_COLOURS = {"ingress": 0x107a7a, "push": 0x8c5a0a, "responses": 0xb0307a, "returns": 0x4f7a12}
DENSITY_COLOURS = [0xe8e8e8, 0xcfcfcf, 0xb0b0b0, 0x8c8c8c]
DENSITY_STEPS = [0.25, 0.50, 0.75]
TEXT = 0x1a1a1a
MARK = 0xff1010
MARK_RADIUS = 2.5
MARK_RING = 0.6

# Font units (glyph 0.7 high, characters 0.6 and lines 1.1 apart), then sizes in um
GLYPH = 0.7
PITCH = 0.6
LINE = 1.1
LABEL_GLYPH = 3.2
SMALL_GLYPH = 2.8
WIDTH_PX = 1000
OVERSAMPLING = 3
SIZE_LIMIT = 300 * 1024
DENSITY_BIN = 2.16


def say(message):
    print(f"pictures: {message}", flush=True)


def fail(message):
    print(f"pictures: FAIL {message}", flush=True)
    sys.exit(1)


def um(value):
    return round(value * DBU)


# LEF and DEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0
        self.height = 0
        self.pin_x = []


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin_use = None
        pin_rects = []
        in_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                elif key == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    size = (um(float(words[1])), um(float(words[3])))
                    if master is not None:
                        master.width, master.height = size
                    elif site is not None:
                        sites[site] = size
                elif master is None:
                    if key == "END" and len(words) > 1 and words[1] == site:
                        site = None
                elif key == "CLASS":
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif not master.kind.startswith("BLOCK"):
                    if key == "END" and len(words) > 1 and words[1] == master.name:
                        master = None
                elif key == "PIN":
                    in_pin, pin_use, pin_rects = True, "SIGNAL", []
                elif in_pin and key == "USE":
                    pin_use = words[1]
                elif in_pin and key == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    pin_rects.append((numbers[0] + numbers[2]) / 2)
                elif key == "END":
                    name = words[1] if len(words) > 1 else ""
                    if in_pin and name and name != master.name:
                        in_pin = False
                        if pin_use == "SIGNAL":
                            master.pin_x += [um(x) for x in pin_rects]
                    elif name == master.name:
                        master = None
    return masters, sites


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.blockages = []


def statements(handle, end):
    words = []
    for line in handle:
        if line.startswith(end):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def point_after(words, keys):
    for index, word in enumerate(words):
        if word in keys:
            return int(words[index + 2]), int(words[index + 3]), words[index + 5], word
    return None


def read_def(path, sites):
    design = Design(path)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS" and int(words[3]) != DBU:
                fail(f"{path} has {words[3]} units a micron, the pictures take {DBU}")
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                site_width, site_height = sites.get(words[2], (0, 0))
                if not site_height:
                    fail(f"site {words[2]} of the rows is in no LEF")
                design.rows.append(db.Box(x, y, x + max(count_x - 1, 0) * step_x + site_width,
                                          y + max(count_y - 1, 0) * step_y + site_height))
            elif key == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    placed = point_after(statement, ("PLACED", "FIXED", "COVER"))
                    if placed:
                        design.components.append((statement[1].replace("\\", ""), statement[2]) + placed[:3])
            elif key == "PINS":
                for statement in statements(handle, "END PINS"):
                    placed = point_after(statement, ("PLACED", "FIXED", "COVER"))
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    if placed and "SPECIAL" not in statement and use not in ("POWER", "GROUND"):
                        design.pins[statement[1].replace("\\", "")] = placed[:2]
            elif key == "BLOCKAGES":
                for statement in statements(handle, "END BLOCKAGES"):
                    if statement[1] == "PLACEMENT" and "RECT" in statement \
                            and "+ SOFT" not in " ".join(statement) and "PARTIAL" not in statement:
                        numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
                        design.blockages.append(db.Box(*numbers[:4]))
    return design


# Macros, keep-outs, channels and cell density

def placed_box(master, x, y, orientation):
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_side(master, orientation):
    if not master.pin_x or orientation in ("E", "W", "FE", "FW"):
        return None
    west = sum(master.pin_x) / len(master.pin_x) < master.width / 2
    if orientation in ("S", "FN"):
        west = not west
    return "west" if west else "east"


class Macro:
    def __init__(self, name, master, box, side, function, numbers):
        self.name = name
        self.master = master
        self.box = box
        self.side = side
        self.function = function
        self.numbers = numbers
        self.halo = None


def find_macros(design, masters):
    macros = []
    for name, master_name, x, y, orientation in design.components:
        master = masters.get(master_name)
        if master is None:
            fail(f"master {master_name} of {name} is in no LEF")
        if not master.kind.startswith("BLOCK"):
            continue
        for function, _, pattern, _ in FUNCTIONS:
            match = pattern.search(name)
            if match:
                break
        else:
            fail(f"macro {name} ({master_name}) matches no function")
        macros.append(Macro(name, master, placed_box(master, x, y, orientation),
                            pin_side(master, orientation), function, match.groups()))
    return sorted(macros, key=lambda macro: (macro.box.left, macro.box.bottom))


def attach_halos(macros, blockages):
    for macro in macros:
        around = [box for box in blockages if box.contains(macro.box.p1) and box.contains(macro.box.p2)
                  and box != macro.box]
        if around:
            macro.halo = min(around, key=lambda box: box.area())


# A channel is a gap between two macros whose pins face each other, longer
# than it is wide and with no other macro in it
def channels_between(macros, merge_gap):
    found = []
    for left in macros:
        for right in macros:
            if left.side != "east" or right.side != "west" or right.box.left <= left.box.right:
                continue
            bottom = max(left.box.bottom, right.box.bottom)
            top = min(left.box.top, right.box.top)
            if top <= bottom:
                continue
            gap = db.Box(left.box.right, bottom, right.box.left, top)
            if gap.width() >= gap.height():
                continue
            if any(other.box.overlaps(gap) for other in macros if other not in (left, right)):
                continue
            found.append(gap)

    # Merge the gaps of stacked pairs into one channel
    merged = []
    for gap in sorted(found, key=lambda box: (box.left, box.bottom)):
        last = merged[-1] if merged else None
        if last and last.left == gap.left and last.right == gap.right and gap.bottom - last.top <= merge_gap:
            merged[-1] = last + gap
        else:
            merged.append(gap)
    return merged


def cell_density(design, masters, bin_size):
    columns = design.die.width() // bin_size + 1
    rows = design.die.height() // bin_size + 1
    area = [[0] * columns for _ in range(rows)]
    cells = 0
    others = 0
    for name, master_name, x, y, orientation in design.components:
        master = masters[master_name]
        if not master.kind.startswith("CORE"):
            continue
        if "SPACER" in master.kind or "WELLTAP" in master.kind:
            others += 1
            continue
        cells += 1
        box = placed_box(master, x, y, orientation)
        for row in range(box.bottom // bin_size, (box.top - 1) // bin_size + 1):
            low, high = max(box.bottom, row * bin_size), min(box.top, (row + 1) * bin_size)
            for column in range(box.left // bin_size, (box.right - 1) // bin_size + 1):
                left, right = max(box.left, column * bin_size), min(box.right, (column + 1) * bin_size)
                area[row][column] += (right - left) * (high - low)
    return area, cells, others


# Pictures

class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / DBU
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.layers = {}
        self.font = db.TextGenerator.default_generator()

    # Layers are drawn in the order they are declared, the last on top
    def style(self, name, frame, fill=None, dither=0, width=1, line_style=0):
        index = self.layout.layer(db.LayerInfo(name))
        self.layers[name] = index
        self.styles.append((index, frame, frame if fill is None else fill, dither, width, line_style))

    def add(self, name, shape):
        self.top.shapes(self.layers[name]).insert(shape)

    def line(self, name, x1, y1, x2, y2, width):
        self.add(name, db.Path([db.Point(x1, y1), db.Point(x2, y2)], width).polygon())

    # Align on x by the left end, centre or right end. Rotated text is centred on x, y.
    def text(self, name, words, x, y, glyph, align="left", rotate=False):
        magnification = glyph / GLYPH
        region = self.font.text(words.upper(), 1.0 / DBU, magnification)
        box = region.bbox()
        width, height = box.width(), box.height()
        left = {"left": x, "centre": x - width // 2, "right": x - width}[align]
        if rotate:
            moved = region.transformed(db.Trans(db.Trans.R90, db.Vector(x + height // 2 + box.bottom,
                                                                          y - width // 2 - box.left)))
        else:
            moved = region.transformed(db.Trans(db.Vector(left - box.left, y - box.bottom)))
        self.add(name, moved)

    def render(self, path, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, frame_colour, fill, dither, width, line_style in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.frame_color = frame_colour
            properties.fill_color = fill
            properties.dither_pattern = dither
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        box = db.DBox(frame.left / DBU, frame.bottom / DBU, frame.right / DBU, frame.top / DBU)
        height = round(WIDTH_PX * box.height() / box.width())
        view.save_image_with_options(path, WIDTH_PX, height, 0, OVERSAMPLING, 1.0 / OVERSAMPLING, box, False)
        size = os.path.getsize(path)
        say(f"wrote {path} ({WIDTH_PX} x {height} px, {size // 1024} KB)")
        if size > SIZE_LIMIT:
            fail(f"{path} is over {SIZE_LIMIT // 1024} KB")


def text_width(words, glyph):
    return um((len(words) * PITCH - (PITCH - 0.5)) * glyph / GLYPH)


# Largest label that fits a box, across its variants and both directions
def fit_label(variants, box, pad, glyph_max):
    good = 0.85 * glyph_max
    best = None
    for lines in variants:
        longest = max(len(line) for line in lines)
        along = (longest * PITCH - 0.1) / GLYPH
        across = (GLYPH + (len(lines) - 1) * LINE) / GLYPH
        for rotate in (False, True):
            room_along, room_across = box.width() - 2 * pad, box.height() - 2 * pad
            if rotate:
                room_along, room_across = room_across, room_along
            glyph = min(glyph_max, room_along / DBU / along, room_across / DBU / across)
            if glyph >= good:
                return lines, rotate, glyph
            if best is None or glyph > best[2]:
                best = (lines, rotate, glyph)
    return best


def draw_label(canvas, name, lines, rotate, glyph, box):
    step = um(glyph * LINE / GLYPH)
    centre = box.center()
    offset = (len(lines) - 1) * step // 2
    for number, line in enumerate(lines):
        if rotate:
            canvas.text(name, line, centre.x - offset + number * step, centre.y, glyph, rotate=True)
        else:
            canvas.text(name, line, centre.x, centre.y + offset - number * step - um(glyph) // 2, glyph,
                        align="centre")


def macro_label(canvas, macro, glyph_max):
    variants = next(entry[3] for entry in FUNCTIONS if entry[0] == macro.function)
    variants = [[line.format(*macro.numbers) for line in lines] for lines in variants]
    lines, rotate, glyph = fit_label(variants, macro.box, um(1.0), glyph_max)
    draw_label(canvas, "text", lines, rotate, glyph, macro.box)


# Labels on rows beside an edge, each with a leader to its anchor, so that
# no label covers another label or another leader. The outermost go first and
# take the first row, centred where there is room.
def place_labels(canvas, items, edge, direction, glyph, limits, colour_of):
    row_pitch = um(glyph * 1.7)
    first_gap = um(glyph * 0.8)
    gap = um(2.0)
    clearance = um(0.7)
    placed = []
    leaders = []
    centre = (limits[0] + limits[1]) / 2
    farthest = edge
    for text, anchor, key in sorted(items, key=lambda item: -abs(item[1] - centre)):
        width = text_width(text, glyph)
        outward = ["right", "left"] if anchor < centre else ["left", "right"]
        spot = None
        for row in range(1, 7):
            for align in (["centre"] + outward if row == 1 else outward + ["centre"]):
                left = {"left": anchor, "centre": anchor - width // 2, "right": anchor - width}[align]
                left = max(limits[0], min(limits[1] - width, left))
                right = left + width
                if not left - clearance <= anchor <= right + clearance:
                    continue
                if any(r == row and left - gap < b and a < right + gap for r, a, b in placed):
                    continue
                if any(r < row and a - clearance < anchor < b + clearance for r, a, b in placed):
                    continue
                if any(row < r and left - clearance < x < right + clearance for r, x in leaders):
                    continue
                spot = (row, left, right)
                break
            if spot:
                break
        if spot is None:
            fail(f"no room for the label {text}")
        row, left, right = spot
        placed.append(spot)
        leaders.append((row, anchor))
        if direction > 0:
            base = edge + first_gap + (row - 1) * row_pitch
            end = base - um(0.5)
            farthest = max(farthest, base + um(glyph))
        else:
            base = edge - first_gap - (row - 1) * row_pitch - um(glyph)
            end = base + um(glyph) + um(0.5)
            farthest = min(farthest, base)
        canvas.text(colour_of(key), text, left, base, glyph)
        canvas.line(colour_of(key), anchor, edge, anchor, end, um(0.25))
    return farthest


def frame_and_header(canvas, design, header, top_room, bottom_room, glyph):
    die = design.die
    margin = um(4)
    frame = db.Box(die.left - margin, die.bottom - bottom_room, die.right + margin, die.top + top_room)
    canvas.text("text", header, die.left, frame.top - um(2.0) - um(glyph), glyph)
    return frame


def scale_bar(canvas, x, y, length_um, glyph):
    length = um(length_um)
    canvas.add("scale", db.Box(x, y, x + length, y + um(0.8)))
    for fraction in (0, 0.5, 1):
        tick = x + round(fraction * length)
        canvas.add("scale", db.Box(tick - um(0.3), y - um(1.2), tick + um(0.3), y + um(0.8)))
        number = f"{fraction * length_um:g}" + (" um" if fraction == 1 else "")
        if fraction == 1:
            canvas.text("text", number, tick - text_width(f"{length_um:g}", glyph) // 2, y - um(2.2) - um(glyph),
                        glyph)
        else:
            canvas.text("text", number, tick, y - um(2.2) - um(glyph), glyph, align="centre")


def legend(canvas, entries, x, y, glyph, outline=None):
    swatch = um(glyph * 1.6)
    for style, words in entries:
        canvas.add(style, db.Box(x, y, x + swatch, y + um(glyph)))
        if outline:
            canvas.add(outline, db.Box(x, y, x + swatch, y + um(glyph)))
        canvas.text("text", words, x + swatch + um(1.5), y, glyph)
        x += swatch + um(1.5) + text_width(words, glyph) + um(6)
    return x


def macro_styles(canvas):
    for function, (frame, fill) in COLOURS.items():
        canvas.style(function, frame, fill, width=2)


def draw_layout(design, macros, density, path, marked=None):
    canvas = Canvas()
    for level, colour in enumerate(DENSITY_COLOURS):
        canvas.style(f"density{level}", colour)
    canvas.style("swatch", 0x8c8c8c, dither=1)
    canvas.style("core", 0x888888, dither=1, line_style=2)
    canvas.style("die", 0x000000, dither=1, width=2)
    macro_styles(canvas)
    canvas.style("scale", 0x000000)
    canvas.style("text", TEXT)
    if marked:
        canvas.style("mark", MARK, width=2)

    # Shade the cell density in four steps, each bin averaged with its neighbours
    area, bin_size = density
    for row, values in enumerate(area):
        for column, value in enumerate(values):
            around = [area[r][c] for r in range(max(row - 1, 0), min(row + 2, len(area)))
                      for c in range(max(column - 1, 0), min(column + 2, len(values)))]
            share = sum(around) / len(around) / (bin_size * bin_size)
            if share <= 0.02:
                continue
            level = sum(share > step for step in DENSITY_STEPS)
            canvas.add(f"density{level}", db.Box(column * bin_size, row * bin_size,
                                                 (column + 1) * bin_size, (row + 1) * bin_size) & design.die)

    die = design.die
    canvas.add("die", die)
    canvas.add("core", core_of(design))
    for macro in macros:
        canvas.add(macro.function, macro.box)
        macro_label(canvas, macro, LABEL_GLYPH)

    # Fill each marked cell and ring it, so that a single cell shows at die scale
    if marked:
        for box in marked:
            canvas.add("mark", box)
            canvas.add("mark", ring(box.center(), um(MARK_RADIUS), um(MARK_RING)))

    # Add the header, legend and scale
    header = f"{design.name} routed layout, {os.path.basename(design.path)}: " \
             f"die {die.width() / DBU:g} x {die.height() / DBU:g} um"
    frame = frame_and_header(canvas, design, header, um(9), um(33 if marked else 25), LABEL_GLYPH)
    y = die.bottom - um(8)
    legend(canvas, [(function, title) for function, title, _, _ in FUNCTIONS], die.left, y, LABEL_GLYPH)
    if marked:
        swatch = um(LABEL_GLYPH * 1.6)
        canvas.add("mark", ring(db.Point(die.left + swatch // 2, y - um(16) + um(LABEL_GLYPH) // 2),
                                um(LABEL_GLYPH) * 3 // 4, um(MARK_RING)))
        canvas.text("text", f"spares used by the change ({len(marked)} cells)", die.left + swatch + um(1.5),
                    y - um(16), LABEL_GLYPH)
    y -= um(8)
    title = f"cell density over {3 * bin_size / DBU:g} um"
    legend(canvas, [(f"density{level}", words) for level, words in
                        enumerate(["0-25%", "25-50%", "50-75%", "75-100%"])],
               die.left + text_width(title, LABEL_GLYPH) + um(3), y, LABEL_GLYPH, outline="swatch")
    canvas.text("text", title, die.left, y, LABEL_GLYPH)
    scale_bar(canvas, die.right - um(50) - um(12), y + um(2.5), 50, SMALL_GLYPH)
    canvas.render(path, frame)


def ring(centre, radius, width):
    outer = db.Box(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
    inner = outer.enlarged(-width, -width)
    return db.Region(db.Polygon.ellipse(outer, 48)) - db.Region(db.Polygon.ellipse(inner, 48))


def core_of(design):
    if not design.rows:
        fail("the DEF has no rows, so no core")
    core = design.rows[0]
    for row in design.rows[1:]:
        core = core + row
    return core


def pin_groups(order, pins):
    groups = {}
    for name in order:
        for prefix, title in PIN_GROUPS:
            if name.startswith(prefix):
                break
        else:
            fail(f"south pin {name} belongs to no group")
        if name not in pins:
            fail(f"pin {name} of the pin order file is not in the layout")
        groups.setdefault(title, []).append(pins[name][0])
    return groups


def draw_floorplan(design, macros, channels, order, band, path):
    canvas = Canvas()
    canvas.style("band", 0xc9a400, 0xfff3c4, line_style=1)
    canvas.style("channel", 0x3b9bb0, 0xdcf1f5, dither=0, line_style=2)
    canvas.style("core", 0x888888, dither=1, line_style=2)
    canvas.style("die", 0x000000, dither=1, width=2)
    canvas.style("keepout", 0xb03a3a, dither=5)
    macro_styles(canvas)
    for group, colour in GROUP_COLOURS.items():
        canvas.style(group, colour)
    canvas.style("north", 0x333333)
    canvas.style("scan", 0x4a6fa5)
    canvas.style("scale", 0x000000)
    canvas.style("text", TEXT)

    die = design.die
    core = core_of(design)
    canvas.add("die", die)
    canvas.add("core", core)

    # Mark the pin band along the south edge
    band_box = db.Box(core.left, core.bottom, core.right, core.bottom + um(band))
    canvas.add("band", band_box)
    canvas.text("text", f"pin band {band:g} um", core.left + um(1.5), band_box.center().y - um(SMALL_GLYPH) // 2,
                SMALL_GLYPH)

    # Draw keep-outs, macros and channels
    for macro in macros:
        if macro.halo:
            canvas.add("keepout", db.Region(macro.halo) - db.Region(macro.box))
        canvas.add(macro.function, macro.box)
        macro_label(canvas, macro, LABEL_GLYPH)
    for channel in channels:
        canvas.add("channel", channel)
        width = f"{channel.width() / DBU:g} um"
        lines, rotate, glyph = fit_label([["channel", width], [f"channel {width}"]], channel, um(3.0), LABEL_GLYPH)
        draw_label(canvas, "text", lines, rotate, glyph, channel)

    # Draw the south pin groups as bars under the edge
    south = [pin for edge, pin in order if edge == "south"]
    groups = pin_groups(south, design.pins)
    items = []
    for title, xs in groups.items():
        key = title.split()[0]
        low, high = min(xs), max(xs)
        canvas.add(key, db.Box(low, die.bottom - um(2.2), high, die.bottom - um(0.6)))
        items.append((f"{title} ({len(xs)} pins)", (low + high) // 2, key))
    limits = (die.left, die.right)
    lowest = place_labels(canvas, items, die.bottom - um(2.2), -1, LABEL_GLYPH, limits, lambda key: key)

    # Draw the north pins as ticks, the scan pins named by chain
    north = [pin for edge, pin in order if edge == "north"]
    items = []
    chains = {}
    for name in north:
        if name not in design.pins:
            fail(f"pin {name} of the pin order file is not in the layout")
        x = design.pins[name][0]
        scan = SCAN_PIN.match(name)
        canvas.add("scan" if scan else "north", db.Box(x - um(0.2), die.top + um(0.6), x + um(0.2), die.top + um(2.6)))
        if scan:
            chains.setdefault(int(scan.group(1)), []).append(x)
        elif name in NORTH_NAMES:
            items.append((NORTH_NAMES[name], x, "north"))
        else:
            items.append((name, x, "north"))
    for chain, xs in chains.items():
        items.append((f"scan {chain}", sum(xs) // len(xs), "scan"))
    highest = place_labels(canvas, items, die.top + um(2.6), 1, SMALL_GLYPH, limits,
                           lambda key: "scan" if key == "scan" else "text")

    # Add the header, legend and scale
    halo_widths = sorted({(macro.halo.right - macro.box.right) / DBU for macro in macros if macro.halo})
    header = f"{design.name} floorplan, {os.path.basename(design.path)}: die {die.width() / DBU:g} x " \
             f"{die.height() / DBU:g} um, core {core.width() / DBU:g} x {core.height() / DBU:g} um"
    if halo_widths:
        header += ", keep-out " + " and ".join(f"{width:g}" for width in halo_widths) + " um"
    frame = frame_and_header(canvas, design, header, highest - die.top + um(11), die.bottom - lowest + um(20),
                             LABEL_GLYPH)
    y = lowest - um(8)
    legend(canvas, [(function, title) for function, title, _, _ in FUNCTIONS], die.left, y, LABEL_GLYPH)
    y -= um(7)
    legend(canvas, [("core", "core"), ("keepout", "keep-out"), ("channel", "channel"), ("band", "pin band"),
                    ("scan", "scan n: scan_in[n], scan_out[n]")], die.left, y, LABEL_GLYPH)
    scale_bar(canvas, die.right - um(50) - um(12), y + um(2.5), 50, SMALL_GLYPH)
    canvas.render(path, frame)


def read_order(path):
    order = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in ("south", "north", "east", "west"):
                fail(f"{path}: cannot read the line '{line.strip()}'")
            order.append((words[0], words[1]))
    if not order:
        fail(f"{path} names no pin")
    return order


# Instance names one per line, or the spare lines of the patch report
def read_marks(path):
    names = []
    report = []
    others = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare" and len(words) > 1:
                report.append(words[1])
            elif len(words) == 1:
                names.append(words[0])
            else:
                others.append(line.strip())
    if report:
        return report
    if others:
        fail(f"{path}: cannot read the line '{others[0]}'")
    if not names:
        fail(f"{path} names no instance")
    return names


def marked_boxes(design, masters, names):
    placed = {name: (master_name, x, y, orientation) for name, master_name, x, y, orientation in design.components}
    boxes = []
    for name in names:
        if name not in placed:
            fail(f"instance {name} to mark is not placed in the layout")
        master_name, x, y, orientation = placed[name]
        boxes.append(placed_box(masters[master_name], x, y, orientation))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Layout and floorplan pictures of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--band", type=float, required=True, help="south pin band height (um)")
    parser.add_argument("--out", required=True, help="folder for layout.png and floorplan.png")
    parser.add_argument("--mark", help="instances to highlight in the layout picture, or the patch report")
    arguments = parser.parse_args()

    # Check every input before the long reads
    for path in [arguments.def_path, arguments.pins] + arguments.lef + ([arguments.mark] if arguments.mark else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    say(f"reading {len(arguments.lef)} LEF files")
    masters, sites = read_lefs(arguments.lef)
    blocks = sorted(name for name, master in masters.items() if master.kind.startswith("BLOCK"))
    say(f"{len(masters)} masters, {len(blocks)} of them macros")

    say(f"reading {arguments.def_path}")
    design = read_def(arguments.def_path, sites)
    if design.die is None:
        fail(f"{arguments.def_path} has no die area")
    say(f"{design.name}: die {design.die.width() / DBU:g} x {design.die.height() / DBU:g} um, "
        f"{len(design.components)} placed components, {len(design.pins)} signal pins, "
        f"{len(design.blockages)} placement blockages")

    # Find the macros and their function
    macros = find_macros(design, masters)
    if not macros:
        fail(f"no macro in {arguments.def_path}")
    attach_halos(macros, design.blockages)
    for macro in macros:
        halo = "no keep-out" if macro.halo is None else \
            f"keep-out {(macro.box.left - macro.halo.left) / DBU:g} um"
        say(f"macro {macro.name} ({macro.master.name}) at {macro.box.left / DBU:g} {macro.box.bottom / DBU:g}, "
            f"{macro.function}, pins {macro.side}, {halo}")
    counts = {title: sum(macro.function == function for macro in macros) for function, title, _, _ in FUNCTIONS}
    say(f"{len(macros)} macros: " + ", ".join(f"{count} {title}" for title, count in counts.items()))

    core = core_of(design)
    lowest = min(macro.box.bottom for macro in macros)
    say(f"core {core.width() / DBU:g} x {core.height() / DBU:g} um, pin band {arguments.band:g} um, "
        f"lowest macro {(lowest - core.bottom) / DBU:g} um over the core edge")

    channels = channels_between(macros, um(5))
    for channel in channels:
        say(f"channel {channel.width() / DBU:g} um wide at {channel.left / DBU:g}, "
            f"{channel.bottom / DBU:g} to {channel.top / DBU:g}")

    bin_size = um(DENSITY_BIN)
    area, cells, others = cell_density(design, masters, bin_size)
    say(f"{cells} standard cells in {DENSITY_BIN:g} um bins ({others} fill and tap cells left out)")

    marked = None
    if arguments.mark:
        names = read_marks(arguments.mark)
        if len(set(names)) != len(names):
            fail(f"{arguments.mark} names an instance twice")
        marked = marked_boxes(design, masters, names)
        say(f"{len(marked)} instances to mark from {arguments.mark}")

    draw_layout(design, macros, (area, bin_size), os.path.join(arguments.out, "layout.png"), marked)
    order = read_order(arguments.pins)
    draw_floorplan(design, macros, channels, order, arguments.band, os.path.join(arguments.out, "floorplan.png"))
    say("done")


if __name__ == "__main__":
    main()
