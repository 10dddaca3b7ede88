.. ==========================================================================
.. r33_make_signoff.rst : run r33, make signoff of commit 1ef6648
.. ==========================================================================

=====================================================
Run r33: make signoff of commit 1ef6648
=====================================================

Run r33 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of commit
1ef6648 on a clean clone beside the locked limits. Commit 1ef6648 changes
two things after run r32 (commit b79dc96):

- flow/eco.tcl: the ECO stage's swap mode also swaps for hold. Each
  combinational cell on a path below 15 ps of hold goes to the next slower
  flavour if its setup slack is at least 50 ps, and keeps it only if its
  setup slack stays above 15 ps, the worst setup and hold slacks do not
  fall below their floors and no net of the cell misses the slew limit.
  Clock tree cells are left out of both kinds of swap (specification, 7.5);
- eco/b0.mk: B0's repair after global routing aims 35% under each slew
  limit instead of 25% (specification, 8.6).

The clone's build folder was not empty. It held run r32's A0 flow results
up to the final database before the ECO stage (``results``, ``logs``,
``reports`` and ``objects`` of the ``a0`` variant), copied and touched so
that make took them as current. No file that those stages read changed
between b79dc96 and 1ef6648, so they are the results that the same command
would build. Make merged A0's GDS again and then ran A0's ECO stage, A0's
sign-off steps beside B0's whole flow, and B0's steps. So r33 is not a run
from an empty build folder.

1 Slew on B0's routed net13104
==============================

Run r32's B0 failed sign-off's slew at FF on two inputs of one net, by
0.3 ps. Its database was timed again with the ECO stage's settings::

  _221246_/B                            320.00  322.08   -2.08 (VIOLATED)
  _221277_/B                            320.00  322.03   -2.03 (VIOLATED)
  Net net13104
   Wire capacitance: 36.55-36.55
   Number of loads: 55
   place13105/Y output (BUFx10_ASAP7_75t_L)

The driver's own output slew is 12 to 66 ps, so the 322 ps at the far
inputs is the wire's. The loads are OA211x2 cells of the R flavour, which
has the least input capacitance of the three, and the driver became SL in
the ECO stage. No swap can mend it. On r32's global-route database the
same inputs read 228 ps on the global route's estimate (wire 30.5 fF),
below the 240 ps that the repair's 25% margin aims at, so the repair left
the net alone and the routed wire came out 41% slower. The global-route
estimate of that database put 33 pins over 75% of their limit, 272 over
70% and 1,386 over 65%. B0's margin is now 35%. In this run's B0 the
repair after global routing found 136 pins over 65% and inserted 157
buffers in 92 nets (r32: 15 pins, 20 buffers in 11 nets).

2 Hold swaps in the ECO stage
=============================

A0's and B0's thinnest hold path at FF in r32 was the input
``sol_volt_machine[0]`` through ``input328`` (BUFx2, L) and ``place16520``
(BUFx3, L) to ``u_solver_port.volt_machine_in[0]``. Trials of the new swap
pass on r32's routed databases (4 threads, the ECO stage's SPEF) gave:

=============================== =================== ===================
figure (ECO stage, flow SPEF)   A0                  B0
=============================== =================== ===================
hold at FF before the pass      +10.3 ps            -7.6 ps
hold at FF after the pass       +13.2 ps            -0.9 ps
cells swapped for hold          9                   24
worst setup at SS               +19.7 ps, as before +22.3 ps, as before
=============================== =================== ===================

A first trial took the path's cells as ``[$path pins]`` gives them. For a
port path that list begins with the clock tree up to the port's reference
register, so the pass swapped clock buffers, and one port path's setup
then read -1,271 ps. Cells whose pins are in the clock network are now
left out, from the setup swaps too, and so are registers and clock gates,
whose flavour changes the load on their leaf.

3 Stepping A0
=============

A0's flow results are r32's. The ECO stage::

  eco: before  slow  worst setup      7.2 ps, worst hold     39.9 ps
  eco: before  fast  worst setup    153.0 ps, worst hold     10.3 ps
  eco: swap pass 1: 7 endpoints below 15.0 ps, 19 cells swapped, worst setup 19.7 ps
  eco: hold swap pass 1: 15 endpoints below 15.0 ps, 9 cells swapped, 0 refused for setup, 0 undone for slew, worst hold 13.2 ps, worst setup 19.7 ps
  eco: after   slow  worst setup     19.7 ps, worst hold     39.9 ps
  eco: after   fast  worst setup    153.0 ps, worst hold     13.2 ps

