fix_01: three RTL defects, their tests and the fix
===================================================

Three defects of the RTL that every level shares were found after release 2.2: two in simulation of
``step2`` and ``frn6_eco``, one by reading the RTL. Each got a test before the fix, and the fix is one
patch, eco/rtl_fix.patch, which make applies first to the sources of every level. The layouts that
follow are runs route_05, eco_06, route_frn6_07 and eco_frn6_02.

Host write in the cycle before an open
---------------------------------------

The open was held only by a write already in the exponent unit's holding register, so a this-step
write being accepted at the edge where the open was decided came one cycle late: the particle opened
with the queued word and the write reached the bank after the head had left the queue. The bench run
``host_open`` (eco/bench_fix.patch) sweeps the write from three cycles before the header to two after
the open, on an idle block and with the header queued behind an open particle. Without the fix, on
every level::

    host_open idle, write at h+4: write of pid 28 taken at edge 436, first lane_ready at 437: sums aligned with the old word, expected the written word
    host_open streaming, write at open-1: write of pid 67 taken at edge 853, first lane_ready at 854: sums aligned with the old word, expected the written word

The fix holds the open also for a this-step write being accepted for the head's pid. The h+4 write
then opens the particle at h+7, and every trial passes. The path from ``host_valid`` through the pid
compare to the open is now among the worst of ``step1`` (route_05).

Uplink credit at 256
--------------------

The credit count drops when a buffer read issues, two cycles before the flit is on ``up_valid``,
and a credit enters one cycle after it arrives, so a credit in the cycle of a flit on ``up_valid``
or in either of the two before it met a count below 256 and was counted. The run ``credit_full``
gives 256 credits after a core reset, 40 particles, and one more credit at -2, -1 and 0 cycles from
the first flit. Without the fix::

    credit_full, extra credit at first flit-2: flit 257 left at edge ... with no credit
    257 flits left on 256 credits
    STATUS.UP_ERR reads 0, expected 1

With the fix the credit is judged against the count plus the flits between the read and
``up_valid``: 256 flits leave, ``UP_ERR`` is 1, and credits at +1 and +2 count.

``step1``'s bench takes one test a run and already has twelve runs, the most that sign-off
allows, so there the two runs go ahead of ``model_cases`` in its run (``+also=``). On ``step1``'s
RTL without the fix that run fails with the same 32 errors (``BENCH FAIL model_cases: 32 errors,
first: host_open idle, write at h+4 ...``); the other levels give the two runs a run of their own.

Resets that cross at assertion
------------------------------

Both link reset synchronizers were driven from ``rst_n && apb_presetn``, so a reset of one domain
cleared the other domain's handshake half at no fixed time before the edge at which that domain's
running registers sampled it. ``make check-reset-cross`` simulates the synthesized netlist with each
reset flip-flop's clear delayed by 0 to 3 ns (per instance and seed) and sweeps each reset alone
across a ``CTRL`` write, a ``CMD.SWAP`` write and a ``CTRL`` read. On the netlist without the fix,
465 of 14,576 cases failed: ``CTRL`` read back as a mix of the old and new words (0x01, 0xa1, 0x60,
0x61, 0xc1) or as ``ROOT`` alone after a ``CMD.SWAP`` met an APB reset, 40 writes ended with OKAY
43 to 105 ns after ``rst_n`` fell, and 327 reads during a core reset returned 0 with OKAY. With no
skew only the reads failed.

Four versions of the fix were run through the check:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - version
     - failures
     - cause
   * - each side's half cleared only after a synchronized level of the other reset holds off its
       readers; words used as they arrive
     - 1,964 to 1,970
     - an APB reset clears the held control word while the core captures it, before
       ``apb_running`` falls: ``CTRL`` written with 0; a core reset clears the status word, taken as
       valid while ``core_running`` is still high
   * - as above, held words kept through a reset
     - 144
     - in reset the status handshake's source counts as ready, so its held word kept loading the
       reset state, and a waiting write ended with OKAY when the toggles matched
   * - as the first, each side taking a word two cycles after it arrives, the snapshot in use in
       a register of the APB reset alone
     - 0 of 22,896
     -

The last is the fix. Its two cycles cover a level synchronizer whose first stage goes metastable
and resolves late (three edges in all), which the simulation does not model. It adds two ``clk``
cycles to a register write and two ``apb_pclk`` cycles to a snapshot: after a core reset the core
registers answer ten ``apb_pclk`` cycles after release in simulation (eight after an APB reset). frn6_eco's bench swept ``CMD`` writes 0 to 8 APB cycles after each reset and
needs both outcomes in the sweep; all nine were refused, so its sweep now runs to 12, and the
interface gives twelve and ten cycles. A first version released the APB half through a level
synchronizer cleared by the APB reset, which made the first snapshot after an APB reset come after
the sweep too.

Sign-off's crossing check also failed once on the first fixed layout: the net that tied
``apb_prdata[31:24]`` low kept the name of ``test_so[7]`` after scan stitching moved that port to
its chain, and the check joined the two by name (``u_core_link_reset.stage2 (clk) to
apb_prdata[31] (apb_pclk)``). Scan stitching now renames such a net (``scan_tied_7``).
