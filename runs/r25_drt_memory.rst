.. ==========================================================================
.. r25_drt_memory.rst : what holds the detailed router's memory
.. ==========================================================================

=====================================================
Run r25: what holds the detailed router's memory
=====================================================

1 Question
==========

Every detailed route of A0 and B0 peaked at 48 to 49 GB on this 47 GB
machine (r09 to r21) and finished only with a swap file. Run r15 ruled out
the thread count, the allocator and the routes already held, and left the
cause open. This run looks at what the router holds.

2 What was read
===============

- The router's log of run r21 (A0, 15 threads) and of run r19 (B0, 10
  threads). The memory at 10% of the first pass was 19.2 GB in A0 and
  17.7 GB in B0, whose die is 95% of A0's: it follows the area, not the
  threads, as r15 found.
- The router's fixed shapes per layer in r21's log (DRT-0033, before any
  signal is routed): M1 3,182,420, V1 5,066,656, and under 180,000 on every
  other layer.
- The V1 cuts of the supply nets in r21's global-route database, counted
  by a script in this run: the 2,136 via arrays between the M1 and M2 rails
  hold 4,767,280 cuts, 94% of the V1 shapes. The M1 and M2 followpin rails
  overlap along each row, and the grid generator fills the overlap with one
  cut every 40 nm.
- The router's public source (the optimization flow of its detailed
  routing): the workers of a pass are created for the whole die, grouped
  into four checkerboard batches, and a batch's workers are ended and freed
  only when the whole batch is done. Each worker loads the fixed shapes of
  its region. This would make the memory follow the area and the fixed
  shapes per area, as measured; it was not checked against the installed
  build.

3 Probe
=======

r21's global-route database was read, its power grid taken out
(``pdngen -ripup``) and built again from flow/pdn.tcl with one change: the
M1 to M2 connection given ``-cut_pitch {0.54 0.54}``, one cut every two
row heights. The M1-M2 cuts fell from 4,767,280 to 319,512 and the router's
fixed V1 shapes from 5,066,656 to 618,888. ``detailed_route`` then ran
its first pass only (``-droute_end_iter 1``) at 4 threads, beside the
placement of run r24 (15 threads), so its times are longer than on a quiet
machine.

======================== ============== ============================
point                    r21 (15 thr.)  probe (4 thr., new V1 pitch)
======================== ============== ============================
after pin access         2.2 GB         0.9 GB
after track assignment   4.4 GB         2.9 GB
first pass, 10%          19.2 GB        10.3 GB
first pass, 20%          30.7 GB        17.6 GB
first pass, 30%          37.4 GB        20.9 GB
first pass, 40%          37.4 GB        21.1 GB
first pass, 50%          38.5 GB        23.8 GB
first pass, 60%          40.3 GB        24.5 GB
first pass, 70%          41.1 GB        25.8 GB
first pass, 80%          44.7 GB        29.9 GB
first pass, 90%          44.3 GB        29.8 GB
first pass, 100%         45.3 GB        32.0 GB
peak of the first pass   45.4 GB        32.5 GB
CPU time of the pass     4 h 58 min     5 h 00 min
======================== ============== ============================

The violation counts at each step of the first pass were the same as
r21's (11,250 at 30%, 30,380 and 30,381 at 80%, 53,800 and 53,801 at the
end of the pass). The pass needed the same CPU time: the vias cost memory,
not routing work, so the route's time is not expected to change.

4 Result
========

The M1-M2 rail vias held about 13 GB of the router's memory at the end of
the first pass (29%) and close to half early in the pass. Commit d4671e3
gives that connection a cut pitch of 0.54 um in flow/pdn.tcl (specification
7.4). The current that a rail carries between two cuts is that of about one
cell, so the added drop is negligible against the 3% budget; sign-off's ir
group measures it on the routed database (run r24). The remaining memory
follows the cells' own M1 shapes (3.2 million), which no flow setting
changes.

What this probe did not show: the peak of a whole route (r21's second
pass reached 47.7 GB, 2.3 GB over its first). Run r24 is the whole route
of the flow with this grid: it peaked at 39.5 GB (first pass 36.1 GB),
with no swap in use, and its passes took no more CPU time than r21's.
