# Lastovo-MME

Lastovo-MME is a phase-domain machine model engine for a real-time network
solver. In every 500 ns step it takes the stator voltages of eight
permanent-magnet machines and returns each machine's trapezoidal companion
model (six conductances and three history currents), while it advances the
machines' currents, torque, speed and angle. It is an ASAP7 block timed at
900 MHz at the SS corner (0.63 V, 100 C), with ten SRAM macros, hardened flat
as the level `mme`.

![mme after detailed routing and the ECO stage, run r21](runs/mme_r21_route.png)

## Status

This is stepping A0 with stepping B0 built once as an ECO of an older A0.
**Release 1.0 is not declared.** A0's routed database of run r21 (commit
f7cb831) has SIGNOFF PASS from the sign-off command, but its own final
checks miss the insertion limit and the tree has changed since; stepping
B0 is not signed off. The
RTL is frozen at commit 50fcc77 (unchanged since), and the A0 outline of
330 x 165 um (die 333.99 x 168.75 um, 56,361 um2) is fixed in
flow/config.mk (specification, section 7.1).

The A0 figures below come from run r21: `make signoff FLOW_CORES=15
SIGNOFF_FLAGS=--record` run whole on a clean checkout of commit f7cb831
beside the locked limits (4 h 42 min, detailed route peak 48.8 GB with a
swap file). Its sign-off run failed only on two stale pending rows (the
clock-pin slew, which now passes); on the same database, with those rows
removed (commit 36f1908), the recorded sign-off run ended "SIGNOFF PASS mme: 28 passed" (41 min; runs/signoff.csv). That PASS
is of A0's database and the sign-off command only: `make signoff` itself
ended "2 passed, 2 failed" (the first sign-off run, and the own final
checks), and the own final checks miss the core_clk insertion at SS:
354.5 ps at the registers and 349.8 ps at the SRAMs against 333 ps.

Commit 996267c, after r21, changes the tree (run r22): the gates drive
their leaves without the builder's root buffer, and each lane SRAM has a
clock gate of its own. On r17's placement that moved the latest register
31.6 ps and the latest SRAM 49.9 ps earlier at global route, and the SRAM
offset from 62.2 to 16.6 ps; it has not been routed, so no routed figure
of the current tree exists. B0's refit of an A0 database of this commit
expects 220 clock gates (`MME_A0_GATES=212` for r21's).

Stepping B0 (run r19) was routed from run r18's refit of r12's A0 with the
tree settings of commit cc2c928 and ended "SIGNOFF FAIL mme_b0: 28 passed;
failed: clocks" on 7 register clock pins at 71.1 ps (the cause that r21
removed in A0). Run r23 built B0's hand-off views from that database and
checked 284 of its 544 DRC windows (0 violations).

