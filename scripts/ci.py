#!/usr/bin/env python3
"""Continuous-integration suite."""

import argparse
import os
import subprocess
import sys
import time

# Steps in the order that they depend on each other
STEPS = [
    ("cases", "make cases-check"),
    ("function_slice", "make function LEVEL=lpm_slice"),
    ("function_top", "make function LEVEL=lpm_top"),
    ("slice_layout", "make slice"),
    ("floorplan_fault", "make check-floorplan-fault"),
    ("slice_early", "make early LEVEL=lpm_slice"),
    ("slice_floorplan", "make check-floorplan LEVEL=lpm_slice"),
    ("slice_flow", "make check-flow LEVEL=lpm_slice"),
    ("slice_equivalence", "make equivalence LEVEL=lpm_slice"),
    ("top_layout", "make layout LEVEL=lpm_top"),
    ("top_early", "make early LEVEL=lpm_top"),
    ("top_floorplan", "make check-floorplan LEVEL=lpm_top"),
    ("top_flow", "make check-flow LEVEL=lpm_top"),
    ("top_equivalence", "make equivalence LEVEL=lpm_top"),
]

# Steps that need an earlier one to have passed
NEEDS = {
    "floorplan_fault": "slice_layout",
    "slice_early": "slice_layout",
    "slice_floorplan": "slice_layout",
    "slice_flow": "slice_layout",
    "slice_equivalence": "slice_layout",
    "top_layout": "slice_layout",
    "top_early": "top_layout",
    "top_floorplan": "top_layout",
    "top_flow": "top_layout",
    "top_equivalence": "top_layout",
}


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps and count them.")
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci", help="folder for the step logs")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    steps = [step for step in STEPS if not args.only or step[0] in args.only]
    if not steps:
        print("ci: no step matches", args.only)
        return 2

    # Run each step into its own log
    verdicts = {}
    for name, command in steps:
        log = os.path.join(args.logs, f"{name}.log")
        needed = NEEDS.get(name)
        if needed in verdicts and verdicts[needed] != "PASS":
            verdicts[name] = "FAIL"
            print(f"ci: {name:24s} FAIL (needs {needed}, which failed)", flush=True)
            continue
        print(f"ci: {name:24s} running: {command}", flush=True)
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        verdicts[name] = "PASS" if code == 0 else "FAIL"
        print(f"ci: {name:24s} {verdicts[name]} in {minutes:.1f} min, log {log}", flush=True)
        if code != 0:
            with open(log) as handle:
                tail = handle.readlines()[-25:]
            sys.stdout.write("".join("    " + line for line in tail))

    passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
    failed = len(verdicts) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
