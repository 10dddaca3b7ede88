.. ==========================================================================
.. r27_b0_rebuild.rst : run r27, stepping B0 rebuilt from run r24's A0
.. ==========================================================================

==================================================================
Run r27: stepping B0 rebuilt from run r24's signed-off A0 database
==================================================================

Run r27 builds stepping B0 again, as the ECO of run r24's final A0
database (``a0_eco/6_final.odb`` of commit d4671e3, signed off), with the
flow of the commits that add this record: the tree of commit 996267c, the
grid vias of commit d4671e3 and the global-route room of commit 6d98f2b,
none of which B0 had before (its last build, run r19, started from run
r12's A0 with the tree of commit cc2c928). It ran in a clone beside the
locked limits with a build folder that held only r24's A0 results
(``a0`` and ``a0_eco``, copied), as::

  make b0 FLOW_CORES=15
  make b0-steps SIGNOFF_FLAGS=--record FLOW_CORES=15

``make b0-steps`` is the last leg of ``make signoff``: B0's sign-off run
in the background and B0's own checks (scan shift, final checks, pin
comparison) beside it.

1 A stop in the tree stage, its cause and the change
=====================================================

The first attempt (clone of commit f4c9fe8) stopped in B0's tree stage
after 8 min 20 s, in the design repair that post_cts.tcl runs for the
scan enable::

  post_cts: 46 latency padding buffers removed
  post_cts: 220 clock gates drive their leaves directly
  ...
  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |    139754
  Signal 11 received
   2# sta::dbNetwork::net(sta::Term const*) const
   3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   4# rsz::RepairDesign::repairDriver(...)

Four runs in a work folder of their own on the same refitted placement
(8 threads) found the cause:

- The stage ran again with the database and constraints written just
  before that repair. It stopped in the same place, so the stop repeats.
- Those written files, loaded in a new session, repaired with no stop and
  counted 139,544 drivers, 210 fewer than the stopped session.
- The database written right after the tree builder, loaded in a new
  session with post_cts.tcl sourced on it, went through the whole hook
  with no stop (setup +3.0 ps, hold +16.8 ps at the placement estimate).
- So the stopped session held a list of drivers that the database no
  longer had. post_cts.tcl took the builder's latency padding and the
  root buffers of the gated nets out by destroying them in the database;
  the resizer keeps its own list of drivers from the builder's clock-net
  repair, and nothing told it. Rebuilding the timing graph
  (``sta::network_changed_non_sdc``) after the edits did not mend it:
  the repair then stopped with ORD-2018 ("Pin is not ITerm or BTerm or
  modITerm") instead of signal 11.
- With the two kinds of buffer taken out through the resizer
  (``rsz::remove_buffers_cmd``, the command behind ``remove_buffers``,
  with the instances looked up by their exact names), the repair counted
  139,544 drivers, as the new session did, and the stage went on; its
  hold repair inserted buffers at the rate of the earlier runs (13,800 in
  the first pass, r24's A0 14,357, r19's B0 13,879).

Commit 321585f makes that change in flow/post_cts.tcl for both
steppings; the hook stops if a named buffer stays. A0's run r24 made the
same edits and did not stop; whether its resizer list was stale too was
not checked.

Commit b135eee leaves the flow's own drop analysis out of the final
report (its figure, 6.88% on VDD at the slow corner for r24, is not the
one that the limit is judged on; sign-off's gave 1.29%). The same final
report on r24's A0 database took 7.2 min without it and 9.8 min with it
(two runs of ``do-6_report`` at 2 threads, work folder of their own).
It reached this run's clone before its fill stage, so B0's two final
reports ran without it.

2 Stages
========

================================= ============ ===========
stage                             wall time    peak memory
================================= ============ ===========
refit (eco/b0_refit.tcl), checks  1.0 min
clock tree                        13.9 min     3.6 GB
global route                      11.4 min     5.0 GB
detailed route (15 threads)       1 h 05.8 min 39.4 GB
fill cells, fill                  0.5 min
final report, GDS                 6.5 min
timing ECO (b0_eco), report, GDS  9.6 min
``make b0`` whole                 1 h 48.8 min 40.4 GB
sign-off run, beside own checks   29.2 min     17.3 GB
``make b0-steps`` whole           29.2 min
================================= ============ ===========

The peaks are the logs' own and ``/usr/bin/time``'s maximum resident set.
During the sign-off run two DRC-only runs of A0 (section 5) and two
diagnosis sessions (section 4) ran beside it. The route's passes:

========= ============ ============
pass      violations   time
========= ============ ============
0         45,964       16.0 min
1         6,641        21.0 min
2         5,031        15.3 min
3         128          8.2 min
4         5            1.2 min
5         0            0.1 min
========= ============ ============

Against r24's A0 route (53,462 violations after pass 0, 1 h 24.9 min
in 9 passes) and r19's B0 route (55,849, 2 h 13 min at 10 threads in 8
passes), B0 with the global-route room of commit 6d98f2b routed in 1 h
06 min. The die is 5% narrower, so the gain is not the room's alone.
Global route: overflow 0, 1,193,273 um, setup +1.2 ps at the global-route
estimate after its repair. The clock tree stage ended at setup +21.4 ps
and hold +19.7 ps (placement estimate).

