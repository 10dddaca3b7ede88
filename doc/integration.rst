.. ==========================================================================
.. integration.rst : chip integration notes for the mme block
.. ==========================================================================

==============================
Lastovo-MME integration notes
==============================

1 Block
=======

``mme`` is a hard block with one level, ten SRAM macros inside and no
hierarchy below it at the chip level. It is timed at 900 MHz at the SS corner
(0.63 V, 100 C) and held at the FF corner for hold. Its ports, their
transfers and the control registers are given in the interface
specification. This note lists what chip integration must provide and what it
receives.

2 Hand-off views
================

The hand-off views of a stepping are built from the routed database of its
timing ECO variant (``a0_eco`` for A0, ``b0_eco`` for B0) with
``make views STEPPING=a0`` or ``make views STEPPING=b0``. ``VIEW_VARIANT``
names the variant directly, and A0 is the default. The views are written to
``build/views/<stepping>/``, which is never committed.

The views are listed below, where the corner is SS, TT or FF and the mode is
func or shift.

======================== ===================================================
file                     content
======================== ===================================================
``mme.gds``              layout, a copy of the variant's final GDS
``mme.lef``              abstract
``mme.v``                netlist for integration
``mme_<corner>.lib``     timing model of the func mode
``mme_<corner>.spef``    extracted parasitics
``mme_<mode>.sdc``       constraints of the mode with the clock tree built
======================== ===================================================

The target runs one OpenROAD session for the abstract and the netlist, then
one for each corner and one for each mode, one after another and with two
threads each, because every corner and mode session holds the whole
extracted block.

2.1 Layout, abstract and netlist
--------------------------------

The GDS holds the fill, decap and tap cells. It places the ten SRAMs as
references to cells that it does not define, because the platform ships no
layout for the fakeram macros. The chip's GDS merge must therefore allow
those cells to be missing, as the block's own flow does (``GDS_ALLOW_EMPTY``).

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. It
gives the outline, the signal pins (M4 on the west and east edges, M5 on the
north and south edges) and the VDD and VSS straps on M9 as supply pins. Every
layer from M1 to M9 is blocked over the whole outline, so the chip routes
nothing across the block.

The netlist is written by ``write_verilog`` without the fill, decap and tap
cells (LEF classes CORE SPACER and CORE WELLTAP), since they have no function
and no Liberty view. It links against the platform's cell views, and it is the
netlist that chip-level timing, equivalence and simulation read. It is not an
LVS source, because the decap cells hold transistors.

2.2 Corners and parasitics
--------------------------

The corners are those of the platform's cell Liberty files, each with the
three threshold-voltage flavours that the block uses (LVT, RVT and SLVT).
They are listed below with the conditions that the files state.

====== ============== ==============================
corner conditions     use
====== ============== ==============================
SS     0.63 V, 100 C  setup, the 900 MHz target
TT     0.70 V, 25 C   typical
FF     0.77 V, 0 C    hold
====== ============== ==============================

The fakeram macros have a single Liberty view, at 0.70 V and 25 C, which
every corner reads.

The platform has one set of extraction rules (``rcx_patterns.rules``) with a
single model, so there is no minimum or maximum RC corner. Each corner
session runs ``extract_parasitics`` with these rules, and the three SPEF
files are therefore the same extraction under each corner's name. The via
resistances come from the platform's ``setRC.tcl``, because the rules hold
none.

2.3 Timing models
-----------------

The Liberty models are written by ``write_timing_model``, one corner in each
session with only that corner's cell libraries loaded. With several corners
in one session, the fast model takes the slow corner's clock-to-output delays,
which hides hold misses at the chip.

The models are written from the func mode's constraints without
``set_driving_cell``, because ``write_timing_model`` counts the clock port's
driving cell into every arc. The make target derives that file
(``model/mme_func_undriven.sdc``) from the committed func constraints at
build time, and the committed file keeps its driving cells for sign-off.
Each session reads its own corner's SPEF with the clock tree built, so the
clock-to-output arcs include the insertion delay, and each clock port carries
the earliest and latest insertion delay of its tree. ``write_timing_model``
sets the port delays, the output loads and the timing derates aside, so the
arcs hold no on-chip variation derate, and the chip applies its own. Output
arcs are tables over the output load, and setup and hold checks are single
values.

``scan_en`` is held at 0 in the func mode and has no arc.
``sol_stamp_machine[3]`` and ``shaft_state_machine[3]`` are tied low with
eight machines a step, and have no arc either. The shift mode
has no model, so chip-level scan timing reads ``mme_shift.sdc`` with the
netlist and the SPEF.

