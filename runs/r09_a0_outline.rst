.. ==========================================================================
.. r09_a0_outline.rst : placement of A0 in its fixed outline
.. ==========================================================================

=============================================
Run r09: placement of A0 in its fixed outline
=============================================

1 Run
=====

The frozen RTL was synthesized and placed in the A0 outline of
330 x 165 um (core 329.994 x 164.970 um, derived from the routed area of
run r08) in the flow variant ``a0`` by ``make -f flow/flow.mk place
FLOW_VARIANT=a0`` with 3 threads, beside the detailed routing of run r08.
The scan chains were stitched with the chain ends on flops of the free
clock tree (commit b9a0a35). The figures were read by
scripts/place_timing.tcl and scripts/flow_figures.tcl.

2 Result
========

The figures of runs r06 (trial outline) and r09 are below, both with ideal
clocks and placement parasitics.

============================ ============ ============
figure                       r06          r09
============================ ============ ============
core                         320 x 160 um 330 x 165 um
setup WNS, SS                -59.2 ps     +10.0 ps
setup TNS, SS                -11,897 ps   0 ps
hold WNS, FF (not repaired)  -10.5 ps     -10.9 ps
solver inputs, worst slack   +27.2 ps     +17.1 ps
solver outputs, worst slack  +154.6 ps    +132.3 ps
cells (no taps or fill)      134,294      133,974
standard-cell area           19,141 um2   19,121 um2
utilization                  49.7%        46.8%
SLVT share                   5.1%         5.1%
============================ ============ ============

No chain warned of a gated flop at an end, so every scan port path now
starts or ends on a register of the free tree. The placement took 52
minutes with 3 threads.

3 Clock tree
============

The clock tree stage (``make -f flow/flow.mk cts FLOW_VARIANT=a0`` with 12
threads, commit b9a0a35) took 18 minutes 40 seconds. Setup closed in the
repair (+1.3 ps), and hold closed in two passes with 1,617 hold cells:

::

  post_cts: hold pass 1 worst slack -97.2 ps
  post_cts: hold pass 2 worst slack 18.6 ps
  port_clock_balance: 611 port registers, 0 moved, 64 left outside 25.0 ps

The 64 registers left are the probe data registers behind their clock gate,
26 to 29 ps from the mean. The chain ends no longer appear. The own check
on the tree database (placement parasitics, clock wires on M5) gave:

::

  PASS  utilization                  50.9 %       <= 55 %
  PASS  slvt_share                   4.7 %        <= 35 %
  FAIL  core_clk_slow_insertion      451.7/485.6/618.7 ps       max <= 333 ps
  FAIL  core_clk_slow_skew           167.0 ps                   <= 111 ps
  FAIL  core_clk_slow_sram_offset    68.4 ps                    <= 55.5 ps
  FAIL  core_clk_fast_skew           145.0 ps                   <= 111 ps
  FAIL  core_clk_fast_sram_offset    94.5 ps                    <= 55.5 ps
  PASS  ctrl_clk_slow_skew           5.5 ps                     <= 111 ps

The latest registers are those behind the clock gate of lane 3, whose
leaf nets arrive at up to 659 ps at SS, and those behind some LU context
gates. The tree builder balances each gate's own tree, and the gates
themselves, coarsely against the free tree, and lane 3 is the gate farthest
east. The utilization of 50.9% after the tree confirms the outline. The skew
of the gated branches is open for the next run.

4 Global routing
================

Global routing with repair (``make -f flow/flow.mk grt FLOW_VARIANT=a0``
with 12 threads, antenna repair skipped) took 25 minutes 38 seconds with no
overflow, and with less demand on M2 than in the trial outline:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1263586        466787           36.94%             0 /  0 /  0
  M3             1729899        554067           32.03%             0 /  0 /  0
  Total          7497785       1626486           21.69%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1199133 um

The figures of runs r08 and r09 after global routing are below.

================================== ============ ============
figure                             r08          r09
================================== ============ ============
core                               320 x 160 um 330 x 165 um
setup WNS (repair estimate)        +1.4 ps      +0.8 ps
hold WNS (repair estimate)         +20.0 ps     +20.0 ps
overflow                           0            0
M2 usage                           44.6%        36.9%
wire length                        1,298,063 um 1,199,133 um
standard-cell area                 21,226 um2   21,201 um2
utilization (cells, taps, macros)  54.2%        51.0%
SLVT share                         4.8%         4.8%
================================== ============ ============

The A0 outline meets the 51% target after routing repair.

5 Detailed routing
==================

Detailed routing of the global-route database (``make -f flow/flow.mk route
FLOW_VARIANT=a0 FLOW_CORES=10``, alone on the machine apart from runs of the
clock tree stage with 2 threads, flow of commit 7a5caf8) took 2 h 28 min,
with a peak of 48.9 GB, 24 GB of swap beside the 47 GB of memory. The
violations after each iteration were:

