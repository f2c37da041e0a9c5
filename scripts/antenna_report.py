#!/usr/bin/env python3
# ============================================================================
# antenna_report.py  Items of the strict antenna deck, with the cells under them
# ============================================================================
# Reads the report database that scripts/antenna_gds.sh has the deck write,
# writes one line per item (rule, place, ratios) and fails when there is any
# item, when the report cannot be read, or when it holds no category (a deck
# that ran no rule). Given the top's database and each hardened block's
# (--odb TOP.odb GROUP.odb ...), it names the standard cell under each item
# and the nets on that cell's inputs, inside a partition where the item lies
# in one. Run under `openroad -python` when --odb is given.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("--lyrdb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--odb", nargs="*", default=[])
parser.add_argument("--limit", type=int, default=200, help="items named at most")
args = parser.parse_args()

lines = []


def finish(status, verdict):
    lines.append(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(status)


try:
    root = ET.parse(args.lyrdb).getroot()
except (OSError, ET.ParseError) as error:
    finish(1, f"antenna_gds: FAIL, cannot read {args.lyrdb}: {error}")

# Categories may nest; each item names its category by its path
def category_names(node, prefix=""):
    names = {}
    for category in node.findall("./categories/category"):
        name = prefix + (category.findtext("name") or "").strip("'")
        names[name] = (category.findtext("description") or "").strip("'")
        names.update(category_names(category, name + "."))
    return names


categories = category_names(root)
if not categories:
    finish(1, "antenna_gds: FAIL, the report holds no rule category")

# Each item lies in a cell of the layout, in that cell's coordinates: the top
# cell, or a hardened block when the whole net lies inside one (the item then
# stands for every copy of the block)
top_cell = (root.findtext("top-cell") or "").strip("'")
items = []
for item in root.findall("./items/item"):
    category = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or top_cell).strip("'")
    values = [(value.text or "").strip() for value in item.findall("./values/value")]
    items.append((category, cell, values))

# Place of an item: the middle of the first polygon or box among its values;
# its figures: the properties that the deck put on the gate, by name
number = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def place(values):
    for value in values:
        if value.startswith("polygon") or value.startswith("box"):
            points = re.findall(rf"({number}),({number})", value)
            if points:
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                return round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3)
    return None


def properties(values):
    found = {}
    for value in values:
        match = re.match(rf"\[#(\w+)\] float: ({number})$", value)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# The cumulative ratio that each rule of a layer judges
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
         "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
         "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
         "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}
LAYERS = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]


def judged(category, found):
    layer = category.split("_", 1)[1] if "_" in category else ""
    name = STEPS.get(layer)
    return found.get(name) if name else None


# ----------------------------------------------------------------------------
# Cells under an item
# ----------------------------------------------------------------------------

blocks = {}
top = None
if args.odb:
    import odb

    for path in args.odb:
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            finish(1, f"antenna_gds: FAIL, cannot read {path}")
        block = database.getChip().getBlock()
        blocks[block.getName()] = block
        if top is None:
            top = block


def cell_at(block, x, y, path=""):
    """The instance under (x, y) dbu of block, down into hardened blocks whose database is loaded"""
    for inst in block.getInsts():
        box = inst.getBBox()
        if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
            continue
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("sg13g2_antenna"):
            continue
        name = path + inst.getName()
        if master.isBlock():
            inner = blocks.get(master.getName())
            if inner is None:
                return name, inst
            transform = inst.getTransform()
            transform.invert()
            point = odb.Point(int(x), int(y))
            transform.apply(point)
            return cell_at(inner, point.x(), point.y(), name + "/")
        return name, inst
    return None, None


def describe(cell, x, y):
    if top is None:
        return ""
    block = top if cell == top_cell else blocks.get(cell)
    if block is None:
        return f" in cell {cell}, whose database is not loaded"
    scale = block.getDbUnitsPerMicron()
    path = "" if block is top else f"{cell}:"
    name, inst = cell_at(block, x * scale, y * scale, path)
    if inst is None:
        return " under no cell"
    if inst.getMaster().isBlock():
        return f" in {name} ({inst.getMaster().getName()})"
    nets = [f"{term.getMTerm().getName()}={term.getNet().getName()}"
            for term in inst.getITerms()
            if term.isInputSignal() and term.getNet() is not None]
    return f" in {name} ({inst.getMaster().getName()}) inputs {' '.join(nets)}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

counts = {}
for category, _, _ in items:
    counts[category] = counts.get(category, 0) + 1
lines.append(f"antenna_gds: {len(categories)} rule categories, {len(items)} items")
for category in sorted(counts):
    lines.append(f"  {category}: {counts[category]} ({categories.get(category, 'not a listed category')})")

# One line for each gate: the rules that it breaks with their ratios, and
# the ratio of each layer that adds to them
gates = {}
for category, cell, values in items:
    middle = place(values)
    gate = gates.setdefault((cell, middle), {"rules": [], "layers": {}, "other": []})
    found = properties(values)
    ratio = judged(category, found)
    gate["rules"].append(f"{category} {ratio:.1f}" if ratio is not None else category)
    for layer in LAYERS:
        if found.get(f"{layer}_ratio"):
            gate["layers"][layer] = found[f"{layer}_ratio"]
    if not found:
        gate["other"] += [value for value in values if not value.startswith(("polygon", "box"))]

# Gates of one cell that break the same rules by the same ratios share a
# line, which names the first of them and their number
merged = {}
for (cell, middle), gate in sorted(gates.items(), key=lambda entry: (entry[0][0], entry[0][1] or (0, 0))):
    frame = "" if cell == top_cell else f" of {cell}"
    where = f"at {middle[0]:.3f} {middle[1]:.3f}{frame}" if middle else f"at no place{frame}"
    named = describe(cell, *middle) if middle else ""
    layers = " ".join(f"{layer} {value:.1f}" for layer, value in gate["layers"].items())
    text = (f"{', '.join(gate['rules'])}; layers {layers or 'none'}"
            + (f"; {' '.join(gate['other'])}" if gate["other"] else ""))
    key = (named, text) if named else (where, text)
    if key in merged:
        merged[key][1] += 1
    else:
        merged[key] = [where, 1]

lines.append(f"antenna_gds: {len(gates)} gates on {len(merged)} line{'' if len(merged) == 1 else 's'}")
for index, ((named, text), (where, number)) in enumerate(merged.items()):
    if index == args.limit:
        lines.append(f"  ... {len(merged) - args.limit} more lines not listed")
        break
    gates_text = f" ({number} gates)" if number > 1 else ""
    lines.append(f"  {where}{named if named.startswith(' ') else ''}{gates_text}: {text}")

if items:
    finish(1, f"antenna_gds: FAIL, {len(items)} items over the limits")
finish(0, "antenna_gds: PASS, no item over the limits")
