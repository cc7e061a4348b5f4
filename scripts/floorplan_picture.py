import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


UNITS = [
    ("u_align", "aligner", 0x1f77b4),
    ("u_pass", "pass stores", 0xff7f0e),
    ("u_fuse", "fusion", 0xd62728),
    ("u_bank", "decode banks", 0x9467bd),
    ("u_c1", "C1 decoder", 0x2ca02c),
    ("u_c2", "C2 decoder", 0x17becf),
    ("u_iter", "iteration control", 0xe377c2),
    ("u_out", "output stage", 0x8c564b),
    ("u_regs", "register file", 0xbcbd22),
    ("other", "other", 0x000000),
]

PIN_GROUPS = [
    ("rc", "rc_*", ("rc_",), 0x0b5394),
    ("cd", "cd_*", ("cd_",), 0x7f3f00),
    ("reg", "reg_*", ("reg_",), 0x6b6b00),
    ("clock", "clocks", ("clk_",), 0x000000),
    ("reset", "resets", ("rst_",), 0xcc0000),
    ("scan", "scan", ("scan_", "test_mode"), 0x008080),
    ("other", "other", ("",), 0x808080),
]

DENSITY_STEPS = [0.15, 0.3, 0.45, 0.6, 0.75]
DENSITY_COLORS = [0xededed, 0xdadada, 0xc6c6c6, 0xb1b1b1, 0x9a9a9a, 0x828282]

REGISTER_MASTER = re.compile(r"^sg13g2_(s?dfr|s?dfbb|dl[hl])")
FILLER_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
MACRO_ROLE = re.compile(r"^u_(pass|bank)(\d+)\.u_(sym|rel|map)\.")
SPARE_GROUP = re.compile(r"^spare_(\d+_\d+)_")
ROTATED = {"E", "W", "FE", "FW"}


class PictureError(Exception):
    pass


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                sizes[name] = [0.0, 0.0, "CORE"]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                sizes[name][0] = float(words[1])
                sizes[name][1] = float(words[3])
            elif name and words[0] == "CLASS" and len(words) > 1:
                sizes[name][2] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return float(words[at + 2]), float(words[at + 3]), words[at + 5]
    return None


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    statement = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section == "skip":
                if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                    section = None
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    statement = []
                elif words[0] in ("NETS", "SPECIALNETS"):
                    section = "skip"
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.extend(text.split())
            if not text.endswith(";"):
                continue
            if statement[0] == "-":
                where = placement(statement)
                name = statement[1].replace("\\", "")
                if section == "COMPONENTS":
                    components.append((name, statement[2], where))
                elif "POWER" not in statement and "GROUND" not in statement:
                    pins.append((name, where))
            statement = []
    if die is None:
        raise PictureError(f"{path} has no DIEAREA")
    return units, die, components, pins


# GEOMETRY
def cell_box(size, where, units):
    x, y, orient = where
    width, height = size[0], size[1]
    if orient in ROTATED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def unit_of(name):
    top = name.split(".", 1)[0] if "." in name else ""
    for key, _, _ in UNITS:
        if top == key or (key in ("u_pass", "u_bank") and re.fullmatch(key + r"\d+", top)):
            return key
    return "other"


def pin_group(name):
    for key, _, prefixes, _ in PIN_GROUPS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return key
    return "other"


def density_grid(boxes, die, step):
    columns = int((die[2] - die[0]) / step) + 1
    rows = int((die[3] - die[1]) / step) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for left, bottom, right, top in boxes:
        for row in range(int((bottom - die[1]) / step), int((top - die[1]) / step) + 1):
            low = max(bottom, die[1] + row * step)
            high = min(top, die[1] + (row + 1) * step)
            if high <= low or row >= rows:
                continue
            for column in range(int((left - die[0]) / step), int((right - die[0]) / step) + 1):
                start = max(left, die[0] + column * step)
                end = min(right, die[0] + (column + 1) * step)
                if end > start and column < columns:
                    area[row][column] += (end - start) * (high - low)
    return area, rows, columns


