#!/usr/bin/env python3
"""Supply current by layer class and at each feed point, for one or more levels, from their sign-off runs."""

import argparse
import csv
import json
import math
import os
import pathlib
import sys
import tempfile

import check_em

# Layer classes in stack order: (class, layer, kinds of shape that count)
CLASSES = [
    ("Metal1 rail", "Metal1", ("wire", "enclosure")),
    ("Metal1 cell pin", "Metal1", ("cell",)),
    ("Metal1 macro pin", "Metal1", ("macro",)),
    ("Via1", "Via1", ("via",)),
    ("Metal2", "Metal2", ("wire", "enclosure", "macro", "cell")),
    ("Via2", "Via2", ("via",)),
    ("Metal3", "Metal3", ("wire", "enclosure", "macro", "cell")),
    ("Via3", "Via3", ("via",)),
    ("Metal4", "Metal4", ("wire", "enclosure", "macro", "cell")),
    ("Via4", "Via4", ("via",)),
    ("Metal5", "Metal5", ("wire", "enclosure", "macro", "cell")),
    ("TopVia1", "TopVia1", ("via",)),
    ("TopMetal1", "TopMetal1", ("wire", "enclosure", "macro", "cell")),
    ("TopVia2", "TopVia2", ("via",)),
    ("TopMetal2", "TopMetal2", ("wire", "enclosure", "macro", "cell")),
]

USAGE = """
Each level is a name, the routed database that signoff analysed and the
signoff run folder that did its ir check, for example:

  scripts/supply_report.py --level site build/ravine_site/eco.odb build/signoff/ravine_site \\
                           --level top build/ravine_mlr/eco.odb build/signoff/ravine_mlr

The currents are check_em.py's own solve (each standard cell drawn at its
rail, macros and blocks along their pins), and the pass or fail verdict on
current density is check_em.py's. This
report stops with exit code 2 when it cannot read a level, for example on a
run whose ir script has lost its source list:

  cp -r build/signoff/ravine_site /tmp/supply_bad
  sed -i '/^set ::so::sources/d' /tmp/supply_bad/ir/VDD.tcl
  scripts/supply_report.py --level site build/ravine_site/eco.odb /tmp/supply_bad
"""


