route_frn6_02: frn6 with its own flow settings, signed off in release 2.0
==========================================================================

After route_frn6_01 the derivative took the flow settings that the base's records called for, each
as a setting of this level in frn6/settings.tcl: cut resistances from the technology LEF (20 ohms a
Via1 to Via4 cut where the platform gives 2), a hold margin of 0.05 ns on every endpoint and 0.1 ns
at the SRAM inputs alone (set as extra hold uncertainty on the SRAMs' clock pins, in the flow only),
and routed hold repair on an extraction at the fast corner's capacitance (times 0.88) after setup
and limits were repaired at the slow corner's (times 1.12). The base's defaults still rebuild
route_04's ``final.def`` byte for byte. This layout was made at commit 8a16357 (81 s on 8
threads) and again, identical byte for byte, by ``make signoff RECORD=1`` in a clean clone of
commit a77ae0e, whose ``frn6`` sign-off run is the one below (5 jobs, side by side with ``frn``
and ``frn_eco``, 2 hours)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 1282 s
    PASS  gatesim      20 of 20 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 5730 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1680 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - route_frn6_01
     - route_frn6_02
   * - setup, slow corner (sign-off)
     - +1.375 ns
     - +1.341 ns (``u_expo.held_pid[2]`` to ``u_lane_ctrl.particle_exp[22]``)
   * - hold, fast corner (sign-off)
     - +0.084 ns
     - +0.075 ns (``lane_ax[13]`` into its aligner's input register)
   * - flow's hold at the fast corner, and its gap to sign-off
     - +0.133 ns, 49 ps
     - +0.098 ns, 23 ps
   * - hold cells
     - not kept
     - 1,660 (route_04: 1,786)
   * - cells placed, cell area, utilization
     - 51,279, 957,898 um2, 48.7 %
     - 52,159, 960,505 um2, 48.8 %
   * - worst slew, worst capacitance, share of the limit
     - 80 %, 50 %
     - 75 % (bank 0's ``A_ADDR[1]``, 0.449 of 0.595 ns), 54 % (an SRAM output, 34.3 of 64 fF)
   * - port-register skew, slow corner
     - 0.150 ns
     - 0.131 ns (``clk``, limit 0.5), 0.012 ns (``apb_pclk``, limit 0.6), 0.167 ns in shift (limit 1.2)
   * - clock latency, skew, clock-pin slew at typical
     - 1.495 ns, 0.322 ns, 56.7 ps
     - 1.486 ns, 0.266 ns, 56.6 ps
   * - power at typical on the workload, clock share
     - 39.2 mW
     - 39.2 mW, 7.4 mW
   * - IR drop
     - 0.035 %
     - 0.036 % VDD (0.43 mV), 0.029 % VSS
   * - wire length
     - 3.14 m
     - 3.16 m
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean (459,575 instances, 53,540 nets, 1,159 ports compared)

The flow's fast-corner hold now lies 23 ps above sign-off's, inside the 0.05 ns margin, where the
one extraction at the slow corner's capacitance had read 49 ps high. Setup gave up 34 ps to the
LEF's cut resistances, which the flow now sees as sign-off does. No net stands above 85 % of its
capacitance limit or 90 % of its slew limit: sign-off's worst pins are SRAM pins at 54 % and
75 %, and every logic net lies under them. The eight planted faults of frn6's own scripts and of
port-register skew were each caught (the late uplink register read 2.340 ns of port skew against
0.5).

Not run on this layout before the release: the floorplan check's west pin pitch, added after
commit a77ae0e (it passes on this layout, 5.04 um on Metal5 and 2.52 um at one band boundary on
Metal3). The flow's 0.1 ns at the SRAM inputs was not split out in sign-off's figures, and the
hold-cell breakdown below is the only account of where the cells went.

Hold cells
----------

``make frn6-hold-cells`` (scripts/hold_cells.tcl, 3 threads) read this layout's stage DEFs with
sign-off's fast parasitics of the release run. By stage: 932 cells from the clock tree stage, 100
at global route and 628 in the routed repair on the fast corner's extraction. By endpoint class in
shift mode, where every cell has a hold path, against route_04 (run record route_04_hold):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - route_04 cells (endpoints)
     - route_frn6_02 cells (endpoints)
   * - SRAM inputs
     - 610 (273)
     - 598 (276)
   * - scan inputs
     - 748 (618)
     - 23 (20)
   * - register data inputs
     - 175 (153)
     - 15 (12)
   * - data inputs from ports
     - 205 (151)
     - 994 (680)
   * - between ``clk`` and ``apb_pclk`` (shift only)
     - 37 (12)
     - 22 (11)
   * - outputs and others
     - 11 (7)
     - 8 (6)

The 0.1 ns margin on every endpoint is what padded route_04's scan and register inputs, and with
0.05 ns they take 38 cells instead of 923. The port inputs went the other way: 923 of the 994 cells
sit on the six lanes' data inputs into their aligners (``lane_ax`` to ``lane_pot``), whose input
delay of 0 ns counts from the mean clock arrival while the aligners' leaves arrive 0.04 to 0.08
ns after it. Without their cells, 31 of these endpoints would miss hold at sign-off, 567 would
meet it by under 0.05 ns and 82 by 0.05 to 0.1 ns. So about 840 cells on the lane inputs buy only
the flow's margin at endpoints that sign-off passes without them. A margin that leaves the port
inputs out, or lets the tree bring the aligners' leaves nearer the mean, is the remedy; it is
untried, and the count stands at 1,660 against route_04's 1,786 with a third more flip-flops.
