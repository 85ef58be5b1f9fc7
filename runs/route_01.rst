route_01: first routed design and first whole sign-off
======================================================

The placed design of ``place_01`` went through the new stages of the flow
(``make finish``): clock trees for ``clk`` and ``apb_pclk``, setup and hold
repair at the slow and fast corners, global route with repair on its wires,
antenna repair, detailed route, a timing ECO on extracted wires, fill cells
and the GDS. The whole flow from synthesis to GDS takes under a minute. The
whole sign-off (``signoff run signoff/frn.toml``, both modes, three corners)
then ran for 91 minutes, 90 of them in DRC, and was recorded in
``runs/signoff.csv``.

Clock trees
-----------

Every leaf drives at most six sinks, below the fanout limit of 8, so that an
ECO can add flip-flops to any leaf. The tree builder put a register beside
buffers on two full nets, and those registers were moved behind a leaf buffer
of their own. The shift enable was already buffered by placement, with a
largest fanout of 8.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency at slow_1p08V_125C
     - skew (tree builder)
   * - ``clk``
     - 7,133
     - 1,897
     - 1.20 to 1.35 ns
     - 147 ps
   * - ``apb_pclk``
     - 111
     - 30
     - 0.60 to 0.62 ns
     - 13 ps

Hold repair after the tree added 988 cells for a margin of 0.1 ns, close to
the 700 that the plan expects at the SRAM inputs.

Global route
------------

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
485 gcell edges ended above the adjusted capacity by 1,238 tracks, but every
one of them still had free tracks, so no edge overflowed its real capacity.
Usage was 20% over Metal2 to Metal5. The hot spots are the mouth of the bank
channel (x 750 to 800 um, y 1,050 to 1,095 um), where the merge's pid FIFO
and the exponent capture registers sit, and the east edge beside bank1,
where the host pins enter. Detailed routing ended with no violation, and no
antenna violation was left after 159 diodes and 132 jumpers.

Sign-off
--------

::

    SIGNOFF FAIL frn (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
        rtl, structure, crossings, drc, slack, electrical
    fail hold/shift/slow_1p08V_125C: -0.25918 ns (at least 0), u_regs.u_status_cdc.acknowledge$_DFF_PP0_/Q
        to u_regs.u_status_cdc.u_acknowledge_sync.stage1$_DFF_PP0_/D; 10 of 14938 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.13273 ns (at least 0), apb_presetn to u_core_link_reset.stage1$_DFF_PN0_/RESET_B
    fail output_hold/shift/fast_1p32V_m40C: -0.1356 ns (at least 0), u_apb_reset.stage2$_DFF_PN0_/Q to test_so[7]
    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_reset.stage2 (apb_pclk) to test_so[7] (clk)
    fail reset/rst_n: ... stage 1 of 2 (u_core_link_reset.stage1) must feed one flip-flop of its own clock
        and nothing else, and feeds scan_lockup_0, u_core_link_reset.stage2
    fail port_buffers: 79 ports meet logic with no buffer or pad between
    fail constant_output: 16 constant outputs ... apb_prdata[16] ...
    fail unread_input: 27 unread inputs ... apb_paddr[0], apb_paddr[1], apb_pwdata[10] ...
    fail rule/NW.b1: 26 of 'Min. PWell width between NWell regions (different net) is 1.8 um' at (616.48, 1309.92) ...

Timing, clocks, routing, antennas, the grid, IR drop and LVS passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +1.366 / +2.834 / +3.478 ns
   * - hold slack, func, slow / typical / fast
     - +0.355 / +0.212 / +0.117 ns
   * - hold slack, shift, slow / typical / fast
     - -0.259 / -0.209 / -0.198 ns
   * - clock latency, skew, slew at typical
     - 1.31 ns, 0.24 ns, 61 ps
   * - port skew
     - 0.152 ns
   * - placed cells, cell area, utilization
     - 41,183, 776,384 um2, 48.7 %
   * - wire, vias
     - 2.50 m, 317,441
   * - power (typical corner, sustained workload)
     - 33.3 mW, of which clock 6.5 mW and SRAMs 6.6 mW
   * - static IR drop, VDD and VSS
     - 0.47 mV (0.04 %) and 0.40 mV (0.03 %)
   * - DRC markers
     - 26 (NW.b1)

Causes and fixes
----------------

**Shift-mode hold.** Shift mode runs both clocks in phase from the tester's
clock, so every path between the two trees is timed for hold there, and the
APB tree arrives about 0.7 ns before the core tree. The flow repaired only
the functional mode. It now loads the shift constraints as a second mode from
the clock tree on, and hold repair covers both modes at both corners.

**Scan chain 7 and the reset synchronizer.** The chains were ordered with
the core domain first, so the last chain ended on the APB reset synchronizer
(``test_so[7]`` is timed against ``clk``), and the lockup latch followed the
first stage of ``u_core_link_reset``. The APB domain now comes first, and a
flip-flop that is not a synchronizer's first stage stands before the lockup
latch.

**Port buffers.** Placement left 79 ports without a buffer. Every port now
gets one before repair, and the repairs keep them. ``test_se`` and
``test_mode``, which are under case analysis, get theirs by hand.

**APB map.** The constant upper half of ``apb_prdata`` and the unread bits
of ``apb_paddr`` and ``apb_pwdata`` follow from the register map and are
listed in ``signoff/frn.toml`` with their reasons.

**NW.b1.** All 26 markers lie along the west edge of ``u_expo.u_bank0``,
whose N-well reaches its edge. Rows stopped 2 um short of the macro and left
1.76 um of P-well against a rule of 1.8 um. They now stop 4 um short.

Not ours to fix in layout: ``bench``, ``coverage`` and ``gatesim`` fail on
the run ``test=model_cases`` (the testbench's pending row is keyed
``bench:test=model_cases``, while the failing item is
``run/test=model_cases``), and ``mutants`` and ``rtl`` cannot read the RTL
(``rtl/frn_lod.sv:31``, assignment pattern to a ``logic`` target in the
synthesis reader; ``rtl/frn_lane_ctrl.sv:353``, ``@`` in the plain Verilog
reader).

Metal5 straps over the rows
---------------------------

The plan asks for Metal5 straps that also reinforce the rows. Three ways of
adding them were tried on the floorplan, and none works with the grid
generator:

* Metal5 straps in the core grid, each over a rail of its own net, with
  Metal1 to Metal5 and Metal5 to TopMetal1 connections: the generator stops
  with PDN-0179, because it takes the rows between the straps for channels
  that it cannot repair. Leaving out the Metal1 to Metal5 connection gives
  the same.
* A second grid over the existing one (``-existing``): PDN-0188, such a grid
  takes no straps.
* A second core grid with Metal5 and TopMetal1 alone: it builds, but the
  generator reports 4,200 shorts of its straps to other shapes (PDN-0252).

Metal5 and Metal1 run in the same direction, so a strap over a rail meets it
nowhere that the generator would place a via, and straps that are not tied
to the rails do not reinforce them. The static drop of the grid without them
is 0.04 % against the limit of 3 %, so the grid stays as it was: Metal1
rails, TopMetal1 straps, and Metal5 straps only across the SRAMs' Metal4
supply pins.
