Force reduction node: interface
===============================

This document specifies what is seen at the ports and registers of ``frn``,
fully enough to build a testbench from it. Force reduction node: plan explains
the structure behind it. Where several requests can meet on one address or
resource, the outcome is given here, or it is stated that the order is free.

All times are in cycles of ``clk`` unless an APB cycle is named. A transfer
on a valid/ready port happens at a rising edge where both are high.

Ports
-----

``L`` is the parameter ``NUM_LANES`` (4 to 6). Lane ``i`` of a lane bus
occupies bits ``[32*i+31:32*i]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``tgt_valid``, ``tgt_ready``
     - in, out
     - 1
     - particle header handshake
   * - ``tgt_pid``
     - in
     - 9
     - particle id of the header
   * - ``lane_valid``, ``lane_ready``, ``lane_last``
     - in, out, in
     - L
     - one handshake per lane; ``lane_last`` marks the lane's last
       transfer of the particle
   * - ``lane_ax``, ``lane_ay``, ``lane_az``, ``lane_pot``
     - in
     - 32 L
     - FP32 acceleration components and potential
   * - ``retry_valid``, ``retry_ready``
     - out, in
     - 1
     - retry post handshake
   * - ``retry_pid``, ``retry_exp``
     - out
     - 9, 32
     - particle id and raised exponent word
   * - ``child0_valid`` .. ``child2_valid``
     - in
     - 1
     - a flit on the child link this cycle
   * - ``child0_data`` .. ``child2_data``
     - in
     - 32
     - flit data
   * - ``child0_credit`` .. ``child2_credit``
     - out
     - 1
     - one credit returned to the child this cycle
   * - ``up_valid``, ``up_data``
     - out
     - 1, 32
     - a flit of a sum on the uplink this cycle
   * - ``up_credit``
     - in
     - 1
     - one credit returned by the parent this cycle
   * - ``host_valid``, ``host_ready``
     - in, out
     - 1
     - exponent memory access handshake
   * - ``host_we``, ``host_addr``, ``host_wdata``
     - in
     - 1, 10, 32
     - write enable, ``{bank, pid}``, write data
   * - ``host_rvalid``, ``host_rdata``
     - out
     - 1, 32
     - read data, in request order, with no back-pressure
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - byte address (bits 1:0 ignored), write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, ready, error
   * - ``test_mode``
     - in
     - 1
     - selects the reset inputs in place of the synchronized resets
   * - ``test_se``
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - ``test_si``, ``test_so``
     - in, out
     - 8
     - scan chain inputs and outputs

In functional use ``test_mode`` and ``test_se`` are low. ``test_so`` is low
in the RTL and carries the chains once they are stitched.

Number format
-------------

An exponent word holds four 8-bit fields, biased by 127 as in FP32:
``[7:0]`` x, ``[15:8]`` y, ``[23:16]`` z and ``[31:24]`` potential. A field
``E`` places the value 2^(E-127) at bit 61 of a 64-bit two's-complement word.

Alignment
^^^^^^^^^

A finite FP32 value with sign ``s``, biased exponent ``e`` and significand
``M`` (24 bits with the hidden one; for a subnormal ``e`` is taken as 1 and
``M`` is the 23-bit fraction) is aligned with field ``E`` as follows.

#. The shift is ``k = e - E + 38``. The magnitude is ``M * 2^k``.
#. For ``k < 0`` the magnitude is ``M >> -k`` plus the most significant
   dropped bit (round to nearest, ties away from zero). The result can be 0.
#. The aligned value is the magnitude with the sign ``s`` applied in two's
   complement.
#. If ``e >= E + 2`` the value is 2^(E-125) or more in magnitude and cannot
   be held. The operand is *flagged*, contributes 0, and its ``e`` is kept
   for the raise (see `Overflow and the raised word`_).
#. Zeros (either sign) contribute 0. Infinities and NaNs (``e = 255``)
   contribute 0, set ``STATUS.INF_NAN`` and are counted; they are never
   retried.

Every operand is rounded on its own before it is added, so a sum does not
depend on the order of arrival.

Example: with ``E = 127``, 1.0 aligns to 2^61 and 1.5 to 3 x 2^60. The value
3.99 aligns, 4.0 is flagged (DR2). The value 2^-40 aligns to 2^21, and 2^-62
to 1 (2^-62 x 2^61 is one half, so it rounds up to 1; 2^-63 rounds to 0).

