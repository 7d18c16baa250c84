# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

![Routed layout of run route-20](runs/route-20.png)

The picture is the routed layout of run route-20 (RTL of bbaa006, before
the mends of 67e2111) on the 3:2 outline (304.56 x 204.12 um), drawn under the M8 and M9 straps that run every 18 um: 16
cell-buffer macros in two rows on the south and north edges, the tracker
and the other control units in the west region, the egress, the flow table
and the output registers in the east region beside the two flow-table
SRAMs, and the schedule SRAM in the north-west corner. It is not a clean
layout: 2,818 routing markers are left, nearly all at the band's west
mouth (runs/route-20.rst).

## State

The design is **not signed off**. The RTL was changed after freeze at
67e2111 for three faults: a SCHEDULE access waited for its request to head
the response queue (so data cells overtook its response and a schedule
write behind unsent responses landed late), a loss skip's grant moved the
round-robin turn past sources whose heads waited for credit, and a slot
count sampled half-way through a multi-bit jump could start a slot. The
project's testbenches have a case for each that fails on the RTL before
the mend and passes on it (the `config` and `backpressure` runs, and the
hole timer's unit testbench, `make sim-unit`). Every layout named below
before place-25 is of the RTL before the mends and no longer describes the
design.

The closing run of the mended RTL is one `make signoff` in a clean checkout
with the lock beside it, at 4563278 and later commits that change no stage
input. Its stages so far:

| stage | run | setup WNS / TNS at SS (ps) | hold at FF (ps) | notes |
|---|---|---|---|---|
| placement | place-26 | -14.1 / -906 (ideal clocks) | -1.4 | 50,391 cells, 53.6%; HPWL 926,811 um (place-25 with the older rule: 1,003,971) |
| clock tree | cts-33 | -118.6 / -27,606 | +10.0 | `m_axis_tready` to the `m_axis_tdata` select over 380 um of detour (runs/cts-33.rst) |
| global route | route-23 | -67.0 / -5,835 | -19.9 (-20.8 at SS) | no overflow, 1,234,991 um of wire, M6 at 24.6% (route-22: 31.9%); the rounds read -161.4, -151.7 and -129.0 ps after their repairs; 2 h 56 min |
| detailed route | route-23 | -161.3 / -45,470 | -10.5 | 794 markers after eight iterations, 662 of them at the band's west mouth (x 80 to 100, y 100 to 120 um), where the strict rule fills the bins to 62% and 47% again; ECO stopped at its start |

cts-33 showed a fault of the floorplan rule for gates that feed both side
regions: a gate that joins `m_axis_tready` with the configuration queue's
head flags went west by count of its feeders, and the port's path crossed
the die twice. Since d2e79a6 such a gate stays on the side of an input
port that feeds it (10 gates change side). place-27, cts-34 and route-24
are that rule on the same RTL in a second clean checkout of d2e79a6:

| stage | run | setup WNS / TNS at SS (ps) | hold at FF (ps) | notes |
|---|---|---|---|---|
| placement | place-27 | 0.0 / 0 (ideal clocks) | -5.9 | 50,495 cells, 53.7%; HPWL 921,721 um |
| clock tree | cts-34 | -15.1 / -44.4 | +10.0 | five endpoints of the arbiter's `record_credit` path; skew 50.9 ps (cts-33: 72.0 ps) |
| global route | route-24 | 0.0 / 0 | +5.1 | no overflow, 1,217,502 um of wire; the rounds read -64.1, -74.7 and -30.7 ps after their repairs; 1 h 57 min (runs/route-24.rst) |

route-24 has not been routed in detail: one detailed route takes about
36 GB of the machine's 47, and route-23's was running. Since place-27 has
the same mouth bins as place-26, its detailed route can be expected to
meet route-23's mouth cluster; the band's input gates need a rule between
place-24's majority, which cleared the mouth and lengthened the wire by
12.5%, and place-26's strict one (runs/route-24.rst). The ECO, views and
sign-off of the mended RTL have not run. The next closing run starts from a commit that carries
d2e79a6.

On the RTL of 52733e8 (`signoff --only lock,design,bench,coverage,mutants`,
all passed): bench 16 of 16 items, coverage 98.1% of lines and 98.7% of
branches, mutants 28 of 30 and 18 of 20 with the four survivors listed
under Known weaknesses. A survivor of the first draw in the new schedule
pointer (`sched_valid` stuck at 1, SCHEDULE accesses served up to three
cycles late) got a case in the `config` run that checks one fixed
SCHEDULE latency with no hole open, and the draw then caught it.

The last complete sign-off is route-20's on a scratch build (RTL of
bbaa006, before the mends): SIGNOFF FAIL with 20 checks passed, open
routing, drc, lvs, slack (setup -102.7 ps), clocks (117.65 ps at TT) and
electrical (42 slew pins), most of them in the band's west mouth cluster.
Its own checks passed: no SLVT, hold buffers (3.82%), scan shift,
four-state, views, and the power ratio (13.8%, 99.5% gated).
signoff/pending lists each open item with its best figure.

