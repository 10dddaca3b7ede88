.. ==========================================================================
.. r28_make_signoff.rst : run r28, make signoff of both steppings
.. ==========================================================================

==============================================================
Run r28: make signoff of both steppings at commit 4b7dd05
==============================================================

Run r28 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of
commit 4b7dd05, run whole as one command on a clean clone beside the
locked limits with an empty build folder. It is the first release run of
both steppings: A0 to GDS with its ECO stage, then A0's sign-off steps
beside B0's flow (refitted from this run's A0), then B0's steps. It is
also A0's first routed run of four changes that run r27 tried on B0 only:

- the global route's room on M2 and M3 (commit 6d98f2b);
- tree buffers taken out through the resizer (commit 321585f);
- the flow's own drop analysis left out of the final report (commit
  b135eee);
- a BUFx24 beside the core_clk pin after the tree (commit 88334d5).

The CI run of the same commit (``make ci`` on a clean clone, empty HOME:
8 passed, 0 failed, 829 s) ran beside the first 14 minutes of global
placement. ``make views STEPPING=a0`` on this run's A0 and trial t7
(section 4) ran beside B0's flow.

1 Stages
========

================================= ============ ============ ===========
stage                             wall time    r24 / r27    peak memory
================================= ============ ============ ===========
A0 synthesis                      6.2 min      6.4 min
A0 floorplan, taps, grid          2.9 min      2.9 min
A0 global placement               47.9 min     44.0 min
A0 resize, detailed placement     15.6 min     12.1 min
A0 clock tree                     24.0 min     17.6 min
A0 global route                   15.8 min     16.8 min
A0 detailed route (15 threads)    1 h 12.3 min 1 h 24.9 min 39.3 GB
A0 fill, final report, GDS        8.0 min      9.9 min
A0 timing ECO, report, GDS        10.0 min     11.8 min
A0 up to the end of its ECO       3 h 22.6 min 3 h 26 min
A0 sign-off steps (beside B0)     36.5 min     38.7 min
B0 refit, checks                  0.8 min      1.0 min
B0 clock tree                     17.5 min     13.9 min
B0 global route                   13.5 min     11.4 min
B0 detailed route (15 threads)    1 h 16.5 min 1 h 05.8 min 39.4 GB
B0 fill, final report, ECO, GDS   16.8 min     16.6 min
``make b0`` whole (beside A0)     2 h 05.1 min 1 h 48.8 min
B0 sign-off steps                 26.8 min     29.2 min
whole command                     5 h 54.5 min              40.4 GB
================================= ============ ============ ===========

The stage times are read from the log files' dates and the route's peak
from its own log (39,276 MB). A0's detailed route, 1 h 07.5 min in the
router itself:

========= ============ ============ ============
pass      violations   time         r24
========= ============ ============ ============
0         46,129       18.3 min     53,462, 21.2 min
1         6,263        23.7 min     8,267, 25.0 min
2         4,807        15.8 min     6,796, 17.9 min
3         138          7.5 min      297, 9.8 min
4         12           1.4 min      13, 2.0 min
5 to 7    3, 3, 0      0.7 min
whole     0            1 h 07.5 min 1 h 18.5 min
========= ============ ============ ============

With the room of commit 6d98f2b the first pass left 14% fewer violations
and the route took 11 min less than r24's.

2 Stepping A0
=============

The ECO stage::

  eco: before  slow  worst setup    -14.2 ps, worst hold     33.2 ps
  eco: before  fast  worst setup    137.4 ps, worst hold     11.1 ps
  eco: before  setup violations 51, hold violations 0
  eco: swap pass 1: 187 endpoints below 15.0 ps, 547 cells swapped, worst setup 9.6 ps
  eco: swap pass 2: 1 endpoints below 15.0 ps, 7 cells swapped, worst setup 17.6 ps
  eco: after   slow  worst setup     17.6 ps, worst hold     32.5 ps
  eco: after   fast  worst setup    150.2 ps, worst hold     11.1 ps

A0's sign-off run ended::

  SIGNOFF PASS mme: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with ``record`` not applicable because ``--record`` wrote the 19 mme
rows now in runs/signoff.csv. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r28 (r24)
====================================== =============================================
setup, func, SS / TT / FF              +17.6 / +124.2 / +162.4 ps, TNS 0 (+18.6 / +127.0 / +166.5)
hold, func, FF / TT / SS               +4.8 / +14.7 / +21.7 ps (+3.7 / +16.5 / +24.2)
setup, shift, SS                       +753.4 ps (+736.2)
clock-pin slew at TT                   33.5 ps (36.9)
core_clk port skew at SS               24.2 ps (at most 55.6)
power at TT, bench workload            70.91 mW, clock 14.91 mW (70.89)
static IR drop                         1.29% VDD, 1.62% VSS of 3% per rail (1.29%, 1.62%)
DRC                                    0 on 116 of 578 windows, 67,033 stock markers
router violations, LVS, equivalence    0, pass, pass; 24 of 24 gate-level runs
die, utilization (own check)           56,360.8 um2, 51.2% (51.2%)
SLVT share (own check)                 7.0%, 10,738 of 153,321 cells (7.0%)
wire, vias                             935,408 um, 1,575,365
====================================== =============================================

