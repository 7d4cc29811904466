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

# Placed boxes of a master pin's shapes on routing layers: {layer x0 y0 x1 y1} in database units
PIN_BOXES_TCL = r"""
proc placed_pin_boxes {inst mterm} {
  set master [$inst getMaster]
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
        MY { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
        R180 {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        default { error "[$inst getName] in orientation $orient" }
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
    }
  }
  return $boxes
}
"""

# Every supply wire, via (with its metal) and supply pin of a macro or cell in the database, in database units
DUMP_TCL = PIN_BOXES_TCL + r"""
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

  # Supply pins of macros and cells, placed, with the instance's name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set owner [string map {\\ {}} [$inst getName]]
    foreach box [placed_pin_boxes $inst [$iterm getMTerm]] {
      puts $out "$kind $name [join $box] $owner"
    }
  }
}
close $out
"""


# The supply currents of one net, solved by OpenROAD's grid analysis with the
# sign-off run's feed points and instance powers, but with each standard
# cell's current drawn at one point of its rail.
#
# The solver gives every instance's supply pin one node of its own, tied at
# 1 milliohm to every grid node inside the pin's shapes. A standard cell's
# pin shapes are already in the grid as Metal1 (its rail piece and the
# fingers that reach into the cell), so that node is a short in parallel
# with up to 17 um of rail, and the row's current takes it. The current file
# leaves the ties out, and shows the row's current in the segment that joins
# a pin finger to the rail: on the release run, 72.2 uA into a 0.235 um
# finger of a flip-flop that draws 7.8 uA, with 0.06 uA left in the rail
# beside it. Here each cell's supply pin leaves the net, and a sink of the
# cell's power, with a 0.2 um square pin on the lowest metal, sits at the
# centre of the cell's rail piece: the rails carry the row's current, and
# the fingers carry none of it. A finger is a dead end of one cell's pin,
# so a cell's fingers carry at most the cell's own current, and
# cell_pin_fingers judges them with it. A macro's or hardened block's node
# would join all of its pins with no resistance in the same way, so their
# pins become plain wires of the net and their power is drawn along them.


def sink_lef(layers):
    """A library of sinks, one a routing layer: a 0.2 um square with a VDD and a VSS pin on that layer."""
    text = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for layer in layers:
        text += [f"MACRO em_sink_{layer}", "  CLASS CORE ;", "  ORIGIN 0 0 ;", "  SIZE 0.2 BY 0.2 ;"]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            text += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                     "        RECT 0 0 0.2 0.2 ;", "    END", f"  END {pin}"]
        text += [f"END em_sink_{layer}"]
    return "\n".join(text + ["END LIBRARY", ""])


