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
pin_places = {}
die = None
section = None
net = None
pin_name = None
keep_wires = False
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
    elif section == "PINS":
        if words[0] == "-":
            pin_name = words[1]
        if "PLACED" in words or "FIXED" in words:
            position = words.index("PLACED" if "PLACED" in words else "FIXED")
            pins.append((int(words[position + 2]), int(words[position + 3])))
            pin_places[pin_name] = pins[-1]
    elif section == "NETS":
        if words[0] == "-":
            net = words[1].replace("\\", "")
            nets[net] = []
            keep_wires = kind == "clocks" or kind == "scan_clock" and net == "scan_clk"
        # The scan_clk tree's nets are all clock nets but the one from the pin.
        if kind == "scan_clock" and "USE CLOCK" in line:
            keep_wires = True
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
        if not re.search(r"ROUTED|NEW|\+", line) or words[0] == "-":
            for instance, pin in terms:
                if not re.match(r"-?\d", instance):
                    nets[net].append((instance.replace("\\", ""), pin))
        if keep_wires and re.search(r"ROUTED|NEW", line) and "RECT" not in line:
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
hollow = {4, 50}

# TEXT
# The scan_clk picture's labels sit among the wires and markers, so they go
# on a layer drawn over them.
text_layer = 39 if kind == "scan_clock" else 5
colors[text_layer] = (0x000000, 0x000000)

