Force reduction node: design review
===================================

The plan was reviewed against the statement of work before design work
started. Each finding below came with a concrete case that fails under the
plan as it then stood. The fix is the one now built into the specification
(Force reduction node: interface, and Force reduction node: plan), or into
the board's contract (Force reduction node: integration). Below, these are
cited by the last word of their titles. Bench runs are named by their
``test=`` setting and described in Force reduction node: verification. Model
runs are those of the protocol models (``make model``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The tree is idle, so our child holds all 256 credits. Our core is
       reset alone and returns 256 more, so the child counts 512 and can
       overrun our FIFO. Upstream our count restarts at 0 while the
       parent's FIFO for us is empty, so no credit ever comes back.
     - serious
     - The links have no recovery of their own. The board resets the core
       of every chip together and restarts the step (integration, Core
       reset). The uplink count saturates at 256, and an extra credit or a
       flit without a credit sets a status bit.
     - ``test=core_reset``, ``test=children``; model runs ``messages``
       (tree-wide reset passes) and ``messages_reset_alone`` (fails as
       expected)
   * - DR2
     - At E = 127 a lane value of 4.0 aligns to 2^63 and reads as -4.0,
       and 8.0 aligns to 0. The sum fits, so nothing is flagged.
     - serious
     - The aligner flags an operand of 2^(E-125) or more, and the raised
       word moves the field at once to one at which the operand fits
       (interface, Alignment).
     - ``test=overflow`` (4.0, 8.0 and 2^20 at E = 127)
   * - DR3
     - Chip 5 raises its own x field for pid 37 from 140 to 141, while the
       other chips still align the reissue at 140. The merges then add
       words of two scales without a flag. A pid flagged by the
       accumulator and the merge is raised twice.
     - serious
     - The block never writes its this-step bank. Both posts start from
       the word it holds, and the board writes the fieldwise maximum of
       all posts into every chip before the reissue. The board does not
       write a pid in flight.
     - ``test=overflow`` (pid flagged by both, this-step word read back
       unchanged); model runs ``expo_words`` and ``expo_host_in_flight``
   * - DR4
     - The next exponent depends on the E that the particle was aligned
       with. A leading one at bit 58 gives 98 at E = 100 and 138 at
       E = 140, and the merge had no E.
     - serious
     - The merge reads the this-step word once per particle, for the
       detector and for the raise.
     - ``test=root``
   * - DR5
     - At the root the last particle closes in cycle 0 and the swap
       condition (no header, no open particle) holds in cycle 1, but sums
       from three child levels leave until about cycle 33. Their detector
       writes and raises use the wrong banks.
     - serious
     - The swap is held pending, with ``tgt_ready`` low, until the whole
       block is idle, FIFOs, merge, root write and retry queue included
       (interface, Bank swap).
     - ``test=swap``; model runs ``expo_retry`` and ``expo_swap_early``
   * - DR6
     - The retry queue holds 7 of 8 with ``retry_ready`` low. Particle A
       closes with a flag and B opens because the queue is not yet full.
       A's post fills the queue, and then B and the merge's particle flag
       with no entry left. The loop cannot stall, so a retry is lost.
     - serious
     - An entry is reserved when a particle opens in the lanes and when the
       merge starts one, and freed at the close if nothing was flagged.
       The queue takes an accumulator post and a merge post in one cycle.
     - ``test=retry``; model runs ``expo_retry`` and ``expo_no_reserve``
   * - DR7
     - Six lane values of +0.75 x 2^61 and six of -0.75 x 2^61. Sent as six
       positives in one cycle, a running sum tested every cycle passes
       4 x 2^61 and is flagged. Sent three and three, it never is.
     - serious
     - 19 guard bits keep the accumulator from wrapping inside a particle,
       and only the closing sum is tested.
     - ``test=overflow`` (same interactions in two lane orders)
   * - DR8
     - ``CHILD_EN[1]`` clears after the merge has taken flit 3. The x and
       y low halves include child 1 and the rest do not, and flits 4 to 7
       stay at its FIFO head to misframe a later particle.
     - serious
     - ``CHILD_EN`` changes only while the block is idle with empty child
       FIFOs. The enables are sampled at flit 0 and held for the particle,
       and a disabled child's flits are discarded and credited back.
     - ``test=children``
   * - DR9
     - A channel B of 60 um gives about 39,900 um2 of rows. The pid FIFO,
       its read mux, the merge and the DOUT capture of L and C2 need about
       44,000 um2 before hold cells, ties and the ECO reserve.
     - serious
     - Channel B is 120 um tall, and the SRAM column still ends below the
       keep-out.
     - run record of the first placement, with the density and congestion
       map of the SRAM channels (runs/)
   * - DR10
     - The listed storage alone is about 6,100 flip-flops, and the
       aligners' muxes and XORs take about 166,000 um2, so the plan's
       counts and area were low.
     - minor
     - The plan counts about 7,000 flip-flops, 34,000 cells after repair
       and 750,000 um2 of cells, with a core near 1,470 by 2,050 um. The
       fanout limit of 8 adds about 2,700 buffers and the SRAM inputs
       about 700 hold cells.
     - cell count record of the first synthesis (runs/)
   * - DR11
     - Only Metal5 straps were kept out of the process monitor's corner,
       so followpins and via stacks still ran under it.
     - minor
     - Rows are cut inside the keep-out before the power grid is built,
       and obstructions on Metal1 to Metal5 cover it.
     - floorplan target check (``make check-floorplan``: no rows in the
       keep-out, Metal1 to Metal5 obstructions)
   * - DR12
     - At E = 255 a raise saturates, and the same pid and word would be
       posted and reissued for ever.
     - minor
     - No retry is posted. ``STATUS.EXP_SAT`` and ``SAT_COUNT`` record it.
     - ``test=overflow``; the saturating raise in model run
       ``expo_retry``
   * - DR13
     - Only the paths from APB to the core were bounded. The acknowledge
       and status paths back had no bound, and the nearest edges of
       8.695 ns and 20 ns come within 5 ps.
     - minor
     - ``set_max_delay`` of 8.695 ns on every path between ``clk`` and
       ``apb_pclk``, both ways, and on the reset inputs.
     - the functional SDC, and sign-off's check that every crossing is
       constrained
   * - DR14
     - The plan gave 1.4 ns of hold at the SRAM inputs. The Liberty gives
       about 1.0 ns at ordinary slews and 1.4 ns only at the slowest.
     - minor
     - The plan gives both figures, and hold repair keeps a margin for
       the SRAM inputs.
     - the SRAM hold figures in the plan and the hold repair margin of the
       flow, checked by sign-off's hold analysis at the fast corner

Later review
------------

A later review of the plan found three more cases, which were settled in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LR1
     - The detector proposed E + (p - 61). An unchanged force then puts
       its leading one at bit 61 in the next step, where the second
       stepping's predicate (bits 63 to 61 disagree) calls it overflow, so
       every steady particle would be computed twice a step.
     - serious
     - The detector proposes E + (p - 60), so the leading bit lands at bit
       60 and passes both predicates (interface, Next exponent at the
       root). Fixed in the specification before the RTL.
     - ``test=root`` (several steps of steady forces with swaps)
   * - LR2
     - A child fails in the middle of a particle. The second stepping's
       child mask, sampled only at flit 0, cannot release the merge that
       already waits for that child's next flit, so the tree stalls.
     - serious
     - A newly set mask bit releases the wait and zeroes the child's
       operand at once, even mid-particle. Its FIFO is flushed, its later
       flits are discarded and credited back, and the interrupted particle
       is posted for retry with its exponent word unchanged (integration,
       Child failure). Not built yet.
     - the second stepping's test plan; model runs ``messages_mask`` and
       ``messages_mask_flit0``
   * - LR3
     - A core reset clears the bank role bit while the SRAMs keep their
       contents. After an odd number of swaps the restarted step aligns
       with the old words in bank0.
     - serious
     - After a core reset bank0 is the this-step bank, and ``STATUS.ROLE``
       shows it. The board rewrites the this-step bank of every chip, and
       rewrites or ignores the root's next-step proposals, before it
       restarts the step (integration, Core reset). Fixed in the
       specification.
     - ``test=swap`` (core reset after an odd number of swaps); model runs
       ``expo_words`` and ``expo_no_rewrite``

The protocol models found further cases that no review had listed, such as
a host write that waits for its bank while the particle of its pid opens.
They are listed with their directed tests in the models' description
(Protocol models, Findings).
