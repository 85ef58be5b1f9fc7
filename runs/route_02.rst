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

Port skew is now within 24 ps of its limit. The port buffers put a cell
between each port and its register, and the tree's skew grew from 147 to
181 ps, so the next change to the tree should bound it harder.
