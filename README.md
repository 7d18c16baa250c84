# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

Layout picture: not yet produced.

## Targets and results

No full sign-off run has been made yet, so nothing is signed off.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | not yet measured | |
| hold at FF | >= 0 | not yet measured | |
| sustained rate in / out | <= 2.0 cycles per cell | not yet measured | |
| head latency | <= 12 cycles | not yet measured | |
| SLVT cells | none | not yet measured | |
| idle / full-load power | <= 15% | not yet measured | |
| flops behind clock gates | >= 90% | not yet measured | |
| hold buffers | < 10% of cell area | not yet measured | |
| static IR drop | <= 2.5% per rail | not yet measured | |
| placed cells | about 50,000 | not yet measured | |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with its
built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also
needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design and lock checks, flow through global placement, early sign-off and the floorplan check |
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi models of the ordering protocol |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS, the full sign-off run and the project's own checks |

Documents are in doc/: the specification (doc/spec.rst), the interface
(doc/interface.rst), the microarchitecture, the design review and integration
notes. runs/ keeps the table of runs and their records.
