import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

kind, def_path, out_path, run_name = sys.argv[1:5]
lefs = os.environ["FLOW_LEFS"].split()

# CELL SIZES
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))

# UNITS
units = [
    ("subchannel 0", r"g_subchannel\[0\]", 0x1f77b4),
    ("subchannel 1", r"g_subchannel\[1\]", 0x17becf),
    ("tracker", r"u_tracker", 0xd62728),
    ("error log", r"u_error_log", 0xff7f0e),
    ("lanes", r"g_lane", 0x2ca02c),
    ("patrol, sparing", r"u_patrol|u_sparing", 0x9467bd),
    ("registers, bridge, resets, clocks", r"u_regs|u_mgmt|u_.*reset|u_.*clock", 0x8c564b),
]
unknown_color = 0xbbbbbb

def unit_of(name):
    for index, (label, pattern, color) in enumerate(units):
        if re.match(pattern, name):
            return index
    return None

# READ DEF
components, pins, nets, wires = {}, [], {}, defaultdict(list)
die = None
section = None
net = None
for line in open(def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "DIEAREA":
        die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        name = words[1].replace("\\", "")
        position = line.index("(")
        x, y = line[position + 1:].split()[:2]
        components[name] = (words[2], int(x), int(y))
    elif section == "PINS" and "PLACED" in words or section == "PINS" and "FIXED" in words:
        position = words.index("PLACED" if "PLACED" in words else "FIXED")
        pins.append((int(words[position + 2]), int(words[position + 3])))
    elif section == "NETS":
        if words[0] == "-":
            net = words[1].replace("\\", "")
            nets[net] = []
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
        if not re.search(r"ROUTED|NEW|\+", line) or words[0] == "-":
            for instance, pin in terms:
                if not re.match(r"-?\d", instance):
                    nets[net].append((instance.replace("\\", ""), pin))
        if kind == "clocks" and re.search(r"ROUTED|NEW", line) and "RECT" not in line:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line)
            if len(points) >= 2:
                wires[net].append(points[:2])
scale = 1000.0

# UNIT OF EACH CELL
# Synthesis names only registers and kept instances, so other cells take the
# unit most of their small nets lead to.
unit = {name: unit_of(name) for name in components}
small_nets = [[i for i, _ in terms if i in components] for terms in nets.values() if 2 <= len(terms) <= 12]
for _ in range(4):
    votes = defaultdict(Counter)
    for members in small_nets:
        known = [unit[i] for i in members if unit[i] is not None]
        if known:
            for i in members:
                if unit[i] is None:
                    votes[i].update(known)
    if not votes:
        break
    for i, counter in votes.items():
        unit[i] = counter.most_common(1)[0][0]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("scrb")
def layer(number):
    return top.shapes(layout.layer(number, 0))
colors = {}

def is_macro(master):
    return master.startswith("fakeram")

