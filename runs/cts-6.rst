cts-6: the tree of the first full run, and a balancing fault found in it
========================================================================

cts-6 is the clock tree stage of the first full run (a clean clone built
from commit 1b9a00d), on place-6 with the balancing target back at the 90th
percentile. cts-7 is the same stage on the same placement with the two
balancing faults below corrected, run beside the full run and not used by it.

::

   cts-6  ss setup_wns_ps -220.0 setup_tns_ps -144454.1 hold_worst_ps 13.4
   cts-6  ff setup_wns_ps 0.0 hold_worst_ps 0.3
   cts-6  hold_buffers 1297 hold_share_pct 1.21
   cts-7  ss setup_wns_ps -191.1 setup_tns_ps -135282.2 hold_worst_ps 8.3
   cts-7  ff setup_wns_ps 0.0 hold_worst_ps 0.9
   cts-7  hold_buffers 952 hold_share_pct 0.87

==========================  ======  ======
Figure                      cts-6   cts-7
==========================  ======  ======
clk_core skew at SS (ps)    120.8   72.6
clk_core insertion at SS    446-567 446-518
Delay buffers in the tree   2,184   2,021
WNS at SS (ps)              -220.0  -191.1
==========================  ======  ======

The worst path of cts-6 launched from a tracker entry whose clock pin saw
111 ps of slew, 557 ps into the tree, and captured at 427 ps. Two faults of
the balancing were behind it. ``insert_buffer`` appends a number to the name
it is given, so every delay after the first in a chain was asked for on a pin
that did not exist and was not made (the counts printed by cts-3 to cts-6
include these), and a leaf's early registers were at most three buffers
later. Where the balancing took a net's register pins onto a buffer of their
own, that buffer was the BUFx2 used for delays, which left up to 30 flops on
it. The chain now goes on from the instance that ``insert_buffer`` returns, and
the first buffer on register pins is a BUFx8.

The worst path of cts-7 is again a tracker entry to entry path through the
release commit (launch at 530 ps, capture at 429 ps), 191 ps short. The
tracker's read multiplexers are now what limits the clock. Estimated
parasitics only.
