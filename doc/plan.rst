Force reduction node: plan
==========================

``frn`` is the force accumulation and reduction node of one accelerator
chip. Force lanes deliver FP32 accelerations and potentials for the current
target particle. We align them into 64-bit two's-complement fixed point with
the particle's block exponent, sum them in four accumulators (x, y, z and
potential) and queue the local partial as eight 32-bit flits. A merge adds
the local partial to those of up to three child chips, one 32-bit half per
cycle with a carry between halves, and sends the sum up a credit link. A
second ring holds the block exponents, proposes the next step's exponent at
the root, and posts particles whose sums overflowed on a retry port.

Sixteen chips on a board form a tree. Fixed-point sums make the result exact
and independent of arrival order, so every chip and every tree shape gives
the same bits. The ports, registers and every rule that a testbench needs
are in Force reduction node: interface. The board's side of the contract
is in Force reduction node: integration, and the review of this plan in
Force reduction node: design review.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock ``clk``
     - 115 MHz (8.695 ns), slow corner 1.08 V, 125 C; hold also at the
       fast corner
   * - APB clock ``apb_pclk``
     - 50 MHz, asynchronous to ``clk``
   * - uncertainty
     - setup 260 ps, hold 50 ps; 5% on-chip variation on cells and nets
   * - throughput
     - one interaction per lane per cycle: 690 million per second with six
       lanes; one particle reduced every eight cycles
   * - latency
     - at most 11 cycles from the last flit of the latest child link to
       the last flit of the sum on the uplink
   * - size
     - about 32,000 standard cells and seven SRAM macros
   * - modes
     - functional, and scan shift at 25 MHz with eight chains
   * - outline
     - 1.4 times as tall as wide, 46% starting utilization, fixed at RTL
       freeze
   * - static IR drop
     - 3% per rail, and the grid within the technology LEF's current limits

Main sizes
----------

**Lanes.** ``NUM_LANES`` (4 to 6) sets the throughput: ``L x 115`` million
interactions per second. Alignment dominates the area (about 3,300 cells a
lane), so the lane count is chosen at the first synthesis as the value whose
count of logic cells comes nearest 32,000 (see Sizing below).

**Guard bits.** Each accumulator adds at most seven operands a cycle (six
lanes and the fed-back sum, in carry-save form), which needs 3 bits above
the 64-bit word, and a particle may last up to 65,536 cycles, which needs
16 more. With 19 guard bits the 83-bit accumulator cannot wrap inside a
particle, so only the closing sum is tested and the outcome does not depend
on the order of arrival (DR7).

**Headroom.** A field ``E`` places 2^(E-127) at bit 61, which leaves two
bits above a single operand below 2^(E-127). An operand of 2^(E-125) or more
cannot be held and is flagged (DR2). The detector proposes ``E + (p - 60)``,
so an unchanged force lands with the leading bit of its final sum at bit 60
next step. That passes the base test (the sum fits in 64 bits) and also the
second stepping's test (bits 63 to 61 agree). Partials of cancelling forces
can be larger than the final sum, and the second stepping leaves them only
a factor of two (interface, Second stepping).

**FIFOs.** Each partial FIFO holds 256 flits, 32 particles. The pid FIFO
beside the local partial holds 32 pids, so it never fills before the local
FIFO does. Credits are per flit, 256 per link.

**Exponent banks.** 512 pids of four 8-bit fields: two 512 x 32
single-port banks, this step and next step, whose roles swap on command.

**Retry queue.** Eight entries. An entry is reserved when a particle opens
in the lanes and when the merge starts one, so the queue never has to take a
post that it has no room for (DR6).

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 12

   * - module
     - function
     - stages
   * - ``frn_lane_ctrl``
     - header queue (4) with exponent prefetch, lane ready, particle open
       and close, close marker and particle information for the pack stage
     - 1
   * - ``frn_align`` (L x 4)
     - FP32 to 64-bit fixed point: shift, round, negate, flags
     - input register + 2
   * - ``frn_acc`` (4)
     - L-to-2 carry-save tree, then a one-cycle loop: 3:2, 83-bit add,
       overflow test of the closing sum, clear on close
     - 2 + loop
   * - ``frn_pack``
     - four sums to eight flits, two-particle skid buffer, pid push,
       accumulator result to the retry unit
     - 1
   * - ``frn_fifo`` (4)
     - one two-port 256 x 32 SRAM, pointers, credits for children, DOUT
       captured at the macro
     - SRAM + 1
   * - ``frn_merge``
     - four heads in lock step, 4:2 and 34-bit add per half, carry to the
       high half, overflow test, pid FIFO, exponent read, root write
     - 2
   * - ``frn_lod``
     - at the root, the next exponent per component from the final sum
     - in merge
   * - ``frn_uplink``
     - output buffer (two-port 256 x 32), credit counter, output register
     - SRAM + 1
   * - ``frn_expo``
     - two single-port 512 x 32 banks, role swap, arbitration of prefetch,
       merge read, root write and host
     - SRAM + 1
   * - ``frn_retry``
     - raised exponent word, eight-entry queue with reservations
     - 1
   * - ``frn_regs``, ``frn_cdc``
     - APB slave, control and status, toggle handshakes between the clocks
     - -
   * - wrappers
     - ``frn_sram_2p256x32``, ``frn_sram_1p512x32``, ``frn_icg``,
       ``frn_sync``, ``frn_reset_sync``: kit cells and macros, one file each
     - -

