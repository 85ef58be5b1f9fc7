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

![layout of the routed frn6, SRAM column on the east, exponent banks turned above it, keep-out at the north-east corner](runs/route_frn6_07_small.png)

**Status.** Release 3.0 is commit bb6cd79 (run record release_30);
releases 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 were commits 9775ac5, 292d555,
a632f8e, 31cc954, 8cfa613 and 910e757. Every level carries the fix of
three RTL defects (a this-step host write accepted in the cycle before its
particle opens, an uplink credit at a count of 256, and resets that
cleared the other domain's handshake half at no fixed time), as one patch,
eco/rtl_fix.patch, that make applies first to the sources of every level,
with a test for each that failed before it (run record fix_01). The four
layouts are `step1` (run route_05), `step2` (ECO A and ECO B on route_05,
run eco_06), `frn6` (route_frn6_07) and `frn6_eco` (ECO C on
route_frn6_07, eco_frn6_02). In a clean clone of bb6cd79 with an empty
build folder, `make signoff RECORD=1` rebuilt all four byte for byte,
gave `SIGNOFF PASS` on each (`frn` and `frn6` 30 checks, `frn_eco` and
`frn6_eco` 31 with their frozen checks) with the recorded figures
unchanged, and the own scripts and the hand-off views' check passed on
all four layouts (`make signoff` exit status 0); the release runs there
gave `SIGNOFF PASS`
on all four (`frn` 31 checks, `frn_eco` 32, `frn6` 31,
`frn6_eco` 32, each with its record check). The table's figures come from those runs.
Later commits add a proof of the third surviving mutant, late first
stages and clock phases in the gate-level reset-crossing check, the
design review of the reset crossings and documents; no layout input
changed. ECO C's patch for route_frn6_06, which the new layout no longer
takes, stays in the tree as frn6_eco/eco_c_route_frn6_06.tcl and runs at
commit c438df7 (as frn6_eco/eco_c.tcl). The open list (`tb/pending`)
holds one row, the clock arrival target of `step2`, so **the design is
not signed off** against that target.

## Targets and results

| target | specification | `step1` (route_05) | `step2` (eco_06) | `frn6` (route_frn6_07) | `frn6_eco` (eco_frn6_02) |
|---|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow 1.08 V 125 C | setup +1.504 ns, TNS 0 (typical +2.700, fast +3.356) | setup +1.308 ns, TNS 0 (typical +2.587, fast +3.297) | setup +1.376 ns, TNS 0 (typical +2.596, fast +3.296) | +1.376 ns, TNS 0 (typical +2.596, fast +3.296) |
| hold | 50 ps uncertainty, all corners, both modes | +0.104 ns worst (fast; slow +0.335, typical +0.221) | +0.101 ns worst (fast; slow +0.335, typical +0.223) | +0.083 ns worst (fast; slow +0.294, typical +0.155), both modes | +0.083 ns (fast; slow +0.294, typical +0.155) |
| APB clock | 50 MHz, asynchronous | met; crossings bounded at 8.695 ns both ways | met | met | met |
| scan shift | 25 MHz, 8 chains | setup +18.60 ns; 7 chains of 916 and 1 of 909, all shifted | setup +18.60 ns; chain 5 holds 918, all shifted | setup +17.57 ns; 7 chains of 1,117 and 1 of 1,114 (48 spare flip-flops among them), 1 lockup latch, all shifted | chains unchanged, all shifted |
| throughput | six interactions per cycle, 690 M/s, at six lanes; four to six lanes accepted | 460 M/s at four lanes (lane rate 1.0): four lanes come nearest the 32,000-cell plan (synth_01) | 460 M/s | 690.05 M/s at six lanes (lane rate 1.0) | 690.05 M/s |
| reduction | one particle every 8 cycles | 8.0 cycles per particle | 8.0 | 8.0 | 8.0 |
| merge latency | at most 11 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles |
| size | about 32,000 cells; at most 64,000 (`frn6`: about 40,000, at most 80,000) | 32,441 synthesized (30,844 logic cells), 41,530 placed | 32,426 synthesized (30,990 logic cells), 42,023 placed | 41,469 synthesized (39,402 logic cells, 8,885 flip-flops, 162 clock gates, 18 ties), 52,105 placed with 948 spare cells; cell area 975,988 um2 (spares 11,295), 49.3% of the core | 41,556 synthesized from its RTL; the layout keeps `frn6`'s 52,105 cells |
| outline | aspect 1.4, 46% start; die area fixed at freeze | die 1480.80 x 2063.88 um, 3,056,194 um2; core 1440.48 x 2018.52 um, 46.0% | same outline | die 1571.04 x 2188.62 um, 3,438,410 um2; core 1530.72 x 2143.26 um, 46.0% | same outline |
| keep-out | about 6% at the north-east corner, nothing below TopMetal1 | 362.88 x 506.52 um, 6.01%; no row within 1.92 um | unchanged | 384.96 x 536.76 um, 6.01% | unchanged |
| west pins | on the west edge | 580 on Metal3, 3.36 um apart | unchanged | 842 on Metal3 and Metal5 in turn along the edge, at least 5.04 um apart on each layer | unchanged |
| port-register skew | sign-off's 0.5 ns (`clk`), 0.6 ns (`apb_pclk`), 1.2 ns (shift) | 0.132 ns (`clk`), 0.014 ns (`apb_pclk`), slow | 0.133 ns (`clk`), 0.014 ns (`apb_pclk`) | 0.085 ns (`clk`), 0.013 ns (`apb_pclk`), 0.085 ns in shift | 0.085 ns (`clk`), 0.013 ns (`apb_pclk`) |
| clock tree | IHP fanout limit 8 | a buffer at each clock pin, then leaves of at most 6 sinks; own clock script: registers' insertion delay 1.646 to 1.892 ns, skew 0.246 ns (slow), 0.171 (typical), 0.133 (fast) | tree and its wires unchanged, 2 sinks added on branches of 17.4 and 22.6 um | named inverters and buffers on leaves of at most 6 sinks, 48 spare flip-flops on ungated leaves; sign-off's latency 1.495 ns (slow), 0.958 (typical), 0.658 (fast), skew 0.153 ns; clock-pin slew at typical 54.1 ps of 150; own clock script: registers' insertion delay 1.527 to 1.713 ns, skew 0.186 ns (slow), 0.129 (typical), 0.105 (fast) | unchanged (frozen check); latency and skew as `frn6` |
| electrical | Liberty's slew, capacitance and fanout limits | worst capacitance 40.0 of 64 fF (an SRAM output), worst slew 0.312 of 0.595 ns (an SRAM input) | worst capacitance 41.8 of 64 fF (an SRAM output), worst slew 0.352 of 0.595 ns; nets that the ECOs created or rerouted at most 83.4% of capacitance and 89.6% of slew limits | worst capacitance 62.9% of its limit (an SRAM output, 40.3 of 64 fF), worst slew 45% (an SRAM address, 0.268 of 0.595 ns), fanout at most 8 | the same; nets that ECO C changed at most 21.6% of capacitance and 41.3% of slew limits, at most 8 loads |
| static IR drop | 3% per rail | 0.045% VDD (0.54 mV), 0.039% VSS, feed points at 150 um | 0.045% VDD (0.54 mV), 0.039% VSS | 0.090% VDD (1.08 mV), 0.049% VSS | 0.090% VDD, 0.049% VSS |
| current density | within the technology LEF | worst 0.187 of a limit (Metal1 rail) | worst 0.186 of a limit (Metal1 rail) | worst 0.305 of a limit (Metal1 rail) | worst 0.305 of a limit (Metal1 rail) |
| metal density | no window over a maximum | Activ 34.9%, metals at most 30.8% (limits 65%, 75%) | Activ 35.1%, metals at most 31.1% | Activ 40.5% in the densest window with the decap fill, Metal1 41.4%, other metals at most 27.8% (limits 65%, 75%) | as `frn6` (Activ 40.5%, Metal1 41.4%, other metals at most 27.8%) |
| power | (not a target) | 34.2 mW at typical on the workload | 34.3 mW | 39.83 mW at typical on the workload, 7.84 mW clock | 39.83 mW |
| hold cells |  | 1,627 inserted by repair (route_04: 1,786) |  | 789 inserted by repair (route_frn6_06: 819) | unchanged |
| wire length |  | 2.51 m | 2.62 m | 2.985 m | 2.986 m (Metal2 +103, Metal3 +762, Metal4 -23, Metal5 -166 um) |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules, decap fill included), LVS clean | 0 markers, LVS clean |
| ECO budget | at most 400 existing instances moved or resized per ECO |  | ECO A 0, ECO B 1 (one cell moved) |  | 0 cells added, removed, moved or resized; 3 spare gates used, 14 nets rerouted; TopVia1 and TopMetal1 unchanged |
| clock wires | the clock tree kept as built | | 2,101 of 2,103 clock nets as in `step1`, 2 leaves with a branch added; at one leaf +10.6 ps beyond the new load, below unchanged nets at most +11.4 ps (0.64%, slow); the target stands in `tb/pending` | | 2,711 of 2,711 clock nets as in `frn6` (frozen check and own check); arrivals at most +1.3 ps (0.08%, slow) below unchanged nets, at a status word register beside the new wires |
| hand-off views | the plan's bound of 10 ps on an optimistic model figure | at most +3.2 ps (slow), +3.8 (typical), +1.3 (fast) | at most +3.6 ps (slow), +3.1 (typical), +1.7 (fast) | at most +6.4 ps (slow), +4.7 (typical), +2.5 (fast) | at most +6.4 ps (slow), +4.7 (typical), +2.5 (fast) |
| coverage | 90% lines and branches | 99.76% lines, 98.66% branches | 99.76%, 98.65% | 99.76%, 98.67% | 99.76%, 98.67% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20; the three survivors proved invisible at the ports | 30 of 30, 18 of 20; both survivors proved invisible | 30 of 30, 18 of 20; both survivors proved invisible | 30 of 30, 18 of 20; `u_apb_running_sync.stage1` proved invisible, `u_merge.taken` proved on `frn6`'s merge, which ECO C leaves as it is, with the block's reader check on `frn6_eco` |

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table, with the second stepping's review (ER1 to ER10); the protocol
models, with ECO B's drain as built; the RTL and testbench of `step1`, frozen; the fix of three
defects of that RTL as a patch that every level applies first (eco/rtl_fix.patch), with two bench
runs (eco/bench_fix.patch) and a gate-level reset-crossing check (`make check-reset-cross`, in CI)
that failed without it; the second stepping's
patches in `eco/` (RTL, reference model, testbench) and its ECO stages on the
routed `step1` database, proved equivalent to the patched RTL; constraints
for both modes; the flow from synthesis to GDS; the sign-off of all four
levels with the fix in the working build; the project's own scripts on every layout (scan shift, four-state
reset, current density, clock slew, floorplan and keep-out targets, metal
density, and for `step2` its clock wires against `step1`'s), each seen to
fail on a planted fault and registered with the
sign-off run; proofs that the surviving mutants cannot be seen at
the ports; hand-off views for each revision, built by make, and their check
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
hand-off views. For tapeout, `frn6` carries 45 islands of spare cells, a
version field of eight tie pairs that metal can change (`frn6/version.patch`) and
decap fill, whose DRC run is recorded (fill_frn6_01); it signs off with
them (route_frn6_07). Its outline of 1571.04 x 2188.62 um is a goal of the
locked limits. `frn6_eco`: ECO C's interface rows, integration note,
reference model and bench patch (written ahead of the RTL patch and seen to
fail on `frn6`'s RTL), RTL patch, the planned patch of pin reconnections,
the metal-only stage that routes the changed nets alone with every other
wire held, the proof of the final netlist against `frn6`'s RTL with ECO
C's patches, its sign-off with a frozen check of the base layers, pins,
clock tree and the layers from TopVia1 up, its own scripts with their planted
faults (the clock wires against `frn6`'s among them), and CI of its
function checks. `tb/pending` holds the clock arrival target of `step2`,
below.

Open, and weaknesses found on the way:

- CI (`bash .ci/run`, 19 steps) passed in 26 minutes on a clean clone of
  commit 767a204 with an empty HOME, with a release run beside it on the
  machine, over the 20 minutes it aims at (18 steps took 26 minutes at
  599ce41 on an idle machine).
- The proof that `u_apb_running_sync.stage1` without its reset cannot be
  seen at the ports assumes that each reset spans three `clk` edges; with
  two the mutant can be seen (an APB reset in the first `clk` cycle after
  a core reset). The specified 40 ns gives more than four. The proof models
  no metastability.
- The reset-crossing check (`make check-reset-cross`) models the reset
  tree's skew (0 to 3 ns a flip-flop), 16 phases of the two clocks and a
  late first stage at each of the 99 flip-flops that a crossing feeds,
  but no gate delay; it reads only `CTRL` and `STATUS` and runs with no
  traffic, so its counter checks see zeros. A status snapshot used one
  cycle early is caught in 4 of its 26,672 default cases, and reliably
  only in a longer run outside CI (verification document, Defect fixes).
- The fix costs latency: a register write takes two `clk` cycles more and
  a snapshot two `apb_pclk` cycles more, and core registers answer within
  twelve `apb_pclk` cycles after a core reset (eight before). The host
  port's `host_valid` now reaches the lane control's open, and that path
  leads at the typical and fast corners of `step1` (typical +2.700 ns).
- The design review of the reset crossings (RC1 to RC5) found no case
  that fails within the specification, but two of its margins exist only
  because each reset stays low for 40 ns (17.4 ns less the reset tree's
  delay after a core reset, 22.6 ns after an APB reset), and an APB reset
  that ends while `rst_n` is still low (RC4) is argued and not tested.
- The locked bench's own models still hold the old behaviour in two
  places (a host write in the cycle before an open taken as too late, and
  an uplink credit at 256 counted when a flit leaves); the new runs
  correct them for their own cases.
- ECO C's masks: the plan held every wire and via from Via3 up. The
  control word's bit 2, which the patch must load, ran on Metal4 and
  Metal5 in route_frn6_07, and the router reroutes the whole of a net
  whose pins change, so the masks of Metal1 to Metal5 and Via1 to Via4
  change (Metal4, Metal5, Via3 and Via4 by removal only) and the frozen
  check holds TopVia1 and TopMetal1 (run record eco_frn6_02). A stage that
  keeps the upper part of a changed net's wire is the next step.
- Spare cells: 948 cells are 1.82% of `frn6`'s cells (1.16% of the cell
  area), against the plan's "about 1%", because 45 islands were needed to
  bring every cell and port within 200 um at global placement; on the
  final layout the farthest logic cells lie 220 to 233 um from the nearest
  island of each kind. The spare flip-flops' data input is held by their
  own output, since a tie there leaves an unconstrained endpoint that
  stops the flow.
- `frn6`'s VDD drop rose from 0.072% (route_frn6_06) to 0.090%
  (1.08 mV), at a clock leaf buffer beside the lane input buffers on the
  west edge. Read from route_frn6_07's sign-off files: the worst points lie
  at x = 20 to 40 um, west of the first TopMetal1 strap (x = 76.86 um)
  that carries the feed points, and about 70 um from the nearest feed
  point (150 um apart); no other 100 um column exceeds 0.59 mV. Why it
  rose from route_frn6_06 was not analysed, and the flow-to-sign-off hold
  gap (`make frn6-hold-gap`) was not measured on route_frn6_07.
- Setup of `step2`: +1.308 ns against `step1`'s +1.504 ns. Its worst
  path at every corner runs from `host_valid` through the open that a
  host write now holds (run record fix_01) to the retry queue's
  reservation (`u_retry.used[3]`), where `step1`'s worst at the slow
  corner is the bank read; how far ECO B's cells and wires moved the host
  path was not analysed. ECO B's worst new cell lies
  303.5 um from its aim (mean 13.05 um). The stages hand existing cells to
  the repair only when slack is negative (one cell moved in eco_06);
  using the budget of 400 there too is the next step.
- The ECO stages' log line "N nets routed again" after a margin repair
  counts only changed nets that still have a wire, but the repair takes the
  wires off the nets that it changes, so it can read 0 where buffers went
  in; those nets are routed again by the route that follows (the stage
  fails on any net without a wire). The count is wrong, not the layout.
- The base's flow keeps its 0.1 ns hold margin on every endpoint and one
  extraction with the slow corner's capacitance, as released (route_04
  records why that adds hold cells); `frn6` repairs hold on the fast
  corner's extraction with 0.02 ns at most endpoints and 0.1 ns at the
  SRAM inputs.
