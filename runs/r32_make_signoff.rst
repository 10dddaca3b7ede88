.. ==========================================================================
.. r32_make_signoff.rst : run r32, make signoff of commit b79dc96
.. ==========================================================================

=====================================================
Run r32: make signoff of commit b79dc96
=====================================================

Run r32 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of commit
b79dc96 on a clean clone beside the locked limits. Commit b79dc96 changes
two things after run r31 (commit 52cde5d):

- flow/post_cts.tcl: after the port register balance, every register more
  than 25 um from its leaf buffer moves to a near leaf of its own clock
  root, or gets a BUFx4 leaf of its own beside it (specification, 7.3);
- eco/b0_refit.tcl and eco/b0.mk: B0's rows are solved against targets
  pressed evenly over the lane and east bands instead of A0's places
  (specification, 8.3).

The clone's build folder was not empty. It held run r31's synthesis,
floorplan and placement results and logs (``results``, ``logs`` and
``reports`` of the ``a0`` variant up to ``3_place``), copied and touched so
that make took them as current. No file that those stages read changed
between 52cde5d and b79dc96 (the commits in between touch the bench, the
floorplan check, CI targets, the B0 refit, the tree hook and documents), so
they are the results that the same command would build. The command then
ran everything from A0's tree stage on: A0's route, finish and ECO stage,
A0's sign-off steps beside B0's flow, and B0's steps. So r32 is not a run
from an empty build folder; the synthesis and placement times below are
r31's.

1 Stages
========

The bench-signoff group of CI (``make ci`` of b79dc96, section 6) ran
beside A0's global and detailed route, and ``make views STEPPING=a0`` beside
B0's tree stage.

================================= ============ ============ ===========
stage                             wall time    r31          peak memory
================================= ============ ============ ===========
A0 synthesis to placement (r31)   --           54.5 min
A0 clock tree                     16.3 min     14.8 min
A0 global route                   15.2 min     14.2 min
A0 detailed route (15 threads)    1 h 17.3 min 1 h 05.2 min 40.9 GB
A0 fill, final report, GDS        7.1 min      6.1 min
A0 timing ECO, report, GDS        9.5 min      8.5 min
A0 from the tree to its ECO's end 2 h 06 min   --
A0 sign-off steps (beside B0)     38 min       27 min
================================= ============ ============ ===========

A0's detailed route left 47,239, 6,669, 5,068, 152, 3 and 0 violations
after its passes (r31: 47,041, 7,103, 5,310, 149, 4, then 1, 1, 0).

2 Registers far from their leaf buffer
======================================

Run r31's A0 failed sign-off on one clock pin: ``u_lu.obs_torque[29]``,
38 um from the BUFx16f of ``clknet_leaf_81_core_clk_regs``, read 64.6 ps
of slew at TT against 60 ps. On r31's placement no leaf of the plain
core_clk tree lay within 30 um of that register: it is an ungated register
among the register file's gated ones, whose nets belong to other roots.
The tree hook now moves every register more than 25 um from its leaf
buffer to a leaf of its own root within 25 um whose mean latency lies
within 15 ps, and gives one with no such leaf a BUFx4 leaf beside it,
driven from the net that drives its old leaf buffer. In this run's A0::

  port_clock_balance: 612 port registers, 13 moved, 0 left outside 25.0 ps
  post_cts: u_lu.obs_torque\[29\]$_DFFE_PP_/CLK 41.3 um from the buffer of clknet_leaf_81_core_clk_regs, on a new leaf clkbuf_far_22 beside it, driven from clknet_6_15_0_core_clk_regs
  post_cts: 138 registers more than 25.0 um from their leaf buffer: 55 moved to a leaf in reach, 83 on 23 new leaves, 0 kept

After the tree stage, 27 registers lie more than 25 um from their leaf
buffer, every one of them a port register that the balance put on a leaf
at the mean (the ``u_shaft.shaft_speed`` registers up to 59.8 um away, as
in r31). The worst clock-pin slew at TT is now 41.8 ps, on one of them
(``u_shaft.shaft_speed[27]``). The latest core_clk register at SS came
11.2 ps later than in r31 and the skew grew by 10.0 ps (section 4).
3 B0 refit
==========

