route_02: shift-mode hold, scan order, port buffers and the N-well halo
========================================================================

This run takes the fixes of ``route_01`` through the whole flow from a clean
build (``make signoff RECORD=1``): both modes in hold repair from the clock
tree on, the APB domain first in the scan order, a buffer at every port, the
APB map's constant and unread bits listed, and rows 4 um short of the macros'
sides. The RTL and testbench are those of the checkout at the time, which
had also moved on (the sign-off's RTL reader and the testbench's model cases
now pass).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, func slow
     - hold WNS, func fast
     - hold WNS, shift fast
   * - clock tree
     - +1.351 ns
     - +0.100 ns
     - +0.100 ns
   * - global route
     - +1.160 ns
     - +0.081 ns
     - +0.081 ns
   * - detailed route
     - +1.284 ns
     - +0.002 ns
     - +0.002 ns
   * - ECO on extracted wires
     - +1.284 ns
     - +0.117 ns
     - +0.117 ns

The tree of ``clk`` has 1,986 buffers for 7,132 sinks (latency 1.35 to
1.53 ns at the slow corner), and that of ``apb_pclk`` 28 buffers for 112
sinks. Hold repair added 437 cells and resized 543. At global route 458
gcell edges were above the adjusted capacity and none above the real one.
The router ended with no violation, and antenna repair took 2 diodes and
96 jumpers.

Sign-off
--------

Before the whole run, the checks that the fixes touch were run alone on the
same layout (``--only structure,crossings,slack,electrical,clocks,sdc,
constrained,exceptions,routing,antenna,placement,grid,macros,equiv``), and
all 14 passed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - route_01
     - route_02
   * - setup slack, func slow
     - +1.366 ns
     - +1.276 ns
   * - hold slack, worst of both modes and three corners
     - -0.259 ns (shift, slow)
     - +0.105 ns (fast)
   * - clock latency, skew
     - 1.31 ns, 0.24 ns
     - 1.50 ns, 0.41 ns
   * - port skew (limit 0.3 ns)
     - 0.152 ns
     - 0.276 ns
   * - clock slew at typical (limit 150 ps)
     - 61 ps
     - 54 ps
   * - placed cells, cell area
     - 41,183, 776,384 um2
     - 41,387, 777,587 um2
   * - wire
     - 2.50 m
     - 2.61 m

The whole run that followed (``make signoff RECORD=1``) took 80 minutes,
78 of them in DRC, and recorded its figures in ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 4670 s
            note: density was not checked
    SIGNOFF PASS frn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The N-well halo cleared NW.b1. Power at the typical corner is 33.5 mW, the
static drop 0.52 mV (0.04 %), and DRC and the router's checker leave no
marker. Metal density was not checked, since the configuration asks for no
fill.

Port skew is now within 24 ps of its limit. The port buffers put a cell
between each port and its register, and the tree's skew grew from 147 to
181 ps, so the next change to the tree should bound it harder.

Own scripts
-----------

``make signoff-scripts`` first stopped in the floorplan check on the routed
DEF: it asked a routed wire for its shapes with a method that the database
does not have. The check now walks each signal wire with the wire decoder,
which also lets it look for signal segments inside the keep-out, and its
scan tracer follows the hold repair's delay cells, which sit in some scan
paths after routing. Two new fault cases (a signal wire in the keep-out, one
on TopMetal1) are caught. On this layout all five scripts pass::

    check-scan             8 chains, each pattern out after exactly its length
    check-reset-x          12 control outputs, none unknown after reset
    check-current          worst 0.174 of the limit
    check-clocks           clk skew 0.285 / 0.176 / 0.132 ns (slow / typ / fast)
    check-floorplan-final  0 failures
    signoff-scripts: all passed
