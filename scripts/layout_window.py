import os
import sys

import klayout.db as db
import klayout.lay as lay

# Draws a window of the routed layout at a zoom where single cells and wires
# can be told apart: one lane slice and the part of the tracker beside it,
# each routing layer (M1 to M7) in a colour of its own, the vias, cell
# outlines and the supply grid, with a legend, a scale bar, a caption giving
# the window in um and the run, and an inset of the whole die with the
# window marked. The slice and the tracker are found by instance name.
#
#   layout_window.py DEF PNG RUN [LANE]
#
# FLOW_LEFS lists the technology LEF first, then the cell and SRAM LEFs.

def_path, out_path, run_name = sys.argv[1:4]
lane = int(sys.argv[4]) if len(sys.argv) > 4 else 9
lefs = os.environ["FLOW_LEFS"].split()

# PICTURE GEOMETRY
# Pixel sizes of the image and its panels; the zoom is fixed, so the window's
# size in um follows from the main panel.
image_width, image_height = 1600, 1000
pixels_per_um = 80.0
panel_width = 330
caption_height = 52
margin = 14
main_width = image_width - panel_width - 3 * margin
main_height = image_height - caption_height - 2 * margin

def um(pixels):
    return pixels / pixels_per_um

# READ DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.pins_datatype = 6
config.produce_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.special_routing_datatype = 5
config.instance_property_name = "name"
source = db.Layout()
source.read(def_path, options)
source_top = source.top_cell()
dbu = source.dbu

# The die is the DEF's DIEAREA; the shapes' own extent stops short of it.
die = None
with open(def_path) as lines:
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = db.DBox(*(float(words[index]) / def_units for index in (2, 3, 6, 7)))
            break
if die is None:
    sys.exit(f"layout_window: no DIEAREA in {def_path}")

# CELL SIZES
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = db.DBox(0, 0, float(words[1]), float(words[3]))

# INSTANCES
# Via instances carry no size and are skipped. A slice is taken as the extent
# of the lane's own registers and its reset and clock cells. The tracker's
# line buffers sit with the SRAM row and are left out.
slice_prefixes = (f"g_lane[{lane}].", f"g_lane_reset[{lane}].", f"g_lane_clock[{lane}].")
slice_box = db.DBox()
tracker_box = db.DBox()
slice_count = tracker_count = 0
cells = []
macros = []
lane_boxes = {}
for instance in source_top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    name = (instance.property("name") or "").replace("\\", "")
    box = instance.dcplx_trans * sizes[master]
    cells.append((master, box))
    if master.startswith("fakeram"):
        macros.append(box)
    if name.startswith(slice_prefixes):
        slice_box += box
        slice_count += 1
    elif name.startswith("u_tracker.") and "u_line_buffer" not in name:
        tracker_box += box
        tracker_count += 1
    if name.startswith("g_lane["):
        number = int(name[7:name.index("]")])
        lane_boxes[number] = lane_boxes.get(number, db.DBox()) + box
if slice_count == 0 or tracker_count == 0:
    sys.exit(f"layout_window: no cells of lane {lane} ({slice_count}) or of the tracker ({tracker_count})")
print(f"layout_window: lane {lane} slice {slice_box} from {slice_count} cells")
print(f"layout_window: tracker {tracker_box} from {tracker_count} cells")

# WINDOW
# The window takes the slice's whole width with a little margin and the
# tracker fills the rest. A slice too wide for that is cut on the side away
# from the tracker, so a third of the window is left to the tracker. The
# window starts at the die's south edge, so the slice's pins are in view.
window_width = um(main_width)
window_height = um(main_height)
slice_margin = 0.5
if tracker_box.center().x >= slice_box.center().x:
    west = max(slice_box.left - slice_margin, slice_box.right - 2 * window_width / 3)
else:
    west = min(slice_box.right + slice_margin, slice_box.left + 2 * window_width / 3) - window_width
west = max(die.left, min(west, die.right - window_width))
south = die.bottom
window = db.DBox(round(west, 3), south, round(west + window_width, 3), round(south + window_height, 3))
print(f"layout_window: window {window}")

# ROUTING LAYERS
metals = [
    ("M1", 0x8c564b),
    ("M2", 0x1060d0),
    ("M3", 0xd62728),
    ("M4", 0x20a020),
    ("M5", 0xff7000),
    ("M6", 0xc020c0),
    ("M7", 0x0098a8),
]
picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("window")
styles = {}

def shapes(number):
    return top.shapes(picture.layer(number, 0))

def style(number, fill, frame, stipple=0, width=1):
    styles[number] = (fill, frame, stipple, width)

