Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Every fault below was shown with its failing case and fixed in the plan. Rows
1 to 12 come from the first review, rows S1 to S5 from the second, and rows M1
to M5 from the protocol models, which changed the rules after both reviews. Run
names are those of the testbench ``rob_tb`` (``+test=``), and case numbers refer
to the cases of the specification's model results.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The window moves at the grant of head cell e. Cell e + 16 then passes W
       against the new head and is written to the same slot in the cycle the
       read of e was due. The write wins the bank, the read slips and returns
       e + 16, so e is lost and e + 16 leaves twice.
     - high
     - The release commits on the edge at which the macro reads the head cell,
       after any slip.
     - single_source (head then seq + 16, forced bank collision), case 8;
       ``rob_pipeline``
   * - 2
     - A source loses cell 200, sends 201 to 215 and keeps sending. Cells from
       216 are dropped beyond the window. Once 201 to 215 have left, the bitmap
       is empty and no hole exists, so every later cell is dropped until the
       numbers wrap.
     - high
     - A beyond-window drop records a drop marker. With an empty bitmap a valid
       marker is a hole, and on expiry the head becomes marker + 1.
     - window (loss then a long burst, a whole window lost); ``rob_messages``
       liveness
   * - 3
     - A core reset lands between beat 0 and beat 1. The held beat 1 is then
       taken as a header and every later cell is misaligned. A one-beat or
       three-beat packet does the same.
     - high
     - Cells are framed on ``tlast``. Short and long packets are dropped and
       counted as malformed.
     - reset_core (reset between beat 0 and beat 1); malformed
   * - 4
     - With ``cmp_ready`` low and every cell the last of a one-cell flow,
       grants made while the record FIFO still had room push records after it
       fills, so records are lost.
     - high
     - Eight-entry FIFO, one entry reserved at each data-cell grant and
       returned when the cell is not last or its record leaves.
     - backpressure (``cmp_ready`` held low under one-cell flows, then
       released)
   * - 5
     - A hole is armed, then no hole is waiting anywhere, so the slot-count
       synchronizer is gated and the countdown never ends. The source blocks.
     - high
     - The synchronizer is gated only while no source has a hole, waiting or
       armed.
     - holes (single loss on a quiet fabric lost at its deadline); idle
   * - 6
     - ``m_axis_tvalid`` is held by back-pressure while the last cell of flow F
       waits in the egress. Its record leaves before the cell.
     - medium
     - The flow table is updated on the handshake of each data cell's last
       output beat, from the egress register.
     - backpressure (each record follows its flow's last output beat)
   * - 7
     - Two egress cell registers, reserved at the grant and freed on the
       registered last-beat handshake, give one cell every three cycles
       (145 Gb/s). A fixed grant phase loses whole grant slots after a slip.
     - high
     - Four cell slots counting the bank read register, grants on any edge.
     - workload (``in_cycles_per_cell``, ``out_cycles_per_cell`` at most 2.0);
       single_source
   * - 8
     - A ``clk_ts`` reset clears the capture register while the core still sees
       the alive flag. A multi-bit jump, or a sample across it, is taken as a
       slot start or names the wrong slot, and a hole is lost early.
     - medium
     - A slot starts only on a rise of exactly one of a count that two
       consecutive core samples agree on, so a sample torn across a jump
       starts none. Any other change takes a baseline. The alive flag falls
       before the capture can change and rises after it has reloaded.
     - reset_ts (armed hole, each cycle of a transfer, minimum length);
       reset_both; the hole timer's unit testbench (a jump with one bit of
       the synchronizer's first stage one edge late)
   * - 9
     - A ``TRACKER`` write commits between R and W of an arrival of the same
       source and is overwritten by it, or the arrival is classed against the
       old head.
     - medium
     - Tracker writes use the configuration cell's own W cycle. See also M5.
     - config (tracker writes with data of the same source around them),
       case 7; ``rob_pipeline``
   * - 10
     - The last cell of a flow is lost. Its entry is never cleared and the next
       flow on that ID reports an inflated count.
     - medium
     - The first-cell flag restarts the count. A flow whose last cell is lost
       emits no record.
     - holes (lost last cell, then a new flow on the same flow ID)
   * - 11
     - Five hold buffers on each of the 2,398 macro inputs take 874 um2, 12.5%
       of the cell area, before any shift-mode fixes.
     - high
     - Macro clocks about 30 ps early at FF, the remaining delay on the 512
       write data trunks, channels sized for one buffer per input.
     - hold buffer share check on the routed design; hold at FF in the sign-off
       run
   * - 12
     - A bank slip puts two flow-table read-modify-writes one cycle apart, so a
       write and a read meet on one single-port macro.
     - medium
     - None needed beyond row 6. Updates start at last-beat handshakes, which
       are at least two cycles apart.
     - backpressure (back-to-back cells of flows on one flow-table macro with
       bank slips)
   * - S1
     - With an overrun flag and a resync mode, the first arrival after the
       skip becomes the head. Cells 18 then 17 arrive, 18 becomes the head and
       17, a valid cell, is dropped as a duplicate.
     - medium
     - Drop marker (the highest dropped number and a valid bit) instead of the
       flag. On expiry the head becomes marker + 1. No resync mode.
     - window (resync after overrun with 18 then 17); ``rob_messages``
   * - S2
     - After a core reset the head is 0 and a sender that was not reset
       continues at 40000. Its offsets are 2^15 or more, so every cell is a
       duplicate until the sender wraps, about 25,000 cells later.
     - high
     - Fresh flag per source after a core reset. Every out-of-window offset
       counts as beyond the window, so the marker and the loss rule bring the
       head to the sender. The first accepted cell clears the flag.
     - reset_core (sender continuing at 40000), cases 4 and 5;
       ``rob_messages`` liveness after a reset
   * - S3
     - With the release committed at the read edge, a slipped read leaves the
       old head in ``B[0]`` when the next grant is due. One source streaming
       alone then waits three cycles for its next grant after every slip.
     - high
     - The source also requests on ``B[1]`` while one of its releases is in
       flight. The head still moves only at the read edge.
     - single_source (2.0 cycles per cell), cases 9 and 10; ``rob_pipeline``
   * - S4
     - The countdown armed with ``MARGIN`` ends one slot early. With margin 0
       the hole is lost at the start of its own last predicted slot, before the
       cell could arrive in it.
     - medium
     - Arm with ``MARGIN + 1``, so the hole is lost ``MARGIN`` slots after the
       last predicted slot has ended.
     - holes (margin 0, deadlines with a programmed margin); ``rob_messages``
       (arming with ``MARGIN`` fails)
   * - S5
     - One seen bit arms the hole in the first slot with the source as relay,
       while the missing cell comes by the direct circuit in a later slot. The
       hole is lost before that slot.
     - medium
     - Two seen bits per hole (direct and relay) since it opened. The hole is
       armed only in the slot that sets the second one.
     - holes (direct slot later than relay slot); ``rob_messages``
   * - M1
     - The timer declares a hole lost and the skip is granted. The head cell
       arrives before the skip commits, and the skip passes over a present
       head.
     - medium
     - A skip commits only if the lost flag is still set at its commit edge.
       Otherwise it is void and the head leaves as usual. A head written at
       the commit edge itself is checked after the skip and dropped as a
       duplicate.
     - holes, case 1; ``rob_messages``
   * - M2
     - The head moves to within 16 of the drop marker. A later drop moves the
       marker, or a later cell is accepted beyond it, and the expiry skips a
       cell that was sent after the watch started and is still on time.
     - medium
     - The marker is also cleared when the head comes within the window of it.
       A source that overran by a few cells and went quiet then waits for its
       next cell before they count as lost.
     - holes, cases 2, 3 and 6; ``rob_messages``
   * - M3
     - After a core reset a cell from before the reset sets the marker and the
       watch starts. The sender's first new cell is accepted, and the running
       watch expires before the cell ahead of it could arrive.
     - medium
     - The watch starts again when the fresh flag clears, and a marker behind
       or inside the window is cleared.
     - reset_core, case 4; ``rob_messages``
   * - M4
     - After the resync skip the source is still fresh. A late cell from
       before the reset sets the marker behind the head, the next expiry moves
       the head backwards and about 2^16 numbers are counted lost.
     - medium
     - The resync skip clears the fresh flag.
     - reset_core, case 5; ``rob_messages``
   * - M5
     - The arbiter grants source s in the W cycle of a ``TRACKER[s]`` write,
       from the old entry. The read then commits on the written entry and the
       new head is advanced by one.
     - medium
     - The arbiter does not grant a source whose ``TRACKER`` write is in W.
     - config, case 7; ``rob_pipeline``

Review of the 3:2 floorplan
---------------------------

The 3:2 floorplan with its placement regions changed the architecture, so it
was reviewed in the same way, from the requirements and the floorplan plan
alone (outline, regions, pins, tracks, buses, budgets), with figures checked
against the kit's LEF and Liberty files. No tool was run for the review. Rows
F1 to F7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The W stage's write enable ends at the macros' enable and write pins,
       not at a flop. With 55 ps of macro setup and the macro clock 60 ps
       early it has 965 ps. If the 950 ps upper estimate of the W stage does
       not include the 180 um from the west region to slice 3 (about 175 ps
       buffered), the path fails by about 160 ps.
     - medium
     - RTL change after freeze (tracker): the write enable is formed without
       the release at the W edge. That release changes the accept only for a
       cell at offset 0 (the released head, never accepted) or offset 16 (the
       head's slot and bank, whose read slips behind the arrival), so the two
       cases accept alike and ``wr_en`` no longer waits for ``rd_fire``. The
       argument stands in the tracker's source, and the assertion
       ``ap_accept_early`` compares the early enable with the full accept in
       every simulated cycle. A register at the banks, which would add a
       cycle to the write, was tried first and changed the edge at which a
       release meets the next W, so that race outcomes at the ports moved
       (bench failures in single_source and holes); it was not kept.
     - place-15: worst setup at the buffer macros' ``ce_in`` +8.0 ps and
       ``we_in`` -22.9 ps before the tree (runs/place-14.rst); route-15:
       the worst path of the design, ``rd_req`` into ``ce_in`` through the
       release and write-enable logic, -91.2 ps on global-route parasitics
       (runs/cts-19.rst); with 4694cc7, place-19: the cell buffer's worst
       endpoint ``ce_in`` from ``trk_cfg_valid`` at +12.4 ps, and no buffer
       macro pin among the worst paths of route-16 (runs/route-16.rst)
   * - F2
     - Two ``HB1xp67`` on a write-data trunk cannot drive the four-bank
       fan-out: 38.5 fF against a maximum of 23 fF, 666 ps of slew at SS.
     - low
     - Hold delay goes ahead of a ``BUFx4`` or larger that drives the trunk;
       the estimate is redone from the loaded launch path (79 ps at FF against
       45 ps needed).
     - specification, timing budgets; the hold-buffer share check of the
       routed run
   * - F3
     - The region areas counted the band region's edges and left out the
       macro halos: west is 16,291 um2 (not 16,620) and east 4,882 um2 (not
       5,361), and the east region is 13.9 um wide beside the flow macros.
     - low
     - Table corrected. Fill at synthesis is 28% west and 20% east.
     - specification, floorplan
   * - F4
     - The corner macros' orientations were not stated. ``R0`` at the north
       edge for a flow macro, or ``MY`` for the schedule macro, puts every
       pin 0.024 um off the M4 tracks.
     - low
     - Stated: south-east flow macro ``R0``, north-east ``MX``, schedule
       ``R180``, as the floorplan script places them.
     - scripts/check_floorplan.tcl (macro orientation), in CI
   * - F5
     - The port budget table claimed 5% OCV and did not apply it, nor the
       capture flop's setup: ``s_axis`` has 559 ps, not 611.
     - low
     - Table recomputed, with the reference (mean arrival at the port
       registers) stated.
     - specification, timing budgets; sign-off port budgets
   * - F6
     - ``clk_core`` and ``rst_core_n`` at the middle of the north edge land in
       slice 1's north pin channel. The clock would cross 88 um of the
       channel's 405 nets before its first buffer.
     - low
     - The pins go over the middle of the north buffer macro nearest to the
       edge's centre (x 137.9 to 145.9 um), and come down over it on M5 and M7.
     - flow/floorplan.tcl; scripts/check_floorplan.tcl (clock pin near the
       centre)
   * - F7
     - The 10% derate on the typical-only macro views is far below the kit's
       corner spread (logic 1.37 to 1.42 times slower at SS than at TT).
     - low
     - No change to the derate. The specification says it is not a bound,
       and that the read path and the W-stage enable would still fit with a
       macro that scaled like the logic (about 305 ps clock-to-output).
     - specification, memories
