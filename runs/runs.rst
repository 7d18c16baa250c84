Runs
====

One row for each run that decided something. Timing is at SS 0.63 V 100 C for
setup and FF for hold, in ps, with the SRAMs on their typical-only views
derated by 10%, so every slack below is an estimate. Before the clock tree the
clocks are ideal and the parasitics are placement estimates.

==========  ==========  =========  ======  =========  =====  ========  =====  =========  ======  ======
Run         RTL         Stage      WNS     TNS        Hold   Overflow  DRC    Cell area  Cells   Util.
==========  ==========  =========  ======  =========  =====  ========  =====  =========  ======  ======
place-1     pre-a4e2e2  placement  -58.3   -26,450    -1.0   n/a       n/a    6,742      44,547  54.0%
place-2     bc3bf51     placement  -0.3    -0.3       -1.2   n/a       n/a    6,896      45,216  54.3%
cts-1       bc3bf51     clock tree failed in timing repair (see record)
place-3     d1b2f89     placement  0.0     0.0        -1.2   n/a       n/a    6,811      44,969  54.1%
cts-2       d1b2f89     cts        -248.3  -245,254   -0.1   0 (GR)    n/a    7,884      n/a     n/a
==========  ==========  =========  ======  =========  =====  ========  =====  =========  ======  ======

Cells count placed standard cells without the 9,361 taps. Utilization is cells,
taps and macros over the 57,340 um2 core.

Records
-------

.. toctree::

   place-1
   place-2
   cts-1
   place-3
   cts-2
