#!/usr/bin/env python3
"""Wire RC of a routed level by layer, and estimate against extraction.

fit:     rc_fit.py fit ROUTED.def NOMINAL.spef
compare: rc_fit.py compare ESTIMATED.spef EXTRACTED.spef
"""
import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BINS = [(0.0, 0.01), (0.01, 0.05), (0.05, 0.2), (0.2, 1e9)]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF), summed resistance (ohm) and pin count a net."""
    names, nets = {}, {}
    resistance_scale = None
    section = net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"{path}: capacitance unit {line.strip()} is not 1 PF")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = unescape(names.get(key, key))
                nets[net] = [float(total), 0.0, 0]
                section = None
            elif line.startswith("*") and line[1:2].isdigit() and net is None:
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"{path}: unparsed name map line {line.strip()}")
                names[fields[0]] = fields[1]
            elif net is not None:
                if line.startswith("*END"):
                    net = None
                elif line.startswith(("*CONN", "*CAP", "*RES")):
                    section = line[1:4]
                elif section == "RES" and line.strip():
                    fields = line.split()
                    if len(fields) != 4:
                        sys.exit(f"{path}: unparsed resistor line {line.strip()}")
                    nets[net][1] += float(fields[3])
                elif section == "CON" and line.startswith(("*I", "*P")):
                    nets[net][2] += 1
    if net is not None:
        sys.exit(f"{path}: ends inside net {net}")
    if resistance_scale is None or not nets:
        sys.exit(f"{path}: no R_UNIT or no nets")
    for figures in nets.values():
        figures[1] *= resistance_scale
    return nets


def read_def_lengths(path):
    """Routed length (um) a net and layer."""
    lengths = collections.defaultdict(collections.Counter)
    dbu = None
    inside = False
    statement = ""
    with open(path) as routed:
        for line in routed:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)", statement)
                if match:
                    name = unescape(match.group(1))
                    for piece in re.split(r"\+\s*ROUTED|\+\s*FIXED|\bNEW\b", statement)[1:]:
                        layer = last = None
                        for x, y, word in POINT.findall(piece):
                            if word:
                                if layer is None:
                                    layer = word
                                elif word in ("+", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                                    break
                                continue
                            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            if last is not None:
                                lengths[name][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                            last = point
                statement = ""
    if dbu is None or not lengths:
        sys.exit(f"{path}: no units or no routed nets")
    return lengths


def fit(def_path, spef_path):
    lengths = read_def_lengths(def_path)
    nets = read_spef(spef_path)
    rows, capacitance = [], []
    for name, by_layer in lengths.items():
        if name not in nets or nets[name][0] < 0.02:
            continue
        unknown = set(by_layer) - set(LAYERS)
        if unknown:
            sys.exit(f"{def_path}: net {name} on unknown layers {sorted(unknown)}")
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS] + [nets[name][2]])
        capacitance.append(nets[name][0] * 1e3)
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets of 20 fF or more to fit")
    matrix = numpy.array(rows)
    solution = numpy.linalg.lstsq(matrix, numpy.array(capacitance), rcond=None)[0]
    used = matrix.sum(axis=0)
    print(f"{len(rows)} nets of 20 fF or more, nominal extraction")
    print(f"{'layer':<12}{'routed mm':>10}{'fF/um':>8}")
    for layer, value, length in zip(LAYERS + ["a pin"], solution, used):
        unit = "fF" if layer == "a pin" else ""
        print(f"{layer:<12}{'' if unit else f'{length / 1e3:.0f}':>10}{value:>8.4f} {unit}")


def compare(estimate_path, extraction_path):
    estimate = read_spef(estimate_path)
    extraction = read_spef(extraction_path)
    common = [name for name in estimate if name in extraction]
    if not common:
        sys.exit("no net in both files")
    print(f"{len(common)} nets in both")
    print(f"{'extracted C':<14}{'nets':>7}{'C estimate':>12}{'C extracted':>12}{'ratio':>7}"
          f"{'R estimate':>12}{'R extracted':>12}{'ratio':>7}")
    for low, high in BINS:
        chosen = [name for name in common if low <= extraction[name][0] < high]
        if not chosen:
            continue
        sums = [sum(source[name][index] for name in chosen) for source in (estimate, extraction) for index in (0, 1)]
        label = f"{low * 1e3:.0f}-{high * 1e3:.0f} fF" if high < 1e9 else f">= {low * 1e3:.0f} fF"
        print(f"{label:<14}{len(chosen):>7}{sums[0]:>10.2f}pF{sums[2]:>10.2f}pF{sums[2] / sums[0]:>7.3f}"
              f"{sums[1] / 1e3:>10.1f}k {sums[3] / 1e3:>10.1f}k{sums[3] / max(sums[1], 1e-9):>7.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("fit", "compare"):
        sys.exit(__doc__)
    {"fit": fit, "compare": compare}[sys.argv[1]](*sys.argv[2:])
