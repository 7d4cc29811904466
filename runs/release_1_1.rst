Release 1.1: make signoff from a clean checkout (site-route-10, top-route-9)
============================================================================

Release 1.1 is made from the flow of commit 3e7502f, which differs from
release 1.0's (0b1ce07) in three places:

* Mirroring in a child session (3bca283). ``optimize_mirroring`` in the
  session that had just legalized mirrored 6,849 site cells in one build
  folder and 6,850 in another, so that one commit built different sites
  and tops in different folders. A child session started in the build
  folder with a fixed environment now mirrors a copy, and the place and
  tree stages take over its orientations.
* The ECO's far-load buffers only where the buffer's own input may take
  the slew, and up to five repair rounds a mode (77e3781, 3bca283).
* ``scripts/check_em.py`` solves each supply net itself, with each standard
  cell drawn at its rail and each macro and site along its pins (3e7502f;
  the verification notes, Power and supply).

The run
-------

``make signoff`` in a clean clone of 3e7502f with an empty build folder of
its own (``/var/cache/ravine/r12``), 8 threads a stage and ``-j 8`` for
sign-off, with the lock copied beside the clone. It built the site (called
site-route-10 here), its views, the top on those views (top-route-9), the
top's views, then ran ``signoff`` on both levels and the project's own
checks, in one go: 6,903 s (1 h 55 min), exit 0.

Stage times: site synthesis 19 s, floorplan 7 s, placement 53 s, tree 40 s,
global route 99 s, detailed route 393 s, ECO 165 s; top synthesis 14 s,
floorplan 16 s, placement 179 s, tree 114 s, global route 243 s, shift hold
52 s, detailed route 1,728 s, ECO 1,794 s; views, reports and GDS under half
a minute each.

Verdicts of that run::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN FLUSH PASS (site: 8 chains, 3070 flip-flops; top: 40 chains, 14144)
    RESET XCHECK PASS
    check_floorplan: all passed
    check_trunks: 435 trunk nets (site), 19 (top) on Metal4 and above at twice the default width and spacing
    check_targets: all passed (both levels)
    EM PASS: worst ratio 0.546: VSS on Metal1 wire at (628.56, 18.90)      (site)
    EM PASS: worst ratio 0.531: VDD on Metal1 wire at (4727.52, 427.14)    (top)
    flat_timing func slow PASS setup 0.066 hold 0.182; func fast PASS setup 1.494 hold 0.031
    flat_timing shift slow PASS setup 19.908 hold 0.182; shift fast PASS setup 25.579 hold 0.031
    rc=0 in 6903 s

The top's figures were then recorded on the same build (``signoff run
signoff/ravine_mlr.toml --record``, SIGNOFF PASS, 30 passed, commit
4a3e5a6), and at 4a3e5a6, on the same build, each level in a folder of its
own (``-j 7``), and then the project's own checks::

    signoff run signoff/ravine_site.toml --release -j 7 --out build/signoff/release_ravine_site
    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    signoff run signoff/ravine_mlr.toml --release -j 7 --out build/signoff/release_ravine_mlr
    SIGNOFF PASS ravine_mlr: 31 passed; not applicable: frozen, rebuilt, faults
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    make -k checks: every check as in the run above (EM PASS 0.546 and 0.531), rc=0 in 244 s

Release 1.1 is commit 4a3e5a6, built from the flow of 3e7502f (Runs,
Releases).

Repeat between build folders
----------------------------

