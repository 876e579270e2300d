# Floorplan picture of a layout, drawn from the table that flow/picture.tcl writes

import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=560)
arguments = parser.parse_args()

UNITS = {
    "u_decoder": ("DECODER", "#a9cbe8"),
    "u_canceller": ("CANCELLER", "#f8c58c"),
    "u_axi_regs": ("AXI REGISTERS", "#d2bfe3"),
    "u_output": ("OUTPUT", "#b5dd9a"),
    "u_mapper": ("MAPPER", "#f4a9a8"),
    "u_arrival": ("ARRIVAL", "#f3e58a"),
    "u_tx_capture": ("TRANSMIT CAPTURE", "#93d3c8"),
    "u_redetect": ("RE-DETECT", "#e6b3d6"),
    "u_control": ("CONTROL", "#c9c9a0"),
}
MACRO_ROLES = {
    "check_node": "CHECK-NODE MESSAGE STORES",
    "channel_llr": "CHANNEL LLR STORES",
    "ffe_history": "FFE HISTORY",
    "transmit_history": "TRANSMIT HISTORY",
    "soft_symbol": "SOFT-SYMBOL STORES",
}
PIN_GROUPS = {
    "front_end": ("FRONT END", "#1f5fa8"),
    "transmit": ("TRANSMIT", "#1b8a7a"),
    "pcs": ("PCS", "#3d8b2f"),
    "axi": ("AXI", "#7a4fa3"),
    "test": ("TEST", "#6b6b6b"),
    "clock": ("CLK, AXI_CLK", "#d01c1c"),
    "reset": ("", "#d01c1c"),
}
CLOCK_COLOUR = "#d01c1c"

# Table
die = core = None
cells = []
macros = []
pins = []
clock_cells = []
marks = []
with open(arguments.table) as table:
    for line in table:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "core":
            core = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "cell":
            cells.append((fields[1], db.DBox(*map(float, fields[2:6]))))
        elif fields[0] == "macro":
            macros.append((fields[1], db.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], db.DPoint(float(fields[3]), float(fields[4]))))
        elif fields[0] == "clock":
            clock_cells.append((fields[1], fields[2], db.DBox(*map(float, fields[4:8]))))
        elif fields[0] == "mark":
            marks.append(db.DBox(*map(float, fields[1:5])))
        else:
            sys.exit(f"unknown line in {arguments.table}: {line.strip()}")

counts = collections.Counter(unit for unit, box in cells)
for unit in UNITS:
    if not counts[unit]:
        sys.exit(f"no cells of {unit} in {arguments.table}")
if die is None or not macros or not pins:
    sys.exit(f"{arguments.table} lacks the die, the macros or the pins")
if not any(kind == "gate" for kind, port, box in clock_cells):
    sys.exit(f"no root clock gate in {arguments.table}")
