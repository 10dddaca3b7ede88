.. ==========================================================================
.. r34_make_signoff.rst : run r34, make signoff of commit 933b200 from an
.. empty build folder
.. ==========================================================================

=====================================================================
Run r34: make signoff of commit 933b200 from an empty build folder
=====================================================================

Run r34 is ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=15`` of commit
933b200 on a clean clone beside the locked limits, with an empty build
folder (a link to an empty folder outside the clone). Commit 933b200 has
the flow, RTL, constraints and sign-off configuration of commit 1ef6648
(run r33); the commits after 1ef6648 change documents and runs/ only.
Runs r32 and r33 had started from earlier runs' flow results, so this is
the first run of the present flow in which every stage was built by the
command itself.

The command ran whole in 5 h 34 min 26 s with exit status 0 and ended::

  A0 steps: pass, B0 flow: pass, B0 steps: pass

1 Stepping A0
=============

A0 was built whole, from synthesis to the ECO stage, and its sign-off
steps ran beside B0's flow, as ``make signoff`` orders them. Times are
from the start of the command; the stages read the same inputs as in
r32 and r33.

===================================== ============ ========== =============
A0 stage                              wall time    ends at    run r31
===================================== ============ ========== =============
synthesis                             8.5 min      8.6 min    5.7 min
floorplan, macros, taps, grid         3.4 min      12.0 min   2.6 min
global placement (with its repair)    46.7 min     59.4 min   36.4 min
resizing and detailed placement       11.9 min     71.4 min   9.8 min
clock tree                            19.8 min     91.3 min   14.8 min
global route                          16.3 min     107.7 min  14.2 min
detailed route (15 threads)           1 h 18.1 min 185.8 min  1 h 05.2 min
fill, final report, GDS               7.0 min      192.8 min  6.1 min
timing ECO, report, GDS               8.0 min      200.8 min  8.5 min
sign-off steps (beside B0's flow)     29.9 min     230.7 min  27 min
===================================== ============ ========== =============

Run r31 (commit 52cde5d, also from an empty build folder) had the same
synthesis and placement databases and an earlier tree stage; r32's
detailed route of the present tree took 1 h 17.3 min.

The detailed route peaked at 41.3 GB with no swap in use and left 47,239,
6,669, 5,068, 152, 3 and 0 violations after its passes, the same counts
as r32's route. The stages up to placement ran 20 to 50% longer than
the same stages of r31 on the same inputs, and the route 1% longer than
r32's. No other job of this project ran beside A0's stages but MD5 sums
and one comparison of the GDS files.

Every database of A0 has the MD5 sum of the same file of r33 (r32's flow
results and r33's ECO stage): ``1_synth.odb``, the floorplan databases,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
``6_final.odb`` and the ECO stage's ``6_final.odb``
(15fe87ab9da1f9e6ee0e4018b325c8ed). The synthesized netlist differs only
in its source attributes, which name the clone's folder. The GDS files
have the same size; compared record by record, they differ only in the
dates of 260 library and structure header records. The ECO stage gave the
same lines as in r33::

  eco: before  slow  worst setup      7.2 ps, worst hold     39.9 ps
  eco: before  fast  worst setup    153.0 ps, worst hold     10.3 ps
  eco: swap pass 1: 7 endpoints below 15.0 ps, 19 cells swapped, worst setup 19.7 ps
  eco: hold swap pass 1: 15 endpoints below 15.0 ps, 9 cells swapped, 0 refused for setup, 0 undone for slew, worst hold 13.2 ps, worst setup 19.7 ps
  eco: after   slow  worst setup     19.7 ps, worst hold     39.9 ps
  eco: after   fast  worst setup    153.0 ps, worst hold     13.2 ps

2 A0's sign-off steps
=====================

A0's sign-off run ended::

  OPEN  size         1 of 2 items passed, 52 s
  SIGNOFF OPEN mme (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` rewrote runs/signoff.csv with the same 19 figures for
mme as r33 (the file did not change). Every figure of the sign-off report
equals r33's: setup at SS / TT / FF +19.7 / +114.6 / +156.1 ps with TNS
0, hold at FF / TT / SS +11.7 / +24.8 / +38.2 ps, shift setup at SS
+728.3 ps, clock-pin slew at TT 41.8 ps, core_clk port skew 31.6 ps,
power 69.74 mW at TT (clock 13.75 mW), static IR drop 1.36% VDD and 1.62%
VSS, 0 DRC violations on the deck's 116 of 578 windows (69,209 stock
markers), 153,433 placed cells, wire 954,298 um and 1,595,990 vias. The
size check counted 128,423 cells against 75,000, its only open item.

The own steps passed: the scan shift through all 26 chains, the
four-state reset check and the final checks (utilization 51.5%, SLVT
share 6.6%, and the clock figures of r33: core_clk insertion at SS
226.6/259.8/314.4 ps, skew 87.9 ps).

3 Stepping B0
=============

``make b0`` began at 200.8 min, on this run's A0 database, beside A0's
sign-off steps.

================================= ============ ========== ============
B0 stage                          wall time    ends at    run r33
================================= ============ ========== ============
refit and floorplan check         1.6 min      202.4 min  2.7 min
clock tree                        15.5 min     217.9 min  19.8 min
global route                      14.5 min     232.5 min  17.7 min
detailed route (15 threads)       1 h 06.9 min 299.5 min  1 h 24.6 min
fill, final report, GDS           5.7 min      305.2 min  8.7 min
timing ECO, report, GDS           7.6 min      312.8 min  11.4 min
``make b0`` whole                 1 h 52 min   312.8 min  2 h 25 min
================================= ============ ========== ============

The refit's and the tree stage's logs are r33's but for the clone's
folder and the times. Global routing ended with the same wire length as
r33's (1,208,693 um) and its repair inserted the same 342 hold buffers,
and the DEF written from the global-route database has the same bytes as
r33's. The route guides do not: 1,496,879 guides against r33's 1,496,873,
differing in a few nets. The detailed route therefore took another
course: it left 47,596, 7,588, 5,787, 183, 2, 2 and 0 violations after
its passes (r33: 47,982, 7,110, 5,673, 215 and 0), with a peak of
41.0 GB.

The refit's ``3_place.odb`` differs from r33's in 1,888 of its
108,131,671 bytes, although it was made by the same script from a
database with the same MD5 sum. The DEF written from each has the same
bytes, and so has the DEF of each tree stage's ``4_cts.odb``; block,
instance and net properties are the same in both. Where the differing
bytes lie in the database file, and whether they cause the different
route guides, was not traced. The ECO stage::

  eco: before  slow  worst setup     -0.8 ps, worst hold     27.0 ps
  eco: before  fast  worst setup    158.2 ps, worst hold     -2.1 ps
  eco: swap pass 1: 7 endpoints below 15.0 ps, 31 cells swapped, worst setup 19.4 ps
  eco: hold swap pass 1: 63 endpoints below 15.0 ps, 18 cells swapped, 0 refused for setup, 0 undone for slew, worst hold -2.1 ps, worst setup 19.4 ps
  eco: after   slow  worst setup     19.4 ps, worst hold     27.0 ps
  eco: after   fast  worst setup    158.2 ps, worst hold     -2.1 ps

The hold swaps (19 in three passes) did not raise the worst hold on the
flow's own extraction, as in r33 (-0.7 ps there); that path was not
traced in r34. B0's sign-off run ended::

  OPEN  size         1 of 2 items passed, 58 s
  SIGNOFF OPEN mme_b0 (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record

====================================== =============================================
figure (sign-off, extracted)           run r34 B0 (r33 B0)
====================================== =============================================
setup, func, SS / TT / FF              +19.4 / +106.1 / +145.7 ps, TNS 0 (+20.5 / +107.7 / +148.4)
hold, func, FF / TT / SS               +5.6 / +23.1 / +35.7 ps (+5.5 / +23.0 / +35.7)
setup, shift, SS                       +713.8 ps (+713.4)
slew, worst pin                        274.2 ps at SS, 265.0 ps at FF (270.6, 252.1)
clock-pin slew at TT                   44.0 ps (43.8)
core_clk port skew at SS               31.7 ps, limit 55.6 ps (31.7)
power at TT, bench workload            69.81 mW, clock 13.81 mW (69.82, 13.82)
static IR drop                         1.47% VDD, 1.63% VSS (the same)
DRC                                    0 on 109 of 544 windows, 66,285 stock markers (66,347)
router violations, LVS, frozen         0, pass, pass
cells, utilization, SLVT share         153,566 placed; 54.3%, 6.6% (own check) (the same)
wire, vias                             948,104 um, 1,613,136 (947,994, 1,612,779)
====================================== =============================================

The worst hold path at FF is again ``lane[0].u_lane.pin_addr[1][2]`` to
the address input ``addr_in[2]`` of ``lane[0].u_lane.u_bank1``, an SRAM
whose timing view is typical only, so the figure is an estimate. The
worst setup path is ``u_lu.ctx_busy[0]`` to ``u_seq.admitted[31]``. Its
``--record`` rewrote B0's rows of runs/signoff.csv (four figures changed).
B0's own checks passed: the scan shift (26 of 26 chains), final_checks
(core_clk insertion at SS 226.4/258.8/305.8 ps, skew 79.4 ps, SRAMs up to
275.6 ps and 17.1 ps from the mean; at FF 200.4 ps and 49.9 ps) and the
pin comparison with A0 (14 of 14). The layout picture is
mme_r34_b0_route.png.

4 What r34 shows and what it does not
=====================================

- The present flow builds both steppings from an empty build folder with
  one ``make signoff``, and both end in SIGNOFF OPEN with the size as the
  only open item and every own script passing.
- A0 repeats r32's and r33's databases byte for byte, so the A0 figures
  of r33 are those of a run from an empty build folder.
- B0 does not repeat r33's B0: from the global route guides on it is a
  layout of its own, with the sign-off figures above. The cause of the
  differing bytes in the refit's database was not traced.
- Neither stepping is signed off: the size check is open in both
  (signoff/pending).
- Not done in r34: the views, the pin tables and DRC seeds were not made
  again. B0's pins are at the same places as in r33 (the pin comparison
  and the same refit DEF); the integration notes' B0 views are r33's.
