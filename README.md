# Lastovo-MME

Lastovo-MME is a phase-domain machine model engine for a real-time network
solver. In every 500 ns step it takes the stator voltages of eight
permanent-magnet machines and returns each machine's trapezoidal companion
model (six conductances and three history currents), while it advances the
machines' currents, torque, speed and angle. It is an ASAP7 block timed at
900 MHz at the SS corner (0.63 V, 100 C), with ten SRAM macros, hardened flat
as the level `mme`.

![mme (stepping A0) after detailed routing and the ECO stage, run r31 (commit 52cde5d)](runs/mme_r31_route.png)

## Status

This is stepping A0 with stepping B0 built as an ECO of A0's final
database. **The design is not signed off.** Commit 52cde5d mends two RTL
faults of release 1.0 (a control bank access that met a swap strobe in
its decode cycle reached the wrong bank, and a strobe or torque update at
the last edge of the synchronized core reset took effect), places the
north and south pins from A0's core width, and takes the locked limits
with the requirements' planned size of about 50,000 instances. Run r31,
`make signoff FLOW_CORES=15 SIGNOFF_FLAGS=--record` of that commit on a
clean checkout beside the locked limits with an empty build folder, built
and signed A0 and then stopped in B0's refit on a fixed clock gate count
(fixed in commit 3c2bdbd):

- A0: "SIGNOFF FAIL mme: 26 passed; failed: clocks; open: size". One
  register clock pin has 64.6 ps of slew at TT against 60 ps
  (`u_lu.obs_torque[29]`, 38 um from its leaf buffer), and the size check
  fails as listed in signoff/pending (128,423 synthesized cells counted
  against 75,000). Every other check passed, and so did every own script:
  scan shift through all 26 chains, the four-state reset check and the
  final checks (core_clk insertion at SS 303.2 ps against 333 ps).
- B0: no B0 of commit 52cde5d has been signed off. `make b0` of commit
  3c2bdbd on r31's A0 database was still routing when this commit was
  made, so it has no result (runs/r31_make_signoff.rst, section 3).

Release 1.0 (run r30, commit 2d977d7) was signed off against the earlier
limits, with the RTL faults above; its figures are in
runs/r30_make_signoff.rst. The size target cannot be met without removing
logic, so no layout of this design can give SIGNOFF PASS against the
locked limits; the best result is SIGNOFF OPEN with the size as its only
open item. The RTL is frozen at commit 52cde5d, and the A0 outline of
330 x 165 um (die 333.99 x 168.75 um, 56,361 um2) is fixed in
flow/config.mk (specification, section 7.1). Every figure below is from
run r31 unless its row names another source. Commits after 52cde5d change
the B0 refit's gate check (3c2bdbd), the bench (three extra runs), the
floorplan check, CI's case list and documents; none of them changes A0's
flow.

Stepping A0, run r31 (commit 52cde5d), against run r30 (release 1.0):