The worst hold path at FF is now an input, ``shaft_torque[8]`` to
``u_shaft.torque_in[8]``, at +4.8 ps; r24's register to lane SRAM path
is no longer the worst.

The scan shift passed through all 26 chains and the four-state reset
check passed. scripts/final_checks.tcl failed one item:

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 262.4/310.1/339.3 ps  169.4/199.9/219.2 ps  333 ps
core_clk skew                   76.9 ps               49.8 ps               111 ps
SRAMs min/mean/max              292.5/306.7/331.0 ps  187.1/197.9/218.3 ps  333 ps
SRAM offset from the mean       20.9 ps               18.4 ps               55.5 ps
ctrl_clk insertion, skew        70.6-74.7 ps, 4.0 ps  41.3-45.0 ps, 3.7 ps  333, 111 ps
=============================== ===================== ===================== =========

**The core_clk insertion at SS fails: 339.3 ps against 333 ps** (r24:
329.5 ps), 176 registers over the limit. So the A0 steps ended "3 passed,
1 failed" and ``make signoff`` cannot end in a pass.

3 Why the pin buffer made A0 later
==================================

A diagnosis session (a copy of final_checks.tcl that walks the clock
path back from the latest registers) on r28's and r24's a0_eco
databases, with their SPEF, gives the arrival at the output of each
buffer on the path to the latest register, ``lane[0].u_lane`` under its
gate clone 6:

====================================== ========= =========
output of                              r24       r28
====================================== ========= =========
clkbuf_pin_core_clk (BUFx24, new)                28.1 ps
wire17106 (BUFx12f)                    47.1 ps   54.9 ps
clkbuf_0_core_clk (BUFx12)             83.8 ps   91.3 ps
four BUFx8 levels of the macro tree    206.4 ps  213.8 ps
clkbuf_leaf_95_core_clk                253.7 ps  262.7 ps
lane 0 gate clone 6 (ICGx5)            290.9 ps  299.6 ps
gated leaf buffer (BUFx8)              328.0 ps  338.1 ps
====================================== ========= =========

``wire17106`` is a buffer that the flow's clock-net repair puts on the
core_clk net right after the tree is built, 50 um from the pin, before
post_cts.tcl runs (it is absent in 3_place.odb and present in
4_1_cts.odb). In A0 the long wire to the roots was therefore already
split, and the pin buffer became a second stage in front of it: 7.5 ps
more by the tree root, and the rest of the tree follows. B0's tree
stage puts no such buffer on the net (r27, and this run's B0, where the
pin buffer drives the two tree roots directly), which is why trial t6 of
run r27 gained 17.8 ps there.

4 Two tree trials on r28's A0 placement
=======================================

