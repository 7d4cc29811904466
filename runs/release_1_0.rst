Release 1.0: make signoff from a clean checkout (site-route-9, top-route-7)
==========================================================================

The release run is ``make signoff`` in a clean clone of commit 0b1ce07 with
an empty build folder of its own, 8 threads a stage and ``-j 8`` for
sign-off. It built the site (called site-route-9 here), its views, the top
on those views (top-route-7), the top's views, then ran ``signoff`` on both
levels and the project's own checks, in one go: 7,072 s (1 h 58 min).

Stage times: site synthesis 15 s, floorplan 6 s, placement 38 s, tree 38 s,
global route 121 s, detailed route 501 s, ECO 184 s; top synthesis 14 s,
floorplan 19 s, placement 189 s, tree 142 s, global route 319 s, shift hold
51 s, detailed route 1,819 s, ECO 1,671 s; views, reports and GDS under a
minute each.

Verdicts of that run::

    SIGNOFF PASS ravine_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ravine_mlr: SIGNOFF FAIL, every check passed except
      electrical, drc, lvs, levels   nothing fails under the pending row: remove the row
      record                         figures differ from runs/signoff.csv (top-route-4's)
    SCAN FLUSH PASS (site, 8 chains, 3,070 flip-flops; top, 40 chains, 14,144)
    RESET XCHECK PASS
    check_trunks: site 435 trunk nets, top 19, no violation
    check_targets: all passed (both levels)
    EM PASS site, worst 0.854; EM FAIL top, 1 segment, worst 1.097
    flat timing PASS in all four cases

The four pending rows that nothing failed under were removed (commit
98cc649), and ``signoff run signoff/ravine_mlr.toml --record`` on the same
build wrote the top's figures (commit 47a88d8): SIGNOFF PASS, 30 passed.
``make signoff`` was then run again in the same clone at 47a88d8. No stage
was redone, since no input of any stage had changed, so it ran both
sign-offs and the checks (1,549 s)::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 31 passed; not applicable: frozen, rebuilt, faults
    EM PASS site (0.854), EM FAIL top (1.097); every other check as before

The lock check ran at 47a88d8 and not at 0b1ce07, where the clone had no
copy of the lock beside it.

Site (site-route-9)
-------------------

The site's tree stage did not repeat site-route-8's (one cell mirrored
differently in the detailed placement after the tree; see the verification
notes). Its routed database came out as site-route-6's: the ECO's first
round measured setup +0.045 ns and hold +0.017 ns, and its second +0.064 ns,
with 0 limit misses and 0 router markers.

.. list-table:: Site sign-off (47a88d8)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.064 ns
     - +0.468 ns
     - +0.587 ns
   * - setup, shift
     - +0.533 ns
     - +2.305 ns
     - +3.327 ns
   * - hold, both modes
     - +0.117 ns
     - +0.062 ns
     - +0.017 ns

TNS is 0 in every case. Worst setup path: ``u_prefetch.response_valid`` to
``u_prefetch.line_request_tag[4]``; worst hold: ``csr_write_data[13]`` to
``u_registers.request_data[13]``. Electrical: 0 pins over at any corner.
drc clean (862 rules), lvs 11 of 11, 0 router markers. Static drop at 1.0 x
peak: VDD 0.121% (1.45 mV), VSS 0.088%. Power 29.04 mW. 16,652 cells,
utilization 54.2%, die 1383.48 x 691.74 um (0.957 mm2). Clock latency
1.478 ns, skew 0.357 ns, clock slew 95 ps.

Top (top-route-7)
-----------------

::

    ravine_mlr               placement   tree       global route   routed     ECO
    cells                    13,373      14,696     16,593         16,844     17,287
    setup WNS (slow)         -0.170 ns   +0.046 ns  +0.048 ns      -          +0.097 ns
    hold WNS (fast)          -0.310 ns   +0.024 ns  -0.047 ns      -          +0.030 ns
    utilization              57.5 %      57.8 %     58.0 %         58.0 %     58.1 %

Global route: overflow 0, 19.35% usage, 1,268 diodes at the sites' pins.
Detailed route: 30 minutes, 5 router markers left, which the ECO's first
routed round took to 0. ECO (28 minutes)::

    round  mode   setup (slow)  hold (fast)  limit misses  change
    1      func   -0.720 ns     -0.001 ns    93            68 drivers and 126 loads buffered, 219 cells, 375 nets, 0 markers
    2      shift  +22.555 ns    -0.131 ns    -             2 cells, 4 nets, 0 markers
    3      func   +0.088 ns     +0.031 ns    18            7 loads buffered, 34 cells, 60 nets, 0 markers
    4      shift  +22.432 ns    +0.030 ns    -             none needed
    5      func   +0.097 ns     +0.030 ns    0             none needed

The 126 loads of round 1 were bank write data pins (``A_DIN``) of the fill
port, up to 1,146 um from their drivers, at 0.54 to 0.86 ns against the
banks' 0.595 ns (10% margin in the first round): the buffer beside the pin
that top-route-6 lacked for ``A_DIN[34]``.

.. list-table:: Top sign-off (47a88d8)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.097 ns
     - +1.205 ns
     - +1.494 ns
   * - setup, shift
     - +22.435 ns
     - +25.448 ns
     - +27.093 ns
   * - hold, both modes
     - +0.179 ns
     - +0.088 ns
     - +0.030 ns

TNS is 0 in every case. Worst setup path: ``u_register_bridge.csr_valid[3]``
to ``u_register_bridge.core_read_data[11]``. Electrical: 0 pins over; worst
slew bank 2 ``A_DIN[61]`` 0.569 of 0.595 ns, worst capacitance a crossbar
data register, 284 of 300 fF. drc clean (590 rules, the kit's extra rules
left out as configured), lvs 11 of 11 with the site and the banks black
boxes (0 opens, 0 shorts, 217,602 instances compared), levels: the site's
run says PASS. 0 router markers. Static drop at 1.0 x peak: VDD 0.534%
(6.41 mV, at site 3's supply pins), VSS 0.492% (at site 0's). Power
176.0 mW with the four sites. 17,287 cells (48,481 synthesized logic cells
over both levels), utilization 58.1%, die 9270.24 x 1001.70 um (9.286 mm2).
Clock arrival at the registers 3.68 ns (clk) and 3.55 ns (axi_clk) at the
slow corner, skew 0.837 ns, port skew 0.329 ns, clock slew 83 ps.

Flat timing
-----------

``scripts/flat_timing.sh`` on both levels' sign-off netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - Case
     - Setup
     - Hold
   * - func, slow
     - +0.066 ns (inside a site +0.066, into the sites +0.724)
     - +0.179 ns
   * - func, fast
     - +1.494 ns
     - +0.030 ns
   * - shift, slow
     - +19.626 ns
     - +0.179 ns
   * - shift, fast
     - +25.534 ns
     - +0.030 ns

Supply
------

``make supply-report`` on the release build: the figures by layer and via
class and the tap currents are in the specification (Supply report) and the
integration notes (Supply). ``scripts/check_em.py``: site EM PASS, worst
0.854 (VDD, a cell's Metal1 pin at (669.89, 15.12) um); top EM FAIL, one
segment, 1.097 of the limit, VSS, the Metal1 supply pin of
``g_bank[3].u_vector1.read_data[0]`` at (5488.69, 725.76) um, 0.0903 mA
over 0.235 um at 1.25 times peak. The ir check's current file gives
72.2 uA at 1.0 times on the segment from the rail node into that pin
finger's node and only 0.06 uA on the segments it lists out of it, while
the flip-flop draws 9.4 uW and all instances within 25 um 30.6 uW; the
current must leave by a connection that the file does not list, so the
figure may be the rail's (0.586 on the rail) set against the finger's width.
This was not settled. The next worst at the top are 0.889
(VDD, a cell pin beside a clock leaf buffer) and 0.706 (VSS, TopMetal1 over
a bank). The item is in the pending list (``em_ravine_mlr``).

Release
-------

``signoff run --release`` on both levels, on the build above at commit
47a88d8, each in a folder of its own (``-j 7``)::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 31 passed; not applicable: frozen, rebuilt, faults
      note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release bars judge the sign-off command's checks and the pending rows
keyed to them. The pending list's ``em_ravine_mlr`` row is the project's
own, for a target that the command does not measure, so it does not enter
that verdict: the top's current density target stays unmet in release 1.0.

Current density after the release
---------------------------------

The one miss above is an artefact of the ir check's solver, found after the
release: it ties each instance's supply pin to its own node at 1 milliohm
from every grid node inside the pin's shapes, which for a standard cell is a
short along its rail piece, and the row's current ran through the pin finger
(see the verification notes, Power and supply). ``scripts/check_em.py`` was
changed to solve each net itself with each standard cell drawn at its rail
and the macros and sites along their pins (commits 3e7502f and b0a5942).
At b0a5942, on this release build and its sign-off runs::

    python3 scripts/check_em.py --odb build/ravine_site/eco.odb --run build/signoff/ravine_site
    EM PASS: worst ratio 0.546: VSS on Metal1 wire at (628.56, 18.90)
    python3 scripts/check_em.py --odb build/ravine_mlr/eco.odb --run build/signoff/ravine_mlr
    EM PASS: worst ratio 0.548: VDD on Metal1 wire at (4780.16, 442.26)
      The ir check's own current file, with the solver's pin nodes (not judged):
      VDD  worst  0.889 on Metal1 cell, 0.0809 mA over 0.26 um at (4729.15, 427.60)
      VSS  worst  1.097 on Metal1 cell, 0.0903 mA over 0.235 um at (5488.69, 725.76)

``scripts/supply_report.py`` at b0a5942 on the same runs, worst ratio at
1.25 times peak by class:

.. list-table::
   :header-rows: 1

   * - Class
     - site VDD
     - site VSS
     - top VDD
     - top VSS
   * - Metal1 rail
     - 0.496
     - 0.546
     - 0.548
     - 0.463
   * - Metal1 cell pin (fingers)
     - 0.132
     - 0.137
     - 0.225
     - 0.225
   * - Via1 to Via4
     - 0.191
     - 0.171
     - 0.084
     - 0.059
   * - Metal2, Metal3
     -
     -
     - 0.068
     - 0.036
   * - Metal4
     - 0.052
     - 0.017
     - 0.305
     - 0.171
   * - Metal5
     - 0.171
     - 0.091
     - 0.252
     - 0.207
   * - TopVia1
     - 0.446
     - 0.192
     - 0.119
     - 0.121
   * - TopMetal1
     - 0.044
     - 0.035
     - 0.270
     - 0.253
   * - TopVia2
     -
     -
     - 0.100
     - 0.094
   * - TopMetal2
     -
     -
     - 0.201
     - 0.209

Without the pin nodes' shorts the static drop of the own solve is higher
than the ir check's: site VDD 0.340% and VSS 0.290% (ir check 0.121% and
0.088%, limit 0.4%), top VDD 0.595% and VSS 0.805% (ir check 0.534% and
0.492%, limit 1.2%), at 1.0 times peak. The drop is judged by the ir check;
these figures are not judged, and are listed among the known weaknesses.