| target | limit | r31 | r30 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL mme: 26 passed; failed: clocks; open: size (recorded) | SIGNOFF PASS mme: 28 passed, against `cells = 282000` |
| core clock setup at SS, extracted (sign-off) | 0 ps | +24.0 ps, TNS 0 (before the ECO stage: -24.9 ps); TT +124.4 ps, FF +158.6 ps | +16.8 ps |
| hold at SS and FF, extracted (sign-off) | 0 ps | +30.9 ps at SS, +6.6 ps at FF | +26.9 ps, +1.3 ps |
| shift mode setup at SS (sign-off) | 0 ps | +700.5 ps | +750.3 ps |
| clock-pin slew at TT (sign-off) | 60 ps | **64.6 ps, missed** on one pin of 19,948 | 34.8 ps |
| routing and DRC (sign-off) | 0 | 0 router violations; 0 DRC violations on the 116 of 578 windows that the deck ran, and on 302 of 578 with three seeds | the same, 292 of 578 with seeds |
| LVS (sign-off) | pass | pass (metal and vias traced to the cells' pins; the kit has no device-level deck) | pass |
| equivalence, RTL comparison, gate-level runs (sign-off) | pass | pass; 24 of 24 gate-level runs | pass |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass | pass |
| scan port buffers, port budgets (sign-off) | a buffer on each port; the locked budgets | pass; core_clk port register skew 39.2 ps at SS | pass; 28.7 ps |
| power (sign-off) | computed | 69.76 mW at TT on the bench workload (clock 13.74 mW) | 69.65 mW |
| static IR drop (sign-off) | 3% per rail | 1.62% (VSS), 1.36% (VDD) | 1.60%, 1.41% |
| die area (sign-off goal) | at most 56,361 um2 | 56,360.8 um2 | the same |
| global-route overflow | 0 | 0 | 0 |
| cycles per machine x machines per step | at most 432 | 54 x 8 = 432 (bench workload) | the same |
| machines per step | at least 6 | 8 (bench workload) | the same |
| turnaround | at most 160 cycles | 148 cycles, worst of 32 (bench workload) | the same |
| utilization (cells, taps, macros over the core) | 51 +- 1% | 51.5% routed (own check) | 51.5% |
| SLVT share of cells | at most 35% | 6.7% routed (own check) | 6.6% |
| instances (sign-off size check) | about 50,000 planned; at most 75,000 synthesized cells, buffers and ties aside | **missed**: 128,423 counted (141,672 synthesized in all), 153,444 after routing; listed in signoff/pending | 141,242 synthesized, 153,175 routed |
| scan chains | at most 800 flops each | 26 chains, all 26 shift through on the final database | the same |
| RTL coverage (sign-off) | 90% of lines and branches | 100% of lines, 99.8% of branches after four exclusions | the same |
| mutants (sign-off) | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | the same |
| core_clk insertion delay (own check) | at most 333 ps | 303.2 ps at SS (225.4/258.0 min/mean), 204.0 ps at FF; SRAMs up to 278.5 ps at SS | 315.6 ps |
| core_clk skew (own check) | at most 111 ps | 77.9 ps at SS, 53.7 ps at FF | 90.2 ps |
| SRAM clock from the register mean (own check) | at most 55.5 ps | 20.6 ps at SS, 18.9 ps at FF | 20.5 ps |
| detailed route memory | fits 47 GB without swap | 39.7 GB peak in the router | 39.2 GB |

Stepping B0 of release 1.0, run r30 (commit 2d977d7, the RTL before
52cde5d, refitted from run r30's A0), against run r29 (the same tree
refitted from r28's A0, not a release run):

| target | limit | r30 | r29 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS mme_b0: 29 passed (recorded) | SIGNOFF PASS mme_b0: 30 passed (not recorded) |
| die area | at most 0.95 of A0 (53,543 um2) and 56,361 um2 | 53,536 um2 (317.25 x 168.75 um) | the same |
| setup at SS, hold at FF (sign-off) | 0 ps | +11.3 ps, TNS 0; +9.2 ps | +21.7 ps, TNS 0; +5.1 ps |
| power at TT, static IR drop | computed, 3% per rail | 69.76 mW (clock 13.77); 1.48% VDD, 1.61% VSS | 69.69 mW; 1.39%, 1.61% |
| routing, DRC, LVS, frozen logic and pins | 0, 0, pass, pass | 0; 0 on sign-off's 109 of 544 windows (283 of 544 with three seeds); pass; pass | the same, without seeds |
| clock-pin slew at TT (sign-off) | 60 ps | 34.0 ps | 39.6 ps |
| utilization, SLVT share (own check) | 54 +- 1%, at most 35% | 54.2%, 6.6% | 54.2%, 6.7% |
| core_clk insertion at SS (own check) | 333 ps | 308.8 ps (227.9/270.3 min/mean); SRAMs up to 275.0 ps; 206.5 ps at FF | 308.9 ps |
| core_clk skew, SRAM offset at SS (own check) | 111 ps, 55.5 ps | 80.9 ps, 17.4 ps | 82.0 ps, 17.7 ps |
| pin comparison with A0, scan shift (own checks) | pass | pass (14 of 14), 26 of 26 chains | the same |
| B0's detailed route | fits 47 GB without swap | 1 h 13.5 min, peak 39.2 GB | 1 h 11.3 min, 39.1 GB |
| `make signoff` of both steppings, wall time | 6.5 h at 15 cores | 4 h 56 min 52 s | (r28: 5 h 54.5 min) |

## Closed and open

Closed at this commit:

- specification, interface specification and design review table (doc/),
  with the reviews of the changed LU array (rows 16 to 21) and of the B0
  plan (rows 22 to 31)
- bit-accurate reference model with its self-tests and generated cases
  (model/, tests/cases/); two self-tests are listed expected misses for the
  angle's resolution (review row 18, RTL frozen)
- full-size RTL of every unit (rtl/), frozen at commit 52cde5d, and unit
  benches (tests/unit/); the swap deferred in the cycle in which a control
  bank access is granted, and `sol_step` and `shaft_torque_valid` cleared
  at the edges of the synchronized core reset (52cde5d)
- the interface specification's statements on the core reset outputs,
  the contexts and stamp stage, the spacing, `sol_step`, the registers,
  the bank of a held machine and cycle counting, and the specification's
  ECO margins (commit 782d0a4)
- self-checking top-level bench: all twelve runs and the extra runs
  `busy_hold`, `swap_read`, `swap_write` and `reset_edge` pass on the RTL
  (tb/); coverage and mutants pass their bars, and every mutant survivor is
  answered (runs/r13_mutants.rst). `swap_read` and `swap_write` sweep a
  swap strobe across a control access to a shadow bank word, and
  `reset_edge` gives a strobe and a torque update at the last edge of the
  synchronized core reset; all three fail on release 1.0's RTL (commit
  2d977d7) and pass on commit 52cde5d (`make tb-tests`, Icarus)
- constraints for the `func` and `shift` modes (constraints/), with the
  scan ports' func budget of half the chain's clock
- ORFS flow to GDS with the project's floorplan, pins, power grid, scan swap
  and stitch, clock tree (gate clones, macro-tree groups, padding removal,
  SRAM clock buffers, scan enable tree, scan port buffers), port register
  balancing and repair hooks (flow/)
- the timing ECO stage on the routed database (`make eco`, flow/eco.tcl):
  its swap mode mends setup on the routed layout to a 15 ps margin (r31:
  A0 -24.9 to +15.3 ps, 699 swaps)
- release 1.0: `make signoff` of both steppings run whole as one command
  from a clean checkout of commit 2d977d7 (run r30, 4 h 56 min 52 s at 15
  cores, peak 40.2 GB, no swap), with SIGNOFF PASS for mme and mme_b0
  against the earlier limits (`cells = 282000`), on the RTL with the two
  faults that 52cde5d mends
- north and south pins at fractions of A0's core width, the clock at the
  chain border nearest the centre of the lane band (core_clk at 171.228
  um), held by the floorplan check's `pin_spans` (commits 52cde5d and
  74f76b5)
