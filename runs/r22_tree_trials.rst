.. ==========================================================================
.. r22_tree_trials.rst : run r22, where the insertion delay accumulates, and tree trials
.. ==========================================================================

===================================================================
Run r22: where core_clk's insertion accumulates, and five tree trials
===================================================================

Run r17's routed tree missed the own insertion limit of 333 ps at SS
(357.4 ps at the registers, 357.3 ps at the SRAMs). Run r22 reads where the
delay accumulates on r17's sign-off database and tries five changes of the
tree stage on r17's placement (``3_place.odb``), each run as the whole
tree stage of a copy of the flow (``make do-4_1_cts do-4_cts``, 4 to 6
threads, 17 to 18 min, beside other runs) and measured by
scripts/final_checks.tcl (``MME_CHECKS=clocks``) on the placement
estimate, against r17's own tree stage measured the same way (run r20).
The adopted pair was taken on to global routing. Nothing here is routed.

1 Where the delay accumulates
=============================

Read on r17's sign-off database with the SS SPEF and the func constraints,
in one OpenSTA session of the SS corner, as the late clock path to three
registers: the latest (384.6 ps late, with the 5% derate; ``lane[1]``'s
bank 1 read data), the median (324.9 ps) and the earliest (289.5 ps). All
three are gated. The latest::

  core_clk (in)                         27.0    27.0   north pin at (99.7, 168.6) um
  wire17106 (BUFx12f)                   23.0    50.0
  clkbuf_0_core_clk (BUFx12)            39.1    89.1   die centre (166.5, 82.9) um
  clkbuf_1_1_0 (BUFx8)                  28.2   117.3
  clkbuf_2_2_0 (BUFx8)                  29.1   146.4
  clkbuf_3_4_0 (BUFx8, 12 loads)        46.6   193.0   83.3 ps slew out
  clkbuf_leaf_110 (BUFx12)              75.9   268.9   81 um from its driver
  lane[1] gate (ICGx1, RVT)             40.8   309.7
  clkbuf_0_lane[1]...lane_clk (BUFx12)  32.5   342.2   the gated net's root buffer
  clkbuf_3_4__f_... (BUFx12)            33.8   376.0   the register leaf
  register clock pin                     8.6   384.6

