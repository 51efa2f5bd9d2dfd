#!/usr/bin/env python3
"""Comparison of parasitics of one partition layout, net by net and at the timing endpoints.

usage: extraction_compare.py nets DEF OUT_DIR NAME=SPEF [NAME=SPEF ...]
       extraction_compare.py slack OUT_FILE NAME=TSV_PREFIX [NAME=TSV_PREFIX ...]

The first NAME is the reference. nets writes OUT_DIR/nets.csv and OUT_DIR/layers.txt, slack reads
the endpoint files of scripts/measure/extraction_compare.tcl (PREFIX_setup_slow.tsv and
PREFIX_hold_fast.tsv) and writes OUT_FILE. Every output is generated.
"""

import collections
import csv
import heapq
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Routed length (um) per layer, cut count per via layer and use of every net in NETS."""
    nets = {}
    dbu = 1000.0
    via_cut = {}
    section = None
    current = None
    layer = None
    last = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if match:
                    via_cut[words[1]] = match.group(1)
                continue
            if section != "NETS":
                continue
            if words[0] == "-":
                current = {"use": "SIGNAL", "length": collections.Counter(), "vias": collections.Counter()}
                nets[plain(words[1])] = current
            if current is None:
                continue
            if "USE" in words:
                current["use"] = words[words.index("USE") + 1]
            tokens = re.findall(r"ROUTED|NEW|\(|\)|[^\s()]+", line)
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "(" and layer is None:
                    index = tokens.index(")", index) + 1
                    continue
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer in LAYERS:
                        current["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    index = tokens.index(")", index) + 1
                    continue
                if token == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if token in (";", "+", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "-") or layer is None:
                    index += 1
                    continue
                cut = via_cut.get(token)
                if cut is None:
                    match = re.match(r"(Via\d|TopVia\d)", token, re.IGNORECASE)
                    cut = match.group(1) if match else None
                if cut is not None and last is not None:
                    cut = cut[0].upper() + cut[1:]
                    current["vias"][cut] += 1
                index += 1
            if line.rstrip().endswith(";"):
                current = None
                layer = None
                last = None
    return nets


def read_spef(path):
    """Total capacitance (fF), coupling part, total resistance and driver-to-load resistance (ohm) per net."""
    names = {}
    nets = {}
    cap_scale = 1e3
    res_scale = 1.0
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
                continue
            if head == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and head[1:].isdigit():
                names[head] = plain(words[1])
                continue
            if head == "*D_NET":
                section = None
                net = {"total": float(words[2]) * cap_scale, "coupling": 0.0, "resistance": 0.0,
                       "edges": collections.defaultdict(list), "driver": None, "loads": []}
                nets[names.get(words[1], plain(words[1]))] = net
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "*CONN" and head in ("*I", "*P"):
                direction = words[2]
                if direction == "O" and net["driver"] is None:
                    net["driver"] = words[1]
                elif direction == "I":
                    net["loads"].append(words[1])
            elif section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3]) * cap_scale
            elif section == "*RES" and len(words) >= 4:
                value = float(words[3]) * res_scale
                net["resistance"] += value
                net["edges"][words[1]].append((words[2], value))
                net["edges"][words[2]].append((words[1], value))
    for net in nets.values():
        net["path"] = path_resistance(net)
        del net["edges"]
    return nets


def path_resistance(net):
    """Largest resistance from the driver to any load, along the cheapest path."""
    if net["driver"] is None or not net["loads"]:
        return 0.0
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for neighbour, value in net["edges"].get(node, ()):
            if here + value < distance.get(neighbour, float("inf")):
                distance[neighbour] = here + value
                heapq.heappush(queue, (here + value, neighbour))
    return max(distance.get(load, 0.0) for load in net["loads"])


def summary(values):
    values = numpy.asarray(values)
    if values.size == 0:
        return "n/a"
    return "median %.4f mean %.4f min %.4f max %.4f" % (
        numpy.median(values), values.mean(), values.min(), values.max())


def fit(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    values = numpy.array([row[target] for row in rows])
    solution, _, _, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    residual = values - matrix @ solution
    return dict(zip(columns, solution)), numpy.sqrt(numpy.mean(residual ** 2)), numpy.sqrt(numpy.mean(values ** 2))


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                continue
            pin, slack = line.split("\t")
            slacks[pin] = min(float(slack), slacks.get(pin, float("inf")))
    return slacks


def compare_slacks(out_file, arguments):
    labels = []
    prefixes = {}
    for argument in arguments:
        label, prefix = argument.split("=", 1)
        labels.append(label)
        prefixes[label] = prefix
    reference = labels[0]
    sram_pin = re.compile(r"u_macro/A_(DIN|ADDR)\[")
    out = ["# generated by scripts/measure/extraction_compare.py", "reference %s" % reference, ""]
    out.append("%-22s %-11s %9s %9s %11s %11s %9s" % (
        "case", "check", "worst ns", "gap ns", "100 mean", "100 max", "endpoints"))
    for check in ("setup_slow", "hold_fast"):
        slacks = {label: read_slacks("%s_%s.tsv" % (prefixes[label], check)) for label in labels}
        worst = sorted(slacks[reference], key=slacks[reference].get)[:100]
        for label in labels:
            common = [pin for pin in worst if pin in slacks[label]]
            gaps = [slacks[label][pin] - slacks[reference][pin] for pin in common]
            out.append("%-22s %-11s %9.4f %9.4f %11.4f %11.4f %9d" % (
                label, check, min(slacks[label].values()),
                min(slacks[label].values()) - min(slacks[reference].values()),
                sum(gaps) / len(gaps), max(gaps, key=abs), len(common)))
        if check == "hold_fast":
            for macros in ("segment_sram", "strip_sram"):
                pins = [pin for pin in slacks[reference] if sram_pin.search(pin) and macros in pin]
                out.append("")
                out.append("%s A_DIN and A_ADDR hold at fast, %d pins" % (macros, len(pins)))
                for label in labels:
                    common = [pin for pin in pins if pin in slacks[label]]
                    gaps = [slacks[label][pin] - slacks[reference][pin] for pin in common]
                    failing = sum(1 for pin in common if slacks[label][pin] < 0)
                    out.append("%-22s worst %8.4f  gap mean %8.4f max %8.4f  pins below zero %d" % (
                        label, min(slacks[label][pin] for pin in common), sum(gaps) / len(gaps),
                        max(gaps, key=abs), failing))
        out.append("")
    out.append("gap: case minus reference; 100: the reference's 100 worst endpoints of that check")
    with open(out_file, "w") as sink:
        sink.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    if sys.argv[1] == "slack":
        compare_slacks(sys.argv[2], sys.argv[3:])
        return
    def_path, out_dir = sys.argv[2], sys.argv[3]
    labels = []
    spefs = {}
    for argument in sys.argv[4:]:
        label, path = argument.split("=", 1)
        labels.append(label)
        spefs[label] = read_spef(path)
    reference = labels[0]
    routes = read_def(def_path)
    os.makedirs(out_dir, exist_ok=True)

    rows = []
    for name, route in routes.items():
        if not all(name in spefs[label] for label in labels):
            continue
        length = sum(route["length"].values())
        if length <= 0.0:
            continue
        row = {"net": name, "use": route["use"], "length": length,
               "layer": max(LAYERS, key=lambda layer: route["length"][layer]),
               "vias": sum(route["vias"].values())}
        for layer in LAYERS:
            row[layer] = route["length"][layer]
        for cut in CUTS:
            row[cut] = route["vias"][cut]
        row["share"] = route["length"][row["layer"]] / length
        for label in labels:
            net = spefs[label][name]
            row["c_" + label] = net["total"]
            row["cc_" + label] = net["coupling"]
            row["r_" + label] = net["resistance"]
            row["rpath_" + label] = net["path"]
        rows.append(row)

    columns = ["net", "use", "length", "layer", "share", "vias"] + LAYERS + CUTS
    for label in labels:
        columns += ["c_" + label, "cc_" + label, "r_" + label, "rpath_" + label]
    with open(os.path.join(out_dir, "nets.csv"), "w", newline="") as sink:
        sink.write("# generated by scripts/measure/extraction_compare.py\n")
        writer = csv.DictWriter(sink, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    out = []
    out.append("# generated by scripts/measure/extraction_compare.py")
    out.append("def %s" % def_path)
    for label in labels:
        out.append("spef %s nets %d" % (label, len(spefs[label])))
    out.append("nets compared %d (routed, in every spef), reference %s" % (len(rows), reference))
    out.append("")

    out.append("## ratio to %s by the layer of most of each net's wire (nets of 20 um or more)" % reference)
    for label in labels[1:]:
        for layer in LAYERS:
            group = [row for row in rows if row["layer"] == layer and row["length"] >= 20.0]
            if not group:
                continue
            cap = [row["c_" + label] / row["c_" + reference] for row in group if row["c_" + reference] > 0]
            res = [row["r_" + label] / row["r_" + reference] for row in group if row["r_" + reference] > 0]
            path = [row["rpath_" + label] / row["rpath_" + reference] for row in group if row["rpath_" + reference] > 0]
            out.append("%s %-9s nets %5d  C %s" % (label, layer, len(group), summary(cap)))
            out.append("%s %-9s            R %s" % (label, layer, summary(res)))
            out.append("%s %-9s            R driver to load %s" % (label, layer, summary(path)))
    out.append("")

    # sums over each group, so that long nets weigh as their wire does
    def sum_ratio(group, label, key):
        total = sum(row[key + "_" + reference] for row in group)
        return sum(row[key + "_" + label] for row in group) / total if total > 0 else float("nan")

    out.append("## summed ratio to %s by use and routed length, and by layer over nets of 100 um or more" % reference)
    for label in labels[1:]:
        for use in ("SIGNAL", "CLOCK"):
            groups = [("%d-%s um" % (low, high if high < 10 ** 6 else ""),
                       [row for row in rows if row["use"] == use and low <= row["length"] < high])
                      for low, high in ((0, 20), (20, 100), (100, 400), (400, 10 ** 6), (100, 10 ** 6))]
            groups += [(">=100 um " + layer,
                        [row for row in rows if row["use"] == use and row["length"] >= 100 and row["layer"] == layer])
                       for layer in LAYERS[1:5]]
            for name, group in groups:
                if group:
                    out.append("%s %-6s %-16s nets %5d  C %.3f  R %.3f  R driver to load %.3f" % (
                        label, use.lower(), name, len(group), sum_ratio(group, label, "c"),
                        sum_ratio(group, label, "r"), sum_ratio(group, label, "rpath")))
    out.append("")

    out.append("## ratio of total resistance to %s by via count" % reference)
    for label in labels[1:]:
        for low, high in ((0, 4), (4, 8), (8, 16), (16, 32), (32, 10 ** 6)):
            group = [row for row in rows if low <= row["vias"] < high and row["r_" + reference] > 0]
            if group:
                res = [row["r_" + label] / row["r_" + reference] for row in group]
                out.append("%s vias %3d-%-7d nets %5d  R %s" % (label, low, high - 1, len(group), summary(res)))
    out.append("")

    # per-unit values of each layer: total capacitance and resistance against routed length and cuts
    out.append("## per-layer fit (least squares over signal and clock nets of 20 um or more)")
    out.append("## set_layer_rc units: resistance kohm/um, capacitance pF/um; cuts ohm each")
    fitted = [row for row in rows if row["length"] >= 20.0]
    wire_layers = [layer for layer in LAYERS[:5] if any(row[layer] > 0 for row in fitted)]
    cut_layers = [cut for cut in CUTS[:4] if any(row[cut] > 0 for row in fitted)]
    for label in labels:
        for row in fitted:
            row["c_fit"] = row["c_" + label]
            row["r_fit"] = row["r_" + label]
        capacitance, rms, scale = fit(fitted, wire_layers, "c_fit")
        resistance, rms_r, scale_r = fit(fitted, wire_layers + cut_layers, "r_fit")
        out.append("%s capacitance rms residual %.2f fF of rms %.2f fF" % (label, rms, scale))
        for layer in wire_layers:
            out.append("%s %-7s capacitance %.4e pF/um" % (label, layer, capacitance[layer] * 1e-3))
        out.append("%s resistance rms residual %.2f ohm of rms %.2f ohm" % (label, rms_r, scale_r))
        for layer in wire_layers:
            out.append("%s %-7s resistance %.4e kohm/um" % (label, layer, resistance[layer] * 1e-3))
        for cut in cut_layers:
            out.append("%s %-7s resistance %.2f ohm a cut" % (label, cut, resistance[cut]))
    out.append("")

    # one value for all layers, weighted as the nets of each use are routed
    out.append("## per-unit wire values by use (sum over nets of 20 um or more)")
    for label in labels:
        for use in ("SIGNAL", "CLOCK"):
            group = [row for row in fitted if row["use"] == use]
            if not group:
                continue
            length = sum(row["length"] for row in group)
            cap = sum(row["c_" + label] for row in group) / length
            res = sum(row["r_" + label] for row in group) / length
            mix = " ".join("%s %.3f" % (layer, sum(row[layer] for row in group) / length) for layer in wire_layers)
            out.append("%s %-6s nets %5d length %.0f um  C %.4e pF/um  R %.4e kohm/um  layer share %s" % (
                label, use.lower(), len(group), length, cap * 1e-3, res * 1e-3, mix))

    with open(os.path.join(out_dir, "layers.txt"), "w") as sink:
        sink.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