- the core_clk insertion limit of 333 ps at SS (r31: A0 303.2 ps; r30: A0
  315.6 ps, B0 308.8 ps), with BUFx16f tree levels and the trunk on M6 and
  M7 (commit 9e9d026, run r29)
- stepping B0's plan (specification section 8), its refit from A0's
  database by least squared movement (eco/), its route, finish, ECO and
  sign-off configuration, and the pin comparison with A0 (r30: 14 of 14);
  the refit's check of the start database's clock gates against the
  synthesized netlist (commit 3c2bdbd)
- hand-off views: A0 from r31's final database (`make views STEPPING=a0`,
  exit status 0; integration notes, section 2.6), B0 from release 1.0's
  (run r30; section 5.1); pin tables with coordinates (doc/pins_a0.csv
  from r31, whose north and south rows moved with 52cde5d; doc/pins_b0.csv
  from r30)
- the detailed router's memory: the M1-M2 rail vias of the grid held 13 GB
  of it (run r25); at one cut every 0.54 um each route peaks at about
  39.2 GB without swap (run r30)
- CI in about 13 to 17 minutes (run r16; `make ci` on a clean clone of
  commit e915b02 with an empty HOME: 8 passed, 0 failed, 15 min 04 s,
  beside B0's flow; the commits after it change documents and runs/ only)
- own checks: four-state reset simulation, scan shift through every chain,
  utilization against the stepping's target, SLVT share and clock figures,
  floorplan and scan check, and the pin comparison between the steppings
  (scripts/pin_compare.tcl)
- the stop of B0's tree stage (signal 11 in the design repair, run r27):
  post_cts.tcl took tree buffers out behind the resizer's back; it now
  uses the resizer's buffer removal (commit 321585f)

Open, with the reasons in runs/ and the pending items in signoff/pending:

- the requirements' size of about 50,000 instances is missed in both
  steppings: sign-off's size check counts 128,423 synthesized cells
  against the 75,000 that it allows (`mme:size` and `mme_b0:size`
  pending; specification, section 3). No logic is removed to meet it, so
  no run of this design can end in SIGNOFF PASS
- A0's clock-pin slew at TT: 64.6 ps against 60 ps on
  `u_lu.obs_torque[29]`, a register that the tree builder put in a leaf
  38 um from its buffer (r31, runs/r31_make_signoff.rst section 2). Not
  mended; the ECO stage's default mode changes no wire
- no `make signoff` of the present commits has run whole: r31's ran A0
  whole and stopped in B0's refit (fixed in 3c2bdbd), and `make b0` of
  3c2bdbd on r31's A0 had not ended when this was committed, so B0 of the
  present RTL has no sign-off result. Its global route began its repair at
  -821 ps in lane 3 and its incremental route then ran for over 48 min
  (not traced)
- hold at FF in A0 is +6.6 ps (r31: register to lane 1 bank 1 SRAM
  `addr_in[1]`), positive and under the +8.0 ps margin that the project
  keeps. Not mended; a threshold-voltage swap for hold in the ECO stage
  is an idea, not built
- the ECO stage's routed mode (`ECO_ROUTE=1`) passes its DRT-1231 stop on
  retry but has not converged (run r15: 4,292 router violations in its third
  pass when it was stopped); not retried since
- DRC windows: r31's A0 is clean on 302 of its 578 windows (sign-off's
  draw and seeds 1 to 3), r30's layouts on 292 of 578 (A0) and 283 of 544
  (B0). The other windows have not been checked
