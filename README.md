# Lastovo-MME

Lastovo-MME is a phase-domain machine model engine for a real-time network
solver. In every 500 ns step it takes the stator voltages of eight
permanent-magnet machines and returns each machine's trapezoidal companion
model (six conductances and three history currents), while it advances the
machines' currents, torque, speed and angle. It is an ASAP7 block timed at
900 MHz at the SS corner (0.63 V, 100 C), with ten SRAM macros, hardened flat
as the level `mme`.

![mme after detailed routing, run r09](runs/mme_r09_route.png)

## Status

This is stepping A0 after its first whole pass to GDS and sign-off. **It is
not signed off**: `signoff run signoff/mme.toml` on the routed layout of run
r09 ends "SIGNOFF FAIL mme (not signed off): 22 passed; failed: power, ir,
slack, clocks, electrical, sdc". The RTL is frozen at commit 50fcc77
(unchanged since), and the A0 outline of 330 x 165 um (die 333.99 x
168.75 um, 56,361 um2) is fixed in flow/config.mk from the routed area of run
r08 (specification, section 7.1).

Run r09 took the A0 outline to GDS with the flow of commit 7a5caf8 (clock
tree stage of commit b9a0a35): detailed routing finished with no violation
after 2 h 28 min and a peak of 48.9 GB (a swap file beside the machine's
47 GB), and `make signoff SIGNOFF_FLAGS=--record` ran whole on it, ending
"2 passed, 2 failed" (the sign-off run and the own layout figures failed;
the scan shift and the reset check passed). Run r10 has since rebuilt the
clock tree stage (clock gate clones, SLVT tree buffers, own buffers for the
SRAM clocks, the scan enable's buffer tree and the scan port buffers) and
reached global routing; it has not been routed. The figures below come from
the runs named in the table, whose records in runs/ give their commits
(bench and coverage at commit e3bfbc5, re-run whole in r09's sign-off). The
design is flat, so sign-off's timing is the flat timing.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup at SS, extracted (sign-off) | 0 ps | -32.0 ps, 6 of 40,620 endpoints, TNS -122 ps | r09 |
| hold at SS and FF, extracted (sign-off) | 0 ps | -0.9 ps on one scan input path; every other endpoint met | r09 |
| routing and DRC (sign-off) | 0 | 0 router violations; 0 DRC violations on the 116 of 578 windows that the deck ran | r09 |
| LVS (sign-off) | pass | pass (metal and vias traced to the cells' pins; the kit has no device-level deck) | r09 |
| equivalence, RTL comparison, gate-level runs (sign-off) | pass | pass; 24 of 24 gate-level runs | r09 |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | about 20,100 pins over on the unbuffered scan enable (835 ns), 16 scan ports without a buffer | r09 |
| clock-pin slew at TT (sign-off) | 60 ps | 299.6 ps on one pin | r09 |
| power (sign-off) | computed | 67.6 mW (partial run after the workload mend; not computed in the whole run) | r09 |
| static IR drop (sign-off) | 3% per rail | 1.59% (11.1 mV) in the same partial run | r09 |
| global-route overflow | 0 | 0 (M2 at 36.9% in r09, 37.1% in r10) | r09, r10 |
| cycles per machine x machines per step | at most 432 | 54 x 8 = 432 | bench workload |
| machines per step | at least 6 | 8 | bench workload |
| turnaround | at most 160 cycles | 148 cycles (worst of 32) | bench workload |
| utilization (cells, taps, macros over the core) | 51% | 51.0% routed (own check and sign-off's 50.95%) | r09 |
| SLVT share of cells | at most 35% | 4.8% routed; 6.8% with r10's SLVT tree | r09, r10 |
| instances | about 50,000 (limit file ceiling 100,000) | 141,242 synthesized, 153,223 placed after routing | r09 |
| scan chains | at most 800 flops each | 26 chains, 794 flops at most, all 26 shift through on the final database | r09 |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.8% of branches after four exclusions | bench, r09 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | bench, r09 |
| core_clk insertion delay (own check) | at most 333 ps | 553 ps at SS, 356 ps at FF routed (r09); 411 ps at SS at the tree stage (r10) | r09, r10 |
| core_clk skew (own check) | at most 111 ps | 139.9 ps at SS, 113.6 ps at FF routed (r09); 95.0 and 58.2 ps at the tree stage (r10) | r09, r10 |
| SRAM clock from the register mean (own check) | at most 55.5 ps | 39.9 ps at SS, 64.6 ps at FF routed (r09); 40.3 and 31.7 ps at the tree stage (r10) | r09, r10 |

## Closed and open

Closed at this commit:

- specification, interface specification and design review table (doc/)
- bit-accurate reference model with its self-tests and generated cases
  (model/, tests/cases/)
- full-size RTL of every unit (rtl/), frozen, and unit benches (tests/unit/)
- self-checking top-level bench: all twelve runs pass on the RTL (tb/);
  coverage and mutants pass their bars
- constraints for the `func` and `shift` modes (constraints/), with the
  crossing schemes, power window and structure exceptions in signoff/
- ORFS flow to GDS with the project's floorplan, pins, power grid, scan swap
  and stitch, clock tree (gate clones, SRAM clock buffers, scan enable tree),
  port register balancing and repair hooks (flow/)
- own checks: four-state reset simulation (scripts/reset_x_check.sh), scan
  shift through every chain (scripts/scan_shift.sh), utilization, SLVT share
  and clock figures (scripts/final_checks.tcl), floorplan and scan check
- a whole `make signoff` on the routed layout of run r09; sign-off groups
  passed there: lock, size, placement, structure, bench, design, grid,
  equiv, coverage, gatesim, mutants, crossings, lvs, parasitics, corners,
  macros, drc, rtl, exceptions, constrained, routing and goals
- power: after r09's run the workload's control clock is set to the 10 ns of
  the func mode and the bump feed points were regenerated from the A0
  floorplan (they had come from the trial outline); `signoff run --only
  power,ir` on r09's layout then passed both (67.6 mW, 1.59% drop;
  runs/r09_a0_outline.rst, section 8); the whole run has not been repeated

Open, with the reasons in signoff/pending and runs/:

- setup (-32.0 ps on 6 endpoints) and hold (-0.9 ps on one scan input) on
  r09's layout: no scripted repair on the routed database exists yet
- the scan enable's slew and the unbuffered scan ports on r09's layout; the
  tree stage mends both from r10, which has not been routed
- one clock pin at 299.6 ps of slew at TT on r09's layout, not yet read
- the core_clk insertion delay misses the own check's 333 ps (411 ps at SS
  with r10's tree); r09's routed skew and SRAM offset miss too, which r10's
  tree meets at the tree stage
- the cell count is about three times the planned 50,000 and above the
  limits file's ceiling of 100,000 (run r01 explains why)
- the limits give the scan ports no budget in the `func` mode, so the sdc
  check is open on them (early and whole runs)
- the DRC deck ran on 116 of 578 windows (sign-off's sampling); the other
  windows have not been checked
- mutant survivors are listed in runs/r05_mutants.rst
- the flow through placement in CI takes about 30 minutes at this size,
  against an aim of 20

## Running

The project needs these installed tools: `signoff` (the sign-off command,
which alone decides what is signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 (standard library only). The ASAP7 platform is used where
ORFS installs it; no kit file is copied here.

The test command is:

    make ci

It runs the model self-tests, checks that the reference cases regenerate
identically, runs the unit benches and the four-state reset check, runs
`signoff run signoff/mme.toml --only lock,design,bench,coverage,mutants`, takes the
flow through placement in its `ci` variant with the floorplan and constraint
checks, and runs `signoff run --early` on that placement. It ends with a line
`N passed, M failed`.

The project's own checks were each seen to fail on a bad input: the floorplan
check on a placement with one bank turned by 90 degrees (six failures), the
four-state reset check on a copy of the RTL without the reset of `ctrl_ack`,
and every unit bench on an expected file with one bit flipped (the unit
scripts repeat that run every time).

`make signoff` runs the flow to GDS (`make finish`) and then the whole
`signoff run signoff/mme.toml` (`make signoff-run`, with `SIGNOFF_FLAGS=--record`
to renew runs/signoff.csv), the scan shift through every chain
(`make scan-shift`), the four-state reset check and the layout figures
(`make final-checks`). It ends with a line `N passed, M failed`. It ran
whole on run r09's layout and ended "2 passed, 2 failed" (see above).

The own checks that need a layout were each seen to fail on a bad input:
`make scan-shift-broken` on a netlist with one link of chain 7 cut (it
names chain 7), and `make final-checks-bad` on a database with every cell in
SLVT and a slow clock buffer on the state store's leaf.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` (the timing-driven flow in build/flow, flow variant
`a0` by default, which sign-off reads), `make cases` (regenerates
tests/cases from the model), `make power-sources` (regenerates the bump feed
points in signoff/mme.power.toml). Build results go to build/, which is
never committed. Detailed routing at this size needs about 49 GB of memory
(run r09: 48.9 GB at 10 threads).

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
