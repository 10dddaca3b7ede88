.. ==========================================================================
.. r30_make_signoff.rst : run r30, make signoff of both steppings
.. ==========================================================================

==============================================================
Run r30: make signoff of both steppings at commit 2d977d7
==============================================================

Run r30 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of
commit 2d977d7, run whole as one command on a clean clone beside the
locked limits with an empty build folder: A0 to GDS with its ECO stage,
then A0's sign-off steps beside B0's flow (refitted from this run's A0),
then B0's steps. It is the first release run of the tree of commit
9e9d026 (BUFx16f tree levels, the core_clk trunk on M6 and M7), which run
r29 had routed only from r28's databases.

Nothing else ran on the machine until A0's sign-off steps had ended.
``make views`` of A0 then ran beside B0's detailed route, and
B0's steps ran beside ``make views`` of B0 and DRC-only runs of further
windows (``signoff run ... --only drc --seed N`` at low priority), which
went on after the run (section 4).

1 Stages
========

The stage times are read from the log files' dates, and the route's peak
memory from its own log.

================================= ============ ============ ===========
stage                             wall time    r28          peak memory
================================= ============ ============ ===========
A0 synthesis                      5.7 min      6.2 min
A0 floorplan, taps, grid          2.3 min      2.9 min
A0 global placement               33.7 min     47.9 min
A0 resize, detailed placement     10.0 min     15.6 min
A0 clock tree                     14.6 min     24.0 min
A0 global route                   13.1 min     15.8 min
A0 detailed route (15 threads)    1 h 01.8 min 1 h 12.3 min 39.2 GB
A0 fill, final report, GDS        6.6 min      8.0 min
A0 timing ECO, report, GDS        8.8 min      10.0 min
A0 up to the end of its ECO       2 h 36.6 min 3 h 22.6 min
A0 sign-off steps (beside B0)     29.4 min     36.5 min
B0 refit, checks                  0.7 min      0.8 min
B0 clock tree                     16.0 min     17.5 min
B0 global route                   13.5 min     13.5 min
B0 detailed route (15 threads)    1 h 13.5 min 1 h 16.5 min 39.2 GB
B0 fill, final report, ECO, GDS   15.2 min     16.8 min
``make b0`` whole (beside A0)     1 h 59.0 min 2 h 05.1 min
B0 sign-off steps                 21.3 min     26.8 min
whole command                     4 h 56.9 min 5 h 54.5 min 40.2 GB
================================= ============ ============ ===========

In r28 other runs went beside the release run from global placement on,
so the stage times of the two runs are not a fair comparison. A0's
detailed route, 57.8 min in the router itself:

========= ============ ============ ============
pass      violations   time         r28
========= ============ ============ ============
0         45,738       15.4 min     46,129, 18.3 min
1         6,660        19.3 min     6,263, 23.7 min
2         4,991        14.0 min     4,807, 15.8 min
3         156          7.4 min      138, 7.5 min
4         5            1.1 min      12, 1.4 min
5 to 7    3, 3, 0      0.5 min      3, 3, 0
whole     0            57.8 min     1 h 07.5 min
========= ============ ============ ============

2 Stepping A0
=============

A0's placement (``3_place.odb``, the same file as r28's), tree database
(``4_cts.odb``) and final database (``a0_eco/6_final.odb``) have the same
MD5 sums as those of run r29's A0, which ran the same commit's flow from
r28's placement at the same thread count. So A0's figures below repeat
r29's. The ECO stage::

  eco: before  slow  worst setup    -16.8 ps, worst hold     33.2 ps
  eco: before  fast  worst setup    138.6 ps, worst hold      1.3 ps
  eco: swap pass 1: 23 endpoints below 15.0 ps, 91 cells swapped, worst setup 16.8 ps
  eco: after   slow  worst setup     16.8 ps, worst hold     33.2 ps
  eco: after   fast  worst setup    150.1 ps, worst hold      1.3 ps

A0's sign-off run ended::

  SIGNOFF PASS mme: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with ``record`` not applicable because ``--record`` wrote the 19 mme rows
