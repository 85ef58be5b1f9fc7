Force reduction node: verification
==================================

The top-level testbench ``frn_tb`` (tb/frn_tb.sv) drives every port of one
``frn`` instance at its default parameters and checks what comes out against
a reference model, ``frn_ref_pkg`` (tb/frn_ref_pkg.sv). Both were written from
the interface specification, not from the RTL. The bench plays the force unit
(headers and lanes), three child chips, the parent, the host, the board that
takes retry posts, and the APB master. It never looks inside the design.

Reference model
---------------

The model is a set of plain functions on wide integers. It aligns each FP32
operand with its exponent field (rounding to nearest on the magnitude, ties
away from zero, subnormals, zeros, the operand flag for ``e >= E + 2``, Inf and
NaN), accumulates in 128 bits and applies the closing-sum test, merges with the
exact sum of four signed 64-bit words, and computes the raised word
``max(E + 1, e_max - 1, E + q - 62)`` with saturation and the root proposal
``E + (p - 60)``. Every run starts by checking the model against the worked
examples of the specification.

What the bench checks
---------------------

In every run the bench checks, cycle by cycle:

* every sum on the uplink, flit by flit, against the model, and that no flit
  leaves without a credit;
* every retry post (pid and word) against the accumulator and merge posts that
  the model expects, in order within each source, and that a waiting post does
  not change;
* the proposals at the root, by reading the next-step bank back over the host
  port;
* every host read (data, order, and a latency of at least 3 cycles, exactly 3
  on an idle block);
* the registers when the block is idle (CTRL, STATUS, the four counters, INFO);
* that no child holds more than 256 credits, and that a lane transfer belongs
  to the open particle;
* that no ready, valid or credit output is high while ``rst_n`` is low, and
  that none is unknown after the reset.

Every run starts with both resets asserted at power-on, released, and
asserted once more. The second assertion gives every reset synchronizer a
falling edge, which a register behind a closed clock gate needs in simulation
when the run starts from a random state.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error``. A
watchdog ends a run that hangs. The bench checks ``INFO.NUM_LANES`` against
its own lane count ``LANES``, which is 4 unless the define ``FRN_LANES`` sets
it (see `Lane counts`_).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - run
     - stimulus
     - finding
     - checks beyond the above
   * - ``workload``
     - every lane streams back to back, 32 to 64 transfers a particle, headers
       ahead; then the merge with full inputs; then children that arrive last
     -
     - no lane loses a cycle; the interaction rate; the merge takes a
       particle every 8 cycles; merge latency at most 11 cycles; prints the
       FIGURE lines
   * - ``root``
     - root mode at exponents from 0 to 255 and leading-one positions from 0 to
       62, zero and -1 sums, flagged particles; four steps of steady forces with
       bank swaps
     - DR4, proposal rule
     - every proposal read back; no particle overflows with proposed exponents
   * - ``host``
     - both banks loaded and read back; a write to a queued header's word swept
       over 10 cycles; the same write swept across the cycle in which the
       particle opens, with another header's prefetch in the way; a write
       against the merge read and against the root write, timed from the read
       latency of a calibration run; reads under traffic; a write still
       waiting behind three prefetches when the particle could open, to its
       own pid and to another pid, swept over 24 timings each
     -
     - one access a cycle on an idle block; the outcomes of the collision table
       of the specification (a write taken before the particle opens reaches
       it, one taken in that cycle or later does not); a particle never opens
       before a waiting write to its pid issues, and a waiting write to
       another pid costs the lanes no cycle
   * - ``swap``
     - swap requested with a sum held back in the merge; a second request while
       pending; a core reset after one swap
     - DR5
     - SWAP_PENDING set and ``tgt_ready`` low while pending; roles swap at idle
       only; proposals land in the right bank; ROLE back to 0 after the reset
   * - ``overflow``
     - the cases of tests/cases/operands.hex; 4.0, 8.0 and 2^20 at E = 127;
       sums that wrap in the accumulator and in the merge; a pid flagged by
       both; saturation; Inf and NaN; two lane orders; subnormals and ties;
       closing sums with their top bit at 64 to 77 in every component, one
       with flagged operands beside it, and a raise to exactly 255 and past
       it; CMD.CLEAR
     - DR2, DR3, DR7, DR12
     - posts and sums against the hand-worked values of the case file; this-step
       word unchanged; SAT_COUNT, EXP_SAT, INF_NAN_COUNT; the raised word
       ``E + q - 62`` worked out from the stimulus as well as by the model
   * - ``retry``
     - ``retry_ready`` held low with a flag on every particle, then released;
       the same with the children's partials delayed by 0 to 15 cycles, so the
       lanes and the merge reserve in one cycle; then random back-pressure
     - DR6
     - nothing taken while blocked; lanes and merge stop; STATUS.IDLE low;
       every post arrives
   * - ``children``
     - a disabled child sending 300 flits; enables set and cleared while the
       merge is inside a particle; children that fill their FIFOs; a flit
       without a credit; an uplink credit beyond 256
     - DR8, DR1
     - credits come back for discarded flits; the change applies from the next
       particle; flit and credit in one cycle; CHILD_ERR, UP_ERR
   * - ``core_reset``
     - a 40 ns core reset in mid-traffic with every input driven through it;
       a long reset with APB accesses; 16 resets while the merge is inside a
       particle, at each flit and then at random points with gaps on the
       child links; a reset at idle
     - DR1
     - nothing accepted in reset; exactly 256 credits a child in one run; first
       header taken 3 cycles after release; registers answer within 14 APB
       cycles; pslverr during reset; banks kept; no uplink flit after a reset
       until a new particle is merged, and the first sums right
   * - ``apb_reset``
     - unmapped addresses, all CTRL bits written, byte addresses; a 40 ns APB
       reset in mid-traffic; a write right after an APB reset
     -
     - pslverr and no effect for unmapped addresses; the core runs on and
       keeps CTRL and its counters
   * - ``reset_cross``
     - both resets at 40 ns alone and together; each reset asserted in every
       APB cycle of a CTRL write and after it
     -
     - no hang; CTRL is 0 after a core reset, old or new after an APB reset;
       the handshake and traffic work after each
   * - ``random``
     - seed 7: 30 phases of random root, enables, lane, child, credit, retry and
       host back-pressure, flagged, Inf/NaN, wrapping and saturating particles,
       junk on disabled links, swaps and clears
     -
     - all of the above
   * - ``model_cases``
     - one directed case for each counterexample of the protocol models
       (their cases 1 and 3 to 9): a core reset with credits partly spent, a
       swap with a particle in the pid FIFO whose children are late (all
       three, then one) and a header offered while it is pending, the retry queue with one entry left, host writes against a
       prefetch, one cycle after an opening and while a particle could open,
       a core reset after an odd number of swaps
     - models, DR1, DR5, DR6
     - as in the runs above; STATUS polled while the swap waits (pending,
       ROLE unchanged, not idle); case 2 (the child mask) runs in
       ``model_mask`` of the second stepping