SOLVE_TCL = PIN_BOXES_TCL + r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $::env(EM_NET)]
if {$net eq "NULL"} {
  error "no net $::env(EM_NET)"
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(EM_VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Instance powers, in W
set watts [dict create]
set file [open $::env(EM_POWERS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $file

# Sinks: cells of the library that solve_net writes, a 0.2 um square pin
# on one routing layer each. A master made in the database alone is unknown
# to the timing network, whose power lookup then crashes.
read_lef -library $::env(EM_SINK_LEF)
set lowest [$tech findRoutingLayer 1]
set side [[[ord::get_db] findMaster em_sink_[$lowest getName]] getWidth]
set sink_pin [expr {[$net getSigType] eq "POWER" ? "VDD" : "VSS"}]
set sinks 0
set sink_watts 0.0
proc add_sink {layer x y power} {
  global block net side sink_pin sinks sink_watts
  set sink [odb::dbInst_create $block [[ord::get_db] findMaster em_sink_$layer] em_sink_$sinks]
  $sink setLocation [expr {round($x - $side / 2.0)}] [expr {round($y - $side / 2.0)}]
  $sink setPlacementStatus FIRM
  [$sink findITerm $sink_pin] connect $net
  psm::set_inst_power $sink [sta::cmd_scene] $power
  set sink_watts [expr {$sink_watts + $power}]
  incr sinks
}

# A macro's or hardened block's supply pins stay in the grid as plain
# wires, and its power is drawn along them by length, one sink every
# block_step um or less: the solver's node would join all of its pins with
# no resistance, so that current between the top's straps could cross a
# 1.4 mm site through it.
set block_step 10.0
set pin_wire [odb::dbSWire_create $net ROUTED]
set cells 0
set blocks 0
set block_watts 0.0
foreach inst [$block getInsts] {
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate getNet] eq $net} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq ""} continue
  set name [string map {\\ {}} [$inst getName]]
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  set boxes [placed_pin_boxes $inst [$iterm getMTerm]]
  if {![llength $boxes]} {
    error "$name has no supply pin shape"
  }
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    set length 0.0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbSBox_create $pin_wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set along [expr {max($x1 - $x0, $y1 - $y0)}]
      set pieces [expr {max(1, int(ceil($along / ($block_step * $units))))}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set share [expr {$power * $along / $length / $pieces}]
        set fraction [expr {($piece + 0.5) / $pieces}]
        if {$x1 - $x0 >= $y1 - $y0} {
          add_sink $layer [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}] $share
        } else {
          add_sink $layer [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $fraction * ($y1 - $y0)}] $share
        }
      }
    }
    set block_watts [expr {$block_watts + $power}]
    incr blocks
    continue
  }
  # A standard cell: its pin leaves the grid, and its power is drawn at the
  # centre of its rail piece, the pin's widest box on the lowest layer
  set rail {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne [$lowest getName]} continue
    if {![llength $rail] || $x1 - $x0 > [lindex $rail 2] - [lindex $rail 0]} {
      set rail [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $rail]} {
    error "$name has no supply pin shape on [$lowest getName]"
  }
  incr cells
  if {$power != 0} {
    lassign $rail x0 y0 x1 y1
    add_sink [$lowest getName] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $power
  }
}
puts "em: $cells cells and $blocks macros or blocks of [format %.6g $block_watts] W off the net, $sinks sinks of [format %.6g $sink_watts] W"

# The feed points: the net's pins become plain wires, and the run's sources the pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net em_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::env(EM_SOURCES) {
  lassign $source layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
$pin setPlacementStatus FIRM
analyze_power_grid -net [$net getName] -voltage_file $::env(EM_VOLTAGES) -enable_em -em_outfile $::env(EM_CURRENTS)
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


SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def ir_script(run, net):
    """The path and text of the ir check's script for a net, which holds the solver's inputs."""
    path = run / "ir" / f"{net}.tcl"
    try:
        return path, path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_sources(run, net):
    """The ir check's feed points of a net: [(layer, (x0, y0, x1, y1) in database units)], and its supply voltage."""
    path, text = ir_script(run, net)
    lines = [line for line in text.splitlines() if line.startswith("set ::so::sources ")]
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    if len(lines) != 1 or not volts:
        raise Failure(f"{path} has no single source list and supply voltage")
    sources = [(match[1], tuple(int(match[i]) for i in range(2, 6))) for match in SOURCE.finditer(lines[0])]
    if not sources or 2 * len(sources) != lines[0].count('[list "'):
        raise Failure(f"{path}: unparsed source list: {lines[0][:200]}")
    return sources, float(volts[1])


WATTS = re.compile(r'"((?:[^"\\]|\\.)*)" "([^"]*)"')


def read_powers(run, net):
    """Each instance's power in W, as the ir check gave it to the solver: its script's list, which holds the
    hardened blocks' powers from their own runs (the power check's instance table gives them none)."""
    path, text = ir_script(run, net)
    lines = [line for line in text.splitlines() if line.startswith("set ::so::watts [list ")]
    if len(lines) != 1 or not lines[0].endswith("]"):
        raise Failure(f"{path} has no single instance power list")
    body = lines[0][len("set ::so::watts [list "):-1]
    pairs = WATTS.findall(body)
    if not pairs or '\\"' in body or 4 * len(pairs) != body.count('"'):
        raise Failure(f"{path}: unparsed instance power list: {body[:200]}")
    powers = {}
    for name, value in pairs:
        try:
            watts = float(value)
            if not math.isfinite(watts):
                raise ValueError
        except ValueError:
            raise Failure(f"{path}: the power of {name} is not a number: {value}")
        # An antenna diode's is a little below zero (its internal power); the solver takes it as it is
        powers[re.sub(r"\\(.)", r"\1", name)] = watts
    return powers


