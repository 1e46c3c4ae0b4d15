import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from congestion import write_png

# Instances of kv_slice and the unit each stands for. Registers of any other instance
# (the reset pipeline) are drawn as other.
UNITS = {"entry": "entry", "g_bank": "banks", "mid": "mid", "exit_station": "exit", "decoder": "decoder"}
COLOURS = {
    "entry": (0, 95, 200),
    "banks": (95, 175, 55),
    "mid": (230, 159, 0),
    "exit": (205, 35, 45),
    "decoder": (170, 60, 200),
    "other": (150, 150, 150),
    "clock": (0, 0, 0),
}
BACKGROUND = (255, 255, 255)
MACRO_FILL = (225, 225, 225)
LINE = (60, 60, 60)
PITCH = 0.27


def read_listing(path):
    cells, outlines = [], defaultdict(list)
    for line in Path(path).read_text().splitlines():
        kind, name, *fields = line.split()
        if kind == "dbu":
            dbu = int(name)
            continue
        box = tuple(int(value) / dbu for value in fields[:4])
        if kind in ("die", "keepout", "macro"):
            outlines[kind].append(box)
        if kind not in ("die", "keepout"):
            cells.append((kind, name, box, fields[4:]))
    return cells, outlines


def first_labels(cells):
    labels = []
    for kind, name, box, nets in cells:
        label = None
        if kind == "clock":
            label = "clock"
        elif kind in ("register", "macro"):
            top = re.split(r"[.\\\[]", name)[0]
            if top in UNITS:
                label = UNITS[top]
            elif "." in name:
                label = "other"
        labels.append(label)
    return labels


# Breadth-first walk from the registers and macros. Every cell takes the unit of the
# labelled cells one step nearer, weighted by one over the fanout of the net they share,
# so that a cell between a wide control net and a single data net follows the data.
def walk(cells, labels):
    members = defaultdict(list)
    for index, (kind, name, box, nets) in enumerate(cells):
        for net in nets:
            members[net].append(index)

    order = list(COLOURS)
    frontier = [index for index, label in enumerate(labels) if label not in (None, "clock")]
    while frontier:
        votes = defaultdict(lambda: defaultdict(float))
        for source in frontier:
            for net in cells[source][3]:
                weight = 1 / max(len(members[net]) - 1, 1)
                for other in members[net]:
                    if labels[other] is None:
                        votes[other][labels[source]] += weight
        for index, tally in votes.items():
            labels[index] = max(order, key=lambda unit: tally.get(unit, 0.0))
        frontier = sorted(votes)
    return [label or "other" for label in labels]


def render(cells, labels, outlines):
    die = outlines["die"][0]
    width = math.ceil((die[2] - die[0]) / PITCH)
    height = math.ceil((die[3] - die[1]) / PITCH)

    # Cell area in each pixel, by unit
    cover = {unit: [0.0] * (width * height) for unit in COLOURS}
    for (kind, name, box, nets), label in zip(cells, labels):
        if kind == "macro":
            continue
        left, right = (box[0] - die[0]) / PITCH, (box[2] - die[0]) / PITCH
        top, bottom = (die[3] - box[3]) / PITCH, (die[3] - box[1]) / PITCH
        area = cover[label]
        for row in range(int(top), min(math.ceil(bottom), height)):
            share_y = min(bottom, row + 1) - max(top, row)
            for column in range(int(left), min(math.ceil(right), width)):
                area[row * width + column] += share_y * (min(right, column + 1) - max(left, column))

    # A pixel takes the colour of the unit with the most cell area in it. Pixels less than
    # a third covered stay blank, so that sparse regions show as such.
    pixels = []
    for row in range(height):
        line = []
        for column in range(width):
            index = row * width + column
            unit = max(COLOURS, key=lambda name: cover[name][index])
            total = sum(cover[name][index] for name in COLOURS)
            line.append(COLOURS[unit] if total >= 0.33 else BACKGROUND)
        pixels.append(line)

    # Outlines
    def to_pixels(box):
        return (int((box[0] - die[0]) / PITCH), int((die[3] - box[3]) / PITCH),
                min(math.ceil((box[2] - die[0]) / PITCH), width) - 1,
                min(math.ceil((die[3] - box[1]) / PITCH), height) - 1)

    def outline(box, colour, dash=0):
        left, top, right, bottom = to_pixels(box)
        points = [(x, top) for x in range(left, right + 1)] + [(right, y) for y in range(top, bottom + 1)]
        points += [(x, bottom) for x in range(right, left - 1, -1)] + [(left, y) for y in range(bottom, top - 1, -1)]
        for step, (x, y) in enumerate(points):
            if not dash or step % (2 * dash) < dash:
                pixels[y][x] = colour

    for box in outlines["macro"]:
        left, top, right, bottom = to_pixels(box)
        for y in range(top, bottom + 1):
            pixels[y][left:right + 1] = [MACRO_FILL] * (right - left + 1)
        outline(box, LINE)
    for box in outlines["keepout"]:
        outline(box, LINE, dash=4)
    outline(die, LINE)
    return pixels


def main():
    cells, outlines = read_listing(sys.argv[1])
    labels = walk(cells, first_labels(cells))
    write_png(Path(sys.argv[2]), render(cells, labels, outlines))
    counts = defaultdict(int)
    for label in labels:
        counts[label] += 1
    print(" ".join(f"{unit} {counts[unit]}" for unit in COLOURS))


if __name__ == "__main__":
    main()
