#!/usr/bin/env python3
"""Seed and clock regression of the testbench's configured runs.

Each run of the design JSON is repeated at further seeds, at every core period
and every pclk period given, with the pclk start phase drawn from the seed and
the clocks. A run passes when its last BENCH line is BENCH PASS; a crash, a
time-out or a missing verdict fails it.
"""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time


def plain_plusargs(plusargs):
    # The regression sets the seed and both clocks itself.
    kept = [word for word in plusargs.split()
            if not re.match(r"\+(seed|pclk_ns|pclk_phase|period_ns)=", word)]
    return kept


def drawn_phase(seed, run_index, period_ns, pclk_ns):
    key = f"{seed}/{run_index}/{period_ns}/{pclk_ns}".encode()
    value = int.from_bytes(hashlib.sha256(key).digest()[:4], "big")
    return (value * 10000 >> 32) / 10000


def run_one(job, bench, root, timeout_s):
    command = [bench, "+verilator+seed+1"] + job["plusargs"]
    started = time.monotonic()
    try:
        done = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout_s)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        status = "timeout"
    seconds = time.monotonic() - started

    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    errors = [line for line in output.splitlines() if line.startswith("ERROR cycle ")]
    result = dict(job)
    result["seconds"] = round(seconds, 2)
    if status == "timeout":
        result["verdict"] = "FAIL"
        result["failure"] = f"time-out after {timeout_s} s"
    elif verdicts and verdicts[-1] == "BENCH PASS" and status == 0 and not errors:
        result["verdict"] = "PASS"
        result["failure"] = ""
    elif verdicts and verdicts[-1].startswith("BENCH FAIL"):
        result["verdict"] = "FAIL"
        result["failure"] = verdicts[-1][len("BENCH FAIL "):]
    else:
        result["verdict"] = "FAIL"
        last = output.strip().splitlines()[-1:] or ["no output"]
        result["failure"] = f"no verdict, exit {status}: {last[0][:160]}"
    match = re.match(r"ERROR cycle (\d+):", errors[0]) if errors else None
    result["cycle"] = match.group(1) if match else ""
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design JSON whose bench runs are repeated")
    parser.add_argument("--bench", required=True, help="built testbench")
    parser.add_argument("--out", required=True, help="folder for results.csv and failures.csv")
    parser.add_argument("--seeds", default="101-164", help="first-last seed")
    parser.add_argument("--periods", default="1.1111,1.0", help="core clock periods in ns")
    parser.add_argument("--pclk", default="10.0,9.95,10.0137,10.08", help="pclk periods in ns")
    parser.add_argument("--runs", default="", help="indices of the configured runs, default all")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.design) as handle:
        configured = json.load(handle)["bench"]["plusargs"]
    indices = [int(i) for i in args.runs.split(",")] if args.runs else list(range(len(configured)))
    first, last = (int(x) for x in args.seeds.split("-"))
    periods = [float(x) for x in args.periods.split(",")]
    pclks = [float(x) for x in args.pclk.split(",")]

    jobs = []
    for index in indices:
        base = plain_plusargs(configured[index])
        for seed in range(first, last + 1):
            for period_ns in periods:
                for pclk_ns in pclks:
                    phase = drawn_phase(seed, index, period_ns, pclk_ns)
                    plusargs = base + [f"+seed={seed}", f"+pclk_ns={pclk_ns}",
                                       f"+pclk_phase={phase}", f"+period_ns={period_ns}"]
                    jobs.append({"run": index, "test": " ".join(base), "seed": seed,
                                 "period_ns": period_ns, "pclk_ns": pclk_ns, "phase": phase,
                                 "plusargs": plusargs})

    os.makedirs(args.out, exist_ok=True)
    print(f"REGRESSION {len(jobs)} runs, {args.jobs} at a time, bench {args.bench}", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, job, args.bench, root, args.timeout) for job in jobs]
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            results.append(future.result())
            if count % 500 == 0:
                failed = sum(r["verdict"] != "PASS" for r in results)
                print(f"REGRESSION {count} of {len(jobs)} done, {failed} failed", flush=True)

    results.sort(key=lambda r: (r["run"], r["seed"], r["period_ns"], r["pclk_ns"]))
    fields = ["run", "test", "seed", "period_ns", "pclk_ns", "phase", "verdict", "cycle", "failure", "seconds"]
    for name, rows in (("results.csv", results), ("failures.csv", [r for r in results if r["verdict"] != "PASS"])):
        with open(os.path.join(args.out, name), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)

    failed = [r for r in results if r["verdict"] != "PASS"]
    for row in failed:
        print(f"FAIL run {row['run']} ({row['test']}) seed {row['seed']} clk {row['period_ns']} ns "
              f"pclk {row['pclk_ns']} ns phase {row['phase']} cycle {row['cycle'] or '-'}: {row['failure']}")
    slowest = max(results, key=lambda r: r["seconds"])
    print(f"REGRESSION slowest run {slowest['seconds']} s (run {slowest['run']} seed {slowest['seed']})")
    print(f"REGRESSION {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
