#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py
# Pin table of the LEF abstract as reStructuredText
# ----------------------------------------------------------------------

import re
import sys
import textwrap
from pathlib import Path

EDGE_ORDER = ["west", "south", "east", "north"]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_abstract(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE in the macro")
    width, height = float(size[1]), float(size[2])

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    layer = found[1]
                found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                if found:
                    shapes.append((layer, *map(float, found.groups())))
        pins.append({
            "name": name,
            "direction": direction[1].lower() if direction else "",
            "use": use[1].lower() if use else "signal",
            "shapes": shapes,
        })
    return width, height, pins


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    touching = []
    if abs(x1) < 1e-3:
        touching.append("west")
    if abs(x2 - width) < 1e-3:
        touching.append("east")
    if abs(y1) < 1e-3:
        touching.append("south")
    if abs(y2 - height) < 1e-3:
        touching.append("north")
    return touching


def simple_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def run_of(lef_path):
    manifest = Path(lef_path).with_name("manifest.txt")
    if not manifest.exists():
        raise SystemExit(f"{manifest}: missing, so the table can't name its run")
    text = manifest.read_text()
    commit = re.search(r"^commit\s+(\w+)", text, re.M)
    tree = re.search(r"^tree\s+(\w+)", text, re.M)
    if not commit or not tree:
        raise SystemExit(f"{manifest}: no commit or tree line")
    return commit[1][:7], tree[1]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_table.py ABSTRACT.lef OUTPUT.rst")
    lef_path, output_path = sys.argv[1], sys.argv[2]
    width, height, pins = read_abstract(lef_path)
    commit, tree = run_of(lef_path)

    faults = []
    signals = []
    supplies = []
    for pin in pins:
        if not pin["shapes"]:
            faults.append(f"{pin['name']}: no shape")
            continue
        if pin["use"] in ("power", "ground"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            strap_width = min(min(shape[3] - shape[1], shape[4] - shape[2]) for shape in pin["shapes"])
            supplies.append([pin["name"], pin["use"], ", ".join(layers), len(pin["shapes"]), f"{strap_width:.2f}"])
            continue
        edges = {edge for shape in pin["shapes"] for edge in edge_of(shape, width, height)}
        if len(edges) != 1:
            faults.append(f"{pin['name']}: on edges {sorted(edges) or 'none'}")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        signals.append({
            "name": pin["name"],
            "direction": pin["direction"],
            "edge": edges.pop(),
            "layer": layer,
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
        })
    if faults:
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr)
        raise SystemExit(f"{lef_path}: {len(faults)} pins without a shape on one edge")

    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin["edge"]),
                                  pin["y"] if pin["edge"] in ("west", "east") else pin["x"],
                                  natural_key(pin["name"])))
    counts = {edge: sum(pin["edge"] == edge for pin in signals) for edge in EDGE_ORDER}
    built = f"commit {commit}" if tree == "clean" else f"commit {commit}, built from a modified working tree"

    lines = [
        ".. Generated by scripts/pin_table.py (make pin-table) from the LEF abstract of the hand-off",
        "   views. The integration notes include this file.",
        "",
        *textwrap.wrap(
            f"The abstract is a rectangle of {width:.2f} by {height:.2f} um with its origin at the "
            f"lower left corner. It has {len(signals)} signal pins, each on one edge of the die, and "
            f"{len(supplies)} supply pins, taken from the hand-off views of {built}. The signal pins "
            f"are listed below by edge, counter-clockwise from the west edge ({counts['west']} west, "
            f"{counts['south']} south, {counts['east']} east, {counts['north']} north), with the "
            f"centre of each pin shape.", 76, break_on_hyphens=False),
        "",
    ]
    rows = [[pin["name"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.2f}", f"{pin['y']:.2f}"]
            for pin in signals]
    lines += simple_table("Signal pins", ["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"], rows)
    lines += [
        "",
        "The supply pins are straps across the block, as the following table gives.",
        "",
    ]
    lines += simple_table("Supply pins", ["Pin", "Use", "Layer", "Straps", "Width (um)"], supplies)
    Path(output_path).write_text("\n".join(lines) + "\n")
    print(f"{output_path}: {len(signals)} signal pins, {len(supplies)} supply pins")


if __name__ == "__main__":
    main()
