eco_04: wider clock halos, sign-off's cut resistance in the ECO stages
======================================================================

``make signoff RECORD=1`` in a clean clone of commit 3acd5a0 with an empty
build folder rebuilt ``step1`` (the same ``final.def`` as route_04, byte for
byte), ran ECO A and ECO B on it (``make step2``, six threads, 5.8 and 7.7
minutes), and signed both revisions off side by side. ``frn`` passed;
``frn_eco`` failed on one check of the project's own configuration (see
Sign-off), and its figures showed a fault in one of the fixes, so this
layout of ``step2`` is not the release's: run eco_05 is. The RTL patches and
the bench are those of eco_03; only the ECO stages changed.

Causes
------

Three findings on eco_03 led to this run.

* **The stage's timing read 0.221 ns better than sign-off.** On sign-off's
  worst path, from ``u_regs.ctrl[3]`` through ECO B's logic to
  ``u_fifo_child0.g_link.issued[8]``, the same STA on the same netlist gave
  +1.194 ns with the stage's SPEF and +0.908 ns with sign-off's (plain
  ``sta`` without sign-off's own settings, so only the difference counts).
  The capacitances agree; the resistances do not. The net of
  ``load_slew11874`` (1,150 um, with 2 Via1, 18 Via2, 20 Via3 and 36 Via4
  cuts) reads 653 ohms in the stage and 2,041 ohms at sign-off. The platform's
  ``setRC.tcl``, which the flow sources for its estimates, sets every Via1 to
  Via4 cut to 2 ohms in the database, and the extractor reads that; the
  technology LEF and sign-off's extraction give 20 ohms. With the cuts set to
  the LEF's values, the stage's extractor reads 2,021 ohms on that net. ECO
  routes step between Metal4 and Metal5 often, around held clock wires and
  their halos, so the gap is far larger on ``step2`` than on ``step1``
  (0.023 ns there: +1.419 ns in the flow, +1.396 ns at sign-off).
* **Most of the arrival shift at existing sinks came from the second to the
  fifth track beside clock wires.** An extraction with every coupling kept
  (the stage's rules, no coupling threshold, a reach of 12 tracks) of
  ``step1`` and of eco_03's ``step2`` compared net by net: the 343 clock
  trunks (nets that drive only clock buffers) gained 45.7 fF in all, 30 of
  them more than 1 fF, up to +4.96 fF on ``clknet_2_0__f__00491_``; the
  1,431 leaves gained 80.0 fF, up to +6.84 fF. Pairs of a trunk and
  another net whose coupling grew by 0.3 fF or more gained 380 fF; placed by
  the geometry of their wires in the DEF (305 fF of it; the rest could not be
  matched by name), ECO wires on the same layer gave 154 fF on the second
  track (0.84 um between centres), 70 fF on the third, 30 fF on the fourth,
  25 fF on the fifth, 13 fF further out and 2 fF on the first, which the
  halo had blocked; 4 fF came at other spacings and 7 fF from wires two
  layers away. Crossings on the layers above and below, which the eco_03
  record named as the cause, give 0.1 to 0.3 fF each and are the smaller
  part (82 fF in pairs under 0.3 fF). One repair net of ECO B,
  ``net11670``, ran about 310 um on Metal4 1.2 um from
  ``clknet_6_25__f_clk`` and added 11.5 fF to it.
* **A net that no stage rerouted ended at 97.8 % of its capacitance
  limit** (``u_expo.g_capture[0].word[20]``, by ECO B's wires beside it).

Fixes (commit 3acd5a0)
----------------------

* Each ECO stage sets the resistance of every cut layer to the technology
  LEF's value after reading the database (Cont 22, Via1 to Via4 20,
  TopVia1 4.0 and TopVia2 2.2 ohms a cut). ``step1``'s flow is frozen and
  keeps 2 ohms; the next base should carry the same line.
* Clock halos block five tracks on either side of a trunk's wires and two
  beside a leaf's (one beside every clock wire in eco_03), open where a
  signal wire lay at the start of the stage, so that a new wire may take the
  place of one that was there, or lies now. The global router sees them as
  well as the detailed router: in a trial where only the detailed router
  saw halos of that width, it left its guides around them, a net of ECO A
  went from 302 to 756 um, and ECO B's setup fell to +0.849 ns.
* While a leaf's branch to a new flip-flop is routed, the halos give way
  within 2 um of that leaf's wires and pins; with wider halos the router had
  otherwise taken parts of both leaves' wires off to reach the new sinks.
* Nets that a stage does not reroute are held to the same margins as those
  that it creates or reroutes once their extracted capacitance at the slow
  corner moves by more than 1.5 fF (0.5 % of the common 300 fF limit); the
  stage reports how many (``eco_nets_coupled``).

Trials
------

On the release 1.1 base, with the stages' code of the commit but for the
settings named, six threads unless stated; stage figures from each stage's
report (setup with 20-ohm cuts), arrival figures from an extraction of both
layouts with 20-ohm cuts at the slow corner, through ``make
check-clock-wires`` with the SPEFs named by hand.

.. list-table::
   :header-rows: 1

   * - ECO B
     - eco_03
     - halos 5 / 2, detailed router only
     - 3 / 1, both routers
     - 5 / 2, both routers
     - 1 / 1, both routers (three threads)
   * - clock nets changed
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, func slow, at the end (stage)
     - +1.385 ns (2-ohm cuts)
     - +0.849 ns
     - +1.337 ns
     - +1.269 ns
     - +1.289 ns
   * - new cells from their aims, worst and mean
     - 597.4, 17.92 um
     - 597.4, 16.73 um
     - 597.4, 17.49 um
     - 367.1, 16.43 um
     - 597.4, 16.72 um
   * - arrival shift at existing sinks, median and 99th percentile of magnitude
     - 9.7, 20.1 ps
     - not measured
     - 2.5, 10.0 ps
     - 0.7, 12.6 ps
     - not measured
   * - largest shift, earlier and later
     - -2.3, +26.8 ps
     - not measured
     - -13.3, +16.0 ps
     - -15.1, +14.1 ps
     - not measured
   * - stage result
     - passed
     - passed
     - passed
     - passed
     - failed: ``u_expo.g_capture[0].word[22]`` over its limit

A first pair of trials with halos of 5 / 2 and 8 / 3 for the detailed router
alone also took parts of the two leaves' wires off while routing their
branches (both failed their clock wire count, and 8 / 3 left one Min Area
marker); the 8 / 3 layout's arrivals had a median shift of 1.6 ps. The
settings of 5 / 2 with both routers give the smallest median shift, the
least new coupling and the nearest new cells, so they are the stages'
defaults (``ECO_TRUNK_HALO`` and ``ECO_LEAF_HALO`` set others for a trial).
The trial of 3 / 1 kept 0.07 ns more setup; one trial each does not separate
that from the spread of the router.

With 5 / 2 the trunks' coupling changed by -39.1 fF in all; 3 trunks gained
more than 1 fF (eco_03: 30), the most +1.43 fF (eco_03: +4.96 fF). The leaves
changed by +24.0 fF in all (eco_03: +80.0 fF). What is left is mostly
coupling that ECO B takes away: 15 trunks lost more than 1 fF, in both runs,
the most ``clknet_2_2_0_clk`` (-8.3 fF), beside which ``step1`` ran
``net5431`` and ``net5433``, repair nets of logic that ECO B replaced. Their
removal makes the clock earlier at the sinks below (up to -15.1 ps at
``u_fifo_child1.count[0]``). The halos let a new wire take such a place, but
nothing makes the router put one there.

Result
------

Stage figures from each stage's report, against eco_03's.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A eco_03
     - ECO A eco_04
     - ECO B eco_03
     - ECO B eco_04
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
     - 1,610
     - 1,852
     - 1,696
     - 2,181
   * - highest capacitance and slew share on those nets
     - 79.3%, 76.0%
     - 84.7%, 76.2%
     - 84.8%, 88.7%
     - 84.1%, 87.9%
   * - new cells from their aims, worst and mean (after legalizing)
     - 73.3, 6.52 um
     - 73.3, 6.52 um
     - 259.0, 14.83 um
     - 259.0, 14.85 um
   * - the same at the end of the stage
     - 73.3, 7.03 um
     - 73.3, 7.13 um
     - 597.4, 17.92 um
     - 367.1, 16.43 um
   * - setup WNS, func slow, before and after (stage's timing)
     - +1.419, +1.418 ns (2-ohm cuts)
     - +1.395, +1.387 ns
     - +1.418, +1.385 ns (2-ohm cuts)
     - +1.387, +1.269 ns
   * - hold WNS, func fast, before and after
     - +0.121, +0.121 ns
     - +0.105, +0.105 ns
     - +0.121, +0.121 ns
     - +0.105, +0.105 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ``step2`` layout is the same, byte for byte, as the trial of 5 / 2 with
both routers above. With the cuts at 20 ohms, ``step1`` itself reads
+1.395 ns in the stage, against +1.419 ns with 2 ohms and +1.396 ns at
sign-off.

Sign-off
--------

``frn`` passed (30 checks, DRC with the kit's extra rules) with route_04's
figures. ``frn_eco`` passed 30 checks, DRC with the extra rules among them,
and failed ``faults``::

    error clock_wire_moved: the command fails without the fault

The planted fault's command read the flow's own parasitics of both
revisions, and those no longer compare: ``step1``'s flow extracts with
2 ohms a cut and the ECO stages now with 20, which moved every arrival at
the slow corner by up to +57.7 ps on the clean copy. Commit f0780d8 has the
fault's run compare the wires alone; the check of ``make signoff-scripts``,
on sign-off's parasitics, is unchanged.

Figures of ``frn_eco`` on this layout: setup +1.309 ns (eco_03: +1.164 ns;
``step1`` +1.396 ns), hold +0.107 ns, port skew 0.141 ns, power 34.26 mW,
1,830 cells added and 1,106 removed by the frozen check's count, 5,003 nets
rerouted, 42,155 placed cells. The worst capacitance, 285.7 of 300 fF
(95.2%), lies on ``u_expo.g_capture[0].word[22]``, which neither stage
rerouted: ``step1``'s weakest net (276.5 fF), which ECO B's wires beside it
took up by 6.0 fF on the stage's extraction. The stages should have held it
to 85% and did not: the threshold for a changed capacitance was written in
picofarads (0.0015) and compared with the timer's values in farads, so no
net ever counted (``eco_nets_coupled 0`` in both stages). Commit 31cc954
mends the unit and stops the stage if the values are not in farads; run
eco_05 is the layout that it gives.