Accumulation
^^^^^^^^^^^^

Each component is summed over all lanes and all cycles of a particle in an
83-bit accumulator (64 bits and 19 guard bits), which cannot wrap within
65,536 cycles. Only the *closing sum* is tested. It passes when it lies in
[-2^63, 2^63). A particle open for more than 65,536 cycles is flagged in all
four fields and raised to ``E + 1`` on every issue, so a retry cannot clear
it (integration, Steps and particles).

The local partial of a particle is its four closing sums, taken modulo 2^64,
sent as eight 32-bit flits in this order: x low, x high, y low, y high,
z low, z high, potential low, potential high.

Merge
^^^^^

The merge adds flit ``k`` of the local partial and of each enabled child,
low half first, with the carry of the low half (0 to 3) added into the high
half. Per component this is the exact 66-bit sum of four signed 64-bit
words. It passes when it lies in [-2^63, 2^63); the uplink carries its low
64 bits. A disabled child contributes 0.

Overflow and the raised word
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A field is flagged by the accumulator when one of its operands was flagged,
its closing sum fails, or the particle ran too long. It is flagged by the
merge when its 66-bit sum fails. For a flagged field the raised value is

``R = max(E + 1, e_max - 1, E + q - 62)``

where ``e_max`` is the largest ``e`` of the field's flagged operands (none
for the merge) and ``q`` is the position of the most significant bit of the
failing sum that differs from its sign bit (the accumulator's 83-bit or the
merge's 66-bit sum; a passing sum adds no term). Fields that are not flagged
keep ``E``. Each term is the smallest field at which its own part would
fit: the flagged operands one by one, or the failing sum computed again at
the same values. The reissue can still fail and be raised again. Several
flagged operands can add up to more than any one of them (four lanes of
1.5 x 2^-24 at ``E = 100`` are raised to 104 and then to 106), a child's
sum that wrapped below the posting chip hides part of the total, and
rounding at the new scale can push a sum that lay just below the bound over
it. The board therefore repeats its retry pass until a pass brings no post
(integration, Exponent words and retries).

If any raised field would exceed 255, nothing is posted for that particle,
``STATUS.EXP_SAT`` is set and ``SAT_COUNT`` counts the saturated result
(DR12). ``SAT_COUNT`` counts each saturated result, so a particle whose
accumulator and merge raises both saturate counts twice.

Posts from the accumulator and the merge both start from the this-step word
that the block holds for the pid, and the block never writes its own
this-step bank (DR3). A particle flagged by both is posted twice; the board
writes the fieldwise maximum of all posted words into every chip.

Next exponent at the root
^^^^^^^^^^^^^^^^^^^^^^^^^

At the root (``CTRL.ROOT`` = 1) each merged particle gets a proposal for
the next step, one field per component:

``P = E + (p - 60)``, clamped to 0 .. 255,

where ``p`` is the position of the most significant bit of the 64-bit final
sum that differs from bit 63. For a sum of 0 or -1, ``P = E``. An unchanged
force then places the leading bit of its final sum at bit 60, which passes
the base predicate and also that of the second stepping (bits 63 to 61
agree). The proposal sees only the final sum. A chip's partial, or a
merge's intermediate sum, can be larger when forces from different chips
cancel, and in the second stepping such a partial fails as soon as it
reaches 2^61 (see Second stepping, Headroom of partial sums). The proposal
word is written into the next-step bank at the pid, whether or not the
particle was flagged; a reissue writes it again.

Example: ``E = 100`` and a positive x sum with its leading one at bit 61
propose 101; one at bit 58 proposes 98.

Particles and lanes
-------------------

Every chip processes the particles of a step in the same order. For each
particle the force unit sends a header and then the lanes' transfers.

Header
^^^^^^

A header (``tgt_pid``) enters a four-entry queue. ``tgt_ready`` is low when
the queue is full, while a swap is pending, and during and after a core
reset until the block is ready. The exponent word of the pid is read from
the this-step bank as soon as the header is queued. A header accepted in
cycle ``h`` can open its particle five cycles later at the earliest, or
four when a host write of its this-step word, accepted while the header
waits, supplies the word, so for
full rate the next header must be accepted at least five cycles before the
current particle closes (integration document, section Steps and particles).

Lanes
^^^^^

A particle *opens* when its header is at the head of the queue with its
exponent word fetched, the retry queue has an entry free to reserve, and
fewer than three earlier particles have yet to enter the local partial FIFO
whole (so a full local FIFO holds the open).
``lane_ready[i]`` is high while a particle is open and lane ``i`` has not yet
made its transfer with ``lane_last`` set. Every lane makes at least one
transfer per particle, the last with ``lane_last`` set (a lane with nothing
to add sends zeros). The particle *closes* in the cycle in which the last
lane makes its last transfer. If the next particle can open, its transfers
are accepted from the following cycle, so a lane that streams back to back
loses no cycle at a particle boundary. ``lane_ready`` does not depend on
``lane_valid`` in the same cycle.

Child links and uplink
----------------------

Child link
^^^^^^^^^^

A child sends one flit per cycle and only with a credit. Each child link has
a 256-flit FIFO. After a core reset ends, the block returns 256 credits on
each child link, one per cycle, and then one credit for each flit that the
merge takes from that FIFO. Credits owed are returned one per cycle in order,
so a pop during the initial 256 only lengthens the run of credits.

A flit that arrives while its FIFO is full (a flit without a credit) is
dropped and sets ``STATUS.CHILD_ERR[n]``. A flit on a link whose
``CTRL.CHILD_EN`` bit is clear is discarded and credited back, as on a
masked link (`Drain and credits`_). A flit and a
credit return on one link in the same cycle are independent.

Merge order
^^^^^^^^^^^

The merge is positional. It starts a particle when the local partial's
first flit is ready, every enabled child FIFO holds a flit, a retry entry
can be reserved and the uplink buffer has room, and it then takes flit ``k``
of every enabled head in the same cycle, waiting on any head that is empty.
The child enables and ``CTRL.ROOT`` are sampled at flit 0 and held for the
particle's eight flits (DR8). ``CTRL.CHILD_EN`` must change only while the
block is idle and every child FIFO is empty. Clearing a bit does not empty
its FIFO, so a child that is enabled again must start from an empty FIFO.
``CTRL`` is 0 after a core reset, so every child is disabled and its flits
are discarded and credited back until the board sets ``CHILD_EN``.

Uplink
^^^^^^

The block sends one flit per cycle while it holds a credit. Its credit
count is 0 after a core reset, counts ``up_credit`` pulses and saturates at
256. A credit that arrives while the count is 256 is ignored and sets
``STATUS.UP_ERR``, also when a flit leaves in the same cycle.

The latency from the last flit of a particle on the latest child link to
the last flit of its sum on ``up_data`` is at most 11 cycles when credits
are available (the design gives 8). The merge accepts one particle every
eight cycles.

Retry port
----------

Posts wait in an eight-entry queue and leave in the order they were made.
When the accumulator and the merge post in the same cycle, the
accumulator's post is first. An entry is reserved when a particle opens in
the lanes and when the merge starts a particle; it is freed when that
particle passes or becomes a post. So a post is never lost, and the lanes
or the merge wait for a free entry instead (DR6). The lanes reserve only
while two entries are free and the merge while one is, so with
``retry_ready`` held low the lanes stop opening particles once seven
entries are in use.

Host port
---------

``host_addr[9]`` selects the bank by role (0 this step, 1 next step) and
``host_addr[8:0]`` is the pid. The role is resolved when the access is
accepted. ``host_ready`` is low while an earlier access still waits for its
bank, during a core reset and until the block is ready after it.

Each bank has one port with fixed priority: prefetch read, merge read, root
write, then the host. An accepted access issues in the first cycle in which
no higher request wants its bank. A read returns ``host_rdata`` with
``host_rvalid`` three cycles after it is accepted, plus one cycle for every
cycle it waited. Reads return in the order accepted. The this-step bank is
taken by the prefetch in the cycle after each accepted header and by one
merge read per particle, and opens and merges are paced by the eight-flit
partials, so an access waits at most eleven cycles for it and at most one
for a root write to the next-step bank. ``host_rvalid`` therefore follows a
read by three to fourteen cycles, and the exact latency within that range
is free.

Outcomes when requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - host write to the this-step bank at pid ``P``, accepted before the
       cycle in which the particle of ``P`` opens
     - the particle aligns with the written word, whether its prefetch
       issued before or after the write. A particle does not open while a
       write to its pid is being accepted or waits for the bank.
   * - the same, accepted in or after the cycle in which the particle of
       ``P`` opens
     - the open particle keeps its word; the board must not write a pid in
       flight
   * - host write and merge read of the same pid
     - the merge read issues first and sees the old word; a merge read
       issued after the write sees the new one
   * - host write and root write to one pid of the next-step bank in one
       cycle
     - the root write issues first, so the host's word is kept
   * - host read and a write of the same word
     - the access that issues first is served first
   * - host access during a swap
     - it uses the roles of the cycle in which it was accepted

Registers
---------

The APB slave is APB3 with 32-bit registers at word addresses. Core
registers live in the core clock domain. A write to one holds ``apb_pready``
low until the core has taken it and a status snapshot taken after it has
returned, so a read after a completed write sees its effect. An access to an
unmapped address (any of ``apb_paddr[11:5]`` set, or an offset not in the
table) completes at once with ``apb_pslverr`` and has no effect. A write to
a read-only register completes at once with no effect and no error.
``apb_prdata`` is 0 for writes and errors. Reads have no wait states. An
access whose setup phase comes before the APB domain is ready waits with
``apb_pready`` low until it is.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - RW, core
     - [0] ``ROOT``; [3:1] ``CHILD_EN``; [7:5] ``SPARE`` (read back, no
       function; reserved for the child mask of the second stepping).
       Other bits read 0. Reset 0.
   * - 0x004
     - ``CMD``
     - W, core
     - [0] ``SWAP``: request a bank swap; [1] ``CLEAR``: clear the sticky
       status bits and the counters. Reads 0.
   * - 0x008
     - ``STATUS``
     - R, core
     - [0] ``SWAP_PENDING``; [1] ``ROLE`` (0: bank0 is this step);
       [2] ``IDLE``; [3] ``UP_ERR``; [6:4] ``CHILD_ERR``; [7] ``EXP_SAT``;
       [8] ``INF_NAN``. Bits 3 to 8 are sticky until ``CMD.CLEAR``.
   * - 0x00C
     - ``INF_NAN_COUNT``
     - R, core
     - particles with at least one infinite or NaN operand, 16 bits,
       saturating
   * - 0x010
     - ``SAT_COUNT``
     - R, core
     - saturated results, not posted because a field would pass 255 (a
       particle whose accumulator and merge raises both saturate counts
       twice), 16 bits, saturating
   * - 0x014
     - ``RETRY_COUNT``
     - R, core
     - posts made, 16 bits, saturating
   * - 0x018
     - ``MERGE_COUNT``
     - R, core
     - particles merged, 16 bits, wrapping
   * - 0x01C
     - ``INFO``
     - R, APB
     - [3:0] ``NUM_LANES``; [15:8] version, 1

Status registers are snapshots that the core sends continuously. A read
returns a snapshot at most ten ``apb_pclk`` cycles old. An event in the
same cycle as ``CMD.CLEAR`` is counted after the clear, so it is not lost.
A write to a core register that is still waiting when either reset is
asserted ends with ``apb_pslverr``. When ``rst_n`` falls, the APB domain
learns of it within three ``apb_pclk`` edges (Resets), and a write whose
snapshot of its effect arrives before then ends normally.

Bank swap
^^^^^^^^^

``CMD.SWAP`` sets ``SWAP_PENDING``. While it is pending ``tgt_ready`` stays
low. The roles swap in the first cycle in which the block is idle, and
``SWAP_PENDING`` then clears and ``ROLE`` toggles. A second request while
one is pending has no further effect. On an idle block the swap is done
when the write of ``CMD.SWAP`` completes. The block is idle (``STATUS.IDLE``)
when no header is queued, no particle is open or in the accumulator
pipeline, the local and pid FIFOs are empty, the merge has no particle in
progress and its root write is done, and the retry queue holds no post or
reservation (DR5).

Resets
------

Each reset input drives a reset synchronizer in its own domain: assertion
is asynchronous, release takes two edges of that domain's clock. The other
domain sees the reset through a two-stage synchronizer, within three edges
of its own clock. From the edge at which it sees the reset, that domain
takes no word from either handshake, and only then is its half of each
handshake cleared. Each domain uses a word from a handshake two of its own
cycles after the word arrives, and only if it has not seen the other reset
by then, so a word that the other reset may have cleared while it crossed
is dropped. A ``CTRL`` or ``CMD`` write that meets
an APB reset is therefore taken whole or lost, and a status snapshot that
meets a core reset is never read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the core domain: header queue, open particle, pipelines,
       FIFO pointers (all FIFOs empty), merge, retry queue, uplink credit
       count (0), ``CTRL`` (0), the bank role (bank0 is this step), status
       and counters. The exponent banks keep their contents. A host access
       that was accepted but has not issued when ``rst_n`` is asserted is
       lost, and a read whose data has not returned gets no
       ``host_rvalid``. After release
       the block returns 256 credits on each child link. The particles in
       flight are lost, and the board must reset the core domain of every
       chip in the tree together (DR1) and rewrite every chip's this-step
       bank before it restarts the step, because the role is back at
       bank0. An APB access to a core register whose setup phase begins
       after the APB domain has seen the reset (at most three ``apb_pclk``
       edges after ``rst_n`` falls), and until the first status snapshot
       after the release, completes with ``apb_pslverr`` and no effect; a
       read set up earlier may return the last snapshot. ``INFO`` still
       reads.
   * - ``apb_presetn`` alone
     - Clears the APB domain and the core's half of the two handshakes. The
       core keeps ``CTRL`` and runs on. An APB access cannot be made while
       the reset is low; the first access after it completes normally once
       the first snapshot has arrived (before that, core registers answer
       with ``apb_pslverr``).
   * - ``test_mode`` = 1
     - the reset inputs drive every reset directly, bypassing the
       synchronizers, for scan

No port accepts a transfer while the logic behind it is in reset: the
ready outputs (``tgt_ready``, ``lane_ready``, ``host_ready``) are low,
``retry_valid``, ``up_valid``, ``host_rvalid`` and the credits are low, and
flits on the child links are ignored.

The minimum length of each reset is 40 ns, two ``apb_pclk`` periods and
more than four ``clk`` periods. The reset need only be long enough to be
seen at an edge of each clock: two ``apb_pclk`` periods guarantee that each
synchronizer that a reset input feeds takes at least one edge with its
input low, whatever the phase between the clocks. The core's half of the
handshakes is released two ``clk`` edges after ``apb_presetn`` rises, and
the APB half two ``apb_pclk`` edges after the APB domain has seen ``rst_n``
high again. After release, ``tgt_ready`` and ``host_ready`` rise after the
third ``clk`` edge after ``rst_n`` rises, so the first transfer is at the
fourth. The APB domain is ready in three ``apb_pclk`` cycles, and core
registers answer once the first snapshot arrives, within twelve
``apb_pclk`` cycles after a core reset and ten after an APB reset.

Second stepping
---------------

The second stepping (``step2``) makes two changes to the function. The
overflow test keeps two bits of headroom instead of waiting for a wrap
(ECO A), and ``CTRL[7:5]`` becomes a child mask that takes a failed child
out of the sum at any time (ECO B). Everything else in this document holds
for both steppings: ports, timing, latency, throughput, flit order, the
other registers and fields, ``CHILD_EN``, the resets, the alignment with its
operand flag (``e >= E + 2``), rounding and the root's proposal
``P = E + (p - 60)``. ``INFO`` reads version 2 in the second stepping.

Overflow with headroom
^^^^^^^^^^^^^^^^^^^^^^

A sum now passes when it lies in [-2^61, 2^61), that is, when bits 63 to
61 and every guard bit above them are equal. This applies to the
accumulator's closing sum (guard bits 82 to 64) and to the merge's 66-bit
sum (guard bits 65 and 64). A passing sum of the first stepping with bits
63 to 61 not all equal now fails. The local partial and the uplink still
carry the low 64 bits of the sum, flagged or not.

A flagged field is raised to

``R = max(E + 1, e_max + 1, E + q - 60)``

with ``e_max`` and ``q`` as in `Overflow and the raised word`_ (no
``e_max`` term for the merge). The ``q`` term moves by two with the
predicate. The ``e_max`` term moves by two as well. An operand of exponent
``e`` aligned with ``E = e - 1`` lands with its leading bit at 62, and with
``E = e`` at 61, so on its own it would fail the new test and be retried a
second time. With ``E = e + 1`` it lands at bit 60. Each term is the
smallest field at which its part would pass the new test, and the
saturation rule above 255 is unchanged.

The table shows bits 63 to 61 with the guard bits all 0 or all 1, for
``E = 100`` and no flagged operand. "fails at q" gives the position of the
most significant bit that differs from the sign (bit 82, or bit 65 in the
merge).

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - guard bits
     - 63..61
     - first stepping
     - second stepping
   * - all 0
     - 000
     - passes
     - passes
   * - all 0
     - 001
     - passes
     - fails at q = 61, R = 101
   * - all 0
     - 011
     - passes
     - fails at q = 62, R = 102
   * - all 0
     - 100, 110, 111
     - fails at q = 63, R = 101
     - fails at q = 63, R = 103
   * - all 1
     - 111
     - passes
     - passes
   * - all 1
     - 110
     - passes
     - fails at q = 61, R = 101
   * - all 1
     - 100
     - passes
     - fails at q = 62, R = 102
   * - all 1
     - 000, 001, 011
     - fails at q = 63, R = 101
     - fails at q = 63, R = 103

A guard bit that differs from the sign raises further: bit 64 set in a
positive merge sum gives q = 64 and R = E + 4 (E + 2 in the first
stepping). Example of the closing sum of x with ``E = 100``: the value
0x3000_0000_0000_0000 (3 x 2^60) has bits 63 to 61 at 001 and its leading
one at bit 61, so x is flagged and raised to 101. At 101 the sum would be
1.5 x 2^60, which passes. The value -2^61 (bits 63 to 61 at 111, the rest
0) passes, and -2^61 - 1 fails at q = 61. An operand with ``e = 103`` at
``E = 100`` is flagged by the aligner and raises the field to 104.

Headroom of partial sums
^^^^^^^^^^^^^^^^^^^^^^^^

The test applies to every partial on its way up the tree, not only to the
final sum. The root's proposal places the final sum's leading bit at bit
60, so in the second stepping a partial or intermediate sum passes only if
it stays below twice the final sum, where the first stepping allowed four
to eight times. Example: at ``E = 100`` a child's x partial of +3 x 2^59
and the root's own x of -2^60 give a final sum of 2^59, so ``P = 99``. At
99 the child's closing sum is 3 x 2^60 (bits 63 to 61 at 001), which fails
and is posted with ``R = 100``. The reissue at 100 passes and the root
proposes 99 again, so without help from the board the particle is retried
in every step. The board keeps the raised field of such a pid as a floor
for the following steps (integration, Exponent words and retries). A final
sum that lies within a few units of 2^61 can fail in the same way after the
operands are rounded at the new scale.

Child mask
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - RW, core
     - [0] ``ROOT``; [3:1] ``CHILD_EN``; [7:5] ``MASK``, bit 5 + n for
       child n. Other bits read 0. Reset 0 (core reset).

Child ``n`` takes part in the merge when ``CHILD_EN[n]`` is 1 and
``MASK[n]`` is 0. A masked child is not waited for and its operand reads
as zero. Its FIFO is drained one flit a cycle, and every flit that arrives
on its link is discarded. Each drained or discarded flit is credited back.
A masked link never sets ``CHILD_ERR``.

A write of ``CTRL`` takes effect in the core in one ``clk`` cycle, called
``T`` here, in which every field changes at once. ``T`` lies after the
write's setup phase and before ``apb_pready`` rises, and where it falls
within the crossing depends on the phase of the two clocks. The outcomes
below are given relative to ``T``. A testbench cannot predict ``T`` within
that window, but it can make the outcome certain by holding the child's
flits back so that the merge waits across the whole write.

When a mask bit is set, the following holds from cycle ``T`` on.

#. The merge no longer waits for that child, and every flit it takes in
   cycle ``T`` or later reads the child as zero. The merge then takes the
   remaining flits as soon as the other enabled heads hold them.
#. The child's FIFO drains from cycle ``T`` on, and nothing more is written
   into it. Every flit of the child that the merge had not taken before
   ``T`` is dropped and credited back, whether it was in the FIFO, in the
   link's input register or arrives later (`Drain and credits`_).
#. If the merge was inside a particle at ``T`` and took its flit 0 with
   that child included, the particle is *interrupted* and posted for retry
   (see below).

The merge is inside a particle from the cycle after it takes flit 0 up to
and including the cycle in which it takes flit 7.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mask set
     - outcome
   * - while the block is idle, or on a child that ``CHILD_EN`` already
       leaves out
     - later particles are merged without the child. No post
   * - between particles, including while the merge waits for that
       child's flit 0, and in the cycle in which the merge takes flit 0
     - the particle starts without the child, and the child's flits
       already in its FIFO are drained and credited back. No post
   * - while the merge is inside a particle that includes the child,
       after it has taken flits 0 to k - 1 (k = 1 to 7), whether it waits
       for this child, for another head or for nothing
     - flits 0 to k - 1 include the child and flits k to 7 read it as
       zero, though a high half still takes the carry of a low half that
       included the child. The eight flits go up the uplink as usual, the
       values of the sum are of no use, and the particle is posted with its
       word unchanged
   * - in the cycle in which the merge takes flit 7 of such a particle
     - flit 7 reads the child as zero, and the particle is posted
   * - after the merge has taken flit 7
     - the particle is complete and is not posted for the mask
   * - on two children, in one write or in two writes within one particle
     - the particle is posted once
   * - on all three children
     - the merge adds the local partial alone, as on a leaf chip
   * - to a bit that is already set
     - no effect
   * - with credits in flight, or flits still on the wire
     - every flit not taken before ``T`` is credited back, as in item 2
   * - while ``rst_n`` is low
     - the write ends with ``apb_pslverr`` and no effect, and ``MASK`` is
       0 after the reset
   * - in a write that is still waiting when ``apb_presetn`` is asserted
     - the write took effect in the core or was lost, depending on whether
       the control word had reached the core. The board reads ``CTRL``
       after the reset and writes it again

The interrupted particle's post carries its pid and the this-step word
that the merge read for it, all four fields unchanged, even if its own sums
overflowed. It uses the retry entry that the merge reserved at flit 0, so it
never waits for an entry. It is made at the time and in the order of any
merge result (after flit 7 and the word read), counts in ``RETRY_COUNT``,
and the particle counts in ``MERGE_COUNT``. At the root, the proposal for the
particle is written as for any flagged particle, and the reissue writes it
again. An accumulator post for the same particle is made as usual, and the
board's fieldwise maximum then takes the accumulator's raised word. The
board discards the particle's final sum and reissues it.

Drain and credits
^^^^^^^^^^^^^^^^^

While ``MASK[n]`` is 1, child ``n``'s FIFO gives up its head in every cycle
in which it holds a flit, from cycle ``T`` on, and takes no new flit. A FIFO
that holds ``k`` flits at ``T`` is empty after cycle ``T + k - 1``. The
merge never reads a masked child, so no drained flit reaches a sum. A flit
that arrives on a masked link in cycle ``t`` (``childn_valid`` high) is
discarded from the input register in cycle ``t + 1``. The drain runs
whatever ``CHILD_EN[n]`` is, and a mask set on an empty FIFO only discards.

The link keeps one count of the credits that it owes the child, and returns
at most one a cycle. A flit that is drained or discarded in a cycle is owed
from that cycle. In every cycle in which the link owes a credit, it drives
``childn_credit`` high in the next cycle. With nothing owed before, the
``k`` credits of a drain are therefore on ``childn_credit`` in cycles
``T + 1`` to ``T + k``, and a flit that arrives on a masked link with an
empty FIFO in cycle ``t`` comes back as a credit in cycle ``t + 2``. When a
drained and a discarded flit leave in the same cycle, one of their credits
stays owed. Credits then come back in every cycle until the count is zero.

The child sees a link that takes every flit at once. A child that sends a
flit in every cycle in which it holds a credit gets a credit back in every
cycle from the first one until it stops and every credit is back, and it
never holds more than 256. A child that lacks ``m`` credits just after it
sends its last flit holds all 256 again at most ``m + 2`` cycles later, one
cycle for that flit to reach the input register and one for the credit
register. A flit sent without a credit is credited back as well, so a child
that sends such flits ends above 256 (integration, Child failure).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - state at ``T``
     - what the child sees
   * - FIFO holds 160 flits, child holds 96 credits and sends nothing more
     - 160 credits in cycles ``T + 1`` to ``T + 160``
   * - FIFO full, child holds no credit and has 64 more flits to send
     - a credit in every cycle from ``T + 1`` to ``T + 320``, and the
       child sends its 64 flits in 64 cycles in a row on the first of them
   * - FIFO empty, child holds 256 credits and sends 16 flits in a row
     - each flit back as a credit two cycles after it was on the link
   * - block still returning the 256 credits after a core reset, child
       has sent 32 flits on its first credits
     - the 256 credits of the reset and the 32 of the flits in one run of
       288 cycles

Clearing a mask bit
^^^^^^^^^^^^^^^^^^^

Clearing a mask bit takes effect at ``T`` as well. From ``T`` on, the
child's flits are written into its FIFO, and the merge waits for the child
from the first particle it starts at ``T`` or later. A particle that is in
progress at ``T`` does not take the child back. A clear also stops a drain
at ``T``. Flits still in the FIFO stay there, their credits come back only
when the merge takes them, and the merge takes them as the child's head of
the next particle, so they misframe the sums.

The board therefore clears a bit only when all of the following hold:

* the child holds all 256 credits again, which shows that its FIFO, the
  input register and the link are empty;
* the child has sent every flit of every particle that the block has merged
  and none of the next one, so that its next flit is flit 0 of the particle
  that the merge starts next;
* the block is idle, and stays idle until the write of ``CTRL`` has
  completed, so the board sends the next particle's header only after
  ``apb_pready`` of that write.

The last condition matters because ``T`` can come late in the write. If
the merge starts a particle in the cycle before ``T``, it starts without
the child, while the child's flits of that particle are written into the
FIFO from ``T`` on and misframe the particle after it. A child chip whose
core was reset has lost its count, so it can rejoin only after a tree-wide
core reset (DR1). No register shows the child's credit count, so the board
in practice brings a masked child back only with a tree-wide core reset
(integration, Child failure).

A core reset clears ``MASK`` with the rest of ``CTRL``, so every child is
disabled until the board writes ``CTRL`` again, mask included. An APB
reset alone keeps ``MASK`` and the core runs on. ``MASK`` has no status bit
or counter of its own, and ``CTRL`` reads it back from the status snapshot.

Counter clear in metal (``frn6_eco``)
-------------------------------------

``frn6_eco`` is ``frn6`` with one late change, ECO C, made in the metal
layers alone. It adds a command bit that clears the four counters and
leaves the sticky status bits alone, so that software can restart its
statistics without losing an error that it has not yet read. ``INFO`` reads
version 3. Everything else in this document holds for ``frn6_eco`` as for
``frn6``. In ``frn6`` (version 2) a write of ``CMD[2]`` has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x004
     - ``CMD``
     - W, core
     - [0] ``SWAP``: request a bank swap; [1] ``CLEAR``: clear the sticky
       status bits and the counters; [2] ``CLEAR_COUNTS``: clear
       ``INF_NAN_COUNT``, ``SAT_COUNT``, ``RETRY_COUNT`` and
       ``MERGE_COUNT``, and leave ``STATUS`` as it is. Other bits have no
       effect. Reads 0.
   * - 0x01C
     - ``INFO``
     - R, APB
     - [3:0] ``NUM_LANES`` (6); [15:8] version, 3. Reads 0x0000_0306.

``CLEAR_COUNTS`` acts in the core cycle in which the write reaches the
core, the same cycle in which ``CLEAR`` would act, and the write completes
as every write of a core register does. An event that a counter counts in
that cycle is counted after the clear, as for ``CMD.CLEAR``, so the counter
then holds the number of events of that cycle (``RETRY_COUNT`` can take two
posts in one cycle). A sticky bit whose event comes in that cycle is set as
usual, and a sticky bit that was set stays set. The bits act independently:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - ``CMD[2:1]``
     - counters
     - sticky bits ``STATUS[8:3]``
   * - ``00``
     - keep counting
     - kept
   * - ``01`` (``CLEAR``)
     - cleared, then count that cycle's events
     - cleared, then set by that cycle's events
   * - ``10`` (``CLEAR_COUNTS``)
     - cleared, then count that cycle's events
     - kept, and set by that cycle's events
   * - ``11``
     - cleared, then count that cycle's events
     - cleared, then set by that cycle's events

``SWAP`` may be set in the same write and acts as it does alone. A write of
``CMD`` follows the reset rules of every core register (Resets), and the
counters read 0 after a core reset. An APB reset alone keeps the counters and the sticky bits, and the
first write of ``CMD`` after it acts normally once the first snapshot has
arrived.
