Force reduction node: integration
=================================

``frn`` relies on the board for a few things it cannot do on its own: every
chip must see the same particles in the same order with the same exponent
words, and the credit links of the tree only work when all their ends start
together. This document gives the board's side of that contract and what the
chip needs to place and connect the block. The ports, registers and timing
are specified in the interface document (Force reduction node: interface).

Board contract
--------------

Steps and particles
^^^^^^^^^^^^^^^^^^^

The board sends the particles of a step to every chip in the same order,
because the merge is positional. Each particle is a header on ``tgt_pid``
followed by the lanes' transfers. A header accepted in cycle ``h`` can open
its particle in cycle ``h + 5`` at the earliest, because its exponent word is
read from the this-step bank first, or in cycle ``h + 4`` when a host write
of its this-step word, accepted while the header waits, supplies the word.
A particle must close within 65,536 cycles of its open. A longer one is
flagged in all four fields on every issue, so a retry cannot clear it. For
full rate the force unit must
therefore have the next header accepted at least five cycles before the
current particle closes. With the four-entry header queue it can send
headers up to four particles ahead.

``CTRL.ROOT`` is set on the root chip only. ``CTRL.CHILD_EN`` is static: it
is written only while the block is idle (``STATUS.IDLE``) and every child
FIFO is empty. A child whose bit is clear is not waited for, its operand
reads as zero, and its flits are discarded and credited back. A child that
is enabled again must start with an empty FIFO. ``CTRL`` is 0 after a core
reset, so the board writes it again before every step that follows a reset.

Exponent words and retries
^^^^^^^^^^^^^^^^^^^^^^^^^^

Block exponents are board state. The block reads its this-step bank but
never writes it, so every chip aligns a particle with the word that the
board put there.

When a particle overflows, a chip posts its pid and a raised word on the
retry port. A particle can be posted by several chips, and by the
accumulator and the merge of one chip. The board handles retries as
follows.

#. It collects the posts of a pass from every chip.
#. It waits until the last final sum of the pass has left the root and
   every chip shows ``STATUS.IDLE``. A post can leave the retry port after
   its particle's sum has left the root (``retry_ready`` may be low for a
   while), so the final sum alone does not show that all posts are in.
#. For each flagged pid it takes the fieldwise maximum of all posted words
   and writes it into the this-step bank of every chip
   (``host_addr[9]`` = 0).
#. It discards the flagged particles' final sums and reissues those pids on
   every chip, in the same order.

The board writes the this-step word of a pid only while no particle of that
pid is outstanding, that is, between the last final sum and posts of its
previous issue and the header of the next one. A write that is still
waiting for the bank when the header arrives is passed to the queued header,
and the particle does not open before the write has issued. A write to a
pid that is accepted in or after the cycle in which its particle opens is
not seen by that particle, and the
merge would read a different word from the one the lanes used (DR3).

Bank swap
^^^^^^^^^

At the root the detector writes a proposal for every merged particle into
the next-step bank. Between steps the board does the following.

#. It lets the step finish, reissues included, until every chip shows
   ``STATUS.IDLE``.
#. It reads the root's next-step bank over the host port and writes it into
   the next-step bank of every other chip. Any change of its own to the next
   step's words goes in here too.
#. It writes ``CMD.SWAP`` on every chip and waits until ``SWAP_PENDING``
   clears and ``ROLE`` has toggled on all of them.
#. It sends the next step's headers. A header sent earlier is held off,
   because ``tgt_ready`` stays low while the swap is pending.

The swap waits for the whole block to drain, the merge and root write
included (DR5), so the detector never writes into a bank that has already
changed role. A host access uses the roles of the cycle in which it was
accepted, so the board should not write a bank between ``CMD.SWAP`` and the
end of the swap.

Core reset
^^^^^^^^^^

