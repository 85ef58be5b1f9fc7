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

The block comes in two revisions. `step1` is the base design. `step2`, the
second stepping, adds two functional ECOs to the routed `step1` database:
ECO A declares overflow when the top three bits of a sum disagree (two bits
of headroom), and ECO B takes a failed child chip out of the sum through a
child mask in `CTRL[7:5]`.

![layout of the routed block, SRAM column on the east, keep-out at the north-east corner](runs/route_04_small.png)

**Status.** Release 1.0 is commit 910e757 (tag `v1.0`); the commits after
it change only documents and run records. Both revisions give `SIGNOFF
PASS` from one `make signoff RECORD=1` in a clean clone of commit
910e757, which rebuilt `step1` from the RTL (run route_04, the frozen
database of the second stepping), cut `step2` from it by the ECO stages
(run eco_02), ran the whole sign-off of `frn` and `frn_eco` (DRC with the
kit's extra rules), and ran every own script and the hand-off views' check
on both layouts; all passed. `signoff run --release` then passed on both
configurations in the same clone (`make signoff-release`), with
`signoff/pending` empty. Every figure below comes from runs route_04 and
eco_02 of commit 910e757.

## Targets and results

| target | specification | `step1` (route_04) | `step2` (eco_02) |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow 1.08 V 125 C | setup +1.396 ns, TNS 0 | setup +1.244 ns, TNS 0 |
| hold | 50 ps uncertainty, all corners, both modes | +0.107 ns worst (fast) | +0.104 ns worst (fast) |
| APB clock | 50 MHz, asynchronous | met; crossings bounded at 8.695 ns both ways | met |
| scan shift | 25 MHz, 8 chains | setup +18.1 ns; 7 chains of 904 and 1 of 903, all shifted | chain 5 holds 906, all shifted |
| throughput | six interactions per cycle, 690 M/s, at six lanes; four to six lanes accepted | 460 M/s at four lanes (lane rate 1.0): four lanes come nearest the 32,000-cell plan (synth_01) | 460 M/s |
| reduction | one particle every 8 cycles | 8.0 cycles per particle | 8.0 |
| merge latency | at most 11 cycles | 8 cycles | 8 cycles |
| size | about 32,000 cells; at most 64,000 | 32,277 synthesized (30,765 logic cells), 41,428 placed | 32,325 synthesized, 41,745 placed |
| outline | die area 3,055,700 to 3,056,700 um2, aspect 1.4, 46% start | die 1480.80 x 2063.88 um, 3,056,194 um2; core 1440.48 x 2018.52 um, 46.0% | same outline |
| keep-out | about 6% at the north-east corner, nothing below TopMetal1 | 362.88 x 506.52 um, 6.01%; no row within 1.92 um | unchanged |
| port-register skew | sign-off's 0.5 ns (`clk`), 0.6 ns (`apb_pclk`), 1.2 ns (shift) | 0.138 ns worst (func and shift, slow) | 0.149 ns worst |
| clock tree | IHP fanout limit 8 | a buffer at each clock pin, then 1,743 buffers on 1,355 leaves of at most 6 sinks; latency 1.83 ns, skew 0.25 ns | tree unchanged, 2 sinks added |
| electrical | Liberty's slew, capacitance and fanout limits | worst capacitance 276.5 of 300 fF | worst 287.8 of 300 fF |
| static IR drop | 3% per rail | 0.047% (0.56 mV), feed points at 150 um | 0.047% (0.57 mV) |
| current density | within the technology LEF | worst 0.256 of a limit (Metal1 rail) | worst 0.270 of a limit |
| metal density | no window over a maximum | Activ 35.3%, metals at most 31.5% (limits 65%, 75%) | Activ 35.3%, metals at most 31.6% |
| power | (not a target) | 34.2 mW at typical on the workload, 7.2 mW by sign-off's clock figure | 34.3 mW |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| ECO budget | at most 400 existing instances moved or resized per ECO | | ECO A 0, ECO B 0 |
| hand-off views | the plan's bound of 10 ps on an optimistic model figure | at most +2.2 ps (slow), +1.9 (typical), +1.4 (fast) | the same |
| coverage | 90% lines and branches | 99.75% lines, 98.63% branches | 99.75%, 98.63% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; both survivors proved invisible at the ports | 30 of 30, 19 of 20; the survivor proved invisible too |

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table, with the second stepping's review (ER1 to ER10); both protocol
models; the RTL and testbench of `step1`, frozen; the second stepping's
patches in `eco/` (RTL, reference model, testbench) and its ECO stages on the
routed `step1` database, proved equivalent to the patched RTL; constraints
for both modes; the flow from synthesis to GDS; the whole sign-off of both
revisions from one `make signoff` in a clean checkout, and their release
runs; the project's own scripts on both layouts (scan shift, four-state
reset, current density, clock slew, floorplan and keep-out targets, metal
density), each seen to fail on a planted fault and registered with the
sign-off run; proofs that the two surviving mutants cannot be seen at the
ports; hand-off views for each revision, built by make, and their check
against the layout, which passes at every corner and is seen to fail on
four damaged views. `signoff/pending` is empty.