The ECO stage read::

  eco: before  slow  worst setup      2.9 ps, worst hold     17.5 ps
  eco: before  fast  worst setup    158.0 ps, worst hold      2.0 ps
  eco: swap pass 1: 10 endpoints below 15.0 ps, 36 cells swapped, worst setup 22.1 ps
  eco: after   slow  worst setup     22.1 ps, worst hold     17.5 ps

The layout picture is runs/mme_r27_b0_route.png (b0_eco, after the ECO).

3 Sign-off and own checks
=========================

``make b0-steps`` ended::

  SIGNOFF PASS mme_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  B0 sign-off: pass, B0 own checks: fail

It is B0's first SIGNOFF PASS (record is N/A because ``--record`` wrote
the 19 mme_b0 rows of runs/signoff.csv). Sign-off's figures:

================================ ============================================
figure                           B0, run r27 (sign-off, extracted)
================================ ============================================
die                              317.25 x 168.75 um, 53,535.9 um2 (at most
                                 53,542 and 56,361)
setup func SS / TT / FF          +20.6 / +112.0 / +153.7 ps, TNS 0
hold func SS / TT / FF           +19.5 / +13.8 / +5.6 ps (FF: lane 0 register
                                 to bank 0 SRAM addr_in[7])
shift setup SS                   +751.6 ps
clock-pin slew at TT             33.2 ps (at most 60)
core_clk port skew at SS         27.8 ps (at most 55.6)
power at TT                      71.00 mW on the bench workload (clock
                                 14.99 mW), estimate
static IR drop                   1.35% VDD, 1.62% VSS (at most 3%), estimate
utilization (sign-off)           53.9% (53 to 55)
cells                            153,572 placed, 127,896 logic cells
wire length, vias                935,075 um, 1,583,500
DRC                              0 violations on sign-off's 109 windows
frozen                           logic, pins (187 east ports excepted) and
                                 pin order against r24's A0: 0 changes
================================ ============================================

LVS, equivalence, gate-level runs (24 of 24), routing, grid, parasitics,
corners, electrical (slew, capacitance, port buffers), clocks (16 of 16),
goals and the sdc, constrained and exceptions groups pass.

The own checks:

- Scan shift on ``b0_eco/6_final.odb``: 26 of 26 chains pass (A0's
  order).
- Pin comparison against r24's A0: 14 of 14 pass; 514 ports in each, 207
  west, 55 north and 65 south pins at their A0 coordinates and layers,
  187 east pins at A0's place shifted by -16.740 um in the same order and
  spacing.
- final_checks: utilization 53.9% (54 +- 1.0%) and SLVT 7.1% (at most
  35%) pass; core_clk skew 79.7 ps at SS and 54.1 ps at FF (at most 111),
  SRAM insertion at SS 286.9/306.7/327.0 ps and SRAM offsets 21.8 / 18.0
  ps (at most 55.5) pass; core_clk at FF 160.9/192.7/215.0 ps and ctrl_clk
  77.3 to 81.2 ps at SS pass. **core_clk insertion at SS fails**:
  256.7/305.3/336.4 ps (min/mean/max) over 19,814 registers against 333
  ps. So ``make b0-steps`` ended "B0 own checks: fail".

4 The insertion miss
====================

A diagnosis session on the b0_eco database with its SPEF (the same
arrivals as final_checks) counted 44 registers over 333 ps, 96 over 330
and 321 over 325. All 44 hang under one clock gate,
``u_lu.register_file[0].u_context.wide_gate[4].u_gate.u_icg`` (ICGx4,
SLVT, 8 leaves); the latest register outside it is at 332.7 ps (plain
register tree). The capture clock path of the latest register at SS:

====================================== ========= ======== ==========
point                                  delay     slew     arrival
====================================== ========= ======== ==========
core_clk port (BUFx4 driving cell)     51.2      83.8     51.2
clkbuf_0_core_clk (BUFx12)             39.9      24.7     91.0
four BUFx8 levels of the macro tree    30 to 37           228.9
clkbuf_leaf_26_core_clk (BUFx12)       34.6      20.8     277.0
clock gate (ICGx4)                     37.8      59.0     316.7
gated leaf buffer (BUFx12)             33.5      19.1     358.6
====================================== ========= ======== ==========

