route_frn6_07: frn6 with the defect fix
=======================================

``frn6`` laid out again from its RTL with eco/rtl_fix.patch (run record fix_01) under the same outline,
floorplan and flow settings as route_frn6_06. The RTL gains the level synchronizers of each reset,
two-cycle delays of the handshake words, the APB side's snapshot register and the uplink's delayed
send flag: 41,469 cells at synthesis (39,402 logic cells, 8,885 flip-flops, 162 clock gates) where
route_frn6_06 had 41,358. Scan stitching now renames the tie net that kept ``test_so[7]``'s name
(fix_01). The flow gives the same layout at 6 and 8 threads (``final.def`` e5c746a9... both ways).

Sign-off (working build, ``signoff run signoff/frn6.toml -j 5 --record``) gave ``SIGNOFF PASS`` with
30 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - route_frn6_06
     - route_frn6_07
   * - setup, slow / typical / fast
     - +1.346 / +2.845 / +3.309 ns
     - +1.376 / +2.596 / +3.296 ns
   * - hold, fast / slow / typical
     - +0.088 / +0.315 / +0.173 ns
     - +0.083 / +0.294 / +0.155 ns
   * - worst setup path
     - bank 1 ``A_DOUT[9]`` to its capture register
     - bank 1 ``A_DOUT[15]`` to its capture register (typical and fast: ``host_addr[3]`` to
       ``u_retry.used[3]``)
   * - cells placed, cell area
     - 51,811, 967,868 um2
     - 52,105, 975,988 um2
   * - spare cells, islands
     - 905 in 43
     - 948 in 45 (1.82% of cells, 1.16% of the cell area)
   * - farthest logic cell from an island of each kind
     - 243 to 254 um
     - 220 to 233 um
   * - hold buffers inserted by repair
     - 819
     - 789
   * - worst capacitance, slew
     - 70.5% (uplink ``B_DOUT[31]``), 58%
     - 62.9% (uplink ``B_DOUT[30]``, 40.3 of 64 fF), 45% (``u_fifo_child1`` ``A_ADDR[6]``)
   * - IR drop VDD, VSS
     - 0.072%, 0.039%
     - 0.090% (1.08 mV), 0.049%
   * - power at typical on the workload
     - 39.74 mW
     - 39.83 mW
   * - port skew ``clk``, ``apb_pclk`` (slow)
     - 0.090, 0.011 ns
     - 0.085, 0.013 ns
   * - scan chains
     - 8 x 1,105
     - 1,114 to 1,117
   * - wire
     - 2.982 m
     - 2.985 m

Two islands more than before were needed because placement moved with the new logic; the spare
count follows from the same settings. The typical and fast corners' worst setup is now the host
address through the retry queue's reservation (the open that a host write can hold, fix_01), which
the slow corner still leaves behind the bank read. VDD's worst drop rose again (at a clock leaf buffer
at the west edge); it is far below the 3% limit and its cause was not analysed. The mutant check
keeps two control survivors: ``u_merge.taken`` never reset, proved invisible earlier, and the new
``u_apb_running_sync.stage1`` never reset. That stage samples ``apb_presetn`` at every edge, so
without its reset it only lets ``apb_running`` rise one edge earlier after a core reset, when no
control word can have arrived; no proof of this was made.
