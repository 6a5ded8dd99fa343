#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vcd_activity.py
# Net and pin activity of a dumped window
# ----------------------------------------------------------------------

import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print("VCD ACTIVITY FAIL: %s" % message)
    sys.exit(1)


class Signal:
    __slots__ = ("value", "since", "high", "unknown", "transitions", "last_known")

    def __init__(self):
        self.value = None
        self.since = None
        self.high = 0
        self.unknown = 0
        self.transitions = 0
        self.last_known = None

    # A transition is a change between known levels, and a pass through x
    # or z between them counts once. Time at x or z counts half high, as
    # the level that the silicon would hold there is not known.
    def change(self, value, time):
        if self.value is not None:
            if self.value == "1":
                self.high += time - self.since
            elif self.value != "0":
                self.unknown += time - self.since
        if value in "01":
            if self.last_known is not None and value != self.last_known:
                self.transitions += 1
            self.last_known = value
        self.value = value
        self.since = time


# ----------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------

def read_header(handle, scope):
    timescale = None
    names = {}
    path = []
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(words[1:-1]))
            if not match:
                fail("unreadable timescale %s" % " ".join(words))
            timescale = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            path.append(words[2])
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            reference = words[4:-1]
            where = ".".join(path)
            if where == scope:
                prefix = ""
            elif where.startswith(scope + "."):
                # a cell's pin, dumped from inside the cell
                prefix = where[len(scope) + 1:] + "/"
            else:
                continue
            bits = expand(reference, width)
            for index, name in enumerate(bits):
                names.setdefault(code, []).append((index, prefix + name))
        elif keyword == "$enddefinitions":
            break
    if timescale is None:
        fail("no timescale in the dump")
    if not names:
        fail("no signal under scope %s" % scope)
    return timescale, names


# A vector var is split into its bits, most significant first as dumped.
def expand(reference, width):
    name = reference[0].lstrip("\\")
    if width == 1:
        if len(reference) > 1:
            name += reference[1]
        return [name]
    if len(reference) > 1:
        match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", reference[1])
    else:
        match = None
    if not match:
        fail("vector %s of width %d without a range" % (" ".join(reference), width))
    left, right = int(match.group(1)), int(match.group(2))
    step = -1 if left > right else 1
    indices = list(range(left, right + step, step))
    if len(indices) != width:
        fail("vector %s: range does not match width %d" % (" ".join(reference), width))
    return ["%s[%d]" % (name, index) for index in indices]


# ----------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------

def read_changes(handle, names):
    signals = {code: [Signal() for _ in bits] for code, bits in names.items()}
    time = 0
    start = None
    end = None
    skipping = None
    for line in handle:
        line = line.strip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            continue
        if head == "$":
            keyword = line.split()[0]
            if keyword == "$dumpvars" and start is None:
                start = time
            elif keyword == "$dumpoff":
                end = time
                break
            elif keyword in ("$dumpon", "$dumpall"):
                fail("%s at %d: the window must be one dump from $dumpvars to $dumpoff" % (keyword, time))
            continue
        if start is None:
            fail("value change before $dumpvars: %s" % line)
        if head in "01xzXZ":
            code = line[1:]
            if code in signals:
                signals[code][0].change(head.lower(), time)
        elif head in "bB":
            value, code = line[1:].split()
            if code in signals:
                bits = signals[code]
                value = value.lower()
                if len(value) < len(bits):
                    pad = value[0] if value[0] in "xz" else "0"
                    value = pad * (len(bits) - len(value)) + value
                for signal, level in zip(bits, value):
                    if signal.value != level:
                        signal.change(level, time)
        elif head in "rR":
            fail("real value in the dump: %s" % line)
        else:
            fail("unread line in the dump: %s" % line)
    if start is None or end is None:
        fail("the dump has no $dumpvars or no $dumpoff, so the window is not closed")
    for bits in signals.values():
        for signal in bits:
            if signal.value is None:
                fail("a signal has no value at the window start")
            signal.change(signal.value, end)
    return signals, start, end


# ----------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.vcd) as handle:
        timescale, names = read_header(handle, args.scope)
        signals, start, end = read_changes(handle, names)

    seconds = (end - start) * timescale
    if abs(seconds - args.window_ns * 1e-9) > 1e-12:
        fail("the window is %.3f ns long, expected %.3f ns" % (seconds * 1e9, args.window_ns))

    rows = []
    unknown = []
    for code, bits in names.items():
        for (index, name), signal in zip(bits, signals[code]):
            span = end - start
            rate = signal.transitions / seconds
            duty = (signal.high + 0.5 * signal.unknown) / span
            rows.append((name, rate, duty))
            if signal.unknown:
                unknown.append((name, signal.unknown / span))
    rows.sort()
    duplicates = [rows[i][0] for i in range(1, len(rows)) if rows[i][0] == rows[i - 1][0]]
    if duplicates:
        fail("%d names dumped twice, such as %s" % (len(duplicates), duplicates[0]))

    with open(args.out, "w") as out:
        out.write("# activity of %s, generated by scripts/vcd_activity.py\n" % args.vcd)
        out.write("# window %d to %d at %g s a unit, %.6g s\n" % (start, end, timescale, seconds))
        out.write("# name  transitions_per_second  fraction_high  fraction_unknown\n")
        unknown_map = dict(unknown)
        for name, rate, duty in rows:
            out.write("%s %.6g %.6g %.6g\n" % (name, rate, duty, unknown_map.get(name, 0.0)))

    print("vcd activity: %d signals over %.3f ns from %s" % (len(rows), seconds * 1e9, args.vcd))
    print("vcd activity: %d signals toggle, %d are x or z for part of the window"
          % (sum(1 for row in rows if row[1] > 0), len(unknown)))
    for name, share in sorted(unknown)[:5]:
        print("vcd activity: unknown %s for %.4f of the window" % (name, share))


if __name__ == "__main__":
    main()
