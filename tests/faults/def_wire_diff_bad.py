#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_wire_diff_bad.py
# Small DEFs that the net comparison must reject, and one pair that it
# must read with a jog moved inside the same box
# ----------------------------------------------------------------------

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "def_wire_diff.py"

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
NET_A = "- a ( u1 Y ) ( u2 A )\n  + ROUTED Metal2 ( 100 0 ) ( * 500 )\n  NEW Metal2 ( 0 500 ) ( 100 * ) ;\n"
NET_A_JOG = "- a ( u1 Y ) ( u2 A )\n  + ROUTED Metal2 ( 100 0 ) ( * 600 )\n  NEW Metal2 ( 0 600 ) ( 100 * ) ;\n"
NET_B = "- b ( u3 Y ) ( u4 A )\n  + ROUTED Metal3 ( 0 0 ) ( 900 * ) ;\n"
STAGE = "eco_metal: touched net b 1 loads\neco_metal: 1 nets rerouted, 0 of them untouched: \n"

BAD = {
    "no NETS section": HEAD + "END DESIGN\n",
    "net without its closing ;": HEAD + "NETS 2 ;\n" + NET_A + "- b ( u3 Y ) ( u4 A )\nEND NETS\n",
    "count against the header": HEAD + "NETS 3 ;\n" + NET_A + NET_B + "END NETS\n",
    "no END NETS": HEAD + "NETS 2 ;\n" + NET_A + NET_B,
}


def run(base, changed, log=None):
    command = [sys.executable, str(SCRIPT), "--base", str(base), "--changed", str(changed)]
    if log:
        command += ["--stage-log", str(log)]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        good = work / "good.def"
        good.write_text(HEAD + "NETS 2 ;\n" + NET_A + NET_B + "END NETS\nEND DESIGN\n")
        for label, text in BAD.items():
            bad = work / "bad.def"
            bad.write_text(text)
            result = run(good, bad)
            verdict = "rejected" if result.returncode == 1 and "FAIL" in result.stdout else "ACCEPTED"
            failures += verdict != "rejected"
            print(f"{verdict:9} {label}: {result.stdout.strip()}")
        moved = work / "moved.def"
        moved.write_text(HEAD + "NETS 2 ;\n" + NET_A_JOG + NET_B.replace("900", "950") + "END NETS\nEND DESIGN\n")
        log = work / "stage.log"
        log.write_text(STAGE)
        result = run(good, moved, log)
        found = result.returncode == 0 and "not counted by the stage: 1" in result.stdout and "\n  a:" in result.stdout
        failures += not found
        print(f"{'found' if found else 'MISSED':9} jog moved outside the stage's count: "
              + result.stdout.strip().replace("\n", " | "))
        bad_log = work / "bad_stage.log"
        bad_log.write_text("eco_metal: touched net b 1 loads\n")
        result = run(good, moved, bad_log)
        verdict = "rejected" if result.returncode == 1 else "ACCEPTED"
        failures += verdict != "rejected"
        print(f"{verdict:9} stage log without its count: {result.stdout.strip()}")
    print(f"def_wire_diff_bad: {'PASS' if failures == 0 else 'FAIL'}, {failures} faults missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
