fill_frn6_01: decap cells in frn6's fill
========================================

Until this run the fill of every level was plain (``sg13g2_fill_1``, ``sg13g2_fill_2``), because
flow/settings.tcl said that the kit's decap cells break the Metal1 spacing rule M1.b (0.18 um). No
run stood behind that note. Here we put ``sg13g2_decap_8`` and ``sg13g2_decap_4`` into frn6's fill,
which the flow places after detailed routing, and ran the kit's DRC deck on the GDS. M1.b passed, as
did every other rule of the main deck outside the kit's own SRAM, so the decap cells now take every
gap of the fill that they fit. They add 3.79 nF between VDD and VSS.

Trials
------

Trial A built frn6 from the flow and frn6 files of commit 902069a, with ``fill_cells`` set to
``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1 sg13g2_fill_2`` in frn6/trial_decap.tcl (4 threads,
80 s from synthesis to GDS)::

    make BUILD=build/decapA/flow DESIGN_JSON=design_frn6.json LEVEL_SETTINGS=frn6/trial_decap.tcl \
        SIGNOFF_CONFIG=frn6 REVISION=frn6 finish THREADS=4

Its database up to the timing ECO stage is byte for byte that of ``make frn6-finish`` on the same
commit (``eco.def`` sha256 737b7434...), and finish.tcl on that ``eco.odb`` with plain fill gives
frn6's own ``final.def`` (10acf8e4...). The two layouts therefore differ in the fill alone. Trial B
is the same command with the trial file as it stands now, where the setting below takes the place
of that fill list. On commit 902069a it gave trial A's ``final.def`` and ``final.gds`` byte for
byte. With the spare cells of flow/spares.tcl
and frn6/settings.tcl, it is the layout in the right-hand column of the table.

The deck is the kit's, run on the whole die from ``final.gds``, first with the Metal1 table alone and
then with every table of the main deck, density and extra rules left out::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=flow/final.gds \
        --topcell=frn --table=metal1 --no_density --disable_extra_rules --no_offgrid --no_angle
    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=flow/final.gds \
        --topcell=frn --no_density --disable_extra_rules --mp=4

The Metal1 table found nothing on trial A (162 s, no marker in M1.a, M1.b, M1.e, M1.f, M1.g or
M1.i). The main deck took 17 minutes on
trial A and 19 on trial B, and each time reported one rule::

    Violated rules are : {'metal1_pin_Offgrid'}

Its 512 markers all lie inside ``RM_IHPSG13_1P_512x32_c2_bm_bist``, in the macro's own coordinates,
for example ``(314.009,34.2)``. The kit's GDS of that SRAM alone gives the same 512 markers, so they
do not come from the fill.

Two further runs check that the deck sees the fault and cover the extra rules. A window of 12 by 10
um round the closest decap (below) gave no M1.b marker as it was, and exactly one when a Metal1 box
brought the neighbour's Metal1 within 0.10 um of the decap's::

    M1.b edge-pair: (1014.21,2087;1014.21,2087.4)|(1014.11,2087.495;1014.11,2086.85)

A window of 250 by 250 um of trial A, from (250, 1000) um, with 3,241 decap cells among the logic,
was checked with the main and the extra rules, flat, and so was the same window of the plain-fill
layout. Neither had a marker more than 1 um inside the window's edge. The edge itself carries
markers of the cut cells in both.

Why they pass
-------------

No neighbour and no routed via comes close to the decap cells' Metal1. Every cell of the kit keeps
its Metal1 at least 0.105 um inside its left and right edges (``sg13g2_and2_1`` in the LEF), the
decaps keep 0.13 um (``sg13g2_decap_4``) and 0.155 um (``sg13g2_decap_8``), so two cells that abut
leave 0.235 um or more. Signals route on Metal2 to Metal5, so the only Metal1 that routing adds is
the pad of each Via1, and the nearest of those stands 0.26 um from a decap's Metal1. Measured on
trial B's GDS between the decaps' Metal1 off the rails and every other Metal1 shape:

.. list-table::
   :header-rows: 1

   * - spacing
     - places
     - beside
   * - 0.235 um
     - 57
     - ``sg13g2_and2_1``
   * - 0.255 um
     - 192
     - ``sg13g2_and2_1``
   * - 0.26 um
     - 542
     - ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, 125 of them the Metal1 of a Via1 on their pins

The decaps abut 54 kinds of cell in trial B, 222,367 abutments counted from both sides, among them
5,870 scan flip-flops, 184 tie cells and 17 antenna diodes. This holds for a flow that routes signals
on Metal2 and above. A level that routed signals on Metal1 would have to place its decap cells
before detailed routing, since the router does not see cells placed after it.

The fill setting
----------------