RTL history: frozen at commit 25d4b00, changed at 17b7658 for the idle
power, at b8fd96a (tracker entries reset from the registered
`gate_reset_q`), at 4694cc7 (buffer write enable without the release at
the W edge, design review F1), at bbaa006 (the arbiter's winner select per
group of eight, proved equal to the earlier arbiter by
tests/cases/arbiter_equiv.sh) and at 67e2111 (the three mends above).

Floorplan: the 3:2 rectangle of the requirements, die 304.56 x 204.12 um
(62,166 um2), core 300.24 x 199.80 um, 52.0% at floorplan, buffer rows east
of the middle, three placement regions during global placement (west:
ingress, tracker, arbiter, hole timer, configuration; east: egress, flow
table and the output registers; the band between). Clock tree: the
specification's planned tree (trunk from the pin in 30 um tiles, gates
of up to 16 registers sized by load and enable slack, larger gates with
trees of their own, gate copies, no dummy loads, balancing
delay cells, macro clocks 60 ps early).

CI (`bash .ci/run` in a fresh clone with an empty HOME) passed at commit
9e7b9ce in about 12 minutes, beside a detailed route; it places without
timing-driven net weights. The commits after it change documents, run
records and signoff/pending only.

## Targets and results

Figures marked route-9 come from that run's whole sign-off on the square
core (commit 78d488b, `signoff run signoff/rob.toml --record`,
runs/signoff.csv) and the project's own checks on its final layout, with
extracted parasitics. place-19, cts-24 and route-16 are the 3:2 floorplan
at commit c1d5959 (RTL of 4694cc7); route-16 is the last routed layout and
was signed off on its scratch build, not recorded. place-21 and cts-27 are
the flow of e30ba0c (RTL of 4694cc7) on estimated parasitics; route-17 is
its global step on place-20's tree. route-20 is the global and detailed
route of a3caee5 on cts-28 (RTL of bbaa006), timed on the routing stage's
own extraction; its sign-off on the scratch build (SIGNOFF FAIL) gives the
rows marked so. Setup is at SS 0.63 V 100 C and hold
at FF, with the SRAMs on typical-only views derated by 10%, so every slack
that touches them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| outline | about 3:2, wider than tall; die 61,000 to 63,500 um2 | 304.56 x 204.12 um (core aspect 1.503), 62,166 um2 | place-19 |
| clk_core setup at SS | 1.176 ns, WNS >= 0 | -102.7 ps in sign-off after the ECO's threshold swaps (477 of 20,948 endpoints; -122.7 ps before them), -31.5 ps at the global route; the closing run's global route -0.2 ps (TNS -0.2 ps, hold -0.2 ps at FF), not yet routed in detail | route-20 (sign-off on the scratch build), route-22 |
| hold at FF | >= 0 | met in both modes at every corner (+4.4 ps at FF on the routing stage's extraction) | route-20 (sign-off on the scratch build) |
| global-route overflow | none before detailed routing | 0 in every route of the global step | route-16, route-17, route-20, route-22 |
| detailed routing | no violation | 2,818 markers after nine iterations, 2,814 at the band's west mouth; in sign-off 300 judged DRC markers in 10 rules and 72 shorts, all there | route-20 (sign-off on the scratch build) |
| clock slew | <= 60 ps at TT | 117.65 ps, 325 of 8,930 clock pins over, with cts-28's tree (route-16: 253.8 ps, 402); 5 of 14,635 clock-network pins over on the global route of cts-30's smaller leaves | route-20 (sign-off on the scratch build), cts-30 |
| clk_core skew | port registers within 58.8 ps of the mean | passes (route-9: 92.6 ps); 53.0 ps between all registers at SS after the tree | route-16 (sign-off on the scratch build), cts-24 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 99.5% (8,887 of 8,930) in the routed netlist | route-20 (power_ratio) |
| placed cells | about 50,000 | 50,487 without taps | place-21 |
| starting utilization | 52% | 52.0% at floorplan, 53.7% placed | place-21 |
| SLVT cells | none | none in the netlist (150 cell types) or the GDS (174 cells) | route-20 (no_slvt) |
| idle / full-load power | <= 15% | 13.8% (idle 1.996 mW, full load 14.466 mW, standard cells; route-16: 15.1%) | route-20 (power_ratio) |
| hold buffers | < 10% of cell area | 3.82% (5,553 buffers, most of them on scan inputs) routed | route-20 (hold_buffer_share) |
| static IR drop | <= 2.5% per rail | 1.72% on VDD, 1.81% on VSS with the 18 um grid (route-16: 2.65% and 2.80%) | route-20 (sign-off on the scratch build) |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff --only mutants on 52733e8 (bbaa006: the same) |
| coverage | 90% lines and branches | 98.1% lines, 98.7% branches | signoff --only coverage on 52733e8 (bbaa006: 98.1%, 98.4%) |

`NUM_SOURCES` is 64, the planned figure. place-21 has 50,487 placed cells
without taps, within 1% of the planned 50,000 (place-19: 50,307); place-13 had 55,919, of which
12,223 were buffers that timing-driven placement kept from its trial
repairs (runs/place-14.rst). route-9's final netlist had 62,382 cells.

Known weaknesses:

- Mutants left alive. The same four survive on 52733e8 as on bbaa006.
  With the arbiter change the draw of control
  mutants holds a fourth survivor: the hole timer's test that both seen
  bits were not yet set, stuck at false in the arming condition. By hand
  (not a proof) it changes nothing: both seen bits are set only at the slot
  start that arms the hole, and from then on the hole is armed until it
  expires and is lost, which the same condition excludes.
  Three survive on the RTL of 25cac9f, b8fd96a and 4694cc7: the clk_ts
  capture's reset delay, which changes only when the alive flag rises after
  a clk_ts reset, a time the specification leaves free; the tracker's
  fresh flag in the marker update of a release at the W edge, which cannot
  matter because a fresh source never has a release in flight (an argument
  by hand, with a simulation probe over every bench run, not a proof); and
  the flow table's clock-gate enable stuck at 1, which changes no output, so
  no test can catch it; the tool did not prove it within its time.
- The bench builds at `NUM_SOURCES` 64 only. Built at 48 on a scratch
  copy, every run fails at its first `ID` read, which the reference model
  checks against its default of 64 sources; no make option builds the bench
  at another size.
- The cases of the three mends have limits. The hole timer's unit
  testbench reaches into the design by instance name (`u_count_sync.meta`,
  the schedule SRAM's ports) and covers one skewed jump (bit 3 late), not
  its meeting with the alive flag or a clk_ts reset. The round-robin check
  lets six cells that may already be granted pass a present head, and its
  figures cover the whole `backpressure` run. The order of responses and
  data cells on a running output is checked by the reference model's rule
  only, and the SCHEDULE latency case checks the quiet block (no hole
  open), not a schedule access that meets a slot read.
- The loss latency in the interface (12 core cycles after the deciding
  clk_ts edge) was measured in simulation, which never tears a synchronized
  sample or resolves a synchronizer late. The one more cycle for a late
  resolution rests on reading the RTL.
- The invariant assertions are judged only after a completed reset. Ten are
  back and none fires in the twelve runs; the committed bench starts from
  one random state (reset_both), and a wider sweep of random starts (324
  runs, none failing) was run once and is not part of the bench.
- The tracker's `kill_q` (a pending release overlapped by a `TRACKER`
  write of its source in W) may be unreachable, since the arbiter grants
  no source whose write is in W; whether a slipped read can meet such a
  write was not analysed, and no test is known to set it.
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
- Every full global route after a repair moves the nets that the repair
  touched: on route-20 each round's route took setup back by 45 to 100 ps
  after its setup repair, and an incremental route of only the changed
  nets did the same in a probe (-18.9 to -164.8 ps). The figure at the end
  of the global step was therefore partly the last route's draw
  (runs/route-20.rst). Since 14f1647 the stage ends with one route that
  takes the worst tenth of the nets resistance-aware; the rounds before it
  still read 85 to 95 ps worse after each route (route-22).
- Before those rounds the stage's last global route was not repaired
  again: on route-17 it left `hole_lost[47]` (an SDFHx1) driving
  22.6 fF at 360 ps of slew, the worst path (-231.7 ps). Repairing inside
  an incremental global route stopped with GRT-0183 (heap underflow) in a
  probe on route-17's database. Without the channel blockages during
  global placement, 171 cells (24.7 um2) went into the pin channels
  (place-18).
- The tree builder builds only the trees of 30 um tiles with more than 12
  loads; the rest of the tree is the script's own. The global router routes
  every clock net that drives registers as a signal net, mostly on M2 and
  M3, so the leaves are kept that small (7cebda8). On a plain global route
  of cts-32 no register or gate clock pin is over 60 ps at TT (worst 50.0
  ps), while three delay cells and one trunk buffer read up to 125.8 ps at
  their inputs (runs/route-22.rst). No detailed route with that tree has
  finished yet. The tree builder left 5 gate
  copies' clock pins unconnected once (cts-20, 163 registers unclocked);
  the stage now puts such loads back and fails on any unclocked clock pin.
  The tree is routed without a non-default rule (flow/route.tcl says why),
  so the planned double spacing on M5 to M7 is not in the layout.
- The balancing leaves the registers above its target (the 95% point) as
  they are: 68.0 ps of skew at SS after cts-22. Launch registers in that
  tail cost setup, as ``rd_req`` does below.
- The arbiter's grant into `rd_slot`, `rd_source` and `rd_req` is the
  worst path once the configuration queue's enables are local: from
  `hole_lost[47]` on route-17's global route (-231.7 ps), from
  `record_credit` at the tree stage of place-21 (cts-27, -75.6 ps; every
  clock gate enable there has slack, the least +15.8 ps).
- ``m_axis_tready`` selects the next beat of all 256 ``m_axis_tdata``
  registers; with those registers in the east region (ee843b1) the path has
  39.9 ps to spare at placement, against -95.9 ps on place-15.
- Detailed routing cannot be resumed: a second `detailed_route` on a routed
  database ran pin access, track assignment and its first iteration again
  from the start. The routing stage is split into global and detailed
  steps with a database each, and stops before detailed routing when the
  global route overflows.
- The ECO stage swaps thresholds and sizes cells but adds no buffer, so
  slew misses and buffer trees stay as the routing stage leaves them. When
  its incremental global route ends it takes the wires off every net of a
  cell whose master changed, threshold swaps included, and its detailed
  route checks the whole die in the first three iterations (50, 46 and 16
  minutes at four threads on eco-1).
- The first detailed-placement step of place-15 stopped in its size report
  with a Tcl error that the rerun did not repeat; the cause was not found.
- The hand-off timing models (a max and a min model per corner) agree
  with flat timing within 0.9 ps on every port group, setup and hold, on
  route-20's scratch build (`make check-views`; runs/views-1.rst for the
  causes of route-16's gap). The
  models' arcs include the ``BUFx4_ASAP7_75t_R`` that the port budgets
  assume on every input, so a top that times its own driver into them
  counts about 8 ps at ``clk_core`` (1 to 3 ps at a data pin) twice.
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
