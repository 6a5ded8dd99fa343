#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_diff.py
# Changed mask layers between a base and a revised GDS
# ----------------------------------------------------------------------

import argparse
import os
import sys
import textwrap
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

KIT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"
SHOWN_LAYERS = "Activ,GatPoly,Cont,nSD,pSD,NWell,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2"
LISTED = 40

METHOD = """\
Method: cell-by-cell comparison of both hierarchies from the top cell down
(KLayout LayoutDiff, cells matched by name, shapes compared exactly with
their type, texts with their string and placement, properties ignored).
A layer differs where a cell under the top holds a shape on it that the
other file lacks, or where an instance added, removed or moved in any cell
has a master that holds the layer. Added and removed areas come from a flat
XOR of both files on that layer, taken only inside the windows that hold
the differences, since the geometry outside them is equal by the
comparison. Shape counts count the shapes of each cell under the top once."""


class Failure(Exception):
    pass


def parse_arguments():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT_TECH
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", required=True,
                        help="comma-separated mask layers that may change, such as Metal2,Via2")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lyp", default=str(kit / "sg13g2.lyp"))
    parser.add_argument("--map", dest="map_file", default=str(kit / "sg13g2.map"))
    parser.add_argument("--show", default=SHOWN_LAYERS,
                        help="mask layers whose drawing row is listed even where neither file holds them")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------