Figures
-------

The workload prints ``FIGURE lanes``, ``interactions`` and ``cycles``, counted
from the first transfer of the third particle to the last transfer of the
eighteenth, ``reduce_particles`` and ``reduce_cycles`` over 24 sums with the
merge inputs full, and ``merge_latency``, the worst over 8 particles whose
children send last. The lane rate is ``interactions / (cycles x lanes)``.
The workload also prints the interaction rate,
``interactions x 1000 / (cycles x period_ns)`` in M/s at the period given by
``+period_ns``, and fails when it is below 115 M/s a lane (460 at four
lanes, 690 at six).

Running it
----------

The sign-off command runs the twelve runs as they are judged::

   signoff run signoff/frn.toml --only lock,design,bench

``make bench`` runs the same. To run one test by hand, build the bench once
into a folder (build/bench here) with the command line ``two_state_build`` of
tools/tools.mk, giving it the top ``frn_tb``, the kit's SRAM and cell models,
the RTL files and the two files of tb/, and run it from the project's root::

   build/bench/frn_tb +test=random +seed=7 +period_ns=8.695

``+trace`` prints headers, closes, sums and posts. Each run has also been run
in the four-state simulator, and from a random start state of ``frn``; the
command lines are kept with the tool notes in tools/.

Lane counts
-----------

The same bench serves a top of four, five or six lanes. Its lane count
``LANES`` comes from the define ``FRN_LANES``, which is 4 when nothing sets
it. Because sign-off's bench may not override a parameter, a derivative with
another lane count keeps the top's name ``frn``, gives its own ``frn.sv``
that ``NUM_LANES`` default, and sets the define among the bench's defines in
its design file::

   "bench": {"top": "frn_tb", ..., "defines": {"FRN_LANES": "6"}, ...}

Everything that depends on the lane count follows ``LANES``: the lane ports
and their drivers, the random stimulus on every lane, the particle close
after the last lane, the ``INFO.NUM_LANES`` check, the workload's check of
``LANES`` interactions a cycle, the rate check and ``FIGURE lanes``. The
cases that are worked by hand put their values on lanes 0 to 3 and zeros on
the others, so their expected sums and words hold at every lane count. A
define that disagrees with the top fails every run at start-up.

``make bench-lanes`` runs sign-off's design and bench checks, with the
twelve runs of design.json, on tops of five and six lanes. Each top is a
copy of rtl/frn.sv with its default changed, written under build/lanes, and
tests/lanes/frn_lanes5.json and frn_lanes6.json describe them with the
define set. ``LANES_CHECKS=design,bench,coverage,mutants`` adds coverage and
mutants. We ran it that way with ``THREADS=4`` at commit a405b2f, and the
four-lane row comes from ``make ci-function THREADS=4`` at the same commit:

.. list-table::
   :header-rows: 1

   * - lanes
     - runs passed
     - interactions in cycles
     - rate at 8.695 ns
     - reduction
     - merge latency
     - lines, branches
     - mutants
   * - 4
     - 12 of 12
     - 3,252 in 813 (4.00 a cycle)
     - 460.03 M/s
     - 192 cycles for 24
     - 8
     - 797 of 799, 288 of 292
     - 30 of 30, 18 of 20
   * - 5
     - 12 of 12
     - 3,790 in 758 (5.00 a cycle)
     - 575.04 M/s
     - 192 cycles for 24
     - 8
     - 804 of 806, 290 of 294
     - 30 of 30, 18 of 20
   * - 6
     - 12 of 12
     - 4,128 in 688 (6.00 a cycle)
     - 690.05 M/s
     - 192 cycles for 24
     - 8
     - 804 of 806, 290 of 294
     - 30 of 30, 18 of 20

No run failed at five or six lanes, so no failing case stands. The two
control survivors at five and six lanes are the same as at four (see
`Not covered`_). Six lanes take six interactions every cycle, which is
690 M/s at 115 MHz. Note that the simulator applies a core period of
8.696 ns, because it rounds the 4.3475 ns half period to 1 ps, so over
simulated time the six-lane workload gives 689.97 M/s. The bench judges the
rate at the period that it was given.

The second stepping's bench (eco/bench.patch on the same bench) was run once
by hand on the second stepping's RTL with a six-lane ``frn.sv``, from a
description like design_eco.json with the define set. It passed its ten
runs with the same workload figures as the six-lane row above. That
description is not kept.

Both new failure paths were seen once, from temporary descriptions under
build/. The six-lane top without the define failed all twelve runs with
"INFO.NUM_LANES is 6, the bench drives 4 lanes", and the six-lane top with a
clock of 8.8 ns failed the workload alone with "681.82 M interactions/s at
8.800 ns, the target at 6 lanes is 690". The netlist runs and the
four-state and random-start runs were not made at five or six lanes.

Not covered
-----------

The bench does not run a particle longer than 65,536 cycles (the too-long
flag), ``test_mode`` or scan shift. The second stepping has runs of its own
(see `Second stepping`_). No run makes a particle whose accumulator and merge
raises both saturate, which ``SAT_COUNT`` counts twice. Closing sums reach bit 77 at most, since
bits 78 to 80 take particles of 16,384 to 65,535 cycles.

Two mutants of the sign-off's control draw survive (``u_merge.taken``
without its reset, and ``pid_available`` stuck at 0 in the merge's idle
term), and we prove that neither can be seen at the ports (``make proofs``,
about a minute, also run in CI). Each proof is a miter of the merge against
its mutant, with shared inputs and independent start states, run by
k-induction on smtbmc with z3 from any state, assuming only that every reset
spans at least one clock edge, which every reset of the specified 40 ns
does.

* Without its reset, ``u_merge.taken`` changes only the merge's ``idle``,
  and only up to the first clock edge of a reset. A structural check on the
  flattened block shows that the three registers reading ``idle``
  (``u_expo.swap_pending``, ``u_expo.role`` and the status snapshot) are held
  in reset by the core or handshake reset at that time.
* With ``pid_available`` out of the idle term, the packer, the local FIFO and
  both merges are proved together: a waiting pid always has its flit 0 in
  the local FIFO, so ``local_empty & idle``, the only form in which the
  block reads ``idle``, is unchanged.

The same proofs run on the second stepping's merge, with its new ports and
registers (``make proofs REVISION=step2``, from eco/formal.patch applied to
the step2 copy), and CI runs them with their faults. They run again on
``frn6``'s copy of the sources, the same patches with six lanes (``make
proofs-frn6``, in CI with its faults): the miters of the merge are the
same module, and the reader check flattens the six-lane block. ECO B's
mask and drain in the child FIFOs lie outside both proofs.