The credit links have no recovery of their own. If one chip's core is reset
alone, it returns 256 fresh credits to children that may still hold theirs,
so a child can count up to 512 and overrun the FIFO. Its uplink count starts
from 0 while the parent's FIFO for it is empty, so the parent never returns
a credit. Flits lost mid-particle also break the eight-flit framing (DR1).
The board therefore resets the core domain of every chip in the tree
together, and loses the step in flight.

#. Assert ``rst_n`` on every chip at once, for at least the minimum length
   below, and release them together.
#. After release each chip returns 256 credits on each child link, one per
   cycle, and its uplink count fills from the parent's credits.
#. Write ``CTRL`` on every chip.
#. The role bit is back at bank0 on every chip (``STATUS.ROLE`` = 0) while
   the banks keep their contents, so after an odd number of swaps bank0
   holds the wrong words. Rewrite the this-step bank of every chip with the
   step's words. The root's next-step bank still holds proposals of the lost
   step. The restarted step writes a proposal for every particle it merges,
   so the board either lets the step run to its end or rewrites that bank.
#. Drop the posts collected in the lost step. A swap that was pending is
   lost with the reset and is requested again.
#. Restart the step from its first particle on every chip.

An APB reset alone leaves the core running and ``CTRL`` kept.

Child failure (second stepping)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second stepping adds a three-bit child mask in ``CTRL[7:5]``. The board
sets a child's mask bit when that child fails, at any time and also in the
middle of a particle. A newly set bit releases the merge's wait for that
child at once and zeroes its operand from then on. Its FIFO then drains one
flit a cycle: every flit that the merge had not taken is discarded and
credited back, later flits included, so a child that keeps sending sees its
credits return at one a cycle. The board clears the bit only once the block
is idle, every credit is back and the write of ``CTRL`` has completed
(interface, Clearing a mask bit). If the merge was in the middle of a particle
that included that child, the particle is posted for retry with its
exponent word unchanged, and the board discards its sum and reissues it as
for any retry. The interface document (Second stepping, Child mask) gives
the outcome for each cycle in which the bit can take effect.

The board keeps its own record of failed children, because a core reset
clears ``CTRL`` and with it the mask. It writes ``CTRL`` with the mask again
after every core reset, and reads it back after an APB reset that came
during a write of ``CTRL``.

The board handles a failed child as follows.

#. A child that stopped sending stalls its parent's merge at the child's
   next flit. The board reads the parent's ``MERGE_COUNT`` while the merge
   is stalled, so it knows the last particle that was merged with the
   child.
#. It sets the child's mask bit on the parent. A particle that was
   interrupted is posted with its word unchanged. Later particles leave out
   the child's whole subtree.
#. It stops issuing to the failed child and to every chip below it, and
   leaves that subtree out of every wait for ``STATUS.IDLE`` and out of
   the collection of posts. A chip below a failed child fills its uplink
   buffer and its FIFOs and then stops, and never shows idle.
#. For the interrupted pid it may ignore the posts of the parent's
   ancestors in that pass, since they were made from a sum that mixed the
   child's flits in. It reissues the pid with the word of the interrupted
   post, and a real overflow is then posted again.
#. The subtree rejoins only after a tree-wide core reset, which clears
   every mask. A mask bit is never cleared by a write while the tree runs:
   the board cannot see the child's credit count or FIFO, and a parent
   reset alone would leave a masked child holding 512 credits.

Retries across steps (second stepping)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second stepping flags a partial that reaches 2^61, and the root's
proposal only sees the final sum. Where forces from different chips cancel,
a child's partial can exceed the final sum by more than that headroom, and
the particle would be retried in every step (interface, Second stepping,
Headroom of partial sums). The board therefore keeps, for each pid, the
fields raised by a retry as a floor for the next steps' words, and lowers
the floor by one only after a number of steps without a post that its own
numerical policy sets. The retry pass is repeated until a pass brings no
post, because several flagged operands or a wrapped child sum can need a
second raise.