Pin to die centre takes 89 ps, the macro tree above the gates 104 ps, and
below the gate every gated register sits two buffer levels deep (52 to
67 ps in the three paths), behind a gate of the smallest size. The SRAMs,
hung on a register leaf by a copy of the leaf's driver, came 20 to 55 ps
after the register mean; on the path to ``lane[1]``'s bank 1 SRAM the stub
from that copy to the 25 fF clock pin, 40.9 um, took 33.2 ps of wire delay
at SS (trial a's tree).

2 Trials
========

====== ======================================================================
trial  change (on top of the flow of commit f7cb831)
====== ======================================================================
a      the root buffer of every gated clock net taken out, the gate sized
       by its leaves (ICGx2 to ICGx5, SLVT) driving them itself
b      a, and the SRAM clock buffers made BUFx24 (largest in the library)
c      a, and the SRAM clock buffer placed beside the SRAM's pin instead
       of beside the leaf's driver
d      a, and the SRAM's leaf chosen 18 ps early of the mean
e      a, and each SRAM behind a clock gate clocked by a copy of that gate
       of its own, placed beside its clock pin (ICGx4, SLVT)
====== ======================================================================

============================ ================== ================== ==================
figure (placement estimate)  r17's tree         trial a            trial e
============================ ================== ================== ==================
core_clk SS min/mean/max     300.3/331.4/387.4  266.2/323.7/357.1  278.8/328.1/358.9
core_clk SS skew             87.1               90.8               80.0
SRAMs SS min/mean/max        332.6/356.3/384.0  324.0/345.4/378.6  313.0/327.2/344.5
SRAM offset SS / FF          52.5 / 45.8        54.9 / 46.3        16.4 / 14.9
core_clk FF min/mean/max     184.8/211.9/249.8  167.9/207.9/234.6  177.7/210.2/228.4
core_clk FF skew             65.0               66.7               50.7
gates sized, padding removed --                 212, 46            220, 116
hold buffers (two passes)    14,776             14,644             14,497
setup / hold after repair    +0.84 / +19.7      +2.54 / +19.44     +2.09 / +18.19
============================ ================== ================== ==================

(ps; r17's tree figures as in run r20; its setup and hold are those of the
tree of commit 7700dba on the same placement, run r20 section 5.)

- Trial b gave the same SRAM offsets within 1 ps as trial a (for example
  53.8 against 54.6 ps for ``lane[1]``'s bank 1) and was stopped: the stub
  wire, not the buffer, sets the SRAM's delay.
- Trial c brought the worst SRAM from 54.6 to 46.8 ps and the SRAMs' worst
  to 370.6 ps, but the latest register went from 357.1 to 368.0 ps and the
  skew to 101.8 ps: the gate's net, now reaching out 40 um to the buffer,
  slowed the gate's own leaves. Not adopted.
- Trial d picked leaves 46 to 51 um away and left the worst SRAM where it
  was (54.6 ps); it was stopped after the SRAM placement. Not adopted.
- Trial e keeps trial a's gain at the registers and brings every SRAM
  within 16.4 ps of the mean at SS: the SRAM now stands one level above the
  registers of its gate, with its gate beside the pin. The builder padded
  more branches (116 delay buffers, all taken out as before), and the
  skew fell to 80.0 ps at SS and 50.7 ps at FF.

Trials a and e are adopted (flow/post_cts.tcl, "Clock gates drive their
leaves", and flow/pre_cts.tcl, "SRAM clock gates"; ``MME_GATE_DIRECT=0``
keeps the builder's gated nets). The committed code is that of the trial
with the variables renamed and a stop added for a missing gate size. B0's
refit now expects 220 clock gates (212 and the eight SRAM gates).

3 Global route of trial e
=========================

Trial e's tree database went through the flow's global route stage
(``make do-5_1_grt``, 4 threads, beside run r21's detailed route) and was
measured by scripts/final_checks.tcl, which now uses ``estimate_parasitics
-global_routing`` when a database holds global routes and neither a SPEF
nor detailed routes. r17's own global-route database was measured the same
way.

============================ ================== ================== ==================
figure (global-route est.)   r17                trial a            trial e
============================ ================== ================== ==================
core_clk SS min/mean/max     312.1/344.2/405.0  275.8/335.9/372.9  288.0/339.9/373.4
core_clk SS skew             92.9               97.0               85.4
SRAMs SS max                 406.4              403.5              356.5
SRAM offset SS / FF          62.2 / 54.8        67.6 / 59.7        16.6 / 15.8
core_clk FF max, skew        264.5, 72.3        248.1, 73.1        239.8, 55.5
overflow                     0                  0                  0
setup after repair (flow)    0.0                --                 -7.9 (1 endpoint)
============================ ================== ================== ==================

r17's routed layout gave 270.4/305.8/357.4 ps and an SRAM offset of 51.5 ps
at SS, so this estimate of the clock runs 30 to 50 ps above the extracted
figure and serves only to compare trees. Against r17 at the same stage,
trial e moves the latest register 31.6 ps and the latest SRAM 49.9 ps
earlier, with less skew at both corners. Trial a alone leaves the SRAMs
further from the mean (67.6 ps), which is why trial e was made. The
global-route repair left one setup endpoint at -7.9 ps
(``u_asm.pair_sum[51]``, on the assembly unit's sum path; r17: 0.0 ps): the
gated capture registers come earlier against their plain launch
registers. That is left to the repair after detailed routing and the ECO
stage, and is a risk for the setup margin of item d until routed.

4 Not run
=========

No trial has been detail-routed, so whether the routed insertion meets
333 ps is open until a ``make signoff`` of the commit that adopts them.
From r17's routed figures (30 ps under the placement estimate at the
registers, 27 ps at the SRAMs), trial e would give about 329 ps at the
registers and about 318 ps at the SRAMs: this is an extrapolation, not a
measurement.
