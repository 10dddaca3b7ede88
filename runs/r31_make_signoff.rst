.. ==========================================================================
.. r31_make_signoff.rst : run r31, make signoff of commit 52cde5d
.. ==========================================================================

=====================================================
Run r31: make signoff of commit 52cde5d
=====================================================

Run r31 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of
commit 52cde5d, run as one command on a clean clone beside the locked
limits with an empty build folder. Commit 52cde5d changes the RTL (a swap
is deferred in the cycle in which a control bank access is granted, and
``sol_step`` and ``shaft_torque_valid`` are cleared at the edges of the
synchronized core reset), places the north and south pins from A0's core
width (core_clk at 171.228 um instead of 99.756 um), and takes the locked
limits with ``cells = 50000`` and the size miss in signoff/pending.

The command ran A0 whole, and then stopped in B0's refit::

  b0_refit: die 333.990 to 317.250 um wide, core edge 331.992 to 315.252 um, east pins move -16.740 um
  [ERROR FLW-9712] the start database holds 216 clock gates, A0's final database 220
  A0 steps: fail, B0 flow: fail, B0 steps: fail

after 3 h 10 min 45 s (peak 40.6 GB, no swap). B0 was then built from
this run's A0 database at commit 3c2bdbd, whose refit checks the gates
against the synthesized netlist (section 3). So r31 is not a release run
of both steppings.

1 Stages
========

Stage times are the flow's own elapsed times. The bench and sign-off group
runs of CI went beside global placement and the tree (section 5).

================================= ============ ============ ===========
stage                             wall time    r30          peak memory
================================= ============ ============ ===========
A0 synthesis                      5.7 min      5.7 min
A0 floorplan, taps, grid          2.6 min      2.3 min
A0 global placement               36.4 min     33.7 min
A0 resize, detailed placement     9.8 min      10.0 min
A0 clock tree                     14.8 min     14.6 min
A0 global route                   14.2 min     13.1 min
A0 detailed route (15 threads)    1 h 05.2 min 1 h 01.8 min 40.6 GB
A0 fill, final report, GDS        6.1 min      6.6 min
A0 timing ECO, report, GDS        8.5 min      8.8 min
A0 up to the end of its ECO       2 h 44 min   2 h 36.6 min
A0 sign-off steps                 27 min       29.4 min
================================= ============ ============ ===========

A0's detailed route, 1 h 01.4 min in the router:

========= ============ ============ ============
pass      violations   time         r30
========= ============ ============ ============
0         47,041       15.6 min     45,738
1         7,103        21.0 min     6,660
2         5,310        14.7 min     4,991
3         149          8.1 min      156
4         4            1.3 min      5
5 to 7    1, 1, 0      0.6 min      3, 3, 0
========= ============ ============ ============

Global routing ended with 0 overflow and +0.06 ps of setup slack at its
estimate. The tree stage put a BUFx24 beside the core_clk pin (the pin
still drove the trunk), and cloned 17 clock gates into 75 more (79 in r30).

2 Stepping A0
=============

The ECO stage::

  eco: before  slow  worst setup    -24.9 ps, worst hold     40.9 ps
  eco: before  fast  worst setup    111.9 ps, worst hold      6.6 ps
  eco: swap pass 1: 200 endpoints below 15.0 ps, 590 cells swapped, worst setup 12.1 ps
  eco: swap pass 2: 28 endpoints below 15.0 ps, 105 cells swapped, worst setup 14.7 ps
  eco: swap pass 3: 2 endpoints below 15.0 ps, 4 cells swapped, worst setup 15.3 ps
  eco: after   slow  worst setup     15.3 ps, worst hold     30.9 ps
  eco: after   fast  worst setup    124.6 ps, worst hold      6.6 ps

