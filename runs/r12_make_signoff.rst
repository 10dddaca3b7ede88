.. ==========================================================================
.. r12_make_signoff.rst : run r12, make signoff whole from a clean checkout
.. ==========================================================================

=====================================================
Run r12: ``make signoff`` whole from a clean checkout
=====================================================

1 Cause
=======

Runs r09 to r11 reached sign-off one stage at a time, on databases kept
from earlier commits, and ``make signoff`` had never run as one command.
Run r10's routed layout also left 23 pins on 3 long ctrl-to-core crossing
nets over their slew limit at SS (380.9 ps against 320 ps after the swap
ECO, run r11b), although global routing's repair had passed them: the
routed wires read about 19% more slew than global routing's estimate.

The one change of the flow for this run (commit f58ac8c) is
``SLEW_MARGIN = 25`` in flow/config.mk: design repair in placement and
after global routing aims 25% under each slew limit. The RTL, constraints
and all other flow files are those of run r10 and r11.

2 Command
=========

On a fresh clone of commit f58ac8c with an empty build folder::

  make signoff FLOW_CORES=10 SIGNOFF_FLAGS=--record

This runs the flow from synthesis to GDS (``make finish``), the timing ECO
stage in its default swap mode (``make eco``, flow variant ``a0_eco``), the
whole ``signoff run signoff/mme.toml`` on the ECO variant, the scan shift
through every chain, the four-state reset check and the layout figures
(scripts/final_checks.tcl). Every step used 10 threads.

3 Stages
========

Elapsed times and figures from the flow's logs of this run:

===================== ========== =============================================
stage                 elapsed    figures
===================== ========== =============================================
synthesis             6 min      141,252 cells, 24,079.8 um2
floorplan             2 min
global placement      36 min 34  timing-driven
resize                6 min 54   repair_design with -slew_margin 25: 68 slew
                                 misses, 106 buffers on 57 nets, 27 resized
detailed placement    5 min
clock tree            22 min 21  after repair: setup -1.4 ps, hold +16.0 ps
                                 (placement parasitics)
global route          15 min 39  overflow 0; repair_design: 15 slew misses,
                                 22 buffers; setup repair -55.0 to -5.6 ps
                                 at 79 endpoints, 234 hold buffers; final
                                 setup +0.1 ps, hold +20.0 ps, no slew or
                                 capacitance miss (flow metrics)
detailed route        2 h 07 min 0 violations after 8 iterations, 48.96 GB peak
finish (report, GDS)  11 min
timing ECO            3 min      see section 5
===================== ========== =============================================

4 Detailed routing
==================

The router's own lines (5_2_route.log)::

  [INFO DRT-0199]   Number of violations = 54216.
  [INFO DRT-0199]   Number of violations = 8595.
  [INFO DRT-0199]   Number of violations = 6976.
  [INFO DRT-0199]   Number of violations = 261.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 950184 um.
  Total number of vias = 1629481.
  Elapsed time: 2:07:14[h:]min:sec. CPU time: user 68782.50 sys 1626.02 (922%). Peak memory: 48962788KB.

The peak of 49.0 GB is above the machine's 47 GB; a 24 GB swap file
beside it carried the rest, as in run r10.

5 Timing ECO
============

The ECO stage's own lines (6_0_eco.log), on the routed layout's extracted
parasitics::

  eco: before  slow  worst setup    -19.6 ps, worst hold     18.5 ps
  eco: before  fast  worst setup    131.0 ps, worst hold      8.0 ps
  eco: before  setup violations 7, hold violations 0
  eco: 0 threshold-voltage swaps for slew, slew violations 0
  eco: swap pass 1: 18 endpoints below 5.0 ps, 62 cells swapped, worst setup 11.4 ps
  eco: 62 threshold-voltage swaps
  eco: after   slew violations 0, capacitance violations 0
  eco: after   slow  worst setup     11.4 ps, worst hold     18.5 ps
  eco: after   fast  worst setup    140.9 ps, worst hold      8.0 ps
  eco: after   setup violations 0, hold violations 0

The routed layout had no slew miss before the ECO, where r10 had 23 pins:
the slew margin mended the crossing nets before routing.

6 Sign-off
==========

