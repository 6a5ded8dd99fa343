#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prefix_modules.py
# Renames the modules of a source set by a prefix
# ----------------------------------------------------------------------
"""Copy Verilog sources with each module that they define renamed.

Every whole word that equals the name of a module defined in the sources
is given the prefix, so the declarations and the instances change
together. Cells and macros of the kit, which the sources only
instantiate, keep their names.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    texts = {Path(path): Path(path).read_text() for path in args.sources}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    if not names:
        sys.exit("prefix_modules: no module found")

    pattern = re.compile(r"(?<![\w$`.])(" + "|".join(sorted(names)) + r")\b")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        left = set(re.findall(r"^\s*module\s+(\w+)", renamed, flags=re.M)) & names
        if left:
            sys.exit(f"prefix_modules: {path} still declares {sorted(left)}")
        (out / path.name).write_text(renamed)
    print(f"prefix_modules: {len(names)} modules renamed with {args.prefix} into {out}")


if __name__ == "__main__":
    main()