A third survivor, ``u_apb_running_sync.stage1`` without its reset, came
with the defect fix (Defect fixes, below). It is proved invisible at the
ports on all four levels (``make proofs``, and ``make proofs-frn6_eco`` on
``frn6_eco``'s sources, both in CI). The miter holds two copies of the
block's reset synchronizers, both level synchronizers and the register
block, which yosys cuts from the flattened top of each level at the
registers' inputs from the core, and the copies share every input. The same
run checks structurally that the rest of the block reads only the compared
outputs (``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``core_rst_n``,
``root``, ``child_enable``, ``swap_request``, and ``child_mask`` from the
second stepping on), and that no running flag or handshake reset leaves the
cut. K-induction on smtbmc with z3 proves the outputs equal from free start
states after a power-on reset, with free and independent clocks and no
assumption on the APB master or the core's inputs. Each reset is assumed to
span at least three ``clk`` edges and one ``apb_pclk`` edge, less than the
40 ns minimum gives. With two ``clk`` edges the mutant can be seen: an APB
reset that starts in the first ``clk`` cycle after a core reset lets the
mutant release the core half of the handshakes one edge early, and a core
register read then answers without ``apb_pslverr`` one cycle sooner. The
reach task shows that the states in which the copies differ are reachable,
among them ``apb_presetn`` falling within two ``clk`` edges after the core
reset ends. The proof's fault, ``apb_running`` taken from the first stage,
is caught at step 39 by the port comparison alone: a ``CTRL`` write that
meets an APB reset is dropped. To end within a minute, that bounded run
makes both clocks rise in every step, which removes traces but adds none.
The proof models no metastability. ``frn6_eco``'s merge is ``frn6``'s, so
its proof target also runs the reader check of the ``u_merge.taken`` proof
on its whole block.

``make proofs-faults`` shows the same proofs catching the merge's ``flit``
and ``pid_count`` without their resets, and the reader check catching a
status snapshot cleared by the APB reset. Two facts rest on reading the
RTL rather than on a tool: that the handshake reset is low whenever the
core reset is (from the reset synchronizers' wiring), and that the block
reads the merge's ``idle`` only together with ``local_empty``.

Protocol models
---------------

The credit links, the positional merge, the retry posts, the exponent
pipeline and the second stepping's child-FIFO drain are model-checked in
Murphi (``make model``, outside CI, about five minutes), and each
counterexample became a bench case (Protocol models, Cases for the
testbench). The drain model runs two children cycle by cycle with the RTL's
equations for the link input, the FIFO, its credit counter and the merge's
held enables. It passes with FIFOs of three and of six: every credit is
conserved and the counter stays in range, no flit that was on a masked link
reaches the merge, a masked FIFO loses one flit a cycle, every credit is back
within ``m + 2`` cycles of the child's last flit, and the links can always
settle. It also showed that a clear of a mask bit needs the block to stay
idle until the write has completed (interface, Clearing a mask bit).

What the models still leave out:

* in the drain model, the third child, changes of ``CHILD_EN``, a child that
  sends without credits, the flit data and the merge pipeline behind the
  take, the retry queue and uplink;
* in the message model, cycle timing and clearing the mask;
* the APB crossing: both models let a ``CTRL`` write act at one edge, so the
  position of ``T`` within a write is not explored, and the board's rule for
  a clear is stated at ``T``;
* the hardware sizes: FIFOs of two to six flits, particles of two flits and
  one-bit words, so the ``m + 2`` bound is shown at two depths and rests on
  an argument for 256;
* in the exponent model, three of the four exponent fields, host reads and
  next-step writes, and a core reset with a swap pending;
* the board's side of the contracts (a tree-wide core reset, the rule for a
  clear), which the models take as given and no block test can show.

Second stepping
---------------

The second stepping is verified by the same testbench with eco/bench.patch
applied. ``make step2-source`` copies rtl/, tb/, tests/ and design.json into
build/step2/src and applies eco/rtl_a.patch, eco/rtl_b.patch and
eco/bench.patch in that order, and it makes the copy again when a patch or a
copied file changes. The patch gives the reference model the second
stepping's test (a sum passes in [-2^61, 2^61)), its raised word
``max(E + 1, e_max + 1, E + q - 60)`` and the merge of a particle that a mask
write interrupts, and it expects version 2 in ``INFO``. The tests of the first
stepping run on with the expected words of the second. Their hand-worked
alignment cases are in tests/cases/operands_step2.hex, and a few operands
are smaller, where the value of the first stepping would now fail the test.

The runs are listed in design_eco.json and judged by signoff/frn_eco.toml.
Sign-off takes at most twelve runs, so the ten runs group the tests:
``workload``; ``root,swap``; ``host``; ``overflow,retry``;
``children,model_cases``; ``core_reset,apb_reset,reset_cross``; ``random``
with seed 7; ``eco_a,steady,eco_review``; ``mask,model_mask,drain``; and
``mask_cross,mask_reset``. With ``+test=a,b`` the tests run one after the
other. Each one starts with a cleared bench and a power-on reset of both
domains, at the phase that the two clocks had at time 0 (they meet again
every 21.74 us), so that a crossing sees the same phases as in a run of that
test alone. ``+cases=DIR`` names the folder of the case files (tests/cases
by default; sign-off passes build/step2/src/tests/cases). The watchdog gives
each test of a run 3,000 us.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - test
     - stimulus
     - checks beyond the above
   * - ``eco_a``
     - closing sums from 14 lane patterns: bits 63 to 61 at 000, 001, 011,
       100, 110 and 111 with the guard bits all 0 or all 1, the values on
       either side of the bounds, and q = 64; each pattern meets x, y, z and
       the potential, at fields from 80 to 200; then 16 patterns of child
       partials in the merge, guard bits 65 and 64 included, one in which
       the local partial passes alone and a child takes the sum over
     - the number of posts and every raised word, worked by hand from the q
       of the closing sum, of the wrapped local partial as the merge sees it
       and of the merge sum
   * - ``steady``
     - root mode, four steps of steady forces with swaps; the start words put
       the leading bit of every final sum at 61 or 62; the bench acts as the
       board, writes the fieldwise maximum of the posts and reissues
     - in the first step every particle is retried once (16 of 16) and none
       twice; no retry in later steps, where every final sum has its leading
       bit at 60; proposals read back
   * - ``mask``
     - the mask set and cleared at idle for each child; for each child and
       each flit 0 to 7, the merge waits at that flit while the child is
       masked, failed or still sending (root mode for child 1); a mask while
       the merge waits for another child (ER8); two children in one write and
       in two writes within one particle; all three children; a bit written
       again; a bit of a disabled child; a mask between particles with the
       next particle's flits in the FIFO; 20 flits without credit on a masked
       link; an interrupted particle whose own sums overflow
     - the child drops out at exactly the expected flit; an interrupted
       particle is posted once with its word unchanged; 256 credits at idle,
       and 276 after the 20 flits, without ``CHILD_ERR``; proposals read
       back; the child takes part again after its bit is cleared
   * - ``mask_cross``
     - 60 trials with the children sending at full rate and the mask write
       one core cycle later in each, across three particles and the phases of
       both clocks; one or two bits a write, some in root mode
     - one drop point for each write explains every sum: whole particles
       before it, at most one interrupted particle, none after; a particle
       sent after the write leaves the child out; credits; every drop flit
       from 1 to 7 and all 8 phase bins are reached
   * - ``mask_reset``
     - a core reset in mid-traffic with the mask set; a mask write during a
       core reset; a core reset in each of the 8 APB cycles of a mask write
       while the merge waits; an APB reset in mid-traffic, and in each APB
       cycle of a mask write while the merge waits
     - ``CTRL`` reads 0 after a core reset (ER6) and the board writes it
       again; ``apb_pslverr`` during the reset; the mask survives an APB
       reset; a write cut by an APB reset is taken or lost and then written
       again, and either way the child drops at flit 3 with one post
   * - ``model_mask``
     - case 2 of the protocol models: after a core reset the child sends
       flit 0 and fails, with ``retry_ready`` held low; then a child that fails
       with three particles in its FIFO
     - the merge finishes at once; one post with the word unchanged, on the
       entry that the merge reserved; later particles leave the child out;
       credits come back
   * - ``drain``
     - from tb/frn_tb_drain.svh, which the patch adds: a mask while the
       block still returns the 256 credits of a core reset, with 32 flits
       sent; a mask on an empty FIFO and 16 flits sent; 160 flits queued
       behind held lanes; a full FIFO with 64 more flits to send; a clear
       during a drain of 200 flits, then a second mask; a drain that starts
       as the merge, waiting for child 0 at flit 3, takes its next flit; two
       children with 77 flits each draining while the merge goes on with the
       third
     - credits and flits counted edge by edge on each link: 288 credits in
       one run; each flit back three edges after it was sent; 160 credits on
       160 cycles; 320 on 320 cycles, the last within 258 edges of the
       child's last flit; the drain stops at the clear, the rest waits and
       drains after the second mask, 200 in all; the first drained credit
       nine edges before the interrupted sum is complete; both drains start
       on one edge; later particles leave the masked children out, and a
       child cleared by the board's rule takes part again
   * - ``eco_review``
     - ER1 at the root with child 0: at ``x = 100`` the lanes give a local
       partial of 3 x 2^59 and the child -2^60, so 99 is proposed; then three
       steps of the same forces, once with the bench as a board without the
       floor and once as a board that keeps the floor (integration, Retries
       across steps); ER2: four lanes of 1.5 x 2^-24 at ``x = 100``, the
       retry pass repeated until no post comes
     - ER1 without the floor: one accumulator post with x at 100 in each of
       the three steps, and 99 proposed each time; with the floor, a post in
       the first step only. ER2: a post with x at 104, then two (accumulator
       and merge) with x at 106, then none. The final sums and proposals are
       worked by hand

The ``drain`` cases were seen to fail on three faults planted by hand in
the copy of frn_fifo.sv (not kept as a make target): a drained flit whose
credit waits a cycle (only the case against the merge catches it), one
credit taken off for a drain and a discard in the same cycle, and no drain
at all.

On the RTL of the first stepping ``eco_review`` fails. At 99 the local
partial of 3 x 2^60 passes there, so ER1 brings no post, and ER2 gives x at
102, then 104, then passes. The first stepping therefore needs a second
raise in that case too.

Sign-off measures 99.75 % of the lines (802 of 804) and 98.6 % of the
branches (287 of 291) over the ten runs. All 30 mutants of its main draw are
caught (one more is proved equivalent), and 19 of the 20 of its control draw.
The survivor is ``u_merge.taken`` without its reset, as in the first stepping
and for the same reason (see `Not covered`_).

``make ci-step2`` makes the copy and runs bench, coverage and mutants. The
bench alone, once the copy is made::

   signoff run signoff/frn_eco.toml --only lock,design,bench

Clock wires of the second stepping
----------------------------------

The ECO stages must leave the clock tree as ``step1`` built it. Sign-off's
frozen check compares the tree's cells, places and sinks, and ``make
check-clock-wires REVISION=step2`` (one of the own scripts of ``make
signoff-scripts REVISION=step2``) compares its wires. The only change it
accepts is a leaf that takes a new flip-flop and gains the branch to it.

The clock nets are the nets of signal type CLOCK in ``step1``. The script
walks both trees from ``clk`` and ``apb_pclk`` through buffers and the clock
pins of the clock gates, and stops with a failure if a net of a tree is not
of type CLOCK, because it would go unchecked. In release 1.0 the 1,915 CLOCK
nets are exactly the two trees:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - tree
     - root
     - ungated branches
     - ungated leaves
     - gated branches
     - gated leaves
   * - ``clk``
     - 1
     - 112
     - 189
     - 411
     - 1,166
   * - ``apb_pclk``
     - 1
     - 4
     - 7
     - 6
     - 18

Each net's wire is read from the final database as its segments (the
rectangle on its layer, which holds the end points with their extension and
the width) and its vias (name and origin), special wires alike, and compared
with ``step1``'s shape by shape. A net whose shapes and loads are equal
passes. A leaf whose loads include an instance that ``step1`` lacks may gain
shapes if it keeps all of ``step1``'s, and the script prints the length of
the added branch. Where the branch joins a segment in its middle, the router
writes that segment as two collinear pieces of the same width that cover it,
and the script counts it as kept. A load that takes the cell and place of one that vanished
is a register renamed by synthesis (ECO B's ``u_merge.enable_held``) and
counts as the same load. Everything else fails: a shape removed or changed,
a shape added without a new load, a clock net missing or new, a changed
driver or signal type, and a load that is gone or came from another net.
Wire types are not compared, so wires held as fixed pass.

Arrivals
^^^^^^^^

Then, at the slow, typical and fast corners, STA reads sign-off's netlists
and SPEF of both revisions with the functional constraints and propagated
clocks, and takes the late rising arrival at every clock pin of a register,
latch, clock gate and SRAM. Each pin is judged by the worst net on its way
from the port. Below a leaf that took new loads, the check subtracts what
the added load explains: ``step1`` is timed with the leaf's capacitance as a
lumped ``set_load``, once as ``step1``'s SPEF total and once with the added
capacitance on top (``step2``'s SPEF total less ``step1``'s, plus the new
pins' Liberty capacitance), and the difference is the explained shift. STA
drops a net's parasitics under ``set_load``, which is why both sides of that
difference are lumped. On ``clknet_leaf_85_clk``, which took
``u_merge.interrupted`` in release 1.0, the explained 4.7 ps matched the
leaf's own stage change of 4.9 ps at the slow corner (3.2 against 3.4 ps at
typical, 2.2 against 2.4 ps at fast). The rest of a shift must stay within
2 % of ``step1``'s arrival at that pin, and any pin below a changed net
fails.

The limit comes from what rerouted neighbours do to clock wires that did
not move. The ECO's router puts new and rerouted signal wires next to clock
wires, and STA counts their coupling as grounded capacitance. In release
1.0 the coupling of ``clknet_2_0__f__00491_`` went from 0.9 to 53.2 fF,
because three signal nets that the ECO added or rerouted now run along it,
and that of ``clknet_leaf_42_clk`` from 16.3 to 69.3 fF, with both wires
unchanged. To measure this alone we write
``step1``'s SPEF with ``step2``'s parasitics on the 1,867 unchanged clock
nets (``tclsh scripts/check_clock_wires.tcl coupling``) and let
``check-clock-wires`` time ``step1`` on it against ``step1``'s own SPEF
(``CLOCK_WIRES_STEP2_SPEF`` names the written files):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - corner
     - largest shift
     - of the arrival
     - at
   * - slow_1p08V_125C
     - +58.3 ps
     - 2.91 %
     - ``u_merge.root_result``
   * - typ_1p20V_25C
     - +38.0 ps
     - 3.00 %
     - ``u_merge.root_result``
   * - fast_1p32V_m40C
     - +27.4 ps
     - 3.15 %
     - ``u_expo.g_capture[0].word[0]``

The share is nearly the same at every corner, so the limit is a share.
Holding the clock wires during the ECO route does not remove this shift, so
the ECO stages of release 1.1 also block the track beside every clock wire
while the router runs (run record eco_03), which left 1.16 % of the arrival
at most on the flow's views of eco_03 at the slow corner. That record put
the rest down to ECO wires crossing clock wires; an extraction with every
coupling kept (run record eco_04) found instead that ECO wires on the second
to fifth track beside the clock wires made most of it, so the stages of
release 1.2 block five tracks beside trunks and two beside leaves, for both
routers. The limit of 2 % lies between eco_03's figure and release 1.0's
3 %, so the check fails if the tracks beside the clock wires are ever left
open again. The wire comparison stays the exact test.

Release 1.0 and the stage's figure
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We ran the check on release 1.0, the databases and sign-off runs of ``make
signoff`` at commit 910e757, named through ``CLOCK_WIRES_STEP1_DB``,
``CLOCK_WIRES_STEP2_DB`` and ``SIGNOFF_OUT``. It fails as it must. The
wires of 48 clock nets differ from ``step1`` (15 after ECO A alone), 1,867
are unchanged, and no net counts as an added branch. Of the 7,378 clock pins
that both layouts hold, 7,264 lie below a changed net:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - largest shift
     - slow
     - typical
     - fast
   * - below unchanged nets (114 pins)
     - +0.9 ps
     - +0.5 ps
     - +0.3 ps
   * - below changed nets (7,264 pins)
     - +74.6 ps
     - +47.3 ps
     - +31.2 ps

The two leaves that took ECO B's flip-flops (``clknet_leaf_85_clk`` and
``clknet_leaf_2__00397_``) also lost shapes, so they count as changed. At
``u_merge.root_result``, below ``clknet_leaf_2__00397_``, the 74.6 ps at the
slow corner are 58.3 ps of coupling on unchanged wires and 9.7 ps that the
new flip-flop's 3.85 fF explain, which leaves 6.6 ps to the rerouted clock
nets on its way. The ECO stages counted a clock net as rerouted only when
its length changed, which missed nets rerouted at equal length. The wires of
15 clock nets differ after ECO A, where the stage listed 10.

