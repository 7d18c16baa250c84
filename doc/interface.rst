Interface of the receive reorder engine
=======================================

The block ``rob`` takes 64-byte cells from the cell deframer, puts the cells of
each source back into sequence order and hands them to the transport engine. It
also counts the cells of each flow and reports a completion record when the last
cell of a flow leaves. This document gives everything that can be seen at the
ports and through the configuration cells. The numbers in it are the ones that a
testbench needs. ``NUM_SOURCES`` is the build parameter (48 to 64) and ``N``
below stands for it.

Ports
-----

=====================  =====  =====  ========  ===========================================
Port                   Dir    Width  Clock     Use
=====================  =====  =====  ========  ===========================================
``clk_core``           in     1                core clock, 850 MHz
``rst_core_n``         in     1      clk_core  core reset, active low, synchronous
``clk_ts``             in     1                time-sync clock, 312.5 MHz, asynchronous
``rst_ts_n``           in     1      clk_ts    time-sync reset, active low, synchronous
``ts_slot_gray``       in     32     clk_ts    slot counter, Gray coded
``s_axis_tdata``       in     256    clk_core  input cell stream, data
``s_axis_tvalid``      in     1      clk_core  input cell stream, valid
``s_axis_tready``      out    1      clk_core  input cell stream, ready
``s_axis_tlast``       in     1      clk_core  input cell stream, last beat of a cell
``m_axis_tdata``       out    256    clk_core  output cell stream, data
``m_axis_tvalid``      out    1      clk_core  output cell stream, valid
``m_axis_tready``      in     1      clk_core  output cell stream, ready
``m_axis_tlast``       out    1      clk_core  output cell stream, last beat of a cell
``cmp_data``           out    64     clk_core  completion record
``cmp_valid``          out    1      clk_core  completion record valid
``cmp_ready``          in     1      clk_core  completion record ready
``scan_en``            in     1      clk_core  scan shift enable, 0 in functional mode
``scan_mode``          in     1                scan test mode, 0 in functional mode
``scan_in``            in     16     clk_core  scan chain inputs, chain 15 on clk_ts
``scan_out``           out    16     clk_core  scan chain outputs, chain 15 on clk_ts
=====================  =====  =====  ========  ===========================================

Both streams follow AXI4-Stream, and the completion port follows the same
valid and ready rule. A beat moves on a rising edge of ``clk_core`` at which
valid and ready are both high. Every output is driven from registers, so no
output depends on an input in the same cycle. Once ``m_axis_tvalid`` or
``cmp_valid`` is high, it stays high and its data (and ``m_axis_tlast``) stay
unchanged until the beat moves. ``m_axis_tready`` and ``cmp_ready`` may change
in any cycle. ``m_axis_tdata`` and ``cmp_data`` are not reset and have no
meaning while their valid is low.

The deframer must hold its beat while ``s_axis_tready`` is low. After a core
reset ``s_axis_tready`` stays low until ``STATUS[0]`` is set. From then on it
falls only while four configuration requests wait for their responses. It goes
low one cycle after the last beat of the fourth one is taken, so one more beat
can still be taken, and it rises two cycles after the first beat of the oldest
response is valid on ``m_axis``. Data cells never hold back the input stream.

``scan_en`` and ``scan_mode`` must be 0 in functional operation. With
``scan_mode`` high, ``rst_core_n`` and ``rst_ts_n`` reach the flops directly
instead of through their synchronizers. With ``scan_en`` high, every clock gate
is open and every SRAM is held disabled. Chains 0 to 14 hold the ``clk_core``
flops and chain 15 the ``clk_ts`` flops. ``scan_out`` carries the last flop of
each chain and has no meaning while ``scan_en`` is 0. The RTL, before scan
insertion, leaves ``scan_in`` unconnected and ties ``scan_out`` to 0.

Cells
-----

A cell is two beats, beat 0 then beat 1, and ``tlast`` is set on beat 1 only.
The header is the low 64 bits of beat 0. It travels with the payload, so a data
cell leaves the block exactly as it came in.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
[3:0]      type        1 data, 2 configuration write, 3 configuration read,
                       4 configuration response (output only). Every other
                       value, and 4 at the input, is invalid
