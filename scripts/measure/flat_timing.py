#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

from report import Report

CORNERS = ["slow", "typ", "fast"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("runs", nargs="+", help="stem of each run, a mode at one corner or more: STEM.txt, STEM.annotation")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that must have been run")
    args = parser.parse_args()
    report = Report("flat_timing", args.report)
    targets = tomllib.loads((Path(__file__).parent / "targets.toml").read_text())["crossing"]

    rows = []
    slack_of = {}
    crossing_of = {}
    stopped = False
    for stem in args.runs:
        figures = Path(stem + ".txt")
        if not figures.exists():
            report.absent(Path(stem).name, figures)
            stopped = True
            continue
        values = {}
        slack = {}
        crossing = {}
        for line in figures.read_text().splitlines():
            word = line.split()
            if not word:
                continue
            if word[0] == "slack":
                slack[(word[1], word[2])] = float(word[3])
            elif word[0] == "crossing" and len(word) == 8:
                # crossing CHECK FROM TO CORNER SLACK UNCERTAINTY KIND
                crossing[tuple(word[1:5])] = (float(word[5]), float(word[6]), word[7])
            elif word[0] in ("level", "mode", "parasitics", "partitions", "instances", "exceptions",
                             "exception_lines"):
                values[word[0]] = word[1]
            else:
                report.fail("figures", f"unread line in {figures.name}: {line}")
        mode = values.get("mode", "?")
        slack_of.setdefault(mode, {}).update(slack)
        crossing_of.setdefault(mode, {}).update(crossing)
        name = Path(stem).name
        report.line(f"{name}: mode {mode}, {values.get('partitions')} partition instances, "
                    f"{values.get('exceptions')} partition exceptions set on them, "
                    f"parasitics {values.get('parasitics')}")
        if "exceptions" not in values or "exception_lines" not in values:
            report.fail(f"{name}/exceptions", "the run did not say which of the partition's exceptions it set")
        else:
            expected = int(values["exception_lines"]) * int(values.get("partitions", "0"))
            report.judge(f"{name}/exceptions", int(values["exceptions"]) == expected,
                         f"{values['exceptions']} partition exceptions set, {values['exception_lines']} "
                         f"in the partition's sdc on each of {values.get('partitions')} instances")
        if values.get("parasitics") != "extracted":
            report.fail(f"{name}/parasitics", "flat timing cannot run yet: these are placed netlists with estimated "
                                              "parasitics, and the figures below only show that the hierarchy links")

        annotation = Path(stem + ".annotation")
        if annotation.exists():
            found = re.search(r"Found (\d+) unannotated drivers", annotation.read_text())
            instances = int(values.get("instances", "0"))
            if found is None or instances == 0:
                report.fail(f"{name}/annotation", f"{annotation} could not be read")
            else:
                unannotated = int(found.group(1))
                # drivers left without parasitics are tie cells and unloaded outputs, never a whole partition
                report.judge(f"{name}/annotation", unannotated <= 0.01 * instances,
                             f"{unannotated} drivers without parasitics among {instances} instances, at most 1%")
        else:
            report.fail(f"{name}/annotation", f"{annotation} was not written")

    # each corner of each mode, from whichever run timed it
    for mode, slack in sorted(slack_of.items()):
        for corner in CORNERS:
            for side, check in (("max", "setup"), ("min", "hold")):
                if (side, corner) not in slack:
                    report.fail(f"{mode}/{check}/{corner}", "no slack was read")
                    continue
                value = slack[(side, corner)]
                if abs(value) > 1e6:
                    report.fail(f"{mode}/{check}/{corner}", "no path was timed")
                    continue
                rows.append([mode, corner, check, f"{value:.3f}"])
                report.judge(f"{mode}/{check}/{corner}", value >= 0, f"worst slack {value:.3f} ns")

    # every check between clk_bx and clk_core, each way, timed with the ports' allowed difference
    allowance = targets["port_allowance_ns"]
    crossing_rows = []
    for corner in CORNERS:
        if ("min", corner) not in slack_of.get("func", {}):
            continue
        for check in ("hold", "setup"):
            for source, capture in (("clk_bx", "clk_core"), ("clk_core", "clk_bx")):
                item = f"func/crossing_{check}/{source}_to_{capture}/{corner}"
                key = (check, source, capture, corner)
                if key not in crossing_of.get("func", {}):
                    report.fail(item, "no path between the two clocks was read")
                    continue
                slack, uncertainty, kind = crossing_of["func"][key]
                own = targets["hold_uncertainty_ns"] if check == "hold" else targets["setup_uncertainty_ns"][capture]
                crossing_rows.append([corner, check, f"{source} to {capture}", f"{uncertainty:.3f}", f"{slack:.3f}"])
                report.judge(f"{item}/allowance", uncertainty >= own + allowance - 1e-6,
                             f"worst path timed with {kind} uncertainty {uncertainty:.3f} ns, at least "
                             f"{own:.3f} + {allowance:.3f} ns for the ports' allowed difference")
                report.judge(f"{item}/slack", slack >= 0, f"worst slack {slack:.3f} ns")
    seen = set(slack_of)
    for mode in args.modes:
        if mode not in seen and not stopped:
            report.fail(f"{mode}/run", "no flat run of this mode")
    report.table(["mode", "corner", "check", "worst slack (ns)"], rows)
    if crossing_rows:
        report.table(["corner", "check", "between the clocks", "uncertainty (ns)", "worst slack (ns)"], crossing_rows)
    report.note("paths behind each figure are in the .setup and .hold files beside the run")
    sys.exit(report.close())


if __name__ == "__main__":
    main()