def write(text, x, y, size, centered=False):
    # The viewer ignores the text's own alignment, so a centred label is moved
    # by half its width, taking a character as half as wide as it is tall.
    if centered:
        x -= len(text) * size // 4
    mark = db.Text(text, db.Trans(db.Vector(x, y)))
    mark.size = size
    layer(text_layer).insert(mark)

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
        write(label, box.left + 600, box.top - 5000, 1800)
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
elif kind == "scan_clock":
    # SCAN CLOCK TREE
    # Followed from the scan_clk pin through buffers to the multiplexers'
    # scan inputs (B1). Anything else on the way stops the picture.
    output_net, input_net, driver = {}, {}, {}
    for net_name, terms in nets.items():
        for instance, pin in terms:
            if pin == "Y":
                output_net[instance] = net_name
                driver[net_name] = instance
    if "scan_clk" not in nets or "scan_clk" not in pin_places:
        sys.exit("scan_clock picture: no scan_clk net or pin in the DEF")
    tree_nets, buffers, muxes = [], [], []
    queue = ["scan_clk"]
    while queue:
        net_name = queue.pop(0)
        tree_nets.append(net_name)
        for instance, pin in nets[net_name]:
            if instance == "PIN" or pin == "Y":
                continue
            master = components.get(instance, ("",))[0]
            if re.search(r"clock_mux\.u_select$", instance) and pin == "B1":
                muxes.append(instance)
            elif re.match(r"(BUF|HB)", master) and pin == "A" and instance in output_net:
                buffers.append(instance)
                input_net[instance] = net_name
                queue.append(output_net[instance])
            else:
                sys.exit(f"scan_clock picture: {instance} {pin} ({master}) on the scan_clk tree is neither a buffer nor a multiplexer's scan input")
    root = next(instance for instance in buffers if input_net[instance] == "scan_clk")
    trunk = [instance for instance in buffers if instance.startswith("scan_clock_trunk_")]
    delays = [instance for instance in buffers if instance.startswith("scan_clock_delay_")]
    others = [instance for instance in buffers if instance not in trunk and instance not in delays and instance != root]
    unrouted = [net_name for net_name in tree_nets if not wires.get(net_name)]
    if unrouted:
        sys.exit(f"scan_clock picture: no routed wires on {', '.join(unrouted)}")
    print(f"scan_clock picture: root {root}, {len(trunk)} trunk buffers, {len(delays)} delay buffers, "
          f"{len(others)} other buffers, {len(muxes)} multiplexers, {len(tree_nets)} nets")

    # Each tap runs from a trunk node (the root or a trunk buffer) through
    # its delay buffers to one multiplexer.
    taps, chains = {}, {}
    for mux in muxes:
        net_name = next(n for n in tree_nets if (mux, "B1") in nets[n])
        chains[mux] = []
        while driver[net_name] != root and driver[net_name] not in trunk:
            chains[mux].append(driver[net_name])
            net_name = input_net[driver[net_name]]
        taps[mux] = (driver[net_name], sum(1 for instance in chains[mux] if instance in delays))

    # Wires by the kind of cell that drives them; the wire from the pin goes with the root.
    kinds = [
        ("root", 0xd62728, [root]),
        ("trunk", 0xff7f0e, trunk),
        ("tap", 0x1f77b4, delays + others),
    ]
    def segments(net_name):
        for (ax, ay), (bx, by) in wires[net_name]:
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            ax, ay, bx, by = map(int, (ax, ay, bx, by))
            yield db.Box(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))

    kind_nets = []
    for index, (label, color, cells) in enumerate(kinds):
        colors[20 + index] = (color, color)
        driven = [output_net[instance] for instance in cells] + (["scan_clk"] if label == "root" else [])
        kind_nets.append(driven)
        for net_name in driven:
            for segment in segments(net_name):
                layer(20 + index).insert(segment.enlarged(450, 450))

    # Markers are drawn larger than the cells so that they show at the die's scale.
    colors[30] = (0x1f77b4, 0x0b3d66)
    for instance in delays:
        layer(30).insert(cell_box(instance).enlarged(500, 500))
    colors[31] = (0x9467bd, 0x000000)
    for instance in others:
        layer(31).insert(cell_box(instance).enlarged(500, 500))
    colors[32] = (0xffffff, 0x2ca02c)
    hollow.add(32)
    for mux in muxes:
        layer(32).insert(cell_box(mux).enlarged(1800, 1800))
    colors[33] = (0xff7f0e, 0x000000)
    for instance in trunk:
        layer(33).insert(cell_box(instance).enlarged(1400, 1400))
    colors[34] = (0xd62728, 0x000000)
    layer(34).insert(cell_box(root).enlarged(2200, 2200))
    colors[35] = (0x000000, 0x000000)
    pin_x, pin_y = pin_places["scan_clk"]
    layer(35).insert(db.Box(pin_x - 1500, y0 - 3000, pin_x + 1500, y0 + 300))

    # LABELS
    def trunk_name(instance):
        return "root" if instance == root else instance.replace("scan_clock_trunk_", "").replace("_", " ")

    for instance in [root] + trunk:
        box = cell_box(instance)
        write(trunk_name(instance), box.center().x, y0 - 6500, 3000, centered=True)
    write("scan_clk pin", pin_x, y0 - 11500, 3000, centered=True)
    lane_muxes = [mux for mux in muxes if "g_lane_clock" in mux]
    label_y = max(cell_box(mux).top for mux in lane_muxes) + 4500
    for mux in muxes:
        box = cell_box(mux)
        source, padding = taps[mux]
        number = re.search(r"\[(\d+)\]", mux)
        if number:
            write(number.group(1), box.center().x, label_y + 4500, 3500, centered=True)
            write(f"+{padding}", box.center().x, label_y, 3000, centered=True)
        else:
            name = {"u_core_clock_mux.u_select": "core", "u_mgmt_clock_mux.u_select": "management"}.get(mux, mux)
            write(f"{name}: from the {trunk_name(source)}, +{padding}", box.right + 3000, box.bottom - 500, 3500)

    # TAP INSET
    # The longest lane tap magnified over the die's north middle, so that
    # its delay buffers show one by one. Its place on the die is boxed.
    longest = max(lane_muxes, key=lambda mux: taps[mux][1])
    window = cell_box(longest)
    for instance in chains[longest]:
        window += cell_box(instance)
    window = window.enlarged(600, 600)
    magnification = min(60000 / window.width(), 42000 / window.height())
    inset_origin = db.Vector(int((x0 + x1) / 2 - window.width() * magnification / 2), int(y1 - 51000))
    to_inset = db.ICplxTrans(magnification, 0, False, inset_origin - db.Vector(window.left, window.bottom) * magnification)
    inset = to_inset * window
    colors[40] = (0xffffff, 0x000000)
    layer(40).insert(inset)
    colors[41] = (0xe8e8e8, 0x9a9a9a)
    for name, (master_name, x, y) in components.items():
        if window.left - 2000 < x < window.right and window.bottom - 1000 < y < window.top and not is_physical(master_name):
            box = cell_box(name) & window
            if not box.empty() and name not in chains[longest] and name != longest:
                layer(41).insert(to_inset * box)
    colors[42] = (0x6baed6, 0x08306b)
    for instance in chains[longest]:
        layer(42).insert(to_inset * cell_box(instance))
    colors[43] = (0xffffff, 0x2ca02c)
    hollow.add(43)
    layer(43).insert(to_inset * cell_box(longest))
    for index, (label, color, cells) in enumerate(kinds):
        colors[44 + index] = (color, color)
        for net_name in kind_nets[index]:
            for segment in segments(net_name):
                part = segment & window
                if not part.empty():
                    layer(44 + index).insert((to_inset * part).enlarged(250, 250))
    colors[48] = (0xffffff, 0x000000)
    hollow.add(48)
    layer(48).insert(window.enlarged(1000, 1000))
    lane = re.search(r"\[(\d+)\]", longest).group(1)
    write(f"lane {lane} tap, {magnification:.0f}x", inset.left, inset.top + 1200, 3000)

    # LEGEND
    master = {instance: components[instance][0].split("_")[0] for instance in buffers}
    trunk_x = sorted(components[instance][1] for instance in [root] + trunk)
    spacing = sum(b - a for a, b in zip(trunk_x, trunk_x[1:])) / (len(trunk_x) - 1) / scale
    legend = [
        ("scan_clk pin", 0x000000),
        (f"root: the pin's input buffer ({master[root]}) and its net", 0xd62728),
        (f"trunk: {len(trunk)} {master[trunk[0]]} buffers, {spacing:.0f} um apart, and their nets", 0xff7f0e),
        (f"taps: {len(delays)} {'/'.join(sorted({master[i] for i in delays}))} delay buffers and their nets", 0x1f77b4),
        (f"clock multiplexers: {len(muxes)} ({len(lane_muxes)} lanes, core, management)", 0x2ca02c),
        ("n, +k: lane n's multiplexer, k delay buffers in its tap", 0xffffff),
        (f"inset: lane {lane}'s {taps[longest][1]} delay buffers beside its multiplexer, other cells in grey", 0xe8e8e8),
    ]
    if others:
        legend.append((f"other buffers: {len(others)}", 0x9467bd))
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
columns, column_width = 3, 140000
if kind == "scan_clock":
    legend_y = y0 - 18000
    columns, column_width = 2, 200000
for index, (label, color) in enumerate(legend):
    column, row = index % columns, index // columns
    x = legend_x + column * column_width
    y = legend_y - row * 7000
    colors[60 + index] = (color, 0x000000)
    top.shapes(layout.layer(60 + index, 0)).insert(db.Box(x, y, x + 5000, y + 5000))
    write(label, x + 7000, y + 800, 3500)
caption = {"placement": "Placement by unit", "clocks": "Clock trees", "congestion": "Global-route guide usage per routing cell",
           "scan_clock": "scan_clk tree from the pin to the clock multiplexers' scan inputs"}[kind]
if kind == "congestion":
    caption += f" (peak {peak} guides)"
caption += f", run {run_name}"
if kind == "scan_clock":
    caption += ", drawn from the final DEF by make scan-clock-picture"
write(caption, x0, y1 + 3000, 4500)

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
    if number in hollow:
        properties.dither_pattern = 1
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
rows = max(3, (len(legend) + columns - 1) // columns)
view.zoom_box(db.DBox(x0 / scale - 4, (legend_y - 7000 * rows) / scale, x1 / scale + 4, y1 / scale + 12))
view.save_image(out_path, 1800, 860)
os.remove(scratch)
