#!/usr/bin/env python3
"""Box of each listed net's routed wiring in one or more DEF files, for the layout XOR's
windows: a rerouted net's old wiring, which the route removed, can lie beyond its pin box.

Writes 'net NAME X0 Y0 X1 Y1' in um, one line a net and DEF, to --out. The box is taken over the
wiring's points and patch rectangles, without the wire width. A listed net found in no DEF, or a
DEF statement that cannot be read, stops the script."""
import argparse
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def stop(message):
    print(f"wire_boxes: {message}", file=sys.stderr)
    sys.exit(1)


def statements(path):
    """Yields the units and then the words of each statement of the NETS section."""
    in_nets = False
    words = []
    units = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if not in_nets:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "NETS":
                    if units is None:
                        stop(f"{path}: NETS before UNITS")
                    yield units
                    in_nets = True
                continue
            if fields[:2] == ["END", "NETS"]:
                if words:
                    stop(f"{path}: a statement is cut short at END NETS")
                return
            words.extend(fields)
            if words[-1] == ";":
                yield words
                words = []
    stop(f"{path}: no complete NETS section")


def wiring_box(words, path):
    """Box of the points and patches after a routing keyword, or None without wiring."""
    xs, ys = [], []
    last = None
    routing = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ROUTING
            index += 2
            continue
        if routing and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            rect = words[index - 1] == "RECT"
            try:
                if rect:
                    if last is None or len(values) != 4:
                        stop(f"{path}: unread patch in {words[1]}")
                    dx0, dy0, dx1, dy1 = map(int, values)
                    xs += [last[0] + dx0, last[0] + dx1]
                    ys += [last[1] + dy0, last[1] + dy1]
                else:
                    if len(values) not in (2, 3):
                        stop(f"{path}: unread point in {words[1]}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    xs.append(x)
                    ys.append(y)
            except (TypeError, ValueError):
                stop(f"{path}: unread coordinates {' '.join(values)} in {words[1]}")
            index = close + 1
            continue
        if routing and word == "NEW":
            last = None
        index += 1
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defs", nargs="+", required=True)
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--out", required=True)
options = parser.parse_args()

try:
    wanted = {line.split()[0] for line in open(options.nets) if line.strip() and not line.startswith("#")}
except OSError as error:
    stop(f"cannot read {options.nets}: {error}")
found = set()
boxes = []
bare = 0
for path in options.defs:
    items = statements(path)
    units = next(items)
    for words in items:
        if words[0] != "-" or len(words) < 2:
            stop(f"{path}: unread statement {' '.join(words[:4])}")
        name = words[1]
        if name not in wanted:
            continue
        found.add(name)
        box = wiring_box(words, path)
        if box is None:
            bare += 1
            continue
        boxes.append(f"net {name} " + " ".join(f"{value / units:.3f}" for value in box))
missing = sorted(wanted - found)
if missing:
    stop(f"{len(missing)} listed nets are in none of the DEF files: {' '.join(missing[:5])}")
with open(options.out, "w") as out:
    out.write("\n".join(boxes) + ("\n" if boxes else ""))
print(f"wire_boxes: {len(boxes)} wiring boxes of {len(wanted)} nets in {len(options.defs)} DEF files, "
      f"{bare} net statements without wiring")
