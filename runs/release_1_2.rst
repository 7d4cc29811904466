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
