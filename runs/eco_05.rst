eco_05: the second stepping of release 1.2
==========================================

``step2`` of release 1.2. In a clean clone of commit 31cc954, given a copy
of ``step1`` as ``make signoff RECORD=1`` had rebuilt it at commit 3acd5a0
for run eco_04 (the same ``final.def`` as route_04, byte for byte) and of
``frn``'s record run of that build, ``make signoff-step2 RECORD=1`` ran ECO A
and ECO B again (six threads, 6.2 and 11.3 minutes), ran ``frn_eco``'s record
run (DRC with the kit's extra rules) and the own scripts of ``step2``. The
stages differ from eco_04's only by the unit of the threshold for nets whose
capacitance an ECO moves (run record eco_04, Sign-off), and the fault of the
clock wire check compares the wires alone (commit f0780d8). Causes, fixes
and trials of the clock halos and the cut resistance are in run record
eco_04.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A eco_04
     - ECO A eco_05
     - ECO B eco_04
     - ECO B eco_05
   * - clock nets changed, leaves with an added branch only
     - 0, 0
     - 0, 0
     - 0, 2
     - 0, 2
   * - existing instances moved and resized (budget 400)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets created or rerouted
     - 1,852
     - 1,816
     - 2,181
     - 2,332
   * - other nets whose capacitance moved by more than 1.5 fF
     - 0 (the check did not work)
     - 356
     - 0 (the check did not work)
     - 589
   * - highest capacitance and slew share over both sets
     - 84.7%, 76.2%
     - 84.7%, 76.2%
     - 84.1%, 87.9%
     - 81.5%, 83.2%
   * - new cells from their aims, worst and mean, at the end
     - 73.3, 7.13 um
     - 73.3, 7.13 um
     - 367.1, 16.43 um
     - 597.4, 16.84 um
   * - setup WNS, func slow, before and after (stage's timing)
     - +1.395, +1.387 ns
     - +1.395, +1.395 ns
     - +1.387, +1.269 ns
     - +1.395, +0.968 ns
   * - hold WNS, func fast, before and after
     - +0.105, +0.105 ns
     - +0.105, +0.105 ns
     - +0.105, +0.105 ns
     - +0.105, +0.105 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

After ECO B's first route six nets stood past the margins, among them
``u_expo.g_capture[0].word[22]`` (``step1``'s weakest net, not rerouted) at
100.7% of its capacitance limit, and ``_01922_`` at 100.9% of its slew
limit; at the end of the stage no net of either set stood above 81.5% of
its capacitance or 83.2% of its slew limit. In ECO A, where ``word[22]``
had not moved by the threshold, the routed repair's ``repair_design`` warned
four times that it could not bring that net's driver within the margin
(RSZ-9601); the net stood at 92% of its limit from ``step1`` on.

Sign-off
--------

``signoff run signoff/frn_eco.toml -j 7 --record`` by ``make
signoff-step2``, DRC with the kit's extra rules (4,717 s), alongside
``frn``'s release run::

    PASS  electrical   19 of 19 items passed, 190 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  frozen       6 of 6 items passed, 215 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  drc          3 of 3 items passed, 4717 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    SIGNOFF PASS frn_eco: 31 passed; not applicable: rebuilt, levels, record

The fault check now runs the clock wire check on the wires alone and sees
it fail on the moved segment (``clock nets differ from step1:
clknet_leaf_3_apb_pclk``, exit 2) and pass without it.

.. list-table::
   :header-rows: 1

   * - figure
     - step1 (route_04)
     - step2 (eco_03)
     - step2 (eco_04)
     - step2 (eco_05)
   * - setup slack, func slow
     - +1.396 ns
     - +1.164 ns
     - +1.309 ns
     - +1.018 ns
   * - stage's own final setup
     - +1.419 ns (2-ohm cuts)
     - +1.385 ns (2-ohm cuts)
     - +1.269 ns
     - +0.968 ns
   * - hold slack, worst
     - +0.107 ns
     - +0.107 ns
     - +0.107 ns
     - +0.108 ns
   * - port skew, worst (bound 0.5 ns)
     - 0.138 ns
     - 0.144 ns
     - 0.141 ns
     - 0.140 ns
   * - capacitance, worst pin
     - 276.5 of 300 fF
     - 293.3 of 300 fF
     - 285.7 of 300 fF
     - an SRAM output at 36.4 of 64 fF; no cell pin within 27.6 fF of its limit
   * - cells added, removed, moved, resized (frozen check)
     -
     - 1,431, 1,106, 0, 0
     - 1,830, 1,106, 0, 0
     - 1,917, 1,106, 0, 0
   * - nets rerouted (frozen check)
     -
     - 4,300
     - 5,003
     - 5,123
   * - placed cells, cell area
     - 41,428, 783,008 um2
     - 41,754, 786,170 um2
     - 42,155, 790,204 um2
     - 42,240, 791,331 um2
   * - wire
     - 2.63 m
     - 2.73 m
     - 2.75 m
     - 2.75 m
   * - power at typical
     - 34.2 mW
     - 34.3 mW
     - 34.3 mW
     - 34.3 mW
   * - static drop, worst rail
     - 0.56 mV (0.047%)
     - 0.56 mV (0.047%)
     - 0.56 mV (0.046%)
     - 0.56 mV (0.046%)
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Sign-off's worst setup path runs from ``u_regs.ctrl[3]`` through ECO B's
logic to ``u_fifo_child1.g_link.issued[8]``, +1.018 ns, 0.378 ns short of
``step1``. The stage's timing reads +0.968 ns, 0.050 ns below sign-off
(eco_03: 0.221 ns above it), now that it reads the cuts at 20 ohms. Its
nets run long: one repair inverter drives 0.33 pF, and 0.34 ns of the path
is the wire into the next. eco_04 and eco_05 differ only by the margin
repair of the coupled nets, and their ECO B paths differ by 0.29 ns of
slack, so the slack of ECO B's paths moves by that much with the routing
and repair around them. The stages aim the new cells' repair at ``step1``'s
slack, but hand existing cells to the repair only when slack is negative;
letting them use the budget of 400 when the ECO's paths fall short of
``step1``'s slack is the next step, untried.

Own scripts, views and release
------------------------------

``make signoff-scripts REVISION=step2`` (run by ``make signoff-step2``)
passed: the scan shift through the eight chains (904, 904, 904, 904, 904,
906, 904, 903), the four-state reset, current density (worst 0.258 of a
limit, a Metal1 rail), clock slew and skew, the floorplan and keep-out
targets with every SRAM at route_04's place, metal density (15 maximum rules
met, Activ at most 35.47%, metals at most 31.71%), and the clock wire check
on sign-off's parasitics::

    clock wires: clknet_leaf_2__00397_ took u_merge.interrupted_result$_DFF_PP0_/CLK, 9 shapes added (branch of 7.8 um), none removed, 80.7 um -> 88.5 um
    clock wires: clknet_leaf_85_clk took u_merge.interrupted$_DFF_PP0_/CLK, 7 shapes added (branch of 12.0 um), none removed, 49.5 um -> 53.3 um
    clock wires: 1915 nets compared, 1913 unchanged, 2 with added branches
    clock arrivals slow_1p08V_125C: 7371 pins below unchanged nets, largest share 0.47% of the arrival at u_merge.sum_flit[2]$_DFF_PP0_/CLK (shift -9.0 ps), limit 2.0%
    clock arrivals slow_1p08V_125C: 7 pins below leaves with new loads and otherwise unchanged nets, largest share 0.08% of the arrival at u_merge.root_result$_DFF_PP0_/CLK (shift +12.5 ps, +1.7 ps beyond its load), limit 2.0%
    clock arrivals slow_1p08V_125C: clknet_leaf_85_clk took new loads: its 6 existing pins shift by +4.3 to +4.5 ps, the added load explains +4.7 to +4.7 ps
    clock arrivals slow_1p08V_125C: clknet_leaf_2__00397_ took new loads: its 1 existing pins shift by +12.5 to +12.5 ps, the added load explains +10.8 to +10.8 ps
    clock arrivals typ_1p20V_25C: 7371 pins below unchanged nets, largest share 0.43% of the arrival at u_merge.sum_flit[2]$_DFF_PP0_/CLK (shift -5.1 ps), limit 2.0%
    clock arrivals fast_1p32V_m40C: 7371 pins below unchanged nets, largest share 0.35% of the arrival at u_merge.sum_flit[2]$_DFF_PP0_/CLK (shift -2.7 ps), limit 2.0%

Over all 7,378 clock pins that both layouts hold, at the slow corner, the
median magnitude of the shift is 1.3 ps and 99% lie within 6.5 ps (eco_03:
9.7 and 20.1 ps), from -9.0 to +12.5 ps; these two figures come from the
check's own arrival files, read by hand. The shift is still larger than the
new loads explain, so the target stands in ``signoff/pending`` (run record
eco_04 gives the causes; the largest shifts are now earlier arrivals, where
coupling went away).

``make views check-views REVISION=step2`` passed at every corner; its most
optimistic model figures are +2.2 ps (slow), +1.9 ps (typical) and +1.4 ps
(fast) against 10 ps. ``step1``'s own scripts and views' check passed in
eco_04's ``make signoff`` on the same ``step1``.

The release runs, in the same clone once the record run had written
runs/signoff.csv::

    frn release: SIGNOFF PASS frn: 31 passed; not applicable: frozen, rebuilt, levels
    frn_eco release: SIGNOFF PASS frn_eco: 32 passed; not applicable: rebuilt, levels

The record checks compared 24 and 25 figures with runs/signoff.csv and
passed; DRC in a release run leaves out the kit's extra rules (673 and
733 s), which the record runs ran.

The layout picture of this run is runs/eco_05_layout.png, drawn by
flow/images.tcl (``FLOW_BUILD=build/step2/flow IMAGE_STAGE=final``).