Two trials ran A0's tree stage again on r28's placement (``3_place.odb``,
3 threads, lowest priority, beside B0's route, 19 min each), and
final_checks read the tree databases (placement estimate, clock wires on
M5):

- t7: every ``wire*`` buffer alone on the core_clk net between the pin
  and the tree taken out (through the resizer) before the pin buffer, so
  that the pin buffer drives the whole trunk;
- t8: no pin buffer where such a buffer is on the net, which gives r24's
  trunk.

=============================== ==================== ==================== ====================
at the tree stage (estimate)    r28 (both buffers)   t7 (pin buffer only) t8 (repair's only)
=============================== ==================== ==================== ====================
core_clk registers SS           278.0/327.3/358.1 ps 278.4/327.8/358.4 ps 278.8/328.1/358.9 ps
core_clk SRAMs SS (max)         343.7 ps             344.3 ps             344.5 ps
skew SS, SRAM offset SS         80.0 ps, 16.4 ps     80.0 ps, 16.5 ps     80.0 ps, 16.4 ps
core_clk registers FF (max)     234.9 ps             240.2 ps             228.4 ps
setup SS, hold (tree stage)     +1.1 ps, +18.2 ps    +1.7 ps, +19.7 ps    +2.1 ps, +18.2 ps
=============================== ==================== ==================== ====================

At the estimate the three trunks lie within 0.8 ps at SS, so the
estimate does not show what the routed layouts show (7.5 ps at the tree
root between r24 and r28). Of the three, only r24's trunk (t8) has a
routed result that meets 333 ps (r24: 329.5 ps), and it is 6.5 ps
earlier at FF than r28's. The commit that adds this record makes t8's rule the flow's for
both steppings: post_cts.tcl places the pin buffer only where the pin
still drives the trunk itself. B0's tree stage puts no repair buffer on
the net, so B0 keeps its pin buffer. A0 with this rule has not been
routed; r24's 329.5 ps, 3.5 ps under the limit, is the only routed figure
for its trunk, and the margin is small.

5 Stepping B0
=============

B0 was refitted from this run's A0 (``a0_eco/6_final.odb``) and routed
beside A0's sign-off steps, ``make views`` of A0 and trials t7 and t8,
which made its route 11 min longer than r27's (passes: 45,157, 6,630,
5,192, 118, 2, 2, 0). Its tree stage placed the pin buffer (no repair
buffer on its trunk). The ECO stage read::

  eco: before  slow  worst setup     12.8 ps, worst hold     22.1 ps
  eco: before  fast  worst setup    174.8 ps, worst hold      4.0 ps
  eco: swap pass 1: 1 endpoints below 15.0 ps, 9 cells swapped, worst setup 22.8 ps
  eco: after   slow  worst setup     22.8 ps, worst hold     22.1 ps

B0's sign-off run ended::

  SIGNOFF PASS mme_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the 19 mme_b0 rows of runs/signoff.csv written by ``--record``. Setup
+22.8 / +129.1 / +169.6 ps at SS / TT / FF, TNS 0; hold +25.8 / +19.3 /
+4.0 ps at SS / TT / FF (FF: lane 0 register to bank 0 SRAM addr_in[5]);
shift setup +746.8 ps; clock-pin slew 31.9 ps at TT; power 71.00 mW at
TT (clock 14.99 mW), an estimate; static IR drop 1.36% VDD and 1.62%
VSS, an estimate; 0 router violations, 0 DRC on sign-off's 109 of 544
windows (64,097 stock markers); LVS and frozen (logic, pins with the east
ports excepted, pin order against this run's A0) pass; die 53,535.9 um2,
153,506 cells, 934,927 um of wire.

The own checks: the scan shift passed through all 26 chains, and the pin
comparison against this run's A0 passed 14 of 14 (514 ports; 207 west, 55
north and 65 south pins at A0's coordinates and layers, 187 east pins
shifted by -16.740 um in the same order and spacing). final_checks
failed one item:

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 258.2/307.0/340.4 ps  169.2/201.3/223.9 ps  333 ps
core_clk skew                   82.2 ps               54.7 ps               111 ps
SRAMs min/mean/max              288.0/306.6/325.2 ps  188.0/201.6/216.0 ps  333 ps
SRAM offset from the mean       19.0 ps               14.7 ps               55.5 ps
ctrl_clk insertion, skew        77.4-81.3 ps, 3.9 ps  47.3-49.6 ps, 2.3 ps  333, 111 ps
=============================== ===================== ===================== =========

Utilization (53.9%, target 54 +- 1%) and the SLVT share (7.0%, 10,796 of
153,506 cells) pass.

**B0's core_clk insertion at SS fails too: 340.4 ps** (r27: 336.4 ps),
65 registers over 333 ps, the latest again under
``u_lu.register_file[0].u_context.wide_gate[4]``. The diagnosis session
on B0's routed database gives the path to the latest register:

====================================== =========
output of                              r28 B0
====================================== =========
clkbuf_pin_core_clk (BUFx24)           28.3 ps
clkbuf_0_core_clk (BUFx12)             87.6 ps (r27: 91.0 ps)
four BUFx8 levels                      217.6 ps
clkbuf_leaf_26_core_clk                263.6 ps
wide_gate[4] clock gate (ICGx4)        300.8 ps
gated leaf buffer (BUFx12)             339.4 ps
====================================== =========

Routed, the pin buffer brought B0's tree root only 3.4 ps earlier than
r27's, against the 15 to 17.8 ps of trial t6's estimates: the port's
driver into the BUFx24's input and the buffer's own delay take 28.3 ps of
what the wire took before. The placements differ (r27 was refitted from
r24's A0, r28 from this run's), so the comparison below the root is not
one of the pin buffer alone.

6 What it decided
=================

The release run ran whole as one command in 5 h 54.5 min at 15 cores,
exit status 2: "SIGNOFF PASS mme: 28 passed" and "SIGNOFF PASS mme_b0: 29 passed", with A0's steps and B0's steps failing on the insertion. Both steppings miss the core_clk insertion at SS, A0 by 6.3
ps and B0 by 7.4 ps, so release 1.0 cannot be declared from it. The pin
buffer was the change made for the insertion, and routed it gave B0 3.4
ps and cost A0 7.5 ps at the tree root, far from what the placement
estimates showed; those estimates cannot judge a trunk change. A0 goes
back to r24's trunk (the rule of section 4), which is the only trunk with
a routed pass (329.5 ps). B0 keeps its pin buffer, which has not made it
later. A change that moves the latest gated branches themselves (their
gates' clock pins sit four buffer levels and a leaf below the root) is
still needed for B0, and for an A0 margin of more than a few picoseconds.
