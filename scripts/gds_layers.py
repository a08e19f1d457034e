import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib

import klayout.db as db

gds_a0 = os.environ.get("GDS_A0", "")
gds_a1 = os.environ.get("GDS_A1", "")
top_name = os.environ.get("TOP", "")
report_file = os.environ.get("REPORT", "")
unchanged_layers = os.environ.get("UNCHANGED_LAYERS", "")
threads = os.environ.get("THREADS", "8")
platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

purposes = ("drawing", "pin", "label", "net", "blockage")
outline_names = ("BOUNDARY", "COMP", "DIEAREA")


def fail(message):
    sys.stdout.flush()
    sys.stderr.write("gds_layers: %s\n" % message)
    sys.stderr.flush()
    sys.exit(1)


def read_layer_names():
    properties_file = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    technology_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    try:
        properties = ElementTree.parse(properties_file).getroot()
        technology = ElementTree.parse(technology_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer names of %s: %s" % (platform_dir, error))

    # layer properties
    descriptions = {}
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and text:
            descriptions[(int(source.group(1)), int(source.group(2)))] = text

    # lef and def layer map
    map_names = {}
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        map_names[name.upper()] = (int(layer), int(datatype))

    if not descriptions or not map_names:
        fail("no layer names in %s and %s" % (properties_file, technology_file))
    return descriptions, map_names


def layer_selectors(descriptions, map_names):
    selectors = {}
    for (layer, datatype), text in descriptions.items():
        words = text.split()
        if len(words) > 1 and words[-1].lower() in purposes:
            selectors.setdefault(" ".join(words[:-1]).upper(), set()).add((layer, None))
    for name, (layer, datatype) in map_names.items():
        if "." in name:
            selectors.setdefault(name, set()).add((layer, datatype))
        else:
            selectors.setdefault(name, set()).add((layer, None))

    # base layers
    routing = set()
    for name, (layer, datatype) in map_names.items():
        match = re.fullmatch(r"[MV](\d+)", name)
        if match and int(match.group(1)) >= 1:
            routing.add(layer)
    outlines = {map_names[name][0] for name in outline_names if name in map_names}
    known = {layer for layer, _ in descriptions} | {layer for layer, _ in map_names.values()}
    selectors["BASE"] = {(layer, None) for layer in known - routing - outlines}
    return selectors


def parse_unchanged(text, selectors):
    selection = set()
    for token in (part.strip() for part in text.split(",")):
        if not token:
            continue
        numbers = re.fullmatch(r"(\d+)/(\d+)", token)
        if numbers:
            selection.add((int(numbers.group(1)), int(numbers.group(2))))
        elif token.upper() in selectors:
            selection |= selectors[token.upper()]
        else:
            fail("unknown layer %s in UNCHANGED_LAYERS (use a layer name, L/D or base)" % token)
    return selection


def check_file(path, label):
    if not path:
        fail("%s is not set" % label)
    if not os.path.exists(path):
        fail("%s file %s does not exist" % (label, path))
    if not os.path.isfile(path):
        fail("%s %s is not a file" % (label, path))


def read_layout(path, label):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s file %s: %s" % (label, path, str(error).split(" in Layout.read")[0]))
    if layout.cells() == 0:
        fail("%s file %s holds no cell" % (label, path))
    return layout


def find_top(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        fail("no cell %s in %s" % (name, path))
    return cell


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def flatten_listed(layout, listed):
    chosen = []
    seen = collections.Counter()
    for cell_index, array in listed:
        key = (cell_index, array.to_s())
        matches = [
            instance
            for instance in layout.cell(cell_index).each_overlapping_inst(array.bbox(layout))
            if instance.cell_inst == array
        ]
        if seen[key] < len(matches):
            chosen.append(matches[seen[key]])
        seen[key] += 1
    layout.update()
    layout.start_changes()
    for instance in chosen:
        instance.flatten()
    layout.end_changes()


def align_instances(top_a0, top_a1):
    differences = db.LayoutDiff()
    only_a0 = []
    only_a1 = []
    differences.on_instance_in_a_only(lambda array, _: only_a0.append((differences.cell_a().cell_index(), array.dup())))
    differences.on_instance_in_b_only(lambda array, _: only_a1.append((differences.cell_b().cell_index(), array.dup())))
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
    differences.compare(top_a0, top_a1, flags)
    flatten_listed(top_a0.layout(), only_a0)
    flatten_listed(top_a1.layout(), only_a1)
    return len(only_a0), len(only_a1)


class TextMarks(db.TextToPolygonOperator):
    def __init__(self):
        self.is_isotropic_and_scale_invariant()

    def process(self, text):
        code = zlib.crc32(text.string.encode())
        width = 1 + code % 64
        height = 1 + code // 64 % 64
        return [db.Polygon(db.Box(text.x - width, text.y - height, text.x + width, text.y + height))]


def compare_layer(key):
    global store
    layer_start = time.time()
    if store is None:
        store = db.DeepShapeStore()
    index_a0 = layout_a0.find_layer(key[0], key[1])
    index_a1 = layout_a1.find_layer(key[0], key[1])

    # geometry
    region_a0 = db.Region(top_a0.begin_shapes_rec(index_a0), store)
    region_a1 = db.Region(top_a1.begin_shapes_rec(index_a1), store, scale)
    difference = region_a0 ^ region_a1

    # each text becomes a small box at its origin whose size comes from a hash of its
    # string, so that a renamed text shows in the xor as well as a moved one
    texts_a0 = db.Texts(top_a0.begin_shapes_rec(index_a0), store)
    texts_a1 = db.Texts(top_a1.begin_shapes_rec(index_a1), store, scale)
    text_changes = db.Region()
    if texts_a0.hier_count() or texts_a1.hier_count():
        marks = TextMarks()
        text_changes = texts_a0.processed(marks) ^ texts_a1.processed(marks)

    # sizes of the differences
    result = {"polygons": 0, "area": 0.0, "texts": 0, "bbox": None}
    box = db.Box()
    if difference.hier_count():
        difference.merge()
        result["polygons"] = difference.count()
        result["area"] = difference.area() * layout_a0.dbu ** 2
        box += difference.bbox()
    if text_changes.hier_count():
        result["texts"] = text_changes.count()
        box += text_changes.bbox()
    if not box.empty():
        box = box.to_dtype(layout_a0.dbu)
        result["bbox"] = (box.left, box.bottom, box.right, box.top)
    result["seconds"] = time.time() - layer_start
    return key, result


def format_report(rows, top, flattened, unchanged, broken):
    lines = [
        "a0   %s" % os.path.abspath(gds_a0),
        "a1   %s" % os.path.abspath(gds_a1),
        "top  %s" % top,
        "instances only in a0: %d, only in a1: %d" % tuple(flattened),
        "",
    ]
    # table
    header = ("layer", "name", "in", "differs", "xor_area_um2", "xor_polygons", "text_xor_polygons", "bbox_um")
    table = [header]
    for key, name, presence, result in rows:
        differs = result["bbox"] is not None
        box = result["bbox"]
        table.append((
            "%d/%d" % key,
            name or "-",
            presence,
            "yes" if differs else "no",
            "%.4f" % result["area"] if differs else "",
            str(result["polygons"]) if differs else "",
            str(result["texts"]) if differs else "",
            "%.3f,%.3f %.3f,%.3f" % box if differs else "",
        ))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # summary
    changed = ["%d/%d %s" % (key + (name or "-",)) for key, name, _, result in rows if result["bbox"] is not None]
    lines.append("")
    lines.append("differing layers: %s" % (", ".join(changed) if changed else "none"))
    if unchanged:
        lines.append("must not differ: %s" % unchanged_layers)
        lines.append("of those differ: %s" % (", ".join(broken) if broken else "none"))
    return "\n".join(lines) + "\n"


# settings
if not threads.isdigit() or int(threads) < 1:
    fail("THREADS must be a positive number, not %s" % threads)
if not report_file:
    fail("REPORT is not set")

descriptions, map_names = read_layer_names()
names = dict(descriptions)
for name, key in map_names.items():
    names.setdefault(key, name)
unchanged = parse_unchanged(unchanged_layers, layer_selectors(descriptions, map_names))

# inputs
check_file(gds_a0, "GDS_A0")
check_file(gds_a1, "GDS_A1")
start = time.time()
layout_a0 = read_layout(gds_a0, "GDS_A0")
layout_a1 = read_layout(gds_a1, "GDS_A1")
if not top_name:
    tops = layout_a0.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells, set TOP to one of %s" % (gds_a0, len(tops), " ".join(cell.name for cell in tops)))
    top_name = tops[0].name
top_a0 = find_top(layout_a0, top_name, gds_a0)
top_a1 = find_top(layout_a1, top_name, gds_a1)
print("gds_layers: read both files in %.1f s" % (time.time() - start))

# instances that only one file has are flattened in place: the cell mapping
# between the two layouts then finds the same placements on both sides, and
# the xor stays hierarchical instead of working through copies of whole cells
flattened = align_instances(top_a0, top_a1)
print("gds_layers: %d instances only in a0 and %d only in a1, %.1f s" % (flattened + (time.time() - start,)))

# layer by layer xor
keys_a0 = layer_keys(layout_a0)
keys_a1 = layer_keys(layout_a1)
keys = sorted(keys_a0 | keys_a1)
if not keys:
    fail("no layer was compared: %s and %s hold no layer" % (gds_a0, gds_a1))
for key in keys:
    layout_a0.layer(key[0], key[1])
    layout_a1.layer(key[0], key[1])
scale = db.ICplxTrans(layout_a1.dbu / layout_a0.dbu)
store = None

# the hierarchical xor runs on one core, so the layers are spread over forked
# workers, which share the two layouts read above without copying them
jobs = min(int(threads), len(keys))
try:
    if jobs > 1:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context) as pool:
            results = dict(pool.map(compare_layer, keys))
    else:
        results = dict(compare_layer(key) for key in keys)
except (RuntimeError, concurrent.futures.process.BrokenProcessPool) as error:
    fail("the comparison stopped: %s" % error)

rows = []
for key in keys:
    presence = "both" if key in keys_a0 and key in keys_a1 else ("a0" if key in keys_a0 else "a1")
    rows.append((key, names.get(key), presence, results[key]))
    state = "differs" if results[key]["bbox"] is not None else "same"
    print("gds_layers: %d/%d %s, %.1f s" % (key + (state, results[key]["seconds"])))

# must not differ
broken = []
for key, name, _, result in rows:
    if result["bbox"] is not None and (key in unchanged or (key[0], None) in unchanged):
        broken.append("%d/%d %s" % (key + (name or "-",)))

# report
report = format_report(rows, top_name, flattened, unchanged, broken)
report_directory = os.path.dirname(os.path.abspath(report_file))
os.makedirs(report_directory, exist_ok=True)
with open(report_file, "w") as stream:
    stream.write(report)

changed = [row for row in rows if row[3]["bbox"] is not None]
seconds = time.time() - start
print("gds_layers: %d layers compared, %d differ, %.1f s in all, report %s" % (len(rows), len(changed), seconds, report_file))
for key, name, _, result in changed:
    print("gds_layers: differs %d/%d %s" % (key + (name or "-",)))
if broken:
    fail("layers that must not differ do: %s" % ", ".join(broken))
