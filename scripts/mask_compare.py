import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

# ARGUMENTS
# KLayout passes -rd NAME=VALUE as globals. A plain Python run takes the same
# NAME=VALUE words on its command line.
arguments = dict(word.split("=", 1) for word in sys.argv[1:] if "=" in word)
for name in ("old", "new", "report", "top", "layers"):
    if name in globals():
        arguments[name] = globals()[name]

old_path = arguments.get("old", "")
new_path = arguments.get("new", "")
report_path = arguments.get("report", "")
top_name = arguments.get("top", "rfe")
layers_path = arguments.get("layers") or os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

lines = []

def say(text=""):
    print(text)
    lines.append(text)

def write_report():
    if report_path:
        with open(report_path, "w") as out:
            out.write("\n".join(lines) + "\n")

def fail(text):
    say("MASK COMPARE FAIL: " + text)
    write_report()
    sys.exit(1)

if report_path and os.path.exists(report_path):
    os.remove(report_path)
if not old_path or not new_path:
    fail("give both layouts as old=FILE and new=FILE")

# LAYER NAMES
# The kit's SRAM cells draw their boundary on 235/4, which the layer list does
# not name. It is compared like a base layer, and any other unnamed layer stops
# the comparison.
UNLISTED = {(235, 4): "unlisted.boundary"}
METAL_OR_VIA = re.compile(r"^(Top)?(Metal|Via)\d+$")
METAL_PURPOSES = ("drawing", "pin", "label", "text")

try:
    tree = ElementTree.parse(layers_path)
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read the kit's layer list %s (%s)" % (layers_path, error))
layer_names = {}
for entry in tree.getroot().iter("properties"):
    name = (entry.findtext("name") or "").strip()
    match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
    if name and match:
        layer_names.setdefault((int(match.group(1)), int(match.group(2))), name)
if not layer_names:
    fail("no layer names in %s" % layers_path)

def layer_kind(name):
    base, _, purpose = name.partition(".")
    if METAL_OR_VIA.match(base) and purpose in METAL_PURPOSES:
        return "metal/via"
    return "base"

# SHAPES AND PLACEMENTS
# Shapes are compared as polygons, which KLayout keeps in a normal form, so a
# box, a path and a polygon of the same outline are one shape. Counts keep
# duplicates, and the order of shapes in the file plays no part.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return "text %s size %d" % (text, text.size)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    raise ValueError("unsupported shape %s" % shape)

def placement_key(instance):
    # The cell index leads the text and differs between files.
    return str(instance.cell_inst).split(" ", 1)[1]

class Side:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        if not os.path.isfile(path):
            fail("cannot read the %s layout %s (no such file)" % (label, path))
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail("cannot read the %s layout %s (%s)" % (label, path, str(error).splitlines()[0]))
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name not in tops:
            fail("the %s layout %s has no top cell %s (top cells: %s)"
                 % (label, path, top_name, ", ".join(tops) or "none"))
        if len(tops) > 1:
            fail("the %s layout %s has more than one top cell: %s" % (label, path, ", ".join(tops)))
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    # Every cell below the top gets a digest per layer of its own shapes and of
    # the placed digests of its children, so two cells match on a layer when
    # their whole subtree draws the same there, whatever the cells are named.
    def digest_cells(self):
        self.digests = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index == self.top.cell_index():
                continue
            cell = self.layout.cell(cell_index)
            placed = [(instance.cell_index, placement_key(instance)) for instance in cell.each_inst()]
            digests = {}
            for layer, index in self.layers.items():
                content = sorted(shape_key(shape) for shape in cell.shapes(index).each())
                content += sorted("cell %s %s" % (self.digests[child][layer], where)
                                  for child, where in placed if layer in self.digests[child])
                if content:
                    digests[layer] = hashlib.sha256("\n".join(content).encode()).hexdigest()
            self.digests[cell_index] = digests

    def read_top(self):
        self.shapes = {}
        for layer, index in self.layers.items():
            self.shapes[layer] = collections.Counter(shape_key(shape) for shape in self.top.shapes(index).each())
        self.placements = collections.defaultdict(collections.Counter)
        for instance in self.top.each_inst():
            self.placements[instance.cell_index][placement_key(instance)] += 1

    # Placements of cells that draw the same on a layer are pooled, so a pair
    # of identical cells under two names does not count as a change.
    def placements_on(self, layer):
        pools = collections.defaultdict(list)
        for cell_index in self.placements:
            digest = self.digests[cell_index].get(layer)
            if digest:
                pools[digest].append(cell_index)
        return pools

    def pooled(self, cell_indexes):
        if len(cell_indexes) == 1:
            return self.placements[cell_indexes[0]]
        total = collections.Counter()
        for cell_index in cell_indexes:
            total.update(self.placements[cell_index])
        return total

    def cell_name(self, cell_index):
        return self.layout.cell(cell_index).name

# READ BOTH LAYOUTS
start = time.time()
old = Side("old", old_path)
new = Side("new", new_path)
if old.layout.dbu != new.layout.dbu:
    fail("database units differ: %g um in %s, %g um in %s" % (old.layout.dbu, old_path, new.layout.dbu, new_path))
