# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

![Placement density of the placed design, run place-3](runs/rob_placed.png)

The picture is the placed design of run place-3 (density over the floorplan):
16 cell-buffer macros in two rows with a pin channel between each facing pair,
the schedule SRAM in the north-west corner and the two flow-table SRAMs on the
east edge.

## State

The design is **not signed off**. No whole `signoff run` has been made: the
clock tree stage is being brought up, so nothing is routed and there is no GDS.
Every item that a whole run would fail is listed in `signoff/pending`. RTL is
not frozen yet.

Closed so far: the full-size RTL at `NUM_SOURCES = 64` passes the bench, the
coverage and the mutant checks of `signoff run --only lock,design,bench,coverage,mutants`;
both Murphi models pass `make model`; the design is placed at 850 MHz with
ideal clocks; `signoff run --early` passes on the placed database.

## Targets and results

The figures come from the RTL of commit d1b2f89: bench, coverage and mutants
with the bench of commit 399eef0 (`signoff run --only bench,coverage,mutants`),
and the layout from run place-3 (runs/runs.rst). Slack before
the clock tree uses ideal clocks and estimated parasitics, and every SRAM figure
rests on typical-only views, so these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | 0.0 ps after placement, ideal clocks | place-3 |
| hold at FF | >= 0 | -1.2 ps after placement, before hold repair | place-3 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 93.1% (synthesis) | synthesis of place-3 |
| placed cells | about 50,000 | 44,969 without taps, before clock tree and hold buffers | place-3 |
| starting utilization | 52% | 52.0% at floorplan, 54.1% placed | place-3 |
| SLVT cells | none | none can be placed: the set-up has no SLVT library; the own check has not run on a final netlist | |
| idle / full-load power | <= 15% | not measured | |
| hold buffers | < 10% of cell area | not measured | |
| static IR drop | <= 2.5% per rail | not measured | |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants |
| coverage | 90% lines and branches | 98.0% lines, 98.1% branches | signoff --only coverage |

`NUM_SOURCES` is 64, the planned figure. The placed design has 44,969 cells
before the clock tree and hold repair, 10% under the planned 50,000, which is
the nearest that the accepted range of 48 to 64 sources gives.

Known weaknesses: three mutants survive. One (the clk_ts capture's reset delay)
changes nothing that the specification fixes at the ports; one in the hole
timer's arming term is believed equivalent but was not proved in the tool's time;
one in the tracker's fresh-flag case select is not understood yet. Internal
invariant assertions were taken out of the RTL because they fire from a random
start before the synchronized reset acts. A slot start that falls in the edge at
which a hole watch restarts is not counted, so a loss can come up to one slot
late, never early.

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
