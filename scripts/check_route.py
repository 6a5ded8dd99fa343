#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py
# Router violations and slack against the open items
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def open_items(pending):
    items = []
    for line in Path(pending).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            items.append(line.split()[0])
    return items


def listed(items, check):
    return any(re.fullmatch(item.replace("*", ".*"), check) for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="leine_acq")
    parser.add_argument("--report", default="build/leine_acq/flow/route.rpt")
    parser.add_argument("--drc", default="build/leine_acq/flow/route_drc.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Path(arguments.report).read_text()
    slack = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)$", report, re.MULTILINE)
        if match is None:
            sys.exit(f"check_route: no 'worst slack {kind}' line in {arguments.report}")
        slack[kind] = float(match.group(1))

    # Every violation of the router's report starts with its rule name
    drc_text = Path(arguments.drc).read_text()
    violations = len(re.findall(r"^\s*violation type:", drc_text, re.MULTILINE))
    if drc_text.strip() and violations == 0:
        sys.exit(f"check_route: {arguments.drc} is not empty but holds no violation line")

    items = open_items(arguments.pending)
    misses = []
    if slack["max"] < 0 and not listed(items, f"{arguments.level}:slack"):
        misses.append(f"setup slack {slack['max']:.3f} ns")
    if slack["min"] < 0 and not listed(items, f"{arguments.level}:slack"):
        misses.append(f"hold slack {slack['min']:.3f} ns")
    if violations > 0 and not listed(items, f"{arguments.level}:routing"):
        misses.append(f"{violations} router violations")

    print(f"setup slack {slack['max']:.3f} ns, hold slack {slack['min']:.3f} ns, "
          f"router violations {violations}")
    if misses:
        sys.exit("check_route: FAIL, not listed in " + arguments.pending + ": " + ", ".join(misses))
    print("check_route: PASS")


if __name__ == "__main__":
    main()
