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

The picture is the placed design of run place-3 (density over the floorplan;
no routed design exists yet):
16 cell-buffer macros in two rows with a pin channel between each facing pair,
the schedule SRAM in the north-west corner and the two flow-table SRAMs on the
east edge.

## State

The design is **not signed off**. RTL is frozen at commit 25d4b00: later
changes to it need a cause from a report, a review or a failing test.

No whole `signoff run` has been made yet. The first full run (`make signoff
SIGNOFF_ARGS=--record` in a clean clone) went through synthesis, placement
and the clock tree and was stopped three times in routing (run route-1): the
global router leaves overflow in the band of the buffer macros, and hold
repair at global-route parasitics was too slow. There is no routed database,
GDS or sign-off report from it yet, so every whole-run item stays in
`signoff/pending`.

Closed: the full-size RTL at `NUM_SOURCES = 64` passes the bench, the coverage
and the mutant checks of `signoff run --only lock,design,bench,coverage,mutants`;
both Murphi models pass `make model`; the scan chains flush on the netlist
of run cts-5 (scan_shift); no control output is unknown after reset in the
four-state Icarus run, on the RTL and on that netlist (four_state). CI
(`bash .ci/run` in a fresh clone, with an empty HOME) passed at commit
0106b0c in 18 minutes.

Open: setup at SS misses by about 200 ps after the clock tree, on the tracker's
paths through its 64-way read multiplexers (runs cts-6 and cts-7); the global
router left overflow in the band between the two rows of buffer macros on the
floorplan of the first full run (run route-1), which the taller core of run
place-7 cuts to less than a third; every item is listed in `signoff/pending`
with its figure.

## Targets and results

RTL of commit 25d4b00. Bench, coverage and mutants from
`signoff run --only lock,design,bench,coverage,mutants` on that RTL; layout
figures from the stages of the first full run and from cts-7 (runs/runs.rst).
Setup is at SS 0.63 V 100 C and hold at FF, with the SRAMs on typical-only
views derated by 10%. Nothing here is extracted, so every slack is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS | 1.176 ns, WNS >= 0 | -220.0 ps after the clock tree, estimated parasitics (-191.1 ps with the corrected balancing) | cts-6 (cts-7) |
| hold at FF | >= 0 | +0.3 ps after the tree; -307 ps at global-route parasitics before repair | cts-6, route-1 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 92.8% (8,298 of 8,938, synthesis) | place-6 |
| placed cells | about 50,000 | 56,812 without taps | place-6 |
| starting utilization | 52% | 51.9% at floorplan, 55.0% placed | place-6 |
| SLVT cells | none | none can be placed: the set-up has no SLVT library; the own check has not run on a final netlist | |
| idle / full-load power | <= 15% | not measured | |
| hold buffers | < 10% of cell area | 1.21% after the tree (1,297 cells) | cts-6 |
| static IR drop | <= 2.5% per rail | not measured | |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants |
| coverage | 90% lines and branches | 98.0% lines, 98.1% branches | signoff --only coverage |

`NUM_SOURCES` is 64, the planned figure. With the tracker's per-entry next
head and marker test, placement has 56,812 cells without taps, 14% over the
planned 50,000; the clock tree and hold repair add about 3,300 more (run
cts-6). 48 sources gave 32,880 synthesized cells on older RTL.

The floorplan of the first full run: die 300.672 x 201.960 um, core 296.352
x 197.640 um (58,571 um2), 51.9% utilization at floorplan and 55.0% placed
(run place-6). Its global routing overflowed in the 23 um band between the
buffer macro rows, so the flow now builds a core of aspect 1.2: die 269.136 x
225.720 um, core 264.816 x 221.400 um (58,630 um2), 51.8% at floorplan and
54.5% placed, 54,549 placed cells and WNS 0.0 ps with ideal clocks, and a
first global-route pass with 70,968 overflow against 250,200 (run place-7).
No clock tree or routing has been run on it yet.

Known weaknesses:

- Three mutants survive. The clk_ts capture's reset delay changes only when
  the alive flag rises after a clk_ts reset, which the specification leaves
  free. The tracker's fresh flag in the marker update of a release at the W
  edge cannot matter, because a fresh source never has a release in flight
  (an argument by hand, with a simulation probe over every bench run, not a
  proof). The hole timer's arming term is redundant; a k-induction proof
  (SymbiYosys, depth 4) of the invariant behind it passed in a scratch
  folder and is not part of the repository.
- Internal invariant assertions were taken out of the RTL because they fire
  from a random start before the synchronized reset acts.
- A slot start that falls in the edge at which a hole watch restarts is not
  counted, so a loss can come up to one slot late, never early.
- The gate-level runs of the project's checks copy every non-clock input
  through a process in the netlist wrapper, because Verilator 5.046
  evaluates logic fed only by the bench's virtual-interface writes (the
  resets) once at time zero.
- The flow leaves `scan_en` free, with flow-only exceptions from it that
  sign-off does not read. OpenSTA passes no clock edge through a clock gate
  whose SE is held at 1, so the flow does not time shift mode; sign-off does.
- Setup repair after the clock tree is left out: with propagated clocks it
  had not finished a pass in 15 minutes. Placement repairs with 80 ps of
  margin instead, and still ended 51.9 ps and 28.8 ps short with ideal
  clocks (place-5, place-6).
- Global routing is capped at three extra iterations and detailed routing at
  20 passes, for time.
- The SDC sets no clock-path transition limit, so the own clock_slew check
  has nothing to judge; sign-off's clock check holds clock pins to 60 ps at
  the typical corner.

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
| `make signoff` | every stage to GDS, the hand-off views, the full sign-off run, the project's own checks and their self-tests (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

Documents are in doc/: the specification (doc/spec.rst), the interface
(doc/interface.rst), the microarchitecture, the design review and integration
notes. runs/ keeps the table of runs and their records.
