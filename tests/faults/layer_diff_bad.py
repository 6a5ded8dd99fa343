#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_diff_bad.py
# Damaged GDS copies that the layer comparison must reject
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

ECO_LAYERS = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "layer_diff.py"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="build/leine_acq/flow/leine_acq.gds")
    parser.add_argument("--top", default="leine_acq")
    parser.add_argument("--work", help="folder for the copies, a temporary one if not given")
    return parser.parse_args()


def site_width(layout):
    lef = (KIT / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef").read_text()
    match = re.search(r"SITE\s+CoreSite\b.*?SIZE\s+([0-9.]+)\s+BY", lef, re.DOTALL)
    if match is None:
        sys.exit("layer_diff_bad: no CoreSite size in the kit's cell LEF")
    return round(float(match.group(1)) / layout.dbu)


def free_layer():
    lyp = (KIT / "libs.tech/klayout/tech/sg13g2.lyp").read_text()
    used = set(re.findall(r"<source>(\d+/\d+)", lyp))
    for datatype in range(256):
        if f"255/{datatype}" not in used:
            return 255, datatype
    sys.exit("layer_diff_bad: no free layer number at 255")


# ----------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------

def marker_box(top):
    die = top.bbox()
    return db.Box(die.left + 10000, die.bottom + 10000, die.left + 12000, die.bottom + 12000)


def add_shape(layout, top, layer, datatype, path):
    shapes = top.shapes(layout.layer(layer, datatype))
    shape = shapes.insert(marker_box(top))
    layout.write(str(path))
    shapes.erase(shape)
    return f"box {marker_box(top)} on {layer}/{datatype}"


def move_cell(layout, top, path):
    step = site_width(layout)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap|antenna)", name):
            break
    else:
        sys.exit("layer_diff_bad: no standard cell instance in the top cell")
    before = instance.trans
    instance_name = " ".join(str(value) for _, value in layout.properties(instance.prop_id))
    instance.trans = db.Trans(db.Vector(step, 0)) * before
    layout.write(str(path))
    instance.trans = before
    return f"{instance_name} ({name}) moved by {step} dbu, one site", instance_name


def rename_top(layout, top, path):
    name = top.name
    top.name = name + "_renamed"
    layout.write(str(path))
    top.name = name
    return f"top cell renamed {name}_renamed"


def copy(base, path):
    shutil.copyfile(base, path)
    return "byte copy"


def truncate(base, path):
    size = Path(base).stat().st_size
    with open(base, "rb") as source, open(path, "wb") as target:
        target.write(source.read(size // 2))
    return f"first {size // 2} of {size} bytes"


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_check(base, changed, top, report):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    start = time.monotonic()
    result = subprocess.run([python, str(SCRIPT), "--base", base, "--changed", str(changed),
                             "--top", top, "--allow", ECO_LAYERS, "--report", str(report)],
                            capture_output=True, text=True)
    seconds = time.monotonic() - start
    lines = result.stdout.strip().splitlines()
    return result.returncode, (lines[-1] if lines else ""), result.stdout, seconds


def row(stdout, layer):
    for line in stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == layer:
            return fields
    return None


def table_rows(stdout):
    rows = []
    for line in stdout.splitlines():
        fields = line.split()
        if len(fields) == 12 and re.fullmatch(r"\d+/\d+", fields[1]):
            rows.append(fields)
    return rows


def main():
    arguments = parse_arguments()
    work = Path(arguments.work or tempfile.mkdtemp(prefix="layer_diff_bad_"))
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"layer_diff_bad: no top cell {arguments.top} in {arguments.base}")
    unnamed = free_layer()

    # Each case gives its copy, the verdict it must get and a test of the output
    moved = {}

    def moved_copy(path):
        text, name = move_cell(layout, top, path)
        moved["name"] = name
        return text

    cases = [
        ("identical copy", lambda path: copy(arguments.base, path),
         "PASS", lambda out: not any(fields[9] == "yes" for fields in table_rows(out))),
        ("Metal2 shape added", lambda path: add_shape(layout, top, 10, 0, path),
         "PASS", lambda out: (row(out, "Metal2.drawing") or [""] * 12)[9:11] == ["yes", "yes"]),
        ("Metal5 shape added", lambda path: add_shape(layout, top, 67, 0, path),
         "FAIL", lambda out: "Metal5.drawing 67/0" in out.splitlines()[-1]),
        ("cell moved by one site", moved_copy,
         "FAIL", lambda out: f"moved    {moved['name']}:" in out and "Activ.drawing 1/0" in out.splitlines()[-1]),
        ("shape on an unnamed layer", lambda path: add_shape(layout, top, *unnamed, path),
         "FAIL", lambda out: f"{unnamed[0]}/{unnamed[1]}" in out.splitlines()[-1]),
        ("top cell missing", lambda path: rename_top(layout, top, path),
         "FAIL", lambda out: "no top cell" in out.splitlines()[-1]),
        ("truncated file", lambda path: truncate(arguments.base, path),
         "FAIL", lambda out: "cannot read" in out.splitlines()[-1]),
    ]

    passed = failed = 0
    for number, (label, make_copy, verdict, holds) in enumerate(cases, 1):
        path = work / f"case{number}.gds"
        report = work / f"case{number}.txt"
        change = make_copy(path)
        status, last, stdout, seconds = run_check(arguments.base, path, arguments.top, report)
        expected_status = 0 if verdict == "PASS" else 1
        good = (status == expected_status and last.startswith(f"layer_diff: {verdict}")
                and holds(stdout))
        passed += good
        failed += not good
        print(f"case {number} {label}: {change}")
        print(f"  expected {verdict}, exit {status} in {seconds:.1f} s, {'as expected' if good else 'NOT AS EXPECTED'}")
        print(f"  {last}")
        path.unlink(missing_ok=True)

    if not arguments.work:
        shutil.rmtree(work, ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
