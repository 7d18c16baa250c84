route-7: the first routed database, GDS and whole sign-off run
==============================================================

The sixth full run, in a clean clone at commit c6831b7 (detailed routing
capped at eight iterations, the ECO round at three), took synthesis,
floorplan, grid, placement and the tree from route-6's build folder, whose
stage hashes matched the commit, so it began with the routing stage on
cts-13. Its ECO stage was brought to commit ca961bf after it stopped (see
below). Ten threads for routing and ECO, eight elsewhere.

Routing
-------

The global route repeated route-6 exactly (8,822 overflow after three extra
iterations, 5,691 after repair). Detailed routing::

   iteration      0       1       2      3      4      5      6      7      8
   violations  35,233  16,866  17,116  4,747  3,167  2,515  2,184  1,980  1,810

The stage took 2 h 54 min (2 h 20 min of it detailed routing) and 36.6 GB
at its peak. Of the 1,810 markers left, 595 are M6 shorts, 130 M4
end-of-line keep-outs and 111 V5 cut spacings. The M6 shorts lie over the
macro rows next to the band at x 80 to 120 um, where the global route
overflowed.

Extracted timing of the routed database (the routing stage's report, equal
to the sign-off's)::

   ss  setup WNS -365.4 ps  TNS -359,044.6 ps  hold -48.8 ps
   ff  hold -70.4 ps
   3,022 setup and 435 hold endpoints failing, 1,297 pins over the slew limit at SS

The worst path runs from one tracker entry to another through an AND chain
whose wires detour around the congestion (an AND3x1 with 356 ps of output
slew), and its launch clock arrives 166 ps after the capture clock, with
234 ps of slew at the launching flop. After the tree the same design met
setup on estimated parasitics (cts-13).

ECO
---

The ECO stage stopped three times in its first setup move with RSZ-0074
(net17215: its global route reached one of ten pins): with the stock move
sequence, without buffering moves, and after a fresh global route of the
whole design. It now catches a repair that stops, passes the routed
database on and writes the error into its report::

   hold: 435 failing endpoints at ss and ff
   setup: 3022 failing endpoints at ss and ff
   no edits: repair stopped: RSZ-0074

The routing stage has since been changed to route every net globally again
after its repair (commit after ca961bf); that is not yet tested.

Final database, views and sign-off
----------------------------------

Fill took 51 s (758,166 filler cells), and the GDS is 170 MB. The LEF
abstract, the netlist, the SPEF and a timing model at each corner were
written in 8 minutes. The picture is runs/route-7.png.

`signoff run signoff/rob.toml -j 8 --record` then ran on it whole. Its
results are summed up in the README's table and in signoff/pending. The
items that fail for the layout are the ones expected from the routing
above: setup at SS, hold in both modes (195 endpoints at FF, worst
-70.4 ps), 1,297 slew violations, 379 clock pins over the 60 ps limit at TT
(worst 227.8 ps), port skew 65.6 ps against 58.8, 132 shorts in the layout
check and 81 DRC markers in 8 rules inside the stripe. Two faults of the
project came out as well:

* gatesim, power and ir could not run, because the netlists had
  bit-blasted ports (`splitnets -ports` in synthesis) while the tool takes
  the RTL's vector ports. Synthesis now keeps them, and the scan stitcher,
  the floorplan check and the netlist wrapper of the own checks take both
  forms (not yet through a full run).
* crossings failed, because the slot-counter entry named the input
  `ts_slot_gray` as asynchronous although the SDC times it against clk_ts,
  so the clk_ts capture register was judged as a synchronizer's first
  stage. The entry now names the hole timer's registers only (tested by
  `signoff run --only crossings` on route-7's netlist with the new entry:
  3 of 4 items passed, the fourth being the pending row).

The project's own checks ran after it (`make -k checks checks-selftest`)::

   no_slvt            PASS  157 cell types in the netlist, 180 GDS cells, none SLVT
   hold_buffer_share  PASS  981 hold buffers, 70.4 of 9,072.3 um2, 0.78%
   clock_slew         N/A   the SDC sets no clock-path transition limit
   power_ratio        FAIL  idle 3.533 mW, full load 18.272 mW, 19.3% (limit 15%); 92.8% of flops gated
   scan_shift         PASS  16 chains flushed (lengths 573 to 624, and 37 on clk_ts)
   four_state         PASS  524 cycles, no unknown control output (RTL and netlist)

The self-tests of no_slvt, hold_buffer_share and clock_slew failed on their
bad inputs as they must; the others were still running when this record
was written.
