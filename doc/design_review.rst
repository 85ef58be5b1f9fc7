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
       operand at once, even mid-particle. Its FIFO drains one flit a
       cycle, its later flits are discarded and credited back, and the
       interrupted particle
       is posted for retry with its exponent word unchanged (integration,
       Child failure). Built in the second stepping.
     - step2 ``test=mask``, ``test=mask_cross``, ``test=model_mask``; model
       runs ``messages_mask`` and ``messages_mask_flit0``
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

Review of the second stepping
-----------------------------

ECO A and ECO B change the architecture, so their plan (interface, Second
stepping, and integration, Child failure) was reviewed in the same way
before the patches were fixed. The cases were worked by hand and with a
small numerical model of the alignment, test, raise and proposal. The
review found the test boundaries (bits 63 to 61 at 000, 001, 011, 100, 110
and 111 with equal or differing guard bits, in both sums), the mask at each
flit, credits after a flush, the mask across both resets, all three
children masked and the reserved retry entry to hold. It found the faults
below, none of which gives a wrong sum or stalls the tree under the board's
rules as now written. Step2 bench runs are named as in Force reduction
node: verification, Second stepping.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - At ``E = 100`` a child's x partial of 3 x 2^59 and the root's own
       -2^60 give a final sum of 2^59, so the root proposes 99. At 99 the
       child's partial is 3 x 2^60, which fails, and the reissue at 100
       proposes 99 again: the particle is retried in every step.
     - medium
     - The specification no longer claims that an unchanged force always
       passes, and states the headroom of partials (interface, Second
       stepping, Headroom of partial sums). The board keeps a retried
       field as a floor for later steps (integration, Retries across
       steps).
     - step2 ``test=eco_review`` (three steps at the same forces:
       without the board's floor one post with x at 100 in every step and
       99 proposed each time, with the floor a post in the first step
       only)
   * - ER2
     - Four lanes of 1.5 x 2^-24 at ``E = 100`` are flagged with
       ``e_max = 103`` and raised to 104, where their sum 6 x 2^60 fails
       again and is raised to 106. The specification said only rounding
       could make a reissue fail. A child sum that wrapped below the
       posting chip does the same.
     - medium
     - The raise is described term by term, with the cases that need a
       second raise, and the board repeats its retry pass until no post
       comes (interface, Overflow and the raised word). Both steppings.
     - step2 ``test=eco_review`` (retry passes until no post: x
       raised to 104, then to 106, then none)
   * - ER3
     - Operands whose sum lies one unit below 2^60 propose 99; at 99 two
       operands of 0.25 round up and the sum reaches exactly 2^61, so the
       particle fails in every step.
     - low
     - Stated with ER1; the board's floor covers it.
     - the specification; no block change
   * - ER4
     - With x at 255 and y at 100, an x sum of 3 x 2^60 saturates its
       raise, so nothing is posted, while y wrapped at 1.9 x 2^64 and
       passes unnoticed in the merge.
     - medium
     - The board treats ``EXP_SAT`` as a failed step in both steppings
       (integration, Saturated raises). The block is unchanged: the ECOs
       are limited to A and B.
     - ``test=overflow`` (saturation posts nothing and sets ``EXP_SAT``)
   * - ER5
     - A masked child's own children keep sending until their buffers
       fill, and never show ``STATUS.IDLE``, so the board's retry and swap
       procedures, which wait for every chip to be idle, never finish.
     - medium
     - A mask removes the child's whole subtree: the board stops issuing
       to it and leaves it out of the idle waits and post collection
       (integration, Child failure).
     - board procedure; no block change
   * - ER6
     - Clearing a mask needs the child to hold 256 credits with an empty
       FIFO, and no register shows either.
     - medium
     - A mask is cleared only by a tree-wide core reset (integration,
       Child failure).
     - ``test=mask_reset`` (a core reset clears ``MASK``)
   * - ER7
     - A masked child keeps its 256 credits while its parent's core is
       reset alone and returns 256 more, so the child counts 512 and
       overruns the FIFO once the mask is cleared.
     - medium
     - As ER6: only a tree-wide core reset brings a child back.
     - board procedure; DR1's tests
   * - ER8
     - A child stops after particle 40 and its mask lands while the merge
       waits at flit 0 of 41. Particle 41 and later lack the subtree and
       nothing names 41.
     - medium
     - The board reads ``MERGE_COUNT`` while the merge is stalled on the
       child, before it sets the mask (integration, Child failure).
     - ``test=mask`` (mask set while the merge waits at flit 0: no post,
       the child left out from that particle)
   * - ER9
     - The parent of an interrupted particle sees a sum mixed from flits
       with and without the child. It can fail there and be raised, so the
       reissue runs at a coarser scale than needed.
     - low
     - The board may ignore the ancestors' posts for the interrupted pid
       in that pass (integration, Child failure).
     - board procedure; no block change
   * - ER10
     - The plan had no section on where the ECOs' cells and flip-flops go,
       which clock leaves and scan chains they join, and their budget.
     - low
     - Plan, Second stepping.
     - the ECO stages' reports (run records eco_01, eco_02 and eco_03)

