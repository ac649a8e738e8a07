#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "xc_scan_tb.sv"
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(11)}, 11: "pclk"}
RAM_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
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


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = re.match(r"(\d+) (\S+) (\d+) \S", line)
        if not fields:
            fail(f"{path}: cannot read '{line}'")
        chains[int(fields.group(1))] = (fields.group(2), int(fields.group(3)))
    clocks = {chain: clock for chain, (clock, _) in chains.items()}
    if clocks != CHAIN_CLOCKS:
        fail(f"{path} lists chains {sorted(clocks)} with clocks {clocks}, not chains 0 to 10 in clk and 11 in pclk")
    if any(length < 1 for _, length in chains.values()):
        fail(f"{path} has an empty chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist of xc.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.txt of the layout")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the sources it is given, with the harness as top")
    parser.add_argument("--timeout", type=int, default=300, help="limit of the run in seconds")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        fail(f"simulator {arguments.simulator!r} is not on PATH")
    sources = kit_models() + [arguments.netlist, HARNESS]
    for path in sources + [arguments.chains]:
        if not path.is_file():
            fail(f"{path} not found")
    chains = read_chains(arguments.chains)

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RUN
    # FUNCTIONAL leaves out the timing shell of the kit's RAM models.
    plusargs = [f"+length{chain}={length}" for chain, (_, length) in sorted(chains.items())]
    command = simulator + ["-DFUNCTIONAL"] + [str(path) for path in sources] + plusargs
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    log_path = work / "scan.log"
    # The simulator runs in a process group of its own, so a time-out also stops its compilers.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "time-out"
    seconds = time.monotonic() - started

    # VERDICT
    # Every chain must report its own PASS line, and the harness its summary.
    lines = log_path.read_text(errors="replace").splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) (\w+) length (\d+) measured (\S+): (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.group(5) == "PASS"
            print(line)
    printed = [line.strip() for line in lines if line.strip()]
    summary = next((line for line in reversed(printed) if line.startswith("SCAN ")), "")
    missing = sorted(set(chains) - set(results))
    failed = sorted(chain for chain, passed in results.items() if not passed)
    if code != 0 or not summary.startswith("SCAN PASS") or missing or failed:
        errors = [line for line in lines if re.search(r"(^|: )(error|fatal)\b", line, re.I)]
        for line in (errors or ([] if results else lines[-10:]))[:10]:
            print(f"    {line}")
        fail(f"exit {code} after {seconds:.0f} s, chains failed {failed}, chains not reported {missing}, see {log_path}")
    flops = sum(length for _, length in chains.values())
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flops, {arguments.netlist}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
