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
its own ``LANES`` (4, the default of the RTL).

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
     - no lane loses a cycle; the merge takes a particle every 8 cycles; merge
       latency at most 11 cycles; prints the FIGURE lines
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
       ROLE unchanged, not idle); case 2 (the child mask) waits for the
       second stepping

Figures
-------

The workload prints ``FIGURE lanes``, ``interactions`` and ``cycles``, counted
from the first transfer of the third particle to the last transfer of the
eighteenth, ``reduce_particles`` and ``reduce_cycles`` over 24 sums with the
merge inputs full, and ``merge_latency``, the worst over 8 particles whose
children send last. The lane rate is ``interactions / (cycles x lanes)``.

Running it
----------

The sign-off command runs the twelve runs as they are judged::

   signoff run signoff/frn.toml --only lock,design,bench

By hand, build once with Verilator (add the kit's SRAM and cell models) and
run from the project's root::

   verilator --binary --timing -j 4 --top-module frn_tb <models> <rtl files> \
       tb/frn_ref_pkg.sv tb/frn_tb.sv
   obj_dir/Vfrn_tb +test=random +seed=7 +period_ns=8.695

``+trace`` prints headers, closes, sums and posts. Each run has also been run
in the four-state simulator, and from a random start state of ``frn``; the
command lines are kept with the tool notes in tools/.

Not covered
-----------

The bench does not run a particle longer than 65,536 cycles (the too-long
flag), ``test_mode`` or scan shift, or the second-stepping changes. A particle
whose accumulator and merge raises both saturate is avoided, because the
specification does not say whether SAT_COUNT counts it once or twice. Closing
sums reach bit 77 at most, since bits 78 to 80 take particles of 16,384 to
65,535 cycles.

Two mutants of the sign-off's control draw survive, and no test at the ports
can catch them:

* ``u_merge.taken`` without its reset. The merge takes nothing while the core
  reset is low, so the register is cleared by the first clock edge of any
  reset long enough to meet the specification. The core reset run asserts it
  at every flit of a particle in the merge and sees no difference.
* ``pid_available`` stuck at 0 in the merge's idle term. A pid enters the pid
  FIFO together with flit 0 of its partial and leaves with it, so while a pid
  waits its flit is in the local FIFO and the block is not idle anyway. Case 3
  of ``model_cases`` holds a swap in exactly this state. With the local FIFO
  term also removed from the block's idle, case 3 and the ``swap`` run fail
  (a header is taken while the swap is pending).