read_seconds = time.time() - start

all_layers = sorted(set(old.layers) | set(new.layers))
unnamed = ["%d/%d" % layer for layer in all_layers if layer not in layer_names and layer not in UNLISTED]
if unnamed:
    fail("layers with no name in the kit's layer list %s: %s" % (layers_path, ", ".join(unnamed)))

try:
    for side in (old, new):
        side.digest_cells()
        side.read_top()
except ValueError as error:
    fail(str(error))

# COMPARE EACH LAYER
rows = []
examples = {}
for layer in all_layers:
    name = layer_names.get(layer) or UNLISTED[layer]
    old_shapes = old.shapes.get(layer, collections.Counter())
    new_shapes = new.shapes.get(layer, collections.Counter())
    removed_shapes = old_shapes - new_shapes
    added_shapes = new_shapes - old_shapes

    old_pools = old.placements_on(layer)
    new_pools = new.placements_on(layer)
    removed_placements = 0
    added_placements = 0
    changed_cells = set()
    for digest in set(old_pools) | set(new_pools):
        old_placed = old.pooled(old_pools.get(digest, []))
        new_placed = new.pooled(new_pools.get(digest, []))
        if old_placed == new_placed:
            continue
        removed_placements += sum((old_placed - new_placed).values())
        added_placements += sum((new_placed - old_placed).values())
        old_by_name = {old.cell_name(index): old.placements[index] for index in old_pools.get(digest, [])}
        new_by_name = {new.cell_name(index): new.placements[index] for index in new_pools.get(digest, [])}
        changed_cells.update(name for name in set(old_by_name) | set(new_by_name)
                             if old_by_name.get(name) != new_by_name.get(name))

    removed = sum(removed_shapes.values())
    added = sum(added_shapes.values())
    differs = bool(removed or added or removed_placements or added_placements)
    rows.append((name, "%d/%d" % layer, layer_kind(name), removed, added,
                 removed_placements, added_placements, differs))
    if differs:
        examples[name] = (sorted(removed_shapes)[:5], sorted(added_shapes)[:5], sorted(changed_cells))

# REPORT
say("Mask comparison of %s (old) and %s (new), top cell %s" % (old_path, new_path, top_name))
say("Layer names from %s" % layers_path)
say("Top cell shapes: %d old, %d new. Top cell placements: %d old, %d new."
    % (sum(sum(counter.values()) for counter in old.shapes.values()),
       sum(sum(counter.values()) for counter in new.shapes.values()),
       sum(sum(counter.values()) for counter in old.placements.values()),
       sum(sum(counter.values()) for counter in new.placements.values())))
say()
# Placements count the instances whose cell draws differently on the layer or
# that moved, were added or were removed.
header = ("Layer", "L/D", "Kind", "Shapes removed", "Shapes added", "Placements removed", "Placements added", "Differs")
widths = (max([len(row[0]) for row in rows] + [5]) + 2, 8, 11, 16, 14, 20, 18, 7)
say("".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
for row in rows:
    cells = row[:3] + tuple(str(value) for value in row[3:7]) + ("yes" if row[7] else "no",)
    say("".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())

if examples:
    say()
    say("Changes per differing layer (at most five shapes each way):")
    for name, (removed_shapes, added_shapes, changed_cells) in examples.items():
        say("  %s" % name)
        for shape in removed_shapes:
            say("    removed %s" % shape)
        for shape in added_shapes:
            say("    added   %s" % shape)
        if changed_cells:
            listed = ", ".join(changed_cells[:10])
            more = " and %d more" % (len(changed_cells) - 10) if len(changed_cells) > 10 else ""
            say("    placed cells changed: %s%s" % (listed, more))

# Cell names are only reported. The layers match cells by what they draw, so
# a cell that the reader renames (the $1 copies of the cells that both SRAMs
# share, for example) changes no layer.
old_names = {old.cell_name(index): digests for index, digests in old.digests.items()}
new_names = {new.cell_name(index): digests for index, digests in new.digests.items()}
only_old = sorted(set(old_names) - set(new_names))
only_new = sorted(set(new_names) - set(old_names))
redrawn = sorted(name for name in set(old_names) & set(new_names) if old_names[name] != new_names[name])
say()
say("Cells by name: %d only in old, %d only in new, %d drawn differently under the same name"
    % (len(only_old), len(only_new), len(redrawn)))
for label, names in (("only in old", only_old), ("only in new", only_new), ("drawn differently", redrawn)):
    if names:
        more = " and %d more" % (len(names) - 10) if len(names) > 10 else ""
        say("  %s: %s%s" % (label, ", ".join(names[:10]), more))

say()
say("Run time %.1f s (reading %.1f s)" % (time.time() - start, read_seconds))
differing = [row for row in rows if row[7]]
base_differing = ["%s %s" % (row[0], row[1]) for row in differing if row[2] == "base"]
if base_differing:
    say("MASK COMPARE FAIL: base layers differ: " + ", ".join(base_differing))
    write_report()
    sys.exit(1)
say("MASK COMPARE PASS: %d layers differ, all metal or via" % len(differing))
write_report()
