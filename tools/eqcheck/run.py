#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
ROOT = TOOLS.parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
    PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]

# The scan chains drive scan_out only in the stitched netlist, so the port is compared in neither.
REMOVED_PORTS = ["scan_out"]

# The proof keeps golden_x free, so the netlist must agree whatever an x of the reference holds.
# The front end writes x as the default of a parallel case selector whose selects cover every
# case ("x Const"), which the free proof then shows unreachable. An array read past its end
# ("x Index"), an undriven net or a full or parallel case would call for dont_care instead, so
# the reference is refused while it has one.
REFUSED_FINDINGS = {"undriven", "full_case", "parallel_case"}
ALLOWED_X = {"Const"}


def fail(message):
    print(f"EQUIVALENCE FAIL: {message}")
    sys.exit(1)


def run(command, cwd, log):
    print("+ " + " ".join(str(word) for word in command))
    with open(log, "w") as handle:
        result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle,
                                stderr=subprocess.STDOUT)
    return result.returncode


def remove_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        fail(f"the netlist's port list lacks one of {ports}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            fail(f"no output declaration of {port} in the netlist")
        has_wire = re.search(r"^\s*wire\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", text, re.M)
        text = declaration.sub("" if has_wire else r"\1wire\2" + port + ";", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove an IHP netlist of xc equal to its RTL.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis run, as hints")
    parser.add_argument("--work", type=Path, required=True, help="working folder, emptied first")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="time budget of the proof in seconds")
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    design = json.loads(arguments.design.read_text())
    top = design["top"]
    sources = [(ROOT / name).resolve() for name in design["files"]]
    for path in sources + LIBERTY + [arguments.netlist]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    if arguments.stages and not arguments.stages.is_dir():
        fail(f"{arguments.stages} not found")
    for tool in ("gatesyn", "eqcheck"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")

    # The checker refuses paths through a link and inputs in its own folder, so it runs in the
    # real folder with every input one level below.
    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # REFERENCE
    started = time.monotonic()
    command = ["gatesyn", "ref", "--top", top, "--threads", arguments.threads]
    for library in LIBERTY:
        command += ["--lib", library]
    for port in REMOVED_PORTS:
        command += ["--remove-port", port]
    command += ["--findings", inputs / "ref.findings", "-o", inputs / "ref.v"] + sources
    if run(command, work, work / "ref.log") != 0:
        fail(f"the reference was not written, see {work / 'ref.log'}")
    findings = [line.split() for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()]
    kinds = {words[0] for words in findings}
    if "stop" in kinds:
        fail(f"the reference stopped, see {inputs / 'ref.findings'}")
    refused = [" ".join(words) for words in findings
               if words[0] in REFUSED_FINDINGS or (words[0] == "x" and words[1:2] != [] and words[1] not in ALLOWED_X)]
    refused += [" ".join(words) for words in findings if words[0] == "warning" and "can pass the end of" in " ".join(words)]
    if refused:
        fail("the reference has findings that a free proof cannot take: " + "; ".join(refused))
    golden_x = "free"

    # NETLIST
    netlist = remove_output_ports(arguments.netlist.read_text(), top, REMOVED_PORTS)
    (inputs / "net.v").write_text(netlist)
    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages.resolve(), inputs / "stages")
        hints = ["in/stages"]

    # JOB
    job = (TOOLS / "job.yaml.in").read_text()
    values = {
        "TOP": top,
        "LIBERTY": "[" + ", ".join(f"'{library}'" for library in LIBERTY) + "]",
        "GOLDEN_X": golden_x,
        "HINTS": "[" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        "WALL": str(arguments.wall),
        "THREADS": str(arguments.threads),
    }
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        fail("the job template holds an unknown field")
    (work / "job.yaml").write_text(job)

    # PROOF
    code = run(["eqcheck", "--config", "job.yaml"], work, work / "run.log")
    verdict = [line for line in (work / "run.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    if verdict:
        print(verdict[-1].split("[eqcheck] ", 1)[-1])
    print(f"time {time.monotonic() - started:.0f} s, log {work / 'run.log'}")
    if code != 0:
        fail(f"eqcheck exit {code} on {arguments.netlist}")
    print(f"EQUIVALENCE PASS: {arguments.netlist}")


if __name__ == "__main__":
    main()