The stage's own figure for ``clknet_leaf_71_clk`` in ECO A, 12.3 ps for a
wire that went from 65.2 to 65.5 um, is not that wire's doing. One STA
scene on the flow's views of ``step1`` and ECO A (final.v and final.spef,
slow corner) gives the same 12.3 ps, so it is not an effect of the stage's
several scenes. The arrival builds up along the whole way from the port, on
nets whose wires ECO A left alone but whose neighbours it moved:

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - net
     - wire in ECO A
     - capacitance (fF)
     - shift at its loads
   * - ``clknet_0_clk``
     - unchanged
     - 84.92 to 85.41
     - +0.4 ps
   * - ``clknet_1_0_0_clk``
     - unchanged
     - 166.10 to 168.96
     - +2.2 ps
   * - ``clknet_2_0_0_clk``
     - unchanged
     - 77.19 to 77.23
     - +3.2 ps
   * - ``clknet_3_0__f_clk``
     - unchanged
     - 164.25 to 164.60
     - +3.3 ps
   * - ``clknet_leaf_1_clk``
     - unchanged
     - 127.75 to 130.20
     - +4.4 ps
   * - ``clknet_leaf_30_clk``
     - unchanged
     - 176.38 to 180.39
     - +6.4 ps
   * - ``clknet_6_3__f_clk``
     - unchanged
     - 44.72 to 46.89
     - +8.6 ps
   * - ``clknet_leaf_71_clk``
     - rerouted
     - 9.28 to 11.27
     - +12.3 ps

