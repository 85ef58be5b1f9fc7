route_frn6_01: frn6 to GDS with the base's flow settings, first sign-off
=========================================================================

The first full pass of ``frn6`` (``make frn6-finish``, commit d6da90b, 8 threads, 88 s) used the
base's flow settings on frn6's outline and pins: 0.1 ns of hold margin on every endpoint, one
extraction at the slow corner's capacitance, the platform's cut resistances. Sign-off then ran
every check in both modes (``signoff run signoff/frn6.toml``, 7 jobs, 96 minutes, 89 of them in
DRC with the kit's extra rules). The layout was not kept: the flow settings of run route_frn6_02
replaced it while DRC ran, after the run had taken its own copies of the DEF and GDS (in its
``layout`` and ``drc`` folders, within its first six minutes).

Every check passed but ``record``, which had no row of ``frn6`` yet::

    PASS  equiv        6 of 6 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  gatesim      20 of 20 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 476 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  lvs          11 of 11 items passed, 724 s
    PASS  drc          3 of 3 items passed, 5340 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL frn6 (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - route_frn6_01 (sign-off)
   * - setup, slow corner
     - +1.375 ns (bank 1's read into ``u_expo.g_capture[1].word[3]``)
   * - hold, fast corner
     - +0.084 ns (``child2_data[26]`` into its link register)
   * - flow's own hold at the fast corner
     - +0.133 ns, so the flow read 49 ps better than sign-off
   * - cells placed, cell area, utilization
     - 51,279, 957,898 um2, 48.7 %
   * - worst slew, worst capacitance against the limit
     - 0.477 of 0.595 ns (80 %, bank 0's ``A_ADDR[5]``), 31.7 of 64 fF (50 %, an SRAM output)
   * - port-register skew
     - 0.150 ns against 0.5 (``clk``), 0.011 ns against 0.6 (``apb_pclk``)
   * - clock latency, skew, clock-pin slew at typical
     - 1.495 ns, 0.322 ns, 56.7 ps
   * - power at typical on the workload, IR drop
     - 39.2 mW, 0.035 %
   * - DRC, LVS
     - 0 markers, clean
   * - bench at six lanes
     - 690.05 M/s, lane rate 1.0, 8 cycles a particle, merge latency 8

The six-lane function, the outline and the pins passed sign-off at the first try, and gatesim ran
the locked bench on the synthesized and final netlists from three random starts and all ones
(20 runs), which answers the review's DV1 at gate level. The exponent banks' read paths bind
setup, and their capture nets stay far from the capacitance limit (DV2). Two findings went into
route_frn6_02. The flow's hold at the fast corner read 49 ps better than sign-off's, against 13
ps on the base, so hold is now repaired on an extraction at the fast corner's capacitance, with
the LEF's cut resistances. The 0.1 ns margin on every endpoint was still only a margin: the 0.084
ns left at sign-off is its remainder, and route_04_hold showed what it costs in hold cells.