2.4 Mode constraints
--------------------

``mme_func.sdc`` and ``mme_shift.sdc`` are written by ``write_sdc`` after the
committed constraints of the mode are read on the routed database with the
clock tree built, the SS libraries and the SS SPEF. The clocks are
propagated, and every port delay refers to the clock pin of the register
nearest the mean arrival of its clock, picked at SS as sign-off picks it
there. The files need neither the sign-off tool's ``sdc.tcl`` nor
``clock_tree_built``. They keep the block's own boundary assumptions
(``BUFx4_ASAP7_75t_R`` driving every input, 10 fF on every output), which the
chip replaces with its own drivers and loads.

With the platform's sequential Liberty files, OpenSTA passes no rising edge
through a clock gate that ``scan_en`` holds open, so in the shift mode every
gated register is left without a clock. The mode sessions therefore read
copies of those files without the condition on the clock gate's falling arc,
and the SS copies are left in ``model/``. Shift timing at the chip needs the
same change.

2.5 Estimates
-------------

The fakeram Liberty view is typical only, so every figure that rests on it
is an estimate. These are the setup and hold slack of the block's paths into
and out of the SRAMs at SS and FF, which sign-off derates by 10%, and the
SRAM pin loads in the delays at SS and FF. No port path passes an SRAM, so
the timing models rest on the SRAM view only through the typical capacitance
of the SRAM clock pins, which enters the insertion delay at SS and FF.

2.6 Figures of run r33
----------------------

The figures below were read by ``python3 scripts/view_figures.py
build/views/a0`` from the views of run r33's A0 database (variant
``a0_eco``, commit 1ef6648; ``make views STEPPING=a0``, exit status 0);
B0's are in 5.1. Sign-off of that database ends in SIGNOFF OPEN, with the
size target as its only open item. The insertion delay is that of a rising
clock edge, from the earliest to the latest sink, and the clock-to-output
delay is taken at the smallest load of the tables (1.44 fF). The SS and FF
figures are estimates, for the reason given in 2.5.

====== ============ ============ =============== ===============
corner core_clk     ctrl_clk     core_clk to     ctrl_clk to
       insertion    insertion    output          output
====== ============ ============ =============== ===============
SS     211-314 ps   59-68 ps     355-564 ps      193-240 ps
TT     171-249 ps   47-55 ps     277-422 ps      144-169 ps
FF     151-221 ps   41-48 ps     236-348 ps      115-131 ps
====== ============ ============ =============== ===============

Sign-off's own figures for the same database (run r33): setup +19.7 ps
at SS and hold +11.7 ps at FF in func mode, and a core_clk port register
skew of 31.6 ps at SS against the 55.6 ps allowed. The own check gives a
core_clk insertion of 226.6 to 314.4 ps at SS and 151.5 to 204.8 ps at
FF with the committed driving cells, and a skew of 87.9 ps at SS. Power
is 69.74 mW at TT on the bench workload, and the static drop 1.36% on
VDD and 1.62% on VSS, that is 45% and 54% of the 3% per rail budget
(estimates, 2.5). Run r33's A0 shares run r32's layout, and its ECO stage
changed the flavour of 9 more cells for hold. The table above equals the
one that r32's views gave. Run r31's views (commit 52cde5d) gave 210-304 ps
of core_clk insertion at SS.

The checks below were made on the views of run r12 (``a0_eco``) and have
not been repeated on the views of later runs.

Every clock-to-output arc is slowest at SS and fastest at FF. At the same
load, the models' clock-to-output delays were within 5.2 ps of the block's
own timing with the same constraints at every corner (four outputs checked).
Read with the committed driving cells, the mean arrival of core_clk at its
registers is 33 ps later at SS (331.1 ps against 298.2 ps), and that of
ctrl_clk 13 ps later (70.6 ps against 57.7 ps), which is the delay that the
undriven constraints keep out of the models. The reference registers picked
at SS lie within 0.5 ps of the mean clock arrival at TT and FF. With the
netlist and the SS SPEF, the written constraints give the slack that
sign-off reported for run r12 at SS (func 11.4 ps setup and 21.0 ps hold,
shift 730.6 ps setup and 21.0 ps hold).

3 Timing budgets
================

Port delays count from the mean clock arrival at the block's port registers.
The block assumes the outside budgets below and reserves the rest of the
period for itself.

