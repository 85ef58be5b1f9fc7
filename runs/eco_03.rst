eco_03: the second stepping with step1's clock wiring held
===========================================================

The second stepping of release 1.1. ``make signoff RECORD=1`` in a clean
clone of commit 8cfa613 with an empty build folder rebuilt ``step1``
(identical to route_04: the same ``final.def``, byte for byte), ran ECO A and
ECO B on it (``make step2``, six threads, 4.9 and 5.3 minutes), and signed
both revisions off side by side. The RTL patches are those of eco_02 with
ECO B's bench extended by the drain cases.

Causes
------

eco_02 met its sign-off, but a review found four faults in the way it got
there.

* The detailed router moved neighbours' wires to make room, clock wires
  among them: 10 clock nets in ECO A and 28 in ECO B changed (48 over both
  by the shape-by-shape check), and a clock arrival at an existing sink moved
  by up to 74.6 ps at sign-off's slow corner. Most of that (58.3 ps) was not
  the moved clock wires at all: the ECOs' new and rerouted signal wires ran
  on the tracks beside clock wires that did not move, and their coupling,
  which sign-off counts as grounded capacitance, added up to 53 fF to a
  clock net (verification, Clock wires of the second stepping).
* The stages kept no electrical margin on the nets that they routed. The
  worst net of ``step2`` reached 287.8 of 300 fF after the reroute took it
  round the exponent banks, and four nets that the ECOs created or rerouted
  stood past 85% of their capacitance limit.
* The legalizer put new cells up to 259 um from their aims, because the
  rows next to the changed logic are full and the existing cells are
  locked.
* The stage's own arrival figure mixed what the ECO changed with the
  coupling of unchanged clock wires (12.3 ps on ``clknet_leaf_71_clk`` for a
  wire that grew by 0.3 um).

Fixes (commits e3d907b and 8cfa613)
-----------------------------------

* Every clock net is held as routed in ``step1`` through both stages.
  Around each global and detailed route its wire is detached from the net
  and its shapes stand as special wires, which the routers leave alone and
  route round; the extractor reads them as it reads the wire. Marking the
  nets don't-touch or their wires fixed had not stopped the router.
* While the detailed router runs, the tracks on either side of every clock
  segment are blocked (about 87,000 obstructions on Metal2 to Metal5), kept
  at the layer's spacing from the clock wire and left open where a wire that
  stays lies already. They are taken away after each route.
* A new flip-flop's clock pin joins its leaf only after the rest is routed,
  with the global router's view of the leaf held too, so the leaf gains the
  branch and nothing else. Where the branch joins a segment in its middle,
  the router writes that segment as two pieces of the same metal.
* The router names the pins that the held wires shut in before it routes.
  The blockages then give way around those cells, and a new cell that is
  shut in again moves to the nearest free place away from where it stood.
  ECO A moved 9 cells once; ECO B made 18 moves of 15 cells over five tries.
* The router's own repair loop fails its placement check on cells under
  special wires, so the routed repair is a loop of the stage's own: repair
  on extracted wires, legalize the new cells, route the changed nets with
  the clocks held, and again while the repair leaves nets to route.
* Every net that a stage creates or reroutes is held to the flow's margins
  (85% of its capacitance limit, 90% of its slew limit) at the slow corner on
  extracted wires, and a stage fails on any net past them. After ECO B's
  first route four nets stood past them (up to 97.7% of capacitance on
  ``u_expo.g_capture[0].word[19]``) and got buffers.
* Room for new cells by short moves of existing logic cells is written
  (``room_radius``) and left off; see Room for the new cells.

Result
------

