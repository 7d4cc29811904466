Release 1.4: repairs of the site, reset assertion timing and the site's VSS feeds (site-route-14 to 16, top-route-17 to 19)
===========================================================================================================================

Release 1.4 repairs four faults of the site partition, times the reset
assertion paths, and removes a VSS feed point of the site's IR
configuration that lies between two straps. Both levels were laid out
again for it, from an empty build folder. The site's layout meets timing
in the flow, but the reset assertion paths that the sign-off now times
miss by up to 3.45 ns at the slow corner, so neither level is signed
off and the misses stand in ``signoff/pending``. Release 1.3 stays the
last signed-off hand-off.

The faults
----------

Each fault has a test in the project's benches that fails on release
1.3's RTL and passes after the repair. The site bench (``tb/ravine_site_tb.sv``,
``make bench-site``) drives one site at its own ports. The first three
top tests are joined to existing runs, so the top bench keeps twelve.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Tests (release 1.3's RTL)
   * - A one-pass LOOP_LONG issued the loop's first line again
     - the redirect at a LOOP_END counted only jumps to the first line
       allocated in earlier cycles, and the request logic could allocate
       that jump in the very cycle of the end line's write
     - the redirect also fires while the slot after the end line is still
       the tail, and then allocates that slot's line itself
     - ``one_pass`` (site bench): ``drive 4000 enable fff0, expected 4200
       fff0`` in run cycle 35, and 0x600 for 0x618 with late responses;
       ``one_pass_resident`` (top)
   * - A fail log read raised in the last drain cycle returned another
       entry
     - the macro read was issued from the port only if the site was
       stopped in that cycle, while the access was taken one cycle later
       from the state of that cycle
     - a registered copy of the issued read decides both the refusal and
       the answer
     - ``log_read_drain`` (both benches): LOG_CYCLE[10] gave 0xC
   * - A stall inside a match loop's pass moved the compare side's pass
       boundaries
     - the begin event's body length counted vectors, while the compare
       side stepped its pass position on every compared cycle
     - the first pass, the only one that can stall, ends at the issue
       cycle of its first MATCH_END; a pass also starts only at the begin
       or after an end, not when the position wraps
     - ``stall_in_pass`` (site bench): the site stayed in the loop
   * - A STOP that kept the last MATCH_END from the drive port still
       reported a timeout
     - the registers counted the timeout (and a match) as the sequencer
       sent the loop's last vector to the vector register, two cycles
       before it is issued
     - both results count when the output register takes that vector;
       TIMEOUT_COUNT and MATCH_COUNT hold their new counts from the cycle
       in which the loop's last vector is at the drive port
     - ``stop_in_pass`` (both benches): STATUS 0x28 and TIMEOUT_COUNT 1 for
       a STOP in run cycle 9 or 10

The top bench at the repaired RTL: 16 of 16 runs pass, stall cycles 0,
loop exit 6 cycles, rejoin spread 0. Coverage and mutants pass in CI's run
on a clean clone (survivors 7, within the bars). The site bench's four
tests pass. Not tested: PREFETCH_LINES = 14 (the bench may not override
parameters) and the fault's path at the outer loop level.

Reset assertion
---------------

OpenSTA leaves the preset and clear arcs out as installed, so no run had
timed the clear from a flip-flop's reset pin through Q. The four SDCs now
enable them. A clear path that ends at a register of the same reset gets two
cycles for setup and its hold at the launch edge, with the reason in the
SDC; every other clear path has one cycle. On the placed databases (ideal
clocks) the top showed 33 endpoints below zero at the slow corner (request
queue gates -1.76 ns, pattern macro addresses -1.51 ns, A_WEN -0.45 ns,
``fill_ready`` -1.18 ns) and the site its clock gates (-0.60 ns) and
``csr_read_data`` (-0.28 ns). Shift passed on both levels.

With the arcs in the flow's own repairs, two layouts failed:

* site-route-14 and top-route-17 (clone of 5087259): the site routed with
  setup +0.011 ns, but its formatter outputs kept a hold miss of -0.326 ns
  at the fast corner that the ECO could not repair (``RSZ-0064``), because
  the clear path to those outputs took the setup room that a hold buffer
  needs. The top's repair at global route then stopped the router::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (649, 6) usage=65535 limit=3100

* site-route-15 moved the reset pins of the 86 registers behind the site's
  outputs to a branch of their own, so that their clear paths were
  shorter. Hold met after the tree (+0.027 ns), but the incremental global
  route after repair ended with ``GRT-0116`` (congestion), and the branch
  was dropped.

The flow's repair stages and the site's timing views therefore leave the
arcs out (``flow_clear_arcs_off``), and the reports and sign-off keep them.
The views leave them out because ``write_timing_model`` folds a clear path
into the clock-to-output arc of every cycle: the first top build with such
views (top-route-18, at bc1e1a1) missed by 1.011 ns at ``core_read_data``
at global route and stopped its router again (``GRT-0228``). The site's own sign-off times the clear paths to its outputs
against the port budgets.

The site (site-route-16)
------------------------

``make handoff`` in a clean clone at bc1e1a1, 8 threads, in an empty build
folder, then again at 5e831d5, where the site's stages up to the ECO were
found up to date (placement ran again and gave the same database; ``eco.def``
md5 9f544b56…) and its views and budget views were written without the clear
arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - site-route-13 (release 1.3)
     - site-route-16
   * - Cells
     - 14,585
     - 14,688
   * - Flip-flops
     - 3,070
     - 3,083
   * - Setup in the flow (slow), clear arcs out
     - +0.154 ns
     - +0.088 ns
   * - Hold in the flow (fast)
     - +0.031 ns
     - +0.017 ns
   * - Power
     - 28.70 mW
     - 28.73 mW
   * - Static IR drop at 1.0 x peak, VDD / VSS (sign-off)
     - 0.118% (VSS fed at 127 points, one between straps)
     - 0.133% / 0.097% (126 points each)
   * - Current density, worst ratio (``scripts/check_em.py``)
     - 0.550
     - 0.523 (VDD Metal1 at (665.52, 15.12) um); VSS 0.334 (Metal1 at
       (550.56, 11.34) um); own solve's drop 0.342% VDD, 0.216% VSS

Its sign-off (``signoff run signoff/ravine_site.toml``) failed on slack
alone, apart from the record. With the misses in ``signoff/pending``,
``signoff run signoff/ravine_site.toml --record`` then gave::

    SIGNOFF OPEN ravine_site (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The slack items::

    fail setup/func/slow_1p08V_125C: -2.8362 ns (at least 0), u_reset_sync.stage[1]$_DFF_P_/Q to u_skew.g_entry[0].u_entry_gate.u_cell/GATE; 80 of 6321 endpoints miss, by 89.56 ns in all
    fail output_setup/func/slow_1p08V_125C: -3.4542 ns (at least 0), u_reset_sync.stage[1]$_DFF_P_/Q to csr_read_data[22]; 66 of 93 endpoints miss, by 102.1 ns in all
    fail output_setup/func/typ_1p20V_25C: -1.2718 ns (at least 0), u_reset_sync.stage[1]$_DFF_P_/Q to csr_read_data[22]; 34 of 93 endpoints miss, by 26.18 ns in all
    fail output_setup/func/fast_1p32V_m40C: -0.13847 ns (at least 0), u_reset_sync.stage[1]$_DFF_P_/Q to csr_read_data[22]; 1 of 93 endpoints miss, by 0.1385 ns in all
    fail output_hold/shift/fast_1p32V_m40C: -0.005209 ns (at least 0), u_prefetch.g_slot[8].word0[36]$_DFF_P_/Q to scan_out[2]; 1 of 93 endpoints miss, by 0.005209 ns in all

Every miss but the last is a clear path. Read on the routed database with
the slow SPEF, 146 endpoints miss, by group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
   * - ``csr_read_data[*]``
     - 32
     - -3.454
   * - clock gates of the skew entries, the stacks, the match logic, the
       vector and request registers
     - 9
     - -2.836
   * - ``csr_ready``, ``csr_error``
     - 2
     - -2.102
   * - ``u_drive.vector_pins[*]`` (no reset)
     - 47
     - -2.066
   * - ``fmt_drive[*]``, ``fmt_enable[*]``
     - 14
     - -0.934
   * - ``line_request_*``, ``rejoin_active``
     - 18
     - -0.672
   * - prefetch slot decodes (no reset)
     - 24
     - -0.614

The cause is the reset tree: placement buffers the synchronizer's 1,085
reset pins for fanout, up to ten repeaters deep behind a ``sg13g2_mux2_1``
(the scan bypass), so the reset reaches a pin 2.5 to 4 ns after the
synchronizer's clock. A clear path then adds that to a register's own
clock-to-output path, which the output budgets (1.8 ns for
``csr_read_data``) and the clock gates' setup leave no room for. The
shift mode's 5 ps hold miss at ``scan_out[2]`` is the sign-off's
extraction against the flow's; the site's ECO ran in func alone.

The top (top-route-19)
----------------------

``make handoff`` in the same clone at 5e831d5, from site-route-16's views
without the clear arcs. The clock tree stage ended at -0.018 ns (slow) and
hold +0.022 ns, global route with no overflow at -0.119 ns before the ECO,
hold +0.030 ns. Detailed routing took 41 min and left 17 router markers
(top-route-16: 3), which the ECO rounds repair. At its seventh round (23:30)
the ECO measured func setup +0.076 ns (slow) and hold +0.007 ns (fast), and
shift +22.374 ns and +0.010 ns, with the clear arcs out. It was still running
when this record was written, so the top has no final database, sign-off or
own checks in this record.

The reset assertion paths of the routed database (before the ECO), read
with the clear arcs, propagated clocks and placement parasitics at the slow
corner: 105 endpoints miss, all but 15 of them clear paths from the core
reset's synchronizer.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
   * - the fill queue's write gate
     - 1
     - -2.715
   * - pattern macros' ``A_MEN``
     - 8
     - -2.135
   * - pattern macros' ``A_WEN``
     - 8
     - -1.810
   * - request queues' head and second gates
     - 8
     - -1.874
   * - pattern macros' ``A_ADDR``
     - 54
     - -1.574
   * - the top registers' count gates and the bridge's response gate
     - 3
     - -1.474
   * - site inputs ``csr_valid``, ``line_request_ready``
     - 8
     - -1.470
   * - ``fill_ready``
     - 1
     - -0.386

The macros' enables are the serious part: a write enable that settles late
in the cycle in which the reset asserts could write a word, against the
specification's rule that a core reset leaves the pattern memory as it
was. The other 15 endpoints (``csr_valid`` to ``core_read_data``, -0.390 ns)
are an ordinary path on placement parasitics, which the flow read at
-0.119 ns on its own estimate and its ECO repairs.

What is open
------------

* The reset assertion paths: the site's misses above, in
  ``signoff/pending``, and the top's, read on the routed database before
  its ECO (up to -2.715 ns, the pattern macros' enables among them). Closing them needs a reset tree
  built for delay rather than fanout, from a buffer that the scan bypass
  does not slow, and for the outputs and clock gates a reason, with a
  proof, why a clear there cannot be captured wrong, or a design change.
* The site's shift hold at ``scan_out[2]`` (-0.005 ns).
* The outer-level case of the one-pass LOOP_LONG fault has no test, and
  PREFETCH_LINES = 14 is not run.
* The release 1.2 tree (``make release-1-2-tree``, ``make bench-1-1``)
  runs in a checkout of a3efe42 only, since the repairs change ``rtl/``
  and ``tb/``; it is outside CI.
