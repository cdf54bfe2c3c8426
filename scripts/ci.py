#!/usr/bin/env python3
"""Continuous-integration suite."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import tempfile
import time

CI_THREADS = 15


def step(name, command, needs=(), threads=1, writes=()):
    return {"name": name, "command": command, "needs": list(needs), "threads": threads, "writes": list(writes)}


# Steps in order of priority. Whenever threads are free, the first step in
# this list whose needs have passed starts, so the chain of layouts, which
# sets the wall time, comes first. The layouts keep the thread counts pinned
# in the Makefile, so that their results repeat; every other step is given
# its own. A step lists the folders that it writes, and two steps that write
# the same folder never run at once.
PLAN = [
    step("cases", "make cases-check"),
    step("slice_layout", "make slice", threads=4, writes=["build/lpm_slice", "build/signoff/lpm_slice-rc"]),
    step("top_layout", "make layout LEVEL=lpm_top", ["slice_layout"], threads=4,
         writes=["build/lpm_top", "build/signoff/lpm_top-eco-rc"]),
    step("eco_layout", "make eco-layout", ["top_layout"], threads=4, writes=["build/eco/layout"]),
    step("function_top", "make function LEVEL=lpm_top SIGNOFF_THREADS=4", threads=4,
         writes=["build/signoff/lpm_top-function"]),
    step("function_slice", "make function LEVEL=lpm_slice SIGNOFF_THREADS=3", threads=3,
         writes=["build/signoff/lpm_slice-function"]),
    step("eco_cases", "make eco-cases", writes=["build/eco/tree", "build/eco/stamps"]),
    # Each of these two adds only its own stamp to build/eco/stamps
    step("eco_bench", "make eco-bench SIM_THREADS=2", ["eco_cases"], threads=2, writes=["build/eco/sim"]),
    step("eco_cross", "make eco-cross SIM_THREADS=2", ["eco_cases"], threads=2, writes=["build/eco/cross"]),
    step("floorplan_fault", "make check-floorplan-fault", ["slice_layout"]),
    step("slice_early", "make early LEVEL=lpm_slice SIGNOFF_THREADS=2", ["slice_layout"], threads=2,
         writes=["build/signoff/lpm_slice-early"]),
    step("slice_floorplan", "make check-floorplan LEVEL=lpm_slice", ["slice_layout"]),
    step("slice_flow", "make check-flow LEVEL=lpm_slice", ["slice_layout"]),
    step("slice_flow_fault", "make check-flow-fault LEVEL=lpm_slice", ["slice_layout"]),
    step("slice_equivalence", "make equivalence LEVEL=lpm_slice EQ_THREADS=3", ["slice_layout"], threads=3,
         writes=["build/checks/lpm_slice"]),
    step("top_early", "make early LEVEL=lpm_top SIGNOFF_THREADS=4", ["top_layout"], threads=4,
         writes=["build/signoff/lpm_top-early"]),
    step("top_floorplan", "make check-floorplan LEVEL=lpm_top", ["top_layout"]),
    step("top_floorplan_fault", "make check-floorplan-fault-top", ["top_layout"]),
    step("top_flow", "make check-flow LEVEL=lpm_top", ["top_layout"]),
    step("top_flow_fault", "make check-flow-fault LEVEL=lpm_top", ["top_layout"]),
    step("top_equivalence", "make equivalence LEVEL=lpm_top EQ_THREADS=3", ["top_layout"], threads=3,
         writes=["build/checks/lpm_top"]),
    step("eco_points_fault", "make eco-points-fault", ["eco_layout"],
         writes=["build/eco/layout/points_fault.tcl", "build/eco/layout/points_fault.log"]),
    step("eco_equivalence", "make eco-equivalence ECO_THREADS=3", ["eco_cases", "eco_layout"], threads=3,
         writes=["build/eco/synth/files.f", "build/eco/checks/synth", "build/eco/checks/ref",
                 "build/eco/checks/placed", "build/eco/checks/eq_placed"]),
    step("eco_equivalence_fault", "make eco-equivalence-fault ECO_THREADS=3", ["eco_layout"], threads=3,
         writes=["build/eco/checks/base_rtl"]),
]


def overlaps(first, second):
    """True when one folder holds the other or they are the same"""
    for one in first:
        for other in second:
            one_parts = os.path.normpath(one).split(os.sep)
            other_parts = os.path.normpath(other).split(os.sep)
            length = min(len(one_parts), len(other_parts))
            if one_parts[:length] == other_parts[:length]:
                return True
    return False


def check_plan(plan):
    names = [entry["name"] for entry in plan]
    problems = [f"{name} is listed twice" for name in set(names) if names.count(name) > 1]
    for entry in plan:
        problems += [f"{entry['name']} needs {need}, which is no step" for need in entry["needs"] if need not in names]
        if entry["threads"] < 1:
            problems.append(f"{entry['name']} asks for {entry['threads']} threads")
    return problems


def tail(path, lines=25):
    try:
        with open(path, errors="replace") as handle:
            return "".join("    " + line for line in handle.readlines()[-lines:])
    except OSError as error:
        return f"    cannot read {path}: {error}\n"


def run_plan(plan, logs, budget):
    """Run the steps side by side within the thread budget; returns the verdicts"""
    os.makedirs(logs, exist_ok=True)
    selected = {entry["name"] for entry in plan}
    pending = list(plan)
    running = {}
    results = {}
    start_of_run = time.time()

    # Start each step as a make of its own, without the flags of a make that started this run
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

    def minutes_since(moment):
        return (time.time() - moment) / 60

    def finish(entry, verdict, minutes, start, note=""):
        results[entry["name"]] = {"verdict": verdict, "minutes": minutes, "start": start, "threads": entry["threads"]}
        print(f"ci: {entry['name']:22s} {verdict}{note}", flush=True)

    try:
        while pending or running:
            # Collect the steps that ended
            for name, (entry, process, start, handle) in list(running.items()):
                code = process.poll()
                if code is None:
                    continue
                handle.close()
                del running[name]
                verdict = "PASS" if code == 0 else "FAIL"
                log = os.path.join(logs, f"{name}.log")
                finish(entry, verdict, minutes_since(start), (start - start_of_run) / 60,
                       f" in {minutes_since(start):.1f} min (exit {code}), log {log}")
                if code != 0:
                    sys.stdout.write(tail(log))
                    sys.stdout.flush()

            # Mark the steps whose needs failed or did not run
            changed = True
            while changed:
                changed = False
                for entry in list(pending):
                    missed = [need for need in entry["needs"]
                              if need in selected and need in results and results[need]["verdict"] != "PASS"]
                    if missed:
                        pending.remove(entry)
                        finish(entry, "NOT RUN", 0.0, None, f" (needs {', '.join(missed)}, which did not pass)")
                        changed = True

            # Start what is ready, in order of priority
            used = sum(entry["threads"] for entry, _, _, _ in running.values())
            for entry in list(pending):
                if any(need in selected and need not in results for need in entry["needs"]):
                    continue
                if running and used + entry["threads"] > budget:
                    continue
                if any(overlaps(entry["writes"], other["writes"]) for other, _, _, _ in running.values()):
                    continue
                pending.remove(entry)
                used += entry["threads"]
                log = os.path.join(logs, f"{entry['name']}.log")
                handle = open(log, "w")
                print(f"ci: {entry['name']:22s} started on {entry['threads']} threads ({used} of {budget} in use): "
                      f"{entry['command']}", flush=True)
                process = subprocess.Popen(entry["command"], shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                           env=environment, start_new_session=True)
                running[entry["name"]] = (entry, process, time.time(), handle)

            # Give up on steps that can never start, such as a loop of needs
            if pending and not running:
                for entry in list(pending):
                    pending.remove(entry)
                    finish(entry, "NOT RUN", 0.0, None, " (its needs can never be met)")
            if running:
                time.sleep(0.5)
    except KeyboardInterrupt:
        # Stop the steps that this run started, each by its own process group
        for name, (entry, process, start, handle) in running.items():
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            handle.close()
            finish(entry, "FAIL", minutes_since(start), (start - start_of_run) / 60, " (stopped)")
        for entry in pending:
            finish(entry, "NOT RUN", 0.0, None, " (stopped)")

    return results, minutes_since(start_of_run)


def summary(plan, results, wall, logs):
    print()
    print(f"{'step':22s} {'verdict':8s} {'minutes':>7s} {'threads':>7s} {'start':>6s}  log")
    for entry in plan:
        result = results.get(entry["name"], {"verdict": "NOT RUN", "minutes": 0.0, "start": None, "threads": 0})
        start = "-" if result["start"] is None else f"{result['start']:.1f}"
        minutes = "-" if result["verdict"] == "NOT RUN" else f"{result['minutes']:.1f}"
        log = "-" if result["verdict"] == "NOT RUN" else os.path.join(logs, f"{entry['name']}.log")
        print(f"{entry['name']:22s} {result['verdict']:8s} {minutes:>7s} {entry['threads']:7d} {start:>6s}  {log}")
    counts = {verdict: sum(1 for entry in plan if results.get(entry["name"], {}).get("verdict", "NOT RUN") == verdict)
              for verdict in ("PASS", "FAIL", "NOT RUN")}
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['NOT RUN']} not run; wall time {wall:.1f} min")
    return 0 if counts["PASS"] == len(plan) else 1


def self_test():
    """Run a small plan with one failing step, and require the failure, the not-run and the exit"""
    plan = [
        step("first", "date +%s.%N > first.start; sleep 1; date +%s.%N > first.end", writes=["common"]),
        step("beside", "date +%s.%N > beside.start; sleep 1"),
        step("broken", "echo 'broken: exit 3'; exit 3"),
        step("after_broken", "touch after_broken.ran", ["broken"]),
        step("after_that", "touch after_that.ran", ["after_broken"]),
        step("same_folder", "date +%s.%N > same_folder.start", writes=["common/part"]),
        step("after_first", "true", ["first"]),
    ]
    with tempfile.TemporaryDirectory(prefix="ci-self-test-") as folder:
        with open(os.path.join(folder, "plan.json"), "w") as handle:
            json.dump(plan, handle)
        command = [sys.executable, os.path.abspath(__file__), "--plan", "plan.json", "--logs", "logs", "--threads", "4"]
        print("ci self-test: running", " ".join(command[1:]), flush=True)
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=120)
        sys.stdout.write("".join("    " + line + "\n" for line in (run.stdout + run.stderr).splitlines()))

        rows = dict(re.findall(r"^(\w+) +(PASS|FAIL|NOT RUN) ", run.stdout, re.MULTILINE))

        def read(name):
            try:
                with open(os.path.join(folder, name), errors="replace") as handle:
                    return handle.read()
            except OSError:
                return ""

        def stamp(name):
            try:
                return float(read(name))
            except ValueError:
                return None

        first_end, beside_start, same_start = stamp("first.end"), stamp("beside.start"), stamp("same_folder.start")
        expected = [
            (run.returncode != 0, f"the run exits nonzero (exit {run.returncode})"),
            (rows.get("broken") == "FAIL", "the failing step is reported as FAIL"),
            (rows.get("after_broken") == "NOT RUN", "its dependent step is reported as NOT RUN"),
            (rows.get("after_that") == "NOT RUN", "the step after that is reported as NOT RUN"),
            (all(rows.get(name) == "PASS" for name in ("first", "beside", "same_folder", "after_first")),
             "the other steps pass"),
            (not os.path.exists(os.path.join(folder, "after_broken.ran"))
             and not os.path.exists(os.path.join(folder, "after_that.ran")), "the not-run steps did not run"),
            (re.search(r"^ci: broken +FAIL", run.stdout, re.MULTILINE) is not None
             and re.search(r"^ci: after_broken +NOT RUN", run.stdout, re.MULTILINE) is not None,
             "the verdicts are printed as the steps end"),
            ("broken: exit 3" in read("logs/broken.log"), "the failing step's log is kept"),
            ("broken: exit 3" in run.stdout, "the failing step's log is shown"),
            (re.search(r"1 failed, 2 not run; wall time", run.stdout) is not None, "the summary counts them"),
            (None not in (first_end, beside_start) and beside_start < first_end, "independent steps run side by side"),
            (None not in (first_end, same_start) and same_start >= first_end,
             "steps that write the same folder run one after the other"),
        ]
    for good, text in expected:
        print(f"ci self-test: {'ok   ' if good else 'WRONG'} {text}")
    if all(good for good, _ in expected):
        print("ci self-test: PASS")
        return 0
    print("ci self-test: FAIL")
    return 1


def stop(signal_number, frame):
    raise KeyboardInterrupt


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps side by side and count them.")
    parser.add_argument("--only", nargs="*", help="names of the steps to run; their other needs count as met")
    parser.add_argument("--logs", default="build/ci", help="folder for the step logs")
    parser.add_argument("--threads", type=int, default=CI_THREADS, help="threads that the steps may use together")
    parser.add_argument("--plan", help="JSON file with a plan to run instead of CI's own")
    parser.add_argument("--list", action="store_true", help="print the plan and exit")
    parser.add_argument("--self-test", action="store_true", help="check the scheduler on a small plan that fails")
    args = parser.parse_args()

    if args.self_test:
        return self_test()

    plan = PLAN
    if args.plan:
        with open(args.plan) as handle:
            plan = [step(**entry) for entry in json.load(handle)]
    problems = check_plan(plan)
    if problems:
        print("ci: the plan is wrong:", "; ".join(problems))
        return 2

    if args.list:
        for entry in plan:
            needs = ", ".join(entry["needs"]) or "-"
            print(f"{entry['name']:22s} {entry['threads']:2d}  needs {needs:24s} {entry['command']}")
        return 0

    if args.only is not None:
        unknown = sorted(set(args.only) - {entry["name"] for entry in plan})
        if unknown or not args.only:
            print("ci: no step named", " ".join(unknown) or "(none given)")
            return 2
        plan = [entry for entry in plan if entry["name"] in args.only]
        outside = sorted({need for entry in plan for need in entry["needs"]} - set(args.only))
        if outside:
            print("ci: taking as met, since they are not selected:", " ".join(outside))

    # Stop the steps on a kill as on an interrupt
    signal.signal(signal.SIGTERM, stop)

    print(f"ci: {len(plan)} steps on at most {args.threads} threads, logs in {args.logs}", flush=True)
    results, wall = run_plan(plan, args.logs, args.threads)
    return summary(plan, results, wall, args.logs)


if __name__ == "__main__":
    sys.exit(main())
