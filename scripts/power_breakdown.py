#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Power by unit and kind from a per-instance table
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import threading
from collections import defaultdict

KINDS = ["flip-flops", "clock gates", "tree buffers", "other cells", "macros"]

SHARED_TREE  = "shared tree"
SHARED_LOGIC = "shared logic"
TOP_LEVEL    = "top-level glue"
SPARES       = "spares"
FILL         = "fill"
UNLOADED     = "tie cells without a load"

UNIT_NAME    = re.compile(r"^(u_[A-Za-z0-9_]+(\[\d+\])?)(\.|$)")
REGISTER     = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE   = re.compile(r"^sg13g2_s?lgcp_")
TREE_CELL    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE_CELL     = re.compile(r"^sg13g2_tie")


def fail(message):
    print("POWER BREAKDOWN FAIL: %s" % message, flush=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ----------------------------------------------------------------------
# Layout connectivity
# ----------------------------------------------------------------------

def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            elif statement:
                statement.extend(words)
            if not statement or ";" not in words:
                continue
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            else:
                connections = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    connections.append((plain(statement[index + 1]), statement[index + 2]))
                    index += 4
                nets[plain(statement[1])] = connections
            statement = []
    if not components or not nets:
        fail("no COMPONENTS or NETS in %s" % path)
    return components, nets


# ----------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------

class Design:
    def __init__(self, components, nets, masters, clocks):
        self.components = components
        self.masters = masters
        self.drives = defaultdict(list)
        self.loads = {}
        self.inputs = defaultdict(list)
        for master in set(components.values()):
            if master not in masters:
                fail("no LEF view of %s" % master)
        for net, connections in nets.items():
            loads = []
            for inst, pin in connections:
                if inst == "PIN":
                    loads.append(("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.drives[inst].append(net)
                elif direction in ("INPUT", "INOUT"):
                    loads.append((inst, pin))
                    self.inputs[inst].append(net)
            self.loads[net] = loads
        self.clocks = clocks
        self.named = {}
        self.kind = {}
        for inst in components:
            self.named[inst] = self.name_unit(inst)

    def direction(self, inst, pin):
        master = self.masters[self.components[inst]]
        if pin not in master["pins"]:
            fail("%s has no pin %s" % (self.components[inst], pin))
        return master["pins"][pin]["direction"]

    def name_unit(self, inst):
        match = UNIT_NAME.match(inst)
        if match:
            return match.group(1)
        if inst.startswith("spare_"):
            return SPARES
        return None

    def master_kind(self, inst):
        master = self.components[inst]
        if self.masters[master]["class"].startswith("BLOCK"):
            return "macros"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if REGISTER.match(master):
            return "flip-flops"
        return "other cells"

    # The clock tree is walked from each clock port through buffers,
    # inverters and gates to the registers and macros that it clocks.
    def walk_clocks(self):
        tree = {}
        for clock in self.clocks:
            roots = [net for net, loads in self.loads.items() if ("PIN", clock) in loads]
            if len(roots) != 1:
                fail("clock port %s is on %d nets" % (clock, len(roots)))
            self.tree_sinks(roots[0], tree, set())
        return tree

    def tree_sinks(self, net, tree, path):
        sinks = set()
        for inst, pin in self.loads[net]:
            if inst == "PIN":
                continue
            master = self.components[inst]
            passes = TREE_CELL.match(master) or (CLOCK_GATE.match(master) and pin == "CLK")
            if not passes:
                sinks.add(inst)
                continue
            if inst in path:
                fail("the clock tree loops at %s" % inst)
            if inst not in tree:
                below = set()
                for output in self.drives[inst]:
                    below |= self.tree_sinks(output, tree, path | {inst})
                tree[inst] = below
            sinks |= tree[inst]
        return sinks

    # A cell of no unit by name takes the units of the loads that its
    # outputs reach through other such cells.
    def data_units(self, inst, memo, path):
        if inst in memo:
            return memo[inst]
        if inst in path:
            fail("combinational loop through %s" % inst)
        path.add(inst)
        units = set()
        for net in self.drives[inst]:
            for load, pin in self.loads[net]:
                if load == "PIN":
                    units.add(TOP_LEVEL)
                elif load in self.unit_of:
                    units.add(self.unit_of[load])
                else:
                    units |= self.data_units(load, memo, path)
        path.discard(inst)
        memo[inst] = units
        return units

    def classify(self):
        tree = self.walk_clocks()
        self.unit_of = {}
        kinds = {}

        # named cells
        for inst, unit in self.named.items():
            if unit is not None and inst not in tree:
                self.unit_of[inst] = unit
            kinds[inst] = self.master_kind(inst)

        # clock tree
        for inst, sinks in tree.items():
            if CLOCK_GATE.match(self.components[inst]):
                kinds[inst] = "clock gates"
            else:
                kinds[inst] = "tree buffers"
        for inst, sinks in tree.items():
            if inst in self.unit_of:
                continue
            units = set()
            for sink in sinks:
                unit = self.unit_of.get(sink)
                if unit is None:
                    fail("clock sink %s of %s has no unit by name" % (sink, inst))
                units.add(unit)
            if not units:
                fail("clock tree cell %s clocks nothing" % inst)
            self.unit_of[inst] = units.pop() if len(units) == 1 else SHARED_TREE

        # the rest, by what it feeds
        memo = {}
        loose = []
        for inst in self.components:
            if inst in self.unit_of:
                continue
            master = self.masters[self.components[inst]]
            if not self.drives[inst] and not self.inputs[inst]:
                if master["class"].startswith("CORE SPACER") or "fill" in self.components[inst]:
                    self.unit_of[inst] = FILL
                    continue
                loose.append(inst)
                continue
            if not self.drives[inst]:
                continue
            units = self.data_units(inst, memo, set())
            if not units:
                loose.append(inst)
                continue
            self.unit_of[inst] = units.pop() if len(units) == 1 else SHARED_LOGIC

        # Cells whose outputs reach no unit, such as antenna diodes or a
        # buffer left driving one, take the units of what drives them.
        pending = [inst for inst in self.components if inst not in self.unit_of and inst not in loose] + loose
        loose = []
        while pending:
            left = []
            for inst in pending:
                units = set()
                for net in self.inputs[inst]:
                    units |= self.net_driver_units(net)
                if units:
                    self.unit_of[inst] = units.pop() if len(units) == 1 else SHARED_LOGIC
                else:
                    left.append(inst)
            if len(left) == len(pending):
                loose = left
                break
            pending = left

        # A tie cell whose net reaches no pin serves nothing. It is counted
        # under a name of its own and listed, so that it is not hidden.
        self.unloaded = sorted(inst for inst in loose if TIE_CELL.match(self.components[inst])
                               and not self.inputs[inst]
                               and all(not self.loads[net] for net in self.drives[inst]))
        for inst in self.unloaded:
            self.unit_of[inst] = UNLOADED
        loose = [inst for inst in loose if inst not in self.unit_of]
        if loose:
            fail("%d instances have no unit, such as %s" % (len(loose), ", ".join(sorted(loose)[:5])))
        self.kinds = kinds
        self.tree = tree

    def net_driver_units(self, net):
        if not hasattr(self, "net_driver"):
            self.net_driver = {}
            for inst, nets in self.drives.items():
                for driven in nets:
                    self.net_driver[driven] = inst
        driver = self.net_driver.get(net)
        if driver is None:
            ports = [load for load in self.loads[net] if load[0] == "PIN"]
            return {TOP_LEVEL} if ports else set()
        if driver not in self.unit_of:
            return set()
        return {self.unit_of[driver]}


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def unit_order(unit):
    special = [TOP_LEVEL, SHARED_LOGIC, SHARED_TREE, SPARES, FILL, UNLOADED]
    if unit in special:
        return (1, special.index(unit), 0, unit)
    match = re.match(r"^(.*)\[(\d+)\]$", unit)
    if match:
        return (0, 0, match.group(1), int(match.group(2)))
    return (0, 0, unit, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    design = Design(components, nets, masters, args.clock)
    design.classify()

    # per-instance table
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(int))
    table_total = 0.0
    seen = set()
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s has the header %s" % (args.table, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: not a table row: %s" % (args.table, number, line.strip()))
            inst, cell = fields[0], fields[1]
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                fail("%s:%d: not a number: %s" % (args.table, number, line.strip()))
            if inst not in components:
                fail("%s:%d: %s is not in %s" % (args.table, number, inst, args.def_file))
            if components[inst] != cell:
                fail("%s:%d: %s is a %s in the layout" % (args.table, number, inst, components[inst]))
            if inst in seen:
                fail("%s:%d: %s is listed twice" % (args.table, number, inst))
            seen.add(inst)
            unit = design.unit_of[inst]
            kind = design.kinds[inst]
            power[unit][kind] += figures[3]
            count[unit][kind] += 1
            table_total += figures[3]
    if len(seen) != len(components):
        fail("%s lists %d instances, the layout has %d" % (args.table, len(seen), len(components)))

    # unit by kind in mW
    units = sorted(power, key=unit_order)
    width = max(len(unit) for unit in units + ["unit"]) + 2
    lines = []
    if args.title:
        lines.append(args.title)
        lines.append("")
    lines.append("Power in mW by unit and kind")
    lines.append("")
    head = "%-*s" % (width, "unit") + "".join("%14s" % kind for kind in KINDS) + "%14s%10s" % ("total", "cells")
    rule = "-" * len(head)
    lines += [head, rule]
    kind_sums = defaultdict(float)
    grand = 0.0
    for unit in units:
        total = sum(power[unit].values())
        grand += total
        row = "%-*s" % (width, unit)
        for kind in KINDS:
            row += "%14.3f" % (power[unit][kind] * 1000.0) if count[unit][kind] else "%14s" % "-"
            kind_sums[kind] += power[unit][kind]
        row += "%14.3f%10d" % (total * 1000.0, sum(count[unit].values()))
        lines.append(row)
    lines.append(rule)
    row = "%-*s" % (width, "total")
    for kind in KINDS:
        row += "%14.3f" % (kind_sums[kind] * 1000.0)
    row += "%14.3f%10d" % (grand * 1000.0, len(seen))
    lines.append(row)
    row = "%-*s" % (width, "cells")
    for kind in KINDS:
        row += "%14d" % sum(count[unit][kind] for unit in units)
    lines.append(row)

    if abs(grand - table_total) > 1e-9 * max(1.0, abs(table_total)):
        fail("rows sum to %.6f mW, the table to %.6f mW" % (grand * 1000.0, table_total * 1000.0))
    if design.unloaded:
        lines.append("")
        lines.append("Tie cells without a load: %s" % ", ".join(design.unloaded))
    lines.append("")
    lines.append("POWER BREAKDOWN PASS: %d instances, %.3f mW, equal to the table's total" % (len(seen), table_total * 1000.0))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# Cones of logic can be deeper than the default stack allows.
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
