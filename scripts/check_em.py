#!/usr/bin/env python3
"""Supply electromigration of one level, from the sign-off run's current files."""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Every supply wire, via (with its metal) and supply pin of a macro or cell in the database, in database units
DUMP_TCL = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set out [open $::env(EM_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]

  # Straps, rails and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [rect $box]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      set cut ""
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
        } elseif {[$layer getType] eq "ROUTING"} {
          lassign [rect $shape] left bottom right top
          puts $out "enclosure $name [$layer getName] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]"
        }
      }
      puts $out "via $name $cut $cuts [rect $box] $x $y"
    }
  }

  # Block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [rect $box]"
      }
    }
  }

  # Supply pins of macros and cells, placed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set orient [$inst getOrient]
    set x0 [[$inst getBBox] xMin]
    set y0 [[$inst getBBox] yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lassign [rect $shape] left bottom right top
        switch $orient {
          R0 { }
          MX { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
          MY { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
          R180 {
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
            lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
          }
          default { error "macro [$inst getName] in orientation $orient" }
        }
        puts $out "$kind $name [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]"
      }
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def read_limits(path):
    """{layer: (ROUTING or CUT, mA per um of width or per cut)}, {layer: its type} in stack order, and the layers without a limit."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF: {error}")
    limits, kinds, missing = {}, {}, []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = match[1]
        body = "\n".join(line.split("#")[0] for line in match[2].splitlines())
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        kinds[name] = kind[1]
        statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if not statements:
            missing.append(name)
            continue
        value = re.fullmatch(r"\s*AVERAGE\s+([0-9.eE+-]+)\s*", statements[0])
        if len(statements) != 1 or not value:
            raise Failure(f"{name}: DCCURRENTDENSITY is not a single AVERAGE value ({statements[0].strip()})")
        limits[name] = (kind[1], float(value[1]))
    if not limits:
        raise Failure(f"{path} gives no DCCURRENTDENSITY")
    return limits, kinds, missing


def dump_database(odb, folder):
    """The supply shapes of the routed database, written by OpenROAD."""
    if not pathlib.Path(odb).is_file():
        raise Failure(f"no database at {odb}")
    tool = shutil.which("openroad")
    if not tool:
        raise Failure("openroad is not on the PATH")
    script, dump = folder / "dump.tcl", folder / "supply.txt"
    script.write_text(DUMP_TCL)
    environment = os.environ | {"EM_ODB": str(pathlib.Path(odb).resolve()), "EM_DUMP": str(dump)}
    result = subprocess.run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not dump.is_file():
        raise Failure(f"openroad could not dump {odb}:\n{(result.stdout + result.stderr)[-2000:]}")
    return dump.read_text().splitlines()


class Index:
    """Rectangles in square bins, for point queries."""

    def __init__(self, bin_size):
        self.bin_size = bin_size
        self.bins = collections.defaultdict(list)

    def add(self, box, item):
        left, bottom, right, top = box
        for i in range(int(left // self.bin_size), int(right // self.bin_size) + 1):
            for j in range(int(bottom // self.bin_size), int(top // self.bin_size) + 1):
                self.bins[i, j].append((box, item))

    def at(self, x, y, slack):
        found = self.bins.get((int(x // self.bin_size), int(y // self.bin_size)), [])
        return [(box, item) for box, item in found
                if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]

    def overlapping(self, left, bottom, right, top, slack):
        found = {}
        for i in range(int(left // self.bin_size), int(right // self.bin_size) + 1):
            for j in range(int(bottom // self.bin_size), int(top // self.bin_size) + 1):
                for box, item in self.bins.get((i, j), []):
                    if box[0] - slack <= right and left <= box[2] + slack and box[1] - slack <= top and bottom <= box[3] + slack:
                        found[box, item] = None
        return list(found)


def read_shapes(lines, nets):
    """Wires and pins as {(net, layer): Index}, vias as {(net, cut layer): Index}, in um."""
    if not lines or not lines[0].startswith("units "):
        raise Failure("the database dump has no units line")
    units = float(lines[0].split()[1])
    wires = collections.defaultdict(lambda: Index(20.0))
    vias = collections.defaultdict(lambda: Index(20.0))
    count = collections.Counter()
    for line in lines[1:]:
        words = line.split()
        if not words or words[1] not in nets:
            continue
        if words[0] in ("wire", "enclosure", "macro", "cell") and len(words) == 7:
            box = tuple(int(word) / units for word in words[3:7])
            wires[words[1], words[2]].add(box, words[0])
        elif words[0] == "via" and len(words) == 10:
            if not words[2] or int(words[3]) < 1:
                raise Failure(f"a via of {words[1]} has no cut: {line}")
            box = tuple(int(word) / units for word in words[4:8])
            centre = (int(words[8]) / units, int(words[9]) / units)
            vias[words[1], words[2]].add(box, (centre, int(words[3])))
        else:
            raise Failure(f"unparsed line in the database dump: {line}")
        count[words[1]] += 1
    for net in nets:
        if not count[net]:
            raise Failure(f"the database has no supply shapes on {net}")
    return wires, vias


def wire_width(index, x0, y0, x1, y1):
    """Width of the conductor under a segment: a shape that holds both ends and runs along it, else the narrower end."""
    first, second = index.at(x0, y0, 0.001), index.at(x1, y1, 0.001)
    if not first or not second:
        return None, None
    if (x0, y0) == (x1, y1):
        return min((min(box[2] - box[0], box[3] - box[1]), kind) for box, kind in first)
    horizontal = abs(x1 - x0) >= abs(y1 - y0)

    def across(box):
        return box[3] - box[1] if horizontal else box[2] - box[0]

    def along(box):
        return box[2] - box[0] if horizontal else box[3] - box[1]

    # A strap crossed by a wider shape of its own layer (a tap, a macro pin) is still the strap. The
    # solver also runs short segments across a strap, between its nodes and those of a via's own
    # metal inside it, and these take the strap's width, since the strap carries them.
    holding = [(box, kind) for box, kind in first if (box, kind) in second]
    running = [(across(box), kind) for box, kind in holding if along(box) >= across(box)]
    crossed = [(min(box[2] - box[0], box[3] - box[1]), kind) for box, kind in holding if kind == "wire"]
    if running or crossed:
        return max(running + crossed)
    return min(max((across(box), kind) for box, kind in found) for found in (first, second))


def check_net(net, path, limits, kinds, wires, vias, scale, share):
    """Ratio of current to allowed current for each wire segment and via of one net."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path}: the header is not {','.join(HEADER)}")
        segments, via_current, unmatched, number = [], collections.defaultdict(float), [], 1
        for row in rows:
            number += 1
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if not all(map(math.isfinite, (x0, y0, x1, y1, amps))):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed: {','.join(row)}")
            for layer in (layer0, layer1):
                if kinds.get(layer) != "ROUTING":
                    raise Failure(f"{path} line {number}: {layer} is not a routing layer of the technology LEF")
            milliamps = abs(amps) * 1e3 * scale

            # Straps, rails and macro pins
            if layer0 == layer1:
                if layer0 not in limits:
                    raise Failure(f"{path} line {number}: {layer0} has no DCCURRENTDENSITY")
                width, kind = wire_width(wires[net, layer0], x0, y0, x1, y1)
                if not width:
                    unmatched.append(f"line {number} ({layer0} {x0:g} {y0:g} to {x1:g} {y1:g})")
                    continue
                allowed = share * limits[layer0][1] * width
                segments.append((milliamps / allowed, layer0, kind, milliamps, f"{width:g} um", x0, y0))
                continue

            # Vias: the connections that share one via add up
            order = list(kinds)
            low, high = sorted((order.index(layer0), order.index(layer1)))
            if high - low != 2:
                raise Failure(f"{path} line {number}: {layer0} to {layer1} is not one cut layer")
            cut = order[low + 1]
            if cut not in limits:
                raise Failure(f"{path} line {number}: {cut} has no DCCURRENTDENSITY")
            # The solver may tie a via to the nearest node of each layer, off the via itself
            found = vias[net, cut].overlapping(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), 0.001)
            if not found:
                unmatched.append(f"line {number} ({cut} at {x0:g} {y0:g})")
                continue
            box, (centre, cuts) = min(found, key=lambda entry: min(math.dist(entry[1][0], (x0, y0)),
                                                                   math.dist(entry[1][0], (x1, y1))))
            via_current[cut, centre, cuts] += milliamps
    if number == 1:
        raise Failure(f"{path} holds no segment")
    if unmatched:
        raise Failure(f"{path}: {len(unmatched)} segments lie on no supply shape of the database, e.g. "
                      + "; ".join(unmatched[:5]))
    for (cut, centre, cuts), milliamps in via_current.items():
        allowed = share * limits[cut][1] * cuts
        segments.append((milliamps / allowed, cut, "via", milliamps, f"{cuts} cuts", *centre))
    return segments, number - 1