flow/settings.tcl now has ``decap_cells``, empty by default, and flow/finish.tcl places
``[concat $decap_cells $fill_cells]`` in one pass. The widest cell that fits goes first, and a level
with decap cells prints their count and area. The base's fill is unchanged, and ``step1`` built
in a fresh folder gave ``final.def`` ea2bf288..., ``final.gds`` 5901451e... and ``final.v`` as route_04.
frn6 takes the decap cells in frn6/settings.tcl::

    # fill
    set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - 902069a, plain fill
     - trial A, decap fill
     - with spares, plain fill
     - trial B, decap fill
   * - fill cells
     - 388,675 fill_2, 12,740 fill_1
     - 102,870 decap_8, 9,394 decap_4, 10,546 fill_2, 11,332 fill_1
     - 385,683 fill_2, 12,612 fill_1
     - 102,099 decap_8, 9,297 decap_4, 10,401 fill_2, 11,295 fill_1
   * - decap share of the fill area
     - 0
     - 1,374,709 of 1,433,539 um2 (95.9 %)
     - 0
     - 1,364,213 of 1,422,450 um2 (95.9 %)
   * - markers of the main deck
     - not run
     - 512, all inside the SRAM, none of M1.b
     - not run
     - 512, all inside the SRAM, none of M1.b
   * - router's check and antenna check
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - setup, slow corner (func)
     - +1.395 ns
     - +1.395 ns
     - +1.367 ns
     - +1.367 ns
   * - hold, fast corner (func)
     - +0.051 ns
     - +0.051 ns
     - +0.071 ns
     - +0.071 ns
   * - setup, fast corner (func)
     - +3.208 ns
     - +3.206 ns
     - +3.299 ns
     - +3.297 ns
   * - hold, slow corner (func)
     - +0.219 ns
     - +0.220 ns
     - +0.228 ns
     - +0.227 ns
   * - setup, slow (shift)
     - +17.816 ns
     - +17.809 ns
     - +18.094 ns
     - +18.086 ns
   * - extracted net capacitance
     - 485.1 pF
     - 490.3 pF
     - 486.8 pF
     - 491.8 pF
   * - worst capacitance, slow
     - 43.3 of 64 fF
     - 43.4 of 64 fF
     - not read
     - not read

With plain fill the final figures equal the ECO stage's exactly. With decap fill they move by at
most 8 ps, because the extraction counts the decaps' Metal1 under the Metal2 wires. The total grows
by 1.0 %, and about a third of the nets gain over 1 %. The most is 23 % (``net2591``, 61.0 to 74.9
fF). No slew or capacitance limit is broken.

Capacitance added
-----------------

The Liberty gives the decap cells area and leakage but no capacitance. Each cell is an NMOS with its
gate on VDD and a PMOS with its gate on VSS, both 1 um long. ``sg13g2_decap_4`` has W = 0.42 um and
1.0 um, ``sg13g2_decap_8`` twice that. From the models' oxide (2.2404 nm NMOS, 1.9704 nm PMOS, so
15.41 and 17.52 fF/um2), the gate area gives 24.0 and 48.0 fF. That is an upper bound. An AC
analysis at 1 MHz of the kit's cell netlists with its MOS models, at 25 C, gives the figures we use:

.. list-table::
   :header-rows: 1

   * - cell
     - typical, 1.2 V
     - slow, 1.08 V
     - fast, 1.32 V
     - leakage, typical (Liberty)
   * - ``sg13g2_decap_4``
     - 17.9 fF
     - 17.3 fF
     - 18.4 fF
     - 396 pW
   * - ``sg13g2_decap_8``
     - 35.5 fF
     - 34.3 fF
     - 36.5 fF
     - 791 pW
   * - trial B, between VDD and VSS
     - 3.79 nF
     - 3.67 nF
     - 3.90 nF
     - 84.5 uW (314 uW fast)

Every decap cell sits between VDD and VSS, so each rail gains the same 3.79 nF, and no other supply
gains any. Per row that is 2.6 to 16.1 pF (median 6.4 pF). The leakage is 0.2 % of the 39.5 mW
measured at typical in route_frn6_05.

Not checked
-----------

Sign-off was not run on these layouts. It reads frn6's own build, and its DRC also runs the extra
rules, which here ran only on the 250 um window. Density, the antenna deck and LVS were not run.
Sign-off's LVS takes the kit's cells as right and compares their pins, which covers the decaps'
VDD and VSS. The flow's capacitance above is its own extraction, and sign-off's may read the
decaps' Metal1 differently. IR drop was not analysed again. flow/eco_functional.tcl removes and
places fill with ``$fill_cells`` alone, so a level with decap cells would lose them there. No level
does that yet.
