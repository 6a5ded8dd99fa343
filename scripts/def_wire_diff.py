#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_wire_diff.py
# Nets of a revision's routed DEF whose text differs from the base's
# ----------------------------------------------------------------------
#
# Reads the NETS section of two routed DEFs and lists every net that is
# new, removed, or whose connections or wiring differ. With --stage-log
# it also lists the nets that differ in the DEF but are missing from the
# ECO stage's own count of rerouted nets (its touched nets and the
# untouched ones that it names).
#
# Exit 0 with a report, 1 on a DEF that cannot be read: no NETS section,
# a net without its closing ';', or a net count that disagrees with the
# section's header.
#
#   def_wire_diff.py --base BASE.def --changed REV.def [--stage-log LOG]

import argparse
import re
import sys


def read_nets(path):
    """Net name -> (connections, wiring) as text, from the NETS section."""
    nets = {}
    declared = None
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r'^NETS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                continue
            text = line.strip()
            if text.startswith('END NETS'):
                if name is not None:
                    raise ValueError(f'{path}: net {name} has no closing ;')
                break
            if not text:
                continue
            if text.startswith('- '):
                if name is not None:
                    raise ValueError(f'{path}: net {name} has no closing ;')
                name = text.split()[1]
                parts = [text]
            elif name is None:
                raise ValueError(f'{path}: line outside a net: {text[:60]}')
            else:
                parts.append(text)
            if text.endswith(';'):
                whole = ' '.join(parts)
                cut = whole.find('+ ROUTED')
                if cut < 0:
                    nets[name] = (whole, '')
                else:
                    nets[name] = (whole[:cut], whole[cut:])
                name = None
        else:
            if declared is None:
                raise ValueError(f'{path}: no NETS section')
            raise ValueError(f'{path}: no END NETS')
    if declared != len(nets):
        raise ValueError(f'{path}: NETS declares {declared} nets, {len(nets)} read')
    return nets


def stage_count(path):
    """Names that the ECO stage counted as rerouted, and its total."""
    text = open(path).read()
    touched = set(re.findall(r'^eco_metal: touched net (\S+)', text, re.M))
    match = re.search(r'^eco_metal: (\d+) nets rerouted, (\d+) of them untouched: (.*)$', text, re.M)
    if not match:
        raise ValueError(f'{path}: no line of rerouted nets')
    others = re.findall(r'\{([^}]*)\}|(\S+)', match.group(3))
    untouched = {a or b for a, b in others}
    if len(untouched) != int(match.group(2)) and int(match.group(2)) <= 20:
        raise ValueError(f'{path}: {match.group(2)} untouched nets counted, {len(untouched)} named')
    return touched | untouched, int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--stage-log')
    args = parser.parse_args()
    try:
        base = read_nets(args.base)
        rev = read_nets(args.changed)
        counted = stage_count(args.stage_log) if args.stage_log else None
    except (OSError, ValueError) as error:
        print(f'def_wire_diff: FAIL: {error}')
        return 1

    new = sorted(n for n in rev if n not in base)
    removed = sorted(n for n in base if n not in rev)
    both = [n for n in rev if n in base and rev[n] != base[n]]
    wiring = sorted(n for n in both if rev[n][1] != base[n][1])
    connections = sorted(n for n in both if rev[n][0] != base[n][0])
    print(f'nets in base {len(base)}, in revision {len(rev)}')
    print(f'new {len(new)}, removed {len(removed)}, '
          f'connections changed {len(connections)}, wiring changed {len(wiring)}')
    print(f'nets that differ in the DEF: {len(new) + len(removed) + len(both)}')
    for net in removed:
        print(f'  removed: {net}')
    if counted is not None:
        names, total = counted
        plain = {n.replace('\\', '') for n in names}
        missing = sorted(n for n in new + both if n.replace('\\', '') not in plain)
        print(f'stage count {total}; differing in the DEF but not counted by the stage: {len(missing)}')
        for net in missing:
            old = base.get(net, ('', ''))[1].split(' NEW ')
            now = rev[net][1].split(' NEW ')
            print(f'  {net}: {len(old)} base segments, {len(now)} revision segments')
            for seg in old:
                if seg not in now:
                    print(f'    base only:     {seg}')
            for seg in now:
                if seg not in old:
                    print(f'    revision only: {seg}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