Run r31's B0 (``make b0`` of commit 3c2bdbd) was traced on its own
databases. A global route of its tree database with the flow's settings,
followed by an estimate of the parasitics (no repair), gave setup -443.1 ps
at SS on ``lane[3].u_lane.m0_operand[5]`` to ``lane[3].u_lane.m1_carry[49]``.
The cells of that path lie within a few um of each other (310 to 314 um
in x, 53 to 93 um in y), yet three of its nets carried 21.5 to 27.5 fF and
took 35 to 57 ps of wire delay: the global router had sent them round a
crowded spot. Its congestion reports named the area beside the new edge
(x about 303 um, y about 53 um), and the first global route needed 12
extra passes against A0's 4.

The cause is the refit's targets. Every cell was drawn to its own A0 place,
so the least squared movement put the cut strip's cells into the few um
beside the new edge. In the middle strip between the bank rows (y 44 to
125 um) the cells filled, by 5 um columns:

=============================== ================ ================ ================
columns                         A0 (r31)         B0, A0 targets   B0, pressed
=============================== ================ ================ ================
95 to 290 um                    57 to 68%        51 to 59%        54 to 64%
290 to 310 um                   58 to 67%        65 to 75%        36 to 54%
310 to 330 um                   4 to 42%         69% (310-315)    25% (310-315)
=============================== ================ ================ ================

(A0's figures hold its tree and hold buffers, which the refit removes.)

Commit b79dc96 presses each row's span east of 94.4 um (or of the row's
west end beside a macro) evenly into the shorter row and solves the rows
against those targets. Refitted from r31's A0 database (trial, build folder
apart, 8 threads), it moved 77,111 cells (57.1%), by 8.02 um on average
and 16.74 um at most, with no overfull segment; check_placement and the
floorplan check passed. The tree and global route stages then ran:

=================================== ======================= =======================
figure                              r31 B0 (A0 targets)     trial (pressed)
=================================== ======================= =======================
tree stage, worst setup at estimate -67.6 ps                +5.0 ps
global route extra passes           12                      4
setup before the route's repair     -821.3 ps               -6.7 ps
slew violations before repair       100                     14
route's repair ends at              +0.9 ps                 +2.3 ps, hold +20.0 ps
wire                                1,261,611 um            1,208,991 um
global route stage                  over 82 min, not ended  17.7 min
=================================== ======================= =======================

4 Stepping A0
=============

The tree stage ended at +0.8 ps of setup at its estimate, and global
routing with 0 overflow (3 extra passes) and +0.3 ps of setup after its
repair. The ECO stage::

  eco: before  slow  worst setup      7.2 ps, worst hold     39.9 ps
  eco: before  fast  worst setup    153.0 ps, worst hold     10.3 ps
  eco: swap pass 1: 7 endpoints below 15.0 ps, 19 cells swapped, worst setup 19.7 ps
  eco: after   slow  worst setup     19.7 ps, worst hold     39.9 ps

