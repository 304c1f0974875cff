=======================================
The kit's extra DRC rules on hhe's GDS
=======================================

The sign-off configuration leaves the kit's extra DRC rules out, as the
sign-off command does by default for a design of over 10,000 cells, because
they run on one core each. This run checked them once on the GDS of the
fourth routing of ``hhe`` (layout sha256 ``4ffe6755``, the same layout that
the release run rebuilds), with a copy of the configuration that sets
``extra_rules = true`` and a DRC run alone. It ran from 14:39 to 16:53 on
2026-12-21, beside other runs, and took 8,012 s in all.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 8012 s

======  =============  ======
table   time (s)       errors
======  =============  ======
main    2,009          0
extra0  7,502          0
extra1  1,084          0
extra2  2,031          0
extra3  1,820          0
extra4  3,137          0
extra5  1,035          0
======  =============  ======

Every table of the kit's deck found no marker on the engine. The SRAM
macros are read as black boxes, as in every DRC run of the sign-off, and
density was not checked in this run. The pair's runs do apply the extra
rules, since the pair has only 37 cells of its own.