The leaf's own stage adds 3.7 ps, and 8.6 ps arrive at its buffer's input.
ECO A's largest shift, 27.6 ps at ``u_lane_ctrl.g_closed[1].word[3]``, lies
below clock wires that are all unchanged (``check-clock-wires`` on the
flow's views: 7,036 pins below unchanged nets, largest share 1.41 %). The
stage's figure of 0.0 ps for a root net only means that such a net drives
buffers, which have no clock pin of a register.

Run on ``step1`` against ``step1``, the check passes with 1,915 nets
unchanged and no shift at any corner. Its planted fault (``clock_wire_moved``
in the second stepping's sign-off configuration) moves one Metal3 segment of
``clknet_leaf_3_apb_pclk`` by 0.48 um in the copy's ``step2`` database, and
the check reads the flow's own netlists and SPEF at the slow corner there.
On release 1.0's ``step2`` that item fails, because the check already fails
without the fault.

The check does not cover the scan shift mode, which shares the trees, or
the early arrival, and its STA has no crosstalk delay. The explained load is
lumped at the leaf's driver.

Release 1.1
^^^^^^^^^^^

``make signoff`` of release 1.1 (commit 8cfa613, run eco_03) ran the check on
sign-off's netlists and parasitics at all three corners, and it passed. The
wires of 1,913 clock nets are as in ``step1``; ``clknet_leaf_85_clk`` and
``clknet_leaf_2__00397_`` only gained the branches to ECO B's flip-flops
(12.0 and 8.6 um), and one segment of the first is written as two pieces
where its branch joins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - largest shift
     - slow
     - typical
     - fast
   * - below unchanged nets (7,371 pins)
     - +22.4 ps (1.18 %)
     - +8.7 ps (1.14 %)
     - +8.5 ps (1.09 %)
   * - at ``u_merge.root_result``, below a leaf with a new load
     - +26.7 ps
     - +17.0 ps
     - +11.2 ps
   * - of that, explained by the new load
     - 10.7 ps
     - 7.0 ps
     - 4.7 ps
   * - existing pins of ``clknet_leaf_85_clk``, explained
     - +15.2, 5.0 ps
     - +10.0, 3.3 ps
     - +6.6, 2.3 ps

What the loads do not explain stays below 1.2 % of the arrival. Run
record eco_03 put it down to ECO wires that cross clock wires; run record eco_04
shows that wires on the second to fifth track beside them made most of it.

Release 1.2
^^^^^^^^^^^

``make signoff-step2`` of release 1.2 (commit 31cc954, run eco_05) ran the
check on sign-off's netlists and parasitics at all three corners, and it
passed. The wires of 1,913 clock nets are as in ``step1``;
``clknet_leaf_85_clk`` and ``clknet_leaf_2__00397_`` only gained the
branches to ECO B's flip-flops (12.0 and 7.8 um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - largest shift
     - slow
     - typical
     - fast
   * - below unchanged nets (7,371 pins)
     - -9.0 ps (0.47 %)
     - -5.1 ps (0.43 %)
     - -2.7 ps (0.35 %)
   * - at ``u_merge.root_result``, below a leaf with a new load
     - +12.5 ps
     - +8.2 ps
     - +5.4 ps
   * - of that, explained by the new load
     - 10.8 ps
     - 7.1 ps
     - 4.7 ps
   * - existing pins of ``clknet_leaf_85_clk``, explained
     - +4.5, 4.7 ps
     - +3.1, 3.2 ps
     - +2.3, 2.2 ps

The arrivals at the leaves that took new loads now move by what the loads
explain, within 1.7 ps. Below unchanged nets the largest shifts are earlier
arrivals. Where that was analysed, on eco_04's layout, they came from wires
of the logic that ECO B replaces which ran beside clock trunks in ``step1``;
no routing of the new wires gives that coupling back. eco_05's own shifts
were not decomposed. The target of a shift no larger than the new loads
explain is therefore not met, and stands in ``tb/pending``.

Six-lane derivative
-------------------

The six-lane derivative ``frn6`` (plan, Six-lane derivative) is verified
by the second stepping's bench, locked as it stands, at six lanes. ``make
frn6-source`` writes build/frn6/src from the committed files, the second
stepping's patches and frn6/lanes.patch, which sets the top's default of
``NUM_LANES`` to 6. design_frn6.json describes that copy. It sets the
define ``FRN_LANES`` to 6 among the bench's defines (see `Lane counts`_),
and lists the ten runs of the second stepping, grouped as in `Second
stepping`_, with the case files of build/frn6/src/tests/cases.
signoff/frn6.toml judges them against the derivative's targets (plan,
Six-lane derivative, Targets). The function checks run with::

   make frn6-source
   signoff run signoff/frn6.toml --only lock,design,bench,coverage,mutants

Sign-off run frn6.function made these checks, and all of them passed:

.. list-table::
   :header-rows: 1

   * - figure
     - frn6.function
   * - runs
     - 10 of 10
   * - lanes, lane rate
     - 6, 1.0
   * - interactions in cycles
     - 4,128 in 688 (6.00 a cycle)
   * - rate at 8.695 ns
     - 690.05 M/s
   * - reduction
     - 192 cycles for 24 particles (8 a particle)
   * - merge latency
     - 8 cycles
   * - coverage
     - passed
   * - mutants
     - passed, with one control survivor, ``u_merge.taken`` without its
       reset

The survivor is the one that the second stepping keeps, and it is
invisible at the ports for the same reason (see `Not covered`_).
``frn_merge`` has no lane parameter and frn6/lanes.patch touches only the
top, so ``frn6``'s merge is the second stepping's. The proofs run on
``frn6``'s own copy too (``make proofs-frn6``, in CI, with their planted
faults), and the reader check there flattens the six-lane block.

