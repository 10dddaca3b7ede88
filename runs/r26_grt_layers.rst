.. ==========================================================================
.. r26_grt_layers.rst : global-route room on M2 and M3, judged at the router's first pass
.. ==========================================================================

=====================================================================
Run r26: room on M2 and M3 at global route, judged at the first pass
=====================================================================

1 Cause
=======

The detailed route is the longest stage of ``make signoff`` (r24: 1 h 25
min of 4 h 06 min, CPU time 17 h 41 min). Its first pass on r24's
database left 53,462 violations, and 36,043 of them were on M2
(eolKeepOut 17,991, Recheck 8,880, Short 4,692, EOL 3,217, spacing 1,263);
the next two passes, which mend them, took 43 min. The floorplan gives
global route one adjustment of 0.25 on M2 to M7 (the platform's), so the
global router fills M2, the layer that also carries the pin access, as
much as the layers above it.

2 Trial
=======

r24's tree database (4_cts.odb of commit d4671e3) was routed globally
again in a work folder of its own with the flow's global-route step and a
PRE_GLOBAL_ROUTE_TCL that sets 0.5 on M2 and 0.3 on M3 (4 threads, beside
r24's detailed route).

======================== ======================= =======================
global route             r24 (0.25 on all)       trial (M2 0.5, M3 0.3)
======================== ======================= =======================
M2 demand (of resource)  460,174 (36.4%)         366,075 (43.7%)
M3 demand                547,730 (31.7%)         528,995 (33.2%)
M4 / M5 / M6 / M7        325 / 143 / 119 / 11 k  374 / 167 / 158 / 20 k
overflow                 0                       0
wire length              1,184,984 um            1,192,235 um (+0.6%)
setup after repair (SS)  -7.9 ps (1 endpoint)    +0.1 ps
hold after repair (FF)   +20.0 ps                +20.0 ps
======================== ======================= =======================

The trial's global-route database then went through the detailed router's
first pass (``-droute_end_iter 1``) at 6 threads, at the lowest priority
beside r24's finishing, ECO and sign-off, and was stopped at 60% of the
pass for time. The violation counts are the router's own at the points
where a batch of workers ends:

============== ========= ========
first pass     r24       trial
============== ========= ========
30%            11,075    8,803
60%            21,826    17,558
============== ========= ========

Both points show about a fifth fewer violations. The pass was not
finished, the later passes were not run and the route's time was not
measured, so the gain in time is expected, not shown.

3 Decision
==========

flow/grt_layers.tcl (PRE_GLOBAL_ROUTE_TCL) sets the two adjustments at
global route only, so that placement's routability still reads the
floorplan's 0.25. It is in the flow from the commit that adds this record; the next whole
run measures the route's time with it.
