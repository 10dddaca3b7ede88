.. ==========================================================================
.. r21_make_signoff.rst : run r21, make signoff of commit f7cb831
.. ==========================================================================

==================================================
Run r21: make signoff of commit f7cb831
==================================================

Run r21 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` run whole,
as one command, on a clean clone of commit f7cb831 beside the locked
limits, with an empty build folder. It is the first routed run of commit
7700dba's tree (the builder's default register leaves) and of the ECO
stage's 15 ps swap margin (commits 7700dba and 939f043). During its
detailed route other work ran beside it (tree trials of run r22 at 4
threads, up to 17 GB of swap in use), and during its sign-off run a second
sign-off run and a DRC-only run.

1 Stages
========

================================= =========== ===========
stage                             wall time   peak memory
================================= =========== ===========
synthesis                         7 min
floorplan, taps, grid             4 min
global placement                  38 min
resize, detailed placement        12 min
clock tree                        23 min
global route                      17 min
detailed route (15 threads)       1 h 46 min  48.8 GB
fill, final report, GDS           12 min      5.5 GB
timing ECO (a0_eco), report, GDS  12 min      5.5 GB
signoff run                       40 min
scan shift, reset check, figures  7 min
whole command                     4 h 42 min  48.8 GB
================================= =========== ===========

The stage times are read from the log files' dates; the route's peak is
its own log's figure (48,814,028 kB), as is the whole command's from
``/usr/bin/time``. The detailed route ended with 0 violations after
iteration 0 (53,800), 1 (8,740) and the later ones, as in r17; its memory
grew from 4.7 GB to 44 GB within iteration 0, as in runs r12 to r19, and
the run needed the swap file. The whole command took 16 min less than r17
(4 h 58 min) and is still over the 4 hours asked.

2 Results
=========

The ECO stage::

  eco: before  slow  worst setup    -12.5 ps, worst hold     21.2 ps
  eco: before  fast  worst setup    157.0 ps, worst hold      8.1 ps
  eco: swap pass 1: 6 endpoints below 15.0 ps, 51 cells swapped, worst setup 17.1 ps
  eco: after   slow  worst setup     17.1 ps, worst hold     21.2 ps

``make signoff`` ended ``failed steps: signoff-run final-checks``, ``2
passed, 2 failed``. The sign-off run ended::

  SIGNOFF FAIL mme (not signed off): 27 passed; failed: clocks; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

and its clocks group failed only on the two pending rows of A0's clock-pin
slew (``nothing fails under the pending row mme:clocks:slew/func/TT:
remove the row``, and the same for shift): every register clock pin is
under the 60 ps limit at TT with the builder's default leaves (the largest
clock slew that sign-off reports is 34.7 ps). Those two rows were removed
(commit 36f1908) and sign-off was run again on the same database with
``--record`` (section 3).

====================================== =============================================
figure (sign-off, extracted)           run r21
====================================== =============================================
setup, func, SS / TT / FF              +17.9 / +106.9 / +154.1 ps, TNS 0
hold, func, FF / TT / SS               +10.0 / +15.4 / +21.2 ps
setup and hold, shift, SS              +753.7 ps, +21.2 ps (hold FF +10.0 ps)
clock-pin slew at TT                   pass (r17: 3 pins at 67.5 ps)
core_clk skew (sign-off)               83.7 ps
power at TT, bench workload            70.93 mW (r17: 64.80 mW; not traced)
static IR drop                         1.29% VDD, 1.62% VSS of 3% per rail
DRC                                    0 on 116 of 578 windows, 67,023 stock markers
router violations, LVS, equivalence    0, pass, pass; 24 of 24 gate-level runs
die, utilization (own check)           56,360.8 um2, 51.3%
SLVT share (own check)                 6.9%
cells                                  153,871 placed, 141,242 synthesized
====================================== =============================================

The own checks: the scan shift passed through all 26 chains (1,819 shift
cycles), the four-state reset check passed, and scripts/final_checks.tcl
gave:

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 270.8/308.9/354.5 ps  163.1/193.5/224.2 ps  333 ps
core_clk skew                   83.7 ps               61.1 ps               111 ps
SRAMs min/mean/max              304.3/325.0/349.8 ps  188.1/206.1/232.1 ps  333 ps
SRAM offset from the mean       40.9 ps               38.5 ps               55.5 ps
ctrl_clk insertion, skew        70.2-74.5 ps, 4.2 ps  41.2-45.1 ps, 4.0 ps
=============================== ===================== ===================== =========

So the core_clk insertion at SS still misses 333 ps, at the registers
(354.5 ps; r17: 357.4 ps) and at the SRAMs (349.8 ps; r17: 357.3 ps). This
tree is the builder's with default leaves; the tree changes of run r22
(gates driving their leaves, SRAM gates of their own) came after this
commit and are not in it.

3 The recorded sign-off run
===========================

``signoff run signoff/mme.toml --record --out build/signoff/mme_rec`` on
the same checkout with ``signoff/pending`` of commit 36f1908, on r21's
``a0_eco`` database. Its verdict and rows are in section 4 of this record
and in runs/signoff.csv.

4 The recorded verdict
======================

The recorded run took 41 min 8 s beside a DRC-only run and ended::

  PASS  clocks       16 of 16 items passed, 1664 s
  PASS  routing      6 of 6 items passed, 2447 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS mme: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Its figures equal those of section 2, and its rows replace r17's in
runs/signoff.csv (setup 0.017915 ns, hold 0.009964 ns, power 70.93 mW,
cell area 21,385.2 um2). This is a sign-off PASS of r21's A0 database,
made by a second ``signoff run`` after the pending list changed, not by
the ``make signoff`` command, whose first sign-off run failed on the stale
rows and whose own final checks failed on the insertion delay. So item 3
of the closure (one ``make signoff`` with every own script passing) is
not met.

5 Further DRC windows
=====================

``signoff run signoff/mme.toml --only drc --seed 1 -j 3 --out
build/signoff/drc_a0_s1`` on r21's database (29 min 26 s, beside the
recorded run) ended ``PASS drc 3 of 3 items passed``: 0 violations on 116
more windows, 67,800 stock markers. Counted from the clipped window
layouts as in run r23, the two draws cover 195 distinct windows of A0's
578; the count could not place three of the 232 window files on a window of
their own (two in sign-off's draw, one in seed 1's), so the true number
lies between 195 and 198. The other windows have not been checked.