print("Cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, width=1, stipple=0):
    index = layout.layer(len(styles), 0)
    styles.append((index, fill, frame or fill, width, stipple))
    return top.shapes(index)


def to_region(dbox):
    return db.Region(dbox.to_itype(layout.dbu))


# Scale
# Labels and pin marks are sized in pixels of the final picture.
margin_pixels = 16
scale = (die.width()) / (arguments.width - 2 * margin_pixels)
margin = margin_pixels * scale
text_height = 8.5 * scale
frame = die.enlarged(margin, margin)
picture_height = round(frame.height() / scale)

# Unit regions
# Each bin of the grid takes the unit with the most cell area in it. A few rounds of a
# mode filter then take out stray bins and fill bins without cells from their neighbours.
pitch = 3.5 * scale
macro_region = db.Region()
for role, box in macros:
    macro_region.insert(box.to_itype(layout.dbu))
area = collections.defaultdict(collections.Counter)
for unit, box in cells:
    if unit in UNITS:
        area[(int(box.center().x / pitch), int(box.center().y / pitch))][unit] += box.area()
grid = {}
for column in range(int(core.left / pitch), int(core.right / pitch) + 1):
    for row in range(int(core.bottom / pitch), int(core.top / pitch) + 1):
        centre = db.DPoint((column + 0.5) * pitch, (row + 0.5) * pitch)
        if core.contains(centre) and not any(box.contains(centre) for role, box in macros):
            votes = area.get((column, row))
            grid[(column, row)] = votes.most_common(1)[0][0] if votes else None


def mode_filter(grid, rounds):
    for step in range(rounds):
        filtered = {}
        for (column, row), unit in grid.items():
            votes = collections.Counter()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = grid.get((column + dx, row + dy))
                    if neighbour:
                        votes[neighbour] += 2 if dx == dy == 0 else 1
            if votes and (unit or sum(votes.values()) >= 3):
                filtered[(column, row)] = votes.most_common(1)[0][0]
            else:
                filtered[(column, row)] = unit
        grid = filtered
    return grid


grid = mode_filter(grid, 3)

# Islands of fewer than four bins go to their neighbours
seen = set()
for start, unit in list(grid.items()):
    if not unit or start in seen:
        continue
    island = [start]
    seen.add(start)
    for column, row in island:
        for neighbour in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
            if neighbour not in seen and grid.get(neighbour) == unit:
                seen.add(neighbour)
                island.append(neighbour)
    if len(island) < 4:
        for key in island:
            grid[key] = None
grid = mode_filter(grid, 2)

regions = {unit: db.Region() for unit in UNITS}
for (column, row), unit in grid.items():
    if unit:
        box = db.DBox(column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch)
        regions[unit].insert(box.to_itype(layout.dbu))
core_region = to_region(core)
for unit in UNITS:
    regions[unit] = (regions[unit].merged() & core_region) - macro_region

layer("#f2f2f2").insert(to_region(core))
for unit, (name, colour) in UNITS.items():
    layer(colour).insert(regions[unit])

# Macros and die
macro_shapes = layer("#8c8c8c", "#303030")
for role, box in macros:
    macro_shapes.insert(box)
layer("#303030", stipple=1).insert(die)

# Pins
# A mark outside the die edge for each pin, in the colour of its interface.
mark = 4 * scale
pin_layers = {group: layer(colour) for group, (name, colour) in PIN_GROUPS.items()}
pin_sides = collections.defaultdict(list)
for group, name, point in pins:
    if group not in PIN_GROUPS:
        sys.exit(f"pin {name} of unknown group {group}")
    half = 1.0 * scale
    if point.x <= die.left + 0.5:
        box, side, position = db.DBox(die.left - mark, point.y - half, die.left, point.y + half), "west", point.y
    elif point.x >= die.right - 0.5:
        box, side, position = db.DBox(die.right, point.y - half, die.right + mark, point.y + half), "east", point.y
    elif point.y <= die.bottom + 0.5:
        box, side, position = db.DBox(point.x - half, die.bottom - mark, point.x + half, die.bottom), "south", point.x
    else:
        box, side, position = db.DBox(point.x - half, die.top, point.x + half, die.top + mark), "north", point.x
    pin_layers[group].insert(box)
    if group == "reset":
        group = "clock"
    pin_sides[(group, side)].append(position)

# Clock root
# Root buffers and root gates, with rings around groups of them. The main ring is the one
# with the root buffers, or before the tree is built, the one nearest the clock pins.
clock_shapes = layer(CLOCK_COLOUR)
clock_pins = [point for group, name, point in pins if group == "clock"]
root_cells = db.Region()
for kind, port, box in clock_cells:
    clock_shapes.insert(box.enlarged(0.4 * scale, 0.4 * scale))
    root_cells.insert(box.to_itype(layout.dbu))
rings = root_cells.sized(round(4 * scale / layout.dbu)).sized(round(-2 * scale / layout.dbu))
ring_boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in rings.each()]
ring_shapes = layer(CLOCK_COLOUR, width=2, stipple=1)
for box in ring_boxes:
    ring_shapes.insert(box)
buffers = [box for kind, port, box in clock_cells if kind == "buffer"]
if buffers:
    ring = max(ring_boxes, key=lambda piece: sum(piece.contains(box.center()) for box in buffers))
    root_name = "CLOCK ROOT"
    for point in clock_pins:
        target = db.DPoint(min(max(point.x, ring.left), ring.right), min(max(point.y, ring.bottom), ring.top))
        clock_shapes.insert(db.DPath([point, target], 0.6 * scale))
else:
    ring = min(ring_boxes, key=lambda piece: min(piece.center().distance(point) for point in clock_pins))
    root_name = "ROOT CLOCK GATES"

