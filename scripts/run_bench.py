#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAM_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"BENCH RUNS FAIL: {message}")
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


def design_files(design):
    if not design.is_file():
        fail(f"{design} not found")
    files = [Path(name) for name in json.loads(design.read_text()).get("files") or []]
    if not files:
        fail(f"{design} names no files")
    return files


def patched_copy(files, patch, source):
    """Copy the design's files under source and apply the patch there, so the sources stay as they are."""
    if source.exists():
        shutil.rmtree(source)
    for path in files:
        (source / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, source / path)
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "-d", str(source), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [source / path for path in files]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def simulate(command, plusargs, log_path, timeout):
    command = command + shlex.split(plusargs)
    log_path.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    # The simulator runs in a process group of its own, so a time-out also stops its compilers.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "time-out"
    seconds = time.monotonic() - started
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not errors
    return passed, code, seconds, errors, lines


def main():
    parser = argparse.ArgumentParser(description="Runs of a bench of its own on the RTL, each with its plusargs, "
                                                 "side by side.")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the sources it is given")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run; give it once a run")
    parser.add_argument("--patch", type=Path, help="a change to apply to a copy of the RTL first")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300, help="limit of each run in seconds")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    command = shlex.split(arguments.simulator)
    if not command or not shutil.which(command[0]):
        fail(f"simulator {arguments.simulator!r} is not on PATH")
    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    files = design_files(arguments.design)
    if arguments.patch:
        files = patched_copy(files, arguments.patch, work / "src")
        print(f"applied {arguments.patch} to a copy of the RTL in {work / 'src'}")
    sources = kit_models() + files + [arguments.bench]
    for path in sources:
        if not Path(path).is_file():
            fail(f"{path} not found")
    # The RAMs run on the kit's functional models (FUNCTIONAL).
    command = command + ["--top", arguments.top, "-DFUNCTIONAL"] + [str(path) for path in sources]

    runs = arguments.run or [""]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda plusargs: simulate(command, plusargs, work / f"{run_name(plusargs)}.log",
                                                          arguments.timeout), runs))

    failed = 0
    for plusargs, (passed, code, seconds, errors, lines) in zip(runs, results):
        name = run_name(plusargs)
        if passed:
            print(f"PASS {name} ({seconds:.0f} s)")
            continue
        failed += 1
        print(f"FAIL {name}: exit {code} after {seconds:.0f} s, see {work / (name + '.log')}")
        for line in (errors or lines[-5:])[:8]:
            print(f"    {name}: {line}")
    if failed:
        print(f"BENCH RUNS FAIL: {failed} of {len(runs)} runs failed")
        sys.exit(1)
    print(f"BENCH RUNS PASS: {len(runs)} runs")


if __name__ == "__main__":
    main()
