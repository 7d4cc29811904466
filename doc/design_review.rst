Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second set of cases was found later by
reading the plan and the requirements. This table keeps each fault that held,
the fix that the specification carries, and the test or run that covers it.
Bench tests are named by their run (``+test=...``) and the case inside it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 prefetch lines, a six-line match loop leaves 2 post-loop lines.
       The first refill after an exit lands at edge 9 (12 with a conflict)
       while the pointer needs it at edge 7, a stall of 2 to 5 cycles.
     - serious
     - ``PREFETCH_LINES`` within 12 to 14, chosen by the stall proof first
       and cell count second
     - ``test=loops`` R1 case; stall-free proof in the specification
   * - R2
     - Counted loops longer than the buffer, or around a match loop, stall 6
       to 9 cycles at every loop-back because only the sequencer knows the
       loop state.
     - serious
     - request logic predecodes lines at slot write and keeps its own loop
       stack; the buffer holds the continuation after a match loop
     - ``test=loops`` R2 cases; fetch pipeline model
   * - R3
     - A wrong-path response for a slot that was freed and reallocated at once
       carries the same slot tag and is accepted.
     - serious
     - tags carry a generation bit that flips at every allocation; stale
       responses are dropped
     - ``test=loops`` R3 case; both fetch models
   * - R4
     - The loop exit count is exactly the limit of six cycles, so one more
       register anywhere on the path breaks it.
     - minor
     - the count is defined once in the specification and the path has no
       spare stage
     - ``FIGURE loop_exit_cycles`` of ``test=workload``; ``test=exit``
   * - R5
     - A halted or stopped site holds the others at a rejoin label for ever. A
       site disabled while waiting and enabled again is released from the old
       label.
     - serious
     - only enabled and active sites count; halt, stop or disable leaves the
       set at once; disabled sites pass labels
     - ``test=rejoin``
   * - R6
     - Core reset with an AXI write address accepted and the data held back:
       with WREADY low no response can follow, and the master hangs.
     - minor
     - AWREADY and ARREADY low in core reset; write data of an accepted
       address still taken and answered with SLVERR
     - ``test=reset_core``
   * - R7
     - The outside divider puts ``s_axi_aclk`` 0.13 to 0.29 ns after
       ``clk``; with both aligned at zero the hold check between them passes
       in sign-off and fails in silicon.
     - minor
     - allowed lag (0 to 0.4 ns) stated and modelled as source latency on
       ``axi_clk``
     - func constraints of the top; integration notes
   * - R8
     - A 200 um memory channel gives about 640 tracks for about 736 crossing
       wires.
     - serious
     - channel of about 320 um, set by global routing
     - top global route, congestion map in runs/
   * - R9
     - 80 um gaps beside the memory block give about 200 tracks for 300
       line-bus wires each.
     - serious
     - gaps of about 160 um beside the memory block, die about 9.4 mm
     - top global route; floorplan check of the channels
   * - R10
     - The read-path slack was overstated as 1.4 ns; derated read and scan
       setup leave 1.1 ns.
     - minor
     - figures corrected
     - placed timing of the pattern macros' read paths in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a round trip of 20 cycles, the result of the vector before a match
       loop returns while the sequencer is in the loop and is taken as the
       match. Loop vectors still returning after an exit log false fails.
     - serious
     - match-loop begin and end travel beside the skew delay in an event
       queue with their issue cycle and loop number; the compare side applies
       them at the same cycle
     - ``test=review`` case 1
   * - S2
     - Four sites in one-line counted loops at lines 0, 4, 8 and 12 each need
       a line every two cycles from bank 0, which gives one a cycle.
     - serious
     - counted loops within 6 lines (LOOP) are replayed from the buffer; only
       LOOP_LONG bodies of 7 lines or more are fetched again, and those spread
       over the banks
     - ``test=review`` case 2
   * - S3
     - At halt, the compares of the last L vectors are lost or collide with
       log reads; at the next start, old skew-delay words are compared.
     - serious
     - compare window from cycle L to the last vector plus L; the site is
       stopped, and its log readable, only after the drain
     - ``test=review`` case 3; ``test=faillog``
   * - S4
     - An asynchronous reset assertion in one domain clears the crossing
       registers between two edges of the other, which can capture a half
       cleared request.
     - serious
     - both reset synchronizers assert and release on their own clock's edge
     - ``test=reset_axi``, ``test=review`` case 4; recovery and removal timing
   * - S5
     - The controller sees only ``rejoin_waiting``, so a halted site and a
       site still running towards the label look the same.
     - serious
     - a registered ``rejoin_active`` output from each site
     - ``test=review`` case 5; ``test=rejoin``

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Whether a counted loop is resident must be known when its first line
       is issued, but the loop end may not have arrived yet; waiting for it
       would fill the buffer with a long body and stop fetch.
     - serious
     - two opcodes, LOOP (within 6 lines) and LOOP_LONG (7 lines or more),
       checked by the sequencer
     - ``test=errors``
   * - D2
     - Two loop micro-ops in one line would need two predecode steps in one
       slot write.
     - minor
     - program rule of one loop micro-op a line, checked by the sequencer
     - ``test=errors``
   * - D3
     - The fill port takes only free bank cycles, so its wait has no hard
       bound.
     - minor
     - none: sites must never stall; average bank load stays below 4/7
     - ``test=review`` case 2 shows the fill completing under load
   * - D4
     - The prefetch buffer redirected at a LOOP_LONG's first line when 6 or
       more requests beyond that line had been made before it was written (a
       span under 7 lines is refused before the loop stack). The request
       register, the two-entry queue with its registered ready and the fetch
       pipeline let at most 5 requests follow a line, so the redirection never
       fired, nor did the hold for two of them close together. Their cells
       served no function.
     - minor
     - Both removed. The redirection at the end line of a loop that runs
       once stays, and it cancels only requests made after that line.
     - the cycle model's ``pipeline_full_ring`` configuration and its broken
       variant with a three-entry queue, and every bench run with no
       coverage exclusion

Engineering change 1
--------------------

The change of release 1.2 (see :doc:`specification`, Engineering change 1)
was worked through the same way before its patch was written. These are
the cases in which a plain reading of the request goes wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fill line is written, or a rejoin release made, in the cycle in
       which a write clears its counter. A clear that loads 0 loses that
       event, which no read before the clear could have returned.
     - serious
     - the clear loads the event of its own cycle (``{31'd0, event}``),
       and the counter's clock gate opens on either
     - ``test=clear_collision``, offsets -1, 0 and 1 for both counters
   * - E2
     - A clear as the first access after a reset ends. Taken while the
       core is still in reset, it would be answered OKAY with no effect.
     - minor
     - none needed: the slave takes no address until ``core_alive`` is
       seen, and refuses one that a core reset overtook, as for every
       other write
     - ``test=clear_after_reset``, core reset alone and AXI reset alone
   * - E3
     - A write with a partial strobe clears a counter, since the clear
       decodes only the address.
     - serious
     - the strobe check of every write stays ahead of the core (SLVERR,
       no access)
     - ``test=counter_clear``, partial strobes on both counters
   * - E4
     - Release 1.1's site views carry no pin limits, so the ECO's repair
       cannot see the boundary nets over a site output's 300 fF.
     - serious
     - release 1.2's site views add each pin's limits, and the ECO's
       rounds repair against them
     - sign-off of the changed top (electrical); ``scripts/flat_timing.sh``