[4]        path        0 direct circuit, 1 two-hop relay
[5]        first       first cell of its flow
[6]        last        last cell of its flow
[7]                    reserved
[13:8]     source      sending node, 0 to 63
[15:14]                reserved
[24:16]    flow        flow ID, 0 to 511
[31:25]                reserved
[47:32]    sequence    per-source sequence number, counting modulo 2^16
[63:48]                reserved
=========  ==========  ===========================================================

Framing
~~~~~~~

Cells are framed on ``tlast`` and never by counting beats. A beat is a first
beat when it follows a beat with ``tlast`` set, or is the first beat after a
core reset. Two cases are malformed, and both are dropped and counted in
``DROP_MALFORMED``:

* a first beat with ``tlast`` set (a one-beat packet), which is dropped alone;
* a second beat without ``tlast``, which drops the cell and every later beat up
  to and including the next beat with ``tlast``.

A well-formed cell of invalid type (a response cell at the input included), or
a data cell whose source is ``N`` or more, is dropped and counted in
``DROP_INVALID``. Reserved header bits are ignored.

Sequence window
~~~~~~~~~~~~~~~

Each source ``s`` has an expected sequence number ``E`` (the head), a 16-bit
presence bitmap ``B`` (bit ``i`` stands for sequence ``E + i``), a drop marker
(a sequence number ``D`` and a valid bit) and a fresh flag. A data cell with
sequence ``q`` has the offset ``k = (q - E) mod 2^16`` and is classed by the
first row that matches.

=================================  ======================  ======================
Condition                          Outcome                 Counter
=================================  ======================  ======================
k < 16 and ``B[k]`` clear          accepted, ``B[k]`` set  ``CELLS_IN``
k < 16 and ``B[k]`` set            dropped as duplicate    ``DROP_DUPLICATE``
fresh flag set                     dropped beyond window   ``DROP_WINDOW``
16 <= k < 2^15                     dropped beyond window   ``DROP_WINDOW``
k >= 2^15                          dropped as duplicate    ``DROP_DUPLICATE``
=================================  ======================  ======================

An accepted cell clears the fresh flag. A cell dropped beyond the window sets the
drop marker to its own sequence number when the marker is not valid, when the
fresh flag is set, or when ``(q - D) mod 2^16`` is below 2^15 (the new cell is
later than the marked one). While the fresh flag is clear, the marker is cleared
whenever the head comes within the window of it or moves past it, that is when
``(D - E) mod 2^16`` is below 16 or at least 2^15. A marker inside the window
would otherwise let its expiry skip cells that are still on time. The cost is
that a source which overran its window by a few cells and then went quiet waits
for its next cell before those cells are counted lost.

A core reset sets the fresh flag of every source with ``E = 0``. While it is set,
every cell that is not inside the window is taken as a sign that the sender has
moved on, never as a duplicate, so a sender that was not reset resynchronizes
through the loss rule below wherever its sequence numbers are. When the first
cell is accepted and the fresh flag clears, the marker rule above is applied and
the hole watch starts again. The loss skip of a fresh source (empty bitmap and a
valid marker) also clears the fresh flag. Its count in ``CELLS_LOST`` is measured
from ``E = 0`` and has no meaning. A remote sender that restarts its numbering
needs a ``TRACKER`` write.

Release
~~~~~~~

A source whose bit ``B[0]`` is set can release its head cell. A round-robin
arbiter picks one releasing source at a time, the head cell leaves on the output
stream, ``E`` advances by one and ``B`` shifts right by one. Cells of one source
leave in sequence order. Between sources the order is free. A source that streams
at the full rate gets a release every two cycles, so one source alone can
sustain the block's rate.

Holes and loss
~~~~~~~~~~~~~~

Source ``s`` has a hole when ``B[0]`` is clear and either some other bit of ``B``
is set or the drop marker is valid. The schedule SRAM holds the fabric's slot
rotation, one entry per slot, with the direct source and the relay source of the
slot. After the hole opens, the hole timer watches the slots that start. The
missing cell can come by either path, so its last predicted arrival is the first
slot at or after which both a slot with ``s`` as direct source and a slot with
``s`` as relay source have started (they may be the same slot). Counting from the
end of that slot, the hole is declared lost once ``MARGIN`` further slots have
started. For example, with ``MARGIN = 2`` and the last predicted slot 10, the
hole is lost at the start of slot 13. With ``MARGIN = 0`` it is lost at the start
of slot 11.

