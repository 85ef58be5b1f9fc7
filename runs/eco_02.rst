eco_02: ECO A and ECO B on the frozen step1 database of route_04
=================================================================

The second stepping of release 1.0. ``make signoff RECORD=1`` in a clean
clone of commit 910e757 built it by ``make step2`` (eco/eco.mk) on the
routed ``step1`` database of run route_04, with the same RTL patches and
stage scripts as eco_01 apart from the two changes below, and signed it off
side by side with ``step1``. Each stage ran in 1.6 minutes on six threads.

Changes against eco_01
----------------------

* The stages extract with sign-off's slow-corner capacitance (the kit's
  rules times 1.12), so their repair sees the slow wires that sign-off
  sees (run record route_04, Causes).
* After the incremental route, a stage extracts, frees every net over a
  slew, capacitance or fanout limit for buffering with the new logic, and
  fails when a limit is still broken at the end. In ECO A one existing net
  was over a limit after the route and was repaired; in ECO B none.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A
     - ECO B
   * - registers changed, new, renamed
     - 106, 0, 0
     - 206, 2, 3 (and 2 output ports)
   * - nets taken from the layout
     - 322
     - 148
   * - cells added, gates removed
     - 728, 624
     - 640, 596
   * - existing instances moved and resized (budget 400)
     - 0 and 0
     - 0 and 0
   * - nets rerouted, of them clock nets
     - 1,427, 10
     - 1,414, 28
   * - largest shift of a clock arrival at a sink
     - 27.6 ps
     - 50.3 ps
   * - existing nets over a limit after the route, repaired
     - 1
     - 0
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - setup WNS, func slow, before and after (stage's timing)
     - +1.419, +1.414 ns
     - +1.414, +1.388 ns
   * - hold WNS, func fast, before and after
     - +0.121, +0.121 ns
     - +0.121, +0.121 ns
   * - setup and hold on the ECO's own paths
     - +1.438, +0.235 ns
     - +1.445, +0.205 ns

The two new flip-flops (``u_merge.interrupted`` and
``u_merge.interrupted_result``) joined their neighbours' clock leaves and
scan chain 5, so the chains hold 904, 904, 904, 904, 904, 906, 904 and 903
flip-flops. No clock buffer was added, moved or resized. The legalizer
moved a new cell up to 259 um from where it was aimed, because the rows
next to the changed logic are full and existing cells are locked.

What is not met as written
--------------------------

The detailed router moves its neighbours' wires to make room, clock nets
among them: 10 clock nets in ECO A and 28 in ECO B were rerouted, which
shifted a clock arrival at a sink by up to 50.3 ps. The clock tree's cells,
places and sinks are unchanged, which is what sign-off's frozen check
compares; its wires are not. Holding the clock nets as special wires during
the route left the router unable to reach 15 pins of new cells in eco_01,
so that was dropped.

Sign-off
--------

``signoff run signoff/frn_eco.toml -j 7 --record``, side by side with
``frn``, DRC with the kit's extra rules (4,873 s)::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS frn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - step1 (route_04)
     - step2 (eco_02)
     - step2 (eco_01)
   * - setup slack, func slow
     - +1.396 ns
     - +1.244 ns
     - +0.922 ns
   * - stage's own final setup
     - +1.419 ns
     - +1.388 ns
     - +1.413 ns
   * - hold slack, worst
     - +0.107 ns
     - +0.104 ns
     - +0.109 ns
   * - port skew, worst (bound 0.5 ns)
     - 0.138 ns
     - 0.149 ns
     - 0.414 ns
   * - capacitance, worst pin (limit 300 fF)
     - 276.5 fF
     - 287.8 fF
     -
   * - cells added, removed, moved, resized (frozen check)
     -
     - 1,422, 1,106, 0, 0
     - 1,370, 1,105, 0, 0
   * - nets rerouted (frozen check)
     -
     - 3,813
     - 3,775
   * - placed cells, cell area
     - 41,428, 783,008 um2
     - 41,745, 786,105 um2
     - 41,796, 780,638 um2
   * - wire
     - 2.63 m
     - 2.73 m
     - 2.73 m
   * - power at typical
     - 34.2 mW
     - 34.3 mW
     - 33.4 mW
   * - static drop, worst rail
     - 0.56 mV (0.047%)
     - 0.57 mV (0.047%)
     - 0.55 mV (0.045%)
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - coverage (lines, branches), mutants
     - 99.75%, 98.63%; 30 of 30, 18 of 20
     - 99.75%, 98.63%; 30 of 30, 19 of 20
     - 99.75%, 98.63%; 30 of 30, 19 of 20

Sign-off's worst setup path runs from ``u_regs.ctrl[3]`` through ECO B's
logic to ``u_retry.used[3]``, +1.244 ns; the stage's own timing reads
+1.388 ns for the whole layout, 0.14 ns more, where eco_01's read 0.49 ns
more. ``step2`` still loses 0.15 ns against ``step1``, and 3.9% more wire.

Own scripts and views
---------------------

Run by ``make signoff`` on this layout: all passed. The scan shift through
the eight chains (904, 904, 904, 904, 904, 906, 904, 903), the four-state
reset of the patched RTL, current density, clock slew (7,122 register
clock pins, skew 0.285 ns at the slow corner by sta), the floorplan and
keep-out targets with every SRAM at route_04's place, and metal density
(15 maximum rules met). ``make views check-views REVISION=step2`` passes at
every corner; its most optimistic model figures are +2.2 ps (slow), +1.9 ps
(typical) and +1.4 ps (fast) against 10 ps.

Release
-------

``make signoff-release`` in the same clone ran the release runs of both
configurations on these layouts, after the record runs had written
runs/signoff.csv::

    frn release: SIGNOFF PASS frn: 31 passed; not applicable: frozen, rebuilt, levels
    frn_eco release: SIGNOFF PASS frn_eco: 31 passed; not applicable: rebuilt, levels, faults

Each took about 20 minutes; the record check compared 24 and 25 figures
with runs/signoff.csv and passed. DRC in a release run leaves out the kit's
extra rules, as the command does at a release of over 10,000 cells; the
record runs above ran them.
