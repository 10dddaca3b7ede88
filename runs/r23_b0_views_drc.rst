.. ==========================================================================
.. r23_b0_views_drc.rst : run r23, stepping B0's hand-off views and DRC windows
.. ==========================================================================

===================================================================
Run r23: stepping B0's hand-off views and further DRC windows
===================================================================

Run r23 builds the hand-off views of stepping B0 and draws further DRC
windows of its die, both on the B0 database of run r19 (variant ``b0_eco``,
from run r18's refit of run r12's A0, tree settings of commit cc2c928). It
ran on a clone of commit f7cb831 beside the locked limits. No layout was
changed.

1 Views
=======

::

  make views STEPPING=b0 FLOW_BUILD=<r19's flow folder> VIEW_CORES=2

The target ran whole in 12 min 5 s (peak 2.7 GB): one session for the
abstract, the netlist and the GDS copy, one session for each corner (SS, TT,
FF: its own cell libraries only, the SPEF of that corner, then the timing
model from the func constraints without ``set_driving_cell``) and one
session for each mode's constraints. It wrote ``mme.gds``, ``mme.lef``,
``mme.v``, ``mme_SS.lib``, ``mme_TT.lib``, ``mme_FF.lib``, the three SPEF
files and ``mme_func.sdc``, ``mme_shift.sdc`` into ``build/views/b0/``,
which is not committed.

``python3 scripts/view_figures.py build/views/b0`` reads the three models
(the script stops with an error on a missing file, clock or arc; it was
seen to stop on an empty folder)::

  corner clock       insertion (ps)   clock to output (ps) outputs
  SS     core_clk    228.2-347.5         397.0-601.8     261
  SS     ctrl_clk     66.0-72.6          198.1-285.7     34
  TT     core_clk    182.1-272.7         308.9-457.3     261
  TT     ctrl_clk     51.8-57.1          145.5-203.8     34
  FF     core_clk    157.1-232.9         256.8-377.9     261
  FF     ctrl_clk     44.1-48.8          115.7-172.4     34

The insertion is that of a rising clock edge from the earliest to the
latest sink in each model, without the port's driving cell, and the
clock-to-output delay is taken at the smallest load of the tables
(1.44 fF). Every figure rests on the SRAMs' typical-only Liberty view
through their clock pin loads, so the SS and FF figures are estimates.
The three SPEF files are the same size, since the platform's extraction
rules hold one model for every corner (integration notes, section 2.2).

The pin table of B0 (``doc/pins_b0.csv``) was written from the same
database by ``scripts/pin_table.tcl``: 514 signal ports, 207 west (M4),
55 north (M5), 187 east (M4) and 65 south (M5), and the VDD and VSS straps
on M9 (31 shapes each).

2 DRC windows
=============

Sign-off samples 109 of B0's 544 windows of 10 um (a die of 32 x 17
windows). Three DRC-only runs drew further windows::

  signoff run signoff/mme_b0.toml --only drc --seed N -j 3 \
      --out build/signoff/drc_b0_sN -D flow=<r19's b0_eco> -D a0=<r19's a0>

====== ========= ============== ============= ======================
seed   windows   violations     stock markers distinct windows so far
====== ========= ============== ============= ======================
(r19)  109       0              64,269        109
1      109       0              65,712        187
2      109       0              65,356        242
3      109       0              65,515        284
====== ========= ============== ============= ======================

Each run took 25 to 29 min at three windows at a time and ended ``PASS
drc 3 of 3 items passed`` (SIGNOFF PARTIAL, since only drc ran). The
distinct windows were counted from the clipped window layouts that each
run keeps (the centre of each window's cell-layer shapes, on the 10 um
grid). So 284 of B0's 544 windows (52%) have been checked on r19's
layout, all with no violation; the other 260 have not been checked. The
stock markers are those of the rules that the platform's own blocks break
too, which sign-off counts and does not judge.
