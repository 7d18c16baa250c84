cts-18 and route-11: the planned tree on place-15
==================================================

The first version of the planned clock tree (the clock plan of the
specification's Clock tree section) ran on place-15 from a scratch checkout
of commit e7669b3 with that tree script in flow/cts.tcl, at eight threads
in 20 minutes, followed by the routing stage's global step (route-11, ten
threads, 40 minutes). The script: a trunk from a ``BUFx16f`` at the clock
pin that splits in quarters down to 40 um tiles of the port net's loads
(repeaters every 80 um at most), the tree builder's trees on tiles of more
than 24 loads, gates sized ``ICGx1`` to ``ICGx8DC`` by the slew at their
loads (70 ps at SS), a planned tree in 60 um tiles behind each gate that no
gate cell can drive, no dummy loads, then delay cells placed as high in the
tree as they can go to bring the registers to the 95% point of their
arrivals, and the 19 macro clock pins on ``BUFx6f`` buffers with delay
cells for 60 ps early at SS. Not in this version: the gate copies and the
further macro passes below.

::

   cts: 33 trunk buffers, 20 taps on the port nets
   cts: 152 gated nets get planned trees with 533 taps
   cts: clk_core registers at ss 149.1 to 540.8 ps before balancing,
        target 429.0, 395.2 to 528.7 ps after
   cts: 1806 delay cells
   clk_core ss 8893 396.3 429.1 557.3 161.0    (insertion min mean max, skew)
   clk_core ff 8893 233.5 261.7 355.3 121.8
   ss setup_wns_ps -145.5 setup_tns_ps -159360.6 hold_worst_ps 10.7
   ff setup_wns_ps 0.0 setup_tns_ps 0.0 hold_worst_ps 10.0
   hold_buffers 328 hold_buffer_area_um2 24.8 cell_area_um2 8397.3 hold_share_pct 0.29

==============================  ============  ============
Figure                          cts-17        cts-18
==============================  ============  ============
tree script                     route-9's     planned
setup WNS at SS, tree (ps)      -188.8        -145.5
setup TNS at SS, tree (ps)      -161,524      -159,361
hold at FF, tree (ps)           +10.0         +10.0
hold buffers (share)            0.60%         0.29%
clk_core insertion mean, SS     564.5         429.1
clk_core skew at SS (ps)        71.3          161.0
tree cells (buffers, delay)     5,550         3,342
global-route overflow           0             0
wirelength (m)                  1.246         1.233
setup WNS at SS, global route   -195.3        -148.2
setup TNS at SS, global route   -189,883      -148,950
hold at FF, global route        -0.8          +4.0
==============================  ============  ============

The planned tree is 40% smaller and 135 ps shorter at SS, halves the hold
buffers, and routes globally without overflow. Its skew is worse, from a
tail of late registers: 325 of the 8,893 clock pins arrive after 460 ps at
SS, up to 557 ps. Of the 500 latest, 375 are ``cell_out`` registers (the
read registers across the band) under one clock gate that placement put at
the band's west end (x 114 um); that gate's own planned tree reaches
registers at x 245 um through six ``BUFx8`` links and arrives 130 ps after
the rest. Most others are arbiter and tracker grant registers
(``skip_onehot_q``, ``grant_onehot``).

The worst paths on global-route parasitics start at the arbiter's
``rd_req`` register: -148.2 ps into the enable of slice 3's bank 3 macro and
-146.6 ps into tracker entries. On the second, the launch clock arrives at
498 ps and the capture clock at 369 ps, so 129 ps of the path's 1,142 ps
budget went to skew. The macro clock pins came out 57 to 101 ps early at SS
against the 60 ps planned: two passes of delay cells did not bring them to
the target, and the paths into the macros lose the difference.

The gate enable checks (report gates.txt) failed on 13 gates: three egress
gates at level 0 (-88.1, -54.4, -52.9 ps), and tracker gates of the entry
halves (-36.0 and -19.4 ps at worst), whose enables on this netlist still
held rst_n through the reset tree.

Changes for the next run, each from the cause above:

- Gate copies: a gate whose loads span more than 90 um gets a copy for each
  60 um tile with 8 or more of its loads, at their centre, on the same
  clock, enable and test enable (38 gates and 62 copies on place-15).
- Macro clock passes go on until no macro is a fast step ahead of its
  target, up to four, with each pass reported.
- The tracker entries reset from the registered ``gate_reset_q`` (commit
  b8fd96a), so no gate enable waits for the reset tree.