Layout and netlists
^^^^^^^^^^^^^^^^^^^

Sign-off's other checks judge the layout in build/frn6/flow (its synth.v,
final.def and final.gds). Among them, gatesim runs the bench on the
synthesized and the final netlist. The project's own scripts run on the
same layout and sign-off run with ``make frn6-signoff-scripts``: scan shift
through every chain, the four-state reset, current density, clock slew, the
floorplan and keep-out targets on the final layout, and metal density. The
clock wire check is the second stepping's alone, because ``frn6`` builds
its clock tree anew.

Sign-off was run on route_frn6_01, the layout made with the base's flow
settings, and passed every check but the record, which had no row yet.
route_frn6_02, made with the derivative's own settings (plan, Six-lane
derivative, Flow settings), was rebuilt by ``make signoff RECORD=1`` in a
clean clone and gave ``SIGNOFF PASS`` with 30 checks, then 31 in its release
run. route_frn6_03, the same with the exponent banks turned to face their
readers, did the same in a clean clone of commit a632f8e, release 2.0.
route_frn6_04, the same with a clock tree of inverters and buffers and a
hold margin of 0.02 ns from the measured gap, did the same in a clean clone
of commit 292d555, release 2.1. route_frn6_05, the same with delay cells as
the lane inputs' port buffers, did the same in a clean clone of commit
9775ac5, release 2.2; the figures below are of that run. In it
gatesim passed its 20 runs (the ten bench runs on the
synthesized and the final netlist, from random starts and from all ones),
and the eight planted faults were each caught: the own scripts' six, a
Metal3 plate over one density window, and an uplink register whose clock
pin stands behind four delay cells, which sign-off's clocks check read as
2.261 ns of port skew against 0.5 (route_frn6_04: 2.282 ns). The own scripts all passed on that
layout: every chain of 1,100 (one of 1,095) shifted its pattern out, no
control output was unknown after reset, the worst current density was 0.195
of a limit, no density window was over its maximum, and the floorplan and
keep-out targets held. The hand-off views matched the layout within +3.5 ps
at every corner (route_frn6_04: +4.2 ps), against the plan's bound of 10 ps.

