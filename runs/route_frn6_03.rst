route_frn6_03: frn6 with its exponent banks turned to face their readers, signed off in release 2.0
=====================================================================================================

route_frn6_02 kept the base's exponent banks: side by side at R0 above the uplink buffer, pins
down into the bank channel. The lane control and the merge, which read the banks, lie west of
the SRAM column, so bank1's capture words ran west past bank0 and spanned up to 644
um. This run turns both banks R270 and stacks them at the column's west edge, so that each bank's
pin edge faces west onto its readers. Two smaller floorplan changes came with it: the west pins
alternate between Metal3 and Metal5 along the whole edge (route_frn6_02 started again in each
band, which left one Metal3 pair 2.52 um apart), and rows stop 4 um short of every macro's top and
bottom edges, where the turned banks' N-well now lies. Each is a setting of this level
(``bank_arrangement stack``, ``row_halo_y 4.0`` in frn6/settings.tcl); the base's defaults
rebuild route_04's ``final.def`` byte for byte and its floorplan DEF is unchanged. The RTL, the
outline and every other flow setting are route_frn6_02's.

Turned, the banks' Metal4 supply pins run east-west, along Metal5, so they take no Metal5 straps:
the power grid joins them to TopMetal1's straps by via stacks where those cross their pins (72 on
VDD and 108 on VSS a bank, in place of 292 and 360 Metal4 to Metal5 vias under straps that reached
TopMetal1 through 45 and 50 to 60 vias).

This layout was made at commit a632f8e (``make frn6-finish``, 62 s from the placed design to GDS on 8 threads) and again,
identical byte for byte (``final.def`` sha256 67a5bfce...), by ``make signoff RECORD=1`` in a
clean clone of commit a632f8e, whose ``frn6`` sign-off run is the one below (5 jobs, side by side
with ``frn`` and ``frn_eco``, 1 hour 44 minutes)::

    PASS  routing      6 of 6 items passed, 418 s
    PASS  lvs          11 of 11 items passed, 975 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  gatesim      20 of 20 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 4395 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 2078 s
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record

