"""XOR of two GDS files, layer by layer. Fails on a difference outside the window around the patch's
cells and outside the pin boxes of the nets that the ECO rounds routed again, each grown by a margin."""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"layout_xor: {message}", file=sys.stderr)
    sys.exit(1)


def top_cell(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--nets", nargs="*", default=[], help="reports of the rerouted nets' pin boxes")
parser.add_argument("--net-margin", type=float, default=5.0)
parser.add_argument("--cells", nargs="*", default=[], help="reports of added cells' boxes")
parser.add_argument("--cell-margin", type=float, default=2.0)
parser.add_argument("--report", required=True)
options = parser.parse_args()

old_layout, old_top = top_cell(options.old)
new_layout, new_top = top_cell(options.new)
if old_top.name != new_top.name:
    fail(f"top cells differ: {old_top.name} and {new_top.name}")

# LAYERS
layers = {}
for layout, index in ((old_layout, 0), (new_layout, 1)):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer

store = db.DeepShapeStore()
store.threads = 4
dbu = old_layout.dbu


def box(x0, y0, x1, y1):
    return db.Box(*(int(round(value / dbu)) for value in (x0, y0, x1, y1)))


# WINDOWS
allowed = db.Region(box(*options.window))


def allow_boxes(paths, kind, margin):
    """Adds the boxes of a report's lines 'KIND NAME X0 Y0 X1 Y1', grown by the margin, and counts them."""
    count = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 6 or fields[0] != kind:
                fail(f"{path}: unread line '{line}'")
            x0, y0, x1, y1 = map(float, fields[2:])
            allowed.insert(box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
            count += 1
    return count


net_count = allow_boxes(options.nets, "net", options.net_margin)
cell_count = allow_boxes(options.cells, "cell", options.cell_margin)
allowed.merge()

outside = 0
lines = [f"{'layer':>8} {'old shapes':>12} {'new shapes':>12} {'xor polygons':>13} {'xor area um2':>13} {'outside':>8}  box of the differences (um)"]
for (number, datatype), (old_index, new_index) in sorted(layers.items()):
    old_region = db.Region(old_top.begin_shapes_rec(old_index), store) if old_index is not None else db.Region()
    new_region = db.Region(new_top.begin_shapes_rec(new_index), store) if new_index is not None else db.Region()
    difference = old_region ^ new_region
    count = difference.count()
    area = difference.area() * dbu * dbu
    stray = (difference - allowed).count() if count else 0
    where = "none"
    if count:
        frame = difference.bbox()
        where = f"{frame.left * dbu:.3f} {frame.bottom * dbu:.3f} {frame.right * dbu:.3f} {frame.top * dbu:.3f}"
    if stray:
        outside += 1
    lines.append(f"{number:>5}/{datatype:<2} {old_region.count():>12} {new_region.count():>12} {count:>13} {area:>13.3f} {stray:>8}  {where}")

verdict = "PASS" if outside == 0 else f"FAIL, {outside} layers differ outside the windows"
lines.append(f"layout_xor: window {' '.join(f'{value:.3f}' for value in options.window)} um, {net_count} rerouted nets and {cell_count} added cells: {verdict}")
with open(options.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if outside == 0 else 1)