def source_currents(path, sources, units):
    """Current into the grid at each feed point: the segments that leave its box, in mA at the workload's power."""
    boxes = [(layer, tuple(value / units for value in box)) for layer, box in sources]
    slack = 0.001

    def inside(layer, x, y, source):
        name, (x0, y0, x1, y1) = source
        return layer == name and x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack

    index = check_em.Index(50.0)
    for number, (layer, box) in enumerate(boxes):
        index.add(box, number)
    layers = {layer for layer, _ in boxes}
    currents = [0.0] * len(boxes)
    leaving = [0] * len(boxes)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != check_em.HEADER:
            raise check_em.Failure(f"{path}: the header is not {','.join(check_em.HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) == 7 and row[0] not in layers and row[3] not in layers:
                continue
            try:
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                raise check_em.Failure(f"{path} line {number}: unparsed: {','.join(row)}")
            ends = set()
            for layer, x, y in ((row[0], x0, y0), (row[3], x1, y1)):
                for _, item in index.at(x, y, slack):
                    if inside(layer, x, y, boxes[item]):
                        ends.add((item, layer, x, y))
            for item in {end[0] for end in ends}:
                held = [end for end in ends if end[0] == item]
                if len(held) == 1:
                    currents[item] += abs(amps) * 1e3
                    leaving[item] += 1
    for number, count in enumerate(leaving):
        if not count:
            layer, box = boxes[number]
            raise check_em.Failure(f"{path}: no segment leaves the feed point on {layer} at {box}")
    return [(layer, box, milliamps) for (layer, box), milliamps in zip(boxes, currents)]


def read_level(name, odb, run, limits, kinds, arguments):
    """Worst ratio for each class and net, and each feed point's current."""
    power, ir_status = check_em.run_report(run, odb)
    try:
        report = json.loads((run / "report.json").read_text())
        die = (report["figures"]["die_width_um"], report["figures"]["die_height_um"])
    except (OSError, ValueError, KeyError) as error:
        raise check_em.Failure(f"the run in {run} gives no die size: {error}")
    if power is None:
        raise check_em.Failure(f"the run in {run} gives no power figure")
    worst, feeds, drops = {}, {}, {}
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        lines = check_em.dump_database(odb, folder)
        units = float(lines[0].split()[1])
        wires, _, vias, cells = check_em.read_shapes(lines, arguments.nets)
        routing = [layer for layer in kinds if kinds[layer] == "ROUTING"]
        for net in arguments.nets:
            powers = check_em.read_powers(run, net)
            path, _, drop, volts = check_em.solve_net(odb, run, net, powers, routing, folder)
            drops[net] = (drop, volts)
            segments, _ = check_em.check_net(net, path, limits, kinds, wires, vias, arguments.scale, arguments.share)
            segments += check_em.cell_pin_fingers(net, cells, powers, volts, limits, kinds, arguments.scale,
                                                  arguments.share)
            for entry in segments:
                for label, layer, shapes in CLASSES:
                    if entry[1] == layer and entry[2] in shapes:
                        key = (label, net)
                        if key not in worst or entry > worst[key]:
                            worst[key] = entry
                        break
                else:
                    raise check_em.Failure(f"{name}: a {entry[2]} segment on {entry[1]} belongs to no class")
            sources, volts = check_em.read_sources(run, net)
            feeds[net] = (source_currents(path, sources, units), volts)
    return {"power": power, "ir": ir_status, "die": die, "worst": worst, "feeds": feeds, "drops": drops}


def ratio_text(entry):
    return "" if entry is None else f"{entry[0]:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "ODB", "RUN"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    default_lef = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    parser.add_argument("--lef", default=str(default_lef), help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the workload's (default 1.25)")
    parser.add_argument("--share", type=float, default=0.35, help="share of DCCURRENTDENSITY allowed (default 0.35)")
    parser.add_argument("--listed", type=int, default=12, help="feed points listed one by one, at most (default 12)")
    arguments = parser.parse_args()
    if arguments.scale < 1.25 or not 0 < arguments.share <= 0.35:
        print("SUPPLY REPORT ERROR: --scale is at least 1.25 and --share at most 0.35")
        return 2

    try:
        limits, kinds, _ = check_em.read_limits(arguments.lef)
        levels = {}
        for name, odb, run in arguments.level:
            if not pathlib.Path(odb).is_file():
                raise check_em.Failure(f"no database at {odb}")
            levels[name] = read_level(name, odb, pathlib.Path(run), limits, kinds, arguments)
    except check_em.Failure as error:
        print(f"SUPPLY REPORT ERROR: {error}")
        return 2

    # Runs
    for (name, odb, run), level in zip(arguments.level, levels.values()):
        print(f"{name}: {odb}, run {run}, power {level['power']:.2f} mW, ir check {level['ir']}")
        for net, (drop, volts) in level["drops"].items():
            print(f"  {net}: worst static drop of the own solve {1e3 * drop:.3f} mV ({100 * drop / volts:.3f}%), "
                  f"not judged (the ir check's figure is)")
    print()

    # Worst ratio by class
    print(f"Worst current at {arguments.scale:g} times the workload's over the limit, "
          f"{100 * arguments.share:g}% of DCCURRENTDENSITY in {arguments.lef}")
    columns = [(name, net) for name in levels for net in arguments.nets]
    header = f"{'class':<17} {'limit':>14}" + "".join(f" {name + ' ' + net:>12}" for name, net in columns)
    print(header)
    for label, layer, _ in CLASSES:
        entries = [levels[name]["worst"].get((label, net)) for name, net in columns]
        if all(entry is None for entry in entries):
            continue
        unit = "mA/cut" if limits[layer][0] == "CUT" else "mA/um"
        limit = f"{arguments.share * limits[layer][1]:.3g} {unit}"
        print(f"{label:<17} {limit:>14}" + "".join(f" {ratio_text(entry):>12}" for entry in entries))
    print()

    # Where each worst lies
    for name, level in levels.items():
        print(f"{name}: worst segment of each class")
        for (label, net), entry in sorted(level["worst"].items(), key=lambda item: ([c[0] for c in CLASSES].index(item[0][0]), item[0][1])):
            ratio, layer, kind, milliamps, size, x, y = entry
            print(f"  {label:<17} {net:<4} {ratio:6.3f}  {milliamps:8.4f} mA over {size:<10} at ({x:.2f}, {y:.2f}) um")
        print()

    # Feed points
    for name, level in levels.items():
        width, height = level["die"]
        for net in arguments.nets:
            feeds, volts = level["feeds"][net]
            total = sum(milliamps for _, _, milliamps in feeds)
            expected = level["power"] / volts
            print(f"{name} {net}: {len(feeds)} feed points carry {total:.2f} mA at the workload's power "
                  f"({level['power']:.2f} mW at {volts:g} V is {expected:.2f} mA), {arguments.scale * total:.2f} mA at {arguments.scale:g} times")
            if not math.isclose(total, expected, rel_tol=0.02):
                print(f"SUPPLY REPORT ERROR: {name} {net}: the feed points carry {total:.2f} mA, not the {expected:.2f} mA of the run's power")
                return 2
            if len(feeds) <= arguments.listed:
                for layer, (x0, y0, x1, y1), milliamps in sorted(feeds, key=lambda feed: feed[1][0]):
                    edge = "north tap" if abs(y1 - height) < 0.01 else "feed point"
                    print(f"  {edge:<10} {layer:<9} x {x0:8.2f} to {x1:8.2f} um  {milliamps:7.2f} mA  "
                          f"{arguments.scale * milliamps:7.2f} mA at {arguments.scale:g} times  {100 * milliamps / total:5.1f}%")
            else:
                ordered = sorted(feeds, key=lambda feed: feed[2])
                largest, smallest = ordered[-1], ordered[0]
                print(f"  largest {largest[2]:.3f} mA on {largest[0]} at ({largest[1][0]:.2f}, {largest[1][1]:.2f}) um, "
                      f"smallest {smallest[2]:.3f} mA, mean {total / len(feeds):.3f} mA")
            print()
    print(f"SUPPLY REPORT: {len(levels)} level(s); the pass or fail verdict on current density is scripts/check_em.py's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
