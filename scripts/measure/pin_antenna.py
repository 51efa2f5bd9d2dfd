"""The block LEF's antenna areas against the routed database, and the diode beside each input.

The areas of the routed database are summed from the cell masters held in it, as OpenROAD read
them from the platform's LEF, and the block LEF is read back by OpenROAD's own LEF reader, so
neither side shares the parsing of flow/scripts/pin_antenna.py.

Run with openroad -python.
"""

import argparse
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from report import Report  # noqa: E402


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def pin_areas(mterm):
    diffusion = largest(mterm.getDiffArea())
    gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    return gate, diffusion


def gap(first, second):
    dx = max(first.xMin() - second.xMax(), second.xMin() - first.xMax(), 0)
    dy = max(first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the routed database")
    parser.add_argument("lef", help="the block's LEF with antenna areas")
    parser.add_argument("report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--max-gap", type=float, default=15.0, help="um from an input pin to its diode")
    args = parser.parse_args()
    report = Report("pin_antenna", args.report)

    for path in (args.database, args.lef, args.tech_lef):
        if not Path(path).exists():
            report.fail("inputs", f"{path} is missing")
            return report.close()

    routed = odb.dbDatabase.create()
    odb.read_db(routed, args.database)
    block = routed.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, args.tech_lef)
    odb.read_lef(abstract, args.lef)
    master = abstract.findMaster(args.cell)
    if master is None:
        report.fail("lef", f"no macro {args.cell} in {args.lef}")
        return report.close()

    text = Path(args.lef).read_text()
    rows = []
    mismatches = []
    missing = []
    bare = []
    far = []
    worst_gap = 0.0
    pins = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins += 1
        name = bterm.getName()
        gate = diffusion = 0.0
        diodes = []
        for iterm in net.getITerms():
            cell_gate, cell_diffusion = pin_areas(iterm.getMTerm())
            gate += cell_gate
            diffusion += cell_diffusion
            if iterm.getInst().getMaster().getName() == args.diode:
                diodes.append(iterm.getInst())

        mterm = master.findMTerm(name)
        block_pin = text.find(f"PIN {name}\n")
        block_text = text[block_pin:text.find(f"END {name}\n", block_pin)] if block_pin >= 0 else ""
        absent = [keyword for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") if keyword not in block_text]
        if mterm is None or absent:
            missing.append(f"{name} ({', '.join(absent) if mterm else 'no pin'})")
            continue
        lef_gate, lef_diffusion = pin_areas(mterm)
        if abs(lef_gate - gate) > 5e-4 or abs(lef_diffusion - diffusion) > 5e-4:
            mismatches.append(f"{name} LEF {lef_gate:.4f}/{lef_diffusion:.4f}, routed {gate:.4f}/{diffusion:.4f}")

        rows.append((name, bterm.getIoType(), gate, diffusion))
        if bterm.getIoType() == "INPUT" and gate > 0:
            if not diodes:
                bare.append(name)
                continue
            distance = min(gap(bterm.getBBox(), diode.getBBox()) for diode in diodes) / dbu
            worst_gap = max(worst_gap, distance)
            if distance > args.max_gap:
                far.append(f"{name} {distance:.2f} um")

    inputs = [row for row in rows if row[1] == "INPUT"]
    outputs = [row for row in rows if row[1] == "OUTPUT"]
    report.line(f"routed database {args.database}, LEF {args.lef}")
    report.table(
        ["pins", "count", "gate area um2", "diffusion um2"],
        [
            ["inputs", len(inputs), f"{sum(row[2] for row in inputs):.4f}", f"{sum(row[3] for row in inputs):.4f}"],
            ["outputs", len(outputs), f"{sum(row[2] for row in outputs):.4f}", f"{sum(row[3] for row in outputs):.4f}"],
        ],
    )
    report.judge("lef/properties", not missing, f"{pins - len(missing)} of {pins} signal pins carry both areas "
                 + "; ".join(missing[:4]))
    report.judge("lef/areas", not mismatches, f"{len(mismatches)} pins differ from the routed nets "
                 + "; ".join(mismatches[:4]))
    report.judge("diodes/present", not bare, f"{len(bare)} inputs with gates and no diode {' '.join(bare[:6])}")
    report.judge("diodes/beside", not far, f"farthest diode {worst_gap:.2f} um from its pin, limit {args.max_gap:g} um "
                 + "; ".join(far[:4]))
    return report.close()


if __name__ == "__main__":
    # openroad -python turns every sys.exit into status 1, so the status leaves by os._exit
    status = main()
    sys.stdout.flush()
    os._exit(status)
