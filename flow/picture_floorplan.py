import os
import re

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
image_file = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "480"))

# the libraries of flow/settings.tcl
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]
macro_lefs = ["fakeram_256x128.lef", "fakeram7_256x32.lef"]

# outlines of every master, and the pin spans along each macro's pin edge
outlines = {}
pin_spans = {}
for name in lef_files:
    with open(os.path.join(platform_dir, "lef", name)) as lef:
        text = lef.read()
    for master, size_x, size_y in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        outlines[master] = pya.DBox(0, 0, float(size_x), float(size_y))
    if name not in macro_lefs:
        continue
    master = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    spans = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        pin_name, body = pin.groups()
        if re.search(r"USE (POWER|GROUND)", body) or pin_name.startswith("wd_in"):
            continue
        group = "read" if pin_name.startswith("rd_out") else "control"
        for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
            box = pya.DBox(*[float(value) for value in rect.groups()])
            spans[group] = spans[group] + box if group in spans else box
    pin_spans[master] = spans

# placement and pins only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", name) for name in lef_files]
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_labels = True
config.instance_property_name = "name"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.dbbox()

macros = []
cells = []
physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA_)")
for inst in top.each_inst():
    master = inst.cell.name
    if master in pin_spans:
        macros.append((inst.property("name"), master, inst.dcplx_trans))
    elif not physical_only.match(master):
        cells.append(inst.dcplx_trans * outlines[master])
if not macros or not cells:
    raise RuntimeError(f"picture_floorplan: {def_file} holds {len(macros)} macros and {len(cells)} cells")

