#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from report import Report

CORNERS = ["slow", "typ", "fast"]


def clock_path_limit(sdc):
    # the limit binds only if the sdc gives it for clock paths
    for line in sdc.read_text().splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            values = [word for word in line.split() if re.fullmatch(r"[0-9.]+", word)]
            if values:
                return float(values[0])
    return None


def read_figures(path, report):
    figures = {"sinks": [], "crossings": [], "nets": [], "slews": []}
    fields = {"level": 2, "mode": 2, "parasitics": 2, "sink": 7, "crossing": 5, "net": 5, "slew": 4}
    for line in path.read_text().splitlines():
        word = line.split()
        if not word:
            continue
        if fields.get(word[0]) != len(word):
            report.fail("figures", f"unread line in {path.name}: {line}")
        elif word[0] in ("level", "mode", "parasitics"):
            figures[word[0]] = word[1]
        elif word[0] == "sink":
            clock, kind, corner, early, late, pin = word[1:7]
            figures["sinks"].append((clock, kind, corner, float(early), float(late), pin))
        elif word[0] == "crossing":
            figures["crossings"].append(tuple(word[1:5]))
        elif word[0] == "net":
            figures["nets"].append((word[1], word[2], word[3], int(word[4])))
        else:
            figures["slews"].append((word[1], float(word[2]), word[3]))
    return figures


