route_04_hold: why the release database carries 1,786 hold cells
==================================================================

The routed ``step1`` of release 1.0 (run route_04, commit 910e757) carries
1,786 hold cells against 1,320 in run route_03 (commit 3851bbc). Between the
two, the flow gained a buffer at each clock port, electrical repair with
15% capacitance and 10% slew kept in hand, and extraction with the slow
corner's capacitance times 1.12. This record asks where the 466 extra cells
went, what their paths see, and which change put them there. Nothing in
``step1`` was changed.

Method
------

We read three clean builds, each checked against its commit by the
checksums in its stage stamps:

.. list-table::
   :header-rows: 1

   * - build folder
     - commit
     - run
   * - ``/var/cache/frn-release``
     - 3851bbc
     - route_03
   * - ``/var/cache/frn-rel2``
     - 62c7333
     - none recorded: port buffers and electrical margins, nominal extraction
   * - ``/var/cache/frn-rel3``
     - 910e757
     - route_04

The 62c7333 build is no recorded run. Its ``cts.odb`` and ``route.odb`` are
byte for byte those of route_04, so it differs from route_04 only from the
timing ECO stage on, where the extraction scale first acts. That makes it a
clean test of the scaled extraction.

Each figure below comes from ``make hold-cells`` (scripts/hold.mk and
scripts/hold_cells.tcl, as of commit b3f5630) on one build, for example::

    make hold-cells HOLD_FLOW=/var/cache/frn-rel3/flow \
        HOLD_SIGNOFF=/var/cache/frn-rel3/signoff/frn HOLD_OUT=build/hold_cells/route_04

It takes about 9 minutes on 3 threads. The script finds the hold cells by
the names that the hold repair gives them (``hold`` and a number) in each
stage's DEF, so a cell belongs to the first stage whose DEF holds it. It
then times the final layout at the fast corner, in functional and in shift
mode, once with sign-off's fast parasitics and once with the flow's own
``final.spef``, and takes the worst hold path through every cell. From that
path it reads the endpoint, the startpoint, the clock leaf on each side,
and the clock term, which is the capture clock's arrival plus the
reconvergence pessimism removed, less the launch arrival. For a port the
launch is the clock arrival of the reference register that the input delay
counts from. The slack without the cells is the slack less the delay of the
hold cells on that path. It is an estimate, because it ignores the load
that a cell takes off its driver. Finally, in functional mode with
sign-off's parasitics, it times every endpoint with less than 0.3 ns of
hold slack, padded or not, to show the population from which the repair
picked. Every cell is listed in ``HOLD_OUT/func.tsv`` and ``shift.tsv``.
Timed this way, the worst hold slack at the fast corner reads +0.108 ns on
route_04 against +0.107 ns in sign-off's own report.

Where the cells are
-------------------

By stage, from the names in the stage DEFs. No stage removed a cell that an
earlier stage had put in.

.. list-table::
   :header-rows: 1

   * - stage (parasitics the repair used)
     - route_03
     - 62c7333 build
     - route_04
   * - clock tree (placement estimate)
     - 441
     - 478
     - 478
   * - global route (global route estimate)
     - 104
     - 176
     - 176
   * - timing ECO (extracted)
     - 775
     - 1,140
     - 1,132
   * - total
     - 1,320
     - 1,794
     - 1,786
   * - area of the hold cells
     - 12,496 um2
     - 15,900 um2
     - 15,812 um2

By endpoint, from the shift mode with sign-off's parasitics, in which every
cell has a hold path (in functional mode 37 cells of route_04 have none,
since hold between the two clocks is false there). A port class means that
an input port launches the path.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - route_03 cells (endpoints)
     - route_04 cells (endpoints)
     - change
   * - SRAM inputs
     - 572 (261)
     - 610 (273)
     - +38
   * - scan inputs
     - 561 (527)
     - 748 (618)
     - +187
   * - register data inputs
     - 44 (42)
     - 175 (153)
     - +131
   * - data inputs from ports
     - 112 (94)
     - 205 (151)
     - +93
   * - between ``clk`` and ``apb_pclk`` (shift only)
     - 21 (10)
     - 37 (12)
     - +16
   * - outputs and others
     - 10 (8)
     - 11 (7)
     - +1

Of route_04's eco-stage cells, 694 went to scan inputs, 168 to port inputs,
164 to register data inputs and 98 to SRAM inputs. The register groups
with the most cells in route_04 are these (functional mode):

