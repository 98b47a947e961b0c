#!/usr/bin/env python3
"""The testbench's runs from a random start.

Every run that design.json lists is repeated with each variable's initial
value drawn at random (+verilator+rand+reset+2) under each seed given. The
design resets every register that its function reads, so each run must still
pass. A variable that nothing drives keeps its initial value for the whole
run: the sign-off bench starts it at zero, which hides a missing constant
assignment, and a random start shows it at the ports.

A run passes when it exits with 0, prints BENCH PASS as its last line before
the simulator's own report, and prints no BENCH FAIL, %Error or %Fatal line.
"""

import argparse
import concurrent.futures
import json
import subprocess
import sys
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--binary", required=True, help="the bench built with --x-initial unique")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    return parser.parse_args()


def judge(returncode, text):
    """The reason a run fails, or None when it passes."""
    if returncode != 0:
        return f"exit code {returncode}"
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines:
        return "no output"
    for line in lines:
        if line == "BENCH FAIL":
            return "BENCH FAIL"
        if "%Error" in line or "%Fatal" in line:
            return line
    own = [line for line in lines if not line.startswith("- ")]
    if not own:
        return "no output of the bench's own"
    if own[-1] != "BENCH PASS":
        return f"last line is '{own[-1]}', not BENCH PASS"
    return None


def run_one(binary, root, out, plusargs, period_ns, seed, timeout):
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    log = out / f"{name}.seed{seed}.log"
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(" ".join(command) + "\n" + text)
        return plusargs, seed, f"timed out after {timeout} s"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return plusargs, seed, judge(result.returncode, result.stdout + result.stderr)


def main():
    args = parse_args()
    design_path = Path(args.design).resolve()
    root = design_path.parent
    binary = Path(args.binary).resolve()
    out = Path(args.out)
    if not binary.is_file():
        print(f"FAIL random-start: no bench binary {binary}")
        return 1
    design = json.loads(design_path.read_text())
    runs = design.get("bench", {}).get("plusargs") or []
    clocks = design.get("clocks") or []
    if not runs or not clocks:
        print("FAIL random-start: design.json lists no bench runs or no clock")
        return 1
    period_ns = clocks[0]["period_ns"]
    out.mkdir(parents=True, exist_ok=True)
    jobs = [(plusargs, seed) for seed in args.seeds for plusargs in runs]
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, root, out, plusargs, period_ns, seed, args.timeout)
                   for plusargs, seed in jobs]
        for future in futures:
            plusargs, seed, reason = future.result()
            verdict = "pass" if reason is None else f"FAIL ({reason})"
            print(f"random-start: {plusargs} seed {seed}: {verdict}")
            if reason is not None:
                failures.append((plusargs, seed))
    if failures:
        print(f"FAIL random-start: {len(failures)} of {len(jobs)} runs failed; logs in {out}")
        return 1
    print(f"PASS random-start: {len(jobs)} runs ({len(runs)} runs, seeds {' '.join(map(str, args.seeds))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