| target | limit | measured | run |
|---|---|---|---|
| core clock setup at SS, extracted (sign-off) | 0 ps | +17.9 ps, TNS 0 (before the ECO: -12.5 ps; r17: +6.6 ps; r12: +11.4 ps) | r21 |
| hold at SS and FF, extracted (sign-off) | 0 ps | +21.2 ps at SS, +10.0 ps at FF (r17: +10.2 ps; r12: +8.0 ps) | r21 |
| routing and DRC (sign-off) | 0 | 0 router violations; 0 DRC violations on the 116 of 578 windows that the deck ran | r21 |
| LVS (sign-off) | pass | pass (metal and vias traced to the cells' pins; the kit has no device-level deck) | r21 |
| equivalence, RTL comparison, gate-level runs (sign-off) | pass | pass; 24 of 24 gate-level runs | r21 |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | r21 |
| clock-pin slew at TT (sign-off) | 60 ps | pass (r17: 3 pins at 67.5 ps) | r21 |
| scan port buffers, port budgets (sign-off) | a buffer on each port; the locked budgets | pass | r21 |
| power (sign-off) | computed | 70.93 mW at TT on the bench workload (r17: 64.80 mW) | r21 |
| static IR drop (sign-off) | 3% per rail | 1.62% (VSS), 1.29% (VDD) | r21 |
| die area (sign-off goal) | at most 56,361 um2 | 56,360.8 um2 | r21 |
| global-route overflow | 0 | 0 | r21 |
| cycles per machine x machines per step | at most 432 | 54 x 8 = 432 | bench workload |
| machines per step | at least 6 | 8 | bench workload |
| turnaround | at most 160 cycles | 148 cycles (worst of 32) | bench workload |
| utilization (cells, taps, macros over the core) | 51 +- 1% | 51.3% routed (own check) | r21 |
| SLVT share of cells | at most 35% | 6.9% routed (own check) | r21 |
| cells | planned 141,000 (ceiling 282,000) | 141,242 synthesized, 153,871 after routing | r21 |
| scan chains | at most 800 flops each | 26 chains, all 26 shift through on the final database | r21 |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.8% of branches after four exclusions | bench (the group passed again in r21) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | bench (the group passed again in r21) |
| core_clk insertion delay (own check) | at most 333 ps | **fail**: 354.5 ps at SS (270.8/308.9 min/mean), 224.2 ps at FF; SRAMs up to 349.8 ps at SS | r21 |
| core_clk skew (own check) | at most 111 ps | 83.7 ps at SS, 61.1 ps at FF | r21 |
| SRAM clock from the register mean (own check) | at most 55.5 ps | 40.9 ps at SS, 38.5 ps at FF | r21 |

Stepping B0, run r19 (from r18's refit of r12's A0, tree settings of
commit cc2c928):

| target | limit | measured |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL: clocks (7 register clock pins, 71.1 ps at TT against 60 ps); the recorded run fails on clocks only |
| die area | at most 0.95 of A0 (53,543 um2) and 56,361 um2 | 53,536 um2 |
| setup at SS, hold at FF (sign-off) | 0 ps | +5.2 ps, +8.0 ps |
| power at TT, static IR drop | computed, 3% per rail | 64.90 mW; 1.26% VDD, 1.57% VSS |
| routing, DRC, LVS | 0, 0, pass | 0 router violations, 0 DRC on 284 of 544 windows (sign-off's 109 and three more draws, run r23), pass |
| utilization, SLVT share (own check) | 54 +- 1%, at most 35% | 53.6%, 6.4% |
| core_clk insertion, skew, SRAM offset at SS (own check) | 333, 111, 55.5 ps | **fail**: 362.5 ps (253.8/307.7 min/mean), 108.7 ps, 44.0 ps |
| pin comparison with A0, scan shift (own checks) | pass | pass, 26 of 26 chains |

## Closed and open

Closed at this commit:

- specification, interface specification and design review table (doc/),
  with the reviews of the changed LU array (rows 16 to 21) and of the B0
  plan (rows 22 to 31)
- bit-accurate reference model with its self-tests and generated cases
  (model/, tests/cases/); two self-tests are listed expected misses for the
  angle's resolution (review row 18, RTL frozen)
- full-size RTL of every unit (rtl/), frozen, and unit benches (tests/unit/)
- self-checking top-level bench: all twelve runs and the extra run
  `busy_hold` pass on the RTL (tb/); coverage and mutants pass their bars,
  and every mutant survivor is answered (runs/r13_mutants.rst)
- constraints for the `func` and `shift` modes (constraints/), with the
  scan ports' func budget of half the chain's clock
- ORFS flow to GDS with the project's floorplan, pins, power grid, scan swap
  and stitch, clock tree (gate clones, macro-tree groups, padding removal,
  SRAM clock buffers, scan enable tree, scan port buffers), port register
  balancing and repair hooks (flow/)
- the timing ECO stage on the routed database (`make eco`, flow/eco.tcl):
  its swap mode mends setup on the routed layout to a 15 ps margin (r21:
  -12.5 to +17.9 ps at sign-off)
- clock-pin slew at TT in A0 (r21: pass with the builder's default leaves)
- hand-off views of both steppings (`make views`, run r21 for A0 and r23
  for B0), pin tables with coordinates (`make pin-tables`, doc/pins_*.csv)
- CI in about 17 minutes (run r16; 16 min on a clean clone of commit f1d2303, and 15 min on one of commit
  996267c with an empty HOME, 8 passed, 0 failed)
- own checks: four-state reset simulation, scan shift through every chain,
  utilization against the stepping's target, SLVT share and clock figures,
  floorplan and scan check, and the pin comparison between the steppings
  (scripts/pin_compare.tcl)
- stepping B0's plan (specification section 8), its refit from A0's
  database (eco/, run r18) and its route, finish, ECO and sign-off
  configuration, run once end to end (run r19), with the pin comparison
  and scan shift passing on B0

Open, with the reasons in signoff/pending and runs/:

- core_clk insertion at SS, own limit 333 ps: A0 r21 354.5 ps at the
  registers and 349.8 ps at the SRAMs, B0 r19 362.5 ps. Run r22 found the
  delay in the pin-to-centre trunk (89 ps), the macro tree above the gates
  (104 ps) and two buffer levels under every gate, with the lane SRAMs at
  the end of long stubs; commit 996267c takes one level out under every
  gate and gives each lane SRAM a gate of its own (-31.6 ps and -49.9 ps at
  global route on r17's placement) but has not been routed
- setup after global route of the new tree: one endpoint at -7.9 ps
  before the ECO stage (r22); r21's ECO stage gave +17.9 ps on the old tree
- `make signoff` takes 4 h 42 min for A0 alone (r21), over the 4 hours
  asked of A0 and far from a release run of A0 and B0 in one session;
  `make signoff` does not build B0
- detailed routing peaks at 48.8 GB (r21) on a 47 GB machine and needs a
  swap file; the cause is not the thread count, the allocator or the stored
  routes (run r15), and no setting was found that bounds it
- the ECO stage's routed mode (`ECO_ROUTE=1`) passes its DRT-1231 stop on
  retry but has not converged (run r15: 4,292 router violations in its third
  pass when it was stopped); not retried since
- DRC windows: A0 r21 195 to 198 of 578 (sign-off's draw and seed 1, run
  r21), B0 r19 284 of 544 (run r23), all with 0 violations; the other
  windows have not been checked
- stepping B0 was routed and signed off once (run r19, from r12's A0 with
  the older tree): FAIL on the clock-pin slew; it has not been rebuilt from
  r21's A0 or from the current tree
- release 1.0 is not declared; the hand-off views exist for r21's A0 and
  r19's B0 (integration notes, sections 2.6 and 5.1)

## Running

The project needs these installed tools: `signoff` (the sign-off command,
which alone decides what is signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 (standard library only). The ASAP7 platform is used where
ORFS installs it; no kit file is copied here.

The test command is:

    make ci

It runs the model self-tests, checks that the reference cases regenerate
identically, runs the unit benches and the four-state reset check, and runs
`signoff run signoff/mme.toml --only lock,design,bench,coverage,mutants`,
beside the flow through placement in its `ci` variant (no timing-driven or
routability-driven placement and no design repair, since no CI check reads
slack or congestion). On that placement it then runs the floorplan and
constraint checks (`make ci-checks`) beside `signoff run --early`. Each
step's log is printed in order at the end, before a line `N passed, M
failed`. It took 16 min 52 s in run r16.

The project's own checks were each seen to fail on a bad input: the floorplan
check on a placement with one bank turned by 90 degrees (six failures), the
four-state reset check on a copy of the RTL without the reset of `ctrl_ack`,
and every unit bench on an expected file with one bit flipped (the unit
scripts repeat that run every time).

`make signoff-a0` runs the flow to GDS (`make finish`), the timing ECO
stage on the routed database (`make eco`, into the flow variant `a0_eco`;
`make eco ECO_ROUTE=1` for the mode with new cells and rerouting), and then
the whole `signoff run signoff/mme.toml` on the ECO variant (`make
signoff-run`, with `SIGNOFF_FLAGS=--record` to renew runs/signoff.csv), the
scan shift through every chain (`make scan-shift`), the four-state reset
check and the layout figures (`make final-checks`). It ends with a line `N
passed, M failed`. Up to commit d4671e3 this was `make signoff`, which ran
whole from a clean checkout in runs r21 and r24.

`make signoff` is the release run of both steppings: A0 as above, then
A0's sign-off steps beside B0's flow (`make b0`, which needs only A0's
final database), then B0's steps (`signoff run signoff/mme_b0.toml`, the
scan shift and final checks of B0, and the pin comparison). Logs of the
parallel part go to build/release/. It has not yet run whole.

The own checks that need a layout were each seen to fail on a bad input:
`make scan-shift-broken` on a netlist with one link of chain 7 cut (it
names chain 7), `make final-checks-bad` on a database with every cell in
SLVT and a slow clock buffer on the state store's leaf, the utilization
check against a target away from the measured value, and `make
pin-compare-bad` on a copy of the B0 placement with one west pin moved.

Stepping B0 is built as an ECO on A0's final database: `make b0-refit`
(eco/b0_refit.tcl) takes out fill, tree, hold buffers and wiring, cuts the
die to 317.25 um, moves the 187 east pins by -16.740 um and brings the
cells in by least squared movement, and `make b0-cts b0-grt b0-route
b0-finish b0-eco` (or `make b0`) runs A0's flow and ECO stage on it, with
the settings of eco/b0.mk. `make pin-compare` holds the kept pins to A0's
coordinates. signoff/mme_b0.toml is B0's sign-off configuration.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` (the timing-driven flow in build/flow, flow variant
`a0` by default, which sign-off reads), `make cases` (regenerates
tests/cases from the model), `make power-sources` (regenerates the bump feed
points in signoff/mme.power.toml). Build results go to build/, which is
never committed. Detailed routing held 48 to 49 GB on the 47 GB machine up
to run r21 and needed a swap file; the grid's M1-M2 vias at a coarser
pitch (commit d4671e3, run r25) took 13 GB off the first pass. Whether the
whole route now fits without swap is measured in run r24.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM simulation models |
| model/ | reference model and case generator |
| tb/ | top-level bench |
| tests/ | generated cases and unit benches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | schedule generator, own checks, layout picture |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | runs table, run records and the layout picture |