Open, and weaknesses found on the way:

- The ECO stages leave the clock tree's cells, places and sinks as they
  were, which is what sign-off's frozen check compares, but the detailed
  router reroutes some clock wires to make room (10 nets in ECO A, 28 in
  ECO B), shifting a clock arrival at a sink by up to 50.3 ps (run record
  eco_02). Holding the clock nets as special wires left the router unable to
  reach new cells' pins in an earlier attempt, so it was dropped.
- `step2` loses 0.15 ns of setup against `step1` on a path from
  `u_regs.ctrl[3]` through ECO B's logic to `u_retry.used[3]`; the
  legalizer puts some new cells far from where they were aimed, because the
  rows next to the changed logic are full and existing cells stay locked.
  The ECO stage's own timing reads +1.388 ns on that layout, 0.14 ns
  more than sign-off; before the flow extracted with sign-off's slow-corner
  capacitance the gap was 0.49 ns (run record eco_01).
- Flip-flops and small gates whose nets cross the row of exponent SRAM
  banks drive 1,500 to 1,700 um of wire: the worst reaches 276.5 fF in
  `step1` and 287.8 fF in `step2` against the cells' 300 fF limit at the slow
  corner. The electrical repair's 15% margin acts on estimated wires, which
  do not see the detour around the banks; after routing only a broken limit
  is repaired. The ECO stages repair any net that their reroute takes past a
  limit (one in ECO A) and fail on any left.
- The flow extracts once with the slow corner's capacitance, so its hold at
  the fast corner reads 14 ps better than sign-off's on `step1` (+0.121 ns in
  the flow, +0.107 ns at sign-off); the hold margin of 0.1 ns covers it.
- The clock-pin buffers and the new placement raised the routed base's hold
  cells from 1,320 (route_03) to 1,786, 418 of them on functional data
  inputs; the cause was not analysed.
- The mutant proofs cover the merge (and, for the idle term, the packer and
  local FIFO) of both revisions; the child FIFOs' mask and drain of ECO B
  lie outside them and are covered by the step2 bench only.
- Five of the review's findings (ER3, ER5, ER7, ER9 and part of ER1) are
  rules of the board, which no block test can show.
- The equivalence job lets X values of the reference be free (`golden_x:
  dont_care`) where its findings list them.
- The protocol models (`make model`, outside CI) model the mask of the
  second stepping as a release of the merge and a flush, not the
  one-flit-a-cycle drain that ECO B builds; the drain is covered by the
  step2 bench only.

## Layout of the repository
## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of `step1`, one module per file, top `frn` (frozen) |
| `eco/` | the second stepping: RTL and testbench patches, and the make file of its ECO stages |
| `tb/`, `tests/` | self-checking testbench, reference model, test inputs, own check benches, proofs and fault cases |
| `model/` | Murphi models of the messages and the exponent pipeline (`make model`, outside CI) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, grid, placement, scan, clock tree, routing, finishing, timing ECO, functional ECO stages, views |
| `scripts/` | own checks: floorplan targets, scan shift, four-state reset, current density, clock slew, metal density, views against the layout; clock and ECO figures |
| `signoff/` | sign-off configurations (`frn.toml` for `step1`, `frn_eco.toml` for `step2`, settings both share), locked limits, open items |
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
- Both revisions from a clean build, their sign-off runs side by side, and the own scripts and the hand-off views' check on both layouts: `make signoff` (about two hours; `RECORD=1` writes `runs/signoff.csv`), then the release runs on those layouts: `make signoff-release`. One revision at a time: `make signoff-step1`, then `make signoff-step2`
- The second stepping on an existing `step1` layout: `make step2`
- Hand-off views and their check: `make views check-views REVISION=step1` (or `step2`)
- The own scripts on a layout: `make signoff-scripts REVISION=step1` (or `step2`), and their planted faults: `make signoff-script-faults`
- Proofs that the surviving mutants are invisible at the ports: `make proofs`
- Protocol models: `make model` (Debian package `rumur`, installed by hand; not in CI)

`build/` holds every result and is never committed; one command rebuilds it
from a clean checkout.