Saturated raises
^^^^^^^^^^^^^^^^

When a raise would pass 255, the block posts nothing for the particle and
sets ``STATUS.EXP_SAT`` and ``SAT_COUNT``. Another field of the same
particle may have wrapped at the same time, and no pid names it. The board
therefore treats ``EXP_SAT`` as a failed step in both steppings: it stops
the step, applies its own policy for values beyond the format's range, and
restarts the step.

Physical integration
--------------------

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - edge
     - ports
     - count at six lanes
   * - west
     - force lanes, ``tgt_*``, ``retry_*``, ``clk``, ``rst_n`` (clock and
       reset at the middle of the edge)
     - 842
   * - south
     - child links 0 to 2 (``childN_valid``, ``childN_data``,
       ``childN_credit``)
     - 102
   * - east
     - uplink (``up_*``) and host port (``host_*``)
     - 112
   * - north
     - APB (``apb_*``), ``apb_pclk``, ``apb_presetn``, ``test_mode``,
       ``test_se``, ``test_si``, ``test_so``
     - 101

The lane ports take 131 pins a lane, so four lanes give 580 pins on the
west edge. The west pins are grouped by component (x, y, z and potential,
south to north), each group holding that component's field of every lane.

The north-east corner, about 6% of the die, is a keep-out for the chip's
process monitor. The block has no cells, no pins and no routing below
TopMetal1 there.

Clocks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - clock
     - functional
     - notes
   * - ``clk``
     - 115 MHz (8.695 ns)
     - core, every SRAM
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - APB slave, asynchronous to ``clk``
   * - both
     - 25 MHz (40 ns) in scan shift
     - ``test_se`` = 1

Every path between the two clocks goes through the block's handshake
synchronizers. The constraints bound each such path with a maximum delay of
one ``clk`` period in both directions instead of a false path, and the chip
should keep those bounds when it times the block in place.

Resets
^^^^^^

``rst_n`` (core) and ``apb_presetn`` (APB) are active low. Assertion is
asynchronous, and release passes a two-stage synchronizer in each domain.
Each reset must stay low for at least 40 ns, which is two ``apb_pclk``
periods and more than four ``clk`` periods, so that every synchronizer sees
it at a clock edge. ``tgt_ready`` and ``host_ready`` rise after the third
``clk`` edge after ``rst_n`` rises, so the first transfer is at the fourth,
and the core registers answer over APB within twelve ``apb_pclk`` cycles
(ten after an APB reset alone).

Scan
^^^^

The block has eight scan chains on ``test_si[7:0]`` and ``test_so[7:0]``.
In ``step1`` seven hold 916 flip-flops and one 909, and in ``step2`` chain 5
holds 918. ``test_se`` selects shift and is also the test enable of every
clock gate. ``test_mode`` = 1 drives every reset straight from its port,
bypassing the synchronizers. Shift runs at 25 MHz on both clocks, with
``constraints/frn_shift.sdc``, and one lockup latch sits where a chain passes
from one clock to the other. In functional use ``test_mode`` and ``test_se``
are tied low.

Power
^^^^^

The block's supply pins are its vertical TopMetal1 straps, 75.6 um apart.
The chip feeds them from its own TopMetal2 straps, and the block's IR-drop
analysis takes its feed points at an assumed 150 um pitch of those straps,
on every TopMetal1 strap. The block has nothing on TopMetal2, which belongs
to the chip. Inside the block, Metal1 followpins carry the supply to the
rows, and Metal5 straps over the SRAMs reach their Metal4 supply pins. The
block holds its static drop to 3% per rail, and the chip adds its own share
on top.

Fill and density
^^^^^^^^^^^^^^^^

