synth_01: first synthesis and the lane count
============================================

The whole RTL was synthesized at the slow corner against the functional SDC
(8.695 ns), once for each lane count the architects accept, with the flow's
synthesis script at 8 threads. The count that decides the lane count is
logic cells, with buffers and ties aside, as the plan defines it.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - logic cells
     - flip-flops
     - clock gates
     - distance from 32,000
   * - 4
     - 32,086
     - 7,351
     - 136
     - +86
   * - 5
     - 35,618
     - 7,984
     - 148
     - +3,618
   * - 6
     - 39,653
     - 8,617
     - 160
     - +7,653

Four lanes come nearest, so ``NUM_LANES`` defaults to 4. Throughput is then
460 million interactions per second, the lowest the architects accept, and
the bench reports the lane count beside its rate. Each lane costs about
3,800 logic cells, more than the plan's 3,300. Most of the difference is in
the accumulators' carry-save trees: the kit has no full-adder cell, so each
3:2 compressor bit is built from XOR and majority gates, about 800 XOR cells
per accumulator at six lanes.

The RTL still changed after this count (the pack stage grew to three
entries, array reads were made explicit, a host-write interlock was added).
The count at four lanes moved with it, and the layout runs quote their own:
30,749 logic cells, 7,231 flip-flops and 137 clock gates at commit c1cb9f1
(``build/flow/cell_count.rpt``). These are within 5% of the first count and
do not change the choice.

The flip-flop count (7,231 to 7,351 at four lanes) is above the plan's
planning figure of about 7,000 at six lanes for the stage that exists at
four, because the pack stage holds three particles instead of two and the
retry queue and pid FIFO are flip-flops. This covers review finding DR10.
