# frn: force accumulation and reduction node

`frn` is the force accumulation and reduction node of one chip of an N-body
accelerator, in IHP SG13G2 at 115 MHz. Force lanes deliver FP32
accelerations and potentials for the current target particle; the block
aligns them into 64-bit fixed point with the particle's block exponent, sums
them in four accumulators, and merges the local partial with those of up to
three child chips, one 32-bit half per cycle, before sending the sum up a
credit link. A second ring holds the block exponents in two SRAM banks,
proposes the next step's exponent at the root, and posts particles whose
sums overflowed on a retry port. Sixteen such chips form a tree on a board,
and fixed-point sums make the result exact and independent of arrival order.

The block comes in two revisions and two derivative levels. `step1` is the
base design. `step2`, the second stepping, adds two functional ECOs to the
routed `step1` database: ECO A declares overflow when the top three bits of
a sum disagree (two bits of headroom), and ECO B takes a failed child chip
out of the sum through a child mask in `CTRL[7:5]`. Both run four force
lanes (460 M/s). `frn6` is the block at the specification's six lanes
(690 M/s): the second stepping's function with `NUM_LANES` = 6, laid out
from RTL on an outline of its own, with spare cells, a metal-programmable
version field and decap fill for tapeout. `frn6_eco` is a late change to
`frn6` in metal alone (ECO C): `CMD.CLEAR_COUNTS` clears the four counters
and keeps the sticky status bits, and `INFO` reads version 3.

![layout of the routed frn6, SRAM column on the east, exponent banks turned above it, keep-out at the north-east corner](runs/route_frn6_06_small.png)

