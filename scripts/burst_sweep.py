#!/usr/bin/env python3
"""Burst share of the aligned bursts from 60 to 300 bytes at both steppings."""

import concurrent.futures
import os
import re
import statistics
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SWEEP = "build/sweep"
BINARIES = {
    "A0": "build/tb/obj/Vfabric_ingress_tb",
    "A1": "build/eco/a1/obj/Vfabric_ingress_tb",
}
LENGTHS = range(60, 301)
BANK_CASE = "sweep_127_q16"
SIMULATIONS = 2

SHARE = re.compile(r"^BENCH link 0 carried a beat on (\d+) of (\d+) edges", re.MULTILINE)


def run(stepping, name):
    """One bench run. Returns the share in percent, or None with the reason."""
    folder = os.path.join(SWEEP, stepping.lower())
    log = os.path.join(folder, name + ".log")

    # The bench reads tests/cases/NAME.memh, so the run name climbs out to build/.
    test = os.path.join("..", "..", folder, name)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(
                [BINARIES[stepping], "+verilator+rand+reset+2", "+verilator+seed+1",
                 f"+test={test}", "+period_ns=0.941"],
                stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        return None, str(error)
    with open(log) as handle:
        text = handle.read()

    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.MULTILINE)
    shares = SHARE.findall(text)
    if result.returncode != 0:
        return None, f"exit code {result.returncode}, see {log}"
    if verdicts != ["BENCH PASS"]:
        return None, f"{verdicts[-1] if verdicts else 'no verdict'}, see {log}"
    if len(shares) != 1:
        return None, f"{len(shares)} share lines, see {log}"
    beats, edges = (int(value) for value in shares[0])
    return 100.0 * beats / edges, None


def summary(stepping, shares):
    values = [shares[stepping, length] for length in LENGTHS]
    lowest = min(round(value, 1) for value in values)
    at_lowest = [str(length) for length in LENGTHS
                 if round(shares[stepping, length], 1) == lowest]
    print(f"{stepping}: mean {statistics.mean(values):.1f}%, lowest {lowest:.1f}% "
          f"at {', '.join(at_lowest)} bytes")


def main():
    os.chdir(ROOT)
    start = time.monotonic()

    # Benches and run files
    build = subprocess.run(["make", "--no-print-directory", "bench-build", "eco-a1-build"],
                           stdout=subprocess.DEVNULL)
    if build.returncode != 0:
        print("FAIL: the benches do not build")
        return 1
    for stepping in BINARIES:
        folder = os.path.join(SWEEP, stepping.lower())
        generate = subprocess.run(
            [sys.executable, "model/reference/generate_cases.py", "--sweep",
             "--stepping", stepping, "--out", folder], stdout=subprocess.DEVNULL)
        if generate.returncode != 0:
            print(f"FAIL: no {stepping} run files")
            return 1

    # Runs, two at a time
    names = [f"sweep_{length}" for length in LENGTHS] + [BANK_CASE]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(SIMULATIONS) as pool:
        for name in names:
            for stepping in BINARIES:
                jobs[stepping, name] = pool.submit(run, stepping, name)
    shares = {}
    failures = []
    for (stepping, name), job in jobs.items():
        share, reason = job.result()
        if share is None:
            failures.append(f"FAIL {stepping} {name}: {reason}")
        key = int(name.split("_")[1]) if name != BANK_CASE else BANK_CASE
        shares[stepping, key] = share

    # Table and summary
    def cell(stepping, key):
        share = shares[stepping, key]
        return f"{share:.1f}" if share is not None else "fail"

    print("length   A0 %   A1 %")
    for length in LENGTHS:
        print(f"{length:6d} {cell('A0', length):>6} {cell('A1', length):>6}")
    print(f"127 bytes to 16 queues: A0 {cell('A0', BANK_CASE)} %, "
          f"A1 {cell('A1', BANK_CASE)} %")
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL: {len(failures)} of {len(jobs)} runs")
        return 1
    for stepping in BINARIES:
        summary(stepping, shares)
    print(f"PASS: {len(jobs)} runs in {(time.monotonic() - start) / 60:.1f} minutes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