The eight planted faults were each caught (the late uplink register read 2.237 ns of port skew
against 0.5). The same build's own scripts (scan shift, four-state reset, current density, clock slew, floorplan
and keep-out targets, metal density) and the hand-off views' check passed on this layout, and
``make signoff-release`` then gave ``SIGNOFF PASS frn6: 31 passed`` (record check included), with
``frn`` and ``frn_eco`` passing beside it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route_frn6_02
     - route_frn6_03
   * - setup, slow corner
     - +1.341 ns
     - +1.375 ns (bank0's read, ``A_DOUT[3]`` into ``u_expo.g_capture[0].word[3]``); typical
       +2.880, fast +3.457; shift +18.337
   * - hold, fast corner
     - +0.075 ns
     - +0.106 ns (``u_apb_reset.stage2`` into the lockup latch, both modes); slow +0.321,
       typical +0.183
   * - flow's hold at the fast corner, and its gap to sign-off
     - +0.098 ns, 23 ps above
     - +0.101 ns, 5 ps below
   * - capture words of bank0 and bank1, longest (mean), half perimeter (scripts/bank_wires.tcl)
     - 793 (519) and 644 (512) um
     - 480 (278) and 630 (345) um; capture flip-flops 4 to 5 um from the pin edge
   * - hold cells
     - 1,660
     - 2,293 (route_04: 1,786), see below
   * - cells placed, cell area, utilization
     - 52,159, 960,505 um2, 48.8 %
     - 52,515, 973,533 um2, 49.2 %
   * - worst slew, worst capacitance, share of the limit
     - 75 %, 54 %
     - 61 % (bank0's ``A_ADDR[5]``, 0.364 of 0.595 ns), 61 % (the uplink buffer's
       ``B_DOUT[30]``, 39.2 of 64 fF)
   * - port-register skew, slow corner
     - 0.131 ns (``clk``), 0.012 ns (``apb_pclk``), 0.167 ns in shift
     - 0.090 ns (``clk``, limit 0.5), 0.007 ns (``apb_pclk``, limit 0.6), 0.093 ns in shift
       (limit 1.2)
   * - clock latency (slow, typical, fast), skew, clock-pin slew at typical
     - 1.486, 0.941, 0.634 ns; 0.266 ns; 56.6 ps
     - 1.949, 1.243, 0.845 ns; 0.163 ns; 55.2 ps
   * - power at typical on the workload, clock share
     - 39.2 mW, 7.4 mW
     - 40.7 mW, 8.8 mW
   * - IR drop
     - 0.036 % VDD (0.43 mV), 0.029 % VSS
     - 0.051 % VDD (0.61 mV, at the west edge), 0.035 % VSS
   * - wire length, vias
     - 3.16 m, 400,048
     - 2.98 m, 404,801
   * - DRC (main and extra rules), LVS
     - 0, clean
     - 0, clean (450,021 instances, 53,897 nets, 1,159 ports compared)
   * - current density (own script), worst share of a limit
     - 0.199 (Metal1 rail)
     - 0.214 (a VSS Metal1 rail)
   * - metal density (own script), worst window
     - Activ 34.9 %, metals at most 31.2 %
     - Activ 33.0 %, metals at most 28.7 % (limits 65 % and 75 %)
   * - hand-off views against the layout, most optimistic model figure
     - +3.4, +3.0, +1.3 ps
     - +2.3 ps (slow), +2.0 (typical), +1.3 (fast)

Exponent banks
--------------

``BANK_DEF=build/frn6/flow/final.def openroad -exit scripts/bank_wires.tcl``::

    bank0: R270, pins west; 32 capture flip-flops mean 4, max 5 um from the pin edge; outputs mean 14, max 16 um; capture words mean 278, max 480 um
    bank1: R270, pins west; 32 capture flip-flops mean 4, max 5 um from the pin edge; outputs mean 14, max 14 um; capture words mean 345, max 630 um

The same script on route_frn6_02 gives 793 and 644 um, and on route_04 748 and 1,070 um. The SRAM
outputs stay short (at most 16 um to their capture flip-flop), as DV2 of the design review asks.
The worst setup path of the block is now bank0's read into its capture register, +1.375 ns,
where route_frn6_02's was the exponent pipeline's ``held_pid`` into the lane control (+1.341 ns).
The channel densities of this placement (``make frn6-images``) are south strip 0.02, A 0.25,
B 0.29, C 0.31 and bank channel 0.18 (place_frn6_01: 0.02, 0.25, 0.38, 0.24, 0.46). East of the
banks, below the keep-out (x 1,045 to 1,551 um, y 1,060 to 1,650 um), the flow put 1,261 cells of
31,563 um2, about a tenth of that area: 338 of the merge, 29 of the exponent unit, 18 of the
uplink, 142 clock buffers and 734 repair buffers and unnamed logic cells, next to the uplink buffer
(``route_frn6_03_density.png``, cell density in 10 um bins).

Placed setup is met (+1.382 ns with ideal clocks). The worst paths by unit
(``place_units.rpt``)::

    start unit -> end unit                     worst_ns    paths
    u_expo -> u_expo                              1.382       64
    u_band -> u_band                              1.420     1094
    u_expo -> ports                               1.539       35
    u_fifo_child0 -> u_fifo_child0                1.828       32
    u_fifo_child1 -> u_fifo_child1                1.840       32

Clock tree and hold cells
-------------------------

The tree builder ran with route_frn6_02's settings and built ``clk``'s tree of buffers alone
(2,239 cells, 1,316 of them ``sg13g2_buf_4``, 11 levels), where for route_frn6_02 it had built one
mostly of inverters (1,354 ``sg13g2_inv_4``) from the same netlist. Its log gives the reason
(CTS-0934: it keeps the paths from a clock to its registers to one family of cells, here
``sg13g2_buf_1``'s, and CTS-0946 puts the cost at 30 % of the tree's latency); for route_frn6_02
it made no such choice. Its skew is lower (0.163
against 0.266 ns) and its latency higher (1.949 against 1.486 ns at the slow corner): the path to
``u_band[0].u_acc.clear`` passes ten buffers after the port buffer, each of two stages, where
route_frn6_02's passed two inverters and six buffers. The longer tree costs 1.4 mW of clock
power, and it moved hold cells onto the port inputs. ``make frn6-hold-cells`` (3 threads, this
layout's stage DEFs with sign-off's fast parasitics of the release run) counts 899 cells from the
clock tree stage, 697 at global route and 697 in the routed repair on the fast corner's
extraction. By endpoint class in shift mode:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - route_04 cells (endpoints)
     - route_frn6_02 cells (endpoints)
     - route_frn6_03 cells (endpoints)
   * - SRAM inputs
     - 610 (273)
     - 598 (276)
     - 684 (309)
   * - scan inputs
     - 748 (618)
     - 23 (20)
     - 104 (91)
   * - register data inputs
     - 175 (153)
     - 15 (12)
     - 24 (19)
   * - data inputs from ports
     - 205 (151)
     - 994 (680)
     - 1,434 (530)
   * - between ``clk`` and ``apb_pclk``
     - 37 (12)
     - 22 (11)
     - 33 (11)
   * - outputs and others
     - 11 (7)
     - 8 (6)
     - 14 (9)

1,311 of the 1,434 port-input cells sit on the lane inputs into their aligners. Their input delay
of 0 ns counts from the mean clock arrival, and the aligners' capture leaves arrive 0.07 to 0.09
ns after it (median of each lane port group, fast corner). Without their cells, 13 of the 530
port-input endpoints would miss hold at sign-off in the functional mode and 354 would meet it by
under 0.05 ns, so most of these cells again buy only the flow's 0.05 ns margin. The count stands at 2,293
against route_04's 1,786.

A trial after the release (commit after a632f8e, frn6/trial_tree_cells.tcl: frn6's settings with
the flow's new ``clock_tree_cells`` naming four buffers and four inverters, 8 threads, not signed
off) built a tree of both kinds, 2,303 cells in 13 levels, with the builder's latency at 1.28 to
1.42 ns and skew 147 ps (route_frn6_03: 1.83 to 2.00 ns, 170 ps). On the flow's own figures it
ended with setup +1.352 ns and fast hold +0.103 ns, and with 1,934 hold cells by the clock
figures script (``make clock-figures``: SRAM inputs 648, scan inputs 4, data inputs 1,259, other
23), where the same script counts 2,293 (661, 105, 1,488, 39) on route_frn6_03 and 1,660 on
route_frn6_02. The setting is empty for every released layout, which the base and route_frn6_03
rebuild byte for byte with it.

The trial's layout (``final.def`` sha256 cb01e6df..., the same from the committed trial file and
from a scratch checkout of commit 02e91a9 whose tree builder was given the same list) then ran
through ``signoff run signoff/frn6.toml`` in that scratch checkout (5 jobs, beside the release
runs). Every check passed but ``record``, which compared its wire length (2.965 m) with the row of
route_frn6_02 (3.156 m) that the checkout's runs/signoff.csv still held, outside the 2 %
tolerance; against route_frn6_03's row (2.981 m) it lies within it. It is not a release, and its
figures stand here only against route_frn6_03's:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route_frn6_03
     - trial
   * - setup, slow corner; hold, fast corner
     - +1.375 ns; +0.106 ns
     - +1.351 ns; +0.069 ns
   * - clock latency (slow), skew, port-register skew
     - 1.949 ns, 0.163 ns, 0.093 ns
     - 1.446 ns, 0.158 ns, 0.101 ns
   * - power at typical on the workload, clock share
     - 40.7 mW, 8.8 mW
     - 39.5 mW, 7.7 mW
   * - hold cells (``make frn6-hold-cells`` on each run's parasitics)
     - 2,293; 1,434 on port inputs, 684 at SRAM inputs, 104 at scan inputs
     - 1,934; 1,233 on port inputs, 660 at SRAM inputs, 4 at scan inputs
   * - cells placed, utilization; IR drop (VDD)
     - 52,515, 49.2 %; 0.051 %
     - 52,234, 48.9 %; 0.037 %

In the trial no port-input endpoint would miss hold without its cells, and 647 of 674 would meet
it by under 0.05 ns: the port inputs' cells still buy the flow's margin. The tree of buffers and
inverters is the next step for ``frn6``, with a margin that leaves the port inputs out.
