cts-4: gate enables off the reset tree, delays in front of the gates
====================================================================

The RTL of commit a31758c: the tracker's and hole timer's gate enables take
the reset from a register of their own. Placement (place-5) repaired with
80 ps of setup margin and ended at -51.9 ps with ideal clocks, on 20 endpoints
of the cell buffer's bank read (``read_bank_q`` through the 4-way output
multiplexer into ``cell_out``), at 50,402 cells and 54.9% utilization. The
margin was not reached anywhere on the tracker (38 ps left there).

A first pass of this stage showed the tree builder's own latency balancing
putting delay buffers below the tracker's entry gates (three BUFx16f levels
under a gate of 50 flops), which the gates' enables lost at the gating check.
With ``-delay_buffer_derate 0`` those delays are left to the project's
balancing, which now puts them in front of a gate's clock pin, up to the
latest leaf below it, and leaves the rest to the leaves.

::

   cts-3  ss setup_wns_ps -298.0 setup_tns_ps -196145.6 hold_worst_ps 2.7
   cts-4  ss setup_wns_ps -196.4 setup_tns_ps  -54853.9 hold_worst_ps 10.4
   cts-4  ff setup_wns_ps    0.0 hold_worst_ps 2.8
   cts-4  hold_buffers 1035 hold_share_pct 0.98
   cts-4  registers at ss 350.7 to 486.7 ps before balancing, target 433.1,
          3073 delay buffers (1584 at gates), 419.1 to 493.2 ps after

==========================  ======  ======
Figure                      cts-3   cts-4
==========================  ======  ======
clk_core skew at SS (ps)    121.3   84.8
clk_core mean at SS (ps)    511.1   449.7
Failing endpoints at SS     3,431   about 1,000
WNS at SS (ps)              -298.0  -196.4
==========================  ======  ======

The gating checks are met. What fails is the tracker's release and skip
commit: ``grant_onehot`` through the 64-way read multiplexer, the head
increment (seven levels of small cells, 460 ps) and the 64-way fan-out back
into the entries (-196 ps, 318 endpoints), and the skip's shift and marker
distance (-118 ps, 329 endpoints). The launching registers of the worst
paths sit in the late tenth of the tree, 55 ps after the entries they feed.

Next: each entry forms its own next head, the skip's shift and marker
distance move into the grant cycle, and the balancing target goes to the
97th percentile. Estimated parasitics only.
