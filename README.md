# Lastovo-MME

Lastovo-MME is a phase-domain machine model engine for a real-time network
solver. In every 500 ns step it takes the stator voltages of eight
permanent-magnet machines and returns each machine's trapezoidal companion
model (six conductances and three history currents), while it advances the
machines' currents, torque, speed and angle. It is an ASAP7 block timed at
900 MHz at the SS corner (0.63 V, 100 C), with ten SRAM macros, hardened flat
as the level `mme`.

![mme (stepping A0) after detailed routing and the ECO stage, run r32 (commit b79dc96); runs r33 (commit 1ef6648) and r34 (commit 933b200) have the same database](runs/mme_r32_route.png)

## Status

This is stepping A0 with stepping B0 built as an ECO of A0's final
database. **The design is not signed off**, and cannot be against the
locked limits: the requirements plan about 50,000 instances, sign-off's
size check counts 128,423 synthesized cells against the 75,000 that it
allows, and no logic is removed to meet it (signoff/pending,
specification section 3). The best verdict is therefore SIGNOFF OPEN with
the size as its only open item.

Run r33 is `make signoff FLOW_CORES=15 SIGNOFF_FLAGS=--record` of commit
1ef6648 on a clean clone beside the locked limits. Its build folder was
seeded with run r32's A0 flow results up to the final database before the
ECO stage, whose inputs did not change, so the command ran A0's ECO stage
and sign-off steps and the whole of B0 (runs/r33_make_signoff.rst). Commit 1ef6648 adds
threshold-voltage swaps for hold to the ECO stage and has B0's repair
after global routing aim 35% under each slew limit (r32's B0 missed the
slew limit on one routed net by 0.3 ps).

Run r34 is the same command of commit 933b200, whose flow is that of
1ef6648, run whole on a clean clone with an empty build folder in 5 h 34
min 26 s (runs/r34_make_signoff.rst). Every A0 database, from synthesis to
the ECO stage, has the MD5 sum of r33's, and A0's sign-off report equals
r33's. B0's placement and netlist after global routing are r33's, but its
route guides differ in a few nets, so its routed layout is its own.

- A0 (r33 and r34): "SIGNOFF OPEN mme (not signed off): 27 passed; open: size". Every
  own script passed: scan shift through all 26 chains, the four-state
  reset check and the final checks.
- B0 (r33 and r34): "SIGNOFF OPEN mme_b0 (not signed off): 28 passed; open: size".
  Every own script passed: scan shift, final checks and the pin
  comparison with A0 (14 of 14).

The RTL is frozen at commit 52cde5d, which mends two faults of release 1.0
(run r30, commit 2d977d7, signed off against the earlier limits): a
control bank access that met a swap strobe in its decode cycle reached the
wrong bank, and a strobe or torque update at the last edge of the
synchronized core reset took effect. The A0 outline of 330 x 165 um (die
333.99 x 168.75 um, 56,361 um2) is fixed in flow/config.mk
(specification, section 7.1). Every A0 figure below is from run r33,
and equals run r34's, unless its row names another source.

Stepping A0, run r33 (commit 1ef6648), against run r32 (commit b79dc96).
Both runs share A0's flow results; r33 differs in the ECO stage's hold
swaps:

