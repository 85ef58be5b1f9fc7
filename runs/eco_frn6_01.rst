eco_frn6_01: ECO C in metal alone on frn6
==========================================

ECO C (interface, Counter clear in metal) adds ``CMD[2]`` ``CLEAR_COUNTS``, which clears the four
counters and leaves the sticky ``STATUS`` bits, and makes ``INFO`` read version 3. This run cuts it
from the routed ``frn6`` of route_frn6_06 as the level ``frn6_eco``, by a planned patch of pin
reconnections on spare cells, with no cell added, removed, moved or resized.

The patch
---------

The RTL patch (frn6_eco/rtl_c.patch) gives the counters ``clear_counts = write_cmd &&
(control_word[1] || control_word[2])`` and leaves the sticky bits on ``clear``. In the routed
netlist (``make frn6_eco-clear-tree``, frn6_eco/clear_tree.tcl) the clear is ``remap9987``, a nand3 of the
control word's valid flag and bits 7 and 1, on ``net6273``. Its tree of 12 buffers and an inverter
feeds 76 gates, which reach the 64 counter bits and the four counters' clock gate enables, and the
six sticky bits through three of the buffers (``fanout9834``, ``rebuffer3708``,
``rebuffer6549``). The patch (frn6_eco/eco_c.tcl, 25 reconnections) uses island 42, about 130 um
from the control word's registers:

- ``spare_42_and2_0`` makes valid and bit 7 (a command), ``spare_42_or2_0`` bit 1 or bit 2, and
  ``spare_42_nand2_0`` the new clear, active low as the old one;
- the thirteen branches of the tree that reach only counters move to the new clear: seven on
  ``eco_c_clear_counts_n`` itself, six to the west and south through ``spare_42_buf2_0``, since
  thirteen loads are over the fanout limit of 8;
- the three mixed buffers stay on the old net and now feed the sticky bits alone;
- version bit 0's read gate (``_33257_``) moves from the pair's tie-low to its tie-high.

A first patch put the thirteen branches on the nand2 alone. Sign-off's electrical check failed it
(``spare_42_nand2_0/Y 13 (at most 8)``), and so did the stage's own check, which until then
judged only capacitance and slew; it now judges fanout too, and fails that patch::

    eco_c: eco_c_clear_counts_n, 13 loads, at 26.3 % of its capacitance limit and 29.0 % of its slew limit, past a limit or margin

The stage
---------

flow/eco_metal.tcl reads ``frn6``'s ``final.odb``, applies the patch, and takes the wires off the
16 nets whose pins changed. Every other net's wire stands as special wires while the routers run,
and the changed nets route on Metal1 to Metal3. It takes 15 s on 6 threads. In the DEF only those
16 nets differ from ``frn6``'s: components, fill and every other net are the same text. The
stage's checks::

    eco_c: 25 pins reconnected, 16 nets changed
    eco_c: 0 routing violations, 0 antenna violations
    eco_c: eco_c_clear_counts_n, 8 loads, at 14.0 % of its capacitance limit and 15.7 % of its slew limit
    eco_c: eco_c_clear_counts_n_west, 6 loads, at 8.7 % of its capacitance limit and 7.0 % of its slew limit

The worst changed net is ``net6549`` (the old tree, now sticky bits only) at 33.2% of its
capacitance limit. No antenna diode was needed. ``make frn6_eco-equivalence`` proved the final
netlist equivalent to ``frn6``'s RTL with ECO C's patches.

The changed nets may use Metal1 as well as Metal2 and Metal3. With every other wire held, the
router found no access point from Metal2 for the output of ``spare_42_or2_0`` and for bit 0's
tie-high, and the run that allowed Metal2 and Metal3 alone stopped there (DRT-0073). The final
route has 6.3 um of Metal1.

.. image:: eco_frn6_01_nets.png
   :width: 100%

Layers and masks
----------------

The plan held every wire and via from Via3 up. Four of the changed nets had Metal4 runs in
``frn6``: the control word's bits 1 and 2 (a new load each), the old clear ``net6273`` and
``net6549`` (loads moved off), 762 um of Metal4 in 5 segments with 9 Via3 cuts. The router takes
off the whole wire of a net whose pins change, even when that net is left as a normal net with its
wire, so these four routed anew on the lower layers and their Metal4 and Via3 shapes are gone. No
new shape lies on Via3 or above. Sign-off's frozen check therefore holds Via4, Metal5, TopVia1 and
TopMetal1, which the stage kept exactly, and the masks that change are Metal1 to Metal4 with Via1
to Via3, Via3 and Metal4 by removal alone.

.. list-table::
   :header-rows: 1

   * - layer
     - changed nets in ``frn6``
     - in ``frn6_eco``
     - change
   * - Metal1
     - 0
     - 6.3 um
     - +6.3 um
   * - Metal2
     - 214.1 um
     - 1,314.3 um
     - +1,100.2 um
   * - Metal3
     - 418.8 um
     - 742.4 um
     - +323.6 um
   * - Metal4
     - 762.0 um
     - 0
     - -762.0 um
   * - Via1, Via2, Via3 cuts
     - 61, 51, 9
     - 63, 78, 0
     - +2, +27, -9

Spares used and left
--------------------

Four spare gates of island 42 are used (and2, or2, nand2, buf2), and the island's two tie-high
cells lose eight of their loads. Left: 43 of each gate kind in the other 42 islands, and in island
42 one each of nor2, xor2, xnor2, nand2b, nor2b, a21oi, o21ai, a22oi, mux2, inv and buf_1, the
diode and both flip-flops. In all 856 of the 860 spare gates, ties and diodes stay free, and all
45 spare flip-flops.

Sign-off
--------

``signoff run signoff/frn6_eco.toml -j 7 --record`` on commit 3b779e8, beside ``frn6``'s run::

    PASS  frozen       11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  faults       8 of 8 items passed
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS frn6_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``frn6`` (route_frn6_06)
     - ``frn6_eco``
   * - frozen
     - 
     - base layers, placement, ports, pins, pin order, outline, clock tree, Via4 to TopMetal1:
       0 changes; cells added, removed, resized and moved 0; 16 nets rerouted
   * - setup, slow corner
     - +1.3461 ns
     - +1.3459 ns (the same path, bank1's read)
   * - hold, fast corner
     - +0.0882 ns
     - +0.0882 ns
   * - worst capacitance, slew
     - 70.5%, 58%
     - 70.5%, 58% (the same pins)
   * - power, IR drop
     - 39.74 mW, VDD 0.072%
     - 39.74 mW, VDD 0.072%
   * - wire, vias
     - 2,982,075 um, 403,458
     - 2,982,736 um, 403,478
   * - port skew (``clk``, slow)
     - 0.0899 ns
     - 0.0899 ns

The own scripts passed on ``frn6_eco`` (``make frn6_eco-signoff-scripts``), as on ``frn6``, and its
clock wire check compared the two layouts' clock trees::

    clock wires: 2551 nets compared, 2551 unchanged, 0 with added branches
    clock arrivals slow_1p08V_125C: 9014 pins below unchanged nets, largest share 0.27% of the arrival at u_regs.u_control_cdc.destination_data[1]$_DFF_PP0_/CLK (shift +3.9 ps), limit 2.0%

The largest shift is at a register of the control word, beside the new wires that its own output
now takes. The hand-off views matched the layout within +1.9 ps (slow), +1.3 (typical) and +1.0
(fast).

gatesim ran eco_c with the other ten runs on the synthesized and the final netlist, from three
random starts and from all ones, and each read version 3 and cleared the counters alone.
