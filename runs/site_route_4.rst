site-route-4: read data registers under the SRAM pins, and the site's first passing sign-off
===========================================================================================

site-route-4 took the site from synthesis to GDS and hand-off views with the
flow of commit d2eec24 (RTL of f0b5037) on 8 threads. The flow of commit
5b2702d, run again from synthesis, routed the same database bit for bit and
then passed it through its new ECO stage (see below). The flow of commit
d3ec843, whose new steps are the top's alone, ran it once more from
synthesis in a scratch build: its routed and ECO DEF, stage reports, LEF,
Liberty views and netlist are byte-identical, and its GDS and SPEF differ
only in their dates. The site's read data
flip-flops are fixed under their SRAM pins and the sequencer is held at the
top of the south band. Its outline, pins and macro placement are those of
site-route-3: an abstract written from the new database is byte-identical to
site-route-3's, so the top's floorplan stands.

::

    ravine_site routed, extracted, func.sdc
    cells                        17185 (3766 buffers, 1146 inverters)
    flip-flops                   3094
    die                          1383.48 x 691.74 um
    utilization                  55.0 %
    setup WNS (slow)             0.465 ns, TNS 0.000 ns
    setup WNS (fast)             3.679 ns, TNS 0.000 ns
    hold WNS (fast)              0.021 ns, TNS 0.000 ns
    hold WNS (slow)              0.141 ns, TNS 0.000 ns
    first global route usage     24.26 %, overflow 0 (0 horizontal, 0 vertical)
    router DRC markers           0

This report reads the nominal extraction at both corners (report stage of
commit d2eec24).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Utilization
   * - placement, chains stitched
     - +0.184
     - -0.246
     - 51.0%
   * - clock tree, repaired
     - +0.036
     - +0.020
     - 54.8%
   * - global route, repaired
     - -0.154 (TNS -0.927)
     - +0.034
     - 55.0%
   * - routed, extracted
     - +0.465
     - +0.021
     - 55.0%

Floorplan targets
-----------------

``scripts/check_targets.tcl`` on the routed database passed all twelve
targets. The farthest read data flip-flop is 20.9 um from its pin on the
fail log and 17.3 um on the skew macro (158.5 and 294.2 um in site-route-3),
and the sequencer's median is 187.1 um up the core (391.2 um before).
``B_DOUT[12]`` of the skew macro, which drove 66.4 fF in site-route-3, now
loads 4.0 fF at the slow corner.

Sign-off
--------

``signoff run signoff/ravine_site.toml -j 6 --record`` on the routed database
ended in SIGNOFF PASS: 28 checks passed, and frozen, rebuilt, levels, goals
and faults do not apply. The run before it, without ``--record``, failed only
record (new figures against site-route-3's), which this run wrote to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, slow corner
     - func +0.203 ns (``u_skew.queue_head[1]`` to ``u_registers.csr_read_data[5]``)
   * - Hold, fast corner
     - func +0.022 ns, shift +0.022 ns (``u_drive.vector_wait`` to ``u_skew.g_entry[2].stored_end``, scan data)
   * - Electrical
     - no pin over a limit; worst slew ``B_ADDR[5]`` of the skew macro 0.506 ns against 0.595 ns (slow), worst macro load 7.1 fF
   * - drc, lvs
     - 862 KLayout rules clean; lvs 11 of 11 (52,411 instances, 17,479 nets, 319 ports)
   * - IR, static, 1.0 times peak
     - VDD 0.082%, VSS 0.067% (limit 0.4%)
   * - Power
     - 23.66 mW on ``test=workload`` at the typical corner
   * - Mutants, coverage, gatesim, equiv, crossings
     - pass

``scripts/check_em.py`` on the run's current files: worst ratio 0.530 of
the allowance (35% of DCCURRENTDENSITY at 1.25 times peak), a VSS cell pin on
Metal1; Metal1 rails 0.482, vias at most 0.170, Metal5 0.090, TopMetal1 0.022.

``scripts/check_trunks.tcl`` still fails: 872 layer violations on 473 trunk
nets, Metal2 and Metal3 pieces at buffer pins (833 in site-route-3).

The flow's own report lists one fanout miss, the reset multiplexer
``_14203_/X`` at 9 against 8, where two of the nine loads are antenna diodes;
sign-off counts 7 and passes it.

ECO stage
---------

The flow of commit 5b2702d adds the ECO stage, which read the routed
database on its own extraction of each corner (wire capacitance 1.12 and
0.88 times nominal). It found one miss, the reset multiplexer's fanout of 9
against 8 with two antenna diodes among the loads, and added one
``sg13g2_buf_1``. It rerouted the two changed nets and all 473 trunk nets,
with no router marker and no open load. After it, setup is +0.200 ns and
hold +0.022 ns on the flow's report, which now reads the scaled extraction
of each corner (sign-off: +0.200 ns and +0.022 ns).

``signoff run signoff/ravine_site.toml -j 6 --record`` on the ECO's database
ended in SIGNOFF PASS again: 28 checks passed, setup +0.200 ns (func) and
+0.311 ns (shift), hold +0.022 ns in both modes, no electrical miss, drc
clean, lvs 11 of 11 (52,411 instances, 17,480 nets, 319 ports), IR VDD
0.082% and VSS 0.067%, 23.65 mW. ``scripts/check_em.py``: worst ratio 0.529,
the same VSS cell pin. Rerouting the trunk raised ``scripts/check_trunks.tcl``
to 1,109 layer violations on 473 trunk nets, all on Metal2 and Metal3 at
pin access.

