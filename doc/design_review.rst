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
16   Lane l takes product q = 4c + l, so a    low      None needed for the size. The interface      model self-test
     lane reads a_j or b_j of an entry, never          specification (section 7.1) packs two lane   LayoutTest.test_machines_fill_each_bank
     both. With a word of one entry's (a_j,            slots a word, 32 words a machine, so eight   (region sizes of the model and the RTL,
     b_j), as in the requirements, a lane              machines fill all 256 words with none spare. machine 7 in words 224 to 255 synthesized
     needs 54 words a machine, 432 for eight           Section 4 of the specification now states    against the formula)
     in a 256-word bank.                               this departure from the required word
                                                       format.
17   A list schedule put the torque, speed    low      Dependent FMAs issue 6 cycles apart, so on   scripts/lu_schedule.py --shared-fma (SHARED
     and angle chain on FMA 1 with 4 cycles            FMA 1 alone da would issue at offset 141,    FMA PASS: stamps ready at 133, 128 and 143 as
     to spare, against section 3.1's claim             after the window. On FMA 0 and FMA 1         in the design, last write-back word at 144)
     that it cannot fit that window, so the            together the chain fits with the stamps
     mechanical FMA of row 15 (about 9,000             unchanged. Removing the FMA needs RTL, which
     cells) is not needed.                             is frozen, so the cells stay. Section 3.1
                                                       corrected.
18   At 3e-4 rad/s (p = 4, dt = 500 ns) da =  low      None. A fraction on the angle needs RTL,     model self-tests
     0.41 rounds to 0 in fx(da, 0), so theta           which is frozen, so increments below half a  AngleIncrementTest.test_slow_angle_moves and
     never moves. At 1000 rad/s da =                   2^-32 turn stay lost and the rounding adds   test_fast_angle_keeps_fraction, kept as listed
     1367130.5 is added as 1367130, and the            up at a steady speed. Section 2.1 states the expected misses (make model-test prints
     angle loses 0.55 units a step, 0.1 rad            limit.                                       EXPECTED MISS for each)
     electrical in 60 s.
19   Machine 2, presented at cycle 0 and      low      Sections 6.2 and 6.3 state that a held       ``test=busy_hold`` (machine 2 resent inside
     again at 108, was held until its record           machine delays the machine after it, and     its busy time and held 39 cycles, machine 6
     cleared at 147. Machine 6, valid at 162           that the bound holds when each machine's     exempt at 186 cycles, machine 7 and the last
     at the stated spacing, was admitted at            voltages follow its previous beat 2, as a    machine 2 within 160), an extra bench run of
     201 and had a turnaround of 186 cycles.           network solver's do. No RTL change. The      the coverage and mutants checks
                                                       interface specification (sections 3 and 4)
                                                       states the same.
20   Section 6.3 gave the record read as 12   low      6.3 corrected to 14 words at offsets 0 to    model self-test
     words, but section 3.2 lists 14 (9,               16. The read has the state store to itself   SpecificationTest.test_record_read_words (6.3
     harmonic set, 11, 0 to 7, 10, 12, 13),            from offset 0 to 13, ahead of write-backs    against 3.2, the sequencer's 14 reads and the
     which leaves 2 of 16 state store cycles           and control accesses (section 4), so it      LU array's record offsets 3 to 16)
     before bound 16.                                  meets bound 16 without spare cycles.
21   Three LU contexts of 37 x 32-bit         low      Section 3 corrected with the flop counts of  model self-test
     registers plus q, w and theta hold 4,416          run r01 by unit.                             SpecificationTest.test_context_flop_share
     of the 19,194 flops of run r01 (23%),                                                          (context size from the RTL against run r01 and
     not most of them as section 3 said.                                                            section 3)
22   Section 8 said that every clock limit of high     Section 8 states that A0's core_clk          runs r19, r27 (B0), scripts/final_checks.tcl
     7.3 holds in B0, while 8.5 expected A0's          insertion at SS misses 333 ps, that the tree (core_clk_slow_insertion) on the b0_eco
     SS insertion of 397.2 ps, 64 ps over the          is being changed in A0 and B0 is rebuilt     database. Release run r30 meets the limit
     333 ps limit, so a B0 run built as                with A0's hooks, so B0 inherits A0's tree    in both steppings (315.6, 308.8 ps).
     planned could not pass.                           result, and that a miss stays listed in
                                                       signoff/pending with its figure.
23   8.5 expected B0's skew within a few ps   medium   The claim is removed. 8.5 states that the    runs r19, r27 (B0), scripts/final_checks.tcl
     of A0's because the latest branch keeps           tree is built again from B0's sinks and that skew and insertion at SS and FF on the b0_eco
     its cells, but step 2 of 8.6 removes the          its skew and insertion are known only from   database
     whole tree. A0's SS skew of 106.2 ps              the b0 run. No B0 figure is claimed.
     lies 4.8 ps under the 111 ps limit, so a
     few ps decide it.
24   B0's utilization target (54% within one  low      signoff/mme_b0.toml bounds sign-off's figure runs r19, r27 (B0), signoff's goals
     point) stood in no sign-off goal, only            utilisation_pct to 53% to 55% (8.1, 8.7).    (utilisation_pct) and scripts/final_checks.tcl
     in the flow setting and the own check.            The aspect of 1.90 follows from the cut and  utilization on the b0_eco database
     That the locked 51% fails B0 is not               has no locked entry.
     shown, since the locked limits bound
     only the die area.
25   8.3 clumped each row between its fixed   medium   Each row is split into segments at its taps. the row model with segments, run again on the
     taps, but clumping cannot move a cell             Cells are assigned in order, a full segment  placement after step 2 of 8.6 (run r18), then
     through a tap, and a cell beside a tap            gives its westmost cells to the one before,  check_placement and signoff's placement check
     has one optimum on each side. In run              the cell next to each tap is tried on both   in runs r19, r27 (B0)
     r12's placement 63 of 611 rows have more          sides and the cheaper side kept, and each
     cell width east of their last kept tap            segment is clumped. Rows whose segment
     than the 0.810 um or 13.662 um left up            overflows are reported, and a row that does
     to the new row-end tap.                           not fit stops the step.
26   except = ["shaft_*", "ctrl_*"] lifts the low      The [frozen] table has one exception list    runs r19, r27 (B0), signoff's equiv, rtl and
     187 east ports from the output ends of            for all kept items, so it cannot be limited  gatesim on the netlist written from the b0_eco
     the frozen logic item as well as from             to pins and pin_order. 8.7 states that equiv database
     pins. The claimed miss of a changed               proves B0's written netlist equal to A0's
     ctrl_rdata[7] driver is not shown,                synthesized netlist, to which A0's final
     because equiv and gatesim read the                netlist is proved equal (run r12). No own
     netlist that sign-off writes from the             logic comparison is written.
     b0_eco database.
27   Step 4 of 8.6 found the east pins as     low      Step 1 saves A0's east edge (333.990 um) and runs r19, r27 (B0), step 1 stops unless the list
     those touching A0's east die edge after           the list of the 187 east ports before the    holds exactly the 187 ports of 8.2; signoff's
     step 3 had set the B0 die. Read from the          die changes. Step 3 moves those pins with    frozen pins and the pin comparison script
     database, that edge is at 317.250 um and          the die change, before the tracks and the    (scripts/pin_compare.tcl, 14 of 14 in r27)
     no pin touches it, so the query returned          grid are built.
     no port.
28   Step 1 read A0's final database with     low      Step 1 uses the design held in A0's final    runs r19, r27 (B0), the counts checked by step 1
     A0's synthesized netlist, which has none          database. The synthesized netlist is named   and signoff's frozen logic against A0's final
     of the clones and repair buffers that             only in the sign-off configuration. The step database
     step 2 keeps, and no places for them.             stops unless it finds A0's 153,301 standard
                                                       cells and 212 clock gates.
29   Step 2 kept the clones and hold buffers, low      A0's hold buffers and delay buffers are      runs r19, r27 (B0), the pre_cts log line
     yet said that the hooks find the design           removed with the tree, and the clones stay.  reporting no gate cloned, and the hold buffer
     as at A0's first tree. A0's 14,574 hold           The cloning hook splits no gate of A0's      count and area in the b0 run record
     buffers (1,479.6 um2) were sized for              final database (at most 144 registers,
     A0's tree, and hold repair never removes          widest group 49.95 um in y, which B0 keeps),
     a buffer.                                         so it leaves them alone.
30   8.3 said that no path lengthens, but     low      The claim is removed. 8.3 states that such   runs r19, r27 (B0), signoff's slack at SS and FF
     rows are legalized alone. A cell pushed           nets grow by up to the pushed cell's         on the b0_eco database, with the worst setup
     from 311.0 to 309.5 um lengthens its net          movement, claims no figure, and leaves the   paths through moved cells in the b0 run record
     to a driver that stays at 312.0 um in             slowed paths to the repairs after the tree,
     the next row from 1.0 to 2.5 um.                  at global routing and in b0_eco.
31   Section 8's counts (7,980 moved cells,   high     The size target is missed and listed.        signoff's placement figure placed_cells
     5.2% of all) imply about 153,000 cells            Section 3 states the requirement of about    (153,444 in run r31) and its size check
     against the 50,000 instances of the               50,000 instances and the synthesized count   against the locked cells entry of 50,000,
     requirements.                                     against sign-off's 75,000, and section 8     which fails and stands in the pending list
                                                       the routed count against it. No logic is
                                                       removed to meet it.
==== ======================================== ======== ============================================ ==============================================

Row 15 came from the derivation of the LU array's windows (specification
section 3.1) and changes the plan's LU array from two FMAs to two FMAs plus
the mechanical unit's FMA.

Rows 16 to 21 came from a review of specification sections 2, 3 and 6
against the requirements, after the change of row 15. Each case was then
worked through the interface specification, the RTL, the reference model and
the LU schedule. The interface specification settles the bank size of row 16
and section 4 the state store order of row 20, so those rows corrected only
the text. Rows 17 and 18 would need RTL changes, and the RTL is frozen.

Rows 22 to 31 came from a review of specification section 8 (stepping B0)
against the requirements, before any B0 script was written. Each case was
then worked against the final database of run r12, the clock tree hooks and
the sign-off command's documentation, and section 8 was corrected where the
case held. Rows 24 and 26 held only in part. Row 31 leaves the size target
of section 3 missed, and the miss stands in the pending list of sign-off.
