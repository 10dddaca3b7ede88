.. ==========================================================================
.. r24_make_signoff.rst : run r24, make signoff of commit d4671e3
.. ==========================================================================

==================================================
Run r24: make signoff of commit d4671e3
==================================================

Run r24 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` run whole,
as one command, on a clean clone of commit d4671e3 beside the locked
limits, with an empty build folder. At that commit ``make signoff`` built
A0 only (it is ``make signoff-a0`` from commit 9181209 on). It is the first
routed run of two changes:

- the tree of commit 996267c (run r22): each clock gate drives its leaves
  without the builder's root buffer, sized by its leaf count, and each
  gated lane SRAM has a clock gate of its own beside its clock pin;
- the power grid of commit d4671e3 (run r25): one V1 cut every 0.54 um
  between the M1 and M2 rails, in place of one every 40 nm.

Other work ran beside it: run r25's routing probe at 4 threads during the
whole of global placement, run r26's global route at 4 threads during the
detailed route, and run r26's first routing pass at 6 threads and the
lowest priority during finishing, the ECO stage and sign-off.

1 Stages
========

================================= ============ ===========
stage                             wall time    peak memory
================================= ============ ===========
synthesis                         6.4 min
floorplan, taps, grid             2.9 min
global placement                  44.0 min     (r21: 38 min, alone)
resize, detailed placement        12.1 min
clock tree                        17.6 min
global route                      16.8 min
detailed route (15 threads)       1 h 24.9 min 39.5 GB
fill, final report, GDS           9.9 min
timing ECO (a0_eco), report, GDS  11.8 min
signoff run                       32.7 min
scan shift, reset check, figures  6.0 min
whole command                     4 h 06 min   40.5 GB
================================= ============ ===========

The stage times are read from the log files' dates, the route's peak from
its own log (39,542.97 MB) and the whole command's from ``/usr/bin/time``
(maximum resident set 40,492,000 kB). The swap file was on but no swap was
used during the route (``free``: 0 B of swap at 01:47 and 02:28, in its
first and last passes). The route's passes:

========= ============ ============ ============ =============
pass      violations   time         CPU time     r21 time
========= ============ ============ ============ =============
0         53,462       21.2 min     4 h 45 min   23.5 min
1         8,267        25.0 min     5 h 52 min   39.0 min
2         6,796        17.9 min     4 h 11 min   23.0 min
3         297          9.8 min      2 h 16 min   11.9 min
4         13           2.0 min      0 h 21 min   2.9 min
5 to 8    5, 2, 2, 0   2.5 min
whole     0            1 h 18.5 min 17 h 41 min  1 h 40.7 min
========= ============ ============ ============ =============

r21's second pass ran with up to 17 GB of swap in use, beside other work;
r24's did not swap. The command took 36 min less than r21 (4 h 42 min) and
is 6 min over the 4 hours asked, with its global placement slowed by the
probe beside it.

2 Results
=========

The ECO stage::

  eco: before  slow  worst setup     -9.8 ps, worst hold     38.3 ps
  eco: before  fast  worst setup    142.8 ps, worst hold      3.7 ps
  eco: before  setup violations 35, hold violations 0
  eco: swap pass 1: 188 endpoints below 15.0 ps, 548 cells swapped, worst setup 4.9 ps
  eco: swap pass 2: 3 endpoints below 15.0 ps, 13 cells swapped, worst setup 11.6 ps
  eco: swap pass 3: 2 endpoints below 15.0 ps, 15 cells swapped, worst setup 15.1 ps
  eco: after   slow  worst setup     15.1 ps, worst hold     29.0 ps
  eco: after   fast  worst setup    152.4 ps, worst hold      3.7 ps

``make signoff`` ended ``failed steps: none``, ``4 passed, 0 failed``
(exit 0). The sign-off run ended::

  SIGNOFF PASS mme: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with ``record`` not applicable because ``--record`` writes the figures
(19 rows written to runs/signoff.csv, which this commit carries).

====================================== =============================================
figure (sign-off, extracted)           run r24 (r21)
====================================== =============================================
setup, func, SS / TT / FF              +18.6 / +127.0 / +166.5 ps, TNS 0 (+17.9 / +106.9 / +154.1)
hold, func, FF / TT / SS               +3.7 / +16.5 / +24.2 ps (+10.0 / +15.4 / +21.2)
setup, shift, SS                       +736.2 ps
clock-pin slew at TT                   pass, largest 36.9 ps (34.7)
core_clk skew (sign-off)               76.1 ps (83.7)
power at TT, bench workload            70.89 mW, clock 14.88 mW (70.93)
static IR drop                         1.29% VDD, 1.62% VSS of 3% per rail (1.29%, 1.62%)
DRC                                    0 on 116 of 578 windows, 66,793 stock markers
router violations, LVS, equivalence    0, pass, pass; 24 of 24 gate-level runs
die, utilization (own check)           56,360.8 um2, 51.2% (51.3%)
SLVT share (own check)                 7.0%, 10,782 of 153,296 cells (6.9%)
wire, vias                             935,203 um, 1,615,093
====================================== =============================================

The coarser V1 pitch left the drop where it was, as section 4 of run r25
expected.

The own checks: the scan shift passed through all 26 chains, the
four-state reset check passed, and scripts/final_checks.tcl passed every
item (``final_checks: 0 failed``):

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 253.4/301.6/329.5 ps  158.9/189.7/211.0 ps  333 ps
core_clk skew                   76.1 ps               52.1 ps               111 ps
SRAMs min/mean/max              282.1/299.0/323.0 ps  176.0/188.4/208.0 ps  333 ps
SRAM offset from the mean       21.4 ps               18.3 ps               55.5 ps
ctrl_clk insertion, skew        70.6-74.9 ps, 4.2 ps  41.3-45.3 ps, 4.0 ps  333, 111 ps
=============================== ===================== ===================== =========

The core_clk insertion at SS meets 333 ps for the first time on a routed
layout: 329.5 ps at the registers (r21: 354.5 ps) and 323.0 ps at the
SRAMs (r21: 349.8 ps), 3.5 ps under the limit.

3 What is still short
=====================

- Hold at FF is +3.7 ps (r21: +10.0 ps), under the +8.0 ps margin of
  run r12 that the flow is to keep. The worst path runs from
  ``lane[0].u_lane.pin_addr[1][1]`` through a hold buffer to the address
  pin of ``lane[0].u_lane.u_bank1.u_macro``, whose 50 ps library hold
  binds: the SRAM's own clock gate (``u_icg_clone101``) clocks it at
  209.2 ps against 173.7 ps at the launching register. The global-route
  hold repair aimed 20 ps over the limit on estimated wires; the extracted
  layout lost 16 ps of that. The swap ECO changes no hold path. Not
  mended in this run.
- The ECO stage needed 576 swaps (r21: 51) for 188 endpoints under its
  15 ps margin, from -9.8 ps before it; the SLVT share is still 7.0%.
- The whole command is 6 min over 4 hours.

The layout picture is runs/mme_r24_route.png (a0_eco, after the ECO).

4 Further DRC windows
=====================

``signoff run signoff/mme.toml --only drc --seed 1 -j 8 --out
build/signoff/drc_a0_s1`` on r24's database (9 min 8 s of checking)
ended ``PASS drc 3 of 3 items passed``: 0 violations, 67,656 stock
markers. Counted from the clipped window layouts as in run r23, sign-off's
draw and seed 1 cover 194 distinct windows of A0's 578; the count could
not place three of the 232 window files on a window of their own, so the
true number lies between 194 and 197. The other windows have not been
checked on this database.