(That table is the report of a min path, whose arrivals run 20 ps above
the midway arrivals that the own check uses; the shares are what it
shows.) The core_clk pin lies on the north edge at x = 99.7 um; its net
runs about 150 um to the roots of both trees near the die's centre and
loads the port's driving cell with 17.5 to 18.0 fF, so the first tree
buffer sees 112 to 118 ps of slew and every core_clk sink spends about
90 ps before the first buffer's output. A0's r24 met the limit by 3.5
ps with the same structure.

5 A change for the next run: a buffer at the core_clk pin
=========================================================

Trial t6 ran B0's tree stage again on r27's refitted placement (4
threads, work folder of its own) with a BUFx24 (SLVT) placed beside the
core_clk pin after the tree is built (``insert_buffer -net core_clk``,
before the port registers are balanced), so that the port's driver sees
about a micron of wire and the buffer drives the trunk. final_checks on
the two tree databases (placement estimate, clock wires on M5):

=============================== ======================= =======================
at the tree stage (estimate)    r27                     t6 (pin buffer)
=============================== ======================= =======================
core_clk registers SS           297.7/345.0/370.7 ps    279.9/327.2/352.9 ps
core_clk SRAMs SS               332.5/345.7/360.3 ps    314.7/327.9/342.6 ps
skew SS, SRAM offset SS         73.0 ps, 15.4 ps        73.0 ps, 15.4 ps
core_clk registers FF (max)     238.6 ps                239.7 ps
setup SS, hold (tree stage)     +21.4 ps, +19.7 ps      +22.0 ps, +19.7 ps
=============================== ======================= =======================

Every core_clk sink came 17.8 ps earlier at SS and 1.0 ps later at FF;
skew, offsets and slack stayed. The trial then went through B0's global
route (6 threads, beside the CI run of this record's commit), and
final_checks read both global-route databases (global-route estimate):

=============================== ======================= =======================
at global route (estimate)      r27                     t6 (pin buffer)
=============================== ======================= =======================
core_clk registers SS           307.6/355.6/386.8 ps    292.7/340.5/371.9 ps
core_clk SRAMs SS               341.6/357.2/372.0 ps    326.7/340.6/355.9 ps
skew SS, SRAM offset SS         79.2 ps, 16.3 ps        79.2 ps, 15.4 ps
setup SS after repair           +1.0 ps                 +0.4 ps
=============================== ======================= =======================

At global route the gain is 15 ps at the registers and SRAMs. The
global-route estimate ran 50 ps above the routed figure here (r27: 386.8
against 336.4 ps), so the same shift on r27's routed layout would give
about 321.5 ps; that is an expectation, not a measurement. Commit 88334d5 adds the buffer in
flow/post_cts.tcl for both steppings; the B0 refit takes it out with the
rest of the tree, and B0's tree stage puts it back. A second trial (t5,
gates of 8 and 9 leaves at ICGx5 instead of ICGx4) moved that gate's
registers 3.3 ps at the estimate and was not adopted.

6 Views, pin tables and DRC windows
===================================

- ``make views STEPPING=b0`` on r27's b0_eco database: exit status 0,
  GDS, LEF abstract, Liberty for SS, TT and FF (a session each), netlist,
  SPEF and the SDC of each mode, in build/views/b0. Their model figures
  are in the integration notes, 5.1.
- ``make pin-tables`` wrote doc/pins_b0.csv from r27's database: the same
  514 rows as from r19's; only the header's source changed.
- DRC-only runs of B0 (``signoff run signoff/mme_b0.toml --only drc
  --seed N -j 3``, seeds 1 to 3, 15 to 16 min each, three at once): 0
  violations in each. With sign-off's draw, 284 distinct windows of B0's
  544 have been checked on r27's layout (counted from the clipped window
  layouts, as in run r23); the other 260 have not.
- DRC-only runs of A0 on r24's database (``signoff run signoff/mme.toml
  --only drc --seed N -j 2``, seeds 2 and 3, 26 min each, beside this
  run's sign-off): 0 violations in each. With sign-off's draw and seed 1,
  290 distinct windows of A0's 578 have been checked on r24's layout
  (295 if every window file is a window of its own); the others have not.

7 What it decided
=================

B0 from the signed-off A0 passes sign-off: the clock-pin slew of r19 is
gone with A0's tree (33.2 ps at TT), and setup, hold, IR drop, DRC, LVS,
frozen logic and pins pass. Of the own checks only the core_clk insertion
at SS misses, by 3.4 ps, under one clock gate, and the pin-to-centre wire
is the largest share that the tree does not balance; the pin buffer of
commit 88334d5 is the change for it, not yet routed. B0's flow took 1 h
49 min and its steps 29 min. A0's stages in r24 up to the end of its ECO
took 3 h 26 min (with a probe beside its placement), and A0's sign-off
steps run beside B0's flow, so a release run of both steppings is
expected near 3 h 26 min + 2 h 18 min = 5 h 44 min at 15 cores, or less
with the shorter final report of commit b135eee and the global-route room
on A0's route, against the 6.5 h allowed. That is an estimate from this
run and r24, not a measurement.