The protocol models found further cases that no review had listed, such as
a host write that waits for its bank while the particle of its pid opens.
They are listed with their directed tests in the models' description
(Protocol models, Findings).

Review of the six-lane derivative
---------------------------------

The six-lane derivative ``frn6`` (plan, Six-lane derivative) changes the
lane count, the outline and some of the flow's settings, so its section of
the plan and its limits were reviewed in the same way, against the
statement of work and the base's run records. The first five rows are the
risks that the plan expected at six lanes (SL1 to SL5), each with what
answers it. The rest are the review's findings (DV1 to DV5), of which four
changed the plan and one was declined. Runs of ``frn6`` are described in
Force reduction node: verification, Six-lane derivative. Where a figure
is still to come, the row names the run and check that will give it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SL1
     - Six lanes give each accumulator six rows a cycle instead of four. A
       tree sized for the lane count would gain a 3:2 level ahead of the
       loop, and the tree's stage or the one-cycle loop of 83-bit add and
       closing-sum test would have to absorb it at 115 MHz.
     - low
     - None needed. The carry-save tree in ``frn_acc`` is built for six
       rows at every lane count, with zeros where a lane is missing, and
       its stage registers hold all six rows (at five and six lanes the
       first stage keeps the third row in a 64-bit register of its own).
       Six lanes add that register and no logic level to the one-cycle
       loop.
     - route_frn6_02: setup +1.380 ns after placement with ideal clocks,
       +1.274 ns at the end at the slow corner (flow's figures);
       route_frn6_03: +1.382 ns after placement, +1.375 ns at sign-off,
       where the worst path is bank0's read into its capture register;
       route_frn6_04: +1.349 ns at sign-off on the same read;
       route_frn6_05: +1.377 ns on bank1's read;
       ``frn6``'s sign-off run, check slack
   * - SL2
     - The aligned bits grow from 1,024 to 1,536 a cycle and the cell area
       by a quarter, while the SRAM column and its channels keep their
       size. The aligners crowd the trees in the bands, and the bands'
       sums crowd the channels where they reach the column.
     - medium
     - The base's topology is kept, and the first placement judged the
       channel heights again. Every channel stays below half full (south
       strip 0.02, A 0.25, B 0.38, C 0.24, bank channel 0.46) and global
       routing has no overflow, so the heights stand (plan, Six-lane
       derivative, Floorplan).
     - channel table of the first placement (``make frn6-images``);
       route_frn6_02 to route_frn6_05 with 0 routing
       violations (the turned banks of route_frn6_03, kept since, leave
       the channels at most 0.31 full);
       ``frn6``'s sign-off run, checks routing and drc
   * - SL3
     - Six lanes put 842 pins on the west edge. On one layer they would
       stand 2.55 um apart, against about 3.5 um for the base's 580.
     - medium
     - The west pins alternate between Metal3 and Metal5 along the whole
       edge, in their component bands, so pins on one layer are at least
       5.04 um apart (route_frn6_02 restarted the alternation in each
       band and left one Metal3 pair 2.52 um apart).
     - ``make frn6-check-floorplan`` (pin sides, signal pins no higher
       than Metal5, west pins on each layer at least four tracks apart);
       route_frn6_03 to route_frn6_05 with 0 routing violations and
       421 pins on each layer at least 5.04 um apart; ``frn6``'s sign-off run, checks
       routing, drc and lvs
   * - SL4
     - Six lanes draw about a third more power through a grid of the same
       straps and pitch.
     - low
     - None needed in the plan. ``step1`` drops 0.047% (0.56 mV) against
       the 3% limit, and a third more current moves that to about 0.06%.
       route_frn6_03 drops 0.051% (0.61 mV) on VDD, worst at a port
       input buffer on the west edge, with the turned banks fed by via
       stacks from TopMetal1 (route_frn6_02: 0.036%); route_frn6_04
       0.047% (0.56 mV), worst at the clock port's buffer on the west
       edge; route_frn6_05 0.057% (0.69 mV), worst at the delay cell
       that buffers ``lane_az[81]`` on the west edge.
     - ``frn6``'s sign-off run, checks power and ir; ``make
       frn6-signoff-scripts``, current density
   * - SL5
     - At about 8,800 flip-flops each of the eight chains holds about
       1,100, a fifth more than ``step1``'s 904, and is spread over a
       larger die.
     - low
     - Chains stay balanced and stitched by location: seven of 1,100
       flip-flops and one of 1,095, with one lockup latch.
     - ``make frn6-check-floorplan`` (chains); ``make
       frn6-signoff-scripts``, scan shift through every chain; ``frn6``'s
       sign-off run, check slack in the shift mode
   * - DV1
     - Sign-off's lock check fixes the second stepping's bench for
       ``frn6``, but coverage and mutants at six lanes had only been run
       with the base bench. If a six-lane run showed a fault in the bench,
       the lock would forbid the fix and ``frn6`` could never sign off.
     - serious
     - Before the bench was locked, sign-off's design, bench, coverage and
       mutants checks were run once on the second stepping's RTL with
       ``NUM_LANES`` = 6, and they passed (690.05 M/s, one control
       survivor, already proved invisible). Gate-level runs need a netlist
       and were not made then.
     - sign-off run frn6.function (lock, design, bench, coverage and
       mutants pass); gatesim of route_frn6_01 to route_frn6_05, 20
       runs each on the synthesized and final netlists,
       all passed, so no bench
       fault was found at six lanes
   * - DV2
     - route_04's worst setup path is the read of exponent bank 1 into its
       capture register. With the capture flip-flops moved to the far side
       of the banks, the 1,500 to 1,700 um wire (about 270 fF) would hang
       on DOUT, against the macro's limit of 64 fF, inside the read cycle.
       A host read returns three cycles after it is accepted (interface,
       Host port), so no stage can be added.
     - serious
     - The banks are placed and turned so that their pin edges face the
       logic they feed, and the capture flip-flops stay at the pins. In
       ``frn6`` the banks are turned R270 and stacked at the SRAM column's
       west edge, pins west onto the lane control and the merge. The
       capture flip-flops stand 4 to 5 um from the pin edge, and the
       capture words span at most 480 and 630 um, against 793 and
       644 um with the base's arrangement (route_frn6_02) and 748 and
       1,070 um in route_04.
     - scripts/bank_wires.tcl on route_frn6_03 (run record
       route_frn6_03, Exponent banks); its sign-off: SRAM outputs at most
       16 um long, worst capacitance 61% of a limit (an SRAM output),
       setup +1.375 ns on bank0's read into its capture register
   * - DV3
     - The base's flow read fast-corner hold 13 ps better than sign-off
       (+0.121 against +0.108 ns). An endpoint that the flow repairs to
       just above zero then fails at sign-off, and a larger die widens the
       clock terms.
     - serious
     - Routed hold is repaired on the fast corner's extraction, and the
       SRAM inputs alone keep 0.1 ns. Every endpoint kept 0.05 ns until
       ``frn6``'s own gap was measured. ``make frn6-hold-gap`` then set the
       flow's hold on its repair extraction against sign-off's, endpoint
       by endpoint: at most 6.0 ps, and 11.1 ps at the SRAM inputs. Every
       endpoint now keeps 0.02 ns.
     - route_frn6_01: the flow's final report read worst hold 49 ps
       better than sign-off with one extraction; route_frn6_02: 23 ps on
       the same report (which extracts with the slow corner's
       capacitance) with hold repaired on the fast corner's extraction,
       sign-off hold +0.075 ns, 1,660 hold cells
       against route_04's 1,786 (run record route_frn6_02, Hold cells);
       route_frn6_03: the flow 5 ps below sign-off, sign-off hold
       +0.106 ns, 2,293 hold cells, most of the increase on the lane
       inputs behind a tree of buffers with 0.46 ns more latency (run
       record route_frn6_03, Clock tree and hold cells); route_frn6_04:
       0.02 ns on every endpoint, largest gap +9.3 ps at an SRAM input
       and +6.0 ps elsewhere, sign-off hold +0.034 ns (3.6 ps above the
       flow's), 1,354 hold cells against route_04's 1,786 (run record
       route_frn6_04); route_frn6_05: delay cells as the lane inputs'
       port buffers, largest gap +9.5 ps at an SRAM input and +6.2 ps
       elsewhere, sign-off hold +0.070 ns (7 ps above the flow's), 745
       hold cells (run record route_frn6_05)
   * - DV4
     - Sign-off's size check allows 1.5 times ``cells``, so a ceiling of
       80,000 admits 120,000 cells and reads as a relaxed target.
     - declined
     - The limits set ``cells`` to twice each level's own estimate, as
       ``frn``'s 64,000 does for about 32,000, because synthesis settings
       alone move the count by half. The size target is the count against
       the plan's estimate of about 40,000, kept in the record of the
       first synthesis.
     - run record synth_frn6_01: 39,415 logic cells (41,337 in all)
       against 39,653 planned; ``frn6``'s sign-off run, check size
   * - DV5
     - The statement of work asks CI to aim at 20 minutes, and to run the
       flow through global placement with an equivalence proof,
       ``signoff run --early`` and the floorplan and scan targets check on
       every level. The plan first allowed CI 30 minutes and named only the
       function checks for ``frn6``.
     - serious
     - CI covers ``frn6`` in each of these beside the base, within the 20
       minutes: lock, design, bench, coverage and mutants, the flow through
       global placement with the equivalence proof of the placed netlist,
       ``signoff run --early`` on the placed DEF, and the floorplan and
       scan targets check.
     - ``bash .ci/run`` in a clean clone of commit a77ae0e: 14 steps, the
       base's and ``frn6``'s, passed in 14 minutes; at commit 3a8a82b, 16
       steps with ``frn6``'s mutant proofs and floorplan fault cases, in 15
       minutes; at commit 292d555 (release 2.1), the same 16 steps in 13
       minutes; at commit 91d2e6e (release 2.2 and its documents), in 11
       minutes; at commit 7434d7f, 17 steps with ``frn6_eco``'s function
       checks, in 15 minutes 25 seconds beside the own scripts of two
       layouts

Review of spare cells and the metal revision
--------------------------------------------

The plan's section on spare cells and the metal-only ECO C (plan, Spare cells and the metal
revision) was read in the same way, against the statement of work, the interface, the register
RTL, the ECO stages and sign-off's frozen check. The first four rows are the risks that the plan
expected (SM1 to SM4), the rest the review's findings (DM1 to DM5). Runs of ``frn6_eco`` are
described in Force reduction node: verification, Metal revision.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SM1
     - ``CMD[2]`` changes the clear of 64 counter bits and four clock gate enables, 68 loads. New
       buffers for them would need more spares than an island holds.
     - medium
     - The new term drives the counters' branches of the existing clear tree (thirteen pins, 76
       gates behind them); the tree's three mixed buffers keep the sticky bits on the old net.
       Thirteen pins are over the fanout limit of 8, so the island's ``buf2`` drives six of them.
     - frn6_eco/clear_tree.tcl on ``frn6``'s routed netlist; run record eco_frn6_01 (worst new
       net 8 loads at 14% of its capacitance limit); the stage's margin and fanout check, which
       failed on a first patch with 13 loads on one net, as sign-off's electrical check did
   * - SM2
     - Spares far from the register logic give long wires on three layers in a routed block.
     - medium
     - Islands are placed within 150 um of every control register at global placement, and ECO C
       uses island 42, 266 control registers within 150 um, about 130 um from the control word's
       registers.
     - run record route_frn6_06 (islands and reach); run record eco_frn6_01 (wire by layer)
   * - SM3
     - With Via3 and above held, a changed net must detour round the SRAM column's blockages, and a
       long new Metal2 run can break the antenna rule, which only a spare diode or a Metal3
       jumper mends.
     - medium
     - Every island holds an antenna diode. The stage routes changed nets on Metal1 to Metal3 and
       fails on an antenna violation. ECO C's nets stay in the register area north of the banks,
       so none needed a diode.
     - the stage's antenna check and sign-off's antenna check on ``frn6_eco``
   * - SM4
     - Four sign-off runs side by side would ask for 20 of the machine's 15 cores and more than its
       47 GB.
     - medium
     - ``make signoff`` and ``make signoff-release`` run at most three at once, 5 cores each, and
       start ``frn6_eco`` when ``frn`` ends.
     - the Makefile's signoff_all; run record release_30 (three record runs side by side, then
       ``frn6_eco``'s, with no run stopped for lack of memory)
   * - DM1
     - ECO C made as the second stepping's ECOs were, by copying the changed registers' cones from
       a new netlist, needs a gate of synthesis' choosing per counter bit and about nine buffers,
       where two or three islands lie within reach.
     - serious
     - The stage applies a planned patch of pin reconnections written from the routed netlist
       (frn6_eco/eco_c.tcl), proved equal to ``frn6``'s RTL with ECO C's patch. Spares are
       weighted to the control, register and merge logic, in the kinds that logic uses.
     - run record eco_frn6_01: 4 spare gates used, no cell added, removed, moved or resized;
       ``make frn6_eco-equivalence``; ``frn6_eco``'s sign-off run, checks frozen, equiv and
       gatesim
   * - DM2
     - Synthesis folds constants and removes a tie with no load, so the version bits would leave no
       net to move.
     - serious
     - Sixteen tie cells in ``frn6``'s RTL behind ``frn_tie_pair``, kept by synthesis. The flow
       also places each pair's cells side by side and keeps them from repair: without that, repair
       removed the tie-low cells of bits 3 to 7 and fed those read gates from one tie.
     - ``make frn6-spare-figures`` (each tie pair abuts, and each loaded tie drives the INFO read
       path to ``apb_prdata[8..15]``); ECO C moves bit 0 to its tie-high and the bench's eco_c
       run reads version 3 at gate level in ``frn6_eco``'s sign-off run
   * - DM3
     - A bench and model written with the RTL patch could share its misreading of "counted after
       the clear".
     - serious
     - The interface's rows came first, then the model and bench patch from them by an author who
       did not write the RTL patch, committed ahead of it.
     - the eco_c run failed on ``frn6``'s RTL (``BENCH FAIL eco_c: 222 errors``) before the RTL
       patch landed, and passes on ``frn6_eco``
   * - DM4
     - An island of about 30 tied inputs needs enough ties for the fanout limit; held layers leave
       antenna repair to diodes or jumpers; a net that must use a held layer fails the frozen
       check; four sign-offs overrun the machine.
     - lesser
     - Four ties an island, at most 8 inputs each; a diode in every island; the frozen layers are
       set from what the stage kept (Via4 and above, since four changed nets lost their Metal4
       runs); ``make signoff`` schedules the runs.
     - ``make frn6-spare-figures``; run record eco_frn6_01; SM4
   * - DM5
     - ``frn6_eco`` includes the locked limits, which lacked ``frn6``'s outline.
     - lesser
     - The outline goal is in the locked limits, and ``signoff/frn6.toml`` no longer carries a copy.
     - ``signoff lock``; check goals on both levels