A lost hole is skipped. With a cell present in the window, ``E`` jumps to the
first present cell and the skipped sequence numbers are counted in
``CELLS_LOST``. With an empty bitmap and a valid drop marker, ``E`` becomes
``D + 1``, the marker is cleared and the ``D + 1 - E`` numbers (taken modulo
2^16) are counted as lost. A cell filled in before the deadline cancels the hole.
A head cell that arrives just as its hole is declared lost either voids the skip
or is dropped as a late duplicate, as given under Where requests meet.
Without contention the skip of a lost hole commits within 12 clk_core cycles of
the clk_ts edge that starts the deciding slot on ``ts_slot_gray``, or one more
when a synchronizer resolves late, and it then waits for its turn in the round
robin like a release. A skip needs no egress slot or record place, so skips go
on while ``m_axis`` or ``cmp`` is stalled.
Whenever ``E`` moves or the hole closes, a hole that is still or newly open
starts its watch again from the next slot. A source that is never both a direct
and a relay source in the schedule never times out.

While no hole is open anywhere in the block, the slot counter crossing is
stopped. The first hole to open restarts it, and slots that start while the
timer takes its new baseline are not watched. Such a hole can therefore be
declared lost later than the rule above gives, but never earlier.

Slot counter
~~~~~~~~~~~~

``ts_slot_gray`` is a Gray-coded count of fabric slots in the clk_ts domain. It
changes by at most one count at a time and by at most one count in any two clk_ts
cycles. A slot starts when the count is seen to rise by exactly one. Any other
change (a jump of the time-sync block, a reset) is taken as a new baseline and
starts no slot. The count wraps from 2^32 - 1 to 0, which is a rise by one. Slot
``t`` uses schedule entry ``t mod 256``.

Configuration cells
~~~~~~~~~~~~~~~~~~~

A configuration cell carries its request in beat 0 and ignores beat 1. Every
well-formed configuration write or read is answered by exactly one response cell
on the output stream, in the order the requests came in.

==========  =========  =======================================================
Bits        Field      Request (types 2 and 3)
==========  =========  =======================================================
[3:0]       type       2 write, 3 read
[15:8]      tag        returned in the response
[31:16]     address    32-bit word address
[63:32]     data       write data (ignored by a read)
==========  =========  =======================================================

Bits of beat 0 that the request table does not list are ignored.

==========  =========  =======================================================
Bits        Field      Response (type 4)
==========  =========  =======================================================
[3:0]       type       4
[4]         error      1 for an unmapped address or a write to a read-only one
[15:8]      tag        the request's tag
[31:16]     address    the request's address
[63:32]     data       read data; for a write, the data as written; 0 on error
==========  =========  =======================================================

All other bits of a response cell, beat 1 included, are zero. A response goes
ahead of every data cell that has not started on ``m_axis`` by the cycle after
its request's W cycle. A data cell and a response are never interleaved.

Registers
---------

Addresses are word addresses. In the access column RO is read-only, RW is read
and write, and WC is a register that reads normally and is cleared by a write of
any value (the write response still returns the data as written). Bits that a
register does not hold read as 0 and are ignored by a write. Counters are 32
bits and wrap.

