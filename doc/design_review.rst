.. ==========================================================================
.. design_review.rst : plan review findings and their coverage
.. ==========================================================================

=========================
Lastovo-MME design review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case, and the plan or the
specification was changed. The last column names the bench run, script or
flow run that covers the case, or says that it is still open. Bench runs are
named by their plusargs (``test=NAME``).

2 Findings
==========

The table lists each finding with its fix and coverage.

==== ======================================== ======== ============================================ ==============================================
row  failing case                             severity fix                                          covered by
==== ======================================== ======== ============================================ ==============================================
1    At four lanes a machine held the LU      high     Torque, speed and angle leave the            ``test=workload`` (three steps at full rate),
     array from cycle 7 to 130 while a new             turnaround path; contexts are sized as       with the bench's check that ready holds off
     machine came every 54 cycles, so three            span over 216 / LANES (three, section 6.3    admission while no context is free;
     machines were live with two contexts.             of the specification); LANES = 6 removed.    ``test=backpressure`` fills all contexts
2    A swap at the strobe gave machine 7      high     The bank select is latched at admission      ``test=swap`` (strobe inside a machine's pass
     old coefficients for pass 1 and new               and carried through both passes; the         2, checked machine by machine against the
     ones for the end of pass 2.                       retiring bank is released after its last     model)
                                                       reader, with a status bit.
3    A machine presented one cycle after      high     Ready stays low until a machine can be       ``test=workload`` (turnaround figure from
     an acceptance waited 53 cycles in the             admitted; the solver's minimum spacing is    sol_volt_valid); ``test=back_to_back``
     skid buffer and reached 157 of 160                stated; the pipeline is budgeted at about
     cycles; a third reached 211.                      128 cycles.
4    Speed and an unwrapped FP32 angle lost   high     Angle as a wrapping 32-bit turn fraction,    model self-test (long run, small torque);
     small increments (ulp 6.1e-5 rad/s at             speed as Q32.32; increments formed in FP32   ``test=highspeed``
     1000 rad/s).                                      and added in fixed point.
5    With all toggle ends at 1, a core        high     Each reset is synchronized into both         ``test=reset_core``, ``test=reset_ctrl``,
     reset alone raised ctrl_ack for a                 domains and clears both handshake ends;      ``test=reset_both`` (assertion swept over
     request never performed, or repeated              ctrl_ack low while either is in reset;       every cycle of a transfer, minimum length,
     the last request.                                 minimum length covers both paths.            first access after each reset)
6    The probe's gate closed at the first     medium   Synchronized reset ORed into every gate      four-state reset simulation
     reset edge, so probe_valid stayed X.              enable; port valid flops ungated.            (scripts/reset_x_check.sh); gatesim from
                                                                                                    three random starts and all ones on the
                                                                                                    synthesized and global-routed netlists
                                                                                                    (run r08, 24 of 24 runs pass)
7    Nine fixed chains of 800 flops held      medium   Chain count from the synthesized flop        floorplan check of chain count and length
     6,400 flops; a third context took the             count, fixed with the ports. The first       (scripts/check_floorplan.tcl); scan shift
     count to about 7,000.                             synthesis (run r01) had 19,343 core flops,   through all 26 chains (scripts/scan_shift.sh)
                                                       which gives 26 chains.                       on the databases of runs r06, r07 and r09
                                                                                                    (global route), and on the routed
                                                                                                    databases of runs r09, r11 and r12
8    MX on the north bank row left the read   high     North row R0 or MY, south row MX or R180;    floorplan check of orientations and the
     pins at the core edge and a 10.5 um               mirrored column pairs share a 16 um          channel; first placement's layout picture
     lane strip.                                       channel; lane strip 26.5 um, 81 um in the    (runs/)
                                                       A0 outline (run r09).
9    Eight banks put 2.6 W/mm2 into the lane  medium   Bumps fed as strap points under their        sign-off's ir check on the routed layout
     band, an estimated 3.5% drop per rail.            16 um pads; M8 and M9 widened over the       of run r12 with the feed points of
                                                       bank rows.                                   scripts/bump_sources.tcl: 1.60% worst
10   FP32 history state q (about 1.2e6 at     high     q held as Q32.32 and K psi subtracted in     model self-test (shorted standstill case);
     0.3 Wb) drops an update of 0.06, so               fixed point before conversion.               ``test=highspeed``
     the currents of a shorted machine
     never decay.
11   A beat can only advance if the block     high     sol_stamp_ready selects hold or advance of   ``test=backpressure``; placed timing of the
     knows in the same cycle that it was               the stamp output registers directly, with    sol_stamp_ready paths (runs/)
     taken; a registered ready repeats or              its pin in the middle of the stamp pins.
     drops a beat.
12   Harmonic orders had no storage, so a     high     Orders and exponents live in record words    ``test=swap`` (the two coefficient sets use
     global order register changed before              14 and 15, chosen by the bank select         different orders)
     the coefficients did.                             latched at admission.
13   A core reset between the two half        high     The staging register is in neither reset;    ``test=reset_core`` (assertion between the
     writes of a coefficient stored {high,             a repeated write stores the same word.       two halves, read back)
     0} and acknowledged it.
14   A control write to a record between a    high     Busy bit per record from admission to last   ``test=ctrl_collide``; ``test=random_order``
     machine's read and its write-back was             write-back; control writes and admission
     lost; a machine admitted twice in 54              of the same index wait for it.
     cycles read a stale record.
15   The derivatives leave the lanes at       medium   A mechanical unit with its own FMA and       ``test=workload`` (speed and angle checked
     about cycle 70, so the 50-cycle torque,           fixed-point unit serves torque, speed and    bit for bit; contexts released in time)
     speed and angle chain did not fit the             angle in its own window.
     late FMA's 54-cycle window.
==== ======================================== ======== ============================================ ==============================================

Row 15 came from the derivation of the LU array's windows (specification
section 3.1) and changes the plan's LU array from two FMAs to two FMAs plus
the mechanical unit's FMA.