**Status.** Release 2.2 is commit 9775ac5; releases 2.1, 2.0, 1.2, 1.1
and 1.0 were commits 292d555, a632f8e, 31cc954, 8cfa613 and 910e757.
Release 3.0 is not made yet. Since release 2.2, `frn6` has gained spare
cells, eight tie pairs for the version field and decap fill (run
route_frn6_06, commit 35e06f0), and `frn6_eco` cuts ECO C from that routed
database by a planned patch of 25 pin reconnections (run eco_frn6_01, commit
3b779e8). In the working build those two layouts each gave `SIGNOFF PASS`
(`frn6` 30 checks, `frn6_eco` 31 with its frozen check), run side by side
with `--record`, and every own script (scan shift through the eight chains of 1,105, four-state reset, current density, clock slew, floorplan and keep-out, metal density, and for `frn6_eco` its clock wires against `frn6`'s) and the hand-off views' check passed on both layouts. `make signoff RECORD=1`
in a clean clone of commit f464a95 with an empty build folder rebuilt
`step1` (route_04's `final.def`, ea2bf288...), `step2` (eco_05's,
f9804d8d...), `frn6` (397f9b2b..., byte for byte the layout signed off
above) and `frn6_eco` (a13e926f..., likewise). Its runs of `frn` (30
checks), `frn_eco` (31) and `frn6` (30) gave `SIGNOFF PASS`, with figures
equal to the rows of `runs/signoff.csv`, but the run of `frn6_eco`, the
own scripts and the views' check of that clone had not ended when these
documents were written, and `make signoff-release` has not been run, so
release 3.0 is not made. The `step1`
and `step2` columns name runs route_04 and eco_05 of release 1.2, which
releases 2.0 to 2.2 rebuilt byte for byte; the `frn6` and `frn6_eco`
columns come from the sign-off runs above. The open list (`tb/pending`)
holds one row, the clock arrival target of `step2`, which three attempts
have not met, so **the design is not signed off** against that target.

## Targets and results

| target | specification | `step1` (route_04) | `step2` (eco_05) | `frn6` (route_frn6_06) | `frn6_eco` (eco_frn6_01) |
|---|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow 1.08 V 125 C | setup +1.396 ns, TNS 0 | setup +1.018 ns, TNS 0 | setup +1.346 ns, TNS 0 (typical +2.845, fast +3.309) | +1.346 ns, TNS 0 (typical +2.845, fast +3.309) |
| hold | 50 ps uncertainty, all corners, both modes | +0.107 ns worst (fast) | +0.108 ns worst (fast) | +0.088 ns worst (fast; slow +0.315, typical +0.173), both modes | +0.088 ns (fast; slow +0.315, typical +0.173) |
| APB clock | 50 MHz, asynchronous | met; crossings bounded at 8.695 ns both ways | met | met | met |
| scan shift | 25 MHz, 8 chains | setup +18.1 ns; 7 chains of 904 and 1 of 903, all shifted | chain 5 holds 906, all shifted | setup +17.81 ns; 8 chains of 1,105 (45 spare flip-flops among them), 1 lockup latch, all shifted | +17.81 ns; chains unchanged, all shifted |
| throughput | six interactions per cycle, 690 M/s, at six lanes; four to six lanes accepted | 460 M/s at four lanes (lane rate 1.0): four lanes come nearest the 32,000-cell plan (synth_01) | 460 M/s | 690.05 M/s at six lanes (lane rate 1.0) | 690.05 M/s |
| reduction | one particle every 8 cycles | 8.0 cycles per particle | 8.0 | 8.0 | 8.0 |
| merge latency | at most 11 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| size | about 32,000 cells; at most 64,000 (`frn6`: about 40,000, at most 80,000) | 32,277 synthesized (30,765 logic cells), 41,428 placed | 32,325 synthesized, 42,240 placed | 41,358 synthesized (39,355 logic cells, 8,795 flip-flops, 161 clock gates, 18 ties), 51,811 placed with 905 spare cells; cell area 967,868 um2 (spares 10,739), 49.0% of the core | 41,380 synthesized from its RTL; the layout keeps `frn6`'s 51,811 cells |
| outline | aspect 1.4, 46% start; die area fixed at freeze | die 1480.80 x 2063.88 um, 3,056,194 um2; core 1440.48 x 2018.52 um, 46.0% | same outline | die 1571.04 x 2188.62 um, 3,438,410 um2; core 1530.72 x 2143.26 um, 46.0% | same outline |
| keep-out | about 6% at the north-east corner, nothing below TopMetal1 | 362.88 x 506.52 um, 6.01%; no row within 1.92 um | unchanged | 384.96 x 536.76 um, 6.01% | unchanged |
| west pins | on the west edge | 580 on Metal3, 3.36 um apart | unchanged | 842 on Metal3 and Metal5 in turn along the edge, at least 5.04 um apart on each layer | unchanged |
| port-register skew | sign-off's 0.5 ns (`clk`), 0.6 ns (`apb_pclk`), 1.2 ns (shift) | 0.138 ns worst (func and shift, slow) | 0.140 ns worst | 0.090 ns (`clk`), 0.011 ns (`apb_pclk`), 0.090 ns in shift | 0.090 ns (`clk`), 0.012 ns (`apb_pclk`) |
| clock tree | IHP fanout limit 8 | a buffer at each clock pin, then 1,743 buffers on 1,355 leaves of at most 6 sinks; latency 1.83 ns, skew 0.25 ns | tree and its wires unchanged, 2 sinks added on branches of 7.8 and 12.0 um | built as `step1`'s from named inverters and buffers on leaves of at most 6 sinks, 45 spare flip-flops on ungated leaves; latency 1.366 ns (slow), 0.880 (typical), 0.608 (fast); skew 0.171 ns; clock-pin slew at typical 54.4 ps of 150; own clock script: registers' insertion delay 1.378 to 1.590 ns (slow), skew 0.212 ns (slow), 0.135 (typical), 0.104 (fast) | unchanged (frozen check); latency and skew as `frn6` |
| electrical | Liberty's slew, capacitance and fanout limits | worst capacitance 276.5 of 300 fF | no cell pin within 27.6 fF of its capacitance limit (worst pin an SRAM output, 36.4 of 64 fF); nets that the ECOs created, rerouted or coupled anew at most 81.5% of capacitance and 83.2% of slew limits | worst capacitance 70.5% of its limit (an SRAM output, 45.1 of 64 fF), worst slew 58% (an SRAM address, 0.347 of 0.595 ns), fanout at most 8 | the same; nets that ECO C changed at most 33.2% of capacitance and 25.2% of slew limits, at most 8 loads |
| static IR drop | 3% per rail | 0.047% (0.56 mV), feed points at 150 um | 0.046% (0.56 mV) | 0.072% VDD (0.86 mV), 0.039% VSS | 0.072% VDD, 0.039% VSS |
| current density | within the technology LEF | worst 0.256 of a limit (Metal1 rail) | worst 0.258 of a limit | worst 0.227 of a limit (Metal1 rail) | worst 0.227 of a limit (Metal1 rail) |
| metal density | no window over a maximum | Activ 35.3%, metals at most 31.5% (limits 65%, 75%) | Activ 35.5%, metals at most 31.7% | Activ 40.5% in the densest window with the decap fill, Metal1 41.5%, other metals at most 27.8% (limits 65%, 75%) | as `frn6` (Activ 40.5%, Metal1 41.5%, other metals at most 27.8%) |
| power | (not a target) | 34.2 mW at typical on the workload, 7.2 mW by sign-off's clock figure | 34.3 mW | 39.74 mW at typical on the workload, 7.70 mW clock; decap fill 3.79 nF on each rail | 39.74 mW |
| hold cells |  | 1,786 |  | 819 (run record route_frn6_06; route_frn6_05: 745) | unchanged |
| wire length |  | 2.63 m | 2.75 m | 2.98 m | 2.98 m (+661 um; changed nets +668 um, Metal4 -762 um) |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules, decap fill included), LVS clean | 0 markers, LVS clean |
| ECO budget | at most 400 existing instances moved or resized per ECO |  | ECO A 0, ECO B 0 |  | 0 cells added, removed, moved or resized; 4 spare gates used, 16 nets rerouted; Via4 to TopMetal1 unchanged |
| clock wires | the clock tree kept as built | | 1,913 of 1,915 clock nets as in `step1`, 2 leaves with a branch added; at the leaves at most 1.7 ps beyond the new load, elsewhere at most -9.0 ps (0.47%, slow); the target stands in `tb/pending` | | 2,551 of 2,551 clock nets as in `frn6` (frozen check and own check); arrivals at most +3.9 ps (0.27%, slow) below unchanged nets, at a control word register beside the new wires |
| hand-off views | the plan's bound of 10 ps on an optimistic model figure | at most +2.2 ps (slow), +1.9 (typical), +1.4 (fast) | +2.2, +1.9, +1.4 ps | at most +1.9 ps (slow), +1.3 (typical), +1.0 (fast) | at most +1.9 ps (slow), +1.3 (typical), +1.0 (fast) |
| coverage | 90% lines and branches | 99.75% lines, 98.63% branches | 99.75%, 98.63% | 99.75%, 98.64% | 99.75%, 98.64% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; both survivors proved invisible at the ports | 30 of 30, 19 of 20; the survivor proved invisible too | 30 of 30, 19 of 20; the survivor is `step2`'s | 30 of 30, 19 of 20 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table, with the second stepping's review (ER1 to ER10); the protocol
models, with ECO B's drain as built; the RTL and testbench of `step1`, frozen; the second stepping's
patches in `eco/` (RTL, reference model, testbench) and its ECO stages on the
routed `step1` database, proved equivalent to the patched RTL; constraints
for both modes; the flow from synthesis to GDS; the whole sign-off of `step1`,
`step2` and release 2.2's `frn6` from a clean checkout (`make signoff`), and their release
runs; the project's own scripts on every layout (scan shift, four-state
reset, current density, clock slew, floorplan and keep-out targets, metal
density, and for `step2` its clock wires against `step1`'s), each seen to
fail on a planted fault and registered with the
sign-off run; proofs that the two surviving mutants cannot be seen at the
ports; hand-off views for each revision, built by make, and their check
against the layout, which passes at every corner and is seen to fail on
four damaged views. For `frn6`: its sources made by make from the
second stepping's patches and two of its own (the `NUM_LANES` default,
and the version tie pairs); the locked bench at six lanes in every check that sign-off makes,
gate level included; the mutant proofs on its sources; its outline, west
pins on two layers, SRAM column and exponent banks turned so that their
pin edges face their readers; its flow settings (the LEF's cut resistances, hold margins
of 0.02 ns, from the measured gap to sign-off, and 0.1 ns at the SRAM
inputs, routed hold repair on the fast corner's extraction, a clock tree of
named inverters and buffers, delay cells as the lane inputs' port buffers); CI beside the base's; its own scripts registered with
its sign-off as planted faults, with a new fault for metal density;
hand-off views. For tapeout, `frn6` carries 43 islands of spare cells, a
version field of eight tie pairs that metal can change (`frn6/version.patch`) and
decap fill, whose DRC run is recorded (fill_frn6_01); it signs off with
them (route_frn6_06). Its outline of 1571.04 x 2188.62 um is a goal of the
locked limits. `frn6_eco`: ECO C's interface rows, integration note,
reference model and bench patch (written ahead of the RTL patch and seen to
fail on `frn6`'s RTL), RTL patch, the planned patch of pin reconnections,
the metal-only stage that routes the changed nets alone with every other
wire held, the proof of the final netlist against `frn6`'s RTL with ECO
C's patches, its sign-off with a frozen check of the base layers, pins,
clock tree and the layers from Via4 up, its own scripts with their planted
faults (the clock wires against `frn6`'s among them), and CI of its
function checks. `tb/pending` holds the clock arrival target of `step2`,
below.

Open, and weaknesses found on the way:

- Release 3.0: `make signoff RECORD=1` over all four levels in a clean
  clone of f464a95 rebuilt the four layouts byte for byte as above and
  passed `frn`, `frn_eco` and `frn6`, but had not finished `frn6_eco`'s
  run, the own scripts and the views when this was written, and `make
  signoff-release` has not been run. The `frn6` and `frn6_eco` figures
  come from the working build's runs on the same layouts.
- ECO C's masks: the plan held every wire and via from Via3 up. Four nets
  that the patch changes had 762 um of Metal4 in `frn6` (the control
  word's bits 1 and 2, the old clear net and one of its buffers' nets), and
  the router reroutes the whole of a net whose pins change, so those runs
  moved to Metal2 and Metal3 and the Metal4 and Via3 masks lose 5 segments
  and 9 cuts (gaining none). The frozen check holds Via4 and above, which
  the stage kept exactly (run record eco_frn6_01). A stage that keeps the
  upper part of a changed net's wire and reroutes only the rest is the
  next step.
- Spare cells: 905 cells are 1.75% of `frn6`'s cells (1.11% of the cell
  area), against the plan's "about 1%", because 43 islands were needed to
  bring every cell and port within 200 um at global placement; on the
  final layout the farthest cells, buffers of the tree and of repair in
  the sparse area east of bank 0, lie 243 to 254 um from the nearest
  island of each kind. The spare flip-flops' data input is held by their
  own output, since a tie there leaves an unconstrained endpoint that
  stops the flow, and repair upsized one `apb_pclk` spare to
  `sg13g2_sdfrbpq_2`.
- `frn6` with spares (route_frn6_06) ends 31 ps short of route_frn6_05's
  setup (+1.346 against +1.377 ns, on the same bank read, set by the
  clock skew at the bank's capture registers), and VDD's worst drop rose
  from 0.057% to 0.072%, at a lane input's port buffer on the west edge;
  the cause of that rise was not analysed. On that layout the flow reads
  hold at inputs from ports up to 21.6 ps better than sign-off (`make
  frn6-hold-gap`), more than the 0.02 ns margin that those endpoints keep,
  though sign-off's worst hold is +0.088 ns inside the block; why the gap
  grew there from 6.2 ps was not analysed.
- Clock arrivals of `step2` (the row of `tb/pending`): no existing
  clock wire of `step2` differs from `step1`'s, and the two leaves that took
  ECO B's flip-flops only gained their branches, but arrivals at existing
  sinks still move by more than the new loads explain. At sign-off's slow
  corner (run eco_05) the pins of the two leaves move by +4.3 to +4.5 ps where their new loads explain +4.7 ps, and by +12.5 ps where they explain +10.8 ps (1.7 ps beyond); pins below clock nets that took no load move by up to -9.0 ps (0.47% of the arrival, `u_merge.sum_flit[2]`), with a median of 1.3 ps and 99% of all pins within 6.5 ps (eco_03: +22.4 ps, median 9.7 ps). An extraction with every coupling kept
  (run record eco_04) shows why: ECO wires on the second to fifth track
  beside clock wires, not crossings, made most of eco_03's shift, and with
  halos of five tracks beside trunks and two beside leaves, for both
  routers, the trunks gained at most 1.43 fF each; what is left is mostly
  coupling that ECO B takes away with the wires of the logic it replaces
  (8.3 fF on `clknet_2_2_0_clk` in eco_04), which no routing of the new
  wires gives back, and crossings. The three attempts: the track beside
  each clock wire blocked (eco_03, worst +26.7 ps), halos of five tracks
  for the detailed router alone (a trial: detours, setup +0.849 ns), and
  the halos of eco_04 and eco_05. The check allows 2% of the arrival and
  passes.
- Setup of `step2`: `step2` ends with setup +1.018 ns, 0.378 ns short of `step1`'s +1.396 ns (eco_03: +1.164 ns; the unreleased eco_04, +1.309 ns), on ECO B's path from `u_regs.ctrl[3]` to `u_fifo_child1.g_link.issued[8]`, whose nets run long (one repair inverter drives 0.33 pF). eco_04 and eco_05 differ only by the margin repair of the coupled nets, and their ECO B paths differ by 0.29 ns, so that slack moves by that much with the routing and repair around it. The stage's own timing reads +0.968 ns, 0.050 ns below sign-off. ECO B's worst new cell ends 597 um from
  its aim (mean 16.8 um), pushed aside by the legalization after the first
  repair, on estimated wires, where legalizing alone left 259 um (eco_04's
  build gave 367 um). Short moves of existing cells for room are written
  but off: in a trial they brought 8 far cells nearer for 19 moves and cost
  0.04 ns of setup. The stages aim the new cells' repair at `step1`'s slack
  but hand existing cells to the repair only when slack is negative; using
  the budget of 400 there too is the next step. The ECO stages now read the
  cuts' resistance as sign-off does (20 ohms a Via1 to Via4 cut, where the
  database held 2), which was the cause of eco_03's stage timing reading
  0.221 ns better than sign-off; `step1`'s flow, frozen, still extracts
  with 2 ohms (0.023 ns optimistic there), and the next base should set the
  LEF's values too.
- `step1` keeps the net of `u_expo.g_capture[0].word[22]` at 276.5 of
  300 fF, where a flip-flop in `u_expo` drives 1,500 to 1,700 um round the
  exponent banks. On `frn6` (route_frn6_06) no pin stands above 70.5% of its
  capacitance limit or 58% of its slew limit at sign-off. The
  ECO stages hold every net that they create or reroute, and every other
  net whose extracted capacitance they move by more than 1.5 fF, to 85% of
  its capacitance and 90% of its slew limit (eco_05: 2,332 and 589 nets in
  ECO B, worst 81.5% and 83.2%). At sign-off no cell pin of `step2` lies within 27.6 fF of its capacitance limit; `word[22]`, which ECO B's wires took to 100.7% on the stage's extraction, got a buffer and now drives 38.8 fF. In eco_03, where only the rerouted nets were held, sign-off read 293.3 of 300 fF on `word[20]`.
- The ECO stages' log line "N nets routed again" after a margin repair
  counts only changed nets that still have a wire, but the repair takes the
  wires off the nets that it changes, so it read 0 in eco_04 and eco_05
  where buffers had gone in; those nets were routed again by the route that
  follows (the stage fails on any net without a wire). The count is wrong,
  not the layout.
- The routed base carries 1,786 hold cells. Most of the 466 more than
  route_03 sit at scan, data and port inputs that meet sign-off's hold
  without them: the flow's 0.1 ns hold margin, meant for the SRAM inputs,
  acts on every endpoint, and route_04's longer clock tree brought more
  paths under it (run record route_04_hold). Why scan inputs took 187 more
  is not explained. The remedy (margin at the SRAM inputs alone, fast-corner
  extraction for hold repair) is in `frn6`'s settings, and the base keeps
  its own as released.
- The base's flow extracts once with the slow corner's capacitance, so its
  hold at the fast corner reads 13 ps better than sign-off's on `step1`; the
  hold margin covers it. On `frn6` the same extraction read 49 ps better
  (route_frn6_01). `frn6` repairs routed hold on the fast corner's
  extraction, and `make frn6-hold-gap` sets that extraction's hold against
  sign-off's, endpoint by endpoint. On route_frn6_03, the tree trial and
  route_frn6_04 the flow was at most 6.0 ps optimistic at any endpoint, and
  11.1 ps at an SRAM input, so route_frn6_04 and route_frn6_05 keep 0.02 ns
  on every endpoint and 0.1 ns at the SRAM inputs; on route_frn6_05 the
  largest gaps are 6.2 and 9.5 ps. The flow's final report still
  extracts both corners with the slow corner's capacitance: its fast hold
  (+0.058 ns on route_frn6_05) is not the figure that repair works to, and
  the 23 ps that the documents gave for route_frn6_02 compared that report
  with sign-off. The gap is measured on four layouts of one outline.
  Sign-off reads route_frn6_05's worst hold at +0.070 ns, 7 ps above the
  flow's +0.063 ns.
- `frn6` carries 819 hold cells (route_frn6_06; route_frn6_05: 745,
  route_frn6_04: 1,354; route_frn6_03: 2,293; route_04: 1,786). In
  route_frn6_05, 579 of them were at SRAM inputs, which keep the plan's
  0.1 ns, and 137 on port inputs. The six lanes' data inputs, whose
  input delay of 0 ns counts from the mean clock arrival while the
  aligners' leaves arrive 0.065 to 0.077 ns after it at the fast corner,
  took 757 hold cells behind plain port buffers in route_frn6_04; their port
  buffers are now delay cells, and 113 hold cells remained on them in
  route_frn6_05. With the spare cells' tree the shortest delay cell left
  1,067 aligner inputs under the margin, so route_frn6_06 uses the next
  one (84 hold cells left there). Those
  and the other 24 port-input cells went in at global route, and on
  sign-off's parasitics 135 of the 137 endpoints would meet hold by 0.05
  to 0.1 ns without them: the global route's wires read these paths faster
  than extracted wires do, which is not analysed further (run record
  route_frn6_05). Repairing hold only on later stages' wires gave more
  cells, not fewer (1,766 and 1,712 in the trials of that record), so the
  clock tree stage's repair on estimated wires stays; no stage takes out a
  cell that extracted wires show to be more than the margin needs. The tree
  builder left to itself made route_frn6_03's tree of buffers alone, with
  1.95 ns of latency and 8.8 mW of clock power; with inverters and buffers
  named, route_frn6_05's has 1.48 ns and 7.8 mW. Clocking the aligners'
  input registers earlier (useful skew) is untried.
- `frn6`'s turned exponent banks leave the area east of them, below the
  keep-out, about a tenth full (1,261 cells, mostly of the merge, next to
  the uplink buffer). VDD's worst drop rose from 0.036% (route_frn6_02) to
  0.051% (route_frn6_03), was 0.047% in route_frn6_04, 0.057% in
  route_frn6_05 and is 0.072% in route_frn6_06, at the west edge (a lane
  input's port buffer, a delay cell), away from the banks,
  which TopMetal1 feeds by via stacks in place of Metal5 straps; all lie
  far below the 3% limit.
- `make signoff` runs at most three of the four sign-off runs side by
  side, `frn6_eco` after `frn`. In release 2.2's run, three took about
  42 GB of the machine's 47 at their peak, during the mutant and DRC
  phases; a smaller machine should run them one at a time (`make
  signoff-step1`, `signoff-step2`, `signoff-frn6`).
- The protocol models now drain a masked child's FIFO one flit a cycle as
  the RTL does, and the step2 bench holds the drain cases. The models leave
  out the third child, changes of `CHILD_EN`, a child that sends without
  credits, the APB crossing and the real FIFO sizes; the credit return
  bound is checked at depths 3 and 6. A particle that starts in the cycle a
  clear takes effect misframes, which the board's rule (clear only once the
  `CTRL` write has completed) avoids and no bench case shows.
- The bench serves a top of four to six lanes unchanged (define
  `FRN_LANES`). At six lanes it runs in every check of `frn6`'s sign-off,
  netlists from random starts included; five lanes were run at RTL level
  only (`make bench-lanes`, outside CI).
- The mutant proofs cover the merge (and, for the idle term, the packer and
  local FIFO) of both revisions; the child FIFOs' mask and drain of ECO B
  lie outside them and are covered by the step2 bench and the drain model.
- Five of the review's findings (ER3, ER5, ER7, ER9 and part of ER1) are
  rules of the board, which no block test can show.
- The equivalence job lets X values of the reference be free (`golden_x:
  dont_care`) where its findings list them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of `step1`, one module per file, top `frn` (frozen) |
| `eco/` | the second stepping: RTL and testbench patches, and the make file of its ECO stages |
| `tb/`, `tests/` | self-checking testbench, reference model, the list of open items (`tb/pending`), test inputs, own check benches, proofs and fault cases |
| `model/` | Murphi models of the messages, the child FIFO drain and the exponent pipeline (`make model`, outside CI) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, grid, placement, spare cells, scan, clock tree, routing, finishing, timing ECO, functional ECO stages, the metal-only ECO stage, views |
| `scripts/` | own checks: floorplan targets, scan shift, four-state reset, current density, clock slew, clock wires of an ECO layout against its start, metal density, views against the layout; clock, hold-cell, spare-cell and ECO figures |
| `frn6/` | the six-lane derivative: its RTL patches (the `NUM_LANES` default, the version tie pairs), flow settings, trial settings and make file |
| `frn6_eco/` | the metal revision: ECO C's RTL and bench patches, the planned patch of pin reconnections, the clear tree report it is written from, settings and make file |
| `signoff/` | sign-off configurations (`frn.toml` for `step1`, `frn_eco.toml` for `step2`, `frn6.toml`, `frn6_eco.toml`, settings they share, feed points of each outline), locked limits |
| `doc/` | plan (specification), interface, integration notes, design review, verification |
| `runs/` | table of runs, run records, layout pictures, sign-off figures |
| `tools/` | the tool layer: which tool runs each step, its versions and options (see tools/README.rst) |

## Building and testing

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, SymbiYosys, Verilator, OpenROAD, KLayout), the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.
`tools/README.rst` names each tool and its version, and `make tools` checks
that they are installed.

- Test command (what CI runs): `make ci`
- Every level from a clean build, the four sign-off runs (at most three at once), and the own scripts and the hand-off views' check on the four layouts: `make signoff` (about three and a half hours, in about 42 GB; `RECORD=1` writes `runs/signoff.csv`), then the release runs on those layouts: `make signoff-release`. One level at a time: `make signoff-step1`, then `make signoff-step2`, and `make signoff-frn6`
- Any flow or check target on `frn6`'s own build: `make frn6-TARGET` (for example `make frn6-place`, `make frn6-signoff-scripts`, `make frn6-views frn6-check-views`, `make frn6-spare-figures`)
- ECO C on the routed `frn6`: `make frn6_eco-finish`, its proof `make frn6_eco-equivalence`, its checks and views `make frn6_eco-TARGET` (for example `make frn6_eco-signoff-scripts`), a picture of its changed nets `make frn6_eco-images`, and its bench on `frn6`'s RTL, which must fail: `make bench-frn6_eco-before`
- The second stepping on an existing `step1` layout: `make step2`
- Hand-off views and their check: `make views check-views REVISION=step1` (or `step2`)
- The own scripts on a layout: `make signoff-scripts REVISION=step1` (or `step2`), and their planted faults: `make signoff-script-faults`
- Proofs that the surviving mutants are invisible at the ports: `make proofs` (`make proofs-step2` and `make proofs-frn6` on the two other levels' sources, with their planted faults)
- The bench on tops of five and six lanes (outside CI): `make bench-lanes`
- Hold cells of a routed base by stage, endpoint and clock skew: `make hold-cells` (of `frn6`: `make frn6-hold-cells HOLD_SIGNOFF=build/signoff/frn6`)
- The flow's fast-corner hold on its repair extraction against sign-off's, endpoint by endpoint: `make frn6-hold-gap HOLD_SIGNOFF=build/signoff/frn6` (a sign-off run of the same `final.def`)
- Wires at the exponent banks of a layout: `BANK_DEF=DEF openroad -exit scripts/bank_wires.tcl`
- Protocol models: `make model` (Debian package `rumur`, installed by hand; not in CI)

`build/` holds every result and is never committed; one command rebuilds it
from a clean checkout.