def solve_net(odb, run, net, powers, layers, folder):
    """The net's currents with each standard cell drawn at its rail (see SOLVE_TCL): the current file and the log."""
    tool = shutil.which("openroad")
    if not tool:
        raise Failure("openroad is not on the PATH")
    sources, volts = read_sources(run, net)
    table = folder / "powers.tsv"
    table.write_text("".join(f"{name}\t{watts!r}\n" for name, watts in powers.items()))
    script, currents, voltages = folder / f"{net}.tcl", folder / f"{net}.current.csv", folder / f"{net}.voltage.csv"
    script.write_text(SOLVE_TCL)
    lef = folder / "em_sink.lef"
    lef.write_text(sink_lef(layers))
    environment = os.environ | {
        "EM_ODB": str(pathlib.Path(odb).resolve()), "EM_NET": net, "EM_VOLTS": repr(volts), "EM_POWERS": str(table),
        "EM_SOURCES": " ".join("{" + " ".join([layer, *map(str, box)]) + "}" for layer, box in sources),
        "EM_CURRENTS": str(currents), "EM_VOLTAGES": str(voltages), "EM_SINK_LEF": str(lef)}
    result = subprocess.run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                            env=environment, capture_output=True, text=True, cwd=folder)
    log = result.stdout + result.stderr
    (folder / f"{net}.log").write_text(log)
    if result.returncode != 0 or not currents.is_file() or re.search(r"^\[ERROR|^Error", log, re.M):
        raise Failure(f"openroad could not solve {net} on {odb}:\n{log[-2000:]}")
    summary = re.search(r"^em: .*$", log, re.M)
    drop = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", log, re.M)
    if not summary or not drop:
        raise Failure(f"the solve of {net} printed no sink summary or worst drop:\n{log[-2000:]}")
    return currents, summary[0], float(drop[1]), volts


def cell_pin_fingers(net, cells, powers, volts, limits, kinds, scale, share):
    """The fingers of each cell's supply pin: its boxes other than the rail piece (the widest on the lowest layer),
    which lies in the row's rail. A finger is a dead end of one cell's pin, so all the fingers of a cell carry at
    most the cell's own current. That current is taken to spread over them by width, so each carries the cell's
    current over their total width."""
    entries = []
    for (pin_net, cell), boxes in cells.items():
        if pin_net != net or not powers.get(cell):
            continue
        order = list(kinds)
        lowest = min((layer for layer, _ in boxes), key=order.index)
        rail = max((box for layer, box in boxes if layer == lowest), key=lambda box: (box[2] - box[0], box[3] - box[1]))
        fingers = [(min(box[2] - box[0], box[3] - box[1]), layer, box) for layer, box in boxes if box != rail]
        if not fingers:
            continue
        layers = {layer for _, layer, _ in fingers}
        if len(layers) != 1 or not layers <= set(limits):
            raise Failure(f"{cell}: supply pin fingers on {', '.join(sorted(layers))}, not one layer with a DCCURRENTDENSITY")
        layer = layers.pop()
        total = sum(width for width, _, _ in fingers)
        milliamps = abs(powers[cell]) / volts * 1e3 * scale
        allowed = share * limits[layer][1] * total
        narrowest = min(fingers)
        entries.append((milliamps / allowed, layer, "cell", milliamps, f"{total:g} um, {len(fingers)} finger{'s' if len(fingers) != 1 else ''}",
                        narrowest[2][0], narrowest[2][1]))
    return entries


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
    """Wires, enclosures and macro pins as {(net, layer): Index}, the same with the cells' supply pins, vias as
    {(net, cut layer): Index}, in um, and the supply pin boxes of each cell as {(net, cell): [(layer, box)]}."""
    if not lines or not lines[0].startswith("units "):
        raise Failure("the database dump has no units line")
    units = float(lines[0].split()[1])
    wires = collections.defaultdict(lambda: Index(20.0))
    with_cells = collections.defaultdict(lambda: Index(20.0))
    vias = collections.defaultdict(lambda: Index(20.0))
    cells = collections.defaultdict(list)
    count = collections.Counter()
    for line in lines[1:]:
        words = line.split()
        if not words or words[1] not in nets:
            continue
        if words[0] in ("wire", "enclosure") and len(words) == 7:
            box = tuple(int(word) / units for word in words[3:7])
            wires[words[1], words[2]].add(box, words[0])
            with_cells[words[1], words[2]].add(box, words[0])
        elif words[0] in ("macro", "cell") and len(words) == 8:
            box = tuple(int(word) / units for word in words[3:7])
            with_cells[words[1], words[2]].add(box, words[0])
            if words[0] == "macro":
                wires[words[1], words[2]].add(box, words[0])
            else:
                cells[words[1], words[7]].append((words[2], box))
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
    return wires, with_cells, vias, cells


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
The run folder is the --out folder of a signoff run that did the power and
ir checks on this database, for example:

  signoff run signoff/ravine_site.toml --only power,ir -j 4 --out build/power/site
  scripts/check_em.py --odb build/ravine_site/eco.odb --run build/power/site

