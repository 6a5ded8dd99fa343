#!/usr/bin/env python3
# ----------------------------------------------------------------------
# summary.py
# Verdict of a lockstep run over its seed logs
# ----------------------------------------------------------------------
"""Judge the logs of a lockstep run and print one result line.

Each seed log has an exit file beside it (seed_N.exit) that holds the
simulator's exit code and the run time in seconds. A passing seed ended
with exit 0, printed exactly one LOCKSTEP SEED PASS line and a line for
every gate, and no mismatch. Over the whole run, a candidate must have
waited for room in a full record queue and one must have been abandoned.
With --expect-mismatch the run passes only when every seed ended with a
mismatch and a nonzero exit.
"""

import argparse
import re
import sys
from pathlib import Path

PASS_KEYS = ("seed", "lanes", "cycles", "gates", "candidates", "completed", "records", "aborts",
             "gate_openings")
COVER_KEYS = ("pushes", "fifo_full", "fifo_wait", "masked", "idle_cycles")


def fields(line):
    return {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", line)}


def read_seed(log):
    exit_file = log.with_suffix(".exit")
    if not log.is_file() or not exit_file.is_file():
        return None, [f"{log.name}: log or exit file missing"]
    parts = exit_file.read_text().split()
    if len(parts) != 2 or not all(part.isdigit() for part in parts):
        return None, [f"{exit_file.name}: unreadable ({exit_file.read_text().strip()!r})"]
    seed = {"exit": int(parts[0]), "seconds": int(parts[1]), "gate_lines": [], "pass_lines": [],
            "mismatch": [], "cover": {}}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("LOCKSTEP SEED PASS"):
            seed["pass_lines"].append(fields(line))
        elif line.startswith("LOCKSTEP GATE"):
            seed["gate_lines"].append((re.search(r"gate=(\S+)", line).group(1), fields(line)))
        elif line.startswith("LOCKSTEP COVER"):
            seed["cover"] = fields(line)
        elif line.startswith("LOCKSTEP MISMATCH"):
            seed["mismatch"].append(line)
    return seed, []


def judge_pass(name, seed, args):
    problems = []
    if seed["exit"] != 0:
        problems.append(f"{name}: simulator exit {seed['exit']}")
    if seed["mismatch"]:
        problems.append(f"{name}: {seed['mismatch'][0]}")
    if len(seed["pass_lines"]) != 1:
        problems.append(f"{name}: {len(seed['pass_lines'])} LOCKSTEP SEED PASS lines, 1 expected")
        return problems
    result = seed["pass_lines"][0]
    missing = [key for key in PASS_KEYS if key not in result]
    missing += [key for key in COVER_KEYS if key not in seed["cover"]]
    if missing:
        problems.append(f"{name}: fields missing: {' '.join(missing)}")
        return problems
    if result["cycles"] < args.cycles:
        problems.append(f"{name}: {result['cycles']} cycles run, {args.cycles} asked")
    if result["gates"] != args.gates or len(seed["gate_lines"]) != args.gates:
        problems.append(f"{name}: {result['gates']} gates compared, {args.gates} expected")
    if result["completed"] < args.min_candidates:
        problems.append(f"{name}: {result['completed']} candidates completed, minimum {args.min_candidates}")
    if result["records"] < args.min_records:
        problems.append(f"{name}: {result['records']} records taken, minimum {args.min_records}")
    for gate, counts in seed["gate_lines"]:
        if counts.get("openings", 0) < 1 or counts.get("closed_cycles", 0) < 1:
            problems.append(f"{name}: gate {gate} was not seen both open and closed")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--cycles", type=int, required=True, help="clk cycles asked of each seed")
    parser.add_argument("--gates", type=int, required=True)
    parser.add_argument("--min-candidates", type=int, default=0, help="completed candidates a seed")
    parser.add_argument("--min-records", type=int, default=0, help="records taken a seed")
    parser.add_argument("--expect-mismatch", action="store_true")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    problems = []
    seeds = {}
    for log in args.logs:
        seed, trouble = read_seed(log)
        problems += trouble
        if seed is not None:
            seeds[log.stem] = seed

    if args.expect_mismatch:
        for name, seed in seeds.items():
            if seed["exit"] == 0 or not seed["mismatch"]:
                problems.append(f"{name}: no mismatch found (exit {seed['exit']})")
            else:
                print(f"{name}: {seed['mismatch'][0]}")
        verdict = "FAIL" if problems else "PASS"
        for problem in problems:
            print(f"lockstep-fault: {problem}")
        print(f"lockstep-fault: {verdict} {args.level}, the planted fault was "
              f"{'missed' if problems else 'caught'} in {len(seeds)} of {len(args.logs)} seeds")
        return 0 if not problems else 1

    totals = dict.fromkeys(PASS_KEYS[2:] + COVER_KEYS, 0)
    seconds = 0
    for name, seed in seeds.items():
        trouble = judge_pass(name, seed, args)
        problems += trouble
        if len(seed["pass_lines"]) != 1 or any(key not in seed["pass_lines"][0] for key in PASS_KEYS) \
                or any(key not in seed["cover"] for key in COVER_KEYS):
            continue
        result = seed["pass_lines"][0]
        for key in PASS_KEYS[2:]:
            totals[key] += result[key]
        for key in COVER_KEYS:
            totals[key] += seed["cover"][key]
        seconds = max(seconds, seed["seconds"])
        print(f"{name}: {result['cycles']} cycles in {seed['seconds']} s, candidates {result['candidates']} "
              f"started, {result['completed']} completed, records {result['records']}, aborts {result['aborts']}, "
              f"gate openings {result['gate_openings']}")
    if totals["fifo_wait"] < 1:
        problems.append("no candidate waited for room in a full record queue")
    if totals["aborts"] < 1:
        problems.append("no candidate was abandoned")
    for problem in problems:
        print(f"lockstep: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"lockstep: {verdict} {args.level}, {len(args.logs)} seeds, {totals['cycles']} clk cycles, "
          f"candidates {totals['candidates']} started and {totals['completed']} completed, "
          f"records {totals['records']}, aborts {totals['aborts']}, gate openings {totals['gate_openings']}, "
          f"full record queue {totals['fifo_full']} cycles ({totals['fifo_wait']} with a candidate waiting), longest seed {seconds} s "
          f"(minimum a seed: {args.min_candidates} candidates, {args.min_records} records)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