A0's sign-off run ended::

  OPEN  size         1 of 2 items passed, 49 s
  SIGNOFF OPEN mme (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check is the item listed in signoff/pending ("1.2842e+05 cells
(at most 75000), buffers and ties aside; 50000 planned"). Every other check
passed. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r32 (r31)
====================================== =============================================
setup, func, SS / TT / FF              +19.7 / +114.6 / +156.1 ps, TNS 0 (+24.0 / +124.4 / +158.6)
hold, func, FF / TT / SS               +7.2 / +18.4 / +33.1 ps (+6.6 / +18.4 / +30.9)
setup, shift, SS                       +728.3 ps (+700.5)
clock-pin slew at TT                   41.8 ps, no pin over 60 ps (64.6, one pin over)
core_clk port skew at SS               31.6 ps, limit 55.6 ps (39.2)
power at TT, bench workload            69.74 mW, clock 13.75 mW (69.76, 13.74)
static IR drop                         1.36% VDD, 1.62% VSS of 3% per rail (1.36%, 1.62%)
DRC                                    0 on 116 of 578 windows, 69,209 stock markers (0, 69,332)
router violations, LVS, equivalence    0, pass, pass
cells                                  141,672 synthesized (128,423 counted by the size check), 153,433 placed (153,444)
utilization, SLVT share (own check)    51.5%, 6.6% (10,093 of 153,433 cells)
wire, vias                             954,298 um, 1,595,990 (954,555, 1,597,763)
====================================== =============================================

The worst setup path at SS is ``u_asm.read_slot[1]`` to
``u_asm.pair_sum[51]``, as in r31. The worst hold path at FF is the input
``sol_volt_machine[0]`` to ``u_solver_port.volt_machine_in[0]`` at +7.2 ps,
under the +8 ps margin that the project keeps.

The own checks passed: the scan shift through all 26 chains (25 core_clk
chains of 792 or 793 flops, one ctrl_clk chain of 134), the four-state
reset check, and final_checks:

=============================== ===================== ===================== =========
figure (own check, routed)      SS                    FF                    limit
=============================== ===================== ===================== =========
core_clk insertion min/mean/max 226.6/259.8/314.4 ps  151.5/173.0/204.8 ps  333 ps
core_clk skew                   87.9 ps               53.3 ps               111 ps
SRAMs min/mean/max              239.3/265.0/275.6 ps  171.2/181.2/187.2 ps  333 ps
SRAM offset from the mean       20.5 ps               14.1 ps               55.5 ps
ctrl_clk insertion, skew        75.9-80.2 ps, 4.3 ps  44.2-46.8 ps, 2.6 ps  333, 111 ps
=============================== ===================== ===================== =========

r31 had 225.4/258.0/303.2 ps and a skew of 77.9 ps at SS. Which registers
set the later maximum, and whether they hang on the new leaves, was not
traced.

5 Stepping B0
=============

``make b0`` ran beside A0's sign-off steps, on this run's A0 database::

  b0_refit: 153433 standard cells and 216 clock gates of A0
  b0_refit: clock tree removed: 1982 builder buffers, 1428 dummy loads, 0 delay buffers, 2 SRAM clock buffers, 0 repair buffers
  b0_refit: 77104 cells moved in the rows, 11730 of them past an inner tap; cells changed segment in 0 rows, where a segment overflowed
  b0_refit: 77104 standard cells moved (57.1%), mean 8.02 um, rms 9.27 um, largest 16.74 um; squared distance from the targets 303 um2
  b0_refit: utilization 49.7% (cells, taps and macros 25674 um2 over 51678 um2), check_placement clean

(The 1,982 builder buffers include A0's 23 new leaf buffers.) The floorplan
check passed on the refit, ``pin_spans`` with it.

================================= ============ ==============================
B0 stage                          wall time    r31 (A0 targets)
================================= ============ ==============================
refit and floorplan check         1.2 min      1.1 min
clock tree                        19.8 min     12 min
global route                      18.7 min     over 82 min, not ended
detailed route (15 threads)       1 h 28.4 min --
fill, final report, GDS           8.9 min      --
timing ECO, report, GDS           11.0 min     --
``make b0`` whole                 2 h 28 min   --
================================= ============ ==============================

The tree stage moved 39 far registers to leaves in reach and put 67 on 17
new leaves, and its port balance left ``u_probe.probe_data[43]`` 25.4 ps
from the mean. It ended at +13.0 ps of setup at its estimate. Global
routing needed 3 extra passes, ended with 0 overflow, and its repair began
at -4.1 ps and ended at +1.1 ps of setup (wire 1,209,380 um). The detailed
route left 47,802, 7,127, 5,490, 141, 4 and 0 violations after its passes,
with a peak of 40.9 GB. The ECO stage::

  eco: before  slow  worst setup     -6.6 ps, worst hold     19.7 ps
  eco: before  fast  worst setup    162.9 ps, worst hold     -7.6 ps
  eco: slew pass 2: 2 pins over, no driver has a faster flavour
  eco: swap pass 1: 5 endpoints below 15.0 ps, 25 cells swapped, worst setup 22.3 ps
  eco: after   slew violations 2, capacitance violations 0
  eco: after   slow  worst setup     22.3 ps, worst hold     19.7 ps
  eco: after   fast  worst setup    162.9 ps, worst hold     -7.6 ps

The hold miss at FF is the input port ``sol_volt_machine[0]`` to
``u_solver_port.volt_machine_in[0]``, the worst hold path of A0 as well
(+7.2 ps there). Timed on B0's routed database with the flow's SPEF, the
port's reference register is clocked at 157.6 ps and the capturing
register at 201.5 ps, behind ``clkbuf_leaf_441_core_clk_regs`` (21
sinks, below a level that drives 52.6 fF). The data path from the
port, with its two buffers, takes 47.4 ps against 55.0 ps of capture
clock offset, uncertainty (8 ps) and hold time. The tree stage's port
balance, which works on placement parasitics, had the register inside its
25 ps window and did not move it. The ECO stage's default mode swaps
threshold-voltage flavours for setup and slew only, so the miss stayed.
The two slew misses are at SS, 0.4 to 2.1 ps over the 320 ps limit on
inputs of cells whose drivers have no faster flavour.

B0's sign-off run ended::

  FAIL  electrical   11 of 13 items passed, 713 s
          fail slew/func/FF: 2 pins over; worst _221246_/B 0.3203 ns (at most 0.32), _221277_/B 0.3203 ns (at most 0.32)
  SIGNOFF FAIL mme_b0 (not signed off): 27 passed; failed: electrical; open: size; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's hold at FF passed by +1.5 ps on the path above, where the
flow's own SPEF gave -7.6 ps. The slew miss is 0.3 ps on two inputs of one
net, which the ECO stage left (no faster flavour of the driver); its routed
mode was not run. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r32 B0 (r30 B0)
====================================== =============================================
setup, func, SS / TT / FF              +22.3 / +109.5 / +149.8 ps, TNS 0 (+11.3 at SS)
hold, func, FF / TT / SS               +1.5 / +12.7 / +28.9 ps (+9.2 at FF)
setup, shift, SS                       +714.0 ps
clock-pin slew at TT                   43.7 ps (34.0)
core_clk port skew at SS               31.8 ps, limit 55.6 ps
power at TT, bench workload            69.81 mW, clock 13.81 mW (69.76, 13.77)
static IR drop                         1.47% VDD, 1.63% VSS (1.48%, 1.61%)
DRC                                    0 on 109 of 544 windows, 66,418 stock markers
router violations, LVS, frozen         0, pass, pass
cells, utilization, SLVT share         153,413 placed; 54.2%, 6.6% (own check)
wire, vias                             948,033 um, 1,611,481
====================================== =============================================

B0's own checks passed: the scan shift (26 of 26 chains), final_checks
(core_clk insertion at SS 226.4/258.7/305.2 ps, skew 78.8 ps, SRAMs up to
277.0 ps and 18.3 ps from the mean; at FF 199.9 ps and 49.6 ps) and the
pin comparison with A0 (14 of 14). The whole command took 5 h 05 min 39 s
from A0's tree stage on and ended::

  A0 steps: pass, B0 flow: pass, B0 steps: fail

6 Views, pins and CI
====================

``make views STEPPING=a0`` and ``make views STEPPING=b0`` ended with exit
status 0, and ``make pin-tables`` wrote doc/pins_a0.csv and
doc/pins_b0.csv from this run's final databases. A0's rows are those of
r31; B0's north and south rows now equal A0's. ``make ci`` on a clean clone
of b79dc96 with an empty HOME passed (8 passed, 0 failed, 21 min 06 s,
beside A0's detailed route).

Not done: no DRC seeds were drawn on this run's layouts, the routed ECO
mode was not run on B0, and the registers that set A0's later insertion
maximum were not traced.
