#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

from report import Report

CORNERS = ["slow", "typ", "fast"]
CLASSES = [
    ("bx_core", "clk_bx to clk_core capture"),
    ("sram", "SRAM address and data pins"),
    ("ring", "ring to core"),
    ("scan", "scan chains across domains and partitions"),
    ("other", "other"),
]
GROUPS = [
    ("hold", "hold<n>, sram_hold_<n>, macro_hold_<n>, eco_macro_hold_<n>, eco_crossing_hold_<n>",
     "hold repair, delay cells at macro inputs and crossing flops"),
    ("port", "input<n>, output<n>, <port>_buffer", "buffer_ports, chain stitching"),
    ("repair", "fanout, rebuffer, wire, split, load_slew, max_cap, max_length, macro_edge_drive_<n>",
     "repair_design, setup repair, drivers of the partitions' north-edge inputs"),
    ("clock", "clkbuf_, clkload, delaybuf_, trunk_, clock_split_, *_root_delay", "clock tree"),
    ("unnamed", "any other name", "buffers and delay cells of synthesis"),
]


def plain(name):
    return name.replace("\\", "")


def read_level(paths, report):
    level = {"slack": {}, "worst": {}, "hold": {}, "names": {}, "rules": {}, "buffers": [],
             "parasitics": set(), "databases": set(), "modes": set()}
    for name in paths:
        path = Path(name)
        if not path.exists():
            report.absent(path.stem, path)
            continue
        mode = None
        for line in path.read_text().splitlines():
            word = line.split()
            if not word:
                continue
            if word[0] == "level":
                level["level"] = word[1]
            elif word[0] == "mode":
                mode = word[1]
                level["modes"].add(mode)
            elif word[0] == "database":
                level["databases"].add(word[1])
            elif word[0] == "parasitics":
                level["parasitics"].add(" ".join(word[1:]))
            elif word[0] == "cells":
                level["cells"] = (int(word[1]), float(word[2]))
            elif word[0] == "partitions":
                level["partitions"] = int(word[1])
            elif word[0] == "hold":
                level["hold"][word[1]] = (int(word[2]), float(word[3]))
            elif word[0] == "names":
                level["names"][word[1]] = (int(word[2]), float(word[3]), word[4].replace(",", ", "))
            elif word[0] == "rule":
                level["rules"][word[1]] = int(word[2])
            elif word[0] == "slack" and mode is not None:
                level["slack"][(mode, word[1])] = float(word[2])
            elif word[0] == "worst" and mode is not None:
                level["worst"].setdefault((mode, word[1]), []).append(
                    (float(word[2]), plain(word[3]), plain(word[4]), word[5], word[6]))
            elif word[0] == "buffer" and mode == "func":
                level["buffers"].append({"name": word[1], "area": float(word[2]), "class": word[3],
                                         "mixed": "+" in word[5], "kinds": word[5], "endpoint": plain(word[6]),
                                         "detail": " ".join(word[7:])})
            elif word[0] == "classified" and mode == "func":
                level["classified"] = int(word[1])
            else:
                report.fail("figures", f"unread line in {path.name}: {line}")
    return level


def hold_totals(level):
    count = sum(entry[0] for entry in level["hold"].values())
    area = sum(entry[1] for entry in level["hold"].values())
    return count, area


def judge_slack(name, slack, modes, report):
    rows = []
    for (mode, corner), value in sorted(slack.items(), key=lambda item: (item[0][0], CORNERS.index(item[0][1]))):
        # the timer gives a huge slack when no hold check exists at all
        if value > 1e6:
            report.fail(f"{name}/hold/{mode}/{corner}", "no hold check was timed")
            continue
        rows.append([mode, corner, f"{value:.3f}"])
        report.judge(f"{name}/hold/{mode}/{corner}", value >= 0, f"worst hold slack {value:.3f} ns")
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in slack:
                report.fail(f"{name}/hold/{mode}/{corner}", "no slack at this corner")
    return rows


