# Partition overview picture
import re
import pya


def fail(message):
    raise RuntimeError(f"part_overview.py: {message}")


# Colour of each RTL unit, with the names the unit file may give it
# A unit may be named as in the legend, in snake case, or by its RTL instance (u_buffer).
units_style = [
    ("store input", 0x4e79a7, ["store_input"]),
    ("coalescing buffer", 0xf28e2b, ["coalescing_buffer", "buffer"]),
    ("victim buffer", 0xe15759, ["victim_buffer", "victim"]),
    ("first pass", 0x76b7b2, ["first_pass"]),
    ("summary update", 0x59a14f, ["summary_update", "summary"]),
    ("set vector", 0xedc948, ["set_vector"]),
    ("walker", 0xb07aa1, ["walker"]),
    ("record FIFO", 0xff9da7, ["record_fifo"]),
    ("SRAM arbiter", 0x9c755f, ["sram_arbiter", "arbiter"]),
    ("registers", 0x17becf, ["registers"]),
    ("ring node", 0x1f3b73, ["ring_node"]),
    ("glue/other", 0xbdbdbd, ["other", "glue", "glue_other", "reset_sync"]),
    ("spare cells", 0x000000, ["spare", "spare_cells"]),
]
unit_index = {alias: number for number, (_, _, aliases) in enumerate(units_style) for alias in aliases}


def unit_of(name):
    key = re.sub(r"[\s/-]+", "_", name.strip().lower())
    if key.startswith("u_"):
        key = key[2:]
    return unit_index.get(key)


# Read the cell and SRAM outlines
def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no MACRO sizes in {paths}")
    return sizes


cell_sizes = read_sizes(cells)
sram_sizes = read_sizes(macros)

# Read the partition
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die_box = top.bbox()
print(f"part_overview: read {gds}, top {top.name}, {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um")

# Look up the metal layers by name in the layer map
layer_names = {}
for number, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", open(layers).read()):
    layer_names[(name, purpose.lower())] = (int(number), int(datatype))
strap_metals = straps.split()
for metal in strap_metals:
    if (metal, "drawing") not in layer_names:
        fail(f"no layer {metal} in {layers}")

# Read the unit of every placed instance
# Rows are matched to the stream by master and placement box, so a file from another build is refused.
header = "instance\tmaster\tunit\tkind\tx0\ty0\tx1\ty1\tarea_um2"
try:
    lines = open(units).read().split("\n")
except OSError as error:
    fail(f"cannot read the unit file: {error}")
if lines[0] != header:
    fail(f"{units}:1: header is not '{header}'")
if lines[-1] == "":
    lines.pop()
rows = {}
sram_names = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 9 or not all(fields[:3]):
        fail(f"{units}:{number}: cannot parse '{line}'")
    instance, master, unit = fields[:3]
    try:
        box = pya.DBox(*(float(value) for value in fields[4:8]))
        float(fields[8])
    except ValueError:
        fail(f"{units}:{number}: cannot parse '{line}'")
    if master in sram_sizes:
        sram_names.setdefault(master, []).append(instance)
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    colour = unit_of(unit)
    if colour is None:
        fail(f"{units}:{number}: unit '{unit}' of {instance} has no colour")
    key = (master, box.to_itype(dbu))
    if key in rows:
        fail(f"{units}:{number}: {instance} has the same master and box as another row")
    rows[key] = colour
print(f"part_overview: read {units}, {len(rows)} cells, {sum(len(names) for names in sram_names.values())} SRAMs")

# One layer for each class in drawing order, with fill, frame and frame width
styles = {"die": (0xf4f4f4, 0x808080, 2)}
for label, colour, _ in units_style:
    styles[label] = (colour, colour, 1)
styles.update({
    "SRAMs": (0xffffff, 0x000000, 2),
    f"{strap_metals[0]} straps": (0x8a8a8a, 0x8a8a8a, 0),
    f"{strap_metals[-1]} straps": (0x5a5a5a, 0x5a5a5a, 0),
    "pins": (0xc00000, 0xc00000, 1),
    "plates": (0xffffff, 0xffffff, 1),
    "labels": (0x000000, 0x000000, 0),
})
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("part_overview")
shapes = [cell.shapes(picture.layer(number + 1, 0)) for number in range(len(styles))]
die = shapes[0]
unit_shapes = shapes[1:1 + len(units_style)]
srams, strap_low, strap_high, pins, plates, labels = shapes[1 + len(units_style):]

# Scale the picture to its height
# Labels are drawn at a fixed pixel size, so the SRAM labels and the legend are laid out in pixels at this scale.
margin = int(3 / dbu)
scale = int(height) / (die_box.height() + 2 * margin)

# Colour each standard cell of the stream by its unit
die.insert(die_box)
area = [0.0] * len(units_style)
count = [0] * len(units_style)
sram_boxes = []
missing = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in sram_sizes:
        sram_boxes.append((name, sram_sizes[name].to_itype(dbu).transformed(instance.cplx_trans)))
    elif name in cell_sizes and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        box = cell_sizes[name].to_itype(dbu).transformed(instance.cplx_trans)
        colour = rows.pop((name, box), None)
        if colour is None:
            missing.append(f"{name} at {box.to_dtype(dbu)}")
            continue
        unit_shapes[colour].insert(box)
        area[colour] += box.area() * dbu * dbu
        count[colour] += 1
