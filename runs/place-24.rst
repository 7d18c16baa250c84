place-24: the band's west mouth with the gates of its input logic moved out
============================================================================

place-23 took the top-level registers that reach no macro out of the band
and cleared the 5 um bin above the south macro at the band's west mouth, but
490 cells were still packed below the north macro (x 85 to 96 um, y 105 to
118 um). Most of them were gates that feed band registers such as
``rd_slot`` and ``cell_data`` and draw their inputs from the west region. The
band region keeps them against its west boundary, beside the first slice,
where route-20 left 2,814 of its 2,818 routing markers.

Since c861eaf a gate that no side region's register reaches goes to the
side of the registers and input ports that feed it, by count, unless it
drives a macro pin itself. Clock gates stay with their registers. The
floorplan step reports the move:

::

   floorplan: 1329 top-level registers, 244 of them west and 35 east
   floorplan: 30979 gates walked back from registers, 105 of them feed more than one side
   floorplan: 3677 gates feed only band registers, 1517 of them west and 24 east by their inputs

The band region's cells at synthesis fell from 765 to 616 um2 and the west
region's rose from 4,861 to 5,008 um2. place-24 is the placement of a
`make signoff` in a clean checkout of c861eaf (eight threads). The mouth's
cell area in 5 um bins after detailed placement, against place-23:

===========================  ========  ========
Bin (lower left, um)         place-23  place-24
===========================  ========  ========
x 85, y 110                  62%       36%
x 90, y 110                  82%       4%
x 85, y 105                  57%       12%
x 90, y 105                  20%       8%
x 95, y 110                  18%       0%
===========================  ========  ========

No bin between x 85 and 100 um is above 36% now, and the west region's
last column (x 80 to 85 um) reads 27% to 54%, as before. Setup is met at
placement on ideal clocks, hold at FF reads -8.2 ps (place-23: -5.2 ps)
before the tree, and 50,342 cells are placed (49,832), 53.7% of the core.
The bins were read with a probe script from the placed database, not by
the flow. Whether the mouth now routes clean is for the same run's detailed
route.
