#!/usr/bin/env python3
"""Table of the flow's timing and extraction against sign-off's on one layout."""
import argparse
import json
import os
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


class Missing(Exception):
    pass


def read_timer(path):
    if not os.path.exists(path):
        raise Missing(f"{path}: no timer results")
    result = {"pins": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "pin" and len(words) == 3:
                result["pins"][words[1]] = float(words[2])
            elif words[0] in ("setup", "hold") and len(words) == 2:
                result[words[0]] = float(words[1])
            elif words[0] == "pins" and len(words) == 2:
                result["count"] = int(words[1])
            elif words[0] == "corner" and len(words) == 2:
                result["corner"] = words[1]
            else:
                raise Missing(f"{path}:{number}: unread line: {line.strip()}")
    for key in ("corner", "setup", "hold", "count"):
        if key not in result:
            raise Missing(f"{path}: no {key} line")
    if result["count"] != len(result["pins"]) or result["count"] < 10:
        raise Missing(f"{path}: {len(result['pins'])} clock pins, the count line says {result['count']}")
    return result


def read_spef(path):
    """Total capacitance of each net in pF, after the file's unit."""
    if not os.path.exists(path):
        raise Missing(f"{path}: no SPEF")
    names, nets, unit = {}, {}, None
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    raise Missing(f"{path}: capacitance unit {words[2]}, not PF")
                unit = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                nets[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or not nets:
        raise Missing(f"{path}: no capacitance unit or no *D_NET section")
    return {name: value * unit for name, value in nets.items()}


def signoff_figures(report_path):
    if not os.path.exists(report_path):
        raise Missing(f"{report_path}: no sign-off report")
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for check in ("parasitics", "slack", "clocks"):
        if check not in checks:
            raise Missing(f"{report_path}: the check {check} did not run")
    result = {}
    for short, corner in CORNERS:
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_func_{corner}_ns"
            if key not in figures:
                raise Missing(f"{report_path}: no figure {key}")
            result[(short, kind)] = float(figures[key])
    slew = [item for item in checks["clocks"].get("items", []) if item["name"].startswith("slew/func/")]
    if not slew:
        raise Missing(f"{report_path}: no clock slew item in the func mode")
    match = re.match(r"([0-9.]+) ps .*?, (\S+);", slew[0]["text"])
    if not match:
        raise Missing(f"{report_path}: unread clock slew item: {slew[0]['text']}")
    result["slew"] = (float(match.group(1)) / 1000.0, match.group(2))
    return result


def percent(flow, signoff):
    return 100.0 * (flow / signoff - 1.0)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's --out folder")
    parser.add_argument("--timer", required=True, help="folder of the timer sessions")
    parser.add_argument("--flow-spef", required=True, help="the flow's extraction, unscaled")
    parser.add_argument("--slew-bound", type=float, default=5.0, help="percent, each of the top clock pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        figures = signoff_figures(os.path.join(args.signoff, "report.json"))
        flow = {short: read_timer(os.path.join(args.timer, f"flow_{short}.txt")) for short, _ in CORNERS}
        open_timer = {short: read_timer(os.path.join(args.timer, f"signoff_{short}.txt")) for short, _ in CORNERS}
        flow_nets = read_spef(args.flow_spef)
        signoff_nets = read_spef(os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef"))
    except (Missing, ValueError, KeyError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1

    # The open timer on sign-off's parasitics must give sign-off's own worst typical pin.
    worst_value, worst_pin = figures["slew"]
    own = open_timer["typ"]["pins"].get(worst_pin)
    if own is None or abs(own - worst_value) > 0.0005 or max(open_timer["typ"]["pins"].values()) > worst_value + 0.0005:
        print(f"correlation: the open timer does not repeat sign-off's worst clock pin {worst_pin} at "
              f"{worst_value:.4f} ns (reads {own})", file=sys.stderr)
        return 1

    lines = []
    failures = []
    slack_rows = []
    for short, corner in CORNERS:
        for kind in ("setup", "hold"):
            theirs = figures[(short, kind)]
            ours = flow[short][kind]
            slack_rows.append([corner, kind, f"{theirs:+.3f}", f"{ours:+.3f}", f"{ours - theirs:+.3f}"])
    lines.append("Worst slack in the functional mode (ns)")
    lines.append("")
    lines += table(slack_rows, ["Corner", "Check", "Sign-off", "Flow", "Flow - sign-off"])

    for short, corner in CORNERS:
        pins = open_timer[short]["pins"]
        top = sorted(pins, key=lambda name: (-pins[name], name))[:10]
        rows = []
        for name in top:
            if name not in flow[short]["pins"]:
                print(f"correlation: {name} has no transition in the flow's {short} session", file=sys.stderr)
                return 1
            ours = flow[short]["pins"][name]
            difference = percent(ours, pins[name])
            if abs(difference) > args.slew_bound:
                failures.append(f"{name} at {short}: {difference:+.1f}%")
            rows.append([f"``{name}``", f"{pins[name]:.4f}", f"{ours:.4f}", f"{difference:+.1f}%"])
        lines += ["", f"Clock-pin transition at {corner}, top 10 pins by sign-off's parasitics (ns)", ""]
        lines += table(rows, ["Pin", "Sign-off", "Flow", "Difference"])

    common = [name for name in signoff_nets if name in flow_nets]
    if len(common) < 0.99 * len(signoff_nets):
        print(f"correlation: only {len(common)} of {len(signoff_nets)} sign-off nets are in the flow's SPEF", file=sys.stderr)
        return 1
    top = sorted(common, key=lambda name: (-signoff_nets[name], name))[:100]
    ratios = sorted(flow_nets[name] / signoff_nets[name] for name in top)
    total_signoff = sum(signoff_nets.values())
    total_flow = sum(flow_nets[name] for name in common)
    rows = [
        ["100 largest nets, sum (pF)", f"{sum(signoff_nets[n] for n in top):.3f}",
         f"{sum(flow_nets[n] for n in top):.3f}", f"{percent(sum(flow_nets[n] for n in top), sum(signoff_nets[n] for n in top)):+.1f}%"],
        ["100 largest nets, median ratio", "", "", f"{percent(ratios[50], 1.0):+.1f}%"],
        ["100 largest nets, lowest / highest ratio", "", "", f"{percent(ratios[0], 1.0):+.1f}% / {percent(ratios[-1], 1.0):+.1f}%"],
        [f"All {len(common)} nets, sum (pF)", f"{total_signoff:.2f}", f"{total_flow:.2f}", f"{percent(total_flow, total_signoff):+.1f}%"],
    ]
    lines += ["", "Net capacitance at typical, unscaled", ""]
    lines += table(rows, ["Nets", "Sign-off", "Flow", "Difference"])
    lines += ["", f"Clock-pin transition bound {args.slew_bound:.1f}%: "
              + ("met at every corner" if not failures else f"{len(failures)} pins over ({'; '.join(failures)})")]

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
