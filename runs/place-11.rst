place-11: the band's crossing traffic and a fence for the tracker
=================================================================

route-6's global route left its overflow in a stripe at x 70 to 130 um. We
counted the nets whose pins lie on both sides of a vertical line through
the band (half-perimeter bounding boxes of route-6's tree database, nets
with their median pin in the band), a lower bound on the horizontal tracks
that each line needs. At x = 90 um it is 4,158. The band is 77 um tall, and
with the routing stage's adjustments its M2, M4 and M6 give about 1,280,
1,280 and 1,200 horizontal tracks, 3,770 in all.

Each net was then named after the register group that most of its driver's
fan-out cone reaches::

   crossing x = 90 um in the band        4,158
   tracker entry logic (driver)          1,851
   tracker entry registers (driver)        426
   clock nets                              328
   arbiter grant                           253
   write data (cell_data)                  241
   bank read registers (cell_out)          165
   everything else                         894

The tracker's 64 entries (3,200 registers, about 3,000 um2 of cells with
their logic) were spread over the first 160 um of the band, with their read
and update logic in the middle at x 80 to 100 um. The plan puts the tracker
in the west region, so we tried fences (an inclusive region holding the
19,439 cells whose fan-out reaches only tracker registers) in global
placement of place-10's power-grid database, with the flow's settings and
four threads. Each placement was routed globally with the routing stage's
adjustments (three extra iterations, no pin access)::

   probe                                          HPWL (um)  crossing x=90  overflow
   place-10 global placement, no fence             828,000        3,861       3,550
   a  west region and band to x = 95 um            899,000      n/a (diverged, reverted at 19% overflow)
   b  as a, resizer changes not kept               993,000        3,813      33,723
   c  west region only (x < 36 um)               1,088,000          n/a      84,807
   d  aspect 1.5, west region (x < 62 um)        diverged (HPWL 7.6e6 at iteration 1,550), stopped
   e  no fence, routability-driven                965,000        2,723           2

Probe a placed fenced cells over the buffer macros inside the region's
bounding box. In b the crossing count did not fall but moved to the fence's
edge, where the horizontal overflow reached 4,000 in each 20 um bin. In c
the strip overflowed on M3 and M5 and at its edge. The tracker's interface
to the rest of the design is as wide as its own wiring, so confining it
moves the wall rather than removing it. The fence probes are not part of
the flow (scratch scripts only).

Probe e is the flow's global placement with `-routability_driven` added
and the routing stage's layer adjustments set before it. Its trial routes
inflated the cells in the stripe, whose logic then took the empty
south-west corner as well, and the lowest congestion it reached (1.09) was
kept at a target density of 0.468. The crossing count at x = 90 um fell by
29% and the global route on it overflowed by 2, for 17% more wirelength.
The flow takes this from commit 1c012d1 on (place-12).

What d would have shown, the plan's 3:2 outline with the tracker in a 62 um
west region, stays open: global placement did not converge once the fenced
group had.