Review of the reset crossings
-----------------------------

The reset and handshake scheme of the defect fix (plan, Clocks and resets, and interface, Resets)
was read against the register RTL and the block's reset wiring, with the clocks at their rated
frequencies (``clk`` period 8.695 ns, ``apb_pclk`` 20 ns) and every reset at its minimum length
of 40 ns. No case was found that fails within the specification. Two of the margins come from the
minimum reset length alone, so they are listed with their size.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC1
     - A core reset clears the core half of both handshakes at once, and the APB half only once
       ``core_running`` has fallen. If the core half were released first, its request synchronizer
       would take the APB half's last control word again, and a repeated ``CMD.SWAP`` would toggle
       the role after the reset.
     - medium
     - No change. The APB half is cleared at most 40 ns after ``rst_n`` falls (two ``apb_pclk``
       edges, and with a late first stage the fall lies at the first edge), plus the reset tree's
       delay. The core half's synchronizer first samples at the third ``clk`` edge after ``rst_n``
       rises, at least 57.4 ns after the fall. The margin is 17.4 ns less the reset tree's delay,
       and it exists because ``rst_n`` stays low for 40 ns (integration, Resets).
     - ``make check-reset-cross`` (every reset at 40 ns, reset tree skew 0 to 3 ns, first stages
       that resolve late, 16 phases of the two clocks)
   * - RC2
     - The same for an APB reset: if ``apb_presetn`` rose before ``apb_running`` had fallen, the
       core half would keep its state while the APB half restarts, and the core would take the
       cleared word as a write of 0 to ``CTRL``.
     - medium
     - No change. ``apb_running`` falls at most two ``clk`` edges (17.4 ns) after ``apb_presetn``,
       which stays low for 40 ns, so the core half is cleared at least 22.6 ns before the APB reset
       can end.
     - ``make check-reset-cross``
   * - RC3
     - A reset of the sending side clears its request and held word at once, so the receiving side
       can take the toggle together with a partly cleared word.
     - serious
     - The receiving side uses a word at the sixth edge of its clock after the toggle at the
       earliest (two synchronizer stages, the capture, two arrival stages), and the other side's
       running level has fallen by the second edge, or the third after a late first stage, so the
       word is dropped. This was the third defect.
     - ``make check-reset-cross``: 594 of 18,992 cases fail on the netlist without the fix, none of
       26,672 with it; a copy that uses the control word one cycle early fails 45, only with late
       first stages (verification, Defect fixes)
   * - RC4
     - An APB reset that ends while ``rst_n`` is still low clears ``u_core_reset_seen``, so
       ``core_running`` reads 1 and the APB half is released for about two ``apb_pclk`` cycles
       before the synchronizer shows the core reset again.
     - lesser
     - No change. The core half is in reset, so no snapshot arrives, and without a snapshot every
       core register access ends with ``apb_pslverr``, so no control word is loaded.
     - this reading only; no test overlaps the two resets in this order
   * - RC5
     - Without its reset, the first stage of ``u_apb_running_sync`` (sign-off's surviving mutant)
       lets ``apb_running`` rise one ``clk`` edge early after a core reset, and if ``apb_presetn``
       falls in that edge the core half's reset asserts up to two edges late.
     - lesser
     - No change. No control word can have arrived in those edges.
     - ``make proofs`` on every level: the mutant is invisible at the ports when each reset spans
       three ``clk`` edges, and visible with two (verification, Not covered)
