=====================================
The pair's electrical check by item
=====================================

The pending row of the pair's electrical check was keyed to the whole
check (``hhe_pair:electrical``), although its reason covers one item, the
buffers that the command asks for at the pair's ports. As keyed, a
capacitance, slew or fanout failure at the seam would have ended OPEN as
well, which is the fault that run ``pair-signoff-1`` caught (551.7 fF on
``u_hhe0/ring_out_data[31]`` against 300 fF). The row is now keyed to the
item, ``hhe_pair:electrical:port_buffers``, so that any other electrical
item of the pair fails the run.

This run took the electrical check alone on both variants, on 2026-12-23
with the narrowed row, on the pair built from the filled engine of release
1.3 (commit ``ed4fa7d`` with the row's change). In the table of runs it is
``pair-electrical-1``.

.. code-block:: text

    signoff run signoff/hhe_pair.toml -D variant=r0 -D design=build/grant/src/designs/hhe_pair.json \
        -D engine_views=build/hhe/views-fill -D engine_report=build/signoff/hhe_fill.pre/report.json \
        --only electrical --out build/signoff/pair-elec-r0
    (the same for mx)

Both variants end with 18 of 19 items passed, and the one open item is
the tool row's:

.. code-block:: text

    OPEN  electrical   18 of 19 items passed, 2 s
            fail port_buffers: 331 ports meet logic with no buffer or pad between: ring_in_data[0], ...
    SIGNOFF PARTIAL hhe_pair-r0 (not signed off): 0 passed; open: electrical; ...

The other items are slew, capacitance and fanout in both modes at the
three corners, with no pin over its limit:

==========================  ======================  ======================
item, func, slow corner     ``r0``                  ``mx``
==========================  ======================  ======================
slew, worst (at most 2.507  0.941 ns at             0.84 ns at
ns)                         ``load_slew3/A``        ``load_slew5/A``
capacitance, worst (at      26.72 fF at             26.78 fF at
most 300 fF)                ``u_hhe0/s_axi_rdata``  ``u_hhe0/s_axi_rdata``
                            ``[22]``                ``[22]``
fanout                      0 pins over             0 pins over
port_buffers                open, tool row          open, tool row
==========================  ======================  ======================

The run was made with ``--only``, so its verdict is PARTIAL; the pair's
whole runs on the same files are in the run record "Release 1.3 memory
grant".
