# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

![Routed layout of run route-16](runs/route-16.png)

The picture is the routed layout of run route-16 on the 3:2 outline (304.56
x 204.12 um): 16 cell-buffer macros in two rows on the south and north
edges under the M8 and M9 straps, the tracker and the other control units
in the west region, the egress, the flow table and the output registers in
the east region beside the two flow-table SRAMs, and the schedule SRAM in
the north-west corner. It is not a clean layout: 667 routing markers are
left (runs/route-16.rst).

## State

The design is **not signed off**. The first detailed route of the 3:2
floorplan (route-16, commit c1d5959's flow, from a global route without
overflow) left 667 markers after its eight iterations, 542 of them in one
5.5 x 10 um box at the west region's east edge, and setup at SS -163.2 ps
on extracted parasitics (TNS -61,744 ps; global route: -56.7 ps), with
1,165 pins over the slew limit behind weak tracker flops whose nets came
out longer than their global routes. The ECO round (with slew repair from
387b284) was stopped in its detailed route, which reworked far more than
the nets it touched (runs/route-16.rst). `make signoff` ran on
route-16's scratch build (not a clean checkout, so not recorded): SIGNOFF
FAIL, with setup -163.3 ps, hold -14.4 ps, clock slew at TT 253.8 ps, IR
drop 2.65% and 2.80%, 41 DRC markers and 58 shorts open; the rows in
`signoff/pending` now give route-16's figures, the power ratio (15.1%
against 15%) among them.
runs/signoff.csv is still route-9's full sign-off on the square core
(commit 78d488b).

RTL: frozen at commit 25d4b00, changed at 17b7658 for the idle power and at
b8fd96a, where the tracker entries reset from the registered
`gate_reset_q` so that no clock gate's enable waits for the reset tree
(bench 16 of 16, coverage 98.1% lines and 98.4% branches, mutants 28 of 30
and 19 of 20 with the same three survivors, `signoff --only
lock,design,bench,coverage,mutants` on that RTL), and at 4694cc7, where the buffer write enable no longer waits for the release at
the W edge (design review F1; bench 16 of 16, coverage 98.1% and 98.4%,
mutants 28 of 30 and 19 of 20, the same three survivors; on 4694cc7 the
tracker's is listed under case 0's name, since synthesis merges the fresh
terms of cases 0 and 1 into one net and the stuck-at lands on case 1's
gate; the same stuck-at made by hand in case 0 fails the bench in
reset_core). The invariant assertions
came back at 25cac9f.