A0's sign-off run ended::

  FAIL  clocks       14 of 16 items passed, 1006 s
          fail slew/func/TT: 64.601 ps (at most 60), u_lu.obs_torque[29]$_DFFE_PP_/CLK; 1 of 19948 pins over
  SIGNOFF FAIL mme (not signed off): 26 passed; failed: clocks; open: size;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check is open as listed ("1.2842e+05 cells (at most 75000),
buffers and ties aside; 50000 planned"). The figures:

====================================== =============================================
figure (sign-off, extracted)           run r31 (r30)
====================================== =============================================
setup, func, SS / TT / FF              +24.0 / +124.4 / +158.6 ps, TNS 0 (+16.8 / +116.4 / +153.4)
hold, func, FF / TT / SS               +6.6 / +18.4 / +30.9 ps (+1.3 / +17.9 / +26.9)
setup, shift, SS                       +700.5 ps (+750.3)
clock-pin slew at TT                   64.6 ps, one pin over 60 ps (34.8)
core_clk port skew at SS               39.2 ps, limit 55.6 ps (28.7)
power at TT, bench workload            69.76 mW, clock 13.74 mW (69.65, 13.66)
static IR drop                         1.36% VDD, 1.62% VSS of 3% per rail (1.41%, 1.60%)
DRC                                    0 on 116 of 578 windows, 69,332 stock markers; 0 on 302 of 578 with seeds 1 to 3
router violations, LVS, equivalence    0, pass, pass; 24 of 24 gate-level runs
cells                                  141,672 synthesized (128,423 counted by the size check), 153,444 placed
utilization, SLVT share (own check)    51.5%, 6.7% (10,341 of 153,444 cells)
wire, vias                             954,555 um, 1,597,763
====================================== =============================================

The worst setup path at SS is ``u_asm.read_slot[2]`` to
``u_asm.pair_sum[51]``. The worst hold path at FF is
``lane[1].u_lane.pin_addr[1][1]`` to lane 1 bank 1 SRAM ``addr_in[1]`` at
+6.6 ps, under the +8 ps margin that the project keeps.

After the run, ``signoff run signoff/mme.toml --only drc --seed N`` with
N = 1, 2 and 3 on A0's final database passed each (0 violations). Counted
by the centres of their windows on the deck's grid of 34 x 17 windows,
sign-off's draw and the three seeds cover 302 of the 578 windows (116, 83,
60 and 43 new). The others have not been checked.

The clock-pin slew miss is one register. ``clknet_leaf_81_core_clk_regs``
is driven by a BUFx16f at (135, 78) um and has 21 sinks: 20 of them lie
within 10 um of it, and ``u_lu.obs_torque[29]`` lies at (97, 82) um, 38 um
away. The tree builder put it in that leaf (4_cts.odb; its place did not
change after placement, and the port register balancing did not move it).
It is the failure of run r17 (a leaf register 43 um from its driver, 67.5
ps at TT). Other registers sit farther from their leaf drivers (the port
registers of ``u_shaft.shaft_speed`` 51 to 60 um, moved there by the port
register balancing) and pass, so distance alone does not predict the miss.
Two tree-stage trials on this run's A0 placement (no routing) looked for
the cause:

- the tree stage without its post-tree hook (flow/post_cts.tcl): the
  register is again on ``clknet_leaf_81``, 37 um from its buffer, so the
  builder's sink clustering put it there, not the padding removal or the
  port register balancing;
- the same with ``-sink_clustering_max_diameter 25``: the register moves
  to a leaf 19 um away, but 106 registers stay more than 30 um from their
  leaf buffers (108 without it), most of them below clock gates, whose
  slew is known only after routing. Not adopted.

It was not mended: the ECO stage changes no wire in its default mode, and
its routed mode was not tried on this database.