route_frn6_06, the layout with spare cells, version tie pairs and decap fill, passed sign-off in
the working build of commit 35e06f0 (30 checks, its seven planted faults caught; the late uplink
register is no longer planted, since it tested sign-off's own clocks check), and its own scripts
and views' check passed (views within +1.9 ps). Its gatesim ran the ten runs on both netlists
with the spare cells in place. route_frn6_07, the same with the defect fix, passed sign-off (30
checks) and its own scripts and views' check in the working build.

The flow's hold is set against sign-off's by ``make frn6-hold-gap``
(scripts/hold_gap.tcl, scripts/hold_gap_compare.tcl). It is a measurement
and judges nothing. It extracts the layout as the routed hold repair does and
compares every endpoint within 0.25 ns of a hold miss with the same
endpoint in sign-off's fast-corner timing table. It stops, and does not
report, when the sign-off run is of another ``final.def``, when a line of
either table cannot be read, and when an endpoint of the flow has no
sign-off slack; each of the three was tried once with such an input. On
route_frn6_03, the tree trial and route_frn6_04 the largest gap was 11.1 ps
at an SRAM input and 6.0 ps elsewhere (run record route_frn6_04), and on
route_frn6_05 9.5 ps and 6.2 ps (run record route_frn6_05). On route_frn6_06 the
largest gap is 21.3 ps at an SRAM input, 21.6 ps on a child link's data input from its port and
9.3 ps at a scan input, so the port inputs now use more of their 0.02 ns than before (run record
route_frn6_06).

CI
^^

``make ci`` runs, for ``frn6`` beside the base:

* sign-off's lock, design, bench, coverage and mutants checks on the
  copy that ``make frn6-source`` writes;
* the flow through global placement (``make frn6-place``), whose checks
  stop it on an unconstrained endpoint, an illegal macro or an unconnected
  supply, as in the base's flow;
* the equivalence proof of the placed netlist against the RTL (``make
  frn6-equivalence``);
* ``signoff run --early`` on the placed DEF (``make frn6-early``);
* the floorplan and scan targets check on the placed design (``make
  frn6-check-floorplan``), and its fault cases (``make
  frn6-check-floorplan-faults``);
* the mutant proofs and their planted faults on ``frn6``'s sources (``make
  proofs-frn6``), and on ``frn6_eco``'s the proof of ``u_apb_running_sync.stage1``
  with the reader check (``make proofs-frn6_eco``).

CI aims at 20 minutes with both levels. In a clean clone with an empty
HOME, ``bash .ci/run`` passed its 14 steps in 14 minutes (commit a77ae0e),
while three sign-off runs shared the machine, its 16 steps in 15
minutes (commit 3a8a82b), beside one sign-off run, and the same 16 steps in
13 minutes 27 seconds (commit 292d555, release 2.1), beside the end of
release 2.1's sign-off runs, and in 11 minutes 18 seconds (commit 91d2e6e,
release 2.2 and its documents) on an otherwise idle machine. With
``frn6_eco``'s lock, design, bench, coverage and mutants checks added
(``make ci-frn6_eco-function``), its 17 steps passed in 15 minutes 25
seconds (commit 7434d7f), beside the own scripts of two layouts, and in
15 minutes 35 seconds (commit 1dd8c96), beside the builds of a clean-clone
``make signoff``. With the gate-level reset-crossing check added after
placement (``make check-reset-cross``), its 18 steps passed in 22 minutes
52 seconds (commit e9b17fa), beside three sign-off runs, and in 26 minutes 9
seconds (commit 599ce41) on an otherwise idle machine, over the 20 minutes
that CI aims at. With the third mutant's proof on ``frn6_eco`` (``make
proofs-frn6_eco``) and late first stages in the reset-crossing check, its 19
steps passed in 29 minutes 48 seconds (commit 3cfca6f) and 26 minutes 11
seconds (commit 767a204), each beside the sign-off runs of release 3.0. An
earlier clone of commit d683997 failed one step, ``frn6``'s mutant
proofs, whose read of the RTL did not know the new tie pair wrapper; the
version patch now lists it and the proof reads models of the two tie
cells.

Metal revision
--------------

``frn6_eco`` is ``frn6`` with ECO C in metal alone (interface, Counter clear in metal). Its bench is
``frn6``'s with one more patch, frn6_eco/bench.patch, applied by make after ``frn6``'s patches; the
locked files stay as they are. The patch was written from the interface's new ``CMD`` and
``INFO`` rows by an author who did not write the RTL patch, and committed before it.

Reference model and bench
^^^^^^^^^^^^^^^^^^^^^^^^^

The register model now decodes ``CMD`` by version (``CLEAR_COUNTS`` acts from version 3), gives the
counters and sticky bits around a clear, and gives the ``INFO`` word. The bench takes the version
from the define ``FRN_VERSION`` (2 unless set; design_frn6_eco.json sets 3), so every existing run
checks version 3 on ``frn6_eco``. The run ``eco_c`` (tb/frn_tb_clear.svh, included in the bench
class) checks:

* ``INFO`` reads 0x0000_0306;
* with every counter and every sticky bit set, ``CMD`` 0 and ``CMD`` 0xFFFF_FFF8 change nothing,
  ``CLEAR_COUNTS`` alone clears the four counters and leaves ``STATUS[8:3]`` at ``111111``, and
  counting restarts from 0; ``CLEAR_COUNTS`` with ``CLEAR``, and ``CLEAR`` alone, clear both;
* ``SWAP`` in the same write acts as it does alone;
* an event of each counter and a sticky-bit event in the core cycle of the clear (73 trials,
  below);
* a ``CMD`` write during a core reset ends with ``apb_pslverr`` and no effect, writes sent 0 to 12
  APB cycles after a core reset or an APB reset are either refused with no effect or act, an APB
  reset in mid-traffic keeps the counters and sticky bits, and either reset in each APB cycle of a
  ``CMD`` write leaves the write done or lost, never half done.

The core cycle in which a write acts cannot be seen at the ports, so the same-cycle case is made
from ports alone. Writes that carry ``SWAP`` mark their cycle by the fall of ``tgt_ready``, which
comes a fixed number of cycles after the write acts while the block is kept busy. Each write starts
from an APB edge 0.4 to 1.3 ns before a core edge, which keeps its first four APB edges at least
0.3 ns from any core edge, so every write takes the same number of core cycles (12 in every
trial). The trials then release an infinite operand, a raise past 255, a merge that overflows and
one uplink credit too many at measured cycles round the write. Every counter holds one earlier
event, so "not cleared" reads differently from "counted after the clear", and two retry posts are
made in one cycle, so ``RETRY_COUNT`` must read 0 or 2, never 1, in the clear's cycle. Each
readback must be one of the model's two outcomes, the cycle that splits them must be the same for
``SWAP`` with ``CLEAR``, with ``CLEAR_COUNTS`` and with all three bits, writes without ``SWAP`` must
fit the same cycle, and every command must meet each event in that cycle and the one before. This
shows that ``CLEAR_COUNTS`` acts in the cycle of ``CLEAR`` and keeps that cycle's event as
``CLEAR`` does. That ``CLEAR`` itself counts the event after the clear rests on the second
stepping's bench, since the delay from a write to the fall of ``tgt_ready`` is not specified.

