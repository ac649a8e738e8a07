#!/usr/bin/env python3
import argparse
import json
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
HARNESS = ROOT / "tests" / "xstate" / "xc_xstate_tb.sv"
RAM_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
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
    parser = argparse.ArgumentParser(description="Four-state run of the RTL: no control or egress output unknown after reset.")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="a file that takes the place of the design file of the same name")
    parser.add_argument("--work", type=Path, default=Path("build/checks/xstate"))
    parser.add_argument("--simulator", required=True,
                        help="four-state command that compiles and runs the sources it is given, with the harness as top")
    parser.add_argument("--timeout", type=int, default=300, help="limit of the run in seconds")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        fail(f"simulator {arguments.simulator!r} is not on PATH")
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    files = [Path(name) for name in json.loads(arguments.design.read_text()).get("files") or []]
    if not files:
        fail(f"{arguments.design} names no files")
    for replacement in arguments.replace:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1:
            fail(f"{replacement.name} is not one of the design's files")
        files[matches[0]] = replacement
    sources = kit_models() + files + [HARNESS]
    for path in sources:
        if not path.is_file():
            fail(f"{path} not found")

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RUN
    # The RAMs run on the kit's functional models (FUNCTIONAL), whose contents start unknown.
    command = simulator + ["-DFUNCTIONAL"] + [str(path) for path in sources]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    log_path = work / "xstate.log"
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
    lines = log_path.read_text(errors="replace").splitlines()
    printed = [line.strip() for line in lines if line.strip()]
    summary = next((line for line in reversed(printed) if line.startswith("XSTATE ")), "")
    transfers = [line for line in lines if line.startswith("APB ")]
    faults = [line for line in lines if line.startswith("XSTATE FAIL") or
              (not line.startswith(("APB ", "XSTATE ")) and re.search(r"(^|: )(error|fatal)\b", line, re.I))]
    print(f"{len(transfers)} APB transfers, {sum('error' in line for line in transfers)} of them with slave error")
    if code != 0 or not summary.startswith("XSTATE PASS") or faults:
        for line in (faults or lines[-10:])[:12]:
            print(f"    {line}")
        fail(f"exit {code} after {seconds:.0f} s, {summary or 'no summary line'}, see {log_path}")
    print(f"{summary}, {seconds:.0f} s")
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    main()