if missing:
    fail(f"{len(missing)} cells of the stream have no row in {units}, first {missing[0]}")
if rows:
    (master, box), _ = next(iter(rows.items()))
    fail(f"{len(rows)} rows of {units} match no cell of the stream, first {master} at {box.to_dtype(dbu)}")
for number, (label, _, _) in enumerate(units_style):
    print(f"part_overview: {label:18} {count[number]:6} cells {area[number]:9.1f} um2")

# Draw the SRAMs with their instance and master names on a plate over the straps
line_height = int(15 / scale)
for master, box in sram_boxes:
    srams.insert(box)
    names = sram_names.get(master, [])
    lines = [names[0].split(".")[0], master] if len(names) == 1 else [master]
    plate_width = int((max(len(line) for line in lines) + 1) * 7.5 / scale)
    plate = pya.Box(pya.Point(0, 0), pya.Point(plate_width, line_height * len(lines) + int(6 / scale)))
    plates.insert(plate.moved(box.center() - plate.center()))
    for number, line in enumerate(lines):
        offset = (len(lines) - 1) * line_height // 2 - number * line_height
        text = pya.Text(line, pya.Trans(box.center() + pya.Vector(0, offset)))
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        labels.insert(text)
print(f"part_overview: {len(sram_boxes)} SRAMs, {', '.join(name for name, _ in sram_boxes)}")
if not sram_boxes:
    fail(f"no SRAM of {macros} in {gds}")

# Take the widest shapes of each strap layer as its straps
for metal, target in zip((strap_metals[0], strap_metals[-1]), (strap_low, strap_high)):
    found = layout.find_layer(*layer_names[(metal, "drawing")])
    wires = [shape.bbox() for shape in top.shapes(found).each()] if found is not None else []
    if not wires:
        fail(f"no {metal} shapes in {gds}")
    strap_width = max(min(box.width(), box.height()) for box in wires)
    for box in wires:
        if min(box.width(), box.height()) == strap_width:
            target.insert(box)
    print(f"part_overview: {target.size()} {metal} strap shapes, {strap_width * dbu:.3f} um wide")

# Mark each signal pin on the die edge with a tick outside it
tick = int(1.5 / dbu)
for (name, purpose), source in layer_names.items():
    found = layout.find_layer(*source) if purpose == "pin" and re.fullmatch(r"M\d+", name) else None
    if found is None:
        continue
    for shape in top.shapes(found).each():
        box = shape.bbox()
        centre = box.center()
        half = max(box.width(), box.height(), int(0.2 / dbu)) // 2
        if box.top >= die_box.top:
            pins.insert(pya.Box(centre.x - half, die_box.top, centre.x + half, die_box.top + tick))
        elif box.bottom <= die_box.bottom:
            pins.insert(pya.Box(centre.x - half, die_box.bottom - tick, centre.x + half, die_box.bottom))
        elif box.left <= die_box.left:
            pins.insert(pya.Box(die_box.left - tick, centre.y - half, die_box.left, centre.y + half))
        elif box.right >= die_box.right:
            pins.insert(pya.Box(die_box.right, centre.y - half, die_box.right + tick, centre.y + half))
print(f"part_overview: {pins.size()} edge pins")

# Legend right of the die
legend_left = die_box.right + margin + int(16 / scale)
view_box = pya.Box(die_box.left - margin, die_box.bottom - margin,
                   die_box.left - margin + int(int(width) / scale), die_box.top + margin)
if view_box.right - legend_left < 180 / scale:
    fail(f"a picture {width} pixels wide leaves no room for the legend")
swatch = int(14 / scale)
corner = pya.Point(legend_left, die_box.top - swatch)
# A unit without cells of its own, such as the first pass, whose logic counts with the units it feeds, is left out.
for number, label in enumerate(list(styles)[1:-2], 1):
    if number <= len(units_style) and not count[number - 1]:
        print(f"part_overview: {label} has no cells and no legend entry")
        continue
    shapes[number].insert(pya.Box(corner, corner + pya.Vector(swatch, swatch)))
    text = pya.Text(label, pya.Trans(corner + pya.Vector(swatch * 3 // 2, swatch // 2)))
    text.valign = pya.Text.VAlignCenter
    labels.insert(text)
    corner -= pya.Vector(0, int(24 / scale))
size = f"die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um"
text = pya.Text(size, pya.Trans(corner + pya.Vector(0, swatch // 2)))
text.valign = pya.Text.VAlignCenter
labels.insert(text)

# Render with flat colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
for number, (fill, frame, frame_width) in enumerate(styles.values()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(view_box.to_dtype(dbu))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.save_image_with_options(out, int(width), int(height), 3, 3, 0, pya.DBox(), False)
print(f"part_overview: wrote {out}")
