#!/usr/bin/env python3
"""Runs the dual-clock FIFO's reset-race bench (tests/fifo/fifo_race_tb.sv).

Each build is one (REGISTERED_FULL, DEPTH) pair: the staging FIFOs' (0, 4), the
trigger queue's (1, 16) and the two crossed ones. Each build runs with the
carried clear, the stop flag and the carried read reset each one flop shorter
than the block's, as long, and one flop longer, for every seed.

Without --fault every run must pass. With --fault the FIFO is a copy of
rtl/async_fifo.sv with the patch applied, and the command succeeds only if runs
of every build fail.
"""

import argparse
import concurrent.futures
import itertools
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "fifo", "fifo_race_tb.sv")
BUILDS = [(0, 4), (1, 16), (1, 4), (0, 16)]
STAGES = [1, 2, 3]


def compile_bench(build, fifo, registered_full, depth):
    output = os.path.join(build, f"race_rf{registered_full}_d{depth}.vvp")
    command = ["iverilog", "-g2012", "-s", "fifo_race_tb",
               "-P", f"fifo_race_tb.REGISTERED_FULL={registered_full}",
               "-P", f"fifo_race_tb.DEPTH={depth}",
               "-o", output, os.path.join(ROOT, "rtl", "sync_2ff.sv"), fifo, BENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"iverilog failed:\n{result.stdout}{result.stderr}")
    return output


def run_one(vvp, log, plusargs):
    result = subprocess.run(["vvp", "-n", vvp] + plusargs, capture_output=True, text=True, timeout=600)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("FIFO RACE ")]
    last = verdicts[-1] if verdicts else "FIFO RACE FAIL: no verdict"
    first_fail = next((line for line in verdicts if line.startswith("FIFO RACE FAIL")), None)
    return last == "FIFO RACE PASS", first_fail or last


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--fault", help="patch applied to a copy of rtl/async_fifo.sv")
    parser.add_argument("--seeds", default="1,2", help="seeds, with commas")
    parser.add_argument("--rounds", type=int, default=120, help="reset rounds in each run")
    parser.add_argument("-j", "--jobs", type=int, default=8)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    fifo = os.path.join(ROOT, "rtl", "async_fifo.sv")
    if args.fault:
        patched = os.path.join(build, "async_fifo.sv")
        result = subprocess.run(["patch", "-s", "-o", patched, fifo, os.path.abspath(args.fault)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"patch failed:\n{result.stdout}{result.stderr}")
        fifo = patched

    seeds = [int(seed) for seed in args.seeds.split(",")]
    jobs = []
    for registered_full, depth in BUILDS:
        vvp = compile_bench(build, fifo, registered_full, depth)
        for clear, stop, write_clear, seed in itertools.product(STAGES, STAGES, STAGES, seeds):
            name = f"rf{registered_full}_d{depth}_clear{clear}_stop{stop}_wclear{write_clear}_seed{seed}"
            plusargs = [f"+clear_stages={clear}", f"+stop_stages={stop}", f"+write_clear_stages={write_clear}",
                        f"+seed={seed}", f"+rounds={args.rounds}"]
            jobs.append(((registered_full, depth), name, vvp, os.path.join(build, name + ".log"), plusargs))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, vvp, log, plusargs): (key, name) for key, name, vvp, log, plusargs in jobs}
        for future in concurrent.futures.as_completed(futures):
            key, name = futures[future]
            results[name] = (key,) + future.result()

    failed_builds = set()
    for name in sorted(results):
        key, passed, line = results[name]
        if not passed:
            failed_builds.add(key)
            print(f"{name}: {line}")
    for registered_full, depth in BUILDS:
        runs = [result for result in results.values() if result[0] == (registered_full, depth)]
        failures = sum(1 for result in runs if not result[1])
        print(f"REGISTERED_FULL {registered_full}, DEPTH {depth:2d}: {len(runs) - failures} of {len(runs)} runs pass")

    if args.fault:
        if len(failed_builds) == len(BUILDS):
            print(f"FIFO RACE FAULT CAUGHT: {os.path.basename(args.fault)} fails runs of every build")
            return 0
        print(f"FIFO RACE FAULT MISSED: {os.path.basename(args.fault)} passes every run of "
              f"{len(BUILDS) - len(failed_builds)} builds")
        return 1
    if failed_builds:
        print("FIFO RACE FAIL")
        return 1
    print(f"FIFO RACE PASS: {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
