top-10: global route on the top-9f tree, stopped
================================================

``top-10`` (commit 4086186) took the ``top-9f`` clock tree through global
route and into detailed routing, with 8 threads. It was stopped in the
second pass of detailed routing, once ``top-9g`` had shown a better tree.

Global route ended with 93 gcells over capacity after 30 extra iterations
(1,246 s). Repair after global route then reported::

    setup: -732.4 ps before repair, -453.9 ps after, one endpoint left
           (g_config_port[3].u_config_port/answer_data_out[19])
    hold:  920 endpoints, -118.1 ps before repair, -31.0 ps after (RSZ-0064)

and took 1,239 s. The hold misses were the scan hops between the
stream-port registers and their neighbours on the register tree, which the
``top-9f`` tree clocked 130 ps apart at the fast corner (``top-9.rst``). On
the placement estimate of the repaired database, the hold buffers that
repair put on those hops broke setup on the same paths (-131.4 ps at
``u_ingress/bus_data[53]``), since the same registers were 106 ps apart the
other way at the slow corner. The tree, not repair, had to change. Detailed
routing left 15,587 markers after its first pass.
