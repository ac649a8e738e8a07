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
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [
    PDK / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    PDK / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
RAM_MODEL = PDK / "sky130_sram_macros" / "verilog" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
REFERENCE_PERIOD_NS = 12.860


def fail(message):
    print(f"REFERENCE BENCH FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the project's testbench on the sky130 reference netlist.")
    parser.add_argument("--netlist", type=Path, default=Path("build/ref/sky130/synth.v"))
    parser.add_argument("--work", type=Path, default=Path("build/ref/bench"))
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--period", type=float, default=REFERENCE_PERIOD_NS, help="clk period in ns")
    parser.add_argument("--only", action="append", default=[], help="run only this plusargs entry (repeatable)")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of one run in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", required=True,
                        help="a command that takes Verilator's options and builds a binary (--binary)")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        fail(f"simulator {arguments.simulator!r} is not on PATH")
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    bench = json.loads(arguments.design.read_text()).get("bench")
    if not bench or not bench.get("files"):
        fail(f"{arguments.design} names no bench")
    sources = [Path(name) for name in bench["files"]]
    for path in CELL_MODELS + [RAM_MODEL, arguments.netlist] + sources + [Path(name) for name in bench.get("data") or []]:
        if not path.is_file():
            fail(f"{path} not found")
    runs = bench.get("plusargs") or [""]
    if arguments.only:
        unknown = [entry for entry in arguments.only if entry not in runs]
        if unknown:
            fail(f"not among the bench's runs: {unknown}")
        runs = arguments.only

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # The RAM model prints every access unless VERBOSE is 0, so a quiet copy is compiled.
    ram_model = work / RAM_MODEL.name
    text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", RAM_MODEL.read_text())
    if count != 1:
        fail(f"{RAM_MODEL}: VERBOSE parameter not found")
    ram_model.write_text(text)

    # BUILD
    # The cell models run without delays, and registers and memories start from random values.
    # The simulator must evaluate the kit's sequential primitives (UDP tables): Verilator 5.046
    # makes their flip-flops transparent, so the make rule names a simulator that runs them.
    binary = work / "obj" / f"V{bench['top']}"
    command = simulator + ["--binary", "--timing", "-j", str(arguments.threads),
               "--top-module", bench["top"], "--Mdir", str(work / "obj"),
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", bench.get("timescale") or "1ns/1ps"]
    for directory in bench.get("inc") or []:
        command.append(f"+incdir+{directory}")
    for define in bench.get("defines") or []:
        command.append(f"-D{define}")
    command += [str(path) for path in CELL_MODELS] + [str(ram_model), str(arguments.netlist)]
    command += [str(path) for path in sources]
    started = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"build: {time.monotonic() - started:.0f} s, exit {result.returncode}")
    if result.returncode != 0 or not binary.is_file():
        print("".join(open(work / "build.log").readlines()[-20:]))
        fail(f"the bench did not build, see {work / 'build.log'}")

    # RUNS
    # Each run is one process, so up to --threads runs go side by side.
    def simulate(number, entry):
        log_path = work / f"run{number:02d}.log"
        command = [str(binary)] + entry.split() + ["+verilator+rand+reset+2", "+verilator+quiet",
                                                   f"+period_ns={arguments.period}"]
        started = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        return code, time.monotonic() - started, log_path

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(simulate, number, entry) for number, entry in enumerate(runs)]
        results = [job.result() for job in jobs]

    failures = []
    for entry, (code, seconds, log_path) in zip(runs, results):
        name = entry.replace("+", "").replace(" ", ",") or "default"
        # Verilator's own closing messages start with "- " and are not the bench's output.
        lines = log_path.read_text(errors="replace").splitlines()
        printed = [line for line in lines if line.strip() and not line.startswith("- ")]
        last = printed[-1].strip() if printed else ""
        faults = [line for line in lines if "BENCH FAIL" in line or re.search(r"%Error|Assertion failed|\$error", line)]
        passed = code == 0 and last == "BENCH PASS" and not faults
        print(f"{'PASS' if passed else 'FAIL'} {name}: {seconds:.0f} s, exit {code}, last line {last!r}")
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"    {line.strip()}")
        if not passed:
            errors = [line for line in lines if "ERROR" in line or "FAIL" in line or "%Error" in line]
            for line in (errors or lines[-5:])[:10]:
                print(f"    {line}")
            failures.append(name)

    if failures:
        fail(f"{len(failures)} of {len(runs)} runs failed: {', '.join(failures)}")
    print(f"REFERENCE BENCH PASS: {len(runs)} runs on {arguments.netlist}")


if __name__ == "__main__":
    main()