- the latest core_clk registers of r29 and r30 sat under the lane and trig
  gate clones of 142 to 144 registers, whose ICGx5 drives its leaf buffers
  with about 110 ps of slew at SS (r29); r31's A0 skew at SS is 77.9 ps
  against 111 ps. Cloning at 75 registers (trial t5 of r29) left three
  gates 17 to 32 ps late at their clock pins (cause not traced) and was
  not adopted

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
check on a placement with one bank turned by 90 degrees (six failures) and,
for its pin spans, on CI's placement with release 1.0's north and south pins
(`make floorplan-check-bad`: 57 of 120 pins outside their spans), the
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
final database), then B0's steps (`make b0-steps`: `signoff run
signoff/mme_b0.toml` in the background, with the scan shift and final
checks of B0 and the pin comparison beside it). Logs of the parallel
parts go to build/release/. It ran whole in run r28 (5 h 54.5 min at 15
cores) and in the release run r30 (4 h 56 min 52 s at 15 cores). In run
r31 (commit 52cde5d) it ran A0 whole and stopped in B0's refit after 3 h
10 min 45 s.

The own checks that need a layout were each seen to fail on a bad input:
`make scan-shift-broken` on a netlist with one link of chain 7 cut (it
names chain 7), `make final-checks-bad` on a database with every cell in
SLVT and a slow clock buffer on the state store's leaf, the utilization
check against a target away from the measured value, `make
pin-compare-bad` on a copy of the B0 placement with one west pin moved, and
B0's refit on a synthesized netlist with one clock gate more than A0's
database holds (run r31).

Stepping B0 is built as an ECO on A0's final database: `make b0-refit`
(eco/b0_refit.tcl) takes out fill, tree, hold buffers and wiring, cuts the
die to 317.25 um, moves the 187 east pins by -16.740 um and brings the
cells in by least squared movement, and `make b0-cts b0-grt b0-route
b0-finish b0-eco` (or `make b0`) runs A0's flow and ECO stage on it, with
the settings of eco/b0.mk. `make pin-compare` holds the kept pins to A0's
coordinates. signoff/mme_b0.toml is B0's sign-off configuration.

`make tb-tests` runs the extra bench runs `swap_read`, `swap_write` and
`reset_edge` with Icarus (`TB_RTL=DIR` for another copy of the RTL); the
sign-off command runs them with coverage and mutants.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` (the timing-driven flow in build/flow, flow variant
`a0` by default, which sign-off reads), `make cases` (regenerates
tests/cases from the model), `make power-sources` (regenerates the bump feed
points in signoff/mme.power.toml). Build results go to build/, which is
never committed. Detailed routing held 48 to 49 GB on the 47 GB machine up
to run r21 and needed a swap file; the grid's M1-M2 vias at a coarser
pitch (commit d4671e3, run r25) took 13 GB off the first pass, and run
r24's whole route peaked at 39.5 GB with no swap in use.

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
| signoff/ | sign-off configuration and locked limits (open items, when any, in signoff/pending) |
| runs/ | runs table, run records and the layout picture |
