route_frn6_06: frn6 with spare cells, version tie pairs and decap fill
=====================================================================

This run gives ``frn6`` the base layers that a later change in metal needs (plan, Spare cells and
the metal revision). Against route_frn6_05 (release 2.2) it changes:

- the RTL: ``INFO[15:8]`` comes from eight ``frn_tie_pair`` wrappers (frn6/version.patch), each a
  kept tie-high and tie-low cell, so synthesis gives 41,358 cells where it gave 41,330;
- placement: 43 spare islands after global placement (flow/spares.tcl), and each version tie pair
  placed side by side and kept from repair;
- the lane data inputs' port buffers: ``sg13g2_dlygate4sd2_1`` where route_frn6_05 had
  ``sg13g2_dlygate4sd1_1`` (below);
- fill: decap cells in every gap they fit (run record fill_frn6_01).

Every new setting is empty in flow/settings.tcl, and ``step1`` rebuilds route_04 byte for byte
(``final.def`` ea2bf288...). Outline, floorplan, grid, clock tree settings and margins are
route_frn6_05's.

Spare islands
-------------

The kinds come from the input cones of the control registers in the synthesized netlist
(``u_regs``, ``u_merge``, ``u_lane_ctrl``, ``u_retry``, the control of ``u_uplink`` and
``u_expo``, the FIFOs' pointers and credits; 1,920 of the 8,840 flip-flops, 4,276 cells in their
cones), where a22oi (788), inverters (661), nand2 (506), o21ai (442), nor2 (253) and xnor2 (246)
lead. Each island holds 21 cells: one each of nand2, nor2, and2, or2, xor2, xnor2, nand2b, nor2b,
a21oi, o21ai, a22oi, mux2, inv, buf_1 and buf_2, an antenna diode, a scan flip-flop on ``clk``,
and two tie-high and two tie-low cells for the 32 gate inputs (at most 8 each). Islands 40 and 42,
by the APB registers, also hold an ``apb_pclk`` flip-flop. The islands are placed on 10 um bins
of the globally placed cells and pins so that every control register lies within 150 um of an
island and every other cell and port within 200 um (``spares:`` lines of place.log). 25 of the 43
islands have control registers within 150 um, up to 344 (island 39, by the retry queue).

.. image:: route_frn6_06_spares.png
   :width: 100%

``make frn6-spare-figures`` on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells
     - 905 in 43 islands: 43 of each gate kind, 43 diodes, 45 flip-flops, 86 tie-high and 86
       tie-low cells
   * - share
     - 1.75% of the 51,811 placed cells, 10,739 um2 or 1.11% of the cell area
   * - utilization
     - 49.03% with the spares, 48.71% without (cells and macros over the core)
   * - reach, every gate kind
     - farthest logic cell 243 to 254 um from an island of that kind, at (1320, 1249) um
   * - reach, ``apb_pclk`` flip-flops
     - every ``apb_pclk`` register within 112 um of one
   * - clock sinks added
     - 43 on ``clk`` (8,727 sinks, +0.50%) and 2 on ``apb_pclk`` (113, +1.8%), none behind a
       clock gate, leaves of at most 6 sinks
   * - scan chains
     - eight of 1,105 flip-flops, 3 to 10 spares in each (route_frn6_05: seven of 1,100, one
       of 1,095)

At global placement every cell and port lay within 195 um of an island and every control
register within 146 um. The farthest cells of the final layout are clock tree, hold and repair
buffers added later in the sparse area east of bank 0, which no island was placed for, so the
reach there is about 250 um against the plan's 200.

The spare flip-flops' data input is held by their own output, not by a tie: a tied data input is
an unconstrained endpoint, which stops the flow. Such a flip-flop keeps its reset value, and a
change that uses one takes that loop off. Repair upsized one of them, ``spare_40_dff_apb_0``, to
``sg13g2_sdfrbpq_2``, since flip-flops cannot be kept from repair without stopping the tree
builder.

Version tie pairs
-----------------