============  ====================  ====  =====  ========================================================================
Address       Name                  Acc.  Reset  Contents
============  ====================  ====  =====  ========================================================================
0x0000        ``ID``                RO           [31:8] 0x524F42, [7:0] ``N``
0x0001        ``MARGIN``            RW    8      [7:0] hole margin in slots
0x0002        ``STATUS``            RO           [0] initialization done, [1] alive flag of the slot counter, low only around a clk_ts reset, [2] some hole open
0x0010        ``CELLS_IN``          WC    0      data cells accepted into the window
0x0011        ``CELLS_OUT``         WC    0      data cells released (last beat sent)
0x0012        ``DROP_DUPLICATE``    WC    0      duplicates dropped
0x0013        ``DROP_WINDOW``       WC    0      cells dropped beyond the window
0x0014        ``DROP_MALFORMED``    WC    0      malformed cells and packets
0x0015        ``DROP_INVALID``      WC    0      cells of invalid type or source
0x0016        ``CELLS_LOST``        WC    0      sequence numbers skipped as lost
0x0017        ``RECORDS``           WC    0      completion records sent
0x0018        ``CONFIG_CELLS``      WC    0      configuration requests, errors included
0x0019        ``RELAY_CELLS``       WC    0      accepted data cells that came by relay
0x0100-01FF   ``SCHEDULE[t]``       RW    0      [5:0] direct source, [13:8] relay source of slot t, all 32 bits read back
0x0400-07FF   ``FLOW[f][h]``        WC    0      flow f at 0x400 + 2f + h, h = 0 low word and h = 1 high word of the entry
0x1000-103F   ``TRACKER[s]``        RW    0      [15:0] ``E``, [31:16] ``B`` of source s
============  ====================  ====  =====  ========================================================================

Writes to other addresses and to ``ID`` or ``STATUS`` return the error bit. A
``TRACKER`` address of source ``N`` or above is unmapped.

After a core reset every ``SCHEDULE`` entry is 0, which names source 0 as both
the direct and the relay source of every slot. A write to either word of
``FLOW[f]`` clears the whole 64-bit entry of flow f. A write to ``TRACKER[s]``
sets ``E`` to data[15:0], ignores data[31:16] and clears ``B``, the drop marker,
the fresh flag and the hole watch of source s. Cells of s still in the buffer
are abandoned.

Flow entries and completion records
-----------------------------------

=========  ==============================================================
Bits       Flow entry (64 bits)
=========  ==============================================================
[31:0]     cells of the flow released so far
[47:32]    sequence number of the flow's first cell
[53:48]    source of the flow's first cell
[62:54]    zero
[63]       open: a first cell has been released since the entry was cleared
=========  ==============================================================

Each data cell updates its flow's entry when its last output beat moves. A cell
with the first flag sets the count to 1, stores its sequence number and source
and sets the open bit. Any other cell adds one to the count. A cell with the last
flag (after that update) emits a completion record and clears the entry. A cell
with both flags gives a record with a count of 1.

