#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAM_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"RANDOM START FAIL: {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    rams = kit / "sg13g2_sram" / "verilog"
    return [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v", rams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + \
        [rams / f"{master}.v" for master in RAM_MASTERS]


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on the RTL from random register values.")
    parser.add_argument("--simulator", required=True,
                        help="a command that takes Verilator's options and builds a binary (--binary)")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="a file that takes the place of the design's file of the same name")
    parser.add_argument("--seeds", type=int, default=4, help="random start states for each bench run")
    parser.add_argument("--work", type=Path, default=Path("build/checks/random_start"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="limit of one run in seconds")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        fail(f"simulator {arguments.simulator!r} is not on PATH")
    if arguments.seeds < 1:
        fail("at least one seed is needed")
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    design = json.loads(arguments.design.read_text())
    bench = design.get("bench")
    if not bench or not bench.get("files"):
        fail(f"{arguments.design} names no bench")
    files = [Path(name) for name in design.get("files") or []]
    if not files:
        fail(f"{arguments.design} names no files")
    for replacement in arguments.replace:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1:
            fail(f"{replacement.name} is not one of the design's files")
        files[matches[0]] = replacement
    sources = kit_models() + files + [Path(name) for name in bench["files"]]
    for path in sources + [Path(name) for name in bench.get("data") or []]:
        if not path.is_file():
            fail(f"{path} not found")
    runs = bench.get("plusargs") or [""]

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # BUILD
    # Registers, latches and memories start from random values. The reset is low from time zero,
    # so a register behind a closed clock gate sees no reset edge and keeps its random value.
    binary = work / "obj" / f"V{bench['top']}"
    command = simulator + ["--binary", "--timing", "-j", str(arguments.threads),
               "--top-module", bench["top"], "--Mdir", str(work / "obj"),
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", bench.get("timescale") or "1ns/1ps"]
    for directory in bench.get("inc") or []:
        command.append(f"+incdir+{directory}")
    command += [str(path) for path in sources]
    started = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"build: {time.monotonic() - started:.0f} s, exit {result.returncode}")
    if result.returncode != 0 or not binary.is_file():
        print("".join(open(work / "build.log").readlines()[-20:]))
        fail(f"the bench did not build, see {work / 'build.log'}")

    # RUNS
    def simulate(entry, seed):
        name = (entry.replace("+", "").replace(" ", ",") or "default") + f",seed={seed}"
        log_path = work / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = [str(binary)] + entry.split() + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                                                   "+verilator+quiet"]
        started = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        return name, code, time.monotonic() - started, log_path

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(simulate, entry, seed) for entry in runs for seed in range(1, arguments.seeds + 1)]
        results = [job.result() for job in jobs]

    # VERDICT
    # Verilator's own closing lines start with "- ", and the bench may exit 0 after BENCH FAIL.
    failures = []
    for name, code, seconds, log_path in results:
        lines = log_path.read_text(errors="replace").splitlines()
        printed = [line for line in lines if line.strip() and not line.startswith("- ")]
        last = printed[-1].strip() if printed else ""
        faults = [line for line in lines if "BENCH FAIL" in line or re.search(r"%Error|Assertion failed|\$error", line)]
        passed = code == 0 and last == "BENCH PASS" and not faults
        print(f"{'PASS' if passed else 'FAIL'} {name}: {seconds:.0f} s, exit {code}, last line {last!r}")
        if not passed:
            errors = [line for line in lines if "ERROR" in line or "FAIL" in line or "%Error" in line]
            for line in (errors or lines[-5:])[:5]:
                print(f"    {line}")
            failures.append(name)

    if failures:
        fail(f"{len(failures)} of {len(results)} runs failed: {', '.join(failures)}")
    print(f"RANDOM START PASS: {len(results)} runs, {len(runs)} bench runs from {arguments.seeds} random start states each")


if __name__ == "__main__":
    main()