def worst_table(name, worst, modes, report):
    rows = []
    for mode in modes:
        for corner in CORNERS:
            ends = sorted(worst.get((mode, corner), []))[:5]
            if not ends:
                report.fail(f"{name}/endpoints/{mode}/{corner}", "no hold path was found")
                continue
            for slack, endpoint, startpoint, start_clock, end_clock in ends:
                rows.append([mode, corner, f"{slack:.3f}", endpoint, startpoint, f"{start_clock} to {end_clock}"])
    report.table(["mode", "corner", "slack (ns)", "endpoint", "startpoint", "clocks"], rows)


def names_section(name, level, report):
    rows = []
    for group, rule, source in GROUPS:
        if group in level["names"]:
            count, area, masters = level["names"][group]
            rows.append([group, rule, source, count, f"{area:.1f}", masters])
    report.table(["cells", "name", "inserted by", "count", "area (um2)", "masters"], rows)
    stray = level["rules"].get("delay_cells_not_hold")
    wrong = level["rules"].get("hold_not_buffer")
    if stray is None or wrong is None:
        report.fail(f"{name}/names", "the name census was not written")
        return
    report.judge(f"{name}/names", stray == 0 and wrong == 0,
                 f"{stray} delay cells under another name, {wrong} cells named hold<n> that are not buffers")


def class_sums(buffers, scale=1):
    sums = {}
    for buffer in buffers:
        entry = sums.setdefault(buffer["class"], [0, 0.0, 0])
        entry[0] += scale
        entry[1] += scale * buffer["area"]
        entry[2] += scale * buffer["mixed"]
    return sums


def class_table(sums, report):
    total = sum(entry[1] for entry in sums.values())
    rows = []
    for key, title in CLASSES:
        count, area, mixed = sums.get(key, [0, 0.0, 0])
        share = f"{100 * area / total:.1f}%" if total else "-"
        rows.append([title, count, f"{area:.1f}", share, mixed])
    report.table(["class", "buffers", "area (um2)", "of hold area", "with endpoints of several classes"], rows)


def classes_section(name, level, count, report):
    buffers = level["buffers"]
    if "func" not in level["modes"]:
        report.fail(f"{name}/classes", "the classes need the functional mode's figures")
        return
    if level.get("classified") != count or len(buffers) != count:
        report.fail(f"{name}/classes", f"{len(buffers)} of {count} hold buffers were classified")
        return
    class_table(class_sums(buffers), report)
    details = {}
    for buffer in buffers:
        entry = details.setdefault((buffer["class"], buffer["detail"]), [0, 0.0, buffer["endpoint"]])
        entry[0] += 1
        entry[1] += buffer["area"]
    order = [key for key, title in CLASSES]
    rows = [[dict(CLASSES)[key], detail, count, f"{area:.1f}", endpoint]
            for (key, detail), (count, area, endpoint) in sorted(details.items(), key=lambda item: (order.index(item[0][0]), -item[1][0]))]
    report.table(["class", "path", "buffers", "area (um2)", "one endpoint"], rows)
    mixed = {}
    for buffer in buffers:
        if buffer["mixed"]:
            mixed[buffer["kinds"]] = mixed.get(buffer["kinds"], 0) + 1
    if mixed:
        report.line("buffers that reach endpoints of several classes, counted under the first class above: "
                    + ", ".join(f"{count} {kinds}" for kinds, count in sorted(mixed.items())))
    report.judge(f"{name}/classes", True, f"{count} hold buffers classified")


