=================================================
The kit's extra DRC rules on release 1.1's GDS
=================================================

The sign-off configurations leave the kit's extra DRC rules out, since they
run on one core each and take over an hour on a die of this size. This run
checked them once on the GDS of release 1.1, the ECO layout that the first
try of the release run 1.1 made (GDS sha256 ``b6c35ee9``, the same file that
the hand-off of that try carries), with a copy of ``signoff/hhe_eco.toml``
whose paths point into that run's clone and which sets
``extra_rules = true``, and a DRC run alone (``--only drc -j 6``). It ran
from 01:15 to 02:21 on 2026-12-22, beside the release runs, and took
3,936 s in all.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3936 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

======  =============  ======
table   time (s)       errors
======  =============  ======
front   562            0
back    552            0
wells   409            0
extra0  3,594          0
extra1  732            0
extra2  1,238          0
extra3  1,256          0
extra4  2,032          0
extra5  861            0
======  =============  ======

The command ran 862 rules of the kit's deck and none found a marker on the
engine. The SRAM macros are read as black boxes, as in every DRC run of the
sign-off, and density was not checked (integration notes, open items). The
verdict of a run with ``--only`` is SIGNOFF PARTIAL, as for any partial run.
In the table of runs it is ``drc-extra-2``.

The GDS of the release run of record (sha256 ``92ea3d4f``) has the same
records as the one checked here; only the dates that the GDS writer puts
into the library and each structure differ.