source_numbers = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    source_numbers[(info.name, info.datatype)] = index

def clipped(name, datatype):
    index = source_numbers.get((name, datatype))
    if index is None:
        return db.Region()
    region = db.Region(source_top.begin_shapes_rec_touching(index, window.to_itype(dbu)))
    return region & db.Region(window.to_itype(dbu))

# CELLS
# Standard cells are filled, and their outlines are drawn again over the
# wires. Fill, decap and tap cells are frames only.
style(2, 0xf2e6a6, 0x707070)
style(3, 0xffffff, 0xd0d0d0, 1)
style(8, 0xffffff, 0x3c3c3c, 1)
cell_count = 0
for master, box in cells:
    box = box & window
    if box.empty() or master.startswith("fakeram"):
        continue
    physical = master.startswith(("FILLER", "DECAP", "TAPCELL", "FILL"))
    shapes(3 if physical else 2).insert(box)
    if not physical:
        shapes(8).insert(box)
    cell_count += 0 if physical else 1
for box in macros:
    part = box & window
    if not part.empty():
        shapes(4).insert(part)
style(4, 0xe8e8e8, 0x404040, 0, 2)

# SUPPLY GRID
power = {name: clipped(name, 5) for name, _ in metals}
for region in power.values():
    shapes(5).insert(region)
style(5, 0xdcdcdc, 0xc4c4c4)

# WIRES AND VIAS
# Signal wires are drawn as their centre lines, one pixel wide, so that
# neighbouring tracks and the cells below stay apart at this zoom; the
# metal pads of the vias are left out and the cuts are drawn instead.
# Patches of metal outside the vias keep their shape. The router leaves M1
# to the cells' pins, so M1 shows only as the landing pads of V1.
window_region = db.Region(window.to_itype(dbu))
layer_counts = {}
for level, (name, color) in enumerate(metals, start=1):
    index = source_numbers.get((name, 0))
    spines = db.Edges()
    patches = db.Region()
    if index is not None:
        shape_iterator = source_top.begin_shapes_rec_touching(index, window.to_itype(dbu))
        while not shape_iterator.at_end():
            shape = shape_iterator.shape()
            if shape.is_path():
                points = [shape_iterator.trans() * point for point in shape.path.each_point()]
                for start, end in zip(points, points[1:]):
                    spines.insert(db.Edge(start, end))
            elif shape_iterator.trans().is_unity() or name == "M1":
                patches.insert(shape.polygon)
            shape_iterator.next()
    spines &= window_region
    layer_counts[name] = spines.count()
    shapes(10 + level).insert(spines)
    shapes(10 + level).insert(patches & window_region)
    style(10 + level, color, color, 0, 1)
vias = db.Region()
for level in range(1, 7):
    cuts = clipped(f"V{level}", 0)
    grid = power[f"M{level}"] | power[f"M{level + 1}"]
    shapes(6).insert(cuts.inside(grid))
    vias += cuts.not_inside(grid)
shapes(20).insert(vias)
style(6, 0x9a9a9a, 0x9a9a9a)
style(20, 0x000000, 0x000000)
print("layout_window: wire segments in the window " + ", ".join(f"{name} {count}" for name, count in layer_counts.items()) + f", signal vias {vias.count()}, cells {cell_count}")

# PINS
pins = db.Region()
for name, _ in metals:
    pins += clipped(name, 6)
shapes(9).insert(pins)
style(9, 0xffffff, 0x000000, 1, 2)

# SLICE AND TRACKER EDGE
boundary = slice_box & window
shapes(7).insert(boundary)
style(7, 0x000000, 0x000000, 1, 3)

# TEXT
text_generator = db.TextGenerator.default_generator()
glyph_height = text_generator.text("M", dbu).bbox().height() * dbu

def write(text, x, y, pixels, number=30):
    region = text_generator.text(text, dbu, um(pixels) / glyph_height)
    shapes(number).insert(region.moved(round(x / dbu), round(y / dbu)))

style(30, 0x000000, 0x000000)
style(31, 0xffffff, 0x000000, 1, 2)

# Canvas corners in um, with the main panel at the window's own position.
canvas_left = window.left - um(margin)
canvas_bottom = window.bottom - um(margin)
canvas_right = canvas_left + um(image_width)
canvas_top = canvas_bottom + um(image_height)
shapes(31).insert(window)

# CAPTION
shown = slice_box & window
slice_parts = []
if shown.width() < slice_box.width() - 0.01:
    slice_parts.append(f"{shown.width():.0f} of {slice_box.width():.0f} um wide")
if shown.height() < slice_box.height() - 0.01:
    slice_parts.append(f"lower {shown.height():.0f} of {slice_box.height():.0f} um")
