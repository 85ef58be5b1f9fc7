eco_06: the second stepping on route_05
======================================

ECO A and ECO B cut again, by the same stages (flow/eco_functional.tcl), from route_05, the ``step1``
layout with the defect fix (run record fix_01). The sources of each stage now apply
eco/rtl_fix.patch first: ECO A synthesizes the fix with ECO A's patch, ECO B every patch of the
second stepping.

First attempts
--------------

The first run of ECO B (eco_06_first in the table of runs) failed with 9 routing violations, all but two on ``clknet_leaf_150_clk``
(open, a short with ``u_merge.enable_held[2]``, dead ends). ECO B renames three registers whose
logic changed (``enable_held[0..2]``), and the stages took a renamed register for a new cell:
repair upsized ``enable_held[1]`` and the legalizer shifted ``enable_held[2]`` by one site
(0.48 um), so its clock pin left the end of its held clock wire, which no later route touches. The
stages now take the start's cells by the names they have after the renames, so renamed registers
are kept from repair and locked around legalization (commit e9b17fa). A second run of ECO A,
beside three sign-off runs, was stopped by the kernel for lack of memory (12 GB at its peak) and
was run again once a sign-off had ended.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A eco_05
     - ECO A eco_06
     - ECO B eco_05
     - ECO B eco_06
   * - existing instances moved and resized (budget 400)
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 0
   * - clock nets changed, leaves with an added branch
     - 0, 0
     - 0, 0
     - 0, 2
     - 0, 2
   * - nets created or rerouted
     - 1,816
     - 1,482
     - 2,332
     - 1,881
   * - highest capacitance and slew share of those nets
     - 84.7%, 76.2%
     - 83.4%, 85.3%
     - 81.5%, 83.2%
     - 82.2%, 89.6%
   * - new cells from their aims, worst and mean
     - 73.3, 7.13 um
     - 86.5, 6.13 um
     - 597.4, 16.84 um
     - 303.5, 13.05 um
   * - setup, func slow, before and after (stage's timing)
     - +1.395, +1.395 ns
     - +1.453, +1.446 ns
     - +1.395, +0.968 ns
     - +1.446, +1.273 ns
   * - largest clock arrival shift at a leaf that took a flip-flop
     -
     - 3.7 ps
     -
     - 26.7 ps (``clknet_leaf_0__00397_``, 14.0 um of branch)

The final netlist is proved equal to the second stepping's RTL with the fix (``make step2-eqcheck``,
both stages EQUIVALENT).

Sign-off
--------

``signoff run signoff/frn_eco.toml -j 6 --record`` in the working build gave ``SIGNOFF PASS`` with
31 checks, its frozen check with no change to ports, pins, pin order, outline or clock tree (the
two added branches among the changes that its listed exception allows), and the own scripts passed,
the clock wire check among them.

.. list-table::
   :header-rows: 1

   * - figure
     - eco_05
     - eco_06
   * - setup, slow / typical / fast
     - +1.018 ns (slow)
     - +1.308 / +2.587 / +3.297 ns
   * - worst setup path
     - ECO B's ``u_regs.ctrl[3]`` to ``u_fifo_child1.g_link.issued[8]``
     - ``host_valid`` through the open to ``u_retry.used[3]``, at every corner
   * - hold, fast
     - +0.108 ns
     - +0.101 ns (slow +0.335, typical +0.223)
   * - worst capacitance
     - 36.4 of 64 fF
     - 41.8 of 64 fF (``u_fifo_local`` ``B_DOUT[2]``)
   * - IR drop VDD
     - 0.046%
     - 0.045% (0.54 mV)
   * - clock arrivals at existing pins beyond the new loads (slow)
     - leaves: +1.7 ps; below unchanged nets: -9.0 ps (0.47%)
     - leaf ``clknet_leaf_0__00397_``: +25.4 ps where its load explains +14.8 ps (+10.6 ps beyond);
       below unchanged nets: +11.4 ps (0.64%, ``u_merge.pid_result[2]``)

The clock arrival target stays open in tb/pending with these figures; its cause was analysed on
eco_04 and not again here.
