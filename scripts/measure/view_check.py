#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

from report import Report

# A view may differ from the partition's own timing by at most the hold uncertainty, 50 ps. A larger
# error can hide a whole hold allowance at the top, or cost it as much in buffers that flat timing
# shows were not needed.
MARGIN_NS = 0.050


def budget_ports(config, mode):
    """Port names with an input or output budget in the mode, as named in the sign-off configuration."""
    names = []
    for entry in tomllib.loads(Path(config).read_text()).get("timing", {}).get("port", []):
        if mode not in entry.get("modes", []):
            continue
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names += [name for name in entry["name"] if name != "*"]
    return names


def group_of(port, groups):
    for name in groups:
        if port == name or port.startswith(name + "["):
            return name
    return None


def read_run(path):
    values = {}
    slack = {}
    dropped = []
    for line in path.read_text().splitlines():
        word = line.split()
        if not word:
            continue
        if word[0] == "slack":
            label, check, port, value, far = word[1], word[2], word[3], float(word[4]), " ".join(word[5:])
            slack[(label, check, port)] = (value, far)
        elif word[0] == "dropped":
            dropped.append(word[1])
        else:
            values[word[0]] = " ".join(word[1:])
    return values, slack, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("work", help="folder of CORNER_flat.txt and CORNER_view.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--config", default="signoff/cse_pair.toml")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    report = Report("view_check", args.report)
    groups = budget_ports(args.config, args.mode)
    work = Path(args.work)

    rows = {"ocv": [], "nominal": []}
    worst_nominal = {}
    for corner in args.corners:
        runs = {}
        for side in ("flat", "view"):
            figures = work / f"{corner}_{side}.txt"
            if not figures.exists():
                report.absent(f"{corner}/{side}", figures)
                continue
            runs[side] = read_run(figures)
        if len(runs) < 2:
            continue
        flat_values, flat, dropped = runs["flat"]
        view_values, view, _ = runs["view"]
        report.line(f"{corner}: {view_values.get('library')} against {flat_values.get('netlist')} "
                    f"with {flat_values.get('parasitics')}")
        if dropped:
            report.line(f"{corner}: constraints on the partition's own objects, left out of the wrapper: "
                        + ", ".join(sorted(set(dropped))))
        if view_values.get("mode") != args.mode or flat_values.get("mode") != args.mode:
            report.fail(f"{corner}/mode", f"runs of mode {flat_values.get('mode')} and {view_values.get('mode')}")

        for label in ("ocv", "nominal"):
            for check in ("setup", "hold"):
                ports = sorted({key[2] for key in list(flat) + list(view)
                                if key[:2] == (label, check) and group_of(key[2], groups)})
                one_sided = []
                largest = None
                for group in groups:
                    members = [port for port in ports if group_of(port, groups) == group]
                    pairs = []
                    for port in members:
                        key = (label, check, port)
                        if key in flat and key in view:
                            pairs.append((port, flat[key][0], view[key][0]))
                        else:
                            one_sided.append(f"{port} ({'flat' if key in flat else 'view'} only)")
                    if not pairs:
                        continue
                    port, flat_value, view_value = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
                    difference = view_value - flat_value
                    rows[label].append([corner, check, group, len(pairs), f"{min(p[1] for p in pairs):.3f}",
                                        f"{min(p[2] for p in pairs):.3f}", f"{difference:+.3f}", port])
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, port, flat_value, view_value)
                item = f"{corner}/{check}"
                if largest is None:
                    if label == "ocv":
                        report.fail(item, "no boundary path was timed")
                    continue
                difference, port, flat_value, view_value = largest
                if label == "nominal":
                    worst_nominal[item] = largest
                    continue
                report.judge(item, abs(difference) <= MARGIN_NS,
                             f"view {difference:+.3f} ns against flat timing at {port} "
                             f"(flat {flat_value:.3f}, view {view_value:.3f}), at most {MARGIN_NS:.3f}")
                if one_sided and label == "ocv":
                    report.fail(f"{item}/paths", "timed on one side only: " + ", ".join(one_sided[:8])
                                + (f" and {len(one_sided) - 8} more" if len(one_sided) > 8 else ""))

    header = ["corner", "check", "ports", "count", "flat worst (ns)", "view worst (ns)", "largest difference",
              "at"]
    report.line("")
    report.line("worst slack through each group of ports, with the mode's on-chip variation")
    report.table(header, rows["ocv"])
    report.line("the same without on-chip variation on either side, where the view's setup and hold arcs keep the "
                "derates that they were written with")
    report.table(header, rows["nominal"])
    for item, (difference, port, flat_value, view_value) in worst_nominal.items():
        report.note(f"{item} without on-chip variation: view {difference:+.3f} ns at {port}")
    report.note("a positive difference is a view more optimistic than the partition's flat timing")
    sys.exit(report.close())


if __name__ == "__main__":
    main()