slice_part = ", ".join(slice_parts) or "whole"
write(f"Routed layout of the lane {lane} slice ({slice_part}) beside the tracker, run {run_name}",
      window.left, window.top + um(24), 16)
write(f"Window x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um, from the final DEF, drawn by make layout-picture",
      window.left, window.top + um(4), 13)

# REGION LABELS
def label(text, x, y, pixels=15):
    width = len(text) * um(pixels) * 0.86 + um(12)
    shapes(32).insert(db.DBox(x, y, x + width, y + um(pixels + 12)))
    write(text, x + um(6), y + um(6), pixels)

style(32, 0xffffff, 0x000000)
label_y = window.top - um(34)
if tracker_box.center().x >= slice_box.center().x:
    label(f"lane {lane} slice", boundary.left + um(10), label_y)
    label("tracker", boundary.right + um(10), label_y)
else:
    label("tracker", window.left + um(10), label_y)
    label(f"lane {lane} slice", boundary.left + um(10), label_y)

# LEGEND
panel_left = window.right + um(margin)
row_y = window.top - um(20)
entries = [(10 + level, name) for level, (name, _) in enumerate(metals, start=1)]
entries += [(20, "signal vias V1 to V6"), (5, "supply grid"), (2, "standard cell"), (3, "fill, decap, tap cell"), (9, "block pins"), (7, f"lane {lane} cells' extent")]
for number, text in entries:
    swatch = db.DBox(panel_left, row_y - um(4), panel_left + um(34), row_y + um(14))
    if 10 < number < 20:
        swatch = db.DBox(panel_left, row_y + um(3), panel_left + um(34), row_y + um(7))
    shapes(number).insert(swatch)
    write(text, panel_left + um(46), row_y, 16)
    row_y -= um(30)
write("wires drawn as centre lines", panel_left, row_y + um(4), 13)
row_y -= um(24)

# SCALE BAR
bar_length = max(length for length in (0.5, 1.0, 2.0, 5.0, 10.0) if length <= um(220))
row_y -= um(16)
shapes(30).insert(db.DBox(panel_left, row_y, panel_left + bar_length, row_y + um(6)))
for x in (panel_left, panel_left + bar_length):
    shapes(30).insert(db.DBox(x - um(1), row_y - um(5), x + um(1), row_y + um(11)))
write(f"{bar_length:g} um", panel_left + bar_length + um(12), row_y - um(3), 16)
row_y -= um(46)
write(f"{pixels_per_um:g} pixels per um", panel_left, row_y, 14)

# DIE INSET
# The whole die scaled into the panel: SRAM macros, the lane slices'
# cells, the tracker and the window in red.
inset_scale = um(panel_width - 4) / die.width()
inset_origin = db.DVector(panel_left, canvas_bottom + um(margin + 50))
to_inset = db.DCplxTrans(inset_scale, 0, False, inset_origin - db.DVector(die.left, die.bottom) * inset_scale)
write(f"whole die, {die.width():.1f} x {die.height():.1f} um", panel_left, inset_origin.y + die.height() * inset_scale + um(10), 14)
shapes(40).insert(to_inset * die)
style(40, 0xfafafa, 0x404040, 0, 1)
for box in macros:
    shapes(41).insert(to_inset * box)
style(41, 0xbdbdbd, 0x606060)
for number, box in lane_boxes.items():
    shapes(42 if number != lane else 43).insert(to_inset * box)
style(42, 0xb9d7ea, 0x5b8db8)
style(43, 0x2ca02c, 0x1a6e1a)
shapes(44).insert(to_inset * tracker_box)
style(44, 0xf3c9c9, 0xb04040)
marker = to_inset * window
shapes(45).insert(marker.enlarged(um(2), um(2)))
style(45, 0xe00000, 0xe00000, 1, 3)
write(f"lane slices, lane {lane} in green,", panel_left, inset_origin.y - um(20), 13)
write("tracker in red, window boxed", panel_left, inset_origin.y - um(38), 13)

# RENDER
scratch = out_path + ".oas"
picture.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, False)
view.clear_layers()
# Layers later in the list are drawn over earlier ones.
order = [3, 2, 4, 5, 6, 11, 12, 13, 14, 15, 16, 17, 8, 20, 9, 7, 32, 40, 41, 42, 43, 44, 45, 31, 30]
for number in order:
    fill, frame, stipple, width = styles[number]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(canvas_left, canvas_bottom, canvas_right, canvas_top))
view.save_image(out_path, image_width, image_height)
os.remove(scratch)
print(f"layout_window: wrote {out_path}")
