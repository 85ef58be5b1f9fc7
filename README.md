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

![layout of the routed block, SRAM column on the east, keep-out at the north-east corner](runs/route_02_small.png)

**Status.** The base design (`step1`) at `NUM_LANES` = 4 is routed to GDS and
its whole sign-off run ended in `SIGNOFF PASS` (run `route_02`, both modes,
three corners, DRC with the extra rules and LVS). The RTL is ready to
freeze. The second stepping (ECO A and ECO B) is not built yet. Figures
below come from run `route_02`, made on the RTL of commit b207c90 (the RTL
has not changed since) with the flow as committed in a9ad57b; the bench
figures are those of the same run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow 1.08 V 125 C | setup slack +1.276 ns, TNS 0 | route_02 sign-off |
| hold | 50 ps uncertainty, all corners, both modes | +0.105 ns worst (fast corner) | route_02 sign-off |
| APB clock | 50 MHz, asynchronous | met; crossings bounded at 8.695 ns both ways | route_02 sign-off |
| scan shift | 25 MHz, 8 chains | setup +17.9 ns, hold +0.105 ns; 7 chains of 904 and 1 of 903 flip-flops, all shifted | route_02, check-scan |
| throughput | 1 interaction per lane per cycle; at least 460 M/s | lane rate 1.0; 460 M/s at 4 lanes | bench `test=workload` |
| reduction | one particle every 8 cycles | 8.0 cycles per particle | bench `test=workload` |
| merge latency | at most 11 cycles | 8 cycles | bench `test=workload` |
| size | about 32,000 cells; at most 64,000 | 32,086 logic cells at the first synthesis; 32,277 synthesized cells, 41,387 placed | synth_01, route_02 |
| outline | 1.4 aspect, 46% starting utilization | core 1440.48 x 2018.52 um (1.40), die 1480.80 x 2063.88 um, 46.0% | route_02, check-floorplan |
| keep-out | about 6% at the north-east corner, no cells, no routing below TopMetal1 | 362.88 x 506.52 um, 6.01%; no row, cell, signal or supply wire inside | check-floorplan-final |
| pin edges | lanes and retry west, children south, uplink and host east, APB north | all on their edges | check-floorplan-final |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; nothing on TopMetal2 | as specified | sign-off routing, check-floorplan-final |
| static IR drop | 3% per rail | 0.04% (0.52 mV), feed points at 150 um | route_02 sign-off |
| current density | within the technology LEF | worst 0.174 of the limit | check-current |
| power | (not a target) | 33.5 mW at typical on the workload | route_02 sign-off |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean | route_02 sign-off |
| coverage | 90% lines and branches | 99.75% lines, 98.63% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification, interface, integration notes and review
table; both protocol models; the RTL and the testbench; constraints for
both modes; the flow from synthesis to GDS; the whole sign-off of the base
design (`SIGNOFF PASS`), and the project's own scripts (`make
signoff-scripts`: scan shift, four-state reset, current density, clock
skew and slew, floorplan and scan targets), each seen to fail on a planted
fault.

Open (the second stepping stands in `signoff/pending`; there is no
`tb/pending`, because no bench run fails):

- The second stepping: ECO A (overflow when bits 63 to 61 and the guard
  bits disagree) and ECO B (child mask in `CTRL[7:5]`), with their patches
  in `eco/`, the `frn_eco` sign-off configuration and its `[frozen]` table.
  Nothing of it is built yet. The rule for a child that fails inside a
  particle is in the integration notes and the ECO's test plan.
- The hand-off views (`make views`: LEF and Liberty at three corners) are
  written by the flow, and no check compares them with the layout yet.
- Metal5 straps over the standard-cell rows, which the plan asks for, are
  not in the grid: the grid generator refused each of three formulations
  (run record route_01). The rows are fed from TopMetal1 straps at 75.6 um,
  and IR drop is 0.04%.
- Port skew is 0.276 ns against the 0.3 ns limit, close enough that the
  next change to the clock tree should bound it harder.
- Two mutants survive (`u_merge.taken` without reset, `pid_available` in
  the merge's idle term); the verification document explains why no test at
  the ports can see them.
- Metal density was not checked: the sign-off configuration does not enable
  the kit's density rules, which need metal fill that the flow does not
  add yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `frn` |
| `tb/`, `tests/` | self-checking testbench, reference model, test inputs, own check benches and fault cases |
| `model/` | Murphi models of the messages and the exponent pipeline (`make model`, outside CI) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, grid, placement, scan, clock tree, routing, finishing, ECO |
| `scripts/` | own checks: floorplan targets, scan shift, four-state reset, current density, clock skew and slew |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan (specification), interface, integration notes, design review, verification |
| `runs/` | table of runs, run records, layout pictures, sign-off excerpts |
| `tools/` | the tool layer: which tool runs each step, its versions and options (see tools/README.rst) |

## Building and testing

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, Verilator, OpenROAD, KLayout), the IHP SG13G2 kit
under `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. `tools/README.rst`
names each tool and its version.

- Test command (what CI runs): `make ci`
- Layout to GDS and the whole sign-off with the own scripts: `make signoff`
- Protocol models: `make model` (Debian package `rumur`, installed by hand; not in CI)

`build/` holds every result and is never committed; one command rebuilds it
from a clean checkout.
