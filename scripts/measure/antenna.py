"""Antenna ratios of a GDS by the kit's antenna deck, with a diode counted only on the net's own layers.

The sign-off command reads the top's antennas from OpenROAD's check, which cannot see the gates
inside a partition, since the partition's abstract has no gate area. The kit's deck reads the whole
GDS, but it credits a gate with a driver or a diode that only a higher metal joins. This script
writes a copy of the kit's deck into the work folder that credits only the diodes on the layers of
each step, runs it on the GDS and fails on any net over the deck's ratio.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from report import Report


def strict_deck(kit_deck, target):
    # the three edits of the deck: no net is taken as protected by a diode elsewhere, and each
    # step's ratio is zero where that step's own layers join a diode of over 0.16 um2
    text = kit_deck.read_text()
    changes = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in changes:
        if text.count(old) != 1:
            return None, f"the kit's deck has '{old}' {text.count(old)} times, where once was expected"
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        return None, "the kit's deck does not set script_dir once"
    target.write_text(f"# written by scripts/measure/antenna.py from {kit_deck}\n" + text)
    return target, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck, the results and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strip", metavar="CELL",
                        help="bad case: the named diode cell loses its shapes before the run")
    args = parser.parse_args()
    report = Report("antenna", args.report)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.exists():
        report.fail("deck", f"{kit_deck} is missing")
        return report.close()
    deck, problem = strict_deck(kit_deck, work / "antenna_strict.drc")
    if deck is None:
        report.fail("deck", problem)
        return report.close()

    gds = Path(args.gds)
    if not gds.exists():
        report.fail("gds", f"{gds} is missing")
        return report.close()
    if args.strip:
        layout = db.Layout()
        layout.read(str(gds))
        cell = layout.cell(args.strip)
        if cell is None:
            report.fail("strip", f"no cell {args.strip} in {gds}")
            return report.close()
        cell.clear_shapes()
        gds = work / "stripped.gds"
        layout.write(str(gds))
        report.note(f"bad case: every {args.strip} drawn empty")

    # the deck takes a relative path from the input's folder
    results = (work / "antenna.lyrdb").resolve()
    results.unlink(missing_ok=True)
    log = work / "antenna.log"
    with log.open("w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
                                 "-rd", f"report={results}", "-rd", f"threads={args.threads}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not results.exists():
        report.fail("run", f"the deck stopped (exit {status}), see {log}")
        return report.close()

    database = rdb.ReportDatabase("")
    database.load(str(results))
    rows = []
    checked = 0
    for category in database.each_category():
        checked += 1
        items = list(database.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        worst = 0.0
        for item in items:
            values = [value.float() for value in item.each_value() if value.is_float()]
            worst = max([worst] + values)
        first = next((value.box() if value.is_box() else value.polygon() for value in items[0].each_value()
                      if value.is_box() or value.is_polygon()), None)
        place = "" if first is None else f"{first.bbox().center().x:.2f}, {first.bbox().center().y:.2f}"
        rows.append([category.name(), len(items), f"{worst:.1f}", place])
        report.fail(category.name(), f"{len(items)} markers, largest value {worst:.1f}, first at {place} um")
    if checked == 0:
        report.fail("results", f"{results} holds no rule")
    report.line(f"{gds}, cell {args.top}, {checked} rules of {kit_deck.name} with diodes counted on each step's layers")
    if rows:
        report.table(["rule", "markers", "largest value", "first marker (um)"], rows)
    else:
        report.judge("ratios", True, f"no marker in {checked} rules")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