now in runs/signoff.csv. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r30 (r28)
====================================== =============================================
setup, func, SS / TT / FF              +16.8 / +116.4 / +153.4 ps, TNS 0 (+17.6 / +124.2 / +162.4)
hold, func, FF / TT / SS               +1.3 / +17.9 / +26.9 ps (+4.8 / +14.7 / +21.7)
setup, shift, SS                       +750.3 ps (+753.4)
clock-pin slew at TT                   34.8 ps (33.5), limit 60 ps
core_clk port skew                     28.7 ps (24.2)
power at TT, bench workload            69.65 mW, clock 13.66 mW (70.91 mW, clock 14.91)
static IR drop                         1.41% VDD, 1.60% VSS of 3% per rail (1.29%, 1.62%)
DRC                                    0 on 116 of 578 windows, 67,060 stock markers
router violations, LVS, equivalence    0, pass, pass; 24 of 24 gate-level runs
die, utilization (own check)           56,360.8 um2, 51.5% (51.2%)
SLVT share (own check)                 6.6%, 10,076 of 153,175 cells (7.0%)
wire, vias                             935,616 um, 1,576,111
====================================== =============================================

The worst setup path at SS is ``u_asm.read_slot[3]`` to
``u_asm.pair_sum[51]``. The worst hold path at FF is
``lane[0].u_lane.pin_addr[1][3]`` to lane 0 bank 1 SRAM ``addr_in[3]``,
at +1.3 ps: positive, and under the +8 ps margin that the project keeps.