The eight pairs abut in one row each, and both cells of every pair are in the final netlist, so
sixteen tie cells stand there. Without the placement step, an earlier build of this RTL put each
unloaded cell wherever global placement left it (52 to 170 um away), and repair removed the
tie-low cells of bits 3 to 7 and fed their read gates from bit 2's. The figures script gives each
pair's cells and traces the loaded one through the INFO read logic to its port::

    version: u_regs.g_version\[0\].u_bit, sg13g2_tielo at (1020.48, 2044.98) MX 1 loads, sg13g2_tiehi at (1022.40, 2044.98) MX 0 loads, gap 0.00 um
    version: u_regs.g_version\[0\].u_bit drives _33257_ (sg13g2_a22oi_1 A2) -> _33259_ (sg13g2_nand3_1 A) -> _33260_ (sg13g2_a21o_1 B1) -> output7595 (sg13g2_buf_1 A) -> port apb_prdata[8]
    version: u_regs.g_version\[1\].u_bit drives _33264_ (sg13g2_a22oi_1 A2) -> _33265_ (sg13g2_nand3_1 C) -> output7596 (sg13g2_buf_1 A) -> port apb_prdata[9]
    version: u_regs.g_version\[2\].u_bit drives _33268_ (sg13g2_a22oi_1 A2) -> _33269_ (sg13g2_nand3_1 C) -> output7582 (sg13g2_buf_1 A) -> port apb_prdata[10]
    version: u_regs.g_version\[3\].u_bit drives _33272_ (sg13g2_a22oi_1 A2) -> _33273_ (sg13g2_nand3_1 C) -> output7583 (sg13g2_buf_1 A) -> port apb_prdata[11]
    version: u_regs.g_version\[4\].u_bit drives _33276_ (sg13g2_a22oi_1 A2) -> _33277_ (sg13g2_nand3_1 C) -> output7584 (sg13g2_buf_1 A) -> port apb_prdata[12]
    version: u_regs.g_version\[5\].u_bit drives _33280_ (sg13g2_a22oi_1 A2) -> _33281_ (sg13g2_nand3_1 C) -> output7585 (sg13g2_buf_1 A) -> port apb_prdata[13]
    version: u_regs.g_version\[6\].u_bit drives _33284_ (sg13g2_a22oi_1 A2) -> _33285_ (sg13g2_nand3_1 C) -> output7586 (sg13g2_buf_1 A) -> port apb_prdata[14]
    version: u_regs.g_version\[7\].u_bit drives _33288_ (sg13g2_a22oi_1 A2) -> _33289_ (sg13g2_nand3_1 C) -> output7587 (sg13g2_buf_1 A) -> port apb_prdata[15]

Hold cells and the lane inputs' port buffers
--------------------------------------------

The first build with spares and ties kept route_frn6_05's ``sg13g2_dlygate4sd1_1`` and ended
with 1,796 hold cells, 1,067 of them at the aligners' data inputs, most inserted at global route
(1,003 there, for 3 endpoints below zero and the rest within the 0.02 ns margin). The short delay
cell had left those 768 inputs a few picoseconds above the margin, and the new clock tree moved
them below it. ``sg13g2_dlygate4sd2_1`` gives them room: 819 hold cells (84 left at the
aligners), flow hold +0.079 ns, and about 4.5 ns of setup slack on those input paths, against
worst setup on an SRAM read.