Stage figures from each stage's report. The eco_02 column is from its own
reports and from the release 1.0 layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A eco_02
     - ECO A eco_03
     - ECO B eco_02
     - ECO B eco_03
   * - clock nets changed (stage's count)
     - 10
     - 0
     - 28
     - 0
   * - leaves with an added branch only
     - 0
     - 0
     - 0 (both rebuilt)
     - 2
   * - existing instances moved and resized (budget 400)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets created or rerouted
     - 1,427
     - 1,610
     - 1,414
     - 1,696
   * - of them past 85% of capacitance or 90% of slew, at the end
     - 
     - 0
     - 
     - 0
   * - highest capacitance and slew share on those nets
     - 
     - 79.3%, 76.0%
     - 
     - 84.8%, 88.7%
   * - new cells from their aims, worst and mean (after legalizing)
     - 73.3 um
     - 73.3, 6.52 um
     - 259 um
     - 259.0, 14.83 um
   * - the same at the end of the stage
     - not measured
     - 73.3, 7.03 um
     - not measured
     - 597.4, 17.92 um
   * - setup WNS, func slow, before and after (stage's timing)
     - +1.419, +1.414 ns
     - +1.419, +1.418 ns
     - +1.414, +1.388 ns
     - +1.418, +1.385 ns
   * - hold WNS, func fast, before and after
     - +0.121, +0.121 ns
     - +0.121, +0.121 ns
     - +0.121, +0.121 ns
     - +0.121, +0.121 ns
   * - setup and hold on the ECO's own paths
     - +1.438, +0.235 ns
     - +1.454, +0.232 ns
     - +1.445, +0.205 ns
     - +1.420, +0.234 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

On the whole release 1.0 layout of ``step2``, measured in the same way
afterwards, 9,213 signal nets differ from ``step1``; four of them stand past
the margins, the worst at 96.2% of its capacitance limit. ECO B's report of
commit 8cfa613 gives ``cells_removed 0``: the loop over changed clock nets
overwrote the count. The stage's list (``changed_cells.txt``) names the 596
swept gates, and commit 6d87ace mends the report without changing the
layout.

The worst distance grew at the end of ECO B. The cells furthest from their
aims (``eco_b_inv__02319_`` at 597 um, ``eco_b__32245_`` at 479 um) were not
among those moved for pin access: the legalization after the first repair,
on estimated wires and before routing, pushed settled new cells aside to
seat the repair's buffers, since the existing cells are locked. A trial that
locked settled new cells around the routed repair's legalization left that
worst cell where it was and lost 0.095 ns of setup, so it was not kept.

Clock wires and arrivals
------------------------

``make check-clock-wires REVISION=step2`` on the flow's own views at the
slow corner, run by hand on a layout equal to this run's, with the limit
then at 4%::

    clock wires: clknet_leaf_2__00397_ took u_merge.interrupted_result$_DFF_PP0_/CLK, 9 shapes added (branch of 8.6 um), none removed, 80.7 um -> 89.3 um
    clock wires: clknet_leaf_85_clk has 1 segments split where its branch joins, with the same metal
    clock wires: clknet_leaf_85_clk took u_merge.interrupted$_DFF_PP0_/CLK, 7 shapes added (branch of 12.0 um), none removed, 49.5 um -> 53.3 um
    clock wires: 1915 nets compared, 1913 unchanged, 2 with added branches
    clock arrivals slow_1p08V_125C: 7371 pins below unchanged nets, largest share 1.16% of the arrival at u_lane_ctrl.g_closed[1].word[2]$_DFF_PP0_/CLK (shift +22.7 ps), limit 4.0%
    clock arrivals slow_1p08V_125C: clknet_leaf_85_clk took new loads: its 6 existing pins shift by +15.7 to +15.8 ps, the added load explains +5.3 to +5.3 ps
    clock arrivals slow_1p08V_125C: clknet_leaf_2__00397_ took new loads: its 1 existing pins shift by +26.1 to +26.1 ps, the added load explains +11.1 to +11.1 ps

The load explains 5.3 and 11.1 ps of the shift at the two leaves, which is
what a flip-flop's clock pin and 9 to 12 um of branch cost a leaf driver of
one and six sinks. The rest, up to 22.7 ps, is upstream and is the same kind
of shift as below unchanged nets: with the tracks beside every clock wire
blocked, no ECO wire runs along a clock wire on its layer any more, but the
ECOs' wires still cross clock wires on the layers above and below, and each
crossing adds a little coupling. The unchanged clock nets gained at most
6.8 fF (``clknet_leaf_48_clk``, from 182.7 fF), against up to 53 fF in
release 1.0. So the target of a shift no larger than the new loads explain
is met at the leaves themselves, and not met upstream by up to 1.2% of the
arrival. The check's limit went from 4% to 2% of the arrival after this
hand run. With sign-off's parasitics (section Own scripts and views) the
figures are much the same: 22.4 ps (1.18%) below unchanged nets, and 26.7 ps
at ``u_merge.root_result``, of which the new load explains 10.7 ps.

Room for the new cells
----------------------

Two trials of the stages' working copy before commit e3d907b, identical but
for room, on the release 1.0 base:

.. list-table::
   :header-rows: 1

   * - ECO B
     - room off
     - room on (radius 10 um, at most 150 cells)
   * - new cells further than 15 um from their aims after legalizing
     - 105
     - 96 (was 104 before room)
   * - worst and mean distance after legalizing
     - 259.0, 14.83 um
     - 167.3, 12.98 um
   * - existing cells moved (budget 400)
     - 0
     - 19 (and 4 in ECO A)
   * - setup WNS, func slow, at the end (stage's timing)
     - +1.385 ns
     - +1.342 ns

Room brought 8 far cells nearer for 19 existing cells moved, and setup came
out 0.04 ns worse, so the stages run with room off. One pair of trials does
not separate the effect of room from the spread of the router, which is of
the same size.

Sign-off
--------

``signoff run signoff/frn_eco.toml -j 7 --record``, side by side with
``frn``, DRC with the kit's extra rules (5,107 s)::

    PASS  electrical   19 of 19 items passed, 135 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  frozen       6 of 6 items passed, 211 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  drc          3 of 3 items passed, 5107 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 59 s
    SIGNOFF PASS frn_eco: 31 passed; not applicable: rebuilt, levels, record

``frn`` passed with 30 checks and the same figures as route_04. The fault
check of ``frn_eco`` is the clock wire check's planted fault
(``clock_wire_moved``), which it caught.

.. list-table::
   :header-rows: 1

   * - figure
     - step1 (route_04)
     - step2 (eco_02)
     - step2 (eco_03)
   * - setup slack, func slow
     - +1.396 ns
     - +1.244 ns
     - +1.164 ns
   * - stage's own final setup
     - +1.419 ns
     - +1.388 ns
     - +1.385 ns
   * - hold slack, worst
     - +0.107 ns
     - +0.104 ns
     - +0.107 ns
   * - port skew, worst (bound 0.5 ns)
     - 0.138 ns
     - 0.149 ns
     - 0.144 ns
   * - capacitance, worst pin (limit 300 fF)
     - 276.5 fF
     - 287.8 fF
     - 293.3 fF
   * - cells added, removed, moved, resized (frozen check)
     -
     - 1,422, 1,106, 0, 0
     - 1,431, 1,106, 0, 0
   * - nets rerouted (frozen check)
     -
     - 3,813
     - 4,300
   * - placed cells, cell area
     - 41,428, 783,008 um2
     - 41,745, 786,105 um2
     - 41,754, 786,170 um2
   * - wire
     - 2.63 m
     - 2.73 m
     - 2.73 m
   * - power at typical
     - 34.2 mW
     - 34.3 mW
     - 34.3 mW
   * - static drop, worst rail
     - 0.56 mV (0.047%)
     - 0.57 mV (0.047%)
     - 0.56 mV (0.047%)
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - coverage (lines, branches), mutants
     - 99.75%, 98.63%; 30 of 30, 18 of 20
     - 99.75%, 98.63%; 30 of 30, 19 of 20
     - 99.75%, 98.63%; 30 of 30, 19 of 20

Sign-off's worst setup path runs from ``u_regs.ctrl[3]`` through ECO B's
logic, with nets of 94 to 235 fF, to ``u_fifo_child0.g_link.issued[8]``,
+1.164 ns. The stage's own timing reads +1.385 ns, 0.221 ns more (eco_02:
0.14 ns more), and ``step2`` now loses 0.232 ns against ``step1`` where
eco_02 lost 0.152 ns. The cause of the stage's optimism was not analysed in
this run. The new logic of ECO B stands where the legalizer could seat it,
up to 597 um from its aim, and its nets reach across the die; the blocked
tracks beside the clock wires add to their detours.

The worst capacitance, 293.3 fF on ``u_expo.g_capture[0].word[20]``, lies on
a net that neither ECO rerouted (its wire of 1,798.9 um is as in ``step1``).
ECO B's wires now run beside it: the flow's extraction gives it 260.1 fF in
``step1`` and after ECO A, and 282.7 fF after ECO B. The stages hold the
margins only on the nets that they create or reroute, so they did not see
it. Its neighbour ``word[19]``, which ECO B's route took to 97.7%, got its
buffers. The check of the margins should cover every net whose extracted
capacitance a stage changes.

Own scripts and views
---------------------

Run by ``make signoff`` on this layout, all passed: the scan shift through
the eight chains (904, 904, 904, 904, 904, 906, 904, 903), the four-state
reset of the patched RTL (12 control outputs, none unknown), current density
(worst 0.260 of a limit, a Metal1 rail), clock slew and skew (7,122
register clock pins, skew 0.282 ns at the slow corner by sta), the floorplan
and keep-out targets with every SRAM at route_04's place, metal density (15
maximum rules met, Activ at most 35.35%), and the clock wire check::

    clock wires: 1915 nets compared, 1913 unchanged, 2 with added branches
    clock arrivals slow_1p08V_125C: 7371 pins below unchanged nets, largest share 1.18% of the arrival at u_lane_ctrl.started$_DFF_PP0_/CLK (shift +22.4 ps), limit 2.0%
    clock arrivals slow_1p08V_125C: 7 pins below leaves with new loads and otherwise unchanged nets, largest share 0.80% of the arrival at u_merge.root_result$_DFF_PP0_/CLK (shift +26.7 ps, +16.0 ps beyond its load), limit 2.0%
    clock arrivals typ_1p20V_25C: 7371 pins below unchanged nets, largest share 1.14% of the arrival at u_lane_ctrl.g_closed[2].u_entry_icg.u_cell/CLK (shift +8.7 ps), limit 2.0%
    clock arrivals fast_1p32V_m40C: 7371 pins below unchanged nets, largest share 1.09% of the arrival at u_merge.sum_flit[0]$_DFF_PP0_/CLK (shift +8.5 ps), limit 2.0%

``make views check-views REVISION=step2`` passes at every corner; its most
optimistic model figures are +2.2 ps (slow), +2.0 ps (typical) and +1.4 ps
(fast) against 10 ps. ``make signoff`` ended with exit status 0.

Release
-------

``make signoff-release`` in the same clone ran the release runs of both
configurations on these layouts once the record runs had written
runs/signoff.csv::

    frn release: SIGNOFF PASS frn: 31 passed; not applicable: frozen, rebuilt, levels
    frn_eco release: SIGNOFF PASS frn_eco: 32 passed; not applicable: rebuilt, levels

The record check compared 24 and 25 figures with runs/signoff.csv and
passed. DRC in a release run leaves out the kit's extra rules (812 and
867 s); the record runs above ran them. ``signoff/pending`` is empty.