def flat_worst(path):
    # report_checks in its full format, a few paths per group
    ends = []
    for block in path.read_text().split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if start and end and slack:
            clocks = [re.search(r"clock(?:ed by)? (\S+)$", note.strip()) for note in (start.group(2), end.group(2))]
            clocks = [clock.group(1) if clock else "none" for clock in clocks]
            ends.append((float(slack.group(1)), plain(end.group(1)), plain(start.group(1)), *clocks))
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pair", nargs="*", default=[], help="figures of the partition, one file a mode")
    parser.add_argument("--top", nargs="*", default=[], help="figures of the top, one file a mode")
    parser.add_argument("--flat", nargs="*", default=[], help="flat timing figures, for the flat hold slack")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    args = parser.parse_args()
    targets = tomllib.loads((Path(__file__).parent / "targets.toml").read_text())["hold"]
    report = Report("hold_area", args.report)
    report.line("generated by scripts/measure/hold_area.tcl and scripts/measure/hold_area.py")
    report.line()
    report.line("A hold buffer is a cell named hold<n>, the name that hold repair gives every cell it inserts, "
                "or sram_hold_<n>, macro_hold_<n> and eco_macro_hold_<n>, the delay cells that global routing "
                "and the eco put beside the inputs of SRAMs and, at the top, of partitions. Repair and port buffers carry the other names below, and the census shows "
                "that no delay cell has another name. A hold buffer is classed by the register, macro or port "
                "pins that it reaches through buffers, and by the clocks of the hold path through it in func.")

    levels = {}
    for name, paths, share in (("cse_pair", args.pair, targets["area_share_partition"]),
                               ("cse_top", args.top, targets["area_share_top"])):
        if not paths:
            continue
        level = read_level(paths, report)
        report.line()
        report.line(name)
        report.line("-" * len(name))
        if "cells" not in level:
            report.fail(f"{name}/cells", "no standard-cell area was read")
            continue
        levels[name] = level
        count, area = hold_totals(level)
        cell_count, cell_area = level["cells"]
        report.line(f"database {', '.join(sorted(level['databases']))}")
        report.line(f"parasitics {', '.join(sorted(level['parasitics']))}")
        for mode in args.modes:
            if mode not in level["modes"]:
                report.fail(f"{name}/{mode}", f"no figures of mode {mode}")
        rows = [[master, number, f"{master_area:.1f}"] for master, (number, master_area) in sorted(level["hold"].items())]
        rows.append(["total", count, f"{area:.1f}"])
        report.table(["hold buffer", "count", "area (um2)"], rows)
        report.judge(f"{name}/area", area < share * cell_area,
                     f"{area:.1f} um2 of {cell_area:.1f} um2 standard cells, {100 * area / cell_area:.2f}%, "
                     f"under {100 * share:.0f}%")
        if count == 0:
            report.note(f"{name} holds no hold buffer: either hold repair has not run or it inserted none")
        names_section(name, level, report)
        report.table(["mode", "corner", "worst hold slack (ns)"], judge_slack(name, level["slack"], args.modes, report))
        worst_table(name, level["worst"], args.modes, report)
        classes_section(name, level, count, report)

    # flat: the top's own cells and every partition instance
    if args.flat:
        report.line()
        report.line("flat")
        report.line("----")
        if "cse_pair" not in levels or "cse_top" not in levels:
            report.fail("flat/area", "the flat share needs the figures of both levels")
        else:
            pair = levels["cse_pair"]
            top = levels["cse_top"]
            instances = top.get("partitions", 0)
            if instances != targets["partitions"]:
                report.fail("flat/partitions", f"{instances} partition instances, {targets['partitions']} expected")
            area = hold_totals(top)[1] + instances * hold_totals(pair)[1]
            cell_area = top["cells"][1] + instances * pair["cells"][1]
            report.judge("flat/area", area < targets["area_share_flat"] * cell_area,
                         f"{area:.1f} um2 of {cell_area:.1f} um2 standard cells, {100 * area / cell_area:.2f}%, "
                         f"under {100 * targets['area_share_flat']:.0f}%")
            if pair["buffers"] and top["buffers"]:
                sums = class_sums(top["buffers"])
                for key, entry in class_sums(pair["buffers"], instances).items():
                    total = sums.setdefault(key, [0, 0.0, 0])
                    for k in range(3):
                        total[k] += entry[k]
                class_table(sums, report)
            else:
                report.fail("flat/classes", "the flat classes need the classes of both levels")
        slack = {}
        worst = {}
        for name in args.flat:
            path = Path(name)
            if not path.exists():
                report.absent(f"flat/hold/{path.stem}", path)
                continue
            mode = None
            for line in path.read_text().splitlines():
                word = line.split()
                if word and word[0] == "mode":
                    mode = word[1]
                elif word and word[0] == "slack" and word[1] == "min":
                    slack[(mode, word[2])] = float(word[3])
            for corner in CORNERS:
                paths = path.with_suffix(f".{corner}.hold")
                if mode is not None and paths.exists():
                    worst[(mode, corner)] = flat_worst(paths)
        report.table(["mode", "corner", "worst hold slack (ns)"], judge_slack("flat", slack, args.modes, report))
        worst_table("flat", worst, args.modes, report)
    sys.exit(report.close())


if __name__ == "__main__":
    main()