def read_layer_names(lyp_path, map_path):
    names = {}
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer table {lyp_path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise Failure(f"no layers in {lyp_path}")

    # The stream map is what the flow writes its GDS with. Its rows for the
    # metal stack must name the same mask as the display table, or a layer
    # could be reported under the wrong name.
    try:
        lines = Path(map_path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the kit's layer map {map_path}: {error}")
    rows = 0
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            continue
        rows += 1
        name, kind, layer, datatype = fields
        key = (int(layer), int(datatype))
        if name in ("NAME", "COMP", "DIEAREA"):
            names.setdefault(key, f"{kind.split('/')[0]}.{name.lower()}")
            continue
        if key not in names:
            names[key] = f"{name}.{kind.split(',')[0].lower()}"
        elif mask_of(names[key]) != name:
            raise Failure(f"layer tables disagree on {key[0]}/{key[1]}: "
                          f"{names[key]} in {lyp_path}, {name} in {map_path}")
    if rows == 0:
        raise Failure(f"no layer rows in {map_path}")
    return names


def mask_of(name):
    return name.split(".")[0]


def split_list(text):
    return [item.strip() for item in text.split(",") if item.strip()]


# ----------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------

def read_layout(path, top_name, role):
    if not Path(path).is_file():
        raise Failure(f"{role} file {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {role} file {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"no top cell {top_name} in {role} file {path}")
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shape_counts(layout, top, indexes):
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    return {key: sum(cell.shapes(index).size() for cell in cells)
            for key, index in indexes.items()}


# ----------------------------------------------------------------------
# Structural comparison
# ----------------------------------------------------------------------

class Differences:
    """Gathers the events of LayoutDiff by cell name and layer."""

    def __init__(self):
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(lambda: defaultdict(lambda: [[], []]))
        self.texts = defaultdict(lambda: defaultdict(lambda: [0, 0]))
        self.instances = defaultdict(lambda: [[], []])
        self.cells_only = [[], []]
        self.dbu = None

    def attach(self, diff):
        diff.on_dbu_differs(lambda dbu_a, dbu_b: setattr(self, "dbu", (dbu_a, dbu_b)))
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.cells_only[0].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.cells_only[1].append(cell.name))
        diff.on_instance_in_a_only(lambda instance, prop_id: self.add_instance(0, instance))
        diff.on_instance_in_b_only(lambda instance, prop_id: self.add_instance(1, instance))
        diff.on_polygon_in_a_only(lambda polygon, prop_id: self.add_shape(0, polygon))
        diff.on_polygon_in_b_only(lambda polygon, prop_id: self.add_shape(1, polygon))
        diff.on_box_in_a_only(lambda box, prop_id: self.add_shape(0, db.Polygon(box)))
        diff.on_box_in_b_only(lambda box, prop_id: self.add_shape(1, db.Polygon(box)))
        diff.on_path_in_a_only(lambda path, prop_id: self.add_shape(0, path.polygon()))
        diff.on_path_in_b_only(lambda path, prop_id: self.add_shape(1, path.polygon()))
        diff.on_edge_in_a_only(lambda edge, prop_id: self.add_shape(0, db.Polygon(edge.bbox().enlarged(1))))
        diff.on_edge_in_b_only(lambda edge, prop_id: self.add_shape(1, db.Polygon(edge.bbox().enlarged(1))))
        diff.on_text_in_a_only(lambda text, prop_id: self.add_text(0))
        diff.on_text_in_b_only(lambda text, prop_id: self.add_text(1))

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else cell_b.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def add_instance(self, side, instance):
        self.instances[self.cell][side].append(instance.dup())

    def add_shape(self, side, polygon):
        self.shapes[self.cell][self.layer][side].append(polygon.dup())

    def add_text(self, side):
        self.texts[self.cell][self.layer][side] += 1


def compare_structure(layout_a, top_a, layout_b, top_b):
    differences = Differences()
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    equal = diff.compare(top_a, top_b, flags)
    if differences.dbu is not None:
        raise Failure(f"database units differ: {differences.dbu[0]} and {differences.dbu[1]} um")
    return equal, differences


# ----------------------------------------------------------------------
# Windows and areas
# ----------------------------------------------------------------------

def placements(layout, top, index, found):
    """Every transformation of a cell into the top, memoized in found."""
    if index == top.cell_index():
        return [db.ICplxTrans()]
    if index not in found:
        transforms = []
        for parent in layout.cell(index).each_parent_inst():
            outer = placements(layout, top, parent.parent_cell_index(), found)
            for member in parent.child_inst().cell_inst.each_cplx_trans():
                transforms.extend(transform * member for transform in outer)
        found[index] = transforms
    return found[index]


def instance_boxes(layout, instance):
    boxes = {}
    for index in layout.layer_indexes():
        box = instance.bbox_per_layer(layout, index)
        if not box.empty():
            info = layout.get_info(index)
            boxes[(info.layer, info.datatype)] = box
    return boxes


def collect_windows(differences, layouts):
    local = defaultdict(lambda: defaultdict(db.Region))
    tally = defaultdict(lambda: defaultdict(lambda: [0, 0]))

    for cell_name, by_layer in differences.shapes.items():
        for key, sides in by_layer.items():
            for polygon in sides[0] + sides[1]:
                local[cell_name][key].insert(polygon)
            tally[cell_name][key][0] += len(sides[0]) + len(sides[1])
    for cell_name, by_layer in differences.texts.items():
        for key, sides in by_layer.items():
            tally[cell_name][key][0] += sides[0] + sides[1]
    for cell_name, sides in differences.instances.items():
        for side, instances in enumerate(sides):
            for instance in instances:
                for key, box in instance_boxes(layouts[side][0], instance).items():
                    local[cell_name][key].insert(box)
                    tally[cell_name][key][1] += 1

    windows = defaultdict(db.Region)
    found = [{}, {}]
    for cell_name, by_layer in local.items():
        transforms = []
        for side, (layout, top) in enumerate(layouts):
            if layout.cell(cell_name) is not None:
                transforms.extend(placements(layout, top, layout.cell(cell_name).cell_index(), found[side]))
        for key, region in by_layer.items():
            for transform in transforms:
                windows[key].insert(region.transformed(transform))
    for region in windows.values():
        region.merge()
    return windows, tally


def flat_within(layout, top, indexes, key, window):
    if key not in indexes:
        return db.Region()
    # A region made straight from the iterator walks the hierarchy again on
    # every boolean, so the shapes are copied into a flat region first.
    region = db.Region()
    region.insert(db.RecursiveShapeIterator(layout, top, indexes[key], window, True))
    return region & window


def window_areas(windows, layouts, indexes, dbu):
    areas = {}
    for key, window in windows.items():
        base = flat_within(*layouts[0], indexes[0], key, window)
        changed = flat_within(*layouts[1], indexes[1], key, window)
        scale = dbu * dbu
        areas[key] = ((changed - base).area() * scale, (base - changed).area() * scale)
    return areas


# ----------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------

def instance_name(layout, top, instance):
    for candidate in top.each_overlapping_inst(instance.bbox(layout)):
        if candidate.cell_inst == instance and candidate.prop_id:
            values = [str(value) for _, value in layout.properties(candidate.prop_id)]
            return " ".join(values)
    return "(unnamed)"


def describe_instance(layout, instance):
    text = f"{layout.cell(instance.cell_index).name} {instance.trans}"
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb} step {instance.a} {instance.b}"
    return text


def top_instance_lines(differences, layouts, top_name):
    sides = differences.instances.get(top_name, [[], []])
    named = []
    for side in (0, 1):
        layout, top = layouts[side]
        named.append([(instance_name(layout, top, instance), describe_instance(layout, instance))
                      for instance in sides[side]])
    removed_names = defaultdict(list)
    for name, text in named[0]:
        removed_names[name].append(text)

    lines = []
    for name, text in named[1]:
        if name != "(unnamed)" and removed_names.get(name):
            lines.append(f"moved    {name}: {removed_names[name].pop(0)} -> {text}")
        else:
            lines.append(f"added    {name}: {text}")
    for name, texts in removed_names.items():
        lines.extend(f"removed  {name}: {text}" for text in texts)
    return sorted(lines, key=lambda line: (line.split()[0] != "moved", line))


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def limited(lines, label):
    if len(lines) <= LISTED:
        return lines
    return lines[:LISTED] + [f"... {len(lines) - LISTED} more {label}"]


def compare(arguments, out):
    names = read_layer_names(arguments.lyp, arguments.map_file)
    masks = {mask_of(name) for name in names.values()}
    allowed = split_list(arguments.allow)
    shown = split_list(arguments.show)
    unknown = sorted(set(allowed + shown) - masks)
    if unknown:
        raise Failure(f"not a mask layer of the kit's layer table: {', '.join(unknown)}")
    drawing = {mask_of(name): key for key, name in names.items() if name.endswith(".drawing")}
    missing_drawing = sorted(set(shown) - set(drawing))
    if missing_drawing:
        raise Failure(f"no drawing layer in the kit's layer table for {', '.join(missing_drawing)}")

    out(f"Base      {arguments.base}")
    out(f"Changed   {arguments.changed}")
    out(f"Top cell  {arguments.top}")
    out(f"Allowed   {', '.join(allowed)}")
    out(f"Layers    {arguments.lyp}, {arguments.map_file}")
    out("")
    out(METHOD)
    out("")

    timings = []
    start = time.monotonic()
    layout_a, top_a = read_layout(arguments.base, arguments.top, "base")
    timings.append(("read base", time.monotonic() - start))
    start = time.monotonic()
    layout_b, top_b = read_layout(arguments.changed, arguments.top, "changed")
    timings.append(("read changed", time.monotonic() - start))
    layouts = [(layout_a, top_a), (layout_b, top_b)]

    start = time.monotonic()
    equal, differences = compare_structure(layout_a, top_a, layout_b, top_b)
    timings.append(("structure", time.monotonic() - start))

    start = time.monotonic()
    indexes = [layer_indexes(layout_a), layer_indexes(layout_b)]
    counts = [shape_counts(layout_a, top_a, indexes[0]), shape_counts(layout_b, top_b, indexes[1])]
    windows, tally = collect_windows(differences, layouts)
    areas = window_areas(windows, layouts, indexes, layout_a.dbu)
    timings.append(("areas", time.monotonic() - start))

    # Rows and their verdicts
    keys = set(indexes[0]) | set(indexes[1]) | {drawing[mask] for mask in shown}
    top_name = top_a.name
    rows = []
    frozen = []
    unnamed = []
    for key in sorted(keys):
        name = names.get(key)
        cells = [cell for cell, layers in tally.items() if key in layers and cell != top_name]
        top_shapes, top_instances = tally[top_name][key] if key in tally.get(top_name, {}) else (0, 0)
        differs = bool(cells) or key in tally.get(top_name, {})
        permitted = name is not None and mask_of(name) in allowed
        added, removed = areas.get(key, (0.0, 0.0))
        result = "ok"
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
            result = "FAIL"
        if differs and not permitted:
            frozen.append(f"{name or 'unnamed'} {key[0]}/{key[1]}")
            result = "FAIL"
        rows.append([name or "unnamed", f"{key[0]}/{key[1]}",
                     counts[0].get(key, 0), counts[1].get(key, 0),
                     f"{added:.3f}", f"{removed:.3f}", top_shapes, top_instances, len(cells),
                     "yes" if differs else "no", "yes" if permitted else "no", result])

    header = ["Layer", "GDS", "Shapes base", "Shapes changed", "Added um2", "Removed um2",
              "Top shapes", "Top insts", "Cells", "Differs", "Allowed", "Result"]
    introduction = (f"Table 1 lists every layer of either file, and the drawing layer of each of "
                    f"{', '.join(shown)}. Top shapes and Top insts count the top cell's own shapes, "
                    "texts and instances that are in one file only. Cells counts the other cells "
                    "that differ on the layer.")
    for line in textwrap.wrap(introduction, 78):
        out(line)
    out("")
    for line in format_table(header, rows):
        out(line)
    out("")

    # Named differences
    cell_lines = []
    for cell in sorted(tally):
        if cell == top_name:
            continue
        layers = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in sorted(tally[cell]))
        cell_lines.append(f"{cell}: {layers}")
    out(f"Cells whose definition differs: {len(cell_lines)}")
    for line in limited(cell_lines, "cells"):
        out(f"  {line}")
    instance_lines = top_instance_lines(differences, layouts, top_name)
    out(f"Top-level instances in one file only: {len(instance_lines)}")
    for line in limited(instance_lines, "instances"):
        out(f"  {line}")
    for side, label in ((0, "base"), (1, "changed")):
        only = sorted(differences.cells_only[side])
        if only:
            out(f"Cells only in the {label} file: {', '.join(limited(only, 'cells'))}")
    for side, (layout, top) in enumerate(layouts):
        outside = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        if outside:
            out(f"Top cells other than {top_name} in the {('base', 'changed')[side]} file, "
                f"not compared: {', '.join(limited(sorted(outside), 'cells'))}")
    out("")
    out("Run time: " + ", ".join(f"{label} {seconds:.1f} s" for label, seconds in timings))

    reasons = []
    if frozen:
        reasons.append("changed layers not allowed: " + ", ".join(frozen))
    if unnamed:
        reasons.append("layers without a name in the kit's layer table: " + ", ".join(unnamed))
    if not equal and not any(row[9] == "yes" for row in rows):
        reasons.append("the files differ, but on no layer that the comparison reported")
    return reasons


def main():
    arguments = parse_arguments()
    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    start = time.monotonic()
    try:
        reasons = compare(arguments, out)
    except Failure as failure:
        reasons = [str(failure)]
    except Exception as error:
        traceback.print_exc()
        reasons = [f"crash: {type(error).__name__}: {error}"]
    out(f"Total run time {time.monotonic() - start:.1f} s")
    if reasons:
        out("layer_diff: FAIL " + "; ".join(reasons))
    else:
        out("layer_diff: PASS")

    try:
        report = Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"layer_diff: FAIL cannot write {arguments.report}: {error}")
        sys.exit(1)
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
