.. ==========================================================================
.. runs.rst : table of the runs of the mme block
.. ==========================================================================

================
Lastovo-MME runs
================

1 Runs
======

Every run of the flow that decided something is listed below, with its
record. Slacks are at the slow corner (setup) and the fast corner (hold), in
picoseconds, with ideal clocks and placement parasitics up to detailed
placement, and with the built tree after it (placement or global-route
parasitics), and extracted at sign-off for r09's routed layout. Run r09's
placement figures are in its record. Area is the standard-cell area without taps and fill.

===== ========================= ================ ============ ========== ======= ======== ===== ============
run   what                      stage reached    WNS          TNS        hold    overflow DRC   area (um2)
===== ========================= ================ ============ ========== ======= ======== ===== ============
r01   first synthesis, LANES 4  synthesis        --           --         --      --       --    18,340
r02   crossing bounds           detailed place   -3,990       -312,957   --      --       --    --
r03   trial outline 321 x 160   detailed place   -62.8        -2,948     -11     --       --    --
r04   A0 at 320 x 160 um        detailed place   -20.8        -20.8      -10.3   --       --    19,112
r06   ready pin flop alone      detailed place   -59.2        -11,897    -10.5   --       --    19,141
r07   first tree on r06         clock tree       +1.5         0          -54.9   --       --    --
r08   trial outline, repaired   global route     +1.4         0          +20.0   0        --    21,226
r09   A0 outline 330 x 165 um   global route     +0.8         0          +20.0   0        --    21,201
r09   A0 routed to GDS          sign-off run     -32.0        -122       -0.9    0        0     21,201
r10   gate clones, SLVT tree    global route     -2.7         --         +20.0   0        --    --
r10   A0 routed to GDS          detailed route   -6.7         --         +4.0    0        0     21,325
r11a  swap ECO on r10           sign-off run     +6.5         0          +4.7    0        0     21,325
r11b  r11a with slew swaps      sign-off run     +6.5         0          +4.7    0        0     21,325
r12   make signoff, clean       sign-off run     +11.4        0          +8.0    0        0     21,325
r12b  sign-off again on r12     sign-off run     +11.4        0          +8.0    0        0     21,325
r14   tree trials on r12        clock tree       --           --         --      --       --    --
r15   routed ECO on r12         detailed route   +7.7         0          +8.0    0        4,292 21,325
r16   CI variant, short place   detailed place   --           --         --      --       --    19,588
r17   make signoff, new tree    sign-off run     +6.6         0          +10.2   0        0     21,196
r18   B0 refit of r12's A0      global route     -3.5         --         +20.0   0        --    --
r19   B0 of r18 routed to GDS   sign-off run     +5.2         0          +8.0    0        0     21,142
r20   r17 ECO at 15 ps margin   sign-off slack   +17.4        0          +10.2   0        0     21,196
r21   make signoff, f7cb831     sign-off run     +17.9        0          +10.0   0        0     21,385
r22   tree trials on r17        global route     -7.9         -7.9       +20.0   0        --    --
r23   B0 views, DRC windows     sign-off drc     --           --         --      --       0     --
r24   make signoff, d4671e3     sign-off run     +18.6        0          +3.7    0        0     21,312
r25   router memory, r21 GRT    first DRT pass   --           --         --      --       53.8k --
r26   GRT room on M2 and M3     global route     +0.1         0          +20.0   0        --    --
r27   B0 from r24's A0          sign-off run     +20.6        0          +5.6    0        0     21,339
r28   make signoff, 4b7dd05, A0 sign-off run     +17.6        0          +4.8    0        0     21,314
r28b  make signoff, 4b7dd05, B0 sign-off run     +22.8        0          +4.0    0        0     21,333
r29   tree trials on r28's B0   clock tree       --           --         --      --       --    --
r29a  r29 tree, A0 from r28     sign-off run     +16.8        0          +1.3    0        0     21,472
r29b  r29 tree, B0 of r28's A0  sign-off run     +21.7        0          +5.1    0        0     21,493
r30   make signoff, 2d977d7, A0 sign-off run     +16.8        0          +1.3    0        0     21,472
r30b  make signoff, 2d977d7, B0 sign-off run     +11.3        0          +9.2    0        0     21,497
r31   make signoff, 52cde5d, A0 sign-off run     +24.0        0          +6.6    0        0     21,481
r32   make signoff, b79dc96, A0 sign-off run     +19.7        0          +7.2    0        0     21,481
r32b  make signoff, b79dc96, B0 sign-off run     +22.3        0          +1.5    0        0     21,491
r33   make signoff, 1ef6648, A0 sign-off run     +19.7        0          +11.7   0        0     21,481
r33b  make signoff, 1ef6648, B0 sign-off run     +20.5        0          +5.5    0        0     21,513
r34   make signoff, 933b200, A0 sign-off run     +19.7        0          +11.7   0        0     21,481
r34b  make signoff, 933b200, B0 sign-off run     +19.4        0          +5.6    0        0     21,513
===== ========================= ================ ============ ========== ======= ======== ===== ============

