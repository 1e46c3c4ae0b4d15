#!/usr/bin/env python3
import re
import sys

OCCUPIED = [f"M{level}" for level in range(1, 10)]
OPEN_IN_KEEPOUT = ["M1", "M2", "M3", "M4", "M5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]


class Unparsed(Exception):
    pass


# LEF READER
# Every line must be known in its section, so a file the reader does not follow stops
# the check instead of passing it.
def read_lef(path):
    with open(path) as source:
        lines = source.read().splitlines()
    dbu = None
    size = None
    macros = []
    pins = {}
    obstructions = []
    section = "library"
    pin = None
    layer = None
    ended = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.split()
        if not line:
            continue
        if ended:
            raise Unparsed(f"line {number} after END LIBRARY: {line}")

        if section == "library":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if line == "UNITS":
                section = "units"
            elif words[0] == "MACRO" and len(words) == 2:
                macros.append(words[1])
                section = "macro"
            elif line == "END LIBRARY":
                ended = True
            else:
                raise Unparsed(f"line {number}: {line}")

        elif section == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match:
                dbu = int(match.group(1))
            elif line == "END UNITS":
                section = "library"
            else:
                raise Unparsed(f"line {number} in UNITS: {line}")

        elif section == "macro":
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and line.endswith(";"):
                if words[0] == "FOREIGN" and words[2:4] not in (["0", "0"], [";"]):
                    raise Unparsed(f"line {number}: foreign origin not at 0 0: {line}")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"use": None, "layers": set()}
                pins[words[1]] = pin
                pin_name = words[1]
                section = "pin"
            elif line == "OBS":
                section = "obs"
            elif line == f"END {macros[-1]}":
                section = "library"
            else:
                raise Unparsed(f"line {number} in MACRO: {line}")

        elif section == "pin":
            if words[0] == "USE" and len(words) == 3 and words[2] == ";":
                pin["use"] = words[1]
            elif words[0] in ("DIRECTION", "SHAPE") and line.endswith(";"):
                continue
            elif line == "PORT":
                section = "port"
            elif line == f"END {pin_name}":
                section = "macro"
            else:
                raise Unparsed(f"line {number} in PIN {pin_name}: {line}")

        elif section in ("port", "obs"):
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            elif rect and layer:
                box = tuple(float(value) for value in rect.groups())
                if section == "port":
                    pin["layers"].add(layer)
                else:
                    obstructions.append((layer, box))
            elif line == "END":
                section = "pin" if section == "port" else "macro"
                layer = None
            else:
                raise Unparsed(f"line {number} in {section.upper()}: {line}")

    if not ended:
        raise Unparsed("no END LIBRARY, the file is cut short")
    if dbu is None or size is None or len(macros) != 1:
        raise Unparsed("no DATABASE MICRONS, no SIZE, or not exactly one MACRO")
    to_dbu = lambda box: tuple(round(value * dbu) for value in box)
    return {
        "dbu": dbu,
        "size": (round(size[0] * dbu), round(size[1] * dbu)),
        "pins": pins,
        "obstructions": [(layer, to_dbu(box)) for layer, box in obstructions],
    }


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(targets, boxes):
    """Area of the targets that no box covers, on the grid of all their edges."""
    xs = sorted({box[i] for box in targets + boxes for i in (0, 2)})
    ys = sorted({box[i] for box in targets + boxes for i in (1, 3)})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            inside = lambda box: box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3]
            if any(inside(box) for box in targets) and not any(inside(box) for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def main():
    if len(sys.argv) != 2:
        print("usage: check_abstract.py LEF")
        return 2
    path = sys.argv[1]
    try:
        lef = read_lef(path)
    except OSError as error:
        print(f"CHECK-ABSTRACT ERROR cannot read {path}: {error.strerror}")
        return 2
    except (Unparsed, ValueError) as error:
        print(f"CHECK-ABSTRACT ERROR unparsed {path}: {error}")
        return 2

    failures = 0

    def judge(ok, what):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {what}")
        failures += not ok

    dbu = lef["dbu"]
    um = lambda value: f"{value / dbu:.3f}"
    width, height = lef["size"]

    # KEEP-OUT
    # 20 x 20 um, centred north-south, its centre 40% of the die's length from the west edge
    centre_x = round(0.4 * width)
    centre_y = height // 2
    half = 10 * dbu
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    print(f"keep-out {' '.join(um(value) for value in keepout)} um in a die of {um(width)} x {um(height)} um")

    obstructions = lef["obstructions"]
    intruders = [
        f"{layer} {' '.join(um(value) for value in box)}"
        for layer, box in obstructions
        if layer in OPEN_IN_KEEPOUT and overlaps(box, keepout)
    ]
    judge(not intruders, f"no obstruction on M1 to M5 in the keep-out {intruders}")

    # COVER
    die = (0, 0, width, height)
    kx0, ky0, kx1, ky1 = keepout
    around = [(0, 0, width, ky0), (0, ky1, width, height), (0, ky0, kx0, ky1), (kx1, ky0, width, ky1)]
    layers = OCCUPIED + sorted({layer for layer, _ in obstructions} - set(OCCUPIED))
    for layer in layers:
        boxes = [box for name, box in obstructions if name == layer]
        clipped = [
            (max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height))
            for box in boxes
            if overlaps(box, die)
        ]
        gap = uncovered(around, clipped)
        judge(gap == 0, f"{layer} obstructed over the block outside the keep-out ({gap / dbu / dbu:.3f} um2 open)")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            judge(False, f"{name} pin")
            continue
        judge(pin["use"] == use, f"{name} pin USE {pin['use']}, wanted {use}")
        missing = [layer for layer in SUPPLY_LAYERS if layer not in pin["layers"]]
        judge(not missing, f"{name} shapes on {' and '.join(SUPPLY_LAYERS)} (on {' '.join(sorted(pin['layers']))})")

    if failures:
        print(f"CHECK-ABSTRACT FAIL {failures}")
        return 1
    print("CHECK-ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
