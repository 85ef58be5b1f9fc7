synth_frn6_01: first synthesis of frn6
======================================

The derivative's sources (``make frn6-source``: the frozen RTL with the ECO A and ECO B patches and
``NUM_LANES`` = 6 as the top's default) were synthesized at the slow corner against the functional
constraints, with the flow's synthesis script on 8 threads (``make frn6-synth``, commit d6da90b).
The count excludes buffers and ties, as the plan's estimate does.

.. list-table::
   :header-rows: 1

   * - figure
     - frn6
     - plan
   * - logic cells
     - 39,415
     - about 40,000 (the base's count at six lanes in synth_01: 39,653)
   * - flip-flops
     - 8,795
     - 8,617 in synth_01
   * - clock gates
     - 161
     - 160 in synth_01
   * - buffers, ties, macros
     - 1,913, 2, 7
     -
   * - all cells
     - 41,337
     - ceiling 80,000
   * - cell area with every flip-flop at its scan twin's area
     - 869,239 um2
     - 695,053 um2 for ``step1`` and a quarter more
   * - macro area
     - 640,773 um2
     -

The count is 0.6 % under the plan's estimate, so the planned size stands and nothing was added or
taken out. synth_01 counted an earlier RTL without the second stepping's patches, and its record
lists the changes that followed, so its 8,617 flip-flops are not compared register by register
here. Before any repair, with ideal clocks and wires by fanout, synthesis reads -1.008 ns on an
aligner's shift (``u_band[2].u_lane[4].u_align``), as it read -0.889 ns on the base, and placement
repair closes both (run record place_frn6_01).
