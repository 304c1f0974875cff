==================================================
The rows back to back, with the release 1.1 engine
==================================================

This run repeats the stack of run record "First stack of two engines at
their north edges" (``north-1``) with the engine of release 1.1, the ECO
layout (views in ``build/hhe/views-eco``, GDS sha256 ``d87a593c``), on
2026-12-21 with commit ``622fd85`` and the stack's files that
``742689d`` then committed. In the table of runs it is ``north-2``.

.. code-block:: text

    make north-signoff NORTH_ENGINE_VIEWS=$PWD/build/hhe/views-eco \
        NORTH_ENGINE_REPORT=build/signoff/hhe_eco/report.json NORTH_SIGNOFF_OUT=build/signoff-north-eco
    make north-seam NORTH_ENGINE_VIEWS=$PWD/build/hhe/views-eco

The ECO's new cells stand between y = 80 and 462 um, over 1,000 um from the
north edge, and the stack's own layout came out byte for byte as in
``north-1`` (DEF sha256 ``743fffd6``). The sign-off decks read the new engine as a black box, since
its own run (``build/signoff/hhe_eco``, SIGNOFF PASS) passed DRC and LVS on
the same GDS:

.. code-block:: text

    PASS  lvs          10 of 10 items passed, 591 s
            note: black boxes, not checked inside: hhe (passed in build/signoff/hhe_eco/report.json)
    PASS  drc          3 of 3 items passed, 621 s
            note: black boxes, not checked inside: hhe (passed in build/signoff/hhe_eco/report.json)
            note: density was not checked
    SIGNOFF PARTIAL hhe_north (not signed off): 2 passed; not run: ...

=====================  ===================================================
check                  result
=====================  ===================================================
DRC, sign-off          862 KLayout rules (main and extra), 0 markers
LVS, sign-off          8,922 instances, 442 nets, 442 ports, 0 opens,
                       0 shorts, 0 faults at the macro edge
main deck on the band  0 markers inside the band, 12,938 on its cut lines
                       (6,469 with the upper copy left out)
=====================  ===================================================

The verdict is SIGNOFF PARTIAL by design: the configuration exists to run
DRC and LVS across the seam, and ``--only drc,lvs`` leaves every other check
out. The rows back to back therefore pass DRC and LVS, and the integration
notes no longer list them as open.

Not checked: density, which ``north-1`` ran on the release 1.0 engine and
found failing on the engine alone, since the engine carries no fill. The
ECO adds 172 cells in the configuration unit and does not change that.