=========== ============== ====================================================
ports       outside budget note
=========== ============== ====================================================
sol_*       720 ps         the route crosses the switch-matrix tile without a flop
shaft_*     500 ps
probe_*     450 ps         output only
ctrl_*      5 ns           ctrl_clk domain
scan_*      3 ns           shift mode; in func mode half the chain's clock
                           (555.5 ps on core_clk chains, 5 ns on the
                           ctrl_clk chain), the locked limits' budget
=========== ============== ====================================================

ctrl_clk is asynchronous to core_clk. The chip must give both resets for at
least 8 ctrl_clk periods with both clocks running, because the resets are
sampled synchronously.

4 Supply
========

The block takes VDD and VSS on M9 from the chip's bumps, one pair in every
40 um x 40 um tile. M8 and M9 inside the outline carry supply only. The static
drop limit is 3% of the supply per rail for the block alone.

5 Stepping B0
=============

In stepping B0 the east neighbour takes a full-height strip of 5% of the width
off the east edge. The RTL, the synthesized logic, the SRAM set and the pin
order are frozen. East pins move with the edge, with the same order and
spacing; west, north and south pins keep their coordinates. The eastmost 6%
of the A0 outline is kept free of macros and north or south pins for this
reason.

5.1 Figures of run r33
----------------------

Run r33 (commit 1ef6648) refitted B0 from its own A0 database (``make b0``:
the refit, A0's tree, routing and ECO stage with B0's settings, variant
``b0_eco``) and ran ``signoff run signoff/mme_b0.toml`` on it beside B0's
own checks (``make b0-steps``). B0's views were built from that database
(``make views STEPPING=b0``, exit status 0) and their timing models read
with ``python3 scripts/view_figures.py build/views/b0``. Power, IR drop and
every figure of the models rest on the SRAMs' typical-only and abstract
views and are estimates. Sign-off of that database ends in SIGNOFF OPEN,
with the size target as its only open item.

=============================== ==========================================
figure                          B0, run r33
=============================== ==========================================
die                             317.250 x 168.750 um, 53,536 um2
pins                            514; west, north and south pins at A0's
                                coordinates, 187 east pins shifted by
                                -16.740 um in A0's order and spacing (own
                                pin comparison: 14 of 14 pass)
setup at SS, hold at FF         +20.5 ps, +5.5 ps (sign-off, extracted),
                                TNS 0
core_clk insertion SS           226.8/259.2/304.8 ps (min/mean/max), skew
                                78.0 ps (own check, routed)
core_clk insertion FF           150.8/172.7/199.8 ps, skew 49.0 ps
SRAM clock at SS                242.4 to 275.0 ps, 16.8 ps from the
                                register mean
ctrl_clk insertion SS, FF       74.3 to 77.6 ps, 43.4 to 45.2 ps
power at TT                     69.82 mW on the bench workload (estimate)
static IR drop                  1.47% VDD, 1.63% VSS of the 3% per rail
                                budget (estimate)
utilization, SLVT share         54.3%, 6.6%
sign-off verdict                SIGNOFF OPEN mme_b0: 28 passed; open: size
DRC windows checked             280 of 544, 0 violations (sign-off's draw
                                and seeds 1 to 3)
=============================== ==========================================

B0's timing models (run r33), as in 2.6: insertion of a rising edge from
the earliest to the latest sink without the port's driving cell, and
clock-to-output at the smallest load of the tables (1.44 fF).

====== ============ ============ =============== ===============
corner core_clk     ctrl_clk     core_clk to     ctrl_clk to
       insertion    insertion    output          output
====== ============ ============ =============== ===============
SS     212-304 ps   58-66 ps     356-561 ps      188-237 ps
TT     171-243 ps   47-53 ps     279-417 ps      140-167 ps
FF     151-213 ps   41-47 ps     238-342 ps      113-129 ps
====== ============ ============ =============== ===============

The port budgets of section 3 hold for B0 unchanged; the east pins keep
their order and spacing, 16.740 um further west.

5.2 Pin tables
--------------

``doc/pins_a0.csv`` and ``doc/pins_b0.csv`` give every signal port of each
stepping with its direction, edge, layer and the centre of its pin in um
from the die's lower left corner, in the order of the outline (west from
south to north, north from west to east, east from north to south, south
from east to west); the header counts the supply straps. They are
generated by ``make pin-tables`` (scripts/pin_table.tcl) from the final
databases named in their first line, both from run r33 (commit 1ef6648).
B0's west, north and south rows equal A0's.
