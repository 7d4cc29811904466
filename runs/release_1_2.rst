Release 1.2: engineering change 1 on release 1.1's top (top-eco-1 to top-eco-5)
=================================================================================

Engineering change 1 lets the host clear FILL_COUNT and RELEASE_COUNT by a
write and makes ID read 0x524D0002 (the specification, Engineering change
1). It is made on release 1.1's routed top by
``flow/ravine_mlr_eco/change.tcl``, whose 85 gates are then repaired in the
top's own ECO rounds against the site's release 1.2 views, which add pin
limits to the Liberty. The site is release 1.1's.

The start database
------------------

The change starts from ``build/ravine_mlr/eco.odb`` as ``make`` builds it
for release 1.1. It was rebuilt from release 1.1's flow in the work tree's
build folder, and its DEF, netlist and ECO report are byte for byte those
of release 1.1's build in another folder (``eco.def`` md5
1a591b44ef7e6dc4ef40344371c497ba, ``final.def`` c24d775fb981b043ddb19a3399301db1,
both in both folders). The site's routed DEF is equal too
(07c02b7e95b89936d69d7478c5f0d181). The site's hand-off SPEF differs only
in its ``*DATE`` line and its GDS only in the library's time stamp (KLayout's
``LayoutDiff`` finds no difference); within one build the views of release
1.2 are copies of release 1.1's, so there they are equal byte for byte.

Development runs
----------------

These ran in scratch build folders with 4 threads, from release 1.1's
database of the clean release 1.1 build.

top-eco-1 stopped in the first ECO round::

    Error: eco.tcl, 701 round 1: 81 drivers with open loads, see .../5_3_eco_round1_annotation.rpt
    Found 81 partially unannotated drivers.
     eco1_address_counter_aligned/Y
      eco1_address_not_counter/D

The change was routed clean (0 markers) and the SPEF held every pin, but
each new cell's output net had the cell's own name. OpenSTA reads a SPEF
node ``NAME:PIN`` as a node of net ``NAME`` where such a net exists, so
``eco1_address_not_counter:D`` became an inner node of the net of that name
instead of the cell's pin. The output nets are now named ``..._net``.

top-eco-2 converged in timing but stopped at its end::

    Error: eco.tcl, 701 after the ECO: 1 new pins over a limit, such as {fanout13538/X (max_fanout)}
    fanout13538/X                             8      9        (VIOLATED)
    place10472/X                              8      9        (VIOLATED)

The site views then gave ``csr_valid`` a ``fanout_load`` of 2, counting the
site's input buffer and its antenna diode, while ``repair_design`` counts
pins and saw 8. Sign-off's fanout check leaves antenna diodes out, so the
views now count only cells that drive something (``csr_valid`` 1, ``clk``
2). top-eco-3 with those views converged: 5 rounds, 0 limit misses, setup
+0.220 ns, hold +0.031 ns.

The run in the work tree (top-eco-4)
------------------------------------

``make eco-views eco-picture`` in the work tree at the flow of f9fe4bd,
8 threads: synthesis of the patched RTL 12 s, change 219 s, ECO rounds
518 s. The change's report::

    cells added                  85
    nets routed again            178
    router DRC markers           0
    max displacement           27.7 u

The ECO rounds (``5_3_eco.rpt``)::

    hold WNS (fast) before       -0.184 ns, TNS -0.184 ns
    limit misses                 13 before, 0 after
    round 1 func ECO changes     round 1 (func): 22 drivers buffered, 2 loads buffered, 42 cells added or resized, 75 nets rerouted, 0 router DRC markers
    round 3 func over a limit    input3626/X (max_capacitance)
    round 3 func ECO changes     round 3 (func): 1 drivers buffered, 0 loads buffered, 3 cells added or resized, 6 nets rerouted, 0 router DRC markers
    setup WNS (slow)             0.220 ns, TNS 0.000 ns
    hold WNS (fast)              0.031 ns, TNS 0.000 ns

Round 1's 13 misses were the fanout of the two clears (33 loads each) and
of the three access word flip-flops that the decode now also loads, the
fanout of the top buffer into site 1's ``csr_valid``, and the seven site
outputs over 300 fF that release 1.1 could not see
(``u_site3/line_request_valid`` 333.8 fF and six more). The 45 repair
cells are 23 buffers beside drivers (the seven boundary outputs, and
outputs within 10% of a limit in round 1), 2 buffers at far bank pins
within 10% of their slew limit, 15 fanout buffers and 2 wire repeaters
of ``repair_design``, and 3 hold delays on the new paths from
``s_axi_awaddr``. The hold miss of -0.184 ns before repair was such a path.