On ``frn6``'s RTL, without ECO C (``make bench-frn6_eco-before``), the eco_c run fails with 222
errors, the first on ``INFO``, then on the clears::

    BENCH FAIL eco_c: 222 errors, first: INFO version is 2
    CLEAR_COUNTS: INF_NAN_COUNT reads 00000009, expected 00000000
    counting after CLEAR_COUNTS: INF_NAN_COUNT reads 0000000a, expected 00000001
    CMD 00000005, event -1 cycles after the write was issued: RETRY_COUNT reads 3, expected 0 (event before the clear) or 2 (counted after it)

The other ten runs fail there too, each only on ``INFO``'s version, since the define asks for 3. With
``FRN_VERSION`` 2 they pass on ``frn6``'s RTL and eco_c still fails. The bench also caught nine
wrong variants of a throw-away RTL change that were tried while it was written (the event of the
clear's cycle dropped, the clear a cycle late, the sticky bits cleared too, two posts counted as
one, ``MERGE_COUNT`` left out, the clear ignored with ``SWAP``, bit 3 clearing, version 2, refused
writes reaching the core). With ECO C's RTL patch all 11 runs pass, with coverage and mutants
(``make ci-frn6_eco-function``, in CI).

Layout
^^^^^^

The metal-only stage (flow/eco_metal.tcl) proves nothing by itself: the final netlist is proved
equal to ``frn6``'s RTL with both of ``frn6_eco``'s patches (``make frn6_eco-equivalence``), and
sign-off's equiv check compares it with the resynthesized RTL of ``frn6_eco``, register by
register. The stage fails on a changed net over the fanout limit of 8 or past 85% of its
capacitance or 90% of its slew limit; it did so on the first patch for route_frn6_06, whose new
clear drove 13 pins, as sign-off's electrical check did. It also fails on a changed net with loads
and not exactly one driver. Sign-off's frozen check compares the final DEF with
``frn6``'s: base layers, placement, ports, pins, pin order, outline, clock tree, and the wires and
vias of TopVia1 and TopMetal1. The own scripts run on ``frn6_eco`` as on ``frn6`` (``make
frn6_eco-signoff-scripts``), with the clock wire check against ``frn6``'s layout in place of
``step1``'s.

Defect fixes
------------

Three defects of the frozen RTL are mended by one patch, eco/rtl_fix.patch, which make applies
first to the copy of the sources of every level (``step1`` now synthesizes from build/step1/src).
Each has a test that failed on the RTL without the patch and passes with it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - test
     - without the patch, with it
   * - a this-step host write accepted in the cycle before its particle opens was not used
     - bench run ``host_open`` (eco/bench_fix.patch, tb/frn_tb_fix.svh): the write swept from
       three cycles before the header to two after the open, on an idle block and with the header
       queued behind a particle held open; the sums on ``up_data`` must align with the written
       word exactly when the write came before the first ``lane_ready``
     - on every level ``write at h+4`` and ``write at open-1`` give sums aligned with the old word;
       with the patch the open waits for the write (h + 7) and all trials pass
   * - an uplink credit at a count of 256 in the cycle a flit leaves, or in either of the two
       cycles before, was counted
     - bench run ``credit_full``: 256 credits after a core reset, 40 particles, and one more credit
       two, one and zero cycles before the first ``up_valid`` (errors) and one and two cycles after
       (counted); flits that leave and ``STATUS.UP_ERR`` against the run's own count
     - 257 flits leave and ``UP_ERR`` reads 0 in the three error cases; with the patch 256 leave and
       ``UP_ERR`` reads 1, and the two later credits count
   * - a reset of one domain cleared the other domain's handshake half while that domain's
       registers sampled it
     - ``make check-reset-cross``: gate-level simulation of the synthesized netlist with each reset
       flip-flop's clear delayed by 0 to 3 ns (drawn per instance and seed,
       tests/reset/frn_reset_skew.sv) and late resolution of every first stage of a crossing;
       each reset alone across a ``CTRL`` write, a ``CMD.SWAP`` write and a ``CTRL`` read, at 16
       phases of the two clocks
     - 594 of 18,992 cases fail: ``CTRL`` a mix of old and new or ``ROOT`` alone after an APB
       reset, writes ended without ``apb_pslverr`` after a core reset, reads of 0 with OKAY; with
       the patch 0 of 26,672 fail

The two bench runs share a run with ``model_cases`` in ``step1`` (``+also=``), whose bench takes
one test a run and has twelve runs already, and have a run of their own in the other levels. The
bench's own models still hold the old behaviour in two places, so the runs correct them: the host
model takes a write in the cycle before the open as too late, and the uplink model counts a credit
at 256 when a flit leaves in the same cycle. The existing ``host`` run passes with the patch because
the open now waits for the write.

The gate-level check runs in CI after placement, on build/flow/synth.v, in four single-threaded
simulations (about 210 s). Each case starts ``apb_pclk`` at one of 16 phases against ``clk``,
0.543 ns apart, and core-reset reads start up to three APB periods before ``apb_psel``, with a
check that a read set up after the APB domain has seen the reset ends with ``apb_pslverr``.

Every first stage of a crossing may resolve late. A first stage is a flip-flop whose D comes from
the other clock or from a reset input: the first stages of the four reset synchronizers at release,
of the two level synchronizers and of the four handshake synchronizers, and the 89 registers that
capture a handshake's word, 99 in all. A pass over the netlist (tests/reset/late_flops.tcl) finds
every such register and fails if one is missing from the check's list or also samples its own
clock. When a first stage's input changes less than 2 ns before its clock edge, it takes the old
or the new value at random, drawn per case so that a case repeats exactly. A change in the time
step of the edge itself does not count, so with gates of no delay every same-domain path stays
out. The fixed netlist passes all 26,672 cases with and without late resolution, and the netlist
without the fix fails 594 either way. Two copies of the fixed RTL show that late resolution matters:
one that uses the control word one cycle after it arrives fails 45 cases (``CTRL`` a mix of old
and new after an APB reset within 2 ns of the capturing edge), and one that uses the snapshot one
cycle early fails 4 cases by default and 111 of 25,344 in a longer run aimed at that read (a read
set up two APB edges after ``rst_n`` fell returns a partly cleared snapshot with OKAY); neither
fails without late resolution. The check models no gate delay, runs no traffic, so its counter
checks see zeros, and reads only ``CTRL`` and ``STATUS``.
