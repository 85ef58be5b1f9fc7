route_frn6_05: frn6 with delay cells as the lane inputs' port buffers, release 2.2
==================================================================================

route_frn6_04 (release 2.1) left 757 of its 1,354 hold cells on the lane data inputs
(``lane_ax``, ``lane_ay``, ``lane_az``, ``lane_pot``, 768 ports) into their aligners. Each of
those ports drove its port buffer (``sg13g2_buf_1``, from ``buffer_ports``) and then a hold cell: the inputs' minimum
delay of 0 ns counts from the mean clock arrival, and the aligners' leaves arrive 65 to 77 ps
after it at the fast corner, so the path from the port needs about 0.14 ns more than a buffer gives
to cover that clock term, the 50 ps of hold uncertainty and the flow's 0.02 ns margin, and the hold
cell gave it. This run
changes one setting of this level in frn6/settings.tcl:

- ``delay_port_buffers`` makes the port buffer of each of the 768 lane data inputs a
  ``sg13g2_dlygate4sd1_1``, held as placed (flow/place.tcl, after ``buffer_ports``). The delay
  cell is the port buffer and the hold delay in one cell. The setting is empty in
  flow/settings.tcl, so ``step1`` and ``step2`` rebuild route_04 and eco_05 byte for byte.

RTL, outline, floorplan, power grid, scan, clock tree settings and margins are route_frn6_04's.
Placement changes with the new port buffers.

Trials before this run
----------------------