.. list-table::
   :header-rows: 1

   * - launch group, capture group
     - cells
     - endpoints
     - launch, capture leaves
     - clock term p50
   * - ``u_band[*].u_acc``, ``u_pack.g_entry[*]``
     - 106
     - 100
     - 29, 45
     - 0.071 ns
   * - ``u_band[*].u_lane[*].u_align``, the same
     - 105
     - 93
     - 36, 32
     - 0.080 ns
   * - ``u_fifo_child1.g_link``, its SRAM
     - 100
     - 32
     - 14, 1
     - -0.023 ns
   * - ``u_pack.g_entry[*]``, the same
     - 83
     - 83
     - 45, 50
     - 0.049 ns
   * - ``u_fifo_child0.g_link``, its SRAM
     - 78
     - 32
     - 10, 1
     - -0.008 ns

In route_03 the ``u_acc`` to ``u_pack.g_entry`` copies were not among the
twelve largest groups, while ``u_pack.g_entry[*]`` into itself led with 186
cells.

How much they were needed
-------------------------

The cells by the endpoint's hold slack without them, with sign-off's fast
parasitics:

.. list-table::
   :header-rows: 1

   * - slack without the cells
     - route_03
     - 62c7333 build
     - route_04
   * - below 0 (hold fails without them)
     - 529
     - 564
     - 555
   * - 0 to 0.05 ns
     - 50
     - 51
     - 46
   * - 0.05 ns or more
     - 741
     - 1,179
     - 1,185

The cells that sign-off needs are the same few hundred in every build: 518
of route_04's 555 sit at SRAM inputs, whose library hold time is about
0.34 ns at the fast corner, and the rest on the shift-mode paths between
the two clocks. The whole rise, and more, is in cells at endpoints that
meet sign-off's hold by 50 ps or more without them. With the flow's own
parasitics the picture is the same: in route_04, 662 of the 747 scan-input
cells that have a path sit at endpoints between 0.1 and 0.15 ns without them.

Every endpoint under 0.3 ns, padded or not (functional mode, sign-off's
parasitics), shows what moved:

.. list-table::
   :header-rows: 1

   * - endpoints
     - route_03
     - route_04
   * - scan inputs: count, 0.05 to 0.15 ns without cells
     - 6,984, 781
     - 6,983, 849
   * - scan inputs: clock term p50, p90
     - 0.014, 0.058 ns
     - 0.016, 0.057 ns
   * - register data inputs: count, 0.05 to 0.15 ns
     - 2,536, 61
     - 2,614, 208
   * - register data inputs: clock term p50, p90
     - 0.034, 0.067 ns
     - 0.044, 0.083 ns
   * - inputs from ports: count, 0 to 0.15 ns
     - 722, 95
     - 733, 162
   * - inputs from ports: clock term p50, p90
     - 0.029, 0.057 ns
     - 0.070, 0.090 ns
   * - launch arrival p50 (early, scan inputs)
     - 0.555 ns
     - 0.726 ns
   * - capture arrival p50 (late, scan inputs)
     - 0.613 ns
     - 0.803 ns