.. list-table::
   :header-rows: 1

   * - build (flow's figures)
     - hold cells
     - setup, slow
     - hold, fast
   * - route_frn6_05 (release 2.2)
     - 745
     - +1.381 ns
     - +0.058 ns
   * - ties and spares, ``dlygate4sd1_1``
     - 1,796
     - +1.372 ns
     - +0.050 ns
   * - ties and spares, ``dlygate4sd2_1`` (this run)
     - 819
     - +1.340 ns
     - +0.079 ns

Sign-off
--------

``make frn6-finish`` on commit 35e06f0 (8 threads), then ``signoff run signoff/frn6.toml -j 7
--record`` beside ``frn6_eco``'s run::

    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       7 of 7 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check was not applicable because the run wrote the level's rows anew. DRC ran the
kit's main and extra rules on the decap fill with no marker, as fill_frn6_01 found with the kit's
deck alone. The seven planted faults are the own scripts' (``port_register_late_clock``, which
tested sign-off's own clocks check, is gone).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route_frn6_05
     - route_frn6_06
   * - setup, slow corner
     - +1.377 ns (bank1's read)
     - +1.346 ns (bank1's read, ``A_DOUT[9]`` into ``u_expo.g_capture[1].word[9]``); typical
       +2.845, fast +3.309; shift +17.809
   * - hold, fast corner
     - +0.070 ns
     - +0.088 ns (``u_band[1].u_lane[5].u_align.decode_fp_exp[6]`` into a scan input); slow
       +0.315, typical +0.173
   * - cells placed, cell area, utilization
     - 50,687, 957,267 um2, 48.7%
     - 51,811, 967,868 um2 (+1.11%), 49.0%
   * - worst capacitance, worst slew
     - 69% (uplink ``B_DOUT[29]``), 61% (bank0 ``A_ADDR[5]``)
     - 70.5% (uplink ``B_DOUT[31]``, 45.12 of 64 fF), 58% (bank0 ``A_ADDR[5]``, 0.347 of 0.595 ns)
   * - static IR drop
     - VDD 0.057% (0.687 mV), VSS 0.034%
     - VDD 0.072% (0.861 mV, at the port buffer ``input6999`` on the west edge), VSS 0.039%
   * - clock
     - latency 1.476 ns, skew 0.144 ns, slew 53.0 ps; port skew 0.072 ns
     - latency 1.366 ns, skew 0.171 ns, slew 54.4 ps; port skew 0.090 ns (``clk``), 0.011
       (``apb_pclk``)
   * - power (typical, workload)
     - 39.5 mW, clock 7.78 mW
     - 39.74 mW, clock 7.70 mW, leakage 0.098 mW (0.013)
   * - wire, vias
     - 2.953 m, 397,866
     - 2.982 m, 403,458
   * - hold cells (flow)
     - 745
     - 819

The own scripts passed on this layout (``make frn6-signoff-scripts``): every chain of 1,105 shifted
its pattern out, no control output was unknown after reset (12 outputs sampled 871 times), the
worst current density was 0.227 of a limit (Metal1 rail), the clock script read register
insertion delays of 1.378 to 1.590 ns at the slow corner, the floorplan and keep-out targets held,
and no density window was over a maximum; with the decap fill the densest windows hold 40.5% of
Activ and 41.5% of Metal1 (route_frn6_05: 32.9% and at most 28.5%), against 65% and 75%. The
views' check first failed at every corner: the SPEF leaves out the 645 spare gates' outputs, which
drive no net, and the check took a driver on no net for a routed one. It now tells the two apart
and still fails on a routed net taken out of the SPEF; the views then matched the layout within
+1.9 ps (slow), +1.3 (typical) and +1.0 (fast).

Setup lost 31 ps on the same kind of path, bank1's read into its capture register, whose slack is
set by the clock skew between the bank's clock pin and the capture flip-flops; the tree was built
anew round the spares. Hold gained 18 ps. The worst capacitance rose by 1.5 points on an SRAM
output, and the worst slew fell by 3. VDD's worst drop rose by 0.17 mV, again at a lane input's
port buffer on the west edge, now the longer delay cell; the cause of the rise was not analysed,
and it stays far below the 3% limit. Leakage rose by 85 uW with the decap cells (fill_frn6_01).

``make frn6-hold-gap`` on this layout and its sign-off run set the flow's fast-corner hold on its
repair extraction against sign-off's, endpoint by endpoint (functional mode)::

    gap: func data              1578 endpoints, flow less sign-off (ps) max +7.0 p99 +4.9 p50 +0.9 min -11.5
    gap: func data_from_port     976 endpoints, flow less sign-off (ps) max +21.6 p99 +12.7 p50 +8.1 min +1.8, largest at u_fifo_child1.g_link.flit_data[13]$_DFF_PP0_/D
    gap: func scan              8473 endpoints, flow less sign-off (ps) max +9.3 p99 +3.8 p50 +0.8 min -7.2
    gap: func sram               183 endpoints, flow less sign-off (ps) max +21.3 p99 +13.0 p50 +3.5 min -16.4

Inside the block the gap stays under 10 ps, as on route_frn6_05, and the SRAM inputs keep their
0.1 ns. On inputs from ports the flow now reads up to 21.6 ps more hold slack than sign-off, which
is more than the 0.02 ns margin: an input that the flow repaired to just the margin could end 1.6
ps short at sign-off. None did here (sign-off's worst hold is +0.088 ns, inside the block), but
the port inputs' margin no longer covers the measured gap. Why the gap grew on those inputs was not
analysed.