=========  ==============================================================
Bits       Completion record (``cmp_data``)
=========  ==============================================================
[8:0]      flow ID
[14:9]     source of the last cell
[15]       open bit of the entry (0 when the flow's first cell was lost)
[31:16]    sequence number of the flow's first cell (0 when not open)
[63:32]    cell count of the flow
=========  ==============================================================

A record leaves only after the last output beat of its flow's last cell has
moved. Records leave in the order in which their flows' last cells left on
``m_axis``. The block holds eight records. Each data cell takes one of eight record
places when it is granted and gives it back when its last beat leaves and it is
not a last cell, or else when its record leaves on ``cmp``. While all eight
places are taken, which can happen with fewer than eight records stored, data
cells wait in the buffer, and no record is ever lost. A flow whose last cell is
lost emits no record. Its entry stays open until the next first cell of that
flow ID restarts the count.

Where requests meet
-------------------

Below, the W cycle of a cell or configuration request is the cycle after its
last beat is taken, and the tracker entry that it touches is written at the end
of that cycle. Releases, loss skips, the hole timer and the output ports run
apart from the input stream, so their order against it is free except as given
here.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - arrival and release of one source in one cycle
     - The arrival is checked against the head after the release.
   * - arrival and loss skip of one source
     - The arrival is checked against the head after the skip.
   * - head cell and the loss skip of its hole
     - The skip's grant decides. A head cell written at or before the grant
       edge voids the skip, and the head is released with ``CELLS_LOST``
       unchanged. A head cell written later is checked after the skip, so it is
       dropped as a duplicate and the skip is counted in ``CELLS_LOST``.
   * - two cells of one source back to back
     - The second sees the first as present.
   * - ``TRACKER[s]`` write and traffic of source s
     - The write takes effect between the cells around it in the input stream.
       A release or skip of s granted before the write is applied first and
       then overwritten. Its head cell is still sent, a skip is still counted
       in ``CELLS_LOST``, and neither advances the written entry. None is
       granted at the edge where the write takes effect.
   * - ``TRACKER[s]`` read and traffic of source s
     - The read returns ``E`` and ``B`` after every cell ahead of it in the
       input stream and every release and skip of s that commits by the end of
       its W cycle. A release commits when the head cell is read from the
       buffer, so the response can leave on ``m_axis`` ahead of released cells
       of s that still wait in the block.
   * - write and read of one buffer bank in one cycle
     - The write goes first and the read follows one cycle later.
   * - two cells of one flow
     - The second cell's update sees the first one.
   * - ``FLOW[f]`` read or write and the updates of flow f
     - Applied in the order in which the cells' last beats and the request's
       response leave on ``m_axis``. Once the request is the oldest waiting
       for a response, the cell being sent finishes, no data cell starts, and
       the response is the next cell on ``m_axis``.
   * - ``SCHEDULE[t]`` access and the timer reading entry t in one cycle
     - The timer's read goes first. The request is served in the next free
       cycle, so a timer read of entry t at the same edge sees the old value.
   * - ``MARGIN`` write and a hole being timed
     - A hole's countdown takes ``MARGIN`` in the cycle after it is armed and
       keeps it, so a write changes only the countdowns armed after it.
   * - hole opening and a slot start
     - Free. A slot is watched only if the hole is open when the slot's
       schedule entry is read, and a late start of the watch only delays the
       loss.
   * - counter read and a count
     - The read returns the value before any count of its own W cycle. It
       includes every count caused by cells ahead of it in the input stream,
       and every last beat on ``m_axis`` (``CELLS_OUT``) and record on ``cmp``
       (``RECORDS``) that moved before its own last beat was taken. A read of
       ``CONFIG_CELLS`` does not count itself.
   * - counter clear and a count in one cycle
     - The count is lost and the counter reads 0. Only ``CELLS_OUT``,
       ``RECORDS``, ``CELLS_LOST`` and ``CONFIG_CELLS`` can meet a clear. A
       last beat on ``m_axis`` or a record on ``cmp`` that moves at the edge
       where the write's last beat is taken is not counted, and a write to
       ``CONFIG_CELLS`` leaves it at 0.
   * - ``m_axis_tready`` low with a response waiting
     - The response waits behind the cell being sent and then goes ahead of
       waiting data cells. Requests behind it are taken until four wait for
       responses. Then ``s_axis_tready`` falls and data cells behind them wait
       too.
   * - ``cmp_ready`` low with records waiting
     - Records wait in the block. While all eight record places are taken no
       data cell is released, and loss skips and the input stream go on.

Resets
------

Both resets are synchronous and active low. Each is brought into its own domain
through a two-flop synchronizer, so the reset takes effect two to three cycles
after the pin falls and ends two to three cycles after it rises.

==============  ==================  ============================================
Reset           Minimum low time    Effect
==============  ==================  ============================================
``rst_core_n``  16 clk_core cycles  clears every control register of the core
                                    domain, then clears the flow table and the
                                    schedule (256 cycles). ``s_axis_tready``,
                                    ``m_axis_tvalid``, ``m_axis_tlast`` and
                                    ``cmp_valid`` are low from the edge at which
                                    the reset takes effect until ``STATUS[0]``
                                    is set. Every
                                    source becomes fresh with ``E = 0``, and
                                    ``MARGIN`` returns to 8. The slot counter
                                    capture in the clk_ts domain is not touched
``rst_ts_n``    8 clk_ts cycles     clears the capture of the slot counter and
                                    drops the alive flag. The core holds the
                                    hole timer (no slot starts and no hole
                                    expires) until the flag has risen again and
                                    the captured count has been seen unchanged
                                    in two consecutive core cycles, and then
                                    takes the count as a new baseline. Cells,
                                    holes and records are kept
==============  ==================  ============================================

After ``STATUS[0]`` is set the first input beat may be presented at once. Beats
presented while ``s_axis_tready`` is low are not taken.