The block is delivered without metal or active fill. The chip's fill covers it with the rest of the
die. Fill on Activ, GatPoly and Metal1 to Metal5 must stay out of the
process monitor's keep-out, the rectangle from (1117.92, 1557.36) to
(1480.80, 2063.88) um in block coordinates. The block puts only its
TopMetal1 straps over that corner, so fill on TopMetal1 and TopMetal2 there
is the chip's choice. Before fill the densest 800 um window of the kit's
density rules is 35% on Activ and at most 31.5% on any metal, far below the
maxima of 65% and 75% (``make check-density``), so the chip's fill cannot
be blocked by an over-dense window. Every metal falls below its 25% window
minimum somewhere (down to 2.7% on Metal5), so the chip's fill is required.
Along the keep-out's south and west edges, the last row's Metal1 rail and
the N-well and p-implant of the fill cells at the row ends reach up to
0.24 um into the keep-out, because the rail is centred on the row boundary;
the chip's monitor must allow that margin.

Timing views and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make views`` writes the hand-off views of a revision under
``build/views/REVISION``: GDS, abstract LEF, Liberty at the slow, typical and
fast corners (each written in a session of its own, so the fast view keeps
the fast delays), the netlist, SPEF at each corner, the SDC of both modes,
and the timing and IR reports of the revision's sign-off run. The chip times
the block in functional mode with ``constraints/frn_func.sdc`` and in scan
shift with ``constraints/frn_shift.sdc``. The Liberty views are written
without a driving cell on the clock ports, so the chip's own clock tree
drives them. Each clock pin drives one ``sg13g2_buf_8`` placed 3 um inside
the core beside the pin (``clk_port_buffer*`` and ``apb_pclk_port_buffer*``),
so that the wire from the pin to the tree's root is inside the block and in
the models' arcs; the models hold only that buffer's input as the clock
pins' capacitance. The crossings between ``clk`` and
``apb_pclk`` are bounded by a
maximum delay of one core period both ways (section Clocks), and the chip
should keep that bound rather than declare the clocks false paths.

Revisions
^^^^^^^^^

Two revisions share the outline, pins, SRAM placement, clock tree and scan
ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - revision
     - differences
   * - ``step1``
     - the base design; ``INFO`` reads version 1, ``CTRL[7:5]`` is a spare
       field that reads back what was written
   * - ``step2``
     - ECO A (overflow with two bits of headroom) and ECO B (child mask in
       ``CTRL[7:5]``), cut from the routed ``step1`` database; ``INFO``
       reads version 2. Its new flip-flops hang on existing clock leaves
       and sit in existing scan chains, so one chain is longer than in
       ``step1`` (chain 5 holds 918 flip-flops against 916)

Six-lane derivative
-------------------

``frn6`` is the block at six lanes (plan, Six-lane derivative). To the
chip and the board it is the second stepping with six force lanes. Its
ports and registers are those of ``step2`` with ``L`` = 6, and ``INFO``
reads ``NUM_LANES`` 6 and version 2. The board contract above holds for it
unchanged, child failure and retries across steps included, and so do the
clocks, resets, scan mode, supply pins and constraints of ``frn``. It is a
layout of its own, made from RTL, so its outline, pin positions, SRAM
places and clock tree differ from those of the two revisions. Its exponent
banks are turned R270 and stacked at the west edge of the SRAM column,
where the base has them side by side at R0. The abstract closes every
layer that the block uses over the whole die, as the base's does, so this
changes nothing that the chip routes over.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - ``frn6``
   * - die
     - 1571.04 x 2188.62 um, origin at the south-west corner
   * - core
     - 1530.72 x 2143.26 um, 20.16 um inside the die on the east and west,
       22.68 um on the south and north
   * - keep-out
     - (1186.08, 1651.86) to (1571.04, 2188.62) um, 6.01% of the die, at
       the north-east corner
   * - west pins
     - 842 on Metal3 and Metal5 in turn along the whole edge, 2.55 um
       apart (421 on each layer), so pins on one layer stand at least
       5.04 um apart. From south to north they are grouped as x, y, lane
       control (with ``clk`` and ``rst_n``), z, potential and retry port.
   * - south pins
     - 102 on Metal4, child links 0 to 2
   * - east pins
     - 112 on Metal3, uplink and host port
   * - north pins
     - 101 on Metal4, APB and test ports
   * - scan
     - eight chains, seven of 1,117 flip-flops and one of 1,114 (48 spare
       flip-flops among them), with one lockup latch
   * - clock insertion delay
     - mean arrival at the port registers, from the clock port, in the
       sign-off run of route_frn6_07: ``clk`` 1.495 ns at the slow corner,
       0.958 ns at typical and 0.658 ns at fast; ``apb_pclk`` 0.878, 0.558
       and 0.380 ns. The timing views carry the same latency
       (their check compares it with the layout at each corner). A chip
       that balances its own tree against ``frn6`` must allow for these
       figures.

