route_04: clock pin buffers, electrical margins and sign-off's slow wires
=========================================================================

This run is the base revision ``step1`` of release 1.0, and the frozen
database that the second stepping (run eco_02) is cut from. It was made by
``make signoff RECORD=1`` in a clean clone of commit 910e757 with an empty
build folder: synthesis to GDS, the ECO stages of ``step2``, the whole
sign-off runs of ``frn`` and ``frn_eco`` side by side, then the project's
own scripts and the hand-off views' check on both layouts. The command
ended with exit status 0. Release runs of both configurations followed in
the same clone (``make signoff-release``, section Release).

Causes
------

Three faults of route_03 and eco_01 were found after they were signed off.

* The hand-off views failed their own check at the slow corner (up to
  11.7 ps optimistic against the plan's 10 ps): the ``clk`` pin reached the
  tree's root buffer over about 605 um of unbuffered wire, which flat timing
  sees as resistance and a Liberty model only as pin capacitance.
* Sign-off times the slow corner with the kit's extraction capacitance
  times 1.12, and the flow extracted at nominal. The step1 paths, which end
  at the SRAMs, read alike either way (+1.413 ns in the flow against +1.415
  at sign-off in route_03), but on the second stepping's long new wires the
  flow read +1.507 ns where sign-off read +0.927 ns on the same path, so the
  ECO repair never saw that path.
* On a trial layout with the clock pin buffers, the second stepping's
  reroute took a flip-flop's net in ``u_expo`` (about 1,700 um around the
  exponent banks) from under 276.5 fF to 301.7 fF against the cell's 300 fF,
  and sign-off's electrical check failed. With the scaled extraction a
  second trial took another existing net of 1,500 um from 210 to 363.5 fF.
  The ECO stage had not looked at electrical limits at all.

Fixes (commits 62c7333 and 910e757)
-----------------------------------

* Each clock pin drives one ``sg13g2_buf_8`` placed 3 um inside the core
  beside the pin, inserted after the tree is built and kept through repair
  (``clock_port_buffer`` in the flow's settings, flow/cts.tcl).
* Electrical repair keeps 15% of each capacitance limit and 10% of each
  slew limit in hand on estimated wires (``cap_margin``, ``slew_margin``).
* The flow extracts from a run-time copy of the kit's rules with every
  capacitance times 1.12 (``extraction_scale``); the copy is written into
  the stage's build folder, and the stage stops if no pattern was scaled.
* The ECO stage extracts after its route, frees every net over a slew,
  capacitance or fanout limit for buffering with the new logic, and fails
  when a limit is still broken at the end.
* ``make signoff`` runs both revisions' sign-off side by side and adds the
  views and their check; ``make signoff-release`` runs the release runs on
  the layouts as they stand.

The floorplan, pins and SRAM placement are those of route_03; placement
repair now keeps the margins, so every stage from placement on changed.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, func slow
     - hold WNS, func fast
     - hold WNS, shift fast
   * - placement (ideal clocks)
     - +1.378 ns
     -
     -
   * - clock tree
     - +1.359 ns
     - +0.100 ns
     - +0.100 ns
   * - global route
     - +1.427 ns
     - +0.100 ns
     - +0.100 ns
   * - detailed route
     - +1.419 ns
     - +0.079 ns
     - +0.079 ns
   * - ECO on extracted wires and final
     - +1.419 ns
     - +0.121 ns
     - +0.121 ns

Global route had no overflow, and the router and antenna checks ended with
no violation. The tree of ``clk`` has 1,743 buffers and inverters (the port
buffer included) on 1,355 leaves in 11 levels, and the routed design has
1,786 hold cells: 603 in front of SRAM inputs, 744 on scan inputs, 418 on
functional data inputs and 21 elsewhere (``make clock-figures``). Route_03
had 1,320; the rise, mostly on data inputs, was not analysed.

Sign-off
--------

``signoff run signoff/frn.toml -j 7 --record``, side by side with that of
``frn_eco``, took about 85 minutes, most of them in DRC with the kit's
extra rules (4,958 s)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS frn: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - route_03
     - route_04
   * - setup slack, func slow
     - +1.415 ns
     - +1.396 ns (SRAM read of ``u_expo.u_bank1`` to its capture register)
   * - hold slack, worst of both modes and three corners
     - +0.113 ns
     - +0.107 ns (fast, ``test_si[5]`` into a scan input)
   * - flow's own final setup and hold (fast)
     - +1.413, +0.121 ns
     - +1.419, +0.121 ns
   * - clock latency (mean, slow), skew
     - 1.40 ns, 0.50 ns
     - 1.83 ns, 0.25 ns
   * - port skew, worst (bound 0.5 ns)
     - 0.398 ns
     - 0.138 ns
   * - capacitance, worst pin against its limit (slow)
     - 40.4 of 64 fF (an SRAM output)
     - 276.5 of 300 fF (``u_expo.g_capture[0].word[22]``)
   * - placed cells, cell area
     - 41,531, 778,140 um2
     - 41,428, 783,008 um2
   * - wire
     - 2.63 m
     - 2.63 m
   * - power at typical, of it sign-off's clock figure
     - 33.3 mW, 6.4 mW
     - 34.2 mW, 7.2 mW
   * - static drop, worst rail
     - 0.47 mV (0.039%)
     - 0.56 mV (0.047%)

The clock latency rose with the port buffer (0.12 ns at the slow corner)
and a tree of 11 levels against 10; the skew halved. The die area goal of the lock
reads 3,056,194 um2.

Own scripts
-----------

Run by ``make signoff`` on this layout: all passed::

    scan: 8 chains shifted, 0 failures
    reset: 12 control outputs sampled 871 times after reset, 0 unknown
    check_current: 0 failures
    clocks: func slow_1p08V_125C clk 7120 register clock pins, insertion delay
        min 1.816 mean 1.944 max 2.087 ns, skew 0.271 ns
    check_floorplan: 0 failures (keep-out: 0 rows inside or within 1.92 um of it)
    density: pass, 15 maximum rules met, 14 minimum rules below without fill
    signoff-scripts: all passed

Hand-off views
--------------

``make views check-views REVISION=step1``, also run by ``make signoff``,
passes at every corner. The most optimistic model figure at each corner
(model's slack less the layout's, bound 10 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - route_03
     - route_04
   * - slow
     - +11.6 ps (failed)
     - +2.2 ps (hold of ``host_wdata[26]``)
   * - typical
     - +9.7 ps
     - +1.9 ps
   * - fast
     - +9.2 ps
     - +1.4 ps

Release
-------

``make signoff-release`` in the same clone, after the record runs::

    frn release: SIGNOFF PASS frn: 31 passed; not applicable: frozen, rebuilt, levels

Its record check compared 24 figures with runs/signoff.csv and passed. DRC
in a release run leaves out the kit's extra rules, as the command does at a
release of over 10,000 cells; the record run ran them.