Floorplan: the 3:2 rectangle of the requirements, die 304.56 x 204.12 um
(62,166 um2), core 300.24 x 199.80 um, 52.0% at floorplan. The buffer rows
sit east of the middle; three placement regions keep the units that move no
cell data beside the rows during global placement, and since ee843b1 the
output registers join their edge's region (they had stayed in the band
behind the inverter after the scan flop's QN). Regions cut to the band and
to the height between the flow macros (fa7e23f, place-16 and place-17)
overflowed the global route at the band's mouths and were given up again
at 59d589d. place-18 (that floorplan) places with setup -20.7 ps at SS on
ideal clocks (place-15: -95.9 ps). The M8 and M9 straps
now run every 36 um, so the outermost M9 pair lies over the east flow-table
SRAMs (route-9's worst IR drop was at the north-east one); no drop has
been measured on it yet.

Clock tree: the flow builds the specification's planned tree since 9b91e33
(trunk from the pin in 40 um tiles, gates sized by their load, gate copies
by location and load count, no dummy loads, balancing delay cells as high
in the tree as they go, macro clocks 60 ps early in passes). On place-18
(cts-22) it has 2,426 buffers and delay cells beside 736 gates (route-9's
script: 5,550 on place-15), 68.0 ps of skew at SS, insertion 432 ps at SS
on average, hold buffers 0.29%. The routing stage's global step on it
(route-15) leaves 112 overflow and setup -91.2 ps on global-route
parasitics (runs/cts-19.rst). cts-22 and route-15 ran from a scratch
checkout whose region boxes are those of 59d589d, with the tree and
routing scripts of d8f60a0, which 59d589d keeps.

Since 4694cc7 the buffer write enable no longer waits for the release at
the W edge (design review F1), and place-19 places with setup -1.3 ps on
ideal clocks. From c1d5959 gates with a tight enable keep to ICGx1 to
ICGx5, whose enable setup is 40 ps shorter than ICGx8DC's. cts-24 on
place-19 has 53.0 ps of skew at SS and setup -101.3 ps (TNS -1,573 ps,
a configuration-queue path that crosses the die twice). With 30 extra
global-route iterations in place of 3 (0fa8667), route-16's global route
has no overflow, setup -56.7 ps on global-route parasitics (TNS -1,191
ps, the arbiter's 64-way select into `rd_slot`) and hold -7.7 ps at FF
(runs/route-16.rst).

CI (`bash .ci/run` in a fresh clone, with an empty HOME) places without
timing-driven net weights; the full flow keeps them. CI passed at commit
e7d9a18 in 10 minutes (624 s, run beside a detailed route); the commits
after it change the ECO stage, which CI does not run, and documents.

## Targets and results

Figures marked route-9 come from that run's whole sign-off on the square
core (commit 78d488b, `signoff run signoff/rob.toml --record`,
runs/signoff.csv) and the project's own checks on its final layout, with
extracted parasitics. place-19, cts-24 and route-16 are the 3:2 floorplan
at commit c1d5959 (RTL of 4694cc7) before detailed routing, on estimated
and global-route parasitics. Setup is at SS 0.63 V 100 C and hold
at FF, with the SRAMs on typical-only views derated by 10%, so every slack
that touches them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| outline | about 3:2, wider than tall; die 61,000 to 63,500 um2 | 304.56 x 204.12 um (core aspect 1.503), 62,166 um2 | place-19 |
| clk_core setup at SS | 1.176 ns, WNS >= 0 | routed: -163.2 ps extracted (TNS -61,744 ps); -56.7 ps on global-route parasitics; -101.3 ps after the tree | route-16, cts-24 |
| hold at FF | >= 0 | routed: -14.4 ps extracted; -7.7 ps on global-route parasitics; +10.0 ps after the tree | route-16, cts-24 |
| global-route overflow | none before detailed routing | 0 in the first route, after repair and in the last route (route-15: 112) | route-16 |
| detailed routing | no violation | 667 markers after eight iterations (route-9: 901), 41 judged DRC markers and 58 shorts in the layout check, all in one cluster at the west region's east edge | route-16 (sign-off on the scratch build) |
| clock slew | <= 60 ps at TT | 253.8 ps, 402 of 8,930 clock pins over (route-9: 288.5 ps, 917) | route-16 (sign-off on the scratch build) |
| clk_core skew | port registers within 58.8 ps of the mean | passes (route-9: 92.6 ps); 53.0 ps between all registers at SS after the tree | route-16 (sign-off on the scratch build), cts-24 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 99.5% (8,887 of 8,930) in the routed netlist | route-16 (power_ratio) |
| placed cells | about 50,000 | 50,307 without taps | place-19 |
| starting utilization | 52% | 52.0% at floorplan, 53.6% placed | place-19 |
| SLVT cells | none | none in the netlist (152 cell types) or the GDS (176 cells) | route-16 (no_slvt) |
| idle / full-load power | <= 15% | 15.1% (idle 2.110 mW, full load 14.004 mW, standard cells; route-9: 20.1%) | route-16 (power_ratio) |
| hold buffers | < 10% of cell area | 0.63% (745 buffers) routed | route-16 (hold_buffer_share) |
| static IR drop | <= 2.5% per rail | 2.65% on VDD, 2.80% on VSS, worst at the flow-table SRAMs on the east edge (route-9: 2.92%, 2.93%) | route-16 (sign-off on the scratch build) |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants on the RTL of 4694cc7 |
| coverage | 90% lines and branches | 98.1% lines, 98.4% branches | signoff --only coverage on the RTL of 4694cc7 |

`NUM_SOURCES` is 64, the planned figure. place-19 has 50,307 placed cells
without taps, within 1% of the planned 50,000 (place-18: 50,374); place-13 had 55,919, of which
12,223 were buffers that timing-driven placement kept from its trial
repairs (runs/place-14.rst). route-9's final netlist had 62,382 cells.

Known weaknesses:

- Mutants left alive. Three survive on the RTL of 25cac9f, b8fd96a and 4694cc7: the clk_ts
  capture's reset delay, which changes only when the alive flag rises after
  a clk_ts reset, a time the specification leaves free; the tracker's
  fresh flag in the marker update of a release at the W edge, which cannot
  matter because a fresh source never has a release in flight (an argument
  by hand, with a simulation probe over every bench run, not a proof); and
  the flow table's clock-gate enable stuck at 1, which changes no output, so
  no test can catch it; the tool did not prove it within its time.
- The invariant assertions are judged only after a completed reset. Ten are
  back and none fires in the twelve runs; the committed bench starts from
  one random state (reset_both), and a wider sweep of random starts (324
  runs, none failing) was run once and is not part of the bench.
- A slot start that falls in the edge at which a hole watch restarts is not
  counted, so a loss can come up to one slot late, never early.
- The gate-level runs of the project's checks copy every non-clock input
  through a process in the netlist wrapper, because Verilator 5.046
  evaluates logic fed only by the bench's virtual-interface writes (the
  resets) once at time zero.
- The flow leaves `scan_en` free, with flow-only exceptions from it that
  sign-off does not read. OpenSTA passes no clock edge through a clock gate
  whose SE is held at 1, so the flow does not time shift mode; sign-off does.
- Setup repair runs with CRPR off in every stage, so it sees slacks that are
  never above the real ones and repairs more than it must (in a tree-stage
  probe 895 failing endpoints against 287 with CRPR, 1,304 Vt swaps, +7%
  leakage at SS).
- The placement regions work around the placer: with cells outside every
  region, global placement diverged once the first region had converged
  (GPL-0305), so every cell has a region and a strip of four sites between
  the regions stays outside all three (runs/place-14.rst). Routability-driven
  placement cannot act on the regions and is off. The placer also counts
  every partial blockage into every region's fixed area, so the channel
  blockages are taken off for global placement (runs/place-16.rst).
- Global routing still overflows by 112 after repair (route-15), in the
  west region at x 20 to 60 um, so detailed routing has not started on the
  3:2 floorplan. Without the channel blockages during global placement,
  171 cells (24.7 um2) went into the pin channels (place-18).
- The tree builds only the trees of 40 um tiles with more than 24 loads;
  the rest of the tree is the script's own. The tree builder left 5 gate
  copies' clock pins unconnected once (cts-20, 163 registers unclocked);
  the stage now puts such loads back and fails on any unclocked clock pin.
  The tree is routed without a non-default rule (flow/route.tcl says why),
  so the planned double spacing on M5 to M7 is not in the layout.
- The balancing leaves the registers above its target (the 95% point) as
  they are: 68.0 ps of skew at SS after cts-22. Launch registers in that
  tail cost setup, as ``rd_req`` does below.
- The W stage's write enable ends at the macros' enable pins, not at a
  flop (design review F1). The arbiter's ``rd_req`` reaches ``ce_in``
  through the release and write-enable logic and is the worst path of
  cts-21 (-126.6 ps) and route-14 (-111.9 ps): about 1,000 ps of logic and
  wire, with the macro clock 60 ps before the mean of its drivers and
  ``rd_req``'s clock after it; -91.2 ps on route-15. Registering the
  enables at the banks, as the review names, is the remaining fix.
- ``m_axis_tready`` selects the next beat of all 256 ``m_axis_tdata``
  registers; with those registers in the east region (ee843b1) the path has
  39.9 ps to spare at placement, against -95.9 ps on place-15.
- Detailed routing cannot be resumed: a second `detailed_route` on a routed
  database ran pin access, track assignment and its first iteration again
  from the start. The routing stage is split into global and detailed
  steps with a database each, and stops before detailed routing when the
  global route overflows.
- The ECO stage's repair stopped on RSZ-0074 in route-7 and route-9 and
  passed the database on unchanged; the cause is not known. The stage now
  routes globally in its own session before repair and, on RSZ-0074, keeps
  the named net as it is and repairs again; neither has run on a routed
  database yet.
- The first detailed-placement step of place-15 stopped in its size report
  with a Tcl error that the rerun did not repeat; the cause was not found.
- IR drop was worst at the north-east flow-table SRAM in the die's corner on
  route-9. The M8 and M9 straps now run every 36 um with the outermost M9
  pair over the east SRAMs (fa7e23f); the drop of that grid has not been
  measured.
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
