# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

![Placement of the square core at density 0.45, run place-10](runs/place-10.png)

The picture is the placed design of run place-10 (no routed design exists
yet): 16 cell-buffer macros in two rows on the bottom and top edges with a
pin channel between each facing pair, the schedule SRAM in the north-west
corner and the two flow-table SRAMs on the east edge.

## State

The design is **not signed off**. RTL is frozen at commit 25d4b00: later
changes to it need a cause from a report, a review or a failing test.

No whole `signoff run` has been made yet. Five full runs (`make signoff
SIGNOFF_ARGS=--record` in a clean clone; the first four with an empty build
folder, the fifth in the fourth's clone, with every stage from synthesis
redone since the flow settings had changed) went
through synthesis, placement and the clock tree and stopped in routing:
route-1 (aspect 1.5) and route-2 on flow faults in the routing script,
route-3 (aspect 1.2) and route-5 (square core) in detailed routing, which
did not converge (route-5: 115,254 violations after the first iteration,
which the second did not reduce), and route-6 (square core, density 0.45)
in detailed routing for time, converging. There is no routed
database, GDS or sign-off report yet, so every whole-run item stays in
`signoff/pending`.

What route-5 showed (runs/route-5.rst): the fractional-strength cells
(xp33, xp5, xp67, x1p drives), which the flow now bars for their pin
access, were not the main cause (28% fewer violations without them). In a
window of the band between the macro rows, cut out of route-5's
global-route database, 1,241 of 1,422 markers left after two iterations
were wire against wire, and higher global-route layer adjustments on M2 to
M4 cut the violations 2.8 and 4.7 times. That band was 55 to 87% full in 10
um bins, too full to take those adjustments (79,512 overflow). The flow now
places at density 0.45 (the band is 40 to 52% full after placement) and
routes globally with adjustments 0.40, 0.35, 0.20, 0.20, 0 and 0.20 on M2 to
M7 (commit 9071876). The fifth full run on these settings (place-10,
cts-13, route-6) met setup at SS and hold at FF after the tree (estimated
parasitics); its global route left 5,691 overflow after repair, in a stripe
at x 70 to 130 um across both macro rows and the band. Detailed routing
then left 35,233, 16,866, 17,116, 4,747 and 3,167 violations after its
first five iterations (runs/route-6.rst; the same window cut out of
route-6 converged faster: 1,267, 196, 95), and the run was stopped in the
sixth for time, with no routed database written.

Closed: the full-size RTL at `NUM_SOURCES = 64` passes the bench, the coverage
and the mutant checks of `signoff run --only lock,design,bench,coverage,mutants`;
both Murphi models pass `make model`; the scan chains flush on the netlist
of run cts-5 (scan_shift); no control output is unknown after reset in the
four-state Icarus run, on the RTL and on that netlist (four_state). CI
(`bash .ci/run` in a fresh clone, with an empty HOME) passed at commit
50898f9 in 19 minutes; the commits after it change the routing stage and
records, which CI does not run.

Open: detailed routing has not finished on any full run; setup after
routing is not known (at global-route parasitics route-3 was 256.5 ps short
at SS, mostly from clock nets routed around the congestion); every item is
listed in `signoff/pending` with its figure.

## Targets and results

RTL of commit 25d4b00. Bench, coverage and mutants from
`signoff run --only lock,design,bench,coverage,mutants` on that RTL; layout
figures from the runs named in the last column (runs/runs.rst gives each
run's commit). Setup is at SS 0.63 V 100 C and hold at FF, with the SRAMs on
typical-only views derated by 10%. Nothing here is extracted, so every
slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS | 1.176 ns, WNS >= 0 | 0.0 ps after the clock tree (estimated parasitics); on the aspect-1.2 core -256.5 ps at global-route parasitics | cts-13 (commit b5d9bbc), route-3 (9459c41) |
| hold at FF | >= 0 | +9.9 ps after the tree; -83.8 ps at global-route parasitics on the aspect-1.2 core | cts-13, route-3 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 92.8% (8,298 of 8,938, synthesis) | place-10 |
| placed cells | about 50,000 | 53,392 without taps | place-10 (b5d9bbc) |
| starting utilization | 52% | 51.9% at floorplan, 54.0% placed | place-10 |
| SLVT cells | none | none can be placed: the set-up has no SLVT library; the own check has not run on a final netlist | |
| idle / full-load power | <= 15% | not measured | |
| hold buffers | < 10% of cell area | 0.60% after the tree (691 cells) | cts-13 |
| static IR drop | <= 2.5% per rail | not measured | |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants |
| coverage | 90% lines and branches | 98.0% lines, 98.1% branches | signoff --only coverage |

`NUM_SOURCES` is 64, the planned figure. With the tracker's per-entry next
head and marker test, placement has 53,392 cells without taps, 7% over the
planned 50,000 (place-10); the clock tree and repair add some 3,000 to
4,000 more (cts-11, cts-13). 48 sources gave 32,880 synthesized cells on older RTL.

The floorplan of the flow is square: die 249.696 x 249.480 um, core
245.376 x 245.160 um (60,156 um2, larger than place-8's 58,264 since the
fractional-strength cells went), 51.9% utilization at floorplan and 54.0%
placed, WNS 0.0 ps with ideal clocks (run place-10). The 16 buffer macros sit
in two rows on the bottom and top edges with a 69 um band between them. At
aspect 1.5 (place-6) and 1.2 (place-7) that band was 23 and 48 um, and the
first global-route pass overflowed 250,200 and 70,968.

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
- The tree's timing is judged on placement estimates, which put the clock
  nets on M5 values. After global routing the tree was 80 ps later and its
  leaf slews up to 174 ps (route-3), so the tree stage's met setup
  (cts-13) does not carry over to the routed design.
- Clock gates sit 100 to 180 ps ahead of their registers in the tree, which
  the gating checks of their enables lose; the worst paths after the tree
  are such checks from input ports and pipeline flops.
- Global routing is capped at three extra iterations and detailed routing at
  20 passes, for time. Setup is not repaired after global routing; the ECO
  stage repairs setup and hold once on the extracted parasitics, which has
  not yet run on a routed database.
- The global route's overflow sits in a stripe at x 70 to 130 um that runs
  across both macro rows (route-6), where only M5 to M7 pass over the
  macros; its cause (the buses between the pin channels or the logic
  there) has not been traced.
- The layer adjustments were judged on one window of the band cut out of
  the design, and on global placements; on the whole design detailed
  routing stalled at about 17,000 violations in its third iteration before
  the fourth and fifth cut them to 4,747 and 3,167 (route-6); whether it
  reaches zero within its 20 iterations is not known, and about 650 shorts
  on M6 held from the fourth iteration on.
- A full run takes over three hours (route-6: synthesis,
  placement and tree in 58 minutes, global route and repair in about 20,
  detailed routing over 1 hour 53 minutes), and the routing stage saves
  no database inside detailed routing.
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