def is_physical(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL", "FILL"))

def cell_box(name):
    master, x, y = components[name]
    width, height = sizes.get(master, (0.054, 0.27))
    return db.Box(x, y, x + int(width * scale), y + int(height * scale))

x0, y0, x1, y1 = die
layer(1).insert(db.Box(x0, y0, x1, y1))
colors[1] = (0xf4f4f4, 0x606060)

if kind == "placement":
    for index, (label, pattern, color) in enumerate(units):
        colors[10 + index] = (color, color)
    colors[9] = (unknown_color, unknown_color)
    for name, (master, x, y) in components.items():
        if is_macro(master) or is_physical(master):
            continue
        layer(9 if unit[name] is None else 10 + unit[name]).insert(cell_box(name))
    colors[3] = (0x000000, 0x000000)
    for x, y in pins:
        layer(3).insert(db.Box(x - 400, y - 400, x + 400, y + 400))
else:
    colors[2] = (0xe0e0e0, 0xe0e0e0)
    for name, (master, x, y) in components.items():
        if not is_macro(master) and not is_physical(master):
            layer(2).insert(cell_box(name))

# MACROS
colors[4] = (0xffffff, 0x000000)
for name, (master, x, y) in components.items():
    if is_macro(master):
        box = cell_box(name)
        layer(4).insert(box)
        numbers = re.findall(r"\[(\d+)\]", name)
        if "u_scrub" in name:
            label = f"B{numbers[0]} scrub"
        elif "u_copy" in name:
            label = f"B{numbers[0]} copy{numbers[1]}"
        elif "u_ring" in name:
            label = f"ring{numbers[0]}"
        else:
            label = f"map{numbers[0]}"
        text = db.Text(label, db.Trans(db.Vector(box.left + 600, box.top - 5000)))
        text.size = 1800
        layer(5).insert(text)
colors[5] = (0x000000, 0x000000)

# CLOCK TREES
legend = []
if kind == "clocks":
    drivers = {}
    for net_name, terms in nets.items():
        for instance, pin in terms:
            if instance in components and pin in ("Y", "GCLK", "Q", "QN"):
                drivers.setdefault(instance, []).append(net_name)
    def is_tree_cell(master):
        return re.match(r"(BUF|INV|HB|CKINV|ICG|AND|OR|NAND|NOR|AO|OA|MUX|XOR|XNOR)", master)
    trees = [("core_clk", 0xd62728), ("lane_clk[0]", 0x1f77b4), ("lane_clk[19]", 0x2ca02c)]
    for index, (root, color) in enumerate(trees):
        seen_nets, seen_cells, sinks = set(), set(), 0
        stack = [root]
        while stack:
            net_name = stack.pop()
            if net_name in seen_nets or net_name not in nets:
                continue
            seen_nets.add(net_name)
            for instance, pin in nets[net_name]:
                master = components.get(instance, ("",))[0]
                if instance in seen_cells or pin in ("Y", "GCLK"):
                    continue
                if is_tree_cell(master):
                    seen_cells.add(instance)
                    stack.extend(drivers.get(instance, []))
                else:
                    sinks += 1
        wire_layer, cell_layer = 20 + 2 * index, 21 + 2 * index
        colors[wire_layer] = (color, color)
        colors[cell_layer] = (color, 0x000000)
        for net_name in seen_nets:
            for (ax, ay), (bx, by) in wires.get(net_name, []):
                bx = ax if bx == "*" else bx
                by = ay if by == "*" else by
                ax, ay, bx, by = map(int, (ax, ay, bx, by))
                layer(wire_layer).insert(db.Box(min(ax, bx) - 150, min(ay, by) - 150, max(ax, bx) + 150, max(ay, by) + 150))
        for instance in seen_cells:
            box = cell_box(instance)
            layer(cell_layer).insert(box.enlarged(500, 500))
        legend.append((f"{root}: {len(seen_cells)} buffers, {sinks} sinks", color))
elif kind == "congestion":
    # Guides of the global route, counted per routing cell over the layers M2 to M7
    usage = Counter()
    for line in open(os.environ["FLOW_GUIDES"]):
        words = line.split()
        if len(words) == 5 and words[4] in ("M2", "M3", "M4", "M5", "M6", "M7"):
            gx0, gy0, gx1, gy1 = map(int, words[:4])
            for gx in range(gx0, gx1, 570):
                for gy in range(gy0, gy1, 570):
                    usage[(gx // 570, gy // 570)] += 1
    peak = max(usage.values())
    ramp = [0xfff5b0, 0xfdd049, 0xfb9a29, 0xe6550d, 0xa50f15]
    for (gx, gy), count in usage.items():
        level = min(4, int(5 * count / (peak + 1)))
        layer(30 + level).insert(db.Box(gx * 570, gy * 570, gx * 570 + 570, gy * 570 + 570))
    for level, color in enumerate(ramp):
        colors[30 + level] = (color, color)
        legend.append((f"{level * 20}-{level * 20 + 20}% of the peak", color))
    for shape in layer(4).each():
        layer(50).insert(shape)
    for shape in layer(5).each():
        layer(51).insert(shape)
    colors[50] = (0xffffff, 0x000000)
    colors[51] = (0x000000, 0x000000)
elif kind == "placement":
    legend = [(label, color) for label, pattern, color in units] + [("unassigned", unknown_color), ("pins", 0x000000)]

# LEGEND AND CAPTION
legend_x = x0
legend_y = y0 - 9000
for index, (label, color) in enumerate(legend):
    column, row = index % 3, index // 3
    x = legend_x + column * 140000
    y = legend_y - row * 7000
    colors[60 + index] = (color, 0x000000)
    top.shapes(layout.layer(60 + index, 0)).insert(db.Box(x, y, x + 5000, y + 5000))
    text = db.Text(label, db.Trans(db.Vector(x + 7000, y + 800)))
    text.size = 3500
    layer(5).insert(text)
caption = {"placement": "Placement by unit", "clocks": "Clock trees", "congestion": "Global-route guide usage per routing cell"}[kind]
if kind == "congestion":
    caption += f" (peak {peak} guides)"
text = db.Text(f"{caption}, run {run_name}", db.Trans(db.Vector(x0, y1 + 3000)))
text.size = 4500
layer(5).insert(text)

# RENDER
scratch = out_path + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", os.environ.get("PICTURE_FONT", "1"))
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "3.5")
view.load_layout(scratch, False)
view.clear_layers()
for number in sorted(colors):
    fill, frame = colors[number]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    if number == 2 and kind == "congestion":
        continue
    if number in (4, 50):
        properties.dither_pattern = 1
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(x0 / scale - 4, (legend_y - 7000 * 3) / scale, x1 / scale + 4, y1 / scale + 12))
view.save_image(out_path, 1800, 860)
os.remove(scratch)
