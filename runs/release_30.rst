release_30: release 3.0 from a clean clone
==========================================

Release 3.0 is commit bb6cd79. In a clean clone of that commit with an empty build folder,
``make signoff RECORD=1`` built all four layouts, ran the four sign-off runs with ``--record``,
then the project's own scripts and the hand-off views with their check on each layout. The
release runs (``--release``, the same commands as ``make signoff-release``) followed in the same
clone, each once its record run had ended, with at most three sign-off runs at a time. Later
commits add proofs, the reset-crossing check's late first stages and documents, and change no
source, constraint or flow file that a layout is built from.

Layouts
-------

The four layouts took 19 minutes at 8 threads (6 in the ECO stages) and are byte for byte those of
the runs that the README's table quotes:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``final.def`` (sha256)
     - ``final.gds`` (sha256)
   * - ``step1``
     - route_05
     - 029aef92cf54...
     - e5a1ba2e5ad2...
   * - ``step2``
     - eco_06
     - 4ba4d446e3cd...
     - 0c526869483c...
   * - ``frn6``
     - route_frn6_07
     - e5c746a9ce16...
     - 2c5b9e9cdde7...
   * - ``frn6_eco``
     - eco_frn6_02
     - 30639b73686a...
     - 650357013bcc...

Sign-off
--------

The record runs (5 jobs each, three side by side, ``frn6_eco`` after ``frn``)::

    SIGNOFF PASS frn: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS frn_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS frn6: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS frn6_eco: 31 passed; not applicable: rebuilt, levels, record

They wrote runs/signoff.csv unchanged: every recorded figure equals the one that the working
build's runs of commit e9b17fa had written. DRC with the kit's extra rules took most of each run
(7,470 s, 7,943 s, 3,988 s and 3,596 s of DRC); the four runs together took 3 hours 48 minutes from
the first start to the last end, with the proofs and gate-level checks of other work and a CI run on
the machine beside them. Lines from ``frn6_eco``'s run::

    PASS  frozen       9 of 9 items passed, 320 s
    PASS  lvs          11 of 11 items passed, 1257 s
    PASS  equiv        6 of 6 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 3596 s

The release runs::

    SIGNOFF PASS frn: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS frn_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS frn6: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS frn6_eco: 32 passed; not applicable: rebuilt, levels

Their record checks compared 24, 25, 24 and 24 figures with runs/signoff.csv and
passed. DRC in a release run leaves out the kit's extra rules at over 10,000 cells, which the
record runs ran. The release runs took 2 hours 45 minutes from the first start to the last end.

Own scripts and views
---------------------

After the four record runs, ``make signoff`` ran the project's own scripts and the hand-off views
with their check on each layout, and ended with exit status 0. On every layout it gave
``signoff-scripts: all passed`` (scan shift through every chain, four-state reset, current density,
clock slew, floorplan and keep-out, metal density, and the clock wires of ``step2``,
``2103 nets compared, 2101 unchanged, 2 with added branches``, and of ``frn6_eco``,
``2711 nets compared, 2711 unchanged, 0 with added branches``) and ``check_views: passed`` for the
layout and for the model and timing at every corner; the most optimistic model figure of
``step1`` was +3.2 ps (slow, hold).

Not run
-------

``tb/pending`` keeps its one row, the clock arrival target of ``step2``, so the design is not
signed off against that target; it is a row of the project's own, and the release runs passed
with it in the list. No other machine rebuilt the layouts.