route_frn6_04's record put 1,038 of its hold cells at the clock tree stage, on placement
estimates, and said that some of them might buy more than the margin on extracted wires. A new
setting, ``hold_repair_stages`` (default ``cts global_route``), names the stages that repair hold
ahead of the routed repair, which always runs. frn6/trial_hold_stages.tcl keeps route_frn6_04's
settings and leaves out the early stages (8 threads, flow's own figures, not signed off):

.. list-table::
   :header-rows: 1

   * - hold repair at
     - hold cells in ``final.def``
     - setup, slow (flow)
     - hold, fast (flow's final report)
   * - clock tree stage, global route, routed (route_frn6_04)
     - 1,354
     - +1.350 ns
     - +0.049 ns
   * - global route and routed (``TRIAL_HOLD_STAGES=global_route``)
     - 1,766
     - +1.225 ns
     - +0.065 ns
   * - routed alone (``TRIAL_HOLD_STAGES=``)
     - 1,712
     - +1.225 ns
     - +0.063 ns

Repairing later, on better wires, gave more hold cells, not fewer, and cost 0.125 ns of setup, so
the early repair stays. The cells on the lane inputs were needed, and the cure is a port buffer
with the delay built in. The same port-buffer change alone (the files of commit 9775ac5) gave 745
hold cells, setup +1.381 ns and fast hold +0.058 ns on the flow's figures; that is this run.

Layout and sign-off
-------------------

This layout was made from the files of commit 9775ac5 (``make frn6-finish``, 53 s from the
synthesized netlist to GDS on 8 threads) and again, identical byte for byte (``final.def`` sha256
537fc1ad...), by ``make signoff RECORD=1`` in a clean clone of commit 9775ac5 with an empty build
folder. In that clone ``step1`` and ``step2`` were rebuilt byte for byte as route_04 (ea2bf288...)
and eco_05 (f9804d8d...), and ``frn`` and ``frn_eco`` passed beside ``frn6`` (30 and 31 checks).
The clone's ``frn6`` sign-off run (5 jobs, side by side with the other two)::

    PASS  lvs          11 of 11 items passed, 744 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  gatesim      20 of 20 items passed, 891 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 3363 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1553 s
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record

The eight planted faults were each caught (the late uplink register read 2.261 ns of port skew
against 0.5). The same build's own scripts passed on this layout: scan shift through every chain
(seven of 1,100, one of 1,095), the four-state reset (12 control outputs sampled 871 times, none
unknown), current density, clock slew, the floorplan and keep-out targets, and metal density. The
hand-off views' check passed too (10,035 figures a corner).  ``make signoff-release`` then gave ``SIGNOFF PASS frn6: 31
passed``, with the record check's 24 figures against the rows that this run wrote, and ``frn`` and
``frn_eco`` passed beside it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route_frn6_04
     - route_frn6_05
   * - setup, slow corner
     - +1.349 ns; typical +2.830, fast +3.289; shift +17.835
     - +1.377 ns (bank1's read, ``A_DOUT[5]`` into ``u_expo.g_capture[1].word[5]``);
       typical +2.990, fast +3.428 (both an output: ``host_ready``, ``child2_credit``);
       shift +17.952
   * - hold, fast corner
     - +0.034 ns (``lane_ax[23]`` into its aligner); slow +0.173, typical +0.091
     - +0.070 ns (``lane_ay[2]`` into ``u_band[1].u_lane[0].u_align.value[2]``, both modes);
       slow +0.237, typical +0.126
   * - flow's hold at the fast corner on its repair extraction (make frn6-hold-gap)
     - +0.030 ns
     - +0.063 ns, 7 ps below sign-off's
   * - hold cells (``make frn6-hold-cells``)
     - 1,354: 770 on port inputs, 560 at SRAM inputs, 13,668 um2
     - 745: 137 on port inputs, 579 at SRAM inputs, 5 at scan inputs, 20 between the clocks,
       9,368 um2
   * - cells placed, cell area, utilization
     - 51,638, 957,247 um2, 48.7 %
     - 50,687, 957,267 um2, 48.7 %
   * - clock tree of ``clk`` (make frn6-clock-figures)
     - 2,303 buffers and inverters, 13 levels, 1,668 leaves
     - 2,272 buffers and inverters, 13 levels, 1,663 leaves of at most 6 sinks
   * - clock latency (slow, typical, fast; mean at the port registers), skew, clock-pin slew at
       typical
     - 1.448, 0.932, 0.647 ns; 0.169 ns; 53.6 ps
     - 1.476, 0.950, 0.659 ns; 0.144 ns; 53.0 ps
   * - port-register skew, slow corner
     - 0.066 ns (``clk``), 0.022 ns (``apb_pclk``), 0.105 ns in shift
     - 0.072 ns (``clk``, limit 0.5), 0.018 ns (``apb_pclk``, limit 0.6), 0.075 ns in shift
       (limit 1.2)
   * - power at typical on the workload, clock share
     - 39.4 mW, 7.7 mW
     - 39.5 mW, 7.8 mW
   * - worst slew, worst capacitance, share of the limit
     - 63 %, 65 %
     - 61 % (bank0's ``A_ADDR[5]``, 0.364 of 0.595 ns), 69 % (the uplink buffer's
       ``B_DOUT[29]``, 44.1 of 64 fF)
   * - IR drop
     - 0.047 % VDD (0.56 mV), 0.036 % VSS
     - 0.057 % VDD (0.69 mV, at the delay cell that buffers ``lane_az[81]`` on the west edge), 0.034 % VSS
   * - wire length, vias
     - 2.96 m, 401,395
     - 2.95 m, 397,866
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean (452,588 instances, 52,068 nets, 1,159 ports compared)
   * - current density (own script), worst share of a limit
     - 0.213 (a VDD Metal1 rail)
     - 0.195 (a VSS Metal1 rail)
   * - metal density (own script), worst window
     - Activ 32.9 %, metals at most 28.6 %
     - Activ 32.9 %, metals at most 28.5 % (limits 65 % and 75 %)
   * - insertion delay of ``clk``'s 8,684 registers, mean (min to max), and their skew, own
       clock script (slow, typical, fast)
     - 1.580 (1.490 to 1.694), 1.029, 0.723 ns; 0.204, 0.137, 0.097 ns
     - 1.590 (1.488 to 1.672), 1.030, 0.719 ns; 0.184, 0.131, 0.105 ns
   * - hand-off views against the layout, most optimistic model figure
     - +4.2 ps (slow), +2.0 (typical), +2.7 (fast)
     - +1.8 ps (slow), +1.4 (typical), +3.5 (fast, the period of ``clk``); bound 10 ps

The gap between the flow's hold and sign-off's
----------------------------------------------

``make frn6-hold-gap`` with this run's sign-off, functional mode (shift mode the same to 0.1 ps),
flow less sign-off:

.. list-table::
   :header-rows: 1

   * - endpoint class (endpoints)
     - route_frn6_04, largest gap (p99)
     - route_frn6_05, largest gap (p99)
   * - SRAM inputs (207)
     - +9.3 ps (+7.8)
     - +9.5 ps (+8.0)
   * - register data inputs (1,506)
     - +6.0 ps (+3.5)
     - +6.1 ps (+4.3)
   * - data inputs from ports (988)
     - +3.8 ps (-1.8)
     - +2.8 ps (-3.0)
   * - scan inputs (8,384)
     - +5.0 ps (+2.5)
     - +6.2 ps (+2.7)

The largest gap away from the SRAM inputs is 6.2 ps, so the 0.02 ns margin still covers it about
three times over. At the worst endpoint the flow is 7 ps pessimistic.

Hold cells
----------

``make frn6-hold-cells`` (3 threads, this layout's stage DEFs with the parasitics of the sign-off
run above) counts 537 cells from the clock tree stage and 208 at global route, and none in the
routed repair. By endpoint class, functional mode:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - route_04 cells
     - route_frn6_04 cells
     - route_frn6_05 cells (endpoints)
   * - SRAM inputs
     - 610
     - 560
     - 579 (304)
   * - scan inputs
     - 748
     - 0
     - 5 (5)
   * - register data inputs
     - 175
     - 1
     - 1 (1)
   * - data inputs from ports
     - 205
     - 770
     - 137 (137)
   * - between ``clk`` and ``apb_pclk``, shift mode
     - 37
     - 23
     - 20 (10)

This record first gave two counts of cells at SRAM inputs, 579 in the table and 552 in the text
(from ``make frn6-clock-figures``). They count different things. The table classes a cell by the endpoint of the worst
hold path through it on sign-off's parasitics: 579 cells end at an SRAM input, which keeps the
plan's 0.1 ns. The clock figures class a cell by its fanout, following buffers and delay cells
alone: 552 cells reach an SRAM pin that way. The other 27 reach the SRAM through a logic gate, for
example ``hold9978`` into ``_33414_`` (an inverter) into ``A_DIN[2]`` of bank 0. Every one of the
552 is among the 579.

113 of the 137 port-input cells sit on lane inputs (92 on ``lane_ay``, 14 on ``lane_az``, 7 on
``lane_pot``), the rest on ``host_wdata``, ``host_addr`` and ``up_credit``. All went in at global
route. On sign-off's parasitics, without their cells, 135 of the 137 endpoints would meet hold by
0.05 to 0.1 ns and 2 by under 0.05 ns, so most of them buy more than the 0.02 ns margin: the
global route's wires read these paths faster than the extracted ones, which this run does not
analyse further. Of the 998 port-input endpoints within 0.3 ns of a hold miss, 801 would meet
sign-off's hold by 0.05 to 0.1 ns without any hold cell; the worst hold of the block, +0.070 ns on ``lane_ay[2]``,
is such an endpoint, with its delay cell alone.

The count stands at 745 against route_frn6_04's 1,354 and route_04's 1,786, for the same cell area
(957,267 against 957,247 um2). The 768 delay cells take 5,574 um2 more than the ``sg13g2_buf_1``
that they replace. The 609 fewer hold cells take 4,300 um2 less, and the rest of the design about
1,250 um2 less: 342 fewer other cells, among them 777 fewer ``sg13g2_buf_1`` besides the port
buffers and 31 fewer in the clock tree, and some larger ones (``sg13g2_inv_8`` +59,
``sg13g2_sdfrbpq_2`` +25).
