# Top overview picture
import re
import pya

# Read the top and the SRAM outlines
# The SRAM cells in the stream are empty, so their outlines are taken from the LEF.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
outlines = {}
for path in macros.split():
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
    outlines[name] = pya.DBox(0, 0, float(size[0]), float(size[1])).to_itype(layout.dbu)
print(f"overview: read {gds}, top {top.name}")

# One layer for each class in drawing order, with fill, frame and frame width
styles = {
    "die": (0xe4e4e4, 0x808080, 3),
    f"partitions ({partition})": (0xf2c14e, 0x9c7a1c, 3),
    "top logic": (0x3b7dd8, 0x3b7dd8, 3),
    "SRAMs": (0xd62f2f, 0x7a1010, 3),
    "top M7 straps": (0x1e8c3a, 0x1e8c3a, 1),
    "spare groups": (0x000000, 0x000000, 1),
    "labels": (0x000000, 0x000000, 1),
}
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("overview")
shapes = [cell.shapes(picture.layer(number + 1, 0)) for number in range(len(styles))]
die, partitions, logic, srams, straps, spare_marks, labels = shapes

# Sort the top's instances into partitions, SRAMs and logic
die.insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name == partition:
        partitions.insert(instance.bbox())
        for inner in instance.cell.each_inst():
            if inner.cell.name in outlines:
                srams.insert(outlines[inner.cell.name].transformed(instance.cplx_trans * inner.cplx_trans))
    elif name in outlines:
        srams.insert(outlines[name].transformed(instance.cplx_trans))
    elif "_ASAP7_75t_" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        logic.insert(instance.bbox())
if partitions.is_empty():
    raise RuntimeError(f"overview.py: no instance of {partition} in {top.name}")

# Take the widest shapes of the top's strap layer as its straps
metal = layout.find_layer(int(strap_layer), 0)
if metal is None:
    raise RuntimeError(f"overview.py: no layer {strap_layer} in {gds}")
wires = [shape.bbox() for shape in top.shapes(metal).each()]
strap_width = max(min(box.width(), box.height()) for box in wires)
for box in wires:
    if min(box.width(), box.height()) == strap_width:
        straps.insert(box)
print(f"overview: {partitions.size()} partitions, {srams.size()} SRAMs, {logic.size()} logic cells, {straps.size()} strap shapes")


# Mark each spare group, the partitions' in every partition
# A group is marked by a square of 4 um round the mean of its cells' corners, so that it shows at this scale.
def spare_groups(path):
    corners = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            raise RuntimeError(f"overview.py: cannot parse '{line.strip()}' in {path}")
        corners.setdefault(fields[2], []).append((float(fields[3]), float(fields[4])))
    if not corners:
        raise RuntimeError(f"overview.py: no spare groups in {path}")
    half = int(2.0 / layout.dbu)
    boxes = []
    for points in corners.values():
        x = sum(point[0] for point in points) / len(points) + 0.5
        y = sum(point[1] for point in points) / len(points) + 0.5
        centre = pya.Point(int(x / layout.dbu), int(y / layout.dbu))
        boxes.append(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    return boxes


top_groups = spare_groups(spares_top)
for box in top_groups:
    spare_marks.insert(box)
part_groups = spare_groups(spares_part)
for instance in top.each_inst():
    if instance.cell.name == partition:
        for box in part_groups:
            spare_marks.insert(box.transformed(instance.cplx_trans))
print(f"overview: {len(top_groups)} spare groups of the top, {len(part_groups)} in each partition")

# Legend below the die
# Labels are drawn at a fixed pixel size, so their spacing suits a picture about 600 pixels wide.
bounds = top.bbox()
swatch = bounds.height() // 25
corner = pya.Point(bounds.left, bounds.bottom - 2 * swatch)
# An entry that would pass the die's east edge starts a second row.
for number, label in enumerate(list(styles)[1:-1], 1):
    step = swatch * (3 + len(label) // 2)
    if corner.x + step > bounds.right:
        corner = pya.Point(bounds.left, corner.y - 2 * swatch)
    shapes[number].insert(pya.Box(corner, corner + pya.Vector(swatch, swatch)))
    text = pya.Text(label, pya.Trans(corner + pya.Vector(swatch * 3 // 2, swatch // 2)))
    text.valign = pya.Text.VAlignCenter
    labels.insert(text)
    corner += pya.Vector(step, 0)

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
view.zoom_box(pya.Box(bounds.left, corner.y - swatch, bounds.right, bounds.top).to_dtype(picture.dbu).enlarged(2, 2))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.save_image_with_options(out, int(width), int(height), 1, 3, 0, pya.DBox(), False)
print(f"overview: wrote {out}")