The same commit's site and top were built in two clean folders of different
path length (``r11``, stopped after the top's tree, and ``r12``), and
compared with release 1.0's build (``release_build``, flow of 0b1ce07):

.. list-table::
   :header-rows: 1

   * - Result
     - r11 against release 1.0
     - r12 against release 1.0
   * - site tree database (``4_cts.odb``)
     - byte-identical
     - byte-identical
   * - site routed and ECO DEF (``final.def``, ``eco.def``)
     - identical
     - identical
   * - site ECO report
     - identical but for its first line
     - not compared
   * - top placement and tree databases
     - byte-identical
     - byte-identical
   * - top global route and shift hold reports
     - not reached
     - identical
   * - top routed DEF (``final.def``)
     - not reached
     - identical

The ``.odb`` files after global routing differ in bytes where their DEF and
reports agree; what differs in them was not examined. So release 1.1's site
is release 1.0's site-route-9 layout, and its top is top-route-7 up to
detailed routing. The ECO differs (the far-load rule and the repair rounds).

Site (site-route-10)
--------------------

The same layout as site-route-9, with the same figures: setup func
+0.064 / +0.468 / +0.587 ns (slow, typical, fast), shift +0.533 / +2.305 /
+3.327 ns; hold in both modes +0.117 / +0.062 / +0.017 ns; TNS 0; 0 router
markers, drc clean, lvs 11 of 11; IR VDD 0.121%, VSS 0.088% (ir check);
29.04 mW; 16,652 cells, 54.2%, 1383.48 x 691.74 um. Worst setup path
``u_prefetch.response_valid`` to ``u_prefetch.line_request_tag[4]``
(+0.064 ns); worst hold at the fast corner +0.017 ns.

Top (top-route-9)
-----------------

The ECO, from the routed database of top-route-7 (setup -0.720 ns on the
extraction, hold -0.001 ns, 93 limit misses, 5 router markers before the
ECO's rounds):

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Measured
     - Changes
   * - 1
     - func
     - setup -0.720 ns, hold -0.001 ns, 93 limit misses
     - 101 drivers and 61 far loads buffered, setup and hold repair; 187
       cells, 343 nets routed again, 0 markers
   * - 2
     - shift
     - hold -0.131 ns at the fast corner
     - hold repair: 2 delay cells, 4 nets, 0 markers
   * - 3
     - func
     - 8 limit misses
     - 1 driver and 2 far loads buffered; 18 cells, 34 nets
   * - 4
     - shift
     - no change
     -
   * - 5
     - func
     - 3 limit misses (a capacitance, an antenna diode's slew, a fanout)
     - 2 drivers buffered; 4 cells, 8 nets
   * - 6
     - shift
     - no change
     -
   * - 7
     - func
     - 1 limit miss (``place9408/X``, capacitance)
     - 1 driver buffered; 2 cells, 4 nets
   * - 8, 9
     - shift, func
     - no miss, no change
     - the ECO ends

Round 7 was func's fourth repair round: with release 1.0's three, it would
only have measured, and the stage would have stopped on that miss. In all,
213 cells were added or resized and the last routed round left 0 markers.

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.241 ns
     - +1.205 ns
     - +1.494 ns
   * - setup, shift
     - +22.670 ns
     - +25.523 ns
     - +27.109 ns
   * - hold, func
     - +0.182 ns
     - +0.090 ns
     - +0.031 ns
   * - hold, shift
     - +0.182 ns
     - +0.090 ns
     - +0.031 ns

TNS 0 in every case. Worst setup path ``u_register_bridge.csr_valid[3]`` to
``u_register_bridge.core_read_data[23]`` (+0.241 ns); worst hold at the slow
corner ``g_queue[1].u_request_queue.head_tag[1]`` to
``u_line_crossbar.grant_tag[6]``. Electrical: 0 pins over at every corner
(closest: bank 2's ``A_DIN[52]`` at 0.580 ns against 0.595 ns of slew, and
``input3628/X`` at 288.9 fF against 300 fF, both at the slow corner).
Routing: 0 of 16,603 signal nets open, 0 violations, 0 shorts; drc clean
(the kit's extra rules left out, as configured), lvs 11 of 11. IR (ir
check) VDD 0.535% at a clock buffer of the register tree (4718.84,
426.69) um, VSS 0.492% at site 0's pins. Power 176.1 mW. 17,170 cells,
utilization 58.1%, 9270.24 x 1001.70 um. Clock arrivals at the slow
corner: ``clk`` 3.678 ns mean, ``axi_clk`` 3.553 ns.

Supply
------

``scripts/supply_report.py`` at commit 126b93c (against 3e7502f it also
prints the own solve's drop, and labels finger entries differently) on the
run's databases and sign-off folders, worst share of the limit at 1.25
times peak:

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
     - 0.531
     - 0.461
   * - Metal1 cell pin fingers
     - 0.132
     - 0.137
     - 0.225
     - 0.225
   * - Via1
     - 0.191
     - 0.171
     - 0.084
     - 0.058
   * - Metal2, Metal3
     -
     -
     - 0.067, 0.068
     - 0.037, 0.036
   * - Via2, Via3, Via4
     - 0.191
     - 0.171
     - 0.079
     - 0.057
   * - Metal4
     - 0.052
     - 0.017
     - 0.305
     - 0.171
   * - Metal5
     - 0.171
     - 0.091
     - 0.253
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
     - 0.210

Static drop of the own solve at 1.0 times peak (not judged): site VDD
0.340%, VSS 0.290%; top VDD 0.587%, VSS 0.809%. The feed points carry
146.73 mA (VDD) and 146.76 mA (VSS) at the top, against 146.74 mA from the
run's 176.08 mW at 1.2 V. Tap currents are in the integration notes
(Supply). The ir check's own current file, not judged, gives 0.899 (VDD)
and 1.102 (VSS) in one pin finger each, the latter the same finger of
``g_bank[3].u_vector1.read_data[0]`` as in release 1.0.

Pictures: ``runs/ravine_site_routed.png`` and ``runs/ravine_mlr_routed.png``
are this run's.

DRC with the kit's extra rules
------------------------------

The top's sign-off configuration leaves the kit's extra rules out of drc.
They were run once on release 1.1's top GDS, in the clone at 4a3e5a6 on its
release build, with ``make drc-extra-top``. The target writes a copy of
``signoff/ravine_mlr.toml`` with ``extra_rules = true`` to
``build/drc_extra/ravine_mlr.toml``, keeping the name ``ravine_mlr``, and
runs drc alone in a folder of its own::

    signoff run build/drc_extra/ravine_mlr.toml --only drc -j 4 --out build/signoff/ravine_mlr_drc_extra
    PASS  drc          3 of 3 items passed, 4449 s
            note: black boxes, not checked inside: ravine_site (passed in build/signoff/ravine_site/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, against 590 in the top's sign-off. The latch-up
rules (LU.c, LU.c1) took 4,177 s of the 4,449 s, with the other decks
beside them for the first 46 minutes. By rule, from the report databases in
``drc/``:

.. list-table:: Top drc with the extra rules, top-route-9 (release 1.1)
   :header-rows: 1

   * - Rule
     - Markers in the report database
     - Counted by drc
   * - M4.d (Metal4 area at least 0.144 um2)
     - 4
     - 0 (inside the sites, which drc takes as black boxes)
   * - every other rule
     - 0
     - 0

The deck's own line for M4.d::

    extra5.log: Number of DRC errors for maximum rule set: 4

The four markers lie in the sites' layout, one in each site at the same
place: a 0.20 x 0.57 um Metal4 piece at (590.78, 2.79) um in the site's
coordinates (x 610.94, 2053.82, 7014.62 and 8457.50 um at y 222.03 um in
the top's), on the via stack that takes ``fmt_enable[6]`` up from its
Metal2 pin. None lies
in the top's own wiring or in a bank macro. In the site's GDS, the Via3
and Via4 pads of that stack join the piece into a 0.21 x 0.715 um polygon
of 0.146 um2, above the rule's 0.144 um2, and the site's own drc with the
extra rules found no marker on the same GDS. The GDS that the top's drc
checks (``drc/checked.gds``) holds only part of each site's layout, and not
those two pads, so the piece alone measures 0.114 um2. The areas were read
with KLayout from both GDS files. The markers do not enter the check's
verdict. The top's sign-off still runs without the extra rules.
