#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL views_lef: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"no UNITS line in {path}")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not match:
        fail(f"no DIEAREA in {path}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        fail(f"DIEAREA of {path} has {len(points)} points")

    return units, points


# Rectangles that tile a rectilinear polygon, one row of them per band between vertex heights
def slabs(points):
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            fail("the die polygon is not rectilinear")
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, ya, yb in edges if ya < middle < yb)
        if len(crossings) % 2:
            fail("the die polygon is open")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--empty-layers", default="", help="layers above the supply layer that the block leaves empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, points = read_def(args.def_file)
    outline = slabs(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    empty = set(args.empty_layers.split())

    lines = open(args.lef).read().split("\n")
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        fail(f"no SIZE in {args.lef}")
    width, height = re.findall(r"[-\d.]+", size)[:2]
    if (round(float(width) * units), round(float(height) * units)) != (box[2] - box[0], box[3] - box[1]):
        fail(f"SIZE {width} x {height} of {args.lef} is not the DEF's die box")
    text = "\n".join(lines)
    for use in ("POWER", "GROUND"):
        if not re.search(rf"USE {use} ;\s*PORT\s*LAYER {re.escape(args.supply_layer)} ;", text):
            fail(f"{args.lef} has no {use.lower()} pin on {args.supply_layer}")

    # The abstract writer obstructs the whole box on every layer, the top's notch included. The
    # copy is obstructed over the die polygon only, and not at all on the layers named empty.
    full = "RECT " + " ".join(microns(value, units) for value in box) + " ;"
    output = []
    in_obs = False
    layer = None
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
            if layer in empty:
                continue
        elif in_obs and layer in empty:
            continue
        elif in_obs and " ".join(stripped.split()) == full:
            indent = line[:len(line) - len(line.lstrip())]
            output += [indent + "RECT " + " ".join(microns(v, units) for v in rect) + " ;" for rect in outline]
            replaced += 1
            continue
        output.append(line)
    if not replaced:
        fail(f"no obstruction over the die box in {args.lef}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"views_lef: {len(outline)} outline rectangles on {replaced} layers, "
          f"obstruction dropped on {' '.join(sorted(empty)) or 'no layer'}")


if __name__ == "__main__":
    main()
