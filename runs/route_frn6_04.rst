route_frn6_04: frn6 with a clock tree of buffers and inverters and the measured hold margin, release 2.1
=========================================================================================================

route_frn6_03 (release 2.0) left two weaknesses in ``frn6``'s clock and hold work. The tree
builder had made ``clk``'s tree of buffers alone, 1.95 ns of latency at the slow corner, and the
flow kept 0.05 ns of hold in hand on every endpoint. The plan set that margin "until measured", and
most of route_frn6_03's 2,293 hold cells bought only the margin. This run changes two settings
of this level in frn6/settings.tcl and nothing else:

- ``clock_tree_cells`` names four inverters and four buffers (``sg13g2_inv_2`` to ``_16``,
  ``sg13g2_buf_2`` to ``_16``) to the tree builder, as the trial after release 2.0 did
  (frn6/trial_tree_cells.tcl, which keeps that trial's 0.05 ns margin and rebuilds its layout byte
  for byte);
- ``hold_margin`` is 0.02 ns on every endpoint, from the gap measured below; the SRAM inputs keep
  0.1 ns (``sram_hold_margin``), as the plan asks.

RTL, outline, floorplan, power grid, scan and every other setting are route_frn6_03's, and
``placed.def`` is route_frn6_03's byte for byte; so are the exponent banks' wires
(scripts/bank_wires.tcl: capture words at most 480 and 630 um). The base's
defaults are unchanged, so ``step1`` and ``step2`` rebuild route_04 and eco_05 byte for byte.

The gap between the flow's hold and sign-off's
----------------------------------------------

``make frn6-hold-gap`` (scripts/hold_gap.tcl and scripts/hold_gap_compare.tcl, added with this
run) extracts a routed layout as the flow's routed hold repair does: capacitance times 0.88, the
technology LEF's cut resistances, one corner and one mode a session. It takes the fast-corner hold
slack of every endpoint within 0.25 ns of a miss, and sets it against the slack at the same endpoint
in sign-off's timing table (``timing/MODE/fast_1p32V_m40C/sta.tsv``) of a run of the same
``final.def``. A positive gap means the flow is optimistic. Functional mode; shift mode gave the same
figures to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - endpoint class (endpoints in route_frn6_03)
     - route_frn6_03, largest gap (p99)
     - tree trial, largest gap (p99)
     - route_frn6_04, largest gap (p99)
   * - SRAM inputs (252)
     - +11.1 ps (+9.1)
     - +9.7 ps (+7.3)
     - +9.3 ps (+7.8)
   * - register data inputs (1,510)
     - +5.7 ps (+3.9)
     - +5.3 ps (+3.4)
     - +6.0 ps (+3.5)
   * - data inputs from ports (988)
     - +3.7 ps (+2.1)
     - +4.1 ps (-1.6)
     - +3.8 ps (-1.8)
   * - scan inputs (8,386)
     - +4.9 ps (+2.9)
     - +4.9 ps (+2.5)
     - +5.0 ps (+2.5)
   * - resets, clock gates, outputs (56)
     - -12.3 ps
     - +1.0 ps
     - -1.7 ps

The flow's repair extraction is at most 6 ps optimistic at any endpoint that is not an SRAM input, and
11.1 ps at the SRAM inputs, which keep 0.1 ns. The 23 ps "gap" that the documents gave for
route_frn6_02 compared the worst slack of the flow's final report with sign-off's. That report
extracts both corners with the slow corner's capacitance. It is not the extraction that repairs hold.
A margin of 0.02 ns covers the largest measured gap about three times over. The measurement
judges nothing; it stops with an error, and was seen to, on a sign-off run of another layout (the
two ``final.def`` differ), on an unparsed slack and on an endpoint that sign-off does not time.

Layout and sign-off
-------------------

