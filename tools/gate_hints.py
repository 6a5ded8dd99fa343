#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_hints.py
# Equivalence hints for the clock gate proof
# ----------------------------------------------------------------------
"""Write eqcheck hints that pair registers by name and state the enables.

usage: gate_hints.py GOLDEN NETLIST ENABLES OUT

GOLDEN is the netlist of revision 1 with load enables in place of the
lane clock gates, NETLIST the netlist of revision B. Every register of
the golden is mapped to the flip-flops of the netlist that carry its
name. ENABLES gives, for each gate enable register and each register
that one is built from, the condition under which revision 1 leaves the
registers behind it unchanged (see the file). The script stops on any register that it cannot pair and on
any name that it cannot resolve.
"""

import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Netlist flip-flops
# ----------------------------------------------------------------------

# The kit has reset flip-flops only, so synthesis builds a register that
# resets to 1 from one that resets to 0 with inverters on both sides. Its
# Q is then the complement of the register, and the hints have to say so.
FLOP_RE = re.compile(r"^\s+sg13g2_dfrbpq_\d+\s+\\?(\S+)\s+\(([^;]*?)\);", re.M | re.S)
Q_RE = re.compile(r"\.Q\(\s*\\?([^\s)]+)")
NAME_RE = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_(?:DFFE?)_([PN]{1,2})([01]?)([PN]?)_$")


def netlist_flops(path):
    """Register name -> {bit or None: (cell, inverted)}"""
    flops = defaultdict(dict)
    for match in FLOP_RE.finditer(open(path).read()):
        cell = match.group(1)
        q_pin = Q_RE.search(match.group(2))
        parts = NAME_RE.match(cell)
        if not q_pin or not parts:
            sys.exit(f"gate_hints: the flip-flop {cell} in {path} has no register name or no Q")
        name, bit, reset_value = parts.group(1), parts.group(2), parts.group(4)
        inverted = reset_value == "1"
        own_net = name if bit is None else f"{name}[{bit}]"
        if inverted and q_pin.group(1) == own_net:
            sys.exit(f"gate_hints: the flip-flop {cell} in {path} resets to 1 and drives its own name")
        flops[name][int(bit) if bit is not None else None] = (cell, inverted)
    return flops


def bits_high_first(cells):
    return sorted(cells, key=lambda bit: -1 if bit is None else bit, reverse=True)


def mask_text(flags):
    return f"{len(flags)}'b" + "".join("1" if flag else "0" for flag in flags)


# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

def word_name(name):
    return "r_" + re.sub(r"\W", "_", name)


def register_map(golden, netlist):
    lines = []
    for name in sorted(golden):
        if name not in netlist:
            sys.exit(f"gate_hints: the netlist has no flip-flop of {name}")
        # Bits that nothing reads are dropped by synthesis and stay out
        # of the map.
        bits = [bit for bit in bits_high_first(golden[name]) if bit in netlist[name]]
        if not bits:
            sys.exit(f"gate_hints: the netlist has no bit of {name}")
        word = word_name(name)
        flips = [golden[name][bit][1] != netlist[name][bit][1] for bit in bits]
        lines.append(f"word {word}_A = " + " ".join(f"A:@q:{golden[name][bit][0]}" for bit in bits))
        lines.append(f"word {word}_B = " + " ".join(f"B:@q:{netlist[name][bit][0]}" for bit in bits))
        if any(flips):
            lines.append(f"map {word}_B = {word}_A ^ {mask_text(flips)}")
        else:
            lines.append(f"map {word}_B = {word}_A")
    return lines


# ----------------------------------------------------------------------
# Enable conditions
# ----------------------------------------------------------------------

# A condition names registers of revision 1 as $name, which reads their
# true value in the golden. A bare number compared with a register takes
# the register's width.
NAME_REF_RE = re.compile(r"\$((?:\w+(?:\[\d+\])?\.)*\w+)")
COMPARE_RE = re.compile(r"\$((?:\w+(?:\[\d+\])?\.)*\w+)(\s*(?:==|!=)\s*)(\d+)\b(?!')")


class Conditions:
    def __init__(self, golden):
        self.golden = golden
        self.values = {}
        self.lines = []

    def cells(self, name):
        cells = self.golden.get(name)
        if cells is None:
            sys.exit(f"gate_hints: the condition names {name}, which is no register of the golden")
        if list(cells) != [None] and sorted(cells) != list(range(len(cells))):
            sys.exit(f"gate_hints: the condition names {name}, of which the golden lacks bits")
        return cells

    def width(self, name):
        return len(self.cells(name))

    def word(self, name):
        """The golden's flip-flops of a register, as they store it"""
        word = "c_" + re.sub(r"\W", "_", name)
        if name not in self.values:
            cells = self.cells(name)
            bits = bits_high_first(cells)
            self.lines.append(f"word {word} = " + " ".join(f"A:@q:{cells[bit][0]}" for bit in bits))
            flips = [cells[bit][1] for bit in bits]
            self.values[name] = f"({word} ^ {mask_text(flips)})" if any(flips) else word
        return word

    def value(self, name):
        """The true value of a register in the golden"""
        self.word(name)
        return self.values[name]

    def expand(self, text):
        text = COMPARE_RE.sub(lambda match: f"${match.group(1)}{match.group(2)}"
                              f"{self.width(match.group(1))}'d{match.group(3)}", text)
        return NAME_REF_RE.sub(lambda match: self.value(match.group(1)), text)