========= ====== ===== ===== ==== == == == = = =
iteration 0      1     2     3    4  5  6  7 8
========= ====== ===== ===== ==== == == == = = =
left      56,249 8,557 6,785 292  43 16 7  2 0
========= ====== ===== ===== ==== == == == = = =

Iteration 0 had 56,249, most on M2 (19,062 end-of-line keep-out, 10,243
recheck, 4,830 shorts, 3,354 end-of-line) and M3; iteration 8 left none.
The routed wire is 950,012 um with 1,625,204 vias, none on M8 or M9.

6 Finishing
===========

``make -f flow/flow.mk finish`` (no density fill on this platform,
extraction, final report, GDS) took about 15 minutes. The flow's final
report read setup -32.0 ps (TNS -121.9 ps) at SS on u_asm.sum_pass to
u_asm.pair_sum[51], and hold -6.6 ps at FF on the input shaft_torque[3].
The picture runs/mme_r09_route.png shows the routed layout.

7 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran whole on this layout (finishing
stage up to date, then the four steps) and ended "2 passed, 2 failed". The
sign-off run took 35 minutes (2,117 s for the routing group):

::

  SIGNOFF FAIL mme (not signed off): 22 passed; failed: power, ir, slack,
  clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Passed: lock, size, placement, structure, bench, design, grid, equiv,
coverage, gatesim (24 of 24), mutants, crossings, lvs (metal and vias traced
to the cells' pins; the kit has no device-level deck), parasitics, corners,
macros, drc (0 violations on 116 of the die's 578 windows; 66,707 markers in
17 rules that stock blocks break too), rtl, exceptions, constrained,
routing (0 router violations) and goals. The misses:

=========== ===================================================================
check       result and cause
=========== ===================================================================
slack       setup -32.0 ps at SS in func, 6 of 40,620 endpoints (TNS -122 ps),
            u_asm.sum_pass to u_asm.pair_sum[51]; hold -0.9 ps at SS and FF in
            both modes, scan_in[25] to u_ctrl.ctrl_rdata[11]/SI
electrical  slew on about 20,100 pins in every mode and corner, worst 835 ns at
            SS on scan enable pins: the scan enable is one unbuffered net,
            because the mission SDC's case analysis keeps the repair off it;
            16 scan ports meet logic with no buffer
clocks      clock-pin slew 299.6 ps at TT (limit 60) on one pin,
            lane[3].u_lane.pin_ce[0]; not yet read
power       the workload ran the control clock at the bench's 1.3 ns, faster
            than the 10 ns that the func mode signs off, so no power was
            computed
ir          not run, for want of the workload's power
sdc         the scan ports have no budget in func (pending, a limit gap)
=========== ===================================================================

The figures written by the record are in runs/signoff.csv (setup slack
-0.032 ns, hold slack -0.0009 ns, wire 950,012 um, cell area 21,200.9 um2).
Sign-off read a clock latency of 457 ps and a skew of 140 ps, and the port
registers within 32.6 ps of the mean. The project's own steps: the scan
shift passed all 26 chains on the final database, the four-state reset
check passed, and scripts/final_checks.tcl (extracted parasitics) failed six
items:

::

  PASS  utilization                  51.0 %
  PASS  slvt_share                   4.8 %
  FAIL  core_clk_slow_insertion      413.1/456.6/553.0 ps       max <= 333 ps
  FAIL  core_clk_slow_skew           139.9 ps                   <= 111 ps
  FAIL  core_clk_slow_sram_insertion 448.0/472.4/496.5 ps       max <= 333 ps
  PASS  core_clk_slow_sram_offset    39.9 ps                    <= 55.5 ps
  FAIL  core_clk_fast_insertion      242.6/264.1/356.1 ps       max <= 333 ps
  FAIL  core_clk_fast_skew           113.6 ps                   <= 111 ps
  FAIL  core_clk_fast_sram_offset    64.6 ps                    <= 55.5 ps

The clock figures are those of r09's tree, which run r10 replaces. The scan
enable's buffer tree, the scan port buffers and the power workload's
control clock are mended for the next layout (run r10 and
signoff/mme.toml); the setup and hold misses want a scripted repair on the
routed database, which has not been written.

8 Power and IR drop after the mends
===================================

With the workload's control clock at 10 ns (``test=workload +ctrl_ns=10``)
and the bump feed points regenerated from the A0 floorplan by ``make
power-sources`` (56 VDD and 80 VSS points; the committed ones had come from
the trial outline and missed the A0 straps), ``signoff run signoff/mme.toml
--only power,ir`` on r09's routed layout passed both:

::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=67.593 (macros 43.6, clock 11.6, leakage 1.5 mW)
           ir_drop_pct=1.59, ir_drop_mv=11.1

The activity window was 245,264 to 271,296 ns of the slower run. The SRAMs'
power is only what their Liberty states, so power and drop are estimates.
This partial run does not replace the whole run of section 7, whose record
in runs/signoff.csv stands.