Run r05 is the mutant check of the bench, with no flow run. Run r08's
detailed routing was killed for memory in its first iteration and was
started again (runs/r08_first_route.rst). The records are
r01_first_synthesis.rst, r02_blanket_crossing_bound.rst,
r03_trial_placement.rst, r04_placement_a0.rst, r05_mutants.rst,
r06_ready_pin_flop.rst, r07_first_clock_tree.rst, r08_first_route.rst,
r09_a0_outline.rst (with its detailed routing, finishing and the whole
sign-off run), r10_gate_clones.rst (with its detailed routing, section 7),
r11_eco.rst (the timing ECO stage and its sign-off runs) and
r12_make_signoff.rst (``make signoff`` whole from a clean checkout),
r13_mutants.rst (the mutant survivors answered, no flow run),
r14_tree_trials.rst (clock tree trials on r12's placement, placement
estimates only), r15_eco_route.rst (the routed ECO mode, stopped in its
third pass with 4,292 router violations, and the router's memory),
r16_ci_time.rst (the CI variant's settings and step times; its placement
is not repaired, so it has no timing figures) and r18_b0_refit.rst
(stepping B0 refitted from r12's A0 database, through global route),
r17_make_signoff.rst (``make signoff`` with the new tree),
r19_b0_route.rst (stepping B0 of run r18 routed, finished and signed off)
and r20_clock_slew_eco_margin.rst (the cause of r17's clock-pin slew, a
tree trial on r17's placement, and the swap ECO at a 15 ps margin on r17's
routed database; its row gives sign-off's slack group on that database),
r21_make_signoff.rst (``make signoff`` of commit f7cb831 from a clean
checkout, and its recorded sign-off run), r22_tree_trials.rst (where
core_clk's insertion accumulates, and five tree trials on r17's placement;
its row gives the flow's figures after global-route repair of trial e) and
r23_b0_views_drc.rst (B0's hand-off views and further DRC windows on r19's
layout, no flow run), r24_make_signoff.rst (``make signoff`` of commit
d4671e3 from a clean checkout: SIGNOFF PASS with every own script
passing) and r25_drt_memory.rst (what holds the detailed
router's memory: the M1-M2 rail vias; a first routing pass on r21's
global-route database with a coarser via pitch; its DRC column is the
router's violation count after that first pass, 53,801) and r26_grt_layers.rst
(0.5 on M2 and 0.3 on M3 at global route on r24's tree database; its row
gives the flow's figures after global-route repair, and its record the
first detailed pass to 60%) and r27_b0_rebuild.rst (stepping B0 refitted
from r24's signed-off A0 with the current flow, routed and signed off:
SIGNOFF PASS mme_b0, with the core_clk insertion at SS 3.4 ps over its
limit; the cause of a stop in B0's tree stage; a tree trial with a buffer
at the core_clk pin; its row gives sign-off's extracted slacks) and
r28_make_signoff.rst (``make signoff`` of commit 4b7dd05 from a clean
checkout, both steppings: the release run; A0's core_clk insertion misses
its limit with the pin buffer; two tree trials on its A0 placement; its
rows give sign-off's extracted slacks) and r29_tree_trunk.rst (where the
core_clk insertion goes on r28's routed layouts; six tree-stage trials on
r28's B0 placement; BUFx16f tree levels and the trunk on M6 and M7
routed in both steppings from r28's databases; row r29 has no figures,
since its trials stopped at the tree stage, and rows r29a and r29b give
sign-off's extracted slacks of A0 and B0) and r30_make_signoff.rst
(``make signoff`` of commit 2d977d7 from a clean checkout, both
steppings: the release run of release 1.0, SIGNOFF PASS for mme and
mme_b0 with every own script passing; A0's databases are identical to
r29's A0; the views, pin tables and DRC windows of its layouts; rows r30
and r30b give sign-off's extracted slacks) and r31_make_signoff.rst
(``make signoff`` of commit 52cde5d, the RTL fixes and the new north and
south pins: A0 whole, SIGNOFF FAIL on one clock pin's slew with the size
open, then a stop in B0's refit; row r31 gives A0's extracted slacks)
and r32_make_signoff.rst (``make signoff`` of commit b79dc96 from A0's tree
stage on, with r31's placement results: registers far from their leaf
buffer moved, and B0 refitted with pressed row targets after a trace of
r31's B0; rows r32 and r32b give sign-off's extracted slacks) and
r33_make_signoff.rst (``make signoff`` of commit 1ef6648 from A0's ECO
stage on, with r32's A0 flow results: threshold-voltage swaps for hold in
the ECO stage, B0's slew margin at global routing after a trace of r32's
B0 slew miss, and the registers that set A0's insertion maximum; both
steppings end in SIGNOFF OPEN with the size as the only open item; DRC
seeds 1 to 3 on both layouts; rows r33 and r33b give sign-off's extracted
slacks) and r34_make_signoff.rst (``make signoff`` of commit 933b200 from
an empty build folder, run whole: every A0 database with the MD5 sum of
r33's and A0's sign-off report equal to r33's; B0 a layout of its own from
its route guides on; both steppings end in SIGNOFF OPEN with the size as
the only open item; rows r34 and r34b give sign-off's extracted slacks).
Run r15's slacks are the ECO stage's own after its repair, on r12's
extracted parasitics, before the route.

Run r09's sign-off row gives sign-off's extracted slacks; its DRC count is
sign-off's on the windows that the deck ran (section 7 of its record). Run
r10's global-route figures are the flow's metrics after global-route repair
of its fifth tree stage run; its routed row gives the ECO stage's timing of
the routed layout on extracted parasitics (slow-corner setup, fast-corner
hold), before any change. The rows of r11a, r11b, r12 and r12b give sign-off's
extracted slacks.

The layout picture mme_a0_place.png shows run r06,
mme_r08_global_route.png shows run r08 after global routing, and
mme_r09_route.png, mme_r10_route.png and mme_r12_route.png show runs r09,
r10 and r12 after detailed routing (r12 after its ECO stage), and
mme_r19_b0_route.png shows stepping B0 of run r19 after its ECO stage,
mme_r21_route.png shows run r21 after its ECO stage, mme_r24_route.png
shows run r24 after its ECO stage, mme_r27_b0_route.png shows
stepping B0 of run r27 after its ECO stage, mme_r28_route.png shows
A0 of run r28 after its ECO stage, mme_r29_b0_route.png shows
stepping B0 of run r29 after its ECO stage, mme_r29_route.png shows A0
of run r29 after its ECO stage, which is also A0 of run r30 (the same
database), and mme_r30_b0_route.png shows stepping B0 of run r30 after
its ECO stage, and mme_r31_route.png shows A0 of run r31 after its ECO
stage, mme_r32_route.png shows A0 of runs r32, r33 and r34 (the same layout),
and mme_r32_b0_route.png, mme_r33_b0_route.png and mme_r34_b0_route.png
show stepping B0 of runs r32, r33 and r34 after their ECO stages.