def lane_count(golden):
    lanes = 0
    while f"u_lane[{lanes}].out_valid" in golden:
        lanes += 1
    if lanes == 0:
        sys.exit("gate_hints: the golden has no lanes")
    return lanes


BANK_COUNT = 8
BANK_FIELDS = [("addr", 9), ("first", 1), ("i", 16), ("q", 16)]


def bank_part(conditions, field, width, bank):
    """One bank's field of the crossbar's bank register"""
    bank_name = f"u_crossbar.bank_{field}"
    if conditions.width(bank_name) != BANK_COUNT * width:
        sys.exit(f"gate_hints: {bank_name} is not {BANK_COUNT} fields of {width} bits")
    high, low = width * bank + width - 1, width * bank
    bank_value = conditions.value(bank_name)
    return f"{bank_value}[{high}:{low}]" if width > 1 else f"{bank_value}[{low}]"


def stage_value(conditions, bank, name, width):
    """A register of one bank's product or address stage"""
    full_name = f"u_bank[{bank}].{name}"
    if conditions.width(full_name) != width:
        sys.exit(f"gate_hints: {full_name} is not {width} bits wide")
    return conditions.value(full_name)


def lane_select(conditions):
    """Each bank field equals the AND-OR select of the lane outputs, one
    term for each bank and field, so that each is proved on its own."""
    lanes = lane_count(conditions.golden)
    fields = [("valid", 1)] + BANK_FIELDS + [("clip", 1)]
    terms = []
    for bank in range(BANK_COUNT):
        hits = [f"({conditions.value(f'u_lane[{lane}].out_valid')} & "
                f"({conditions.value(f'u_lane[{lane}].out_bank')} == 3'd{bank}))"
                for lane in range(lanes)]
        for field, width in fields:
            if field == "valid":
                select = " | ".join(hits)
            else:
                select = " | ".join(
                    f"({hit} ? {conditions.value(f'u_lane[{lane}].out_{field}')} : {width}'d0)"
                    for lane, hit in enumerate(hits))
            terms.append(f"{bank_part(conditions, field, width, bank)} == ({select})")
    return terms


def bank_hold(conditions):
    """The hold stage of every bank equals the crossbar's bank fields"""
    return [f"{stage_value(conditions, bank, f'hold_{field}', width)} == "
            f"{bank_part(conditions, field, width, bank)}"
            for bank in range(BANK_COUNT) for field, width in BANK_FIELDS]


def bank_add(conditions):
    """The add stage of every bank equals its hold stage"""
    return [f"{stage_value(conditions, bank, f'add_{field}', width)} == "
            f"{stage_value(conditions, bank, f'hold_{field}', width)}"
            for bank in range(BANK_COUNT) for field, width in BANK_FIELDS]


def bank_sum(conditions):
    """The write address of every bank equals its add stage address"""
    return [f"{stage_value(conditions, bank, 'sum_addr', 9)} == "
            f"{stage_value(conditions, bank, 'add_addr', 9)}"
            for bank in range(BANK_COUNT)]


# Conditions written by the script, one term for each bank and field
TERM_GROUPS = {
    "lane_select": lane_select,
    "bank_hold": bank_hold,
    "bank_add": bank_add,
    "bank_sum": bank_sum,
}


def condition_terms(enable, condition, conditions):
    words = condition.split()
    if any(word in TERM_GROUPS for word in words):
        unknown = [word for word in words if word not in TERM_GROUPS]
        if unknown:
            sys.exit(f"gate_hints: the enable {enable} lists {', '.join(unknown)}, which is no group of terms")
        return [term for word in words for term in TERM_GROUPS[word](conditions)]
    if not NAME_REF_RE.search(condition):
        sys.exit(f"gate_hints: the condition of {enable} names no register and no group of terms")
    return [conditions.expand(condition)]


def enable_lines(enables, netlist, conditions):
    lines = []
    gated = set()
    for line in open(enables):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        enable, _, condition = line.partition(" ")
        condition = condition.strip()
        cells = netlist.get(enable)
        if cells is None or list(cells) != [None]:
            sys.exit(f"gate_hints: the enable {enable} is no single flip-flop of the netlist")
        if enable in gated:
            sys.exit(f"gate_hints: the enable {enable} is given twice")
        if enable in conditions.golden:
            sys.exit(f"gate_hints: the enable {enable} is a register of the golden too")
        if not condition:
            sys.exit(f"gate_hints: the enable {enable} has no condition")
        cell, inverted = cells[None]
        word = word_name(enable) + "_B"
        lines.append(f"word {word} = B:@q:{cell}")
        terms = condition_terms(enable, condition, conditions)
        # The enable is set, or revision 1 holds every register behind it
        for term in terms:
            lines.append(f"inv {'~' if inverted else ''}{word} | ({term})")
        gated.add(enable)
    return lines, gated


# ----------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------

def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    golden_path, netlist_path, enables, out = sys.argv[1:]
    golden = netlist_flops(golden_path)
    netlist = netlist_flops(netlist_path)

    map_lines = register_map(golden, netlist)
    conditions = Conditions(golden)
    inv_lines, gated = enable_lines(enables, netlist, conditions)

    unpaired = sorted(set(netlist) - set(golden) - gated)
    if unpaired:
        sys.exit("gate_hints: netlist registers without a partner: " + ", ".join(unpaired))

    header = [f"# Generated by tools/gate_hints.py from {golden_path}, {netlist_path} and {enables}"]
    with open(out, "w") as handle:
        handle.write("\n".join(header + map_lines + conditions.lines + inv_lines) + "\n")


if __name__ == "__main__":
    main()