The currents come from OpenROAD's grid analysis of the database with the
run's feed points, supply voltage and instance powers, each standard cell
drawn at its rail (see SOLVE_TCL). The worst figure of the run's own current
file, where the solver's pin nodes short the rails, is printed beside them
and not judged. It must fail at three times the current:

  scripts/check_em.py --odb build/ravine_site/eco.odb --run build/power/site --scale 3.75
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
    parser.add_argument("--run", required=True, help="signoff's --out folder, with report.json, power/ and ir/")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    default_lef = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    parser.add_argument("--lef", default=str(default_lef), help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the workload's (default 1.25)")
    parser.add_argument("--share", type=float, default=0.35, help="share of DCCURRENTDENSITY allowed (default 0.35)")
    parser.add_argument("--worst", type=int, default=10, help="segments listed (default 10)")
    parser.add_argument("--keep", help="a folder that keeps the solver's scripts, logs and current files")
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
        results, counts, solves, own = {}, {}, {}, {}
        with tempfile.TemporaryDirectory() as temporary:
            folder = pathlib.Path(arguments.keep or temporary)
            folder.mkdir(parents=True, exist_ok=True)
            lines = dump_database(arguments.odb, folder)
            wires, with_cells, vias, cells = read_shapes(lines, arguments.nets)
            for net in arguments.nets:
                powers = read_powers(run, net)
                currents, summary, drop, volts = solve_net(arguments.odb, run, net, powers,
                                                           [name for name in kinds if kinds[name] == "ROUTING"], folder)
                results[net], counts[net] = check_net(net, currents, limits, kinds, wires, vias,
                                                      arguments.scale, arguments.share)
                results[net] += cell_pin_fingers(net, cells, powers, volts, limits, kinds, arguments.scale,
                                                 arguments.share)
                solves[net] = (summary, drop, volts)
                segments, _ = check_net(net, run / "ir" / f"{net}.current.csv", limits, kinds, with_cells, vias,
                                        arguments.scale, arguments.share)
                own[net] = max(segments)
    except Failure as error:
        print(f"EM FAIL: {error}")
        return 2

    # Inputs
    print(f"Current at {arguments.scale:g} times the workload's, against {100 * arguments.share:g}% of DCCURRENTDENSITY "
          f"in {arguments.lef}")
    print(f"Run {run}: power {power if power is None else f'{power:.4g}'} mW, ir check {ir_status}")
    for net in arguments.nets:
        summary, drop, volts = solves[net]
        print(f"{net}: {counts[net]} connections solved, worst drop {1e3 * drop:.3f} mV ({100 * drop / volts:.3f}%); {summary[4:]}")

    # Worst by layer and net
    print()
    print("Kinds: wire (rail, strap or block pin), enclosure (a via's own metal), macro (a macro's supply pin), "
          "cell (a cell's supply pin fingers, at the cell's own current over their total width), via")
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

    # The run's own current file, not judged
    print()
    print("The ir check's own current file, with the solver's pin nodes (not judged):")
    for net in arguments.nets:
        ratio, layer, kind, milliamps, size, x, y = own[net]
        print(f"  {net:<4} worst {ratio:6.3f} on {layer} {kind}, {milliamps:.4f} mA over {size} at ({x:.2f}, {y:.2f})")

    worst = everything[0]
    over = sum(1 for entry in everything if entry[0] > 1.0)
    summary = f"worst ratio {worst[0]:.3f}: {worst[7]} on {worst[1]} {worst[2]} at ({worst[5]:.2f}, {worst[6]:.2f})"
    print()
    if over:
        print(f"EM FAIL: {over} segments over the limit, {summary}")
        return 1
    print(f"EM PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
