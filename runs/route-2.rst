route-2 and route-3: the second and third full runs in routing
==============================================================

Both runs were ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with
an empty build folder, on the aspect-1.2 floorplan (place-7).

route-2 (commit 794ebf6, tree cts-8) stopped in the incremental global
route after the repair at global-route parasitics. ``global_route
-end_incremental`` was called without ``-allow_congestion``, which is read
per call, so the router went into rip-up rounds over every net that crossed
an overflowed gcell. Five rounds took 30 minutes, and the router ends such
rounds in an error (GRT-0232) if any overflow is left. The run was stopped
there, and the incremental calls in the routing and ECO stages now allow
congestion.

route-3 (tree cts-10 on the same placement) began at commit 68cda6e. Its
detailed route stopped at once on ``-bottom_routing_layer`` (DRT-0509,
deprecated), so the clone was brought to 9459c41 while the run was still
in the tree stage. That commit changes only the routing and ECO scripts, so
every stage before routing has the same inputs at both commits. The routing
stage then ran to detailed routing::

   first pass, 3 extra iterations  M2 2449  M4 5846  M6 5076  total 13771 (route-2)
   first pass, 3 extra iterations  total 12877 (route-3)
   after repair and legalization   M2 2160  M4 3833  M6 2211  total  8589 (route-3)
   detailed route, iteration 0     50% of the design, 59,455 violations, 24 min, 25 GB

At that rate the first iteration alone would have taken about 50 minutes,
and with the later iterations, the ECO, the views and the sign-off the run
could not have ended within the working session, so it was stopped at
13:30. Whether its detailed routing would have converged was not seen.
Most of the global-route overflow lies in the band between the macro rows,
from x = 40 to 140 um.

Timing at global-route parasitics comes from a run of the same stage on the
same tree with six threads (it saved the database before detailed routing)::

   ss setup_wns_ps -256.5 setup_tns_ps -252054.5 hold_worst_ps -42.9
   ff hold_worst_ps -83.8

The tree estimate of cts-10 was -7.1 ps. On the same database with
placement estimates the worst tracker path to ``entry_q[2048]`` is 31 ps
short, against 242 ps with the global routes. The difference is mostly the
clock. The launch register's clock pin has 174 ps of slew and arrives 615
ps into the tree (536 ps with estimates), because the tree net feeding it
(``clknet_2_2_0__42057_``, 10 sinks in a 44 x 32 um box) was routed with
220 um of M5 to M7 around the congestion. Hold at FF is short on the hole
timer's ``armed_q`` registers for the same reason. Not run: detailed
routing to the end, extraction, ECO, GDS and the sign-off.