# Marked cells, drawn large enough to be seen at the picture's scale
if marks:
    mark_shapes = layer("#e0007a", "#000000")
    for box in marks:
        mark_shapes.insert(box.enlarged(0.8 * scale, 0.8 * scale))

# Labels
# Text comes from KLayout's own font as polygons, with a white halo behind it. Each label
# takes the first of its candidate places that stays clear of the macros, the clock root
# and the labels placed before it.
generator = db.TextGenerator.default_generator()
halo_shapes = layer("#ffffff")
labels = []
blocked = [box for role, box in macros] + ring_boxes


def text_region(lines, height, centre, rotate):
    region = db.Region()
    for number, line in enumerate(lines):
        glyphs = generator.text(line, layout.dbu, height / 0.7)
        box = glyphs.bbox()
        offset = ((len(lines) - 1) / 2 - number) * 1.5 * height
        region += glyphs.moved(-box.center().x, round(offset / layout.dbu) - box.center().y)
    if rotate:
        region.transform(db.Trans.R90)
    return region.moved(round(centre.x / layout.dbu), round(centre.y / layout.dbu))


def line_splits(name):
    words = name.split()
    return [[name]] + [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]


def place(candidates, colour="#000000", room=None, piece=None, clearance=0, ignore=(), required=True):
    """Places a label at the first candidate (lines, height, centre, rotate) that fits."""
    for lines, height, centre, rotate in candidates:
        region = text_region(lines, height, centre, rotate)
        box = region.bbox().to_dtype(layout.dbu).enlarged(1.5 * scale, 1.5 * scale)
        if not frame.contains(box.p1) or not frame.contains(box.p2):
            continue
        if room is not None and not (room.contains(box.p1) and room.contains(box.p2)):
            continue
        clear = box.enlarged(clearance, clearance)
        if any(clear.overlaps(other) for other in blocked if other not in ignore):
            continue
        if piece is not None and (to_region(box) - piece).area() > 0.1 * box.area() / layout.dbu ** 2:
            continue
        halo_shapes.insert(region.sized(round(0.9 * scale / layout.dbu)))
        labels.append((region, colour))
        blocked.append(box)
        return box
    if required:
        sys.exit(f"no place for the label {candidates[0][0]}")
    return None


def sizes():
    return [pixels * scale for pixels in (8.5, 8, 7.5, 7)]


def around(box, lines, height, rotate):
    """Places beside a box, north, south, east and west, sliding along the side."""
    probe = text_region(lines, height, db.DPoint(0, 0), rotate).bbox().to_dtype(layout.dbu)
    gap = 2 * scale
    for side in ("north", "south", "east", "west"):
        for slide in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            shift = slide * 3 * pitch
            if side == "north":
                yield db.DPoint(box.center().x + shift, box.top + gap + probe.height() / 2)
            elif side == "south":
                yield db.DPoint(box.center().x + shift, box.bottom - gap - probe.height() / 2)
            elif side == "east":
                yield db.DPoint(box.right + gap + probe.width() / 2, box.center().y + shift)
            else:
                yield db.DPoint(box.left - gap - probe.width() / 2, box.center().y + shift)


# Macro roles, one label over each group of macros, or beside it
for role, name in MACRO_ROLES.items():
    group = db.DBox()
    for macro_role, box in macros:
        if macro_role == role:
            group += box
    if group.empty():
        sys.exit(f"no macros of role {role}")
    inside = [(lines, height, group.center(), rotate)
              for height in sizes() for rotate in (False, True) for lines in line_splits(name)]
    members = [box for macro_role, box in macros if macro_role == role]
    if not place(inside, room=group.enlarged(1.5 * scale, 1.5 * scale), ignore=members, required=False):
        beside = [(lines, height, centre, False) for height in sizes() for lines in line_splits(name)[::-1]
                  for centre in around(group, lines, height, False)]
        place(beside, room=core)

# Clock root
place([([root_name], height, centre, False)
       for height in sizes() for centre in around(ring, [root_name], height, False)], CLOCK_COLOUR, room=core)

