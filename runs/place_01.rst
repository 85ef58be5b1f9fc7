place_01: first placement at 115 MHz
=====================================

The RTL with ``NUM_LANES`` = 4 went through synthesis, the floorplan, the scan swap, the power
grid, timing-driven global placement, scan stitching, repair and detailed placement
(``make ci-flow``). Timing is at slow_1p08V_125C with scan flip-flops, clock gates, 5% derates
and 0.26 ns of setup uncertainty, with ideal clocks, since no clock tree is built yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells at synthesis (buffers and ties aside)
     - 30,581 (7,231 flip-flops, 137 clock gates)
   * - all cells at synthesis, after placement
     - 32,127, 36,818
   * - cell area with scan flip-flops, macro area
     - 695,053 um2, 640,773 um2
   * - core, die
     - 1440.48 x 2018.52 um, 1480.80 x 2063.88 um
   * - starting utilization
     - 45.9 %
   * - keep-out
     - 362.88 x 506.52 um, 6.01 % of the die
   * - setup WNS, TNS
     - +1.385 ns, 0
   * - hold WNS (ideal clocks, before hold repair)
     - -0.683 ns
   * - scan
     - 8 chains of 903 and 904 flip-flops, 1 lockup latch
   * - equivalence of the placed netlist with the RTL
     - proved
   * - ``signoff --early``
     - lock, sdc, constrained and exceptions pass

The worst setup paths by unit (``place_units.rpt``)::

    start unit -> end unit                     worst_ns    paths
    u_expo -> u_expo                              1.385       64
    u_band -> u_band                              1.464      968
    u_merge -> u_merge                            1.638       60
    u_core_reset -> u_merge                       1.769      149
    u_fifo_child1 -> u_fifo_child1                1.907       32

The exponent banks' read path is the worst, as the plan expects of the single-port SRAM (6.4 to
6.7 ns of access), followed by the accumulator loop in the bands. Hold misses are at the SRAM
inputs, which need about 1 ns, and are left to the hold repair after the clock tree.

Two problems were found and fixed on the way. The reset inputs first had the APB budget of 9 ns
as their input delay, and the one-period bound on them then counted from there, so the APB reset
synchronizer missed by 0.55 ns. The resets now arrive at the clock edge and the bound counts from
it. Timing repair also put inverter pairs into some scan nets, so the floorplan check follows
inverters and requires an even count.

The equivalence search first ended without an answer, after 6 minutes on the placed netlist and
20 minutes on the synthesized one. The reference reads past the end of three-entry arrays in
``frn_lane_ctrl`` and ``frn_pack``, so it holds unknown values there, and the netlist picks some
value. With such values free the proof took 8 seconds. The job now lets them take any value when
the reference's findings list them, and the RTL should read only inside its arrays.

Channels of the SRAM column
---------------------------

A global route estimate (OpenROAD, Metal2 to Metal5, 0.3 adjustment) on the placed DEF left 290
gcells over capacity by one track, most of them over the exponent banks and the uplink buffer,
where the host and uplink pins on the east edge are reached across the macros. The channels
themselves are far from full (``make images``, ``channels.rpt``)::

    channel         height_um   width_um cell_area_um2  density
    south strip          60.5      702.8            0     0.00
    channel A            82.3      702.8        18088     0.31
    channel B           120.1      702.8        30603     0.36
    channel C            82.3      702.8        16041     0.28
    bank channel         63.4      702.8        19078     0.43

Channel B at 120 um holds its cells at 36 % density, so the finding on channel B is answered by
this placement. The south strip got no cells: nothing in the child links' input logic pulls
cells there. ``place_01_density.png`` shows cell density in 10 um bins (blue empty, red full),
macros grey, the keep-out dark red and the overflowing gcells white; ``place_01_layout.png`` is
the placed layout.

Not checked yet: clock tree, routing, extraction, hold after repair, IR drop and DRC.
