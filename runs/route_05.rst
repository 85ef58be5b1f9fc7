route_05: step1 with the defect fix
===================================

``step1`` laid out again with eco/rtl_fix.patch (run record fix_01), so that the second stepping's
ECO stages (run eco_06) start from a base that holds the fix. The frozen RTL in rtl/ is unchanged:
``step1`` now synthesizes from build/step1/src, the copy that make patches. Flow, floorplan and
settings are route_04's; scan stitching now renames the tie net that kept ``test_so[7]``'s name
(fix_01). Synthesis gives 32,441 cells by sign-off's count (route_04: 32,277), 7,321 flip-flops,
and the layout 41,530 cells besides the SRAMs. The flow gives the same ``final.def`` at 6 and 8
threads (029aef92...).

Sign-off (working build, ``signoff run signoff/frn.toml -j 5 --record``) gave ``SIGNOFF PASS`` with
30 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - route_05
   * - setup, slow / typical / fast
     - +1.396 ns (slow)
     - +1.504 / +2.700 / +3.356 ns
   * - worst setup path, slow
     - bank 1 read into its capture register
     - bank 1 ``A_DOUT[30]`` into its capture register; at typical and fast ``host_valid`` through
       the open (fix_01) to ``u_lane_ctrl.lane_ready[1]`` and ``u_retry.used[3]``
   * - hold, fast / slow / typical
     - +0.107 ns (fast)
     - +0.104 / +0.335 / +0.221 ns
   * - cell area
     - 783,008 um2
     - 787,506 um2
   * - hold buffers inserted by repair
     - 1,786
     - 1,627
   * - worst capacitance
     - 276.5 of 300 fF (``u_expo.g_capture[0].word[22]``'s net)
     - 40.0 of 64 fF (``u_fifo_local`` ``B_DOUT[2]``)
   * - worst slew
     -
     - 0.312 of 0.595 ns (bank 0 ``A_DIN[8]``)
   * - IR drop VDD, VSS
     - 0.047%
     - 0.045% (0.54 mV), 0.039%
   * - power at typical on the workload
     - 34.2 mW
     - 34.2 mW
   * - port skew ``clk``, ``apb_pclk`` (slow)
     - 0.138 ns
     - 0.132, 0.014 ns
   * - wire
     - 2.63 m
     - 2.51 m

The long net of ``u_expo`` around the exponent banks that route_04 carried near its limit does not
stand out in this placement. The path from the host port's ``host_valid`` (east edge, 3.9 ns input
delay) to the lane control's open on the west is new with the fix and leads at the typical and fast
corners; at the slow corner the bank read still leads. The mutant check keeps three control
survivors: the two of route_04 (proved invisible, verification document, Not covered) and
``u_apb_running_sync.stage1`` without its reset (run record route_frn6_07).