def channels(macros):
    by_role = dict(macros)
    found = []

    def span(below, above):
        lower = [by_role[role] for role in below if role in by_role]
        upper = [by_role[role] for role in above if role in by_role]
        if not lower or not upper:
            return None
        left = min(box[0] for box in lower + upper)
        right = max(box[2] for box in lower + upper)
        return (left, max(box[3] for box in lower), right, min(box[1] for box in upper))

    for label, below, above in (
        ("CHANNEL A", ("P0 sym", "P0 rel"), ("P1 sym", "P1 rel")),
        ("CHANNEL B", ("P2 sym", "P2 rel"), ("P3 sym", "P3 rel")),
        ("CHANNEL E", ("D0 sym",), ("D1 sym",)),
    ):
        box = span(below, above)
        if box and box[3] > box[1]:
            found.append((label, box))

    passes = [box for role, box in macros if role.startswith("P")]
    banks = [box for role, box in macros if role.startswith("D")]
    if passes and banks:
        left = max(box[2] for box in passes)
        right = min(box[0] for box in banks)
        if right > left:
            bottom = min(box[1] for _, box in macros)
            top = max(box[3] for _, box in macros)
            found.append(("SPINE", (left, bottom, right, top)))
    return found


# DRAWING
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1, dashed=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width, dashed))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y, height, align="left", vertical=False, plate=None):
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        region.transform(db.IMatrix2d(0.8, 0, 0, 1))
        bounds = region.bbox()
        shift_x = {"left": 0, "center": -bounds.width() // 2, "right": -bounds.width()}[align]
        region.move(shift_x, -bounds.height() // 2)
        if vertical:
            region.transform(db.Trans(1, False, 0, 0))
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        if plate is not None:
            margin = int(height * 0.3 / self.layout.dbu)
            self.top.shapes(plate).insert(region.bbox().enlarged(margin, margin))
        self.top.shapes(layer).insert(region)

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line_width, dashed in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            if dashed:
                node.line_style = 2
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def text_width(string, height):
    return len(string) * height * 0.6 / 0.7 * 0.8


def tint(color, amount):
    channels_rgb = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(value + (255 - value) * amount) for value in channels_rgb]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int)
    options = parser.parse_args()

    sizes = read_lef_sizes(options.lef)
    units, die, components, pins = read_def(options.def_file)

    # CELLS
    macros = []
    cell_boxes = []
    registers = []
    spares = {}
    for name, master, where in components:
        if master not in sizes:
            raise PictureError(f"{name}: master {master} is in none of the LEFs")
        if where is None:
            raise PictureError(f"{name} is not placed")
        box = cell_box(sizes[master], where, units)
        if sizes[master][2] == "BLOCK":
            match = MACRO_ROLE.match(name)
            if match:
                kind, number, port = match.groups()
                role = ("P" if kind == "pass" else "D") + number + " " + port
            else:
                role = name.split(".", 1)[0]
            macros.append((role, box))
        elif not FILLER_MASTER.match(master):
            cell_boxes.append(box)
            spare = SPARE_GROUP.match(name)
            if spare:
                spares.setdefault(spare.group(1), []).append(box)
            elif REGISTER_MASTER.match(master):
                registers.append((unit_of(name), box))
    if not macros:
        raise PictureError(f"{options.def_file} holds no macro")

    picture = Picture()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # DENSITY
    density_layers = [picture.layer(color) for color in DENSITY_COLORS]
    area, rows, columns = density_grid(cell_boxes, die, options.bin)
    for row in range(rows):
        for column in range(columns):
            if area[row][column] <= 0:
                continue
            left = die[0] + column * options.bin
            bottom = die[1] + row * options.bin
            right = min(left + options.bin, die[2])
            top = min(bottom + options.bin, die[3])
            fraction = area[row][column] / ((right - left) * (top - bottom))
            level = sum(fraction > step for step in DENSITY_STEPS)
            picture.box(density_layers[level], left, bottom, right, top)

    # REGISTERS
    unit_layers = {key: picture.layer(color) for key, _, color in UNITS}
    dot = 2.5
    for key, (left, bottom, right, top) in registers:
        x = (left + right) / 2
        y = (bottom + top) / 2
        picture.box(unit_layers[key], x - dot, y - dot, x + dot, y + dot)

    # SPARES
    # Each group is drawn as a frame around its cells, widened to stay visible.
    spare_layer = picture.layer(0xffffff, 0xc00000, width=3)
    frame = 14.0
    for boxes in spares.values():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        picture.box(spare_layer, x - frame, y - frame, x + frame, y + frame)

    # MACROS
    macro_colors = {"P": 0xff7f0e, "D": 0x9467bd}
    macro_layers = {
        kind: picture.layer(tint(color, 0.8), color, width=2) for kind, color in macro_colors.items()
    }
    other_macro = picture.layer(0xeeeeee, 0x444444, width=2)

    # CHANNELS
    channel_layer = picture.layer(0x000080, hollow=True, width=2, dashed=True)
    for label, box in channels(macros):
        picture.box(channel_layer, *box)

    # PINS
    pin_layers = {key: picture.layer(color) for key, _, _, color in PIN_GROUPS}
    tick = 40.0
    half = 4.0
    found = {}
    for name, where in pins:
        if where is None:
            continue
        x = where[0] / units
        y = where[1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        group = pin_group(name)
        if edge == "west":
            picture.box(pin_layers[group], die[0] - tick, y - half, die[0], y + half)
        elif edge == "east":
            picture.box(pin_layers[group], die[2], y - half, die[2] + tick, y + half)
        elif edge == "south":
            picture.box(pin_layers[group], x - half, die[1] - tick, x + half, die[1])
        else:
            picture.box(pin_layers[group], x - half, die[3], x + half, die[3] + tick)
        found.setdefault((edge, group), []).append(x if edge in ("south", "north") else y)

    outline = picture.layer(0x000000, hollow=True, width=2)
    picture.box(outline, *die)

    # LABELS
    plate = picture.layer(0xffffff, 0xffffff)
    ink = picture.layer(0x000000)
    for role, box in macros:
        kind = role[0] if role[0] in macro_layers else None
        picture.box(macro_layers[kind] if kind else other_macro, *box)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        words = role.split()
        if len(words) == 2:
            full = {"sym": "SYMBOLS", "rel": "RELIABILITIES", "map": "MAP"}[words[1]]
            picture.text(ink, words[0], x, y + 30, 70, align="center")
            picture.text(ink, full, x, y - 45, 38, align="center")
        else:
            picture.text(ink, role.upper(), x, y, 44, align="center")

    for label, box in channels(macros):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        picture.text(ink, label, x, y, 48, align="center", vertical=label == "SPINE", plate=plate)

    # Pins of one group that lie far apart on an edge get a label each.
    label_height = 44
    names = {key: label for key, label, _, _ in PIN_GROUPS}
    clusters = []
    for (edge, group), positions in found.items():
        positions.sort()
        low = positions[0]
        for previous, position in zip(positions, positions[1:] + [None]):
            if position is None or position - previous > 100:
                clusters.append((edge, group, low, previous))
                low = position
    rows = {}
    for edge, group, low, high in sorted(clusters, key=lambda cluster: cluster[2]):
        middle = (low + high) / 2
        width = text_width(names[group], label_height)
        ends = rows.setdefault(edge, [])
        row = 0
        while row < len(ends) and ends[row] > middle - width / 2 - 20:
            row += 1
        if row == len(ends):
            ends.append(0)
        ends[row] = middle + width / 2
        offset = tick + 20 + label_height / 2 + row * (label_height + 16)
        layer = pin_layers[group]
        if edge == "west":
            picture.text(layer, names[group], die[0] - offset, middle, label_height, align="center", vertical=True)
        elif edge == "east":
            picture.text(layer, names[group], die[2] + offset, middle, label_height, align="center", vertical=True)
        elif edge == "south":
            picture.text(layer, names[group], middle, die[1] - offset, label_height, align="center")
        else:
            picture.text(layer, names[group], middle, die[3] + offset, label_height, align="center")

    # LEGEND
    column = die[2] + 200
    y = die[3] + 60
    text_size = 44
    picture.text(ink, "RFE FLOORPLAN", column, y, 60)
    y -= 70
    picture.text(ink, f"{die_width:.0f} X {die_height:.0f} UM", column, y, text_size * 0.8)
    y -= 100

    def heading(title):
        nonlocal y
        picture.text(ink, title, column, y, text_size)
        y -= 68

    def entry(layer, label, swatch=44):
        nonlocal y
        picture.box(layer, column, y - swatch / 2, column + swatch, y + swatch / 2)
        picture.text(ink, label, column + 80, y, text_size * 0.85)
        y -= 58

    heading("MACROS")
    entry(macro_layers["P"], "PASS STORE")
    entry(macro_layers["D"], "DECODE BANK")
    y -= 24
    heading("REGISTERS BY UNIT")
    counts = {}
    for key, _ in registers:
        counts[key] = counts.get(key, 0) + 1
    for key, label, _ in UNITS:
        if counts.get(key):
            entry(unit_layers[key], label.upper(), swatch=22)
    if spares:
        y -= 24
        heading("SPARES")
        entry(spare_layer, f"{len(spares)} GROUPS", swatch=28)
    y -= 24
    heading("CELL DENSITY")
    swatch = 90
    for level, layer in enumerate(density_layers):
        picture.box(layer, column + level * swatch, y - 22, column + (level + 1) * swatch, y + 22)
    picture.box(outline, column, y - 22, column + len(density_layers) * swatch, y + 22)
    for level, step in enumerate(DENSITY_STEPS):
        picture.text(ink, f"{int(step * 100)}", column + (level + 1) * swatch, y - 60, text_size * 0.7, align="center")
    picture.text(ink, f"% OF EACH {options.bin:g} UM BIN", column, y - 115, text_size * 0.7)
    y -= 180
    heading("PINS")
    used = {group for _, group in found}
    for key, label, _, _ in PIN_GROUPS:
        if key in used:
            entry(pin_layers[key], label.upper())
    y -= 24
    entry(channel_layer, "CHANNEL")

    bar = 500.0
    bar_y = y - 40
    picture.box(ink, column, bar_y - 5, column + bar, bar_y + 5)
    picture.box(ink, column, bar_y - 20, column + 5, bar_y + 20)
    picture.box(ink, column + bar - 5, bar_y - 20, column + bar, bar_y + 20)
    picture.text(ink, f"{bar:g} UM", column + bar / 2, bar_y - 50, text_size * 0.85, align="center")

    # IMAGE
    left = die[0] - 190
    bottom = min(die[1] - 140 - max(len(ends) for ends in rows.values()) * 60 if rows else die[1] - 140, bar_y - 90)
    right = column + 640
    top = die[3] + 140
    scale = (right - left) / options.width
    height = options.height or int(round((top - bottom) / scale))
    middle = (bottom + top) / 2
    window = db.DBox(left, middle - scale * height / 2, right, middle + scale * height / 2)
    picture.save(options.out, window, options.width, height)
    print(f"{options.out}: {options.width} x {height} pixels, {len(macros)} macros, {len(cell_boxes)} cells, "
          f"{len(registers)} registers, {len(pins)} pins, die {die_width:.2f} x {die_height:.2f} um")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"FAIL: malformed LEF or DEF ({error})", file=sys.stderr)
        sys.exit(1)
