Microarchitecture
=================

This page gives the units of ``rob``, the signals between them and the cycle
on which each event happens. The ports, fields and outcomes that a user sees are
in the interface document. All logic but the slot counter capture runs on
``clk_core`` and uses the synchronized core reset ``rst_n``.

Units
-----

=====================  =======================================================
Module                 Job
=====================  =======================================================
``rob``                top level, reset synchronizers, wiring
``rob_ingress``        beat capture, framing, header register, cell register,
                       ``s_axis_tready``
``rob_tracker``        per-source state in flops, window check, release and
                       skip updates, hole flags
``rob_hole_timer``     slot-count crossing, slot starts, schedule SRAM, hole
                       watch and countdown, loss requests
``rob_ts_capture``     clk_ts capture register of the slot count, alive flag
``rob_arbiter``        round-robin grant over release and skip requests
``rob_cell_buffer``    16 buffer macros in four banks, bank conflict, read mux
``rob_egress``         cell slots, 512-to-256 split, response insertion,
                       ``m_axis_*``
``rob_flow_table``     two flow macros, read-modify-write, record FIFO,
                       ``cmp_*``
``rob_config``         request decode, registers, counters, responses
``rob_icg``            clock gate wrapper (``ICGx2_ASAP7_75t_R``)
``rob_sync``           two-flop synchronizer wrapper
``rob_rst_sync``       reset synchronizer wrapper, bypassed in scan mode
``rob_buf_ram``        ``fakeram_256x128`` wrapper
``rob_flow_ram``       ``fakeram_256x64`` wrapper
``rob_sched_ram``      ``fakeram7_256x32`` wrapper
=====================  =======================================================

Arrival pipeline
----------------

Edges are numbered from the edge at which beat 1 of a cell is taken (edge 0).

* Beat 0 is taken at some edge before edge 0. ``rob_ingress`` loads the header
  register and the low half of the cell register. It also loads ``hdr_index``,
  the tracker entry that the cell will touch: the header source for a data cell,
  address[5:0] for a ``TRACKER`` request.
* Cycle R is the cycle that ends at edge 0, with beat 1 on the bus.
  ``rob_tracker`` selects entry ``hdr_index`` of its table and registers it at
  edge 0, whether or not beat 1 is taken. ``rob_ingress`` loads the high half of
  the cell register and registers ``arr_valid`` (a well-formed data cell of a
  valid source) or ``cfg_valid`` (a well-formed configuration request).
* Cycle W is the cycle that ends at edge 1. ``rob_tracker`` corrects the
  registered entry for any release or skip of the same source that committed at
  edge 0 or commits at edge 1, classes the cell and, when it is accepted, drives
  ``wr_en``. The bitmap and the buffer are written at edge 1. Every head move
  also compares the drop marker with the new head, and the first accepted cell
  of a fresh source restarts the hole watch.

``hdr_*``, ``hdr_index`` and the cell register are stable from the edge that
took beat 0 (respectively beat 1 for the high half) through cycle W. The next
cell's beat 0 can be taken at edge 1 at the earliest, so back-to-back cells of
one source see each other.

Release pipeline
----------------

* The tracker raises a request for each source that can release its next cell
  (``B[0]``, or ``B[1]`` while a release of that source is still in flight), or
  whose hole the timer declared lost.
* ``rob_arbiter`` registers at most one grant in any two cycles. A data grant
  needs ``egress_credit`` and ``record_credit``. It appears as ``rd_req`` for
  one cycle, with ``rd_source`` and ``rd_slot``, and reserves an egress cell slot
  and a record entry on that cycle.
* ``rob_cell_buffer`` reads the bank at the end of the ``rd_req`` cycle unless a
  data cell is in W for the same bank (``arr_valid`` with ``hdr_seq[1:0]``). It
  then holds the request and reads one cycle later. ``rd_fire`` is high in the
  cycle whose end is the macro read edge. The tracker commits the release on that
  edge and never earlier, so a later write to the freed slot lands after the
  read. Each entry forms its own next head and marker test from its flops, so
  the commit passes only the 64-way read multiplexer between the grant register
  and the entries.