Half of the west pins are on Metal5, so the chip must reach that edge on
Metal5 as well as on Metal3. The keep-out is held as in the base: the
block has no cells, pins or routing below TopMetal1 there, and the chip's
fill on Activ, GatPoly and Metal1 to Metal5 must stay out of that
rectangle. The supply pins are the vertical TopMetal1 straps at a pitch of
75.6 um, as in ``frn``.

The hand-off views of ``frn6`` are built by make from its own layout and
sign-off run, in the same set and form as the base's (section Timing views
and constraints), with ``make frn6-views`` and checked against the layout
with ``make frn6-check-views``.

Spare cells and the version field
---------------------------------

``frn6`` carries 45 islands of spare cells for later changes in metal (plan, Spare cells and the
metal revision). ``make frn6-spare-figures`` lists each island's place and contents and draws them
on the layout. Each island holds one each of nand2, nor2, and2, or2, xor2, xnor2, nand2b, nor2b,
a21oi, o21ai, a22oi, mux2, an inverter, ``sg13g2_buf_1`` and ``sg13g2_buf_2``, an antenna diode
and a scan flip-flop on ``clk`` (``sg13g2_sdfrbpq_1``), with two tie-high and two tie-low cells
that hold the gate inputs. Islands 41, 43 and 45, by the APB registers, also hold an
``apb_pclk`` flip-flop. Instances are named ``spare_ISLAND_KIND_INDEX`` (for example
``spare_43_nand2_0``).

A change that uses them is a list of pin reconnections on the routed database, made by
flow/eco_metal.tcl as ECO C's is (frn6_eco/eco_c.tcl). A spare gate's input leaves its tie and
joins the net it needs, and its output joins a new net. A spare flip-flop already sits on an
ungated leaf of its clock, on its domain's synchronized reset and in a scan chain, with its data
input held by its own output; using one takes that loop off, and changes no clock wire and no
chain. The stage holds every other wire, so the chip sees the same abstract.

``INFO[15:8]`` reads the version from eight tie pairs (``u_regs.g_version[N].u_bit``, bit N of
the version). Each pair is a tie-high and a tie-low cell that abut, and the read logic takes
the loaded one. A new version moves that load to the other cell of the pair, one short wire in
Metal1 to Metal3.

Metal revision ``frn6_eco``
---------------------------

``frn6_eco`` is ``frn6`` with ECO C (interface, Counter clear in metal). It
shares every base layer with ``frn6``: cells, places, pins, outline, clock
tree and fill are the same, and only wires and vias differ. To the chip it
is the same block with the same abstract and the same pins.

Software tells the two apart by ``INFO[15:8]`` (2 for ``frn6``, 3 for
``frn6_eco``) and uses ``CMD.CLEAR_COUNTS`` only where it reads 3. On
``frn6`` the bit is ignored, so a driver that writes it there gets neither
an error nor a clear. To restart the statistics without losing a sticky
error, the driver writes ``CMD`` with ``CLEAR_COUNTS`` alone, and reads
``STATUS`` later as before. ``CMD.CLEAR`` still clears both.
