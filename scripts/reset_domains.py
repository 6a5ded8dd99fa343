#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_domains.py
# Asynchronous reset assertion against the D cones of a gate netlist
# ----------------------------------------------------------------------
"""Storage elements whose data inputs an asynchronously asserted reset reaches."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from itertools import product

# First stages of the synchronizers, by instance name
SYNC_STAGE = "sync.stage1_q"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text or None
        self.clock_pins = set()
        self.async_pins = set()
        self.async_active = {}     # pin -> level that clears or sets
        self.next_state = None
        self.storage = False

    def function_pins(self, text):
        return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))


def parse_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        group = None
        group_depth = 0
        for raw in text.split("\n"):
            line = raw.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
                if match and pin is None and group is None:
                    pin = {"name": match.group(1)}
                    pin_depth = depth
                match = re.match(r'(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(', line)
                if match and group is None and pin is None:
                    cell.storage = True
                    group = match.group(1)
                    group_depth = depth
                if pin is not None:
                    for key in ("direction", "function", "clock"):
                        match = re.match(key + r'\s*:\s*"?([^";]+)"?\s*;', line)
                        if match:
                            pin[key] = match.group(1).strip()
                if group is not None:
                    for key in ("clear", "preset"):
                        match = re.match(key + r'\s*:\s*"([^"]+)"\s*;', line)
                        if match:
                            text = match.group(1).strip()
                            for name in cell.function_pins(text):
                                cell.async_pins.add(name)
                                cell.async_active[name] = 0 if text.startswith("!") else 1
                    match = re.match(r'next_state\s*:\s*"([^"]+)"\s*;', line)
                    if match:
                        cell.next_state = match.group(1).strip()
                    match = re.match(r'(clocked_on|enable)\s*:\s*"([^"]+)"\s*;', line)
                    if match:
                        cell.clock_pins.update(cell.function_pins(match.group(2)))
            depth += raw.count("{") - raw.count("}")
            if pin is not None and depth <= pin_depth:
                direction = pin.get("direction")
                if direction == "input":
                    cell.inputs.append(pin["name"])
                    if pin.get("clock") == "true":
                        cell.clock_pins.add(pin["name"])
                elif direction == "output":
                    cell.outputs[pin["name"]] = pin.get("function")
                pin = None
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# ----------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Unreadable("function %r has characters this reader does not know" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda env, inner=inner: 1 - inner(env)
        elif token == "(":
            node = either()
            if take() != ")":
                raise Unreadable("function %r: unbalanced parentheses" % text)
        elif token in ("0", "1"):
            value = int(token)
            node = lambda env, value=value: value
        else:
            node = lambda env, token=token: env[token]
        while peek() == "'":
            take()
            inner = node
            node = lambda env, inner=inner: 1 - inner(env)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = lambda env, a=node, b=right: a(env) ^ b(env)
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            node = lambda env, a=node, b=right: a(env) & b(env)
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            node = lambda env, a=node, b=right: a(env) | b(env)
        return node

    tree = either()
    if position[0] != len(tokens):
        raise Unreadable("function %r was not read to its end" % text)
    return tree


# ----------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = []
    aliases = []
    # Statements end at ';' outside escaped names. Escaped names end at white space.
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    modules = 0
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module"):
                modules += 1
                continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if match:
            name = net_name(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if re.match(r"wire\b", statement):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if match:
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    if not net.endswith("}"):
                        raise Unreadable("bus connection not understood: %s" % net[:80])
                    # A bus: each bit becomes a pin of its own, most significant first
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                else:
                    pins[pin] = net_name(net) if net else None
            instances.append((match.group(1), net_name(match.group(2)), pins))
            continue
        raise Unreadable("netlist statement not understood: %s" % statement[:120])
    if modules != 1:
        raise Unreadable("expected one flat module, found %d" % modules)
    return ports, instances, aliases


# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

# Exit status: 0 with no finding, 1 with findings, 2 when the netlist, a
# library or the allowance file cannot be read completely.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="reset port, asserted asynchronously")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--edge-reset", action="append", default=[],
                        help="net of a reset that asserts at a clock edge, active low")
    parser.add_argument("--allow", help="file of 'PATTERN reason' lines")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = parse_liberty(args.liberty)
        ports, instances, aliases = parse_netlist(args.netlist)
    except (OSError, Unreadable) as error:
        print("reset_domains: ERROR %s" % error)
        return 2

    allowances = []
    if args.allow:
        with open(args.allow) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                pattern, _, reason = line.partition(" ")
                if not reason.strip():
                    print("reset_domains: ERROR allowance %s has no reason" % pattern)
                    return 2
                allowances.append([pattern, reason.strip(), 0])

    for reset in args.reset:
        if ports.get(reset) != "input":
            print("reset_domains: ERROR reset %s is not an input port" % reset)
            return 2

    # Net aliases from assign statements
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    constants = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
    for item in args.constant:
        name, _, value = item.partition("=")
        if ports.get(name) != "input" or value not in ("0", "1"):
            print("reset_domains: ERROR constant %s is not an input port set to 0 or 1" % item)
            return 2
        constants[name] = int(value)

    const_of = {}
    for net, value in constants.items():
        const_of[find(net)] = value
    base_nets = set(const_of)

    drivers = {}
    fanout = defaultdict(list)
    storage = []
    combinational = []
    functions = {}
    for cell_name, name, pins in instances:
        if cell_name.startswith("RM_") and cell_name not in cells:
            # A memory macro: its clocks end in CLK, its outputs are DOUT, all else is data
            macro = Cell(cell_name)
            macro.storage = True
            for pin in pins:
                base = pin.split("[")[0]
                if base.endswith("DOUT"):
                    macro.outputs[pin] = None
                else:
                    macro.inputs.append(pin)
                    if base.endswith("CLK"):
                        macro.clock_pins.add(pin)
            cells[cell_name] = macro
        cell = cells.get(cell_name)
        if cell is None:
            print("reset_domains: ERROR no library cell %s (instance %s)" % (cell_name, name))
            return 2
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in cell.outputs:
                drivers[find(net)] = (name, pin)
            elif pin in cell.inputs:
                fanout[find(net)].append((name, pin))
            else:
                print("reset_domains: ERROR pin %s of %s is not in the library" % (pin, cell_name))
                return 2
        if cell.storage:
            storage.append(name)
        else:
            combinational.append(name)
            if cell_name not in functions:
                try:
                    functions[cell_name] = {pin: (cell.function_pins(text), compile_function(text))
                                            for pin, text in cell.outputs.items() if text}
                except Unreadable as error:
                    print("reset_domains: ERROR %s: %s" % (cell_name, error))
                    return 2
                if len(functions[cell_name]) != len(cell.outputs):
                    print("reset_domains: ERROR output of %s has no function" % cell_name)
                    return 2
    by_name = {name: (cell_name, pins) for cell_name, name, pins in instances}

    # Constants, in topological order of the combinational gates
    waiting = {}
    ready = deque()
    users = defaultdict(list)
    for name in combinational:
        cell_name, pins = by_name[name]
        inputs = [find(pins[pin]) for pin in cells[cell_name].inputs if pins.get(pin)]
        count = 0
        for net in inputs:
            driver = drivers.get(net)
            if driver and driver[0] in by_name and not cells[by_name[driver[0]][0]].storage:
                count += 1
                users[driver[0]].append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(combinational):
        print("reset_domains: ERROR the combinational gates form a loop")
        return 2

    # Constants and the inputs that can still change each gate's output
    def propagate(seed):
        known = dict(seed)
        live = {}
        for name in order:
            cell_name, pins = by_name[name]
            for out_pin, (names, function) in functions[cell_name].items():
                fixed = {}
                free = []
                for pin in names:
                    net = pins.get(pin)
                    if net is None:
                        raise Unreadable("%s/%s is not connected" % (name, pin))
                    value = known.get(find(net))
                    if value is None:
                        free.append(pin)
                    else:
                        fixed[pin] = value
                seen = set()
                live_pins = set()
                for values in product((0, 1), repeat=len(free)):
                    env = dict(fixed)
                    env.update(zip(free, values))
                    seen.add(function(env))
                    for index, pin in enumerate(free):
                        if values[index] == 0:
                            flipped = dict(env)
                            flipped[pin] = 1
                            if function(flipped) != function(env):
                                live_pins.add(pin)
                out_net = pins.get(out_pin)
                if out_net is None:
                    continue
                if len(seen) == 1:
                    known[find(out_net)] = seen.pop()
                live[(name, out_pin)] = live_pins
        return known, live

    try:
        const_of, live = propagate(const_of)
    except Unreadable as error:
        print("reset_domains: ERROR %s" % error)
        return 2

    # Forward reach of one set of sources through live gate inputs
    def reach(sources, live=live):
        origin = {}
        queue = deque()
        for net, label in sources:
            net = find(net)
            if net not in origin:
                origin[net] = label
                queue.append(net)
        while queue:
            net = queue.popleft()
            for name, pin in fanout.get(net, ()):
                cell_name, pins = by_name[name]
                if cells[cell_name].storage:
                    continue
                for out_pin in cells[cell_name].outputs:
                    if pin in live.get((name, out_pin), ()):
                        out_net = pins.get(out_pin)
                        if out_net and find(out_net) not in origin:
                            origin[find(out_net)] = origin[net]
                            queue.append(find(out_net))
        return origin

    with open(args.report, "w") as out:
        def say(text=""):
            out.write(text + "\n")
            print(text)

        say("Reset domain check of %s" % args.netlist)
        say("constants: %s" % (", ".join(args.constant) or "none"))
        say("storage elements: %d, gates: %d" % (len(storage), len(combinational)))
        findings = 0
        for reset in args.reset:
            # Members: storage elements whose clear or preset pins the reset reaches
            members = set()
            while True:
                sources = [(reset, reset)] + [(pins[pin], name) for name in members
                                             for pin in cells[by_name[name][0]].outputs
                                             for pins in [by_name[name][1]] if pins.get(pin)]
                origin = reach(sources)
                grown = set(members)
                for name in storage:
                    cell_name, pins = by_name[name]
                    for pin in cells[cell_name].async_pins:
                        net = pins.get(pin)
                        if net and find(net) in origin and const_of.get(find(net)) is None:
                            grown.add(name)
                if grown == members:
                    break
                members = grown
            say()
            say("reset %s: %d storage elements cleared or set through their asynchronous pins" %
                (reset, len(members)))
            reached_ports = sorted(port for port, kind in ports.items()
                                   if kind == "output" and find(port) in origin)
            say("  output ports reached: %s" % (", ".join(reached_ports) or "none"))
            synchronizers = []
            allowed = []
            found = []
            for name in sorted(storage):
                if name in members:
                    continue
                cell_name, pins = by_name[name]
                cell = cells[cell_name]
                hits = sorted({origin[find(pins[pin])] for pin in cell.inputs
                               if pin not in cell.clock_pins and pin not in cell.async_pins
                               and pins.get(pin) and find(pins[pin]) in origin})
                if not hits:
                    continue
                base = name.split("$")[0]
                if base.endswith(SYNC_STAGE) or re.search(r"sync\.stage1_q(\[\d+\])?$", base):
                    synchronizers.append((name, hits))
                    continue
                rule = next((rule for rule in allowances if fnmatch.fnmatchcase(base, rule[0])), None)
                if rule:
                    rule[2] += 1
                    allowed.append((name, hits, rule[1]))
                    continue
                found.append((name, hits))
            for name, hits in synchronizers:
                say("  synchronizer %s <- %s" % (name, ", ".join(hits[:3])))
            for name, hits, reason in allowed:
                say("  allowed %s <- %s: %s" % (name, ", ".join(hits[:3]), reason))
            for name, hits in found:
                say("  FINDING %s <- %s%s" % (name, ", ".join(hits[:3]),
                                              " and %d more" % (len(hits) - 3) if len(hits) > 3 else ""))
            say("  %d synchronizer first stages, %d allowed, %d findings" %
                (len(synchronizers), len(allowed), len(found)))
            findings += len(found)
        # A reset that asserts at a clock edge clears its flip-flops through
        # their clear pins one tree delay later. A storage element with a
        # reset of its own that this reset leaves alone must not see those
        # flip-flops change in its data cone, unless the reset also forces
        # its D. Registers without any reset hold data that is loaded
        # before it is read, and are counted only.
        for edge in args.edge_reset:
            edge_net = find(edge)
            if edge_net not in drivers:
                say("reset_domains: ERROR edge reset net %s has no driver" % edge)
                return 2
            seed = {net: value for net, value in const_of.items() if net in base_nets}
            seed[edge_net] = 0
            try:
                edge_const, edge_live = propagate(seed)
            except Unreadable as error:
                say("reset_domains: ERROR %s" % error)
                return 2
            cleared = set()
            forced = set()
            plain = 0
            for name in storage:
                cell_name, pins = by_name[name]
                cell = cells[cell_name]
                for pin in cell.async_pins:
                    net = pins.get(pin)
                    if net and edge_const.get(find(net)) == cell.async_active[pin]:
                        cleared.add(name)
                if name not in cleared and cell.next_state:
                    names = cell.function_pins(cell.next_state)
                    function = compile_function(cell.next_state)
                    fixed = {}
                    free = []
                    for pin in names:
                        value = edge_const.get(find(pins[pin])) if pins.get(pin) else None
                        if value is None:
                            free.append(pin)
                        else:
                            fixed[pin] = value
                    values = {function(dict(fixed, **dict(zip(free, bits))))
                              for bits in product((0, 1), repeat=len(free))}
                    if len(values) == 1:
                        forced.add(name)
            origin = reach([(pins[pin], name) for name in cleared
                            for pins in [by_name[name][1]]
                            for pin in cells[by_name[name][0]].outputs if pins.get(pin)], edge_live)
            say()
            say("edge reset %s: %d flip-flops cleared through their clear pins, %d through D" %
                (edge, len(cleared), len(forced)))
            allowed = []
            found = []
            for name in sorted(storage):
                if name in cleared or name in forced:
                    continue
                cell_name, pins = by_name[name]
                cell = cells[cell_name]
                has_reset = any(pins.get(pin) and const_of.get(find(pins[pin])) is None
                                for pin in cell.async_pins)
                if cell.next_state and not has_reset:
                    plain += 1
                    continue
                hits = sorted({origin[find(pins[pin])] for pin in cell.inputs
                               if pin not in cell.clock_pins and pin not in cell.async_pins
                               and pins.get(pin) and find(pins[pin]) in origin})
                if not hits:
                    continue
                base = name.split("$")[0]
                rule = next((rule for rule in allowances if fnmatch.fnmatchcase(base, rule[0])), None)
                if rule:
                    rule[2] += 1
                    allowed.append((name, hits, rule[1]))
                    continue
                found.append((name, hits))
            for name, hits, reason in allowed:
                say("  allowed %s <- %s: %s" % (name, ", ".join(hits[:3]), reason))
            for name, hits in found:
                say("  FINDING %s <- %s%s" % (name, ", ".join(hits[:3]),
                                              " and %d more" % (len(hits) - 3) if len(hits) > 3 else ""))
            say("  %d registers without a reset counted only, %d allowed, %d findings" %
                (plain, len(allowed), len(found)))
            findings += len(found)

        unused = [rule[0] for rule in allowances if rule[2] == 0]
        say()
        if unused:
            say("reset_domains: ERROR allowances that match nothing: %s" % ", ".join(unused))
            return 2
        if findings:
            say("reset_domains: FAIL %d findings" % findings)
            return 1
        say("reset_domains: PASS")
        return 0


if __name__ == "__main__":
    sys.exit(main())