* A skip grant reads no bank. It commits one edge after its grant cycle, and
  only if the hole is still lost then. Its shift and marker distance are
  registered in the grant cycle. A loss declared at an edge that also
  moves ``E`` is dropped, and the lost flag clears on a head move, a head fill, a
  ``TRACKER`` write or the fresh flag clearing.
* The arbiter masks source ``hdr_index`` while ``trk_cfg_valid`` is high, so no
  grant is taken from an entry that a ``TRACKER`` write replaces.
* A read slips at most once, a grant and a held read never share a cycle, and at
  most two releases of one source are in flight, so no request on ``B[2]`` is
  needed.
* The read word passes the bank mux into the bank read register one edge later
  (``cell_valid`` for one cycle), and ``rob_egress`` takes it into the cell slot
  that it reserved.

With no contention the first output beat is valid after edge 5 and moves at
edge 6 when ``m_axis_tready`` is high.

Signals between units
---------------------

====================  ==============  ==============  ===========================================
Signal                From            To              Meaning
====================  ==============  ==============  ===========================================
``hdr_source[5:0]``   ingress         tracker         header source of the current cell
``hdr_seq[15:0]``     ingress         tracker,        header sequence number
                                      cell buffer
``hdr_index[5:0]``    ingress         tracker         entry that the cell touches
``hdr_path``          ingress         config          header path bit
``beat1_wait``        ingress         tracker         registered, high from the edge that takes
                                                      beat 0 until beat 1 is taken
``cell_data[511:0]``  ingress         cell buffer     cell register, {beat 1, beat 0}
``arr_valid``         ingress         tracker,        registered, high in cycle W of a data cell
                                      cell buffer,
                                      config
``trk_cfg_valid``     ingress         tracker         registered, high in cycle W of a
                                                      ``TRACKER`` request
``trk_cfg_write``     ingress         tracker         the request is a write
``trk_cfg_wdata``     ingress         tracker         write data[15:0]
``trk_cfg_rdata``     tracker         config          {``B``, ``E``} of ``hdr_index`` in cycle W
``wr_en``             tracker         cell buffer     cycle W: the cell is accepted, write it
``rd_req``            arbiter         cell buffer,    one-cycle data grant
                                      egress,
                                      flow table
``rd_source[5:0]``    arbiter         cell buffer     source of the grant
``rd_slot[3:0]``      arbiter         cell buffer     ``E[3:0]`` of the granted cell
``rd_fire``           cell buffer     tracker         the macro reads at the end of this cycle
``cell_valid``        cell buffer     egress          bank read register holds a cell
``cell_out[511:0]``   cell buffer     egress          bank read register
``egress_credit``     egress          arbiter         registered: a cell slot is free
``record_credit``     flow table      arbiter         registered: a record entry is free
``stat_*``            all             config          one-cycle count pulses
``margin[7:0]``       config          hole timer      ``MARGIN``
``sched_*``           config          hole timer      schedule access: req, write, addr, wdata,
                                                      ack, rdata
``flow_cfg_*``        config          flow table      flow-table access: req, write, flow,
                                                      half, ack, rdata
====================  ==============  ==============  ===========================================

Clock gating
------------

Each tracker entry and each hole countdown sits behind its own ``rob_icg``.
Their enables are built from registered one-hots and a registered copy of the
reset, so they settle early. The reset copy lags the reset by one cycle, which
leaves the gates open for one cycle after it, and the countdowns are held at
zero in that cycle. Other registers with an enable are gated by synthesis. The
slot-count synchronizer is gated off while no source has a hole, and on
re-enable it discards three samples and takes a new baseline once two samples
agree. During scan
shift every gate is open through its test enable.

Pipeline and control registers load only in cycles where their stage carries
something, so that synthesis gates them too and an idle block clocks little
more than its synchronizers. The tracker's stage R registers load while
``beat1_wait`` is high, so their last load before W is at edge 0. The skip
registers load on the skip grant. Grants, releases in flight, hole restarts and
statistics pulses load while a grant, a release, a skip or a W cycle is in
progress and for one cycle after it, so that every pulse is cleared. A register
that W or a later stage reads only under its valid flag may hold a stale value
while that flag is low.
