# Chagres-ROB

Chagres-ROB is the receive reorder engine of one 200G port of a SmartNIC on an
optical circuit-switched fabric of 64 nodes. Senders spray 64-byte cells over the
direct circuit and over two-hop relay paths, so the cells of one source arrive out
of order. The block `rob` puts them back into per-source sequence order, drops
duplicates and cells beyond its 16-cell window, declares holes lost from the
fabric's slot schedule, and emits a completion record when a flow's last cell
leaves. It is one flat block on ASAP7 (RVT and LVT cells, no SLVT) at 850 MHz with
19 fakeram macros.

![Routed layout of run route-7](runs/route-7.png)

The picture is the routed design of run route-7: 16 cell-buffer macros in
two rows on the bottom and top edges with a pin channel between each facing
pair, the schedule SRAM in the north-west corner and the two flow-table
SRAMs on the east edge.

## State

The design is **not signed off**. RTL is frozen at commit 25d4b00: later
changes to it need a cause from a report, a review or a failing test.

Run route-7 (commit c6831b7, with the ECO stage of ca961bf) is the first to
reach GDS and a whole `signoff run signoff/rob.toml --record`. Its routed
database still has 1,810 detailed-routing violations, from a global route
that overflows in a stripe at x 70 to 130 um, and its extracted timing
misses setup at SS by 365.4 ps and hold at FF by 70.4 ps
(runs/route-7.rst). Sign-off passed 9 checks (size, design, bench,
coverage, mutants, sdc, constrained, exceptions, goals), and every other
item is in `signoff/pending` with route-7's figure. The project's own
checks ran on it as well (see the table).

That run also showed two faults of the project, both fixed since and not
yet through a full run: synthesis wrote bit-blasted ports, so the tool's
gate-level simulation, power and IR-drop checks could not read the
netlists (commit 260f9a3), and the slot-counter crossing entry named a
clk_ts-timed input as asynchronous (commit ea360f2; crossings then passes
on route-7's netlist). The routing stage now routes every net globally
after its repair, since the ECO round on route-7 stopped on a net whose
global route reached one of its ten pins, which we take to be stale guides
left by the incremental route (commit 7edd2dd, not traced; its global route ran on cts-14, the ECO
round has not).

Most of the stripe's traffic is the tracker's wiring: 2,277 of the 4,158 nets that cross the
band at x = 90 um belong to the tracker's 64 entries, which the placer
spread over the first 160 um of the band (runs/place-11.rst). Fences for
the tracker only moved the congestion to their edge. Routability-driven
global placement, which the flow uses from commit 1c012d1 on, cut that
crossing count by 29% and the global route on the global placement from
3,550 to 2 overflow; after repair and the clock tree its global route
overflowed by 4,719 (route-8, against 8,822 in route-7), and route-8 was
stopped in its repair, which an incremental global route started ahead of
it held for over 40 minutes. The routing stage of commit 7edd2dd, run on
cts-14 up to detailed routing, left 3,780 overflow after repair (route-7:
5,691).

Closed: the full-size RTL at `NUM_SOURCES = 64` passes the bench, the
coverage and the mutant checks; both Murphi models pass `make model`. On
route-7's final layout the project's own checks found no SLVT cell in the
netlist or GDS (no_slvt), hold buffers at 0.78% of the cell area
(hold_buffer_share), all 16 scan chains flushed (scan_shift) and no control
output unknown after reset on the RTL and the netlist (four_state); the
idle power ratio failed (19.3%). Their self-tests were still running when
these figures were taken: no_slvt, hold_buffer_share and clock_slew failed
on their bad inputs as they must, and the rest had not finished. The
clock_slew check has nothing to judge, since the SDC sets no clock-path
transition limit; sign-off's clock check holds clock pins to 60 ps at TT.
CI (`bash .ci/run` in a fresh clone, with an empty HOME) passed at commit
ea360f2 in 27 minutes (1,606 s), over its 20-minute aim: routability-driven
placement took its global placement from 779 s (CI at 50898f9) to 1,150 s, and the machine was running route-7's
checks at the same time. The commits after ea360f2 change records and
documents only.

Open: routing, timing, clock slew, the layout checks and the idle power
ratio, as listed in `signoff/pending`, and the floorplan's aspect (square, against the 3:2 of
the requirements).

## Targets and results

RTL of commit 25d4b00. Figures marked route-7 come from that run's whole
sign-off (`signoff run signoff/rob.toml --record`, runs/signoff.csv) and the
project's own checks on its final layout, with extracted parasitics; the
others from the runs named in the last column (runs/runs.rst gives each
run's commit). Setup is at SS 0.63 V 100 C and hold at FF, with the SRAMs on
typical-only views derated by 10%, so every slack that touches them is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS | 1.176 ns, WNS >= 0 | -365.4 ps, 2,796 endpoints (0.0 ps after the tree on estimated parasitics) | route-7 (c6831b7), cts-13 |
| hold at FF | >= 0 | -70.4 ps, 195 endpoints (+9.9 ps after the tree) | route-7, cts-13 |
| detailed routing | no violation | 1,810 violations, 132 shorts in the layout check | route-7 |
| clock slew | <= 60 ps at TT | 227.8 ps, 379 clock pins over | route-7 |
| sustained rate in / out | <= 2.0 cycles per cell | 2.000 / 2.000 | bench run workload |
| head latency, uncontended | <= 12 cycles | 6 cycles | bench run latency |
| flops behind clock gates | >= 90% | 92.8% (8,298 of 8,938) | route-7 (power_ratio) |
| placed cells | about 50,000 | 53,392 without taps (55,211 with routability-driven placement) | place-10 (b5d9bbc), place-12 |
| starting utilization | 52% | 51.9% at floorplan, 54.0% placed | place-10 |
| SLVT cells | none | none in the netlist (157 cell types) or the GDS (180 cells) | route-7 (no_slvt) |
| idle / full-load power | <= 15% | 19.3% (idle 3.533 mW, full load 18.272 mW, standard cells) | route-7 (power_ratio) |
| hold buffers | < 10% of cell area | 0.78% (981 cells, 70.4 of 9,072.3 um2) | route-7 (hold_buffer_share) |
| static IR drop | <= 2.5% per rail | not measured: the netlist's bit-blasted ports stopped the check | route-7 |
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
  nets on M5 values. After routing, the worst path's launch clock came 166
  ps after its capture clock with 234 ps of slew at the flop (route-7), so
  the tree stage's met setup (cts-13) does not carry over.
- Clock gates sit 100 to 180 ps ahead of their registers in the tree, which
  the gating checks of their enables lose; the worst paths after the tree
  are such checks from input ports and pipeline flops.
- Global routing is capped at three extra iterations and detailed routing at
  eight (nine passes), for time. Setup is not repaired after global routing.
  The ECO stage repairs setup and hold once on the extracted parasitics; on
  route-7 it stopped on RSZ-0074 and passed the routed database on unchanged.
- The tracker's 64 entries are spread over the band between the macro rows,
  and their nets are most of the horizontal traffic at x 70 to 130 um
  (runs/place-11.rst), where route-7's global route overflowed and its
  detailed route left 595 M6 shorts over the macro rows next to the band.
  Routability-driven placement halves that global-route overflow (route-8);
  whether detailed routing then closes is not known.
- A full run takes about four hours (route-7's routing stage alone 2 h 54
  min, 2 h 20 min of it detailed routing, 36.6 GB at its peak), and the
  routing stage saves no database inside detailed routing.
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
