route-1: first routing of the full run
======================================

The routing stage of the first full run, on the cts-6 tree. It did not reach
detailed routing, in three attempts.

The first attempt ran the global router with 30 extra iterations. Each took
longer than the one before, up to 5 minutes by the seventh, and the run was
stopped at the 16th. The second allowed 10. It ended after 40 minutes,
because ``tee`` got its command in braces, so the congestion report's path
reached the router as the text ``$out/reports/congestion.rpt``. The third
allowed 3 extra iterations and ended with more overflow than a first pass on
the cts-4 tree had shown::

   Layer  Resource  Demand  Usage   Overflow
   M2     1115390   338408  30.34%  27174
   M3     1280506   471196  36.80%   2427
   M4     1313214   466569  35.53%  47661
   M5     1325171   471468  35.58%   6716
   M6     1557655   741648  47.61%  31928
   M7     1215538   263519  21.68%   3719
   Total  7807474  2752808  35.26% 119625

The overflow lies in x = 60 to 180 um and y = 25 to 150 um, over and between
the two rows of buffer macros, where most of the logic and the macros' pins
are (overflow summed in 30 x 25 um bins)::

   y\x      0    30    60    90   120   150   180
   125      0     0  2587  6104  3094  2499   132
   100      0     1  1280  6872  3593  1891   179
    75      0     0  1223  6904  4468  2069    65
    50      0     0  2046  6528  3760  2677   516

Repair at global-route parasitics added 974 buffers for slew and 877 delay
cells on scan inputs. Hold repair then found 2,264 endpoints up to 307 ps
short, the clock nets' detours through the congestion showing as skew, and
had not finished its first pass after 10 minutes, so the run was stopped.

Hold repair now waits for the extracted parasitics of the ECO stage and is
made there only for 300 endpoints or fewer. The cause of the overflow is the
floorplan: with the tracker's per-entry terms the logic grew by 6,400 cells
into a band that was sized for 45,000, and the horizontal layers there run
out first. A floorplan with more room between the macro rows is the next
change, judged at global route.
