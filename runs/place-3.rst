place-3: placement of the tracker with the model-checked rules
===============================================================

The same flow as place-2 on the RTL of commit d1b2f89, whose tracker follows
the five rules found by the protocol models. Synthesis gave 37,790 cells, 8,917
flops and 579 clock gates, with 93.1% of the flops gated. Placement met setup
at SS and FF with ideal clocks::

   ss setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 21.4
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps -1.2
   placed_cells 44969  taps 9361  cell_area_um2 6810.7  utilization_pct 54.1

==================  =========  =========
Figure              place-2    place-3
==================  =========  =========
WNS at SS (ps)      -0.3       0.0
Placed cells        45,216     44,969
Cell area (um2)     6,896      6,811
==================  =========  =========

The worst setup paths per unit are within 2 ps of zero in the tracker (grant
one-hot to entry, entry to the registered grant), the bank read mux of the cell
buffer and the output register's load enable from ``m_axis_tready``. The
tracker and arbiter loop is about 25 logic levels and has no margin left for
the clock tree, so it is where propagated clocks will show first.

Trial synthesis of slightly older RTL gave 32,880 cells at 48 sources and 35,327
at 56, so 64 sources stays the size nearest the planned 50,000 placed cells.

Not run on this database: clock tree, hold repair, routing, extraction and the
whole sign-off run. ``make check-floorplan`` passed on it, with all 16 chains
walked from port to port.
