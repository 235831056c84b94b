top-10 and top-11: global routes of the rebuilt trees, stopped
==============================================================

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

``top-11`` (commit fc8e1f7) took the ``top-9g`` tree the same way, with 8
threads. Global route ended with 120 gcells over capacity. Repair after
global route started from -1,555.5 ps of setup at
``u_config_engine/status[3]`` and ended at -1,199.0 ps with four endpoints
left, and hold ended at -61.1 ps on the scan hops into
``u_ingress/bus_data[38]`` (``RSZ-0064``), after 1,413 s. The placement
estimate after the tree step had shown +5.6 ps and +10.0 ps, so the global
routes of the crowded band, not the tree, set these figures. A second
analysis of the ``top-10`` database with two congestion iterations in place
of 30 read -109 ps of setup, so the detours of the later congestion
iterations are the likely cause; it was not checked further. Detailed
routing left 15,216 markers after its first pass, which took about 50
minutes, and the run was stopped in its second pass because it could not
finish within the session. Its global-route database
(``5_1_grt.odb``) is the starting point for the next run.