The whole ``signoff run signoff/mme.toml`` inside ``make signoff`` ended::

  SIGNOFF FAIL mme (not signed off): 25 passed; failed: electrical; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Electrical failed on one item only, its stale pending row::

  fail pending/slew/*: nothing fails under the pending row mme:electrical:slew/*: remove the row

Slew, capacitance and fanout all pass on this layout, so the row was
removed. The lock was not applicable there because the clone stood in a
folder of its own, beside no locked limits. Sdc stays open on the scan
ports' func budget, as in runs r09 and r11 (signoff/pending). The figures
written by ``--record`` (runs/signoff.csv): setup +11.4 ps at SS, hold
+8.0 ps at FF, power 70.69 mW at TT on the bench workload, 950,184 um of
wire, cell area 21,324.6 um2. The IR drop logs give 1.28% on VDD and
1.60% on VSS. The DRC deck ran on 116 of the die's 578 windows, with no
violation in the rules it judges.

The worst core_clk setup path at SS, from sign-off's report
(timing/func/SS/setup.rpt), is the assembly unit's pair sum, behind the
fanout of its sum_pass enable (tail of the path)::

  Startpoint: u_asm.sum_pass$_DFFE_PP_
  Endpoint: u_asm.pair_sum[51]$_DFFE_PP_
  Path Group: core_clk
    Fanout   Cap      Slew     Delay      Time   Description
      51   44.5642    0.0801    0.0842    0.7010 v place14608/Y (BUFx6f_ASAP7_75t_L)
      27   21.4919    0.0754    0.1163    0.8173 v place14607/Y (BUFx3_ASAP7_75t_L)
     ...
       1    0.6499    0.0214    0.0225    1.3879 v _224985_/Y (OA21x2_ASAP7_75t_SL)
                                          1.3880   data arrival time
                                          1.3994   data required time
                                          0.0114   slack (MET)

7 Own checks
============

- Scan shift (scripts/scan_shift.sh): 26 of 26 chains pass.
- Four-state reset check: pass (control outputs known in 400 samples after
  an 80 ns reset).
- final_checks (scripts/final_checks.tcl) on a0_eco's 6_final.odb and
  6_final.spef, 2 of 16 items failed::

    PASS  utilization                  51.2 %                     <= 55 %
    PASS  slvt_share                   6.8 %                      <= 35 %            10490 of 153301 cells
    FAIL  core_clk_slow_insertion      290.9/331.1/397.2 ps       max <= 333 ps      min/mean/max over 19814 registers
    PASS  core_clk_slow_skew           106.2 ps                   <= 111 ps
    FAIL  core_clk_slow_sram_insertion 305.2/346.6/372.6 ps       max <= 333 ps      min/mean/max over 10 SRAMs
    PASS  core_clk_slow_sram_offset    41.5 ps                    <= 55.5 ps
    PASS  core_clk_fast_insertion      183.3/208.9/245.6 ps       max <= 333 ps
    PASS  core_clk_fast_skew           62.3 ps                    <= 111 ps
    PASS  core_clk_fast_sram_offset    38.8 ps                    <= 55.5 ps

``make signoff`` ended "2 passed, 2 failed" (failed steps: signoff-run,
final-checks), with exit status 2, after 4 h 57 min 30 s of wall time and
a peak of 48,962,788 KB (the detailed route).

8 Sign-off again from the checkout (r12b)
=========================================

With the stale slew row removed from signoff/pending, the whole sign-off
ran again on the same layout from the project's checkout, beside the
locked limits (``signoff run signoff/mme.toml --out
build/signoff/mme_r12b --record``, 40 min)::

  SIGNOFF OPEN mme (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock passes (2 of 2 items) and electrical passes (14 of 14). Sdc is
open on the two pending rows of the scan ports' func budget, and nothing
else is open or failed. runs/signoff.csv holds this run's figures, which
equal those of the run inside ``make signoff``.

9 Decision
==========

The slew margin stays in the flow: it mended the crossing nets before
routing at a cost of 128 buffers (106 in placement, 22 after global
routing), so the ECO stage's routed mode is not needed on this layout.
What stays open for the A0 layout is the core_clk insertion delay at SS
(own check) and the scan ports' func budget (a gap in the limits).