The own checks passed: the scan shift through all 26 chains (25 core_clk
chains of 792 to 794 flops, one ctrl_clk chain of 134), the four-state
reset check, and final_checks ("0 failed"):

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 225.4/258.0/303.2 ps  150.4/171.5/204.0 ps  333 ps
core_clk skew                   77.9 ps               53.7 ps               111 ps
SRAMs min/mean/max              237.4/263.5/278.5 ps  169.2/180.0/190.4 ps  333 ps
SRAM offset from the mean       20.6 ps               18.9 ps               55.5 ps
ctrl_clk insertion, skew        76.1-80.4 ps, 4.3 ps  44.2-46.9 ps, 2.6 ps  333, 111 ps
=============================== ===================== ===================== =========

With the clock pin near the centre of the lanes, the latest register came
12.4 ps earlier than in r30 (315.6 ps) and the skew fell from 90.2 to
77.9 ps.

3 Stepping B0
=============

``make b0 FLOW_CORES=15`` of commit 3c2bdbd, on this run's A0 database in
the same build folder, started after the refit stop, beside A0's sign-off
steps. The refit passed its new gate check ("153444 standard cells and 216
clock gates of A0"), moved 7,600 cells (5.6%, largest 16.74 um) and left a
clean placement at 49.7%, and the floorplan check, with ``pin_spans``,
passed on it. The tree stage put the BUFx24 beside the core_clk pin and
ended at -67.6 ps of setup slack at its estimate (A0: +1.6 ps). Global
routing ended with 0 overflow, and its repair began at -821.3 ps in lane
3 (``lane[3].u_lane.m1_carry[48]``) and ended at +0.9 ps after 469 s; its
incremental route then turned off the non-default rule of
``lane[3].u_lane.lane_clk_clone5`` to reduce congestion. B0's global
route stage had run for 82 min (r30: 13.5 min), 48 of them in that
incremental route, when these documents were committed. Its detailed
route, ECO stage and sign-off could not end in time, so r31 has no B0
result. The lane 3 miss at the
start of the repair has not been traced.

The refit's new gate check was seen to fail once on a bad input: with a
copy of A0's synthesized netlist that holds one clock gate more, the refit
of r31's A0 database stopped at once::

  [ERROR FLW-9712] the start database holds 133 clock gates that are not clones, the synthesized netlist 134

4 Pins
======

The north pins lie at x = 14.412 to 306.540 um and the south pins at
12.972 to 86.700 um (r30: 10.284 to 206.268 and 9.468 to 58.620), and
core_clk at 171.228 um, between chains 13 and 14. The floorplan check's
new item passed on this run's floorplan::

  PASS  pin_spans              120 north and south pins checked against W = 329.994 um

and on CI's placement of commit 905d4b9. With release 1.0's north and
south pins (tests/cases/floorplan_check) it fails, as ``make
floorplan-check-bad`` requires::

  FAIL  pin_spans              120 north and south pins checked against W = 329.994 um, 57 outside: probe_data[0] at x 10.236 outside 11.898 to 87.796, ...

5 Benches and CI
================

The three new bench runs, ``make tb-tests`` (Icarus), on release 1.0's RTL
and on commit 52cde5d's:

================ ========================================================== =========
run              release 1.0                                                52cde5d
================ ========================================================== =========
``swap_read``    FAIL: read 00000000 at strobe offset 20                    PASS
``swap_write``   FAIL: write found in neither bank; machine 0's beat 2      PASS
                 wrong
``reset_edge``   FAIL: STEPS read 1 after a strobe at E2; machine 1's speed PASS
                 from 1100 N m
================ ========================================================== =========

They were added after 52cde5d (commit 152e17c), so the sign-off runs of
r31 did not run them. ``signoff run signoff/mme.toml --only
lock,design,bench,coverage,mutants`` on commit 152e17c passed (bench 16 of
16, coverage 7 of 7, mutants 26 of 30 and 15 of 20). ``make ci`` on a clean
clone of 905d4b9 with an empty HOME failed one step, ``cases-check``, on
the new tests/cases/floorplan_check folder (fixed in 2d4813d); the other
seven passed, in 891 s.
