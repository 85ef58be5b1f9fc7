eco_frn6_02: ECO C in metal alone on route_frn6_07
=================================================

ECO C cut again from the routed ``frn6`` of route_frn6_07, which holds the defect fix (run record
fix_01). The RTL patch (frn6_eco/rtl_c.patch) is unchanged; its clear now sits behind the gated
command term, ``control_arrived[1] && apb_running && control_word[7]``. route_frn6_06's patch of 25
reconnections named cells of that layout and stays in the tree as frn6_eco/eco_c_route_frn6_06.tcl.

The patch
---------

In route_frn6_07 (``make frn6_eco-clear-tree``) the clear is ``remap10238``, a nand4 of the delayed
valid flag, ``apb_running``, bit 7 and bit 1, on ``_31986_``. Its tree of buffers and inverters
feeds the counters throughout and the sticky bits at three leaves deep in it (``_65099_``,
``_36825_`` and the inverter chain from ``rebuffer10696``), so moving the counters' branches would
have taken 31 reconnections and four buffers. The patch (frn6_eco/eco_c.tcl, 14 reconnections, island
43, 110 um from the root) turns the tree round instead:

- ``spare_43_nand2_0`` makes ``not (control_valid and bit 7)`` from the existing ``control_valid``
  net (``_35453_``), ``spare_43_nand2b_0`` ``not (command and bit 2)``, and ``spare_43_and2_0``
  their product with the old clear, which now drives ``_31986_`` and so the whole tree: the
  counters clear on ``CLEAR`` or ``CLEAR_COUNTS``;
- ``remap10238``'s output moves to a new net, which feeds the three sticky leaves alone;
- version bit 0's read gate (``_33381_``) moves from the pair's tie-low to its tie-high.

Bit 1's net, which runs on Metal5 in this layout, is left untouched: a first patch that took
``CLEAR or CLEAR_COUNTS`` from a spare or2 of bits 1 and 2 rerouted it and lost its Metal5 and Via4
shapes. Moving an existing gate's output was refused by the stage before; it now allows the move to
a net that nothing drives, and fails on any changed net with loads and not exactly one driver, which
it did on a copy of the patch without the and2's output (``_31986_ has 0 drivers after the
patch``).

The stage and sign-off
----------------------

The stage changed 14 nets and held 52,558. Bit 2's net, which the patch must load, ran on Metal4
and Metal5 with Via3 and Via4 cuts and now runs on Metal2 and Metal3, so the frozen check holds
TopVia1 and TopMetal1 (signoff/frn6_eco.toml), and the masks of Metal1 to Metal5 and Via1 to Via4
change (Metal4, Metal5, Via3 and Via4 by removal only).

.. list-table::
   :header-rows: 1

   * - figure
     - eco_frn6_01
     - eco_frn6_02
   * - reconnections, spare gates used
     - 25, 4 (island 42)
     - 14, 3 (island 43)
   * - nets rerouted (sign-off's figure)
     - 16
     - 14
   * - wire change by layer
     - Metal1 +6.3, Metal2 +1,100, Metal3 +324, Metal4 -762 um
     - Metal1 +4.4, Metal2 +102.9, Metal3 +762.4, Metal4 -23.3, Metal5 -166.1 um
   * - layers held (frozen check)
     - Via4 to TopMetal1
     - TopVia1, TopMetal1
   * - worst changed net
     - 33.2% of its capacitance limit
     - 21.6% of its capacitance limit (bit 2's net), 41.3% of its slew limit (the new CLEAR net,
       four loads)
   * - setup, hold (sign-off)
     - +1.346, +0.088 ns
     - +1.376, +0.083 ns, as route_frn6_07

``make frn6_eco-equivalence`` proves the final netlist equal to ``frn6``'s RTL with ECO C's patch
(EQUIVALENT). Sign-off (working build, ``--record``) gave ``SIGNOFF PASS`` with 31 checks: frozen
with 0 changes to base layers, placement, ports, pins, pin order, outline and clock tree, and 0
cells added, removed, moved or resized.