- `make signoff` runs at most three of the four sign-off runs side by
  side, `frn6_eco` after `frn`. Beside three sign-off runs an ECO stage
  was once stopped by the kernel for lack of memory (run record eco_06),
  so the ECO stages and the sign-off runs do not overlap there; a smaller
  machine should run the sign-offs one at a time (`make signoff-step1`,
  `signoff-step2`, `signoff-frn6`).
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
| `rtl/` | SystemVerilog RTL of `step1` as frozen, one module per file, top `frn` |
| `eco/` | the defect fix that every level applies first (RTL and testbench patches), the second stepping's RTL and testbench patches, and the make file of the source copies and the ECO stages |
| `tb/`, `tests/` | self-checking testbench, reference model, the list of open items (`tb/pending`), test inputs, own check benches (the gate-level reset-crossing check in `tests/reset/`), proofs and fault cases |
| `model/` | Murphi models of the messages, the child FIFO drain and the exponent pipeline (`make model`, outside CI) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, grid, placement, spare cells, scan, clock tree, routing, finishing, timing ECO, functional ECO stages, the metal-only ECO stage, views |
| `scripts/` | own checks: floorplan targets, scan shift, four-state reset, current density, clock slew, clock wires of an ECO layout against its start, metal density, views against the layout; clock, hold-cell, spare-cell and ECO figures |
| `frn6/` | the six-lane derivative: its RTL patches (the `NUM_LANES` default, the version tie pairs), flow settings, trial settings and make file |
| `frn6_eco/` | the metal revision: ECO C's RTL and bench patches, the planned patch of pin reconnections (and route_frn6_06's, outside the build), the clear tree report it is written from, settings and make file |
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
- The gate-level reset-crossing check on the synthesized netlist (in CI): `make check-reset-cross` (`RESET_CROSS_NETLIST=` another netlist)
- Hand-off views and their check: `make views check-views REVISION=step1` (or `step2`)
- The own scripts on a layout: `make signoff-scripts REVISION=step1` (or `step2`), and their planted faults: `make signoff-script-faults`
- Proofs that the surviving mutants are invisible at the ports: `make proofs` (`make proofs-step2`, `make proofs-frn6` and `make proofs-frn6_eco` on the other levels' sources, with their planted faults)
- The bench on tops of five and six lanes (outside CI): `make bench-lanes`
- Hold cells of a routed base by stage, endpoint and clock skew: `make hold-cells` (of `frn6`: `make frn6-hold-cells HOLD_SIGNOFF=build/signoff/frn6`)
- The flow's fast-corner hold on its repair extraction against sign-off's, endpoint by endpoint: `make frn6-hold-gap HOLD_SIGNOFF=build/signoff/frn6` (a sign-off run of the same `final.def`)
- Wires at the exponent banks of a layout: `BANK_DEF=DEF openroad -exit scripts/bank_wires.tcl`
- Protocol models: `make model` (Debian package `rumur`, installed by hand; not in CI)

`build/` holds every result and is never committed; one command rebuilds it
from a clean checkout.
