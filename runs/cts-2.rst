cts-2: clock tree on the place-3 database
=========================================

``make cts`` completed in 10 minutes. Setup repair was left out of the tree
stage because with propagated clocks it had not finished its first pass after
an hour.

::

   ss setup_wns_ps -248.3 setup_tns_ps -245254.1 hold_worst_ps 13.6
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -0.1
   hold_buffers 9567 hold_buffer_area_um2 575.8 cell_area_um2 7883.5 hold_share_pct 7.30

clk_core insertion is 389 to 578 ps at SS (188 ps skew) and 223 to 366 ps at FF.
The worst setup path is the clock-gating check of the tracker entry gates: their
enables come about 1.1 ns of logic after ``arr_valid`` and ``grant_onehot``,
not from a registered one-hot as planned, so the fix is in the RTL. 9,159 of the
hold buffers sit on scan inputs, because chains ordered by location join flops
on different clock branches; ordering by clock-gate group is the next fix.
Global routing on this tree reached 0 overflow; detailed routing did not finish
in the session. Estimated figures only, nothing extracted.
