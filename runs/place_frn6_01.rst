place_frn6_01: outline, pins and first placement of frn6
========================================================

The outline was set from synth_frn6_01 at 46 % starting utilization and a height of 1.4 times the
width, and the floorplan, scan swap, power grid, timing-driven global placement, scan stitching,
repair and detailed placement ran with the base's scripts and frn6's settings
(``make frn6-place``, commit d6da90b, 8 threads, 9 seconds). Timing is at slow_1p08V_125C with scan
flip-flops, clock gates, 5 % derates and 0.26 ns of setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area with scan flip-flops, macro area
     - 869,239 um2, 640,773 um2
   * - core, die
     - 1530.72 x 2143.26 um, 1571.04 x 2188.62 um
   * - starting utilization
     - 46.0 %
   * - keep-out
     - 384.96 x 536.76 um from (1186.08, 1651.86), 6.01 % of the die
   * - west pins
     - 842, 2.52 um apart, Metal3 and Metal5 in turn within each band (5.04 um on each layer,
       but for two Metal3 pins 2.52 um apart where the lane control band meets the z band)
   * - setup WNS, TNS
     - +1.380 ns, 0
   * - hold WNS (ideal clocks, before hold repair)
     - -0.600 ns
   * - scan
     - 8 chains, seven of 1,100 flip-flops and one of 1,095, 1 lockup latch
   * - floorplan and scan targets (``make frn6-check-floorplan``)
     - 0 failures
   * - equivalence of the placed netlist with frn6's RTL
     - proved in 17 s
   * - ``signoff --early``
     - lock, sdc, constrained and exceptions pass

Placed setup is met, so the derivative needed no RTL change. The worst setup paths by unit
(``place_units.rpt``)::

    start unit -> end unit                     worst_ns    paths
    u_expo -> u_expo                              1.380       69
    u_band -> u_band                              1.436     1046
    u_merge -> u_merge                            1.588       46
    u_retry -> ports                              1.663       42
    ports -> u_retry                              1.825       11

The band paths that bind are the accumulators' one-cycle loop (``u_band[2].u_acc.sum[82]``, +1.44 ns),
as on the base (+1.46 ns in place_01). The carry-save tree is built for six rows in every
revision, so six lanes fill rows that four lanes left at zero and add no logic level. Its first
stage ends at ``stage1_sum`` and ``stage1_carry``, where the worst slack is over 3 ns.

The first placement decided the channels. Cell area over row area in each channel of the SRAM
column (``make frn6-images``)::

    channel         height_um   width_um cell_area_um2  density
    south strip          60.5      702.8          744     0.02
    channel A            82.3      702.8        14345     0.25
    channel B           120.1      702.8        31696     0.38
    channel C            82.3      702.8        13787     0.24
    bank channel         63.4      702.8        20614     0.46

No channel is crowded, and the global route of this placement left no overflow in the column, so
the base's heights stay: they keep room for hold cells and repair, and a lower column would gain
nothing on an outline fixed by utilization. The aligners of the bands sit west of the column
between y = 100 and 1,900 um, and the lane control and merge west of the uplink buffer and bank0.
The exponent banks stay above the uplink buffer with their pins down: that edge faces the channel
that opens west onto the lane control and the merge, which read the banks, and the capture
flip-flops sit in it at the pins (``u_expo.g_capture[0].word[0]`` 15 um below bank0's pin edge).
The capture words span at most 807 um (half perimeter of their pins) against 1,091 um in
route_04.

.. image:: place_frn6_01_density.png

Pictures: ``place_frn6_01_density.png`` (cell density in 10 um bins, SRAMs grey, keep-out dark
red). Nothing here was timed with a clock tree or extracted wires.