| target | limit | r33 | r32 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN mme: 27 passed; open: size (recorded) | the same |
| core clock setup at SS, extracted (sign-off) | 0 ps | +19.7 ps, TNS 0 (before the ECO stage: +7.2 ps); TT +114.6 ps, FF +156.1 ps | the same |
| hold at SS and FF, extracted (sign-off) | 0 ps | +38.2 ps at SS, +11.7 ps at FF | +33.1 ps, +7.2 ps |
| shift mode setup at SS (sign-off) | 0 ps | +728.3 ps | the same |
| clock-pin slew at TT (sign-off) | 60 ps | 41.8 ps | the same |
| routing and DRC (sign-off) | 0 | 0 router violations; 0 DRC violations on the 116 of 578 windows that the deck ran, and on 301 of 578 with seeds 1 to 3 | 0 on 116 of 578 |
| LVS (sign-off) | pass | pass (metal and vias traced to the cells' pins; the kit has no device-level deck) | pass |
| equivalence, RTL comparison, gate-level runs (sign-off) | pass | pass; 24 of 24 gate-level runs | the same |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass (worst slew 302.9 ps at SS, 17.1 ps under the limit) | pass |
| scan port buffers, port budgets (sign-off) | a buffer on each port; the locked budgets | pass; core_clk port register skew 31.6 ps at SS | the same |
| power (sign-off) | computed | 69.74 mW at TT on the bench workload (clock 13.75 mW) | the same |
| static IR drop (sign-off) | 3% per rail | 1.62% (VSS), 1.36% (VDD) | the same |
| die area (sign-off goal) | at most 56,361 um2 | 56,360.8 um2 | the same |
| global-route overflow | 0 | 0 | 0 |
| cycles per machine x machines per step | at most 432 | 54 x 8 = 432 (bench workload) | the same |
| machines per step | at least 6 | 8 (bench workload) | the same |
| turnaround | at most 160 cycles | 148 cycles, worst of 32 (bench workload) | the same |
| utilization (cells, taps, macros over the core) | 51 +- 1% | 51.5% routed (own check) | the same |
| SLVT share of cells | at most 35% | 6.6% routed (own check) | the same |
| instances (sign-off size check) | about 50,000 planned; at most 75,000 synthesized cells, buffers and ties aside | **missed**: 128,423 counted (141,672 synthesized in all), 153,433 after routing; listed in signoff/pending | the same |
| scan chains | at most 800 flops each | 26 chains, all 26 shift through on the final database | the same |
| RTL coverage (sign-off) | 90% of lines and branches | 100% of lines, 99.8% of branches after four exclusions | the same |
| mutants (sign-off) | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | the same |
| core_clk insertion delay (own check) | at most 333 ps | 314.4 ps at SS (226.6/259.8 min/mean), 204.8 ps at FF; SRAMs up to 275.6 ps at SS | the same |
| core_clk skew (own check) | at most 111 ps | 87.9 ps at SS, 53.3 ps at FF | the same |
| SRAM clock from the register mean (own check) | at most 55.5 ps | 20.5 ps at SS, 14.1 ps at FF | the same |
| detailed route memory | fits 47 GB without swap | 40.9 GB peak (r32's route) | 40.9 GB |

Stepping B0, run r34 (commit 933b200, refitted from run r34's A0, which
is r33's), against run r33 (commit 1ef6648):

| target | limit | r34 | r33 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN mme_b0: 28 passed; open: size (recorded) | the same |
| die area | at most 0.95 of A0 (53,543 um2) and 56,361 um2 | 53,536 um2 (317.25 x 168.75 um) | the same |
| setup at SS, hold at FF (sign-off) | 0 ps | +19.4 ps, TNS 0; +5.6 ps (an SRAM address input, estimate) | +20.5 ps; +5.5 ps |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | pass (worst slew 274.2 ps at SS) | pass (270.6 ps) |
| power at TT, static IR drop | computed, 3% per rail | 69.81 mW (clock 13.81); 1.47% VDD, 1.63% VSS | 69.82 mW; the same |
| routing, DRC, LVS, frozen logic and pins | 0, 0, pass, pass | 0; 0 on sign-off's 109 of 544 windows; pass; pass | 0; 0 on 109 of 544, and on 280 of 544 with seeds 1 to 3; pass; pass |
| clock-pin slew at TT (sign-off) | 60 ps | 44.0 ps | 43.8 ps |
| utilization, SLVT share (own check) | 54 +- 1%, at most 35% | 54.3%, 6.6% | the same |
| core_clk insertion at SS (own check) | 333 ps | 305.8 ps (226.4/258.8 min/mean); SRAMs up to 275.6 ps; 200.4 ps at FF | 304.8 ps |
| core_clk skew, SRAM offset at SS (own check) | 111 ps, 55.5 ps | 79.4 ps, 17.1 ps | 78.0 ps, 16.8 ps |
| pin comparison with A0, scan shift (own checks) | pass | pass (14 of 14), 26 of 26 chains | the same |
| B0's detailed route | fits 47 GB without swap | 1 h 06.9 min, peak 41.0 GB | 1 h 24.6 min, 40.2 GB |
| `make signoff` wall time | 6.5 h at 15 cores | 5 h 34 min 26 s from an empty build folder | 3 h 12 min 15 s from A0's ECO stage on |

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
  its swap mode mends setup on the routed layout to a 15 ps margin (r33:
  A0 +7.2 to +19.7 ps, 19 swaps; B0 +1.3 to +20.5 ps, 33 swaps), and
  slows cells on paths under 15 ps of hold where their setup slack allows
  (commit 1ef6648; r33: A0 hold at FF on the stage's extraction +10.3 to
  +13.2 ps with 9 swaps, sign-off +11.7 ps against r32's +7.2 ps)
- B0's slew: the repair after global routing aims 35% under each slew
  limit in B0 (commit 1ef6648). r32's routed net13104 read 322 ps at FF
  against 228 ps on the global route's estimate; r33's B0 passes with a
  worst routed slew of 270.6 ps
- release 1.0: `make signoff` of both steppings run whole as one command
  from a clean checkout of commit 2d977d7 (run r30, 4 h 56 min 52 s at 15
  cores, peak 40.2 GB, no swap), with SIGNOFF PASS for mme and mme_b0
  against the earlier limits (`cells = 282000`), on the RTL with the two
  faults that 52cde5d mends
- `make signoff` of the present flow run whole from an empty build
  folder (run r34, commit 933b200, 5 h 34 min 26 s at 15 cores, peak
  41.3 GB, no swap): "A0 steps: pass, B0 flow: pass, B0 steps: pass",
  with SIGNOFF OPEN for mme and mme_b0, the size the only open item in
  each, and every own script passing; A0's databases have the MD5 sums
  of r33's
- north and south pins at fractions of A0's core width, the clock at the
  chain border nearest the centre of the lane band (core_clk at 171.228
  um), held by the floorplan check's `pin_spans` (commits 52cde5d and
  74f76b5)
- the core_clk insertion limit of 333 ps at SS (r33: A0 314.4 ps, B0
  304.8 ps; r31: A0 303.2 ps), with BUFx16f tree levels and the trunk
  on M6 and M7 (commit 9e9d026, run r29). A0's latest registers (310 to
  314.4 ps) are lane 0's and lane 1's bank 0 read data registers on three
  of the BUFx4 leaves for far registers (r33)
- clock-pin slew at TT: after the tree, a register more than 25 um from
  its leaf buffer moves to a near leaf of its own root or gets a BUFx4 leaf
  beside it (commit b79dc96); r31's A0 missed the 60 ps limit on one such
  register (64.6 ps), r33's A0 reads 41.8 ps and B0 43.8 ps
- stepping B0's plan (specification section 8), its refit from A0's
  database by least squared distance from targets pressed evenly over the
  lane and east bands (eco/, commit b79dc96), its route, finish, ECO and
  sign-off configuration, and the pin comparison with A0 (r33: 14 of 14);
  the refit's check of the start database's clock gates against the
  synthesized netlist (commit 3c2bdbd)
- hand-off views of both steppings from r33's final databases (`make views
  STEPPING=a0` and `STEPPING=b0`, exit status 0; integration notes,
  sections 2.6 and 5.1); pin tables with coordinates (doc/pins_a0.csv and
  doc/pins_b0.csv, from r33)
- the detailed router's memory: the M1-M2 rail vias of the grid held 13 GB
  of it (run r25); at one cut every 0.54 um each route peaks at about
  39.2 GB without swap (run r30)
- CI in about 13 to 21 minutes (run r16; `make ci` on a clean clone of
  commit 9855aec with an empty HOME: 8 passed, 0 failed, 17 min 10 s;
  the commits after it change documents and runs/ only)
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
- r34's B0 is not r33's: the refit's database differs from r33's in
  1,888 bytes while its DEF is the same, and the global route guides
  differ in a few nets (cause not traced). A0's stages repeat byte for
  byte. The integration notes' B0 views, the pin tables and the DRC
  seeds are r33's; r34's B0 pins are at r33's places (pin comparison,
  same refit DEF)
- B0's hold at FF is +5.6 ps at sign-off (r34; r33 +5.5 ps), on a register to an SRAM
  address input whose timing view is typical only, below the
  specification's A0 estimate of +8.0 ps (run r12). On the ECO stage's own
  extraction B0's worst hold stayed at -0.7 ps in r33 and -2.1 ps in r34
  through the hold swaps; in r33 that was the input `sol_volt_machine[0]`
  (r34's path was not traced), whose two buffers are already of the
  slowest flavour and whose register is clocked 43.8 ps after the port's
  reference; sign-off reads that path at +5.5 ps or more. Mending it needs
  a buffer or a tree move, so the routed ECO mode or the tree stage
- A0 keeps the 25% slew margin at global routing; its worst routed slew
  is 302.9 ps at SS (r33), 17.1 ps under the limit. B0's 35% was not
  applied to A0, because that rebuilds A0 from its placement
- the ECO stage's routed mode (`ECO_ROUTE=1`) passes its DRT-1231 stop on
  retry but has not converged (run r15: 4,292 router violations in its third
  pass when it was stopped); not retried since
- DRC windows: r33's layouts are clean on the windows of sign-off's own
  draw and of seeds 1 to 3 (A0 301 of 578, B0 280 of 544 windows); A0 of
  r34 is r33's database, and r34's B0 is clean on sign-off's own 109 of
  544 windows, with no seeds drawn. The other windows have not been
  checked
- the latest core_clk registers of r29 and r30 sat under the lane and trig
  gate clones of 142 to 144 registers, whose ICGx5 drives its leaf buffers
  with about 110 ps of slew at SS (r29); r33's A0 skew at SS is 87.9 ps
  against 111 ps (r31: 77.9 ps). Cloning at 75 registers (trial t5 of r29) left three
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
10 min 45 s. In run r32 (commit b79dc96) it ran from A0's tree stage on,
with r31's placement results in the build folder, in 5 h 05 min 39 s, and
in run r33 (commit 1ef6648) from A0's ECO stage on, with r32's A0 flow
results, in 3 h 12 min 15 s. Run r34 (commit 933b200) ran it whole from
an empty build folder in 5 h 34 min 26 s.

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
cells in by least squared distance from their A0 places pressed evenly
over the lane and east bands, and `make b0-cts b0-grt b0-route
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