A typical new path in route_04 (``make hold-cells`` lists its cell,
``hold10586``; the excerpt is ``report_checks -path_delay min -through
hold10586/A -format full_clock_expanded`` on route_04's ``final.def`` with
sign-off's fast SPEF and ``frn_func.sdc``)::

    0.098    0.198 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
    0.097    0.295 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
    ...
    0.082    0.693 ^ clkbuf_leaf_114_clk/X (sg13g2_buf_4)
    0.151    0.844 v u_band[1].u_acc.sum[54]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.049    0.893 v hold10586/X (sg13g2_buf_1)
    ...
    0.107    0.326 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
    ...
    0.080    0.810 ^ clkbuf_leaf_33__00458_/X (sg13g2_buf_4)
    0.050    0.862   clock uncertainty
   -0.031    0.831   clock reconvergence pessimism
   -0.093    0.738   library hold time
             0.155   slack (MET)

The accumulator's sum goes straight into a packer entry. Launch and capture
part after the second level of the tree, so about 0.4 ns of the launch
clock path and 0.5 ns of the capture clock path are not shared. The 5%
derates on these parts, together with the capture branch's extra clock gate,
put the capture clock 87 ps after the launch. Without its
cell the path still has about 0.11 ns of slack.

Cause
-----

The hold margin of 0.1 ns is the main reason for the count. The flow's hold
repair pads every endpoint under the margin, and on extracted wires it aims
a little past it: the flow's own worst hold after the ECO stage is +0.121,
+0.118 and +0.121 ns in route_03, the 62c7333 build and route_04 (the
``eco:`` lines of each build's ``eco.log``). The margin was set for the SRAM
inputs, but it acts on every scan, data and port input, where a short path
(a flip-flop feeding its neighbour in a scan chain, or a register copied
into the next) meets hold by 0.1 to 0.15 ns without any cell. In both runs
most cells sit there, so the count follows how many endpoints fall just
under that line.

The new clock tree moved more endpoints under the line. Its latency at the
fast corner rose by about 0.17 ns (launch p50 from 0.555 to 0.726 ns), from
the new placement and a tree of 11 levels instead of 10 (run record
route_04). The derates act on the part of each clock path that launch and
capture do not share, so a longer tree widens the clock term of paths that
cross branches. For register data inputs the clock term grew by 10 to 16 ps
(p50, p90), which more than tripled the endpoints between 0.05 and 0.15 ns
(61 to 208). Paths from ports get no pessimism removal at all, because the
input delay counts from a reference register on another branch, so the
derates act on both whole clock paths. Their clock term p50 went from 0.029
to 0.070 ns. By the medians in the table, about 17 ps of that is the derate
on the longer latency, and the rest is that route_03's reference register
happened to be clocked about 30 ps after the typical port register, against
7 ps in route_04. For scan inputs the clock term is unchanged across all
6,983 of them, yet 68 more sit between 0.05 and 0.15 ns and each padded one
got more cells (1.21 against 1.06). We found no single cause for this part
(187 cells).

The other suspects were tested as follows.

* Clock port buffer. It is common to every register of its clock, so
  pessimism removal cancels it on register paths. On port paths, where
  nothing is removed, it adds the derate on its own delay, about 5 ps
  (0.043 ns early and 0.048 ns late at the fast corner). It is part of the
  latency rise, not a branch of its own.
* Scaled extraction. The 62c7333 build has the same tree and routed
  database as route_04 and extracts at nominal: it ends with 1,794 cells,
  8 more than route_04. The scaling does change how the flow reads the fast
  corner. Timed with the flow's SPEF, the worst hold is +0.121 ns against
  +0.108 ns with sign-off's on route_04, but +0.118 against +0.114 ns on
  the 62c7333 build and +0.121 against +0.119 ns on route_03. It costs
  sign-off margin, not cells.
* Repair on estimated parasitics. Over route_03 the clock tree stage added
  37 cells (28 of them at SRAM inputs) and the global route stage 72. The
  ECO stage on extracted wires added 357 of the 466, so the estimates are
  not the source.
* Shift mode. Scan and data paths of ``clk`` time alike in both modes. Only
  the paths between ``clk`` and ``apb_pclk``, which shift mode times in
  phase, are its own: 37 cells, all needed (the clock term is about 0.47 ns
  because ``apb_pclk``'s tree is far shorter), 16 more than in route_03.

Remedy for the next base
------------------------

These are proposals. None was built or timed.

* Keep the 0.1 ns margin at the SRAM inputs and aim lower elsewhere, for
  example 0.05 ns. The repair takes one margin, so the SRAM inputs can get
  theirs as extra hold uncertainty on the SRAM clock pins in the flow's
  repair sessions only, not in the constraints that sign-off reads. In
  route_04, 1,132 cells sit at non-SRAM endpoints that meet sign-off's hold
  by 50 ps or more without them. Most of these should go, but how many must
  be measured.
* Extract the fast corner for hold repair with sign-off's fast capacitance
  (the rules times 0.88) instead of the slow corner's 1.12, so that the
  flow's fast hold stops reading 13 ps better than sign-off's and the
  margin does not have to cover it.
* Run ``make hold-cells`` on the next base and compare with this record.
  The second stepping's ECO stages moved a clock arrival by up to 50.3 ps
  (run record eco_02), so a smaller margin must be checked against the
  hold of ``step2`` after its ECO stages as well.

Not checked
-----------

* The slack without the cells is estimated from the final layout. We did
  not reproduce the ECO stage's view of the routed database before its
  repair: that stage writes no SPEF, and extracting the routed DEF again
  with another extractor would not give the flow's own figures.
* Only the fast corner was timed. It holds the worst hold slack of route_04
  at sign-off.
* The scan-input share of the rise (187 cells) is described but not
  explained.