# ports by nearest die edge
edges = {"west": [], "east": [], "south": [], "north": []}
for layer_index in source.layer_indexes():
    if not source.get_info(layer_index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(layer_index).each():
        if not shape.is_text() or shape.text_string in ("VDD", "VSS"):
            continue
        point = shape.text_dpos
        distances = {
            "west": point.x - die.left,
            "east": die.right - point.x,
            "south": point.y - die.bottom,
            "north": die.top - point.y,
        }
        edges[min(distances, key=distances.get)].append((shape.text_string, point))
if edges["north"]:
    raise RuntimeError(f"picture_floorplan: {len(edges['north'])} pins on the north edge, which carries no interface")


def role(name):
    match = re.match(r"u_bank(\d)\.u_meta\.u_macro$", name)
    if match:
        return "meta", f"meta b{match.group(1)}"
    match = re.match(r"u_bank(\d)\.u_data(\d)\.u_macro$", name)
    if match:
        return "data", f"q{match.group(2)} b{match.group(1)}"
    match = re.match(r"u_index\.u_index(\d)\.u_macro$", name)
    if match:
        return "index", f"index {match.group(1)}"
    raise RuntimeError(f"picture_floorplan: macro {name} has no known role")


# picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("floorplan")
styles = []


def new_layer(name, fill, frame):
    styles.append((name, fill, frame))
    return picture.layer(len(styles), 0, name)


die_layer = new_layer("die", 0xF6F6F6, 0x404040)
cell_layer = new_layer("standard cells", 0xA7ADB3, 0xA7ADB3)
role_layers = {
    "data": new_layer("data macros", 0x9DC3EE, 0x2F5F9F),
    "meta": new_layer("metadata macros", 0xF5BA78, 0xA8601A),
    "index": new_layer("index macros", 0x93D193, 0x2E7D32),
}
read_pin_layer = new_layer("macro read data pins", 0x202020, 0x202020)
control_pin_layer = new_layer("macro clock and address pins", 0xFFD21F, 0x8A6D00)
port_layers = {
    "west": new_layer("host link pins", 0xC0392B, 0xC0392B),
    "east": new_layer("dram pins", 0x7D3C98, 0x7D3C98),
    "south": new_layer("register and test pins", 0x117A65, 0x117A65),
}
text_layer = new_layer("labels", 0x000000, 0x000000)


def label(text, position, size, rotated=False, align=1):
    shape = pya.DText(text, pya.DTrans(pya.DTrans.R90 if rotated else pya.DTrans.R0, position.to_v()))
    shape.size = size
    shape.font = 2
    shape.halign = align
    shape.valign = 1
    canvas.shapes(text_layer).insert(shape)


# floorplan
canvas.shapes(die_layer).insert(die)
for box in cells:
    canvas.shapes(cell_layer).insert(box)

strip = {"read": 0.8, "control": 1.6}
counts = {"data": 0, "meta": 0, "index": 0}
for name, master, trans in macros:
    kind, text = role(name)
    counts[kind] += 1
    box = trans * outlines[master]
    canvas.shapes(role_layers[kind]).insert(box)
    for group, target in (("read", read_pin_layer), ("control", control_pin_layer)):
        span = pin_spans[master][group]
        canvas.shapes(target).insert(trans * pya.DBox(span.left, span.bottom, span.left + strip[group], span.top))
    label(text, box.center(), min(box.width() * 0.36, 5.0), rotated=True)

tick = 3.0
for edge, points in edges.items():
    for _, point in points:
        if edge == "west":
            box = pya.DBox(die.left - tick, point.y - 0.1, die.left, point.y + 0.1)
        elif edge == "east":
            box = pya.DBox(die.right, point.y - 0.1, die.right + tick, point.y + 0.1)
        else:
            box = pya.DBox(point.x - 0.1, die.bottom - tick, point.x + 0.1, die.bottom)
        canvas.shapes(port_layers[edge]).insert(box)


# edge labels beside the pin spans, with the port prefixes that each edge carries
def edge_label(edge, title):
    prefixes = sorted({re.sub(r"_.*", "_", name) for name, _ in edges[edge]})
    return f"{title}: {' '.join(prefixes)} ({len(edges[edge]):,})"


def pin_span(edge):
    box = pya.DBox()
    for _, point in edges[edge]:
        box += point
    return box


text_size = 4.6
west_label = pya.DPoint(die.left - tick - 4.0, pin_span("west").center().y)
east_label = pya.DPoint(die.right + tick + 4.0, pin_span("east").center().y)
label(edge_label("west", "host links"), west_label, text_size, rotated=True)
label(edge_label("east", "DRAM"), east_label, text_size, rotated=True)
label(edge_label("south", "registers, clock, test"), pya.DPoint(die.center().x, die.bottom - tick - 4.5), text_size)

# legend
legend_top = die.bottom - tick - 12.0
row = 9.0
swatch = 6.0
entries = [
    (role_layers["data"], f"data, quarter q bank b ({counts['data']})"),
    (role_layers["meta"], f"metadata, bank b ({counts['meta']})"),
    (role_layers["index"], f"index ({counts['index']})"),
    (cell_layer, "standard cells"),
    (read_pin_layer, "macro read data pins"),
    (control_pin_layer, "macro clock and address pins"),
]
for number, (target, text) in enumerate(entries):
    column = number % 2
    line = number // 2
    x = die.left + column * die.width() / 2.0
    y = legend_top - line * row
    canvas.shapes(target).insert(pya.DBox(x, y - swatch, x + swatch, y))
    label(text, pya.DPoint(x + swatch + 2.0, y - swatch / 2.0), 4.2, align=0)
legend_bottom = legend_top - (len(entries) + 1) // 2 * row

# view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().cell("floorplan").cell_index(), cellview)
for number, (name, fill, frame) in enumerate(styles, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 2.0
frame = pya.DBox(die.left - tick - 10.0, legend_bottom - margin, die.right + tick + 10.0, die.top + margin)
height = int(round(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(image_file, width, height)
print(f"picture_floorplan: {len(macros)} macros, {len(cells)} cells, pins west {len(edges['west'])}, "
      f"east {len(edges['east'])}, south {len(edges['south'])}, {width} x {height} in {image_file}")