Sign-off of the changed top (``signoff run signoff/ravine_mlr_eco.toml``,
``-j 8``) on that build passed every layout and timing check, equiv,
frozen and goals::

    PASS  equiv        6 of 6 items passed, 32 s
    PASS  frozen       6 of 6 items passed, 139 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        42 of 42 items passed, 50 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  lvs          11 of 11 items passed, 696 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=130 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=325

Its bench, coverage, mutants and gatesim failed because the patched bench
under ``build/eco/tb`` was then an unfinished copy (``BENCH FAIL cycle
6431: no release of period 26 can be aimed at``), and record had no row
yet. With the committed patches the bench passed its 16 items
(``--only lock,design,bench``, 190 s). At b950b93, on the same build, the
whole run with ``--record`` (``-j 6``) then passed and wrote the changed
top's row of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 44 s
    PASS  frozen       6 of 6 items passed, 128 s
    PASS  bench        16 of 16 items passed, 571 s
    PASS  coverage     3 of 3 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ravine_mlr_eco: 31 passed; not applicable: rebuilt, faults, record

Two checks of the checks, on the same build:

* equiv against release 1.1's synthesis instead of the patched one fails
  on exactly the changed registers::

      fail registers: 67 of 1864 registers' next states differ from the synthesised netlist: u_axi_slave.write_address_bad, u_register_bridge.core_read_data[0], u_register_bridge.core_read_data[1], u_registers.fill_count[0], ...

* release 1.1's top, judged with release 1.2's site views
  (``-D site_views=build/ravine_site/views_1_2 --only electrical``), fails::

      fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_site3/line_request_valid 333.8 fF (at most 300), u_site2/line_request_address[5] 319 fF (at most 300)

At 7609a5f, on the same build, the release bars::

    signoff run signoff/ravine_mlr_eco.toml --release -j 6 --out build/signoff/release_ravine_mlr_eco
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS ravine_mlr_eco: 32 passed; not applicable: rebuilt, faults

with every recorded figure equal to the row of ``runs/signoff.csv`` (setup
+0.22035 ns, hold +0.030509 ns, 176.16 mW), IR drop VDD 0.536% and VSS
0.493%, and lvs comparing 217,540 instances, 16,735 nets and 600 ports.

The release run (top-eco-5)
---------------------------

``make signoff`` in a clean clone of f9fe4bd with an empty build folder of
its own (``/var/cache/ravine/r13``), 8 threads a stage and ``-j 8`` for
sign-off. The clone was moved on to 7609a5f, a fast-forward, while the top
was in its ECO stage and before the changed top's sign-off began: the
commits between change no flow script or stage input, only the Makefile's
CI target, one message and one comment in the bench patch, the documents
and the changed top's row of ``runs/signoff.csv``, which its record check
needs. It built the site, release 1.1's top, the change and all views, and
ran sign-off on the three and the own checks on the changed top, in one go
(8,167 s, exit 0)::

    SIGNOFF PASS ravine_site: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ravine_mlr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ravine_mlr_eco: 32 passed; not applicable: rebuilt, faults
    SCAN FLUSH PASS (site; changed top)
    RESET XCHECK PASS (patched RTL)
    check_floorplan: all passed
    check_trunks: 435 trunk nets (site), 19 (top) on Metal4 and above at twice the default width and spacing
    check_targets: all passed (both levels)
    EM PASS: worst ratio 0.546: VSS on Metal1 wire at (628.56, 18.90)      (site)
    EM PASS: worst ratio 0.531: VDD on Metal1 wire at (4727.52, 427.14)    (changed top)
    flat_timing func slow PASS setup 0.066 hold 0.182; func fast PASS setup 1.494 hold 0.031
    flat_timing shift slow PASS setup 19.929 hold 0.182; shift fast PASS setup 25.586 hold 0.031
    rc=0 in 8167 s

Release 1.1's top came out as before (``eco.def`` md5
1a591b44ef7e6dc4ef40344371c497ba), and the changed top's ``eco.def`` equals
top-eco-4's (9b87b10e7e9095e4812319137c52d711). Stage times of the change:
synthesis 10 s, change 198 s, ECO rounds 483 s. The changed top's figures,
the same as top-eco-4's:

.. list-table:: Changed top, top-eco-5
   :header-rows: 1

   * - Figure
     - Release 1.1 (top-route-9)
     - Release 1.2 (top-eco-5)
   * - setup func, slow / typ / fast (ns)
     - +0.241 / +1.205 / +1.494
     - +0.220 / +1.205 / +1.494
   * - setup shift, slow (ns)
     - +22.670
     - +22.606
   * - hold func and shift, fast (ns)
     - +0.031
     - +0.031
   * - TNS, both modes, every corner
     - 0
     - 0
   * - router markers, drc, lvs
     - 0, clean, 11 of 11
     - 0, clean, 11 of 11
   * - IR drop VDD, VSS (1.0 x)
     - 0.535%, 0.492%
     - 0.536%, 0.493%
   * - worst current density (own solve, 1.25 x)
     - 0.531
     - 0.531
   * - power
     - 176.1 mW
     - 176.2 mW
   * - placed cells, utilization
     - 17,170, 58.1%
     - 17,301, 58.1%
   * - boundary misses (flat)
     - 7 capacitance (slow, both modes)
     - 0
   * - cells added, removed, moved; nets rerouted
     -
     - 130, 0, 0; 325 (goals 180, 0, 0, 540)

Worst paths
-----------

.. list-table:: Worst paths at sign-off, func
   :header-rows: 1

   * - Check
     - Release 1.1 (top-route-9)
     - Release 1.2 (top-eco-4)
     - Path
   * - setup, slow
     - +0.241 ns
     - +0.220 ns
     - ``u_register_bridge.csr_valid[3]`` through site 3 to ``core_read_data[23]``
   * - hold, fast
     - +0.031 ns
     - +0.031 ns
     - ``u_axi_slave.s_axi_rdata[5]`` to the ``s_axi_rdata[5]`` pin

The worst setup path is the same and lost 21 ps; its delay change was not
traced net by net. The new gates are on none of the worst paths: the slowest of them, the write
map's ``eco1_write_address_bad`` behind ``hold12404``, arrives at 15.097 ns
against the AXI domain's 17.02 ns period.

The picture shows the changed cells (highlighted) in the logic below the
bank block, from the write map near the AXI pins (west) to the counters and
the bridge (east).

.. image:: ravine_mlr_eco_change.png

Own checks on top-eco-4
-----------------------

``make checks`` on the changed top with release 1.1's site::

    SCAN FLUSH PASS (site and top)
    RESET XCHECK PASS (patched RTL)
    check_trunks, check_targets: all passed
    EM PASS: worst ratio 0.546 (site), 0.531 (top), both Metal1 rails
    flat_timing func slow PASS setup 0.066 hold 0.182; func fast PASS setup 1.494 hold 0.031
    flat_timing shift slow PASS setup 19.929 hold 0.182; shift fast PASS setup 25.586 hold 0.031
    boundary_max_slew=0 boundary_max_cap=0 boundary_max_fanout=0 boundary_fanout_with_diodes=2

The flat check on release 1.1's top fails func and shift at slow with the
seven capacitance misses (``boundary_max_cap=7``). Both releases have two
fanout figures of 9 at boundary nets that count a site's antenna diode,
which sign-off's fanout check leaves out; without diodes both are within
the limit of 8.

DRC with the kit's extra rules
------------------------------

``make drc-extra-top DRC_EXTRA_BASE=signoff/ravine_mlr_eco.toml`` on the
changed top's GDS of top-eco-4 (``-j 4``, 8,325 s, beside other runs)::

    FAIL  drc          3 of 4 items passed, 8325 s
            fail rule/metal1_pin_Offgrid: 3072 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (9120.24, 812.88) in ravine_mlr, ...

.. list-table:: Markers by rule, changed top with the extra rules
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - metal1_pin_Offgrid
     - 3,072
     - 768 in each site, all inside the kit's RM_IHPSG13_1P_256x48_c2_bm_bist
       of the fail log (site x 777 to 1,374 um, y 593.0 to 593.7 um)
   * - every other rule
     - 0
     -

This run read the sites flat: it started while the site's sign-off run in
the same build folder was being rewritten, so it found no passed site run
and took the sites' layout into the check, the kit's SRAMs inside them
included. The run on release 1.1's GDS (the release 1.1 record) took the
sites as passed black boxes. The markers lie in the kit's macro layout,
which every check of both levels leaves to the kit, and none is in the
change's cells or wiring or anywhere else in the top. The M4.d markers of
release 1.1's run do not appear here, since the whole site layout was read.
A run with the sites as black boxes was not repeated on the changed top
(it takes over an hour).