This layout was made from the files of commit 292d555 (``make frn6-finish``, 62 s from the synthesized netlist to GDS on 8 threads) and again,
identical byte for byte (``final.def`` sha256 634e0684...), by ``make signoff RECORD=1`` in a
clean clone of commit 292d555 with an empty build folder. That clone's ``frn6`` sign-off run is the one below (5 jobs, side by side
with ``frn`` and ``frn_eco``, which passed on route_04 and eco_05, rebuilt byte for byte)::

    PASS  lvs          11 of 11 items passed, 725 s
    PASS  ir           2 of 2 items passed, 1452 s
    PASS  mutants      2 of 2 items passed, 1903 s
    PASS  drc          3 of 3 items passed, 3770 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1801 s
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record

The eight planted faults were each caught (the late uplink register read 2.282 ns of port skew
against 0.5). The same build's own scripts passed on this layout: scan shift through every chain
(seven of 1,100, one of 1,095), the four-state reset, current density, clock slew, the floorplan
and keep-out targets, and metal density. The hand-off views' check passed too. ``make signoff-release`` then gave ``SIGNOFF PASS frn6: 31
passed``, with the record check's 24 figures against the rows that this run wrote, and ``frn`` and ``frn_eco`` passed beside it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route_frn6_03
     - route_frn6_04
   * - setup, slow corner
     - +1.375 ns; typical +2.880, fast +3.457; shift +18.337
     - +1.349 ns (bank0's read, ``A_DOUT[23]`` into ``u_expo.g_capture[0].word[23]``);
       typical +2.830, fast +3.289 (both an output, ``child2_credit``); shift +17.835
   * - hold, fast corner
     - +0.106 ns; slow +0.321, typical +0.183
     - +0.034 ns (``lane_ax[23]`` into ``u_band[0].u_lane[0].u_align.value[23]``, both modes);
       slow +0.173, typical +0.091
   * - flow's hold at the fast corner on its repair extraction (make frn6-hold-gap)
     - +0.106 ns
     - +0.030 ns, 3.6 ps below sign-off's
   * - hold cells (``make frn6-hold-cells``)
     - 2,293: 1,434 on port inputs, 684 at SRAM inputs, 104 at scan inputs
     - 1,354: 770 on port inputs, 560 at SRAM inputs, none at scan inputs, 13,668 um2
       (route_04: 1,786)
   * - clock tree of ``clk`` (make frn6-clock-figures)
     - 2,239 buffers and inverters (buffers alone), 11 levels
     - 2,303 buffers and inverters, most of them inverters, 13 levels, 1,668 leaves of at most 6 sinks
   * - clock latency (slow, typical, fast), skew, clock-pin slew at typical
     - 1.949, 1.243, 0.845 ns; 0.163 ns; 55.2 ps
     - 1.448, 0.932, 0.647 ns; 0.169 ns; 53.6 ps
   * - insertion delay of ``clk``'s 8,684 registers, mean (min to max), and their skew, own
       clock script (slow, typical, fast)
     - 2.067 (1.969 to 2.144), 1.322, 0.901 ns; 0.176, 0.132, 0.109 ns
     - 1.580 (1.490 to 1.694), 1.029, 0.723 ns; 0.204, 0.137, 0.097 ns
   * - port-register skew, slow corner
     - 0.090 ns (``clk``), 0.007 ns (``apb_pclk``), 0.093 ns in shift
     - 0.066 ns (``clk``, limit 0.5), 0.022 ns (``apb_pclk``, limit 0.6), 0.105 ns in shift
       (limit 1.2)
   * - power at typical on the workload, clock share
     - 40.7 mW, 8.8 mW
     - 39.4 mW, 7.7 mW
   * - cells placed, cell area, utilization
     - 52,515, 973,533 um2, 49.2 %
     - 51,638, 957,247 um2, 48.7 %
   * - worst slew, worst capacitance, share of the limit
     - 61 %, 61 %
     - 63 % (bank0's ``A_ADDR[7]``, 0.374 of 0.595 ns), 65 % (the uplink buffer's
       ``B_DOUT[0]``, 41.5 of 64 fF)
   * - IR drop
     - 0.051 % VDD (0.61 mV), 0.035 % VSS
     - 0.047 % VDD (0.56 mV, at the clock port's buffer on the west edge), 0.036 % VSS
   * - wire length, vias
     - 2.98 m, 404,801
     - 2.96 m, 401,395
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean (453,667 instances, 53,018 nets, 1,159 ports compared)
   * - current density (own script), worst share of a limit
     - 0.214
     - 0.213 (a VDD Metal1 rail)
   * - metal density (own script), worst window
     - Activ 33.0 %, metals at most 28.7 %
     - Activ 32.9 %, metals at most 28.6 % (limits 65 % and 75 %)
   * - hand-off views against the layout, most optimistic model figure
     - +2.3, +2.0, +1.3 ps
     - +4.2 ps (slow, the period of ``clk``), +2.0 (typical), +2.7 (fast); bound 10 ps

The tree of buffers and inverters
---------------------------------

The tree builder built the same tree as in the tree trial, since placement is the same and the hold
margin acts only after the tree is built. ``clk``'s tree has 2,303 cells in 13 levels. With
``apb_pclk``'s, the trees' cells in ``final.def`` are 1,899 inverters (1,392 ``sg13g2_inv_4``,
301 ``inv_2``, 189 ``inv_8``, 17 ``inv_16``) and 441 buffers (179 ``buf_4``, 132 ``buf_8``, 85
``buf_2``, 45 ``buf_16``). The builder's figures were latency 1.277 to 1.424 ns, skew 147 ps, and 85 ps of slew
at a register at the slow corner. Sign-off reads 1.448 ns of latency (0.50 ns less than
route_frn6_03), 0.169 ns of skew (0.163) and 7.7 mW of clock power (8.8). Setup lost 26 ps
at the slow corner, on the same bank0 read.

Hold cells
----------

``make frn6-hold-cells HOLD_FLOW=... HOLD_SIGNOFF=...`` (3 threads) on this layout with the
parasitics of the sign-off run above counts 1,038 cells from the clock tree stage and 316 at global
route, and none in the routed repair. By endpoint class:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - route_04 cells
     - route_frn6_03 cells
     - route_frn6_04 cells (endpoints)
   * - SRAM inputs
     - 610
     - 684
     - 560 (295)
   * - scan inputs
     - 748
     - 104
     - 0
   * - register data inputs
     - 175
     - 24
     - 1 (1)
   * - data inputs from ports
     - 205
     - 1,434
     - 770 (736)
   * - between ``clk`` and ``apb_pclk``, shift mode
     - 37
     - 33
     - 23 (11)

757 of the 770 port-input cells sit on the lane inputs into their aligners (``lane_ax``, ``ay``,
``az`` and ``pot`` into ``u_band[*].u_lane[*].u_align``). Their input delay of 0 ns counts from
the mean clock arrival, and the aligners' capture leaves arrive 0.065 to 0.077 ns after it
(median of each port group, fast corner). On sign-off's parasitics, without their cells, 1 of the
736 endpoints would miss hold and 725 would meet it by under 0.05 ns; by the script's table of
every cell, about 420 of them by under the flow's 0.02 ns. 1,038 of the cells went in at the clock
tree stage, on estimated wires, and no later stage takes out a cell that extracted wires show
to be more than the margin needs. The count stands at 1,354
against route_04's 1,786 and route_frn6_03's 2,293. It is lower than route_04's because the margin
on every endpoint is 0.02 ns where route_04 kept 0.1 ns, and because scan inputs need none. It is
not lower still because the lane inputs, 864 bits of the 1,159 ports, each need a cell or two to
cover the clock term of their aligners' leaves at the fast corner.

The worst hold slack at sign-off, +0.034 ns, lies on such a lane input. Sign-off reads it 3.6 ps
better than the flow's own +0.030 ns.