USAGE = """
The run folder is the --out folder of a signoff run that did the ir check on
this database, for example:

  signoff run signoff/ravine_site.toml --only power,ir -j 4 --out build/power/site
  scripts/check_em.py --odb build/ravine_site/eco.odb --run build/power/site

It must fail on currents three times over:

  cp -r build/power/site /tmp/em_bad
  for net in VDD VSS; do awk -F, -v OFS=, 'NR > 1 { $7 *= 3 } 1' build/power/site/ir/$net.current.csv > /tmp/em_bad/ir/$net.current.csv; done
  scripts/check_em.py --odb build/ravine_site/eco.odb --run /tmp/em_bad
"""


def run_report(folder, odb):
    """The power of the run, after checking that it analysed this database."""
    try:
        report = json.loads((folder / "report.json").read_text())
        inputs, figures, checks = report["inputs"], report["figures"], report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the run's report.json in {folder}: {error}")
    if "ir" not in checks:
        raise Failure(f"the run in {folder} did not do the ir check")
    digest = hashlib.sha256(pathlib.Path(odb).read_bytes()).hexdigest()
    if digest not in inputs.values():
        raise Failure(f"the run in {folder} analysed another database than {odb}")
    return figures.get("power_mw"), checks["ir"]["status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True, help="the routed database that signoff analysed")
    parser.add_argument("--run", required=True, help="signoff's --out folder, with report.json and ir/NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    default_lef = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    parser.add_argument("--lef", default=str(default_lef), help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the workload's (default 1.25)")
    parser.add_argument("--share", type=float, default=0.35, help="share of DCCURRENTDENSITY allowed (default 0.35)")
    parser.add_argument("--worst", type=int, default=10, help="segments listed (default 10)")
    arguments = parser.parse_args()

    # The margins may be made stricter, never looser
    if arguments.scale < 1.25 or not 0 < arguments.share <= 0.35:
        print("EM FAIL: --scale is at least 1.25 and --share at most 0.35")
        return 2

    run = pathlib.Path(arguments.run)
    try:
        if not pathlib.Path(arguments.odb).is_file():
            raise Failure(f"no database at {arguments.odb}")
        power, ir_status = run_report(run, arguments.odb)
        limits, kinds, missing = read_limits(arguments.lef)
        with tempfile.TemporaryDirectory() as folder:
            lines = dump_database(arguments.odb, pathlib.Path(folder))
        wires, vias = read_shapes(lines, arguments.nets)
        results, counts = {}, {}
        for net in arguments.nets:
            path = run / "ir" / f"{net}.current.csv"
            results[net], counts[net] = check_net(net, path, limits, kinds, wires, vias, arguments.scale, arguments.share)
    except Failure as error:
        print(f"EM FAIL: {error}")
        return 2

    # Inputs
    print(f"Current at {arguments.scale:g} times the workload's, against {100 * arguments.share:g}% of DCCURRENTDENSITY "
          f"in {arguments.lef}")
    print(f"Run {run}: power {power if power is None else f'{power:.4g}'} mW, ir check {ir_status}")
    for net in arguments.nets:
        print(f"{net}: {counts[net]} connections in {run / 'ir' / (net + '.current.csv')}")

    # Worst by layer and net
    print()
    print("Kinds: wire (rail, strap or block pin), enclosure (a via's own metal), macro (a macro's supply pin), "
          "cell (a cell's supply pin), via")
    print(f"{'net':<5} {'layer':<10} {'kind':<5} {'count':>7} {'allowed':>13} {'worst mA':>9} {'at':>11} "
          f"{'ratio':>6}  location (um)")
    everything = []
    for net in arguments.nets:
        by_layer = collections.defaultdict(list)
        for entry in results[net]:
            by_layer[entry[1], entry[2]].append(entry)
            everything.append((*entry, net))
        for layer, shape in sorted(by_layer, key=lambda key: (list(kinds).index(key[0]), key[1])):
            entries = by_layer[layer, shape]
            top = max(entries)
            unit = "mA/cut" if limits[layer][0] == "CUT" else "mA/um"
            allowed = f"{arguments.share * limits[layer][1]:.3g} {unit}"
            print(f"{net:<5} {layer:<10} {top[2]:<5} {len(entries):>7} {allowed:>13} {top[3]:>9.4f} {top[4]:>11} "
                  f"{top[0]:>6.3f}  ({top[5]:.2f}, {top[6]:.2f})")
    if not everything:
        print("EM FAIL: no segment was checked")
        return 2
    if missing:
        print(f"no DCCURRENTDENSITY on {', '.join(missing)}; no current of these nets ran there")

    # Worst segments
    everything.sort(reverse=True)
    print()
    print(f"Worst {min(arguments.worst, len(everything))} of {len(everything)}:")
    for ratio, layer, kind, milliamps, size, x, y, net in everything[:arguments.worst]:
        print(f"  {ratio:6.3f}  {net:<4} {layer:<10} {kind:<5} {milliamps:9.4f} mA over {size:<11} at ({x:.2f}, {y:.2f})")

    worst = everything[0]
    over = sum(1 for entry in everything if entry[0] > 1.0)
    summary = f"worst ratio {worst[0]:.3f}: {worst[7]} on {worst[1]} at ({worst[5]:.2f}, {worst[6]:.2f})"
    print()
    if over:
        print(f"EM FAIL: {over} segments over the limit, {summary}")
        return 1
    print(f"EM PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