The scan shift passed through all 26 chains (25 core_clk chains of 792 to
795 flops, one ctrl_clk chain of 134), the four-state reset check passed,
and scripts/final_checks.tcl passed every item ("final_checks: 0
failed"; the A0 steps ended "4 passed, 0 failed"):

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 225.5/268.2/315.6 ps  144.8/173.3/209.2 ps  333 ps
core_clk skew                   90.2 ps               64.4 ps               111 ps
SRAMs min/mean/max              247.7/262.1/275.5 ps  158.3/170.4/184.9 ps  333 ps
SRAM offset from the mean       20.5 ps               15.1 ps               55.5 ps
ctrl_clk insertion, skew        68.8-75.7 ps, 6.9 ps  39.5-41.2 ps, 1.7 ps  333, 111 ps
=============================== ===================== ===================== =========

r28's A0 had 339.3 ps at SS; the tree of commit 9e9d026 meets the limit
by 17.4 ps.

3 Stepping B0
=============

B0 was refitted from this run's A0 (``a0_eco/6_final.odb``). Its global
route ended with 0 overflow, and its detailed route took 8 passes to 0
violations (46,271, 6,690, 5,427, 189, 3, 1, 1, 0; r29's B0: 45,761
after pass 0), 1 h 09.5 min in the router, peak 39.2 GB. The ECO
stage::

  eco: before  slow  worst setup      7.8 ps, worst hold     31.9 ps
  eco: before  fast  worst setup    169.6 ps, worst hold      7.3 ps
  eco: swap pass 1: 2 endpoints below 15.0 ps, 24 cells swapped, worst setup 11.8 ps
  eco: swap pass 2: 1 endpoints below 15.0 ps, 8 cells swapped, worst setup 14.1 ps
  eco: swap pass 3: 1 endpoints below 15.0 ps, 9 cells swapped, worst setup 15.3 ps
  eco: after   slow  worst setup     15.3 ps, worst hold     31.9 ps
  eco: after   fast  worst setup    169.6 ps, worst hold      7.3 ps

B0's sign-off run ended::

  SIGNOFF PASS mme_b0: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

with the 19 mme_b0 rows of runs/signoff.csv written by ``--record``. The
frozen check (logic, pins with the 187 east ports excepted, pin order,
against this run's A0) passed. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r30 B0 (r29 B0)
====================================== =============================================
setup, func, SS / TT / FF              +11.3 / +113.4 / +162.3 ps, TNS 0 (+21.7 / +117.3 / +157.4)
hold, func, FF / TT / SS               +9.2 / +23.1 / +32.4 ps (+5.1 at FF)
setup, shift, SS                       +746.2 ps
clock-pin slew at TT                   34.0 ps (39.6), limit 60 ps
core_clk port skew                     29.5 ps, limit 55.6 ps
power at TT, bench workload            69.76 mW, clock 13.77 mW (69.69 mW, clock 13.67)
static IR drop                         1.48% VDD, 1.61% VSS of 3% per rail (1.39%, 1.61%)
DRC                                    0 on 109 of 544 windows, 64,285 stock markers
router violations, LVS                 0, pass
die                                    317.25 x 168.75 um, 53,535.9 um2
wire, vias, cells                      936,589 um, 1,586,043, 153,394
====================================== =============================================

The worst setup path at SS runs from the input ``sol_stamp_ready`` to
``u_solver_port.sol_stamp_valid`` (+11.3 ps); the ECO stage, which
reports 15.3 ps, did not show it as its worst. The worst hold path at FF
is ``lane[3].u_lane.pin_we[1]`` to lane 3 bank 1 SRAM ``we_in`` at
+9.2 ps, the first run of either stepping above the +8 ps margin.

The own checks: the scan shift passed through all 26 chains, the pin
comparison against this run's A0 passed 14 of 14 (207 west, 55 north and
65 south pins at A0's coordinates and layers, 187 east pins shifted by
-16.740 um in the same order and spacing), and final_checks passed every
item ("0 failed"; "B0 sign-off: pass, B0 own checks: pass"):

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 227.9/270.3/308.8 ps  153.1/182.8/206.5 ps  333 ps
core_clk skew                   80.9 ps               53.4 ps               111 ps
SRAMs min/mean/max              252.8/265.7/275.0 ps  169.0/181.0/192.3 ps  333 ps
SRAM offset from the mean       17.4 ps               13.8 ps               55.5 ps
ctrl_clk insertion, skew        73.6-77.4 ps, 3.8 ps  42.9-44.8 ps, 1.9 ps  333, 111 ps
utilization, SLVT share         54.2%, 6.6%                                 54 +- 1%, 35%
=============================== ===================== ===================== =========

The SLVT share is 10,163 of 153,394 cells. r28's B0 had 340.4 ps at SS;
the tree of commit 9e9d026 meets the limit by 24.2 ps.

4 Views, pin tables, DRC windows
================================

``make views STEPPING=a0`` (beside B0's route) and ``make views
STEPPING=b0`` (beside B0's steps) ended with exit status 0, about 10 min
each at two threads, and ``python3 scripts/view_figures.py`` read their
timing models (integration notes, sections 2.6 and 5.1). ``make
pin-tables`` on the two final databases wrote doc/pins_a0.csv and
doc/pins_b0.csv; their rows are identical to those of r24's and r27's
tables.

DRC-only runs drew further windows on this run's layouts. The distinct
windows were counted from the clipped window layouts that each run keeps
(the centre of each window's cell-layer shapes, on the 10 um grid):

========= ====== ========= ========== ============= ======================
stepping  seed   windows   violations stock markers distinct windows so far
========= ====== ========= ========== ============= ======================
A0        (run)  116       0          67,060        114
A0        1      116       0          67,954        194
A0        2      116       0          67,945        251
A0        3      116       0          67,687        292
B0        (run)  109       0          64,285        109
B0        1      109       0          65,042        188
B0        2      109       0          64,115        242
B0        3      109       0          64,311        283
========= ====== ========= ========== ============= ======================

Each seed run ended ``PASS drc 3 of 3 items passed`` (SIGNOFF PARTIAL,
since only drc ran). The first A0 seed-2 run was stopped during B0's
route to keep memory for the router, and run again after it. A0's seeds 1
and 2 and B0's seed 1 ran at two windows at a time (24 to 27 min each),
the others at three after the run (16 to 17 min). Where two window files
fall on one grid cell by this count (two of sign-off's A0 draw, one of
each A0 seed), the count is the lower one. So 292 of A0's 578 windows (51%) and 283 of B0's 544 (52%) have
been checked on this run's layouts, all with no violation; the others
have not.

5 What it decided
=================

Release 1.0 is declared on this run: one ``make signoff`` from a clean
checkout of commit 2d977d7 gave SIGNOFF PASS for mme and mme_b0, and
every own script of both steppings passed. The pending clock_insertion
row is removed.

What this run does not show, or shows as weak:

- Hold at FF in A0 is +1.3 ps (register to lane 0 bank 1 SRAM
  ``addr_in[3]``), positive and under the +8 ps margin that the project
  keeps; B0's is +9.2 ps. Not mended.
- B0's setup at SS is +11.3 ps on an input path, less than the ECO
  stage's own 15.3 ps.
- The A0 core_clk skew at SS is 90.2 ps against 111 ps; the latest
  registers sit under the lane and trig gate clones of 142 to 144
  registers.
- Part of each die's DRC windows has not been checked (section 4).
- The stage times of B0 after A0's sign-off steps include the side runs
  named at the top.