def judge_tree(figures, fanout_max, report, mode):
    nets = figures["nets"]
    if not nets:
        report.fail(f"{mode}/tree", "no clock net was traced")
        return
    # a clock gate, mux or port that drives more pins than the kit allows has no tree below it
    unbuffered = [net for net in nets if net[3] > fanout_max and not re.match(r"sg13g2_(buf|inv)_", net[2])]
    largest = max(nets, key=lambda net: net[3])
    if unbuffered:
        worst = max(unbuffered, key=lambda net: net[3])
        report.fail(f"{mode}/tree", f"no clock tree is built below {len(unbuffered)} clock nets, "
                                    f"the largest {worst[0]} ({worst[2]}) with {worst[3]} pins")
    else:
        report.judge(f"{mode}/tree", True, f"{len(nets)} clock nets, largest fanout {largest[3]} at {largest[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    targets = tomllib.loads((Path(__file__).parent / "targets.toml").read_text())["clocks"]
    report = Report("clocks", args.report)

    for name in args.figures:
        path = Path(name)
        if not path.exists():
            report.absent(path.stem, path)
            continue
        figures = read_figures(path, report)
        level = figures.get("level")
        mode = figures.get("mode")
        if level is None or mode is None:
            report.fail("figures", f"{path} has no level or mode")
            continue
        flat = level == "flat"
        skew_target = targets["skew_flat_ns"] if flat else targets["skew_level_ns"]
        insertion_target = targets["insertion_flat_ns"] if flat else targets["insertion_level_ns"]
        report.line(f"level {level}, mode {mode}, parasitics {figures.get('parasitics')}, from {path}")
        report.line("An arrival is the clock's rising source edge at the pin, midway between the early and late "
                    "arrivals, so the on-chip variation derates cancel. Insertion delay is the latest late arrival.")

        if not flat:
            judge_tree(figures, targets["fanout_max"], report, mode)
        elif figures.get("parasitics") != "extracted":
            report.fail(f"{mode}/parasitics", "flat clocks cannot be judged yet: placed netlists with estimated parasitics")

        # sinks by clock and corner
        arrivals = defaultdict(list)
        partition_pins = defaultdict(list)
        mid = {}
        bounds = {}
        for clock, kind, corner, early, late, pin in figures["sinks"]:
            middle = (early + late) / 2
            mid[(clock, corner, pin)] = middle
            bounds[(clock, corner, pin)] = (early, late)
            if kind == "partition":
                partition_pins[(clock, corner)].append((middle, late, pin))
            else:
                arrivals[(clock, corner)].append((kind, early, late, middle, pin))
        clocks = sorted({clock for clock, corner in arrivals})
        if not clocks:
            report.fail(f"{mode}/sinks", "no register or macro clock pin has a propagated clock arrival")
        rows = []
        advances = []
        for clock in clocks:
            for corner in CORNERS:
                sinks = arrivals.get((clock, corner), [])
                if not sinks:
                    report.fail(f"{mode}/{clock}/{corner}", "no arrival at this corner")
                    continue
                middles = [sink[3] for sink in sinks]
                registers = [sink[3] for sink in sinks if sink[0] == "register"]
                srams = [sink for sink in sinks if sink[0] == "sram"]
                insertion_min = min(sink[1] for sink in sinks)
                insertion_max = max(sink[2] for sink in sinks)
                mean = sum(middles) / len(middles)
                skew = max(middles) - min(middles)
                skew_registers = max(registers) - min(registers) if registers else 0.0
                rows.append([clock, corner, len(registers), len(srams), f"{insertion_min:.3f}", f"{insertion_max:.3f}",
                             f"{mean:.3f}", f"{skew:.3f}", f"{skew_registers:.3f}", f"{insertion_max - insertion_min:.3f}"])
                report.judge(f"{mode}/{clock}/{corner}/skew", skew <= skew_target,
                             f"{skew:.3f} ns with SRAM clock pins ({skew_registers:.3f} without), at most {skew_target}")
                report.judge(f"{mode}/{clock}/{corner}/insertion", insertion_max <= insertion_target,
                             f"{insertion_max:.3f} ns, at most {insertion_target}")
                for kind, early, late, middle, pin in srams:
                    if registers:
                        advances.append([clock, corner, pin, f"{sum(registers) / len(registers) - middle:+.3f}"])
        report.table(["clock", "corner", "registers", "SRAMs", "insertion min", "insertion max", "mean", "skew",
                      "skew, registers only", "spread, derated"], rows)
        report.line("The derated spread is the latest late arrival less the earliest early one, for reference.")
        if advances:
            report.line("SRAM clock advance, the mean register arrival less the SRAM clock pin arrival (ns):")
            report.table(["clock", "corner", "SRAM clock pin", "advance"], advances)
        if level == "cse_pair":
            report.note(f"the plan's budget inside the partition is {targets['budget']['partition_ns']} ns of insertion delay")

        # trunk to the partitions' clock pins at the top
        if partition_pins:
            rows = []
            for (clock, corner), pins in sorted(partition_pins.items()):
                for middle, late, pin in sorted(pins, key=lambda entry: entry[2]):
                    rows.append([clock, corner, pin, f"{middle:.3f}", f"{late:.3f}"])
                latest = max(late for middle, late, pin in pins)
                report.note(f"trunk {clock} {corner}: latest arrival at a partition pin {latest:.3f} ns, "
                            f"budget {targets['budget']['trunk_ns']} ns")
                # the four partitions' pins of one clock, on nominal arrivals as skew is
                name = f"{mode}/trunk/{clock}/{corner}"
                if len(pins) != targets["partitions"]:
                    report.fail(name, f"{len(pins)} partition pins have an arrival, {targets['partitions']} expected")
                    continue
                earliest = min(pins)
                last = max(pins)
                spread = last[0] - earliest[0]
                report.judge(name, spread <= targets["trunk_spread_ns"],
                             f"partition pins within {spread:.3f} ns ({earliest[2]} {earliest[0]:.3f}, "
                             f"{last[2]} {last[0]:.3f}), at most {targets['trunk_spread_ns']}")
            report.table(["clock", "corner", "partition pin", "arrival", "late"], rows)

        # clk_bx against clk_core at the crossing flops
        if mode == "func":
            if not figures["crossings"]:
                report.fail(f"{mode}/crossing", "no register pair between clk_bx and clk_core was found")
            rows = []
            for corner in CORNERS:
                worst = None
                worst_derated = None
                for launch_clock, launch, capture_clock, capture in figures["crossings"]:
                    key_launch = (launch_clock, corner, launch)
                    key_capture = (capture_clock, corner, capture)
                    if key_launch not in mid or key_capture not in mid:
                        report.fail(f"{mode}/crossing/{corner}", f"no arrival at {launch} or {capture}")
                        continue
                    difference = mid[key_capture] - mid[key_launch]
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, launch, capture)
                    early_launch, late_launch = bounds[key_launch]
                    early_capture, late_capture = bounds[key_capture]
                    derated = max(late_capture - early_launch, late_launch - early_capture)
                    worst_derated = max(worst_derated, derated) if worst_derated is not None else derated
                if worst is None:
                    continue
                rows.append([corner, len(figures["crossings"]), f"{worst[0]:+.3f}", worst[1], worst[2],
                             f"{worst_derated:.3f}"])
                report.judge(f"{mode}/crossing/{corner}", abs(worst[0]) <= targets["crossing_ns"],
                             f"{worst[0]:+.3f} ns capture less launch, at most {targets['crossing_ns']} either way")
            report.table(["corner", "pairs", "worst difference", "launch", "capture", "worst derated"], rows)

        # slew at every clock tree pin
        sdc = Path("constraints") / f"{'cse_top' if flat else level}_{mode}.sdc"
        limit = clock_path_limit(sdc) if sdc.exists() else None
        if not sdc.exists():
            report.fail(f"{mode}/slew", f"{sdc} is missing")
        rows = []
        sink_pins = {sink[5] for sink in figures["sinks"]}
        for corner in CORNERS:
            slews = [(value, pin) for slew_corner, value, pin in figures["slews"] if slew_corner == corner]
            if not slews:
                continue
            value, pin = max(slews)
            at_sinks = max((entry for entry in slews if entry[1] in sink_pins), default=(0.0, "-"))
            rows.append([corner, len(slews), f"{value:.3f}", pin, f"{at_sinks[0]:.3f}", at_sinks[1]])
            if limit is not None:
                over = [entry for entry in slews if entry[0] > limit]
                report.judge(f"{mode}/slew/{corner}", not over,
                             f"{len(over)} clock tree pins over {limit} ns, worst {value:.3f} ns at {pin}")
        if rows:
            report.table(["corner", "clock tree pins", "worst slew (ns)", "pin", "worst at a sink (ns)", "sink"], rows)
            if limit is None:
                report.note(f"{sdc} sets no set_max_transition -clock_path, so clock slew is reported and not judged")
        elif not flat:
            report.fail(f"{mode}/slew", "no clock tree pin slew was read")
        report.line()
    sys.exit(report.close())


if __name__ == "__main__":
    main()