# Pin interfaces, at the mean of their pins, pushed apart along an edge where they would meet
for side in ("west", "east", "north", "south"):
    entries = []
    for (group, group_side), positions in pin_sides.items():
        if group_side == side:
            name = PIN_GROUPS[group][0]
            probe = text_region([name], text_height, db.DPoint(0, 0), False).bbox().to_dtype(layout.dbu)
            entries.append([sum(positions) / len(positions), probe.width() + 4 * scale, group, name])
    entries.sort()
    for step in range(20):
        for first, second in zip(entries, entries[1:]):
            overlap = (first[0] + first[1] / 2) - (second[0] - second[1] / 2)
            if overlap > 0:
                first[0] -= overlap / 2
                second[0] += overlap / 2
    offset = mark + 1.5 * scale + text_height / 2
    for position, length, group, name in entries:
        centre = {"west": db.DPoint(die.left - offset, position), "east": db.DPoint(die.right + offset, position),
                  "north": db.DPoint(position, die.top + offset),
                  "south": db.DPoint(position, die.bottom - offset)}[side]
        place([([name], text_height, centre, side in ("west", "east"))], PIN_GROUPS[group][1])

# Unit names on one of the three largest pieces of each unit, as near its middle as they
# fit, or else beside it or farther out in the core with a leader line
leader_shapes = layer("#303030")


def middle_of(polygon, unit):
    """The bin centre of a piece that lies nearest the mean of its bins."""
    shape = polygon.to_dtype(layout.dbu)
    bins = []
    for (column, row), bin_unit in grid.items():
        centre = db.DPoint((column + 0.5) * pitch, (row + 0.5) * pitch)
        if bin_unit == unit and shape.inside(centre):
            bins.append(centre)
    mean = db.DPoint(sum(point.x for point in bins) / len(bins), sum(point.y for point in bins) / len(bins))
    return min(bins, key=lambda point: point.distance(mean))


for unit, (name, colour) in UNITS.items():
    parts = sorted(regions[unit].each(), key=lambda polygon: -polygon.area())[:3]
    if not parts:
        sys.exit(f"{unit} has no region in the picture")
    middles = [middle_of(polygon, unit) for polygon in parts]
    found = None
    for polygon, middle in zip(parts, middles):
        box = polygon.bbox().to_dtype(layout.dbu)
        spots = []
        y = box.bottom
        while y <= box.top:
            x = box.left
            while x <= box.right:
                spots.append(db.DPoint(x, y))
                x += pitch
            y += pitch
        spots.sort(key=lambda point: point.distance(middle))
        candidates = [([name], height, spot, rotate)
                      for rotate in (False, True) for height in sizes() for spot in spots[:400]]
        found = place(candidates, piece=db.Region(polygon), clearance=3 * scale, required=False)
        if found:
            break
    if found:
        continue
    for polygon, middle in zip(parts, middles):
        box = polygon.bbox().to_dtype(layout.dbu)
        candidates = [([name], height, centre, False) for height in sizes()
                      for centre in around(box, [name], height, False)]
        found = place(candidates, room=core, clearance=3 * scale, required=False)
        if found:
            end = db.DPoint(min(max(middle.x, found.left), found.right), min(max(middle.y, found.bottom), found.top))
            leader_shapes.insert(db.DPath([end, middle], 0.6 * scale))
            leader_shapes.insert(db.DBox(middle, middle).enlarged(1.2 * scale, 1.2 * scale))
            break
    if found:
        continue
    # Farther out, anywhere in the core, nearest the largest piece first
    middle = middles[0]
    spots = []
    y = core.bottom
    while y <= core.top:
        x = core.left
        while x <= core.right:
            spots.append(db.DPoint(x, y))
            x += pitch
        y += pitch
    spots.sort(key=lambda point: point.distance(middle))
    candidates = [([name], height, spot, False) for height in sizes() for spot in spots]
    found = place(candidates, room=core, clearance=3 * scale, required=False)
    if found:
        end = db.DPoint(min(max(middle.x, found.left), found.right), min(max(middle.y, found.bottom), found.top))
        leader_shapes.insert(db.DPath([end, middle], 0.6 * scale))
        leader_shapes.insert(db.DBox(middle, middle).enlarged(1.2 * scale, 1.2 * scale))
    else:
        sys.exit(f"no place for the label of {unit}")

text_layers = {}
for region, colour in labels:
    if colour not in text_layers:
        text_layers[colour] = layer(colour)
    text_layers[colour].insert(region)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame_colour, width, stipple in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(arguments.png, arguments.width, picture_height, 0, 3, 0, frame, False)
print(f"Picture: {arguments.png}, {arguments.width} x {picture_height} pixels")