Every chip processes the particles of a step in the same order, and the
merge is positional: it takes flit ``k`` of the four FIFO heads in the same
cycle. That is why each particle's pid travels beside the local partial in a
32-entry flip-flop FIFO. The merge needs it for the exponent read, the root
write and the retry post.

The child path to the uplink, with no bypass:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - last flit of the latest child on ``childN_data``
   * - 1
     - input register, SRAM write
   * - 2
     - FIFO not empty, read address
   * - 3
     - DOUT captured
   * - 4
     - merge stage 1 (4:2, add, carry)
   * - 5
     - merge stage 2 (overflow, detector input), output buffer write
   * - 6
     - output buffer read address
   * - 7
     - DOUT captured in the output register
   * - 8
     - ``up_valid`` and ``up_data`` carry the last flit

That is 8 cycles against the limit of 11. The testbench measures it
(``merge_latency``) over its workload.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - instance
     - macro
     - size (um)
     - ports used
   * - ``u_fifo_local``, ``u_fifo_child0`` .. ``2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A write, B read
   * - ``u_uplink.u_buffer``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A write, B read
   * - ``u_expo.u_bank0``, ``u_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - one port

The seven macros take 640,800 um2. Their signal pins are on one long edge,
on Metal2. Read access at the slow corner is 5.3 to 5.5 ns for the two-port
and 6.4 to 6.7 ns for the single-port macro. With 0.26 ns uncertainty, 5%
derate and the capture flop's setup, the single-port read leaves about
1.2 ns for the clock and wire, so DOUT goes straight into flip-flops placed
at the pin edge and nothing else happens in that cycle. Address and data
hold at the SRAM pins reach about 1.0 ns at ordinary slews and 1.4 ns at the
slowest (DR14), so the hold repair needs a margin there and we expect about
700 hold cells. BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` high,
and the byte masks to all ones.

Clocks and resets
-----------------

``clk`` and ``apb_pclk`` are asynchronous. Control crosses from APB to the
core as a whole word with a request toggle, and the core answers with an
acknowledge toggle inside its status snapshot, which crosses back the same
way and runs continuously. Each toggle passes a two-stage synchronizer, and
the data it qualifies is held stable while it crosses. Every path between
the clocks, both ways, is bounded by a maximum delay of one core period
(DR13), so a word's bits arrive within one destination cycle of each other.

Each reset input drives a reset synchronizer in its own domain, and a
two-stage synchronizer carries it as a level into the other domain
(``apb_running`` in the core, ``core_running`` in the APB domain). Each half
of the handshakes has a reset of its own domain, asserted by the domain's
reset input at once and by the other reset only from that level, so the
registers that read a half are held off at a clock edge before it is
cleared. Each side takes a delivered word two cycles after it arrives and
only while the other side's level shows it running, since a reset of the
sending side can clear the held word while it is captured, and the level
needs two edges, or three after a metastable first stage, to show that
reset. In scan mode ``test_mode`` selects the raw inputs in place of the
synchronized resets. What each reset does, and its minimum length of
40 ns, is specified in the interface document, section Resets.

Clock gating uses ``sg13g2_slgcp_1`` behind ``frn_icg`` on every register
group of eight or more flip-flops that has a load enable, with ``test_se``
on the gate's test enable.

Clock tree
^^^^^^^^^^

The IHP fanout limit of 8 holds on clock nets. The plan first asked for
leaves of 8 sinks, with 6 only near the accumulators' top bits, the merge
control and the APB registers, where the second stepping adds flip-flops.
The tree builder takes one cluster size for the whole clock, so the tree is
built with at most 6 sinks on every leaf. Each clock pin drives one
``sg13g2_buf_8`` placed 3 um inside the core beside the pin, and the tree
hangs below it, so that the wire from the pin to the tree's root (about 600
um for ``clk``) is driven inside the block and lies in the timing models'
arcs rather than on their clock pins (section Hand-off views). We checked
what the leaf size costs on the routed base of run route_04 (``make
clock-figures``, and the sign-off power report at the typical corner on the
workload bench):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - sinks of ``clk``, clock gates
     - 7,132 flip-flop and SRAM clock pins, 135 gates, 136 gated domains
   * - leaves as built, sinks per leaf
     - 1,355 leaves (813 with 6 sinks, 286 with 5, 256 with 4 or fewer)
   * - fewest leaves, each domain filled to the cap
     - 1,243 at a cap of 6, 968 at a cap of 8
   * - buffers and inverters of ``clk``
     - 1,743 with the port buffer, of which 1,355 drive leaves
   * - levels
     - 11 cells from the port to the deepest leaf, the port buffer included
   * - clock tree power
     - 7.21 mW of 34.17 mW (21.1%) by sign-off's clock figure; the
       flip-flops' own clock-pin power is the same for any tree

A cap of 8 would save at most 387 leaf buffers (1,355 less 968), and
roughly 1.6 mW (4.7% of the block) if power scales with the buffer count. It would not shorten the
tree: 1,243 and 968 leaves both need four levels of fanout 8 above them,
and the mean latency (1.83 ns at the slow corner) comes from those levels,
the port buffer and the clock gates, not from the leaf size. The skew of
0.25 ns comes from balancing 135 gated branches against the free ones. Of
the 1,786 hold cells in the routed base, 603 sit in front of SRAM inputs,
whose hold reaches 1.0 to 1.4 ns, 744 on scan paths into a flip-flop's scan
input, 418 on functional data inputs and 21 elsewhere. So the cap does not
set latency, skew or hold repair, and we keep the tree as built rather than
spend area and skew on a small share of its power.

Every leaf keeps 2 spare sinks below the fanout limit, and the leaves of
the registers that the second stepping touches have more (see Second
stepping below).

Sign-off holds the clock arrival at every register on a port path to its
mean within 3% of the period or 500 ps, whichever is larger, for a block
with macros: 0.5 ns for ``clk`` in functional mode, 0.6 ns for
``apb_pclk`` and 1.2 ns in scan shift. The worst case is ``u_expo.held_pid[0]``, a host port
register, 0.138 ns after the mean at the slow corner (0.072 typical, 0.053
fast) in route_04, and 0.140 ns in eco_05, which leaves 360 ps. The
``apb_pclk`` port registers lie within 13 ps of their mean. Run route_03,
before the clock pins got their buffers, had 0.398 ns here.

Scan
----

Every flip-flop becomes an ``sg13g2_sdfrbp`` after the floorplan, and eight
balanced chains (about 900 flip-flops each at four lanes) are stitched by
location after global placement. A chain that changes clock gets a lockup
latch, and no chain ends on a synchronizer's first stage. ``test_se`` is
buffered as a tree within the fanout limit. The shift mode runs both clocks
at 25 MHz with 10 ns on every port.

Floorplan
---------

The outline is fixed at RTL freeze from 46% starting utilization, defined
as the synthesized standard-cell area with scan flip-flops plus the macro
area, over the core area, and a core 1.4 times as tall as it is wide. The
planning estimate of 750,000 um2 of cells gives a core of about 1,470 by
2,050 um. The keep-out for the chip's process monitor is 6% of the die,
about 370 by 510 um, at the north-east corner. Rows are cut inside it
before the power grid is built, and routing obstructions on Metal1 to
Metal5 cover it (DR11).

::

                 north: test and APB pins
   +--------------------------------------------+-------------------+
   |  APB registers, CDC, retry queue           |  keep-out         |
   |-------------------+------------------------|  (no cells, no    |
   |  band pot         |  expo control, LOD     |  Metal1-Metal5)   |
   |                   |  [ bank0 ]  [ bank1 ]  +-------------------+
   |-------------------|     [ U  output buffer, pins down ]   host |
 W |  band z           |     -- channel C: uplink register --  up   | E
   |                   |     [ L  local FIFO, pins down     ]       |
   |-- lane control ---|     -- channel B: merge, pid FIFO --       |
   |  band y           |     [ C2 child FIFO, pins up       ]       |
   |                   |     [ C1 child FIFO, pins down     ]       |
   |-------------------|     -- channel A: child 0 and 1 ----       |
   |  band x           |     [ C0 child FIFO, pins up       ]       |
   |                   |     -- child link registers --------       |
   +-----------------------------------------------------------------+
                 south: child link pins under the column

The datapath is sliced by component, not by lane. The west pins are ordered
by component band (x, y, z and potential, south to north), each band holding
all lanes' 32-bit fields of that component. Each band's aligners, carry-save
tree and accumulator sit in the band, so the aligned bits stay inside it and
only 64-bit sums leave. The five two-port SRAMs form a column flush with the
east core edge, unrotated, with pairs flipped so that their pin edges face
shared channels. Channels A and C are about 80 um tall. Channel B holds the
ports of L and C2, the merge and the pid FIFO, about 44,000 um2 of cells, so
it is 120 um tall (DR9). The exponent banks sit above U and below the
keep-out, near the host pins.

**RTL freeze.** The RTL is ready to freeze, and the outline is fixed from
the measured cell area at four lanes: 695,053 um2 of synthesized cells,
with every flip-flop counted at its scan twin's area, plus 640,773 um2 of
macros, over 46% (run record place_01). The clock tree, repairs and fill
later bring the placed cells to 777,587 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core width x height
     - 1440.48 x 2018.52 um (aspect 1.401)
   * - die width x height
     - 1480.80 x 2063.88 um (20 um margin each side)
   * - die_area_um2
     - 3,056,198
   * - starting utilization
     - 46.0%
   * - keep-out
     - 362.88 x 506.52 um at the north-east corner, 6.01% of the die

From now on an RTL change needs a reason from a report, a review or a
failing test.

Power uses Metal1 followpins, TopMetal1 vertical straps at 75.6 um (the
block's supply pins, fed from the chip's TopMetal2), and Metal5 horizontal
straps over the SRAMs that cross their Metal4 supply pins. No strap enters
the keep-out. IR drop is judged with feed points at an assumed 150 um pitch
of the chip's TopMetal2 straps.

The plan first also had Metal5 straps over the rows. They were dropped
(run record route_01): Metal5 runs parallel to the Metal1 rails, so a
strap over a row meets no rail where a via could join them, and the grid
generator refused each of three ways of adding them. The rows take their
current from TopMetal1 through the via stacks at every strap crossing. The
grid as built drops 0.52 mV (0.04%) at the typical corner against the 3%
limit, and its worst segment or cut carries 0.174 of the technology LEF's
current limit (check-current), so the straps are not needed.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - budget
     - figure
   * - setup at slow_1p08V_125C
     - 8.695 ns less 0.26 ns uncertainty, 5% derate on cells and nets
   * - hold
     - 0.05 ns uncertainty, at the slow, typical and fast corners
   * - port delays (func)
     - lanes, header and retry 3.1 ns; child links and uplink 4.4 ns; host
       3.9 ns; APB 9 ns; test ports 3.1 ns
   * - port delays (shift)
     - 10 ns on every port against the 40 ns clock
   * - drivers and loads
     - sg13g2_buf_4 on inputs; 10 fF on outputs, 40 fF on child credits
       and the uplink
   * - crossings
     - maximum delay 8.695 ns between ``clk`` and ``apb_pclk`` both ways
       and on the reset inputs
   * - layers
     - signals Metal1 to Metal5; supply Metal5 and TopMetal1; nothing on
       TopMetal2
   * - fanout
     - 8 on every net, clock nets included
   * - wires
     - the kit's extraction rules, capacitance times 1.12 at the slow
       corner and 0.88 at the fast one, as sign-off extracts; the flow
       extracts once with the slow corner's capacitance, so hold at the fast
       corner reads better in the flow than at sign-off (14 ps on
       route_04)
   * - electrical repair
     - 15% of each capacitance limit and 10% of each slew limit kept in
       hand on estimated wires; after routing, a net over a limit gets
       buffers

Every port register sits behind its port: the lane, child and host inputs
are captured in the first register, and ``lane_ready``, ``tgt_ready``,
``up_valid``, ``up_data`` and the credits come from flip-flops. An input at
3.1 ns leaves 5.3 ns for the wire to its register.

Sizing
------

The count at the first synthesis, logic cells only (buffers and ties
aside), decides ``NUM_LANES``. The whole RTL was synthesized at each
accepted lane count (run record synth_01):

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - logic cells
     - flip-flops
   * - 4
     - 32,086
     - 7,351
   * - 5
     - 35,618
     - 7,984
   * - 6
     - 39,653
     - 8,617

Four lanes come nearest 32,000, so ``NUM_LANES`` is 4 and the block
delivers 460 million interactions per second. A lane costs about 3,800
logic cells, more than the 3,300 planned, mostly in the carry-save trees,
because the kit has no full-adder cell.

With four lanes the west edge carries 4 x 128 lane data pins, 12 lane
handshake pins, 11 header pins, 43 retry pins, ``clk`` and ``rst_n``: 580
pins, against 842 at six lanes.

Hand-off views
--------------

``make views`` writes each revision's GDS, abstract LEF, Liberty at three
corners, netlist, SPEF and SDC, and ``make check-views`` compares them with
the layout. The LEF's pins must match the DEF's exactly, and every layer
that the layout uses must be obstructed. Each corner's Liberty is timed in
a top of its own and against the flat layout with that corner's SPEF, and
each figure (input setup and hold, clock-to-output, minimum period,
insertion delay, pin capacitance) is compared as the model's slack less the
layout's.

An optimistic model can hide a real miss at the chip, so a model may be at
most 10 ps optimistic, a fifth of the 50 ps hold uncertainty. The insertion
delay may differ by 10 ps either way, because the chip balances its tree to
it. A pessimistic model only costs the chip margin, so it may be up to 60 ps
pessimistic: the largest pessimism measured is 52 ps on the earliest
clock-to-output of ``host_rdata`` at the slow corner, every other figure is
within 16 ps, and a model of the wrong corner is off by 0.7 to 4 ns. Pin
capacitance may differ by 0.5 fF, which moves the ``sg13g2_buf_4`` driving
each input by 0.6 ps at the slow corner. The reset inputs' maximum delay
with ``-ignore_clock_latency`` is left out of the comparison, because the
model counts a reset's recovery from the clock pin, so the chip constrains
``rst_n`` and ``apb_presetn`` against the model's arcs.

Second stepping
---------------

The second stepping (``step2``) is cut from the routed ``step1`` database,
which is frozen: outline, pins, SRAM placement, clock tree and scan ports
stay as they are. The functional change is in the interface document
(Second stepping). Each ECO is a stage of the flow that synthesizes the
patched RTL as ``step1`` was synthesized, finds by proof the registers whose
next-state logic changed, copies their new fan-in logic into the database
with ``eco_a_`` or ``eco_b_`` names, removes the gates that no longer drive
anything, and places and routes the change incrementally.

Where the change lands
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - ECO
     - logic
     - place
   * - A
     - the closing-sum test and excess of each accumulator, the merge's
       overflow test and excess, the raise in the retry queue; no new
       flip-flop
     - beside each band's accumulator (its top sum bits), beside the
       merge's stage 2, and in the retry queue under the APB registers
   * - B
     - the merge's enables, a flag for an interrupted particle and its
       copy at the result (two new flip-flops), the drain of each child
       FIFO with its credit count, the retry post of an interrupted
       particle, and the version constant
     - beside the merge control, beside each child FIFO's pointer
       registers in channels A and B, and in the retry queue

Room for the change was measured on the frozen database of route_04 (``make
eco-room``): in the 60 um square around each register that the ECOs change
there are at least 416 um2 of free rows (in the retry queue; 580 um2 at the
child FIFO pointers) and typically 1,200 to 1,700 um2, enough for some 40
cells of average size next to nearly every one of them.

The two new flip-flops hang on the clock leaves that drive their
neighbours: ``u_merge.interrupted`` on a leaf of the merge's free-running
registers and ``u_merge.interrupted_result`` on the leaf behind the merge's
result clock gate, which has the same enable. Every leaf of the tree was
built with at most 6 sinks (section Clock tree), and ``make clock-figures``
counts 611 spare sinks on the 150 leaves of the merge's registers in route_04,
at least 2 on each. Each new flip-flop joins the scan chain of its nearest
neighbour, between two of its flip-flops, so that chain grows by one or two
and the others keep their lengths (in ``step2`` chain 5 holds 918 flip-flops, and the others 916, or 909 for chain 7, as in ``step1``).

Budget
^^^^^^

Each ECO may move or resize at most 400 existing instances. The estimate
before the stages were written was a few moved cells for ECO A, whose gates
fit in the free rows beside the logic they replace, and some tens for ECO B,
whose child FIFO logic sits in the narrower channels between SRAMs. What the
stages measured is in run records eco_03 to eco_05: neither ECO moved or
resized an existing instance. ECO A added 728 cells and removed 624, and ECO B added
640 and removed 596, all in free rows. The rows next to the changed logic are
full, though, so some new cells land far from where they were aimed (ECO B's
worst 597 um). Short moves of existing cells can make room and would count
against the budget; in a trial they brought few cells nearer and gained no
setup, so the stages leave them off (run record eco_03, Room for the new
cells).

Six-lane derivative
-------------------

``frn6`` is the block at the planned six lanes, for the specification's
throughput of six interactions a cycle (690 million a second at 115 MHz).
It has the second stepping's function and a layout of its own, made from
RTL on a new outline. ``step1`` and ``step2`` stay as released, and their
flow builds them as before.

Names and sources
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - ``frn6``
   * - level
     - ``frn6``, with top module ``frn`` as the testbench instantiates it
   * - sign-off configuration
     - signoff/frn6.toml, limits in signoff/frn6.limits.toml
   * - function
     - the second stepping's (the frozen RTL with the ECO A and ECO B
       patches), with ``NUM_LANES`` = 6 as the top's default
   * - sources
     - build/frn6/src, written by ``make frn6-source`` from the committed
       files, the second stepping's patches and frn6/lanes.patch
   * - flow settings
     - frn6/settings.tcl, read after flow/settings.tcl
   * - flow build
     - build/frn6/flow, where ``make frn6-TARGET`` runs any flow or check
       target (for example ``make frn6-place``)
   * - clocks, resets, modes, ports
     - as ``frn``, with six lanes' ports on the west edge

frn6/lanes.patch changes one line, the default of ``NUM_LANES``. The
default has to change in the top because sign-off's bench sets no
parameter. Any change that a report calls for goes into the derivative's
own files, never into the frozen RTL or the patches. The level's settings
are read after the base's, so the base's flow with its own defaults still
rebuilds route_04's final.def byte for byte. This was checked twice after
the level settings went in.

Targets
^^^^^^^

The targets are those of ``frn`` (section Targets above), with the same
clocks, modes, uncertainty, port budgets, IR drop and layers. These differ:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - lanes
     - exactly six
   * - throughput
     - lane rate 1.0 and at least 690 million interactions per second on
       the workload
   * - reduction, latency
     - 8 cycles a particle, merge latency at most 11 cycles, as ``frn``
   * - size
     - about 40,000 standard cells at the first synthesis, with a ceiling
       of 80,000
   * - outline
     - 1.4 times as tall as wide, 46% starting utilization, fixed at this
       level's RTL freeze

Size
^^^^

The base's count at six lanes in run record synth_01 was 39,653 logic
cells, so we planned on about 40,000. The first synthesis of ``frn6`` (run
record synth_frn6_01) comes in just under that, and the planned size
stands.

.. list-table::
   :header-rows: 1

   * - figure
     - synth_frn6_01
   * - logic cells (buffers and ties aside)
     - 39,415
   * - flip-flops, clock gates
     - 8,795, 161
   * - buffers, ties, macros
     - 1,913, 2, 7
   * - all cells
     - 41,337
   * - cell area with every flip-flop at its scan twin's area
     - 869,239 um2
   * - macro area
     - 640,773 um2

The cell area is a quarter more than ``step1``'s 695,053 um2, which is what
our first estimate of the outline assumed.

Outline
^^^^^^^

The outline follows the rule of the base (section Floorplan above). At 46%,
the synthesized cell area with scan flip-flops plus the macro area needs
(869,239 + 640,773) / 0.46 = 3,282,635 um2 of core. A core 1.4 times as tall
as wide is then about 1,531 um wide. Rounded to whole sites (0.48 um) and
rows (3.78 um), with the base's margins of 20.16 um east and west and
22.68 um south and north, this gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core width x height
     - 1530.72 x 2143.26 um (aspect 1.400)
   * - die width x height
     - 1571.04 x 2188.62 um
   * - die area
     - 3,438,410 um2
   * - starting utilization
     - 46.0%
   * - keep-out
     - 384.96 x 536.76 um from (1186.08, 1651.86) to the north-east
       corner of the die, 6.01% of the die

Rows are cut inside the keep-out and Metal1 to Metal5 obstructions cover
it, as in the base.

Floorplan
^^^^^^^^^

The base's arrangement holds, but for the exponent banks. Component bands
lie on the west, each with all six lanes' fields of one component, their
aligners, the carry-save tree and the accumulator, so the 1,536 aligned
bits of a band never leave it. The SRAM column stands on the east, the
child link registers along the south, and the exponent banks above the
column, turned so that their pins face west, south-west of the keep-out.

**West pins.** Six lanes put 842 pins on the west edge, in bands from south
to north: x, y, the lane control (with ``clk`` and ``rst_n``), z, potential
and the retry port. On Metal3 alone they would stand 2.55 um apart, about
a quarter closer than the base's 580 west pins at about 3.5 um. We
alternate them between the two horizontal signal layers, Metal3 and
Metal5, along the whole edge, so neighbours on one layer are at least
5.04 um apart (the floorplan's log gives each layer's closest pair, and
the floorplan check holds every layer to four tracks) and every pin's wire
has more room to reach its port cell than in the base. Release 2.0's
first candidate started the alternation again in each band, which left
one pair of Metal3 pins 2.52 um apart where the lane control's 31 pins
met the z band. The south, east and
north edges are as in ``frn``, with Metal3 pins on the east edge and
Metal4 pins on the south and north edges.

**SRAM column.** The column is the base's. The five two-port macros are
flush with the east core edge and unrotated, from south to north C0 (MX),
C1 (R0), C2 (MX), L (R0) and U (R0), above a 60 um strip for the child link
registers, with channel A 80 um, B 120 um and C 80 um tall. The banks are
turned R270 and stacked at the column's west edge, bank0 60 um above U and
bank1 10 um above bank0, so that each bank's pin edge, the south edge of
the macro at R0, faces west (the base places them R0 in a row above U,
pins down).

.. list-table::
   :header-rows: 1

   * - macro
     - x1, y1 (um)
     - x2, y2 (um)
   * - C0 ``u_fifo_child0``
     - 848.05, 83.16
     - 1550.88, 220.13
   * - C1 ``u_fifo_child1``
     - 848.05, 302.40
     - 1550.88, 439.37
   * - C2 ``u_fifo_child2``
     - 848.05, 442.26
     - 1550.88, 579.23
   * - L ``u_fifo_local``
     - 848.05, 699.30
     - 1550.88, 836.27
   * - U ``u_uplink.u_buffer``
     - 848.05, 918.54
     - 1550.88, 1055.51
   * - bank0 ``u_expo.u_bank0``
     - 848.05, 1118.88
     - 1039.39, 1535.52
   * - bank1 ``u_expo.u_bank1``
     - 848.05, 1546.02
     - 1039.39, 1962.66

The base's channel heights were the start, and the first placement of
``frn6`` judged them. Its channel densities (cell area over row area,
``make frn6-images`` prints them) are all below half, and global routing
found no overflow, so the heights were kept. The placement with the turned
banks (run record route_frn6_03) moved the merge's and the banks' readers
out of the channels towards the banks' west edge:

.. list-table::
   :header-rows: 1

   * - channel
     - height (um)
     - density, place_frn6_01
     - density, route_frn6_03
   * - south strip
     - 60
     - 0.02
     - 0.02
   * - A (C0 and C1)
     - 80
     - 0.25
     - 0.25
   * - B (C2 and L, merge, pid FIFO)
     - 120
     - 0.38
     - 0.29
   * - C (U)
     - 80
     - 0.24
     - 0.31
   * - bank channel
     - 60
     - 0.46
     - 0.18

**Exponent banks.** The capture flip-flops of a bank's DOUT must stay at its
pins, because a long wire after them is only a wire between two registers,
while the same wire before them would hang on the SRAM output (limit
64 fF) inside the read cycle (design review, DV2). The lane control and
the merge read the banks, and they lie west of the column (the host port,
which reads them too, has its pins on the east edge beside bank0).
So the banks are turned R270 and stacked at the column's west edge, pin
edges west, and the capture flip-flops stand at the pins, 4 to 5 um from
the edge. scripts/bank_wires.tcl measures this on a placed or routed DEF:
in route_frn6_03 the capture words span at most 480 um from bank0 and
630 um from bank1 (half perimeter; means 278 and 345 um), against 793 and
644 um (means 519 and 512 um) with the base's banks in route_frn6_02, and
748 and 1,070 um in route_04. Turned, the banks' Metal4 supply pins run
east-west, along Metal5, so the Metal5 straps of the other SRAMs would run
beside them: the banks get no Metal5 straps, and TopMetal1's straps cross
their pins and join them by via stacks (72 on VDD and 108 on VSS a bank,
where the base's banks reach TopMetal1 through 45 and 50 to 60 vias from
their Metal5 straps). Rows stop 4 um short of their top and bottom edges,
where the turned banks' N-well now lies.

**Scan.** Eight chains are stitched by location as in the base: seven of
1,100 flip-flops and one of 1,095, with one lockup latch.

Flow settings
^^^^^^^^^^^^^

Each difference from the base's flow is a setting of this level in
frn6/settings.tcl, with the base's default in flow/settings.tcl, so that
the base still rebuilds ``step1``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - setting
     - ``step1``
     - ``frn6``
     - reason
   * - cut resistances
     - the platform's, 2 ohms a Via1 to Via4 cut
     - the technology LEF's, 20 ohms a cut
     - sign-off reads the LEF's values, and with the platform's the base's
       flow read setup 0.023 ns better than sign-off
   * - hold margin
     - 0.1 ns on every endpoint
     - 0.02 ns on every endpoint, 0.1 ns at the SRAM inputs
     - the base's 0.1 ns everywhere added hold cells that sign-off does not
       need (run record route_04_hold). ``make frn6-hold-gap`` measured
       the gap between the flow's hold on its repair extraction and
       sign-off's, endpoint by endpoint: at most 6.0 ps, and 11.1 ps at the
       SRAM inputs, on route_frn6_03, the tree trial and route_frn6_04
       (run record route_frn6_04). route_frn6_02 and route_frn6_03 kept
       0.05 ns until it was measured
   * - clock tree cells
     - left to the tree builder
     - four inverters and four buffers, ``sg13g2_inv_2`` to ``_16`` and
       ``sg13g2_buf_2`` to ``_16``
     - left to pick, the builder made route_frn6_03's tree of buffers
       alone (1.95 ns of latency at the slow corner); with both kinds
       named, route_frn6_04's has 1.45 ns
   * - port buffers of the lane data inputs
     - ``sg13g2_buf_1`` from ``buffer_ports``, as at every port but the
       two test inputs (``sg13g2_buf_4``)
     - ``sg13g2_dlygate4sd1_1`` at the 768 ports of ``lane_ax``,
       ``lane_ay``, ``lane_az`` and ``lane_pot``, held as placed
     - their minimum input delay of 0 ns counts from the mean clock
       arrival, and the aligners' leaves arrive 65 to 77 ps after it at
       the fast corner: with a plain buffer, 757 of these ports also took
       a hold cell (route_frn6_04); the delay cell serves as both
       (route_frn6_05)
   * - routed hold repair
     - on the one extraction, capacitance times 1.12
     - setup and limits on the slow corner's extraction (times 1.12),
       then hold on the fast corner's (times 0.88)
     - hold is judged at the fast corner, where sign-off extracts with
       less capacitance and early paths run faster
   * - electrical repair
     - in the routed rounds, on extracted wires, 15% of each capacitance
       limit and 10% of each slew limit kept in hand
     - the same
     - unchanged as a setting; ``step1`` still ended with a capture net
       of the exponent banks at 276.5 of 300 fF at sign-off, so ``frn6``'s
       sign-off run is read net by net against the 85% and 90% marks
   * - outline, west pins
     - ``frn``'s
     - ``frn6``'s, west pins on Metal3 and Metal5
     - sections Outline and Floorplan above
   * - exponent banks, rows
     - R0 in a row above U, pins down; rows 2 um from a macro's top and
       bottom edges
     - R270, stacked at the column's west edge, pins west, no Metal5
       straps; rows 4 um from every macro edge
     - section Floorplan above

The SRAM inputs get their larger margin as extra hold uncertainty on the
SRAMs' clock pins, set in the flow alone. The committed constraints keep
the specification's 50 ps. The clock tree is built as for ``frn``, from
the cells named above: leaves of
at most six sinks, a buffer beside each clock pin, a maximum skew of
0.15 ns and a sink slew of 0.2 ns at the slow corner.

Five layouts were run through the whole flow. route_frn6_01 used the base's
flow settings, with 0.1 ns of hold margin on every endpoint, and ended with
setup at +1.348 ns. route_frn6_02 used the settings above but the base's
exponent banks, a west-pin alternation that restarted in each band, the
builder's own choice of tree cells, 0.05 ns of hold margin and plain port
buffers on the lane inputs; route_frn6_03 is the floorplan above with the
last three of those; route_frn6_04 has every setting above but the lane
inputs' delay cells, and route_frn6_05 has them all:

.. list-table::
   :header-rows: 1

   * - figure (flow's own)
     - route_frn6_02
     - route_frn6_03
     - route_frn6_04
     - route_frn6_05
   * - flow to GDS
     - 81 s on 8 threads
     - 62 s from the placed design, on 8 threads
     - 62 s from the synthesized netlist, on 8 threads
     - 53 s from the synthesized netlist, on 8 threads
   * - setup WNS after placement (ideal clocks)
     - +1.380 ns
     - +1.382 ns
     - +1.382 ns
     - +1.382 ns
   * - setup WNS at the end, slow corner
     - +1.274 ns
     - +1.379 ns
     - +1.350 ns
     - +1.381 ns
   * - hold WNS at the end, fast corner (the final report's extraction)
     - +0.098 ns
     - +0.101 ns
     - +0.049 ns (+0.030 ns on the repair's extraction)
     - +0.058 ns (+0.063 ns on the repair's extraction)
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold cells
     - 1,660 (route_04: 1,786)
     - 2,293 (run record route_frn6_03, Clock tree and hold cells)
     - 1,354 (run record route_frn6_04, Hold cells)
     - 745 (run record route_frn6_05, Hold cells)

These are the flow's figures. Sign-off's figures for ``frn6`` come from its
own sign-off run.

Risks at six lanes
^^^^^^^^^^^^^^^^^^

We expected these risks when we planned the derivative. The design review
(Review of the six-lane derivative, SL1 to SL5) gives the run or check that
answers each.

#. An added 3:2 level of the carry-save tree ahead of the accumulator
   loop. We expect none, because ``frn_acc``'s tree is built for six rows
   at every lane count and its stage registers hold them, so six lanes add
   no logic level to the one-cycle loop.
#. Congestion where six lanes' aligners meet the trees, and where the
   bands' sums reach the SRAM column.
#. The density of the west pins.
#. About a third more power through the same grid. ``step1`` drops
   0.047% of the supply.
#. Scan chains of about 1,100 flip-flops, against 916 in ``step1``.

Spare cells and the metal revision
----------------------------------

``frn6`` is the first level that goes to tapeout, so its base layers carry what a late change needs
to ship in metal masks alone: spare cells, a version field that metal can change, and decoupling
fill. ``frn6_eco`` is the first such change, ECO C (interface, Counter clear in metal), cut from
the routed ``frn6`` database by a scripted stage. ``step1`` and ``step2`` still rebuild byte for
byte, since every new setting is empty for the base.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - plan
   * - spare islands
     - about 1% of the cells in islands of about 16 cells (flow/spares.tcl, after global placement
       and ahead of scan stitching). Each island holds one of each gate kind that the control,
       register and merge logic uses: nand2, nor2, and2, or2, xor2, xnor2, nand2b, nor2b, a21oi,
       o21ai, a22oi (the most used gate of that logic), mux2, an inverter, buffers of drive 1 and
       2, an antenna diode and a scan flip-flop with asynchronous reset on ``clk``. The two
       islands nearest the APB registers also hold an ``apb_pclk`` flip-flop. Islands are placed
       so that every control register lies within 150 um of one and every other cell and port
       within 200 um, at global placement
   * - spare inputs
     - tied by tie cells inside the island, at most 8 inputs a tie (the fanout limit). A spare
       flip-flop is clocked from the ungated clock net before the tree is built, so it lands on an
       ungated leaf, takes its domain's synchronized reset, and is stitched into the chains like
       any other. Its data input is held by its own output, because a tie on it leaves an
       unconstrained endpoint that stops the flow
   * - version field
     - ``INFO[15:8]`` comes from eight ``frn_tie_pair`` wrappers in ``frn6``'s RTL, each a kept
       tie-high and tie-low. The flow places the unloaded cell of each pair against the loaded one
       and keeps both from repair, which otherwise removed five of the tie-low cells
   * - decoupling fill
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of the fill that they fit, with
       plain fill in the rest (run record fill_frn6_01)
   * - ECO C
     - a planned patch of pin reconnections (frn6_eco/eco_c.tcl), written from the clear tree
       that frn6_eco/clear_tree.tcl reports on the routed netlist. Three spares form the
       counters' clear from the control word and the old clear and drive the existing clear
       tree, whose old root gate moves to a new net that takes the sticky bits' branches.
       Version bit 0 moves to its tie-high
   * - metal-only stage
     - flow/eco_metal.tcl: apply the patch, hold every other net's wire as special wires, route
       the changed nets alone on Metal1 to Metal3, then check that no cell changed, routing,
       antennas, and that each changed net keeps 15% of its capacitance limit and 10% of its
       slew limit in hand. The patched netlist is proved equal to ``frn6``'s RTL with ECO C's
       patch
   * - held layers
     - the plan holds Via3 and everything above; sign-off's frozen check holds what the stage
       truly kept (TopVia1 and TopMetal1, run record eco_frn6_02)

route_frn6_07 has 45 islands of 21 cells and three ``apb_pclk`` flip-flops (948 spares, 1.82%
of the cells and 1.16% of the cell area). Islands of 16 cells and 1% of the cells would not bring
every cell within 200 um, and the ties take four cells of each island. On the final layout the
farthest logic cells lie 220 to 233 um from an island of each kind.

The clear that ECO C splits reaches 68 loads, 64 counter bits and four clock gate enables, through
a tree of buffers and inverters that the flow built, which reaches the sticky bits only at three
leaves. Rather than a new buffer tree, the new term drives the whole existing tree, and those
three leaves move to the old clear: fourteen pins move in all.