A0's sign-off run ended::

  OPEN  size         1 of 2 items passed, 87 s
  SIGNOFF OPEN mme (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure but hold equals r32's:

====================================== =============================================
figure (sign-off, extracted)           run r33 (r32)
====================================== =============================================
setup, func, SS / TT / FF              +19.7 / +114.6 / +156.1 ps, TNS 0 (the same)
hold, func, FF / TT / SS               +11.7 / +24.8 / +38.2 ps (+7.2 / +18.4 / +33.1)
setup, shift, SS                       +728.3 ps (the same)
clock-pin slew at TT                   41.8 ps (the same)
core_clk port skew at SS               31.6 ps, limit 55.6 ps (the same)
power at TT, bench workload            69.74 mW, clock 13.75 mW (the same)
static IR drop                         1.36% VDD, 1.62% VSS (the same)
DRC                                    0 on 116 of 578 windows, 69,209 stock markers (the same)
cells, utilization, SLVT share         153,433 placed; 51.5%, 6.6% (own check)
====================================== =============================================

The worst hold path at FF is now the input ``shaft_torque_machine[0]`` to
``u_shaft.torque_machine_in[0]`` (+11.7 ps). The own checks passed: scan
shift through all 26 chains, the four-state reset check and final_checks
(core_clk insertion at SS 226.6/259.8/314.4 ps, skew 87.9 ps, as in r32).

r32 left open which registers set A0's later insertion maximum (314.4 ps
against r31's 303.2). Listed from this run's final database with the
final check's arrivals, the latest core_clk registers at SS are the read
data registers of lane 0's and lane 1's bank 0 (``u_bank0.rdata``, at
x 137 to 148 um, y 120 to 127 um) on three of the BUFx4 leaves that
b79dc96 adds for far registers: ``clkbuf_far_6`` (310 to 314.4 ps),
``clkbuf_far_12`` (311.2 ps) and ``clkbuf_far_5`` (310.4 ps). The latest
registers on the plain tree are lane 0's behind its gate clone 13, at
307.2 ps. The new leaves therefore add about 7 ps to the maximum, which
stays 18.6 ps under the limit of 333 ps.

4 Stepping B0
=============

``make b0`` ran beside A0's sign-off steps, on this run's A0 database.
The refit gave the same figures as in r32 (77,104 cells moved, mean
8.02 um), and the tree stage again moved 39 far registers and put 67 on 17
new leaves, leaving ``u_probe.probe_data[43]`` 25.4 ps from the port mean.

================================= ============ ============
B0 stage                          wall time    r32
================================= ============ ============
refit and floorplan check         2.7 min      1.2 min
clock tree                        19.8 min     19.8 min
global route                      17.7 min     18.7 min
detailed route (15 threads)       1 h 24.6 min 1 h 28.4 min
fill, final report, GDS           8.7 min      8.9 min
timing ECO, report, GDS           11.4 min     11.0 min
``make b0`` whole                 2 h 25 min   2 h 28 min
================================= ============ ============

Global routing needed 3 extra passes and ended with 0 overflow (wire
1,208,693 um). Its design repair, at the new 35% margin, found 136 slew
misses and inserted 157 buffers in 92 nets; its timing repair then began
at -4.1 ps and ended at +1.1 ps of setup and inserted 342 hold buffers. The
detailed route left 47,982, 7,110, 5,673, 215 and 0 violations after its
passes, with a peak of 40.2 GB. The ECO stage::

  eco: before  slow  worst setup      1.3 ps, worst hold     26.8 ps
  eco: before  fast  worst setup    160.0 ps, worst hold     -0.7 ps
  eco: 0 threshold-voltage swaps for slew, slew violations 0
  eco: swap pass 1: 6 endpoints below 15.0 ps, 33 cells swapped, worst setup 20.5 ps
  eco: hold swap pass 1: 50 endpoints below 15.0 ps, 13 cells swapped, 0 refused for setup, 0 undone for slew, worst hold -0.7 ps, worst setup 20.5 ps
  eco: after   slow  worst setup     20.5 ps, worst hold     26.8 ps
  eco: after   fast  worst setup    160.0 ps, worst hold     -0.7 ps

No pin missed its slew limit before the ECO stage. The hold swaps (14 in
three passes) did not raise the worst hold on the flow's extraction. Timed
again on the ECO variant's database after the run, that path is once more
the input ``sol_volt_machine[0]`` to ``u_solver_port.volt_machine_in[0]``.
Both of its buffers are already of the R flavour (from A0's ECO stage),
and its capturing register is clocked 43.8 ps after the port's reference
register (202.2 against 158.4 ps), so no swap is left to it. B0's sign-off
run ended::

  OPEN  size         1 of 2 items passed, 90 s
  SIGNOFF OPEN mme_b0 (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record

The size check is the only open item, as in A0, and every other check
passed, the frozen logic and pins among them. The figures:

====================================== =============================================
figure (sign-off, extracted)           run r33 B0 (r32 B0)
====================================== =============================================
setup, func, SS / TT / FF              +20.5 / +107.7 / +148.4 ps, TNS 0 (+22.3 / +109.5 / +149.8)
hold, func, FF / TT / SS               +5.5 / +23.0 / +35.7 ps (+1.5 / +12.7 / +28.9)
setup, shift, SS                       +713.4 ps (+714.0)
slew, worst pin                        270.6 ps at SS, 252.1 ps at FF (320.3 ps at FF, two pins over)
clock-pin slew at TT                   43.8 ps (43.7)
core_clk port skew at SS               31.7 ps, limit 55.6 ps (31.8)
power at TT, bench workload            69.82 mW, clock 13.82 mW (69.81, 13.81)
static IR drop                         1.47% VDD, 1.63% VSS (the same)
DRC                                    0 on 109 of 544 windows, 66,347 stock markers (66,418)
router violations, LVS, frozen         0, pass, pass
cells, utilization, SLVT share         153,566 placed; 54.3%, 6.6% (own check) (153,413; 54.2%, 6.6%)
wire, vias                             947,994 um, 1,612,779 (948,033, 1,611,481)
====================================== =============================================

The worst hold path at FF is now ``lane[0].u_lane.pin_addr[1][2]`` to the
address input ``addr_in[2]`` of ``lane[0].u_lane.u_bank1``, an SRAM whose
timing view is typical only, so the figure is an estimate. Sign-off reads
the input ``sol_volt_machine[0]`` above that, where the flow's own
extraction gave -0.7 ps. B0's own checks passed:
the scan shift (26 of 26 chains), final_checks (core_clk insertion at SS
226.8/259.2/304.8 ps, skew 78.0 ps, SRAMs up to 275.0 ps and 16.8 ps from
the mean; at FF 199.8 ps and 49.0 ps) and the pin comparison with A0 (14 of
14). The whole command took 3 h 12 min 15 s and ended::

  A0 steps: pass, B0 flow: pass, B0 steps: pass

5 Views, pins, pictures and CI
==============================

``make views STEPPING=a0`` (beside B0's detailed route) and ``make views
STEPPING=b0`` (beside B0's sign-off steps) ended with exit status 0. A0's
timing models give the same table as r32's. ``make pin-tables`` wrote
doc/pins_a0.csv and doc/pins_b0.csv from this run's final databases; only
their first lines, which name the source, changed. The layout picture of
A0 is byte for byte that of r32 (mme_r32_route.png), since the ECO stage
changes flavours only; B0's is mme_r33_b0_route.png. ``make ci`` on a clean
clone of 1ef6648 with an empty HOME passed (8 passed, 0 failed, 19 min 06
s, beside A0's GDS merge and ECO stage and B0's refit).

After the run, ``signoff run signoff/mme.toml --only drc --seed N`` and the
same for ``mme_b0``, with N = 1, 2 and 3 and their own ``--out`` folders,
passed each on this run's final databases (0 violations). Counted by the
centres of their windows on the deck's grid, sign-off's draw and the three
seeds cover 301 of A0's 578 windows (116, 84, 58 and 43 new) and 280 of
B0's 544 (109, 77, 53 and 41 new). The others have not been checked.
``make ci`` on a clean clone of 9855aec (the record's first commit) with
an empty HOME passed too (8 passed, 0 failed, 17 min 10 s, beside the DRC
seeds' first runs).

Not done: the run did not start from an empty build folder, and A0 keeps
the 25% slew margin at
global routing (its worst routed slew is 302.9 ps at SS, 17.1 ps under
the limit), because changing it would rebuild A0 from its placement.
