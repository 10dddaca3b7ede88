.. ==========================================================================
.. specification.rst : Lastovo-MME block specification
.. ==========================================================================

===============================
Lastovo-MME block specification
===============================

1 Design
========

Lastovo-MME evaluates a phase-domain model of permanent-magnet machines for a
real-time network solver. In every 500 ns simulation step it takes the three
stator voltages of each machine, returns the machine's trapezoidal companion
model as six conductances and three history currents, and advances the
machine's currents, torque, speed and angle. The block is built in ASAP7 and
is timed at 900 MHz (period 1.111 ns) at the SS corner (0.63 V, 100 C). It is
hardened flat as one level, ``mme``, with ten SRAM macros.

The main figures are listed below.

=========================== ======================================
item                        value
=========================== ======================================
core clock                  ``core_clk``, 1.111 ns (450 cycles a step)
control clock               ``ctrl_clk``, 10 ns, asynchronous
MAC lanes (``LANES``)       4 (legal values 3 and 4)
machines per step           2 x ``LANES`` = 8
cycles per machine          216 / ``LANES`` = 54
turnaround                  at most 160 cycles (section 6)
SRAM macros                 8 x fakeram_256x64, fakeram7_256x32, fakeram7_128x64
standard cells              146,980 at first synthesis (run r01)
flops                       19,194 at first synthesis (run r01)
=========================== ======================================

2 Numerics
==========

2.1 Companion model
-------------------

The model follows from trapezoidal integration of the flux linkage
lambda = L(theta) i + psi(theta). With k the step index, each machine
computes the quantities below.

=================== ================================================================
quantity            expression
=================== ================================================================
conductance         G(k+1) = (R + K L(theta(k+1)))^-1, K = 2/dt
currents            i(k) = G(k) v(k) + Ih(k)
history state       q(k) = q(k-1) + 2 (v(k) - R i(k))
history currents    Ih(k+1) = G(k+1) (q(k) - K psi(theta(k+1)))
torque              T(k) = p (1/2 i(k)' L'(theta(k+1)) i(k) + i(k)' psi'(theta(k+1)))
speed               w(k+1) = w(k) + (dt/J) (T(k) - T_load - B w(k))
angle               theta(k+2) = theta(k+1) + K_theta w(k+1)
=================== ================================================================

The angle that a step synthesizes at was integrated in the previous step, so
torque, speed and angle stay off the turnaround path. K_theta converts the
mechanical speed in rad/s into the electrical angle step in units of 2^-32
turn (K_theta = p dt 2^32 / (2 pi)).

Speed, angle and the history state are held in fixed point, because FP32 loses
their increments. At 1000 rad/s the FP32 ulp is 6.1e-5 rad/s, so an increment
of 3e-5 rad/s would round away. The history state q is about K = 4e6 times the
flux linkage (1.2e6 for 0.3 Wb), where the FP32 ulp of 0.125 would swallow an
update 2 R i of 0.06. The formats are below.

=========== ============================ ======================================
quantity    format                       note
=========== ============================ ======================================
theta       unsigned 32-bit              fraction of an electrical turn, wraps
w           signed Q32.32 (64 bits)      mechanical speed, rad/s
q           signed Q32.32 (64 bits)      one per phase
others      FP32                         IEEE 754 binary32, see 2.2
=========== ============================ ======================================

The angle has no fraction bits, so fx(da, 0) rounds every increment to a whole
2^-32 turn. An increment below half a unit is lost, and with p = 4 and
dt = 500 ns the angle stands still below 3.7e-4 rad/s. At a steady speed the
same rounding error is made in every step and adds up. At 1000 rad/s,
da = 1367130.5 is added as 1367130, and the angle falls behind the integral
of the speed by 0.55 units a step, or 0.1 rad electrical in 60 s. Keeping the
fraction would need a wider angle in the record and the LU array, and the RTL
is frozen, so the angle keeps this resolution.

2.2 Arithmetic
--------------

Every FP32 operation of the engine is one of the operations below. The
reference model reproduces them bit for bit.

================ ===================================================================
operation        definition
================ ===================================================================
fma(a, b, c)     a x b + c computed exactly, then rounded once
recip(x)         1 / x computed exactly, then rounded once
fx(x, s)         x x 2^s rounded to an integer, saturated to signed 64 bits
fl(n, s)         the signed integer n x 2^-s, rounded once to FP32
================ ===================================================================

The rules below hold for all of them.

* Rounding is to nearest, ties to even.
* An input with a zero exponent field (zero or subnormal) is taken as zero.
* A result is rounded to 24 significant bits with an unbounded exponent. If
  its magnitude is then below 2^-126 it is +0. A result that is exactly zero
  is +0.
* A result whose magnitude after rounding is 2^128 or more is infinity of its
  sign (0x7F800000 or 0xFF800000).
* For fma, recip and fl, an input with an exponent field of 255 (infinity or
  NaN) gives 0x7FC00000, so recip(infinity) is 0x7FC00000. recip of a zero or
  subnormal input of either sign gives 0x7F800000.
* fx saturates to -2^63 and 2^63 - 1. Infinities saturate by their sign and
  the NaN encodings give 0.

Negation of an operand is a sign-bit flip and is exact. The constants 0, 0.5,
1 and -1 are available as operands. Where the table in 2.4 writes fma(a, b, 0)
it is a rounded product, and "-a" is a flipped sign.

2.3 Harmonic synthesis
----------------------

Each of the nine entries (six of L, three of psi) is a DC term plus six
harmonic pairs of orders n_j (0 to 15). An entry's value and its angle
derivative are

  entry(theta)  = 2^-E (DC + sum_j a_j cos(n_j theta) + b_j sin(n_j theta))

  entry'(theta) = 2^-E sum_j n_j (b_j cos(n_j theta) - a_j sin(n_j theta))

where a_j, b_j and DC are signed 24-bit integers and E is the entry group's
exponent (E_L for L, E_psi for psi). The derivative is taken with respect to
the electrical angle in radians. The entry order is L11, L22, L33, L12, L13, L23 (e = 0 to 5) and psi_a, psi_b,
psi_c (0 to 2).

**Trigonometric values.** The harmonic phase is phi_j = n_j x theta modulo
2^32. The sine table holds a quarter wave in 256 words. With
V_k = round(2^22 sin(2 pi k / 1024)) for k = 0 to 256 (so V_256 = 2^22), word k
holds V_k in bits 21:0 and D_k = (V_{k+1} - V_k) / 32, rounded to nearest
with ties to even, in bits 31:22. The table is written
by the control port (interface specification, section 8), and its contents are the host's; the values
above are the ones the reference model and the bench load.

For a phase phi, with quadrant u = phi[31:30] and x = phi[29:0]:

1. r = x if u is 0 or 2, else 2^30 - x.
2. If r = 2^30, S = 2^22. Otherwise k = r[29:22], f = r[21:0] and
   S = V_k + floor(D_k x f / 2^17).
3. sin(phi) = S if u is 0 or 1, else -S.
4. cos(phi) = sin(phi + 2^30 mod 2^32).

sin and cos are signed 24-bit values with 22 fraction bits (Q1.22). The
broadcast operand of harmonic j carries four 24-bit values:

============ ================================================ ===========
field        value                                            format
============ ================================================ ===========
C            cos(phi_j)                                       Q1.22
S            sin(phi_j)                                       Q1.22
NC           floor(n_j x C / 8)                               Q4.19
NS           floor(-(n_j x S) / 8)                            Q4.19
============ ================================================ ===========

**Products.** Each lane forms one signed 24 x 24 product per cycle, exactly,
and adds it into a 52-bit accumulator without rounding. The products of one
machine are split into two passes. A pass has P products per harmonic
(P = 12 in pass 1 and 24 in pass 2), indexed q = 0 to P - 1, with pair index
m = floor(q / 2) and s = q mod 2.

===== ========= ========================= =============== ==============
pass  pair m    entry                     s = 0           s = 1
===== ========= ========================= =============== ==============
1     0 to 5    L entry m                 a x C           b x S
2     0 to 2    psi entry m               a x C           b x S
2     3 to 8    L' of L entry m - 3       b x NC          a x NS
2     9 to 11   psi' of psi entry m - 9   b x NC          a x NS
===== ========= ========================= =============== ==============

In a pass, harmonic j occupies P / LANES consecutive cycles, c = 0 to
P / LANES - 1, in the order j = 0 to 5. In cycle c lane l forms product
q = LANES x c + l and adds it into its accumulator c of that pass. Lane l
therefore owns P / LANES accumulators in each pass, and accumulator c always
belongs to the same product q. At the first harmonic, accumulator c is loaded
with 2^22 x DC_c + product, where DC_c is the lane's DC field for that
accumulator (interface specification, section 7.1). The lane adds every DC
field as stored, and the host writes 0 into the fields of odd q and of
derivatives. Coefficient and DC fields are the signed value of bits [23:0]
of their 32-bit half; bits [31:24] are ignored. Note that NS is the floor of
the negated product, which differs from the negated floor. The largest
accumulator magnitude is below 2^49 and a pair sum below 2^50, so the 52-bit
accumulators and the pair sums never wrap.

**Assembly.** Pair m of a pass is the sum of the two accumulators of q = 2m
and q = 2m + 1, which is exact. It is converted by fl with s = 22 + E for
L and psi entries and s = 19 + E for derivatives. E is taken as an unsigned
8-bit value. For physical machines E_L lies between 27 and 31 and E_psi
between 21 and 24. Mutual inductances must stay above -0.5 of the self
inductance, because the zero-sequence inductance, and with it the pivot d3,
goes to zero there.

2.4 Engine operation sequence
-----------------------------

The engine evaluates every machine by the sequence below. Each line is one
rounding. The inputs are the record fields (interface specification, section 7.2), the
voltages v_a, v_b, v_c, the load torque T_load (interface section 5) and the synthesized entries
L, psi, L', psi'. Indices 1, 2, 3 and a, b, c both name the phases.

====== ============================================================================
group  operations, in order
====== ============================================================================
i      i_a = fma(G11, v_a, fma(G12, v_b, fma(G13, v_c, Ih_a)))

       i_b = fma(G22, v_b, fma(G12, v_a, fma(G23, v_c, Ih_b)))

       i_c = fma(G33, v_c, fma(G13, v_a, fma(G23, v_b, Ih_c)))
q      u_r = fma(-R, i_r, v_r); q_r = q_r + fx(u_r, 33), for r = a, b, c
A      A_rr = fma(K, L_rr, R); A_rc = fma(K, L_rc, 0) for r /= c
Kpsi   P_r = fma(K, psi_r, 0)
LDL    r1 = recip(A11); l21 = fma(A12, r1, 0); l31 = fma(A13, r1, 0)

       d2 = fma(-l21, A12, A22); t32 = fma(-l21, A13, A23); r2 = recip(d2)

       l32 = fma(t32, r2, 0); e3 = fma(-l31, A13, A33); d3 = fma(-l32, t32, e3)

       r3 = recip(d3); m31 = fma(l21, l32, -l31)
G      G33 = r3; G23 = fma(-l32, r3, 0); G13 = fma(m31, r3, 0)

       G22 = fma(-l32, G23, r2); s1 = fma(-l21, r2, 0); G12 = fma(m31, G23, s1)

       t1 = fma(-l21, s1, r1); G11 = fma(m31, G13, t1)
y      y_r = fl(q_r - fx(P_r, 32), 32), the difference in 64-bit two's complement
Ih     Ih_a = fma(G11, y_a, fma(G12, y_b, fma(G13, y_c, 0)))

       Ih_b = fma(G22, y_b, fma(G12, y_a, fma(G23, y_c, 0)))

       Ih_c = fma(G33, y_c, fma(G13, y_a, fma(G23, y_b, 0)))
torque hp = fma(0.5, p, 0); pa_r = fma(p, i_r, 0); h_r = fma(hp, i_r, 0), for r = a, b, c

       Q_aa = fma(h_a, i_a, 0); Q_bb = fma(h_b, i_b, 0); Q_cc = fma(h_c, i_c, 0)

       Q_ab = fma(pa_a, i_b, 0); Q_ac = fma(pa_a, i_c, 0); Q_bc = fma(pa_b, i_c, 0)

       c1 = fma(L'12, Q_ab, fma(L'11, Q_aa, fma(psi'_a, pa_a, 0)))

       c2 = fma(L'13, Q_ac, fma(L'22, Q_bb, fma(psi'_b, pa_b, 0)))

       c3 = fma(L'23, Q_bc, fma(L'33, Q_cc, fma(psi'_c, pa_c, 0)))

       T = fma(1, c1, fma(1, c2, c3))
speed  wf = fl(w, 32); c0 = fma(-B, wf, -T_load); n = fma(1, T, c0)

       dw = fma(dtJ, n, 0); w = w + fx(dw, 32)
angle  wn = fl(w, 32); da = fma(K_theta, wn, 0)

       theta = theta + (fx(da, 0) mod 2^32) mod 2^32
====== ============================================================================

The new G and Ih are the companion model for the next step. q, w and theta
are the updated values, i and T are kept for observation, and wn is the speed
reported on the shaft link. Additions in fixed point are 64-bit two's
complement and wrap.

3 Units
=======

The requirements plan about 50,000 instances, and sign-off's size check
allows 1.5 times that, 75,000 synthesized cells. The design misses this
target. The first synthesis (run r01) gave 146,980 cells and 19,194 flops at
``LANES`` = 4, about three times the plan. Of the 141,672 cells of the
synthesized netlist of commit 52cde5d, sign-off's size check counts 128,423
(buffers and ties aside), and the routed database holds 153,444 (run r31).
The FP32 units map to many simple ASAP7 cells, and the flops are spread over
the units, with 4,416 (23%) in the three LU contexts, 4,248 in the four MAC lanes
and about 4,600 in the four FMAs and the reciprocal. ``LANES`` = 3 would come
nearer 50,000 by only about 5%, and at 72 cycles a machine it serves six
machines a step where the function needs eight, so ``LANES`` keeps its
planned value of 4 with ten macros. No function was added or removed to
change the size, and the miss stands in the pending list of sign-off.

The block holds the units below, one module each.

=================== ====================== =============================================
unit                module                 function
=================== ====================== =============================================
solver port         ``mme_solver_port``    voltage input and stamp output registers
step sequencer      ``mme_sequencer``      step strobe, admission, bank select, state
                                           store arbitration
angle and trig      ``mme_trig``           phases, quarter-wave table read,
                                           interpolation, broadcast registers
MAC lane            ``mme_mac_lane``       bank pair, 24 x 24 multiplier, accumulators,
                                           DC preload
assembly            ``mme_assembly``       pair sums, fixed point to FP32, A and K psi
LU array            ``mme_lu_array``       three FMAs, reciprocal, three fixed-point
                                           units, three contexts, microcode
shaft link          ``mme_shaft_link``     load torque registers, speed and angle output
control port        ``mme_control_port``   request/acknowledge, crossing, registers,
                                           memory access
probe               ``mme_probe``          64-bit trace stream
wrappers            ``mme_sram_*``,        macros, ICG cells, synchronizers
                    ``mme_clock_gate``,
                    ``mme_sync``
=================== ====================== =============================================

The approximate sizes of the large units are below. They come from
syntheses of single units with yosys and ABC and are an estimate.

=================== ========== ======== =============================================
unit                cells      flops    contents
=================== ========== ======== =============================================
LU array            80,000     --       four FP32 FMAs of about 9,000 cells each
                                        (the LU array's three and the assembly's),
                                        one reciprocal of about 8,300, three
                                        fixed-point units of about 3,100 each, three
                                        contexts of 37 x 32-bit registers plus q, w
                                        and theta
angle and trig      11,500     1,858    phases, table read, broadcast registers
MAC lane, each      9,300      1,141    multiplier, accumulators, read registers
assembly            3,300      --       without its FMA, which is counted above
=================== ========== ======== =============================================

3.1 Pipelines
-------------

Every resource that a machine uses is used at fixed cycle offsets from its
admission, except the state store and the stamp output, which are arbitrated.
Machines are admitted at least 216 / LANES cycles apart, so a fixed-offset
resource is free of conflict when one machine's uses of it span fewer than
216 / LANES cycles. Each arithmetic unit of the LU array therefore serves one
window of a machine's schedule, and a unit's window is shorter than 54 cycles.
The windows are below.

====================== ================= ==================================================
LU array unit          window (offset)   operations of section 2.4
====================== ================= ==================================================
fixed unit 0           16 to 69          q update, wf
FMA 0                  28 to 81          i, u, the torque's current products, c0, LDL^T start
reciprocal             48 to 101         r1, r2, r3
fixed unit 1           70 to 123         y
mechanical FMA         76 to 129         c1 to c3, T, n, dw, da
FMA 1                  82 to 135         LDL^T end, G, Ih
mechanical fixed unit  90 to 143         w, wn, theta
assembly FMA           33 to 86          A, K psi
====================== ================= ==================================================

The torque, speed and angle chain takes about 65 cycles from the derivatives
at offset 76 to the new angle. It runs on the mechanical FMA and fixed unit,
off the turnaround path. On FMA 1 alone it would not fit, because its last
product (da) would issue at offset 141, after that window ends. It would fit
in the free slots of FMA 0 and FMA 1 together, with the stamps unchanged and
the last write-back word one cycle later (offset 144), so the schedule does
not need the mechanical FMA (about 9,000 cells). The mechanical FMA is kept
because the RTL is frozen. The schedule is generated by scripts/lu_schedule.py,
which checks the windows, the operand lifetimes and the delivery bounds. Its
option ``--shared-fma`` checks the schedule without the mechanical FMA and
writes nothing. An operation reads its operands one cycle after its microcode
offset, so an FMA that takes a result issues 6 cycles after the FMA that
produces it. The latencies are below.

==================== ========= ==========================================
stage                latency   note
==================== ========= ==========================================
FMA                  5         operands to result register
reciprocal           13        radix-4 restoring recurrence, exact rounding
fx and 64-bit add    4         fixed-point unit, integer result
fx, add and fl       8         fixed-point unit, FP32 result
lane product         3         read register, Booth multiply, accumulate
==================== ========= ==========================================

3.2 Unit connections
--------------------

The units are joined by the buses below. Offsets count from the admission
cycle (offset 0, one cycle after the acceptance at the port), and each
producer delivers no later than its bound, which the LU array's schedule
assumes. The bounds are constants of ``mme_pkg``.

================ ===================== ================================================ ========
bus              from, to              contents                                         bound
================ ===================== ================================================ ========
start            sequencer, all        machine, bank select, context, voltages, T_load  0
record           sequencer, trig,      record words 9, 14 + bank (sent as 14), 11, 0 to  16
                 assembly, LU array    7, 10, 12, 13, one a cycle, in this order
assembly A       assembly, LU array    A11, A22, A33, A12, A13, A23                     48
assembly D       assembly, LU array    L'11 to L'23, psi'_a to psi'_c                   76
assembly P       assembly, LU array    K psi_a, K psi_b, K psi_c                        84
lanes done       lanes, sequencer      last read of the machine's bank                  70
write-back       LU array, sequencer   record words 0 to 10, valid/ready                --
stamps           LU array, solver port three beats, valid/ready                         --
shaft, probe     LU array              speed and angle; i and T                         --
================ ===================== ================================================ ========

4 Memories
==========

The ten macros are single-port platform SRAMs behind wrappers. Every read port
is registered next to its macro. The memories are listed below.

=================== ===================== ============================ ==========================================
memory              wrapper               macro                        use
=================== ===================== ============================ ==========================================
coefficient bank    ``mme_sram_coef``     fakeram_256x64 (2 per lane)  active bank read by its lane, shadow bank
                                                                       by the control port
sine table          ``mme_sram_sine``     fakeram7_256x32              trig reads first; control port takes free
                                                                       cycles
state store         ``mme_sram_state``    fakeram7_128x64              engine reads, engine writes, then control
                                                                       port
=================== ===================== ============================ ==========================================

The maps of the three memories are in the interface specification (section
7). fakeram7_128x64 ships no behavioural model, so the project keeps
its own for all three macros.

A coefficient bank word holds two of its lane's product slots, not one
entry's a_j and b_j. Every coefficient is stored twice, once for its value
product and once for its derivative product, and at four lanes the product
map of 2.3 gives the four products of an entry to four different lanes, so a
lane reads one half of each (a_j, b_j) pair. This departs from the word of
one harmonic's cosine and sine coefficients in the requirements, which would
take 54 words a machine in every bank, 432 words for eight machines. The
packed region of the interface specification (section 7.1) takes 32 words a
machine (27 coefficient words and 5 DC words), so eight machines fill all 256
words of a bank and no word is spare. At three lanes six machines take 252
words.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are listed below.

================ ========= ============== =================== =================
clock            port      func period    shift period        domain
================ ========= ============== =================== =================
``core_clk``     core_clk  1.111 ns       10 ns               engine, ports
``ctrl_clk``     ctrl_clk  10 ns          10 ns               control port host side
================ ========= ============== =================== =================

The clocks are asynchronous. Clock gating uses ICG cells behind
``mme_clock_gate`` with the test enable tied to ``scan_en``. The gates sit on
the lanes, the LU contexts, the trig broadcast registers and the probe data.
The synchronized reset is ORed into each gate's enable, so that gated flops
see the reset edges. Port valid flops are on ungated clocks.

5.2 Resets
----------

``core_rst_n`` and ``ctrl_rst_n`` are active low and asynchronous to both
clocks. Each is synchronized by a two-flop chain in its own domain and also
in the other domain. All other flops reset synchronously (ASAP7 scan flops
have no reset pin). Data registers that need no reset have none. The effect
of each reset is below.

============================== ==================================================
event                          effect
============================== ==================================================
``core_rst_n`` alone           engine, solver, shaft and probe ports cleared; in-flight
                               machines are dropped; bank select 0; swap request,
                               step count and busy bits cleared; both ends of the
                               control handshake cleared; SRAM contents kept, and
                               each record word of a machine in flight holds its
                               value from before or after that evaluation, so the
                               host writes the record again before the machine is
                               used
``ctrl_rst_n`` alone           both ends of the control handshake cleared; the
                               engine and the core-side registers keep running
either reset                   ``ctrl_ack`` low; a request waits until both resets
                               have ended and is then performed
============================== ==================================================

The staging register of the control port (interface section 8.2) is in
neither reset. Its low half is always written before it is used, so a write
that is repeated after a reset stores the same word.

The minimum length of either reset is 8 ``ctrl_clk`` periods (80 ns, 72
``core_clk`` periods). That covers the two-flop chain in the other domain,
three cycles of the far clock to clear a toggle in flight, and the longest
core pipeline flush. Every port accepts its first transfer in the first cycle
after its domain's synchronized reset ends.

5.3 Modes
---------

The block has the two modes below.

============ ============ =========================================================
mode         ``scan_en``  clocks
============ ============ =========================================================
``func``     0            core_clk 1.111 ns, ctrl_clk 10 ns
``shift``    1            both 10 ns; scan chains shift
============ ============ =========================================================

Scan uses 25 core_clk chains of at most 800 flops and one ctrl_clk chain,
26 chains in all (``SCAN_CHAINS`` in ``mme_pkg``). The count follows from the
19,343 core_clk and 134 ctrl_clk flops of the first synthesis (run r01). It
is fixed with the ports (interface section 2).

6 Machine schedule
==================

6.1 Admission
-------------

A machine is processed when its voltages are accepted. Machines are admitted
in arrival order, in any index order, at most one every 216 / LANES cycles.
``sol_volt_ready`` is low while a machine could not be admitted at once, so an
accepted machine never waits, except in the case of 6.2.

6.2 Busy records
----------------

Each state record has a busy bit from the machine's admission to its last
write-back. Voltages for a machine whose record is busy are accepted and held
in the port until the bit clears, and ``sol_volt_ready`` stays low meanwhile.
The turnaround bound does not apply to such a machine, nor to the machine
presented after it, which waits behind it for up to as long as it was held.
For example, machine 2 presented again 108 cycles after its first
presentation is held for 39 cycles, and machine 6, presented 54 cycles after
that transfer, has a turnaround of 186 cycles. A control-port write to a busy
record waits until the bit clears.

6.3 Turnaround budget
---------------------

Offsets count from the admission cycle, one cycle after the acceptance at the
port register. The planned offsets at four lanes are below. The measured figures are in runs/.

======================================= ================ ============
step                                    unit             offsets
======================================= ================ ============
record read (14 words)                  state store      0 to 16
six (cos, sin) pairs                    trig             3 to 20
pass 1, inductance                      lanes            8 to 25
currents, q update                      LU array         16 to 70
FP32 conversion and A                   assembly         26 to 43
LDL^T, three reciprocals, inverse       LU array         48 to 125
pass 2, flux and derivatives            lanes            26 to 61
K psi and y                             assembly, LU     76 to 95
history currents                        LU array         110 to 143
torque, speed, angle                    mechanical unit  76 to 141
three stamp beats                       solver port      128 to 144
======================================= ================ ============

The record read has the state store to itself from offset 0 to 13, ahead of
write-backs and control accesses, so its last word arrives at offset 16, the
bound of section 3.2, without waiting.

Acceptance and admission add about three cycles, so the planned turnaround
is about 147 cycles. The three reciprocals of 13 cycles dominate it.

The bound is 160 cycles from ``sol_volt_valid`` when voltages arrive no faster
than one machine every 216 / LANES cycles and no machine is held for a busy
record (6.2). A solver that presents a machine's voltages only after that
machine's beat 2 of the previous evaluation has transferred never has a
machine held, so the bound then applies to every machine. A network solver
works this way, because it needs the stamps to solve for the voltages. A
machine holds an LU context from admission to its last write-back, about 146
cycles, so the engine keeps ceil(146 / 54) = 3 contexts. The context is also
held until the machine's three beats have moved into the stamp output stage,
which holds the beats of one machine, so with ``sol_stamp_ready`` held low
four machines are accepted. A release later than
offset 162 would stall admission at full rate.

7 Floorplan, clocking and power
===============================

7.1 Outline
-----------

The outline is a rectangle of about 2:1 with the long edges north and south,
sized for 51% utilization (standard cells, taps and macros over the core
area). The first cut from the planned cell area, 221 x 110.5 um, would be
104% full with the synthesized design. The trial core of 320 x 160 um was
derived from the area after placement (run r04) and came out 54.2% full once
the clock tree, hold repair and routing repair had added their cells (run
r08). The A0 outline is fixed from that routed area at RTL freeze. The
derivation is below.

=============================================== ============================
item                                            value
=============================================== ============================
standard-cell area after routing (run r08)      21,226 um2
tap cells (run r08)                             200 um2
macro area (8 x 702.2 + 351.1 + 361.2)          6,330 um2
area to be placed                               27,756 um2
core area at 51%                                54,424 um2
core, 2:1, on the site and row grid             329.994 x 164.970 um (54,439 um2)
utilization of the A0 core                      51.0%
core margin                                     1.998 um (x), 1.890 um (y)
die                                             333.990 x 168.750 um
die area                                        56,361 um2
B0 core width (95% of A0)                       313.5 um
=============================================== ============================

Detailed routing adds no cells, so the area after routing repair is the
routed area. Filler and decap cells are not counted.

7.2 Placement
-------------

The die is divided into three bands from west to east, following the data
flow. The bands are below.

================ ============== =====================================================
band             x range        contents
================ ============== =====================================================
west             0 to 0.28 W    solver-port flops along the west edge, LU array,
                                assembly, state store
lane             0.28 to 0.78 W four lane columns, one bank of each lane flush with
                                the north core edge and one with the south edge,
                                lanes in the 81 um middle strip
east             0.78 to W      sine table and trig next to the lane band, sequencer,
                                control port, shaft link
================ ============== =====================================================

The middle strip between the bank rows is 165 - 2 x 42 = 81 um high,
which gives the lanes far more room than the 26.5 um of the first cut.

All pins of a fakeram_256x64 lie on its west edge on M4, with rd_out in the
lowest 18 um. Bank 0 of each lane is placed flush with the north core edge
and bank 1 flush with the south edge. Lanes 0 and 2 are placed MY in the
north row and R180 in the south row, and lanes 1 and 3 are placed R0 and MX.
The read pins of both rows are then next to the middle strip, and lanes 0
and 1, and 2 and 3, face each other across a 16 um channel for their pins,
read registers and hold buffers. The two pairs are spread evenly over the
lane band (0.28 W to 0.78 W). Macros are never turned by 90 degrees, since
that puts their M4 pins across the preferred direction. The broadcast runs
along the middle strip with one register stage at its midpoint.

The state store is placed R0 at the north edge just west of the lane band.
The sine table is placed MY at the north edge just east of the lane band.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The eastmost 0.06 W holds no macro and no north or south pin, so that
stepping B0 can give up 0.05 W with its west, north and south pins unmoved.
sol_stamp_ready sits in the middle of the stamp pins, because it selects the
hold of about 100 output flops within the 360 ps left inside the block.

7.3 Clocking
------------

The core_clk tree is built from the north pin with SLVT clock buffers
(BUFx16f, BUFx12, BUFx8 and BUFx4). The builder takes the largest of the
list as its root, leaf and characterization buffer, so every level is
BUFx16f. With BUFx12 as the largest, BUFx8 levels took 27 to 43 ps each
at SS and the last of them drove up to 22 leaf buffers with 70 ps of slew
(B0's routed layout, run r28); with BUFx16f a level takes 21 to 26 ps (run r29), and
at the tree stage's estimate on B0's placement the mean register came 30
ps and the latest 14.4 ps earlier (run r29, trial t1). Before the tree is built, every clock gate whose
registers number more than 150, or spread over more than 50 um, is cloned:
its registers are split by location, halving the longer side, and each
group gets a copy of the gate at its centre, on the same clock, enable and
test enable. A lane's gate then becomes about 16 gates of up to 150
registers each, and the tree below each copy stays two or three buffers
deep. The synthesized netlist keeps one gate for each enable.

The tree builder hangs the clock gates on a macro tree of their own, in
groups of two within 20 um, and groups the registers of the plain tree into
leaves of its default size. (Leaves of up to 30 within 50 um, run r17, put
one leaf on M2 and M3 only with two registers 43 um from its driver, and
three register clock pins over the 60 ps slew limit at TT: the global
router keeps clock leaf nets on the signal layers, run r20.) It then pads every branch with delay
buffers towards the latest branch below a gate. That padding is taken out
after the tree is built, because it put 50 to 140 ps into most branches for
no gain in skew (run r14). The builder also puts a root buffer in front of
the leaves of every gated clock net; that buffer is taken out and the gate
drives its leaves itself, sized by their number (ICGx2 to ICGx5, SLVT),
which takes one buffer level out of every gated branch (run r22, trial a:
the latest register 30 ps earlier at SS).

SRAM clock pins are taken off the tree before it is built. An SRAM behind a
clock gate (the eight lane banks) gets a copy of that gate of its own, on
the same clock, enable and test enable, placed beside its clock pin, so the
SRAM stands where a leaf buffer of its gate would. A plain SRAM (the state
store and the sine table) gets, after the tree is built, a copy of the
driver of a register leaf of the plain tree, chosen near the pin and near
the clock's mean arrival, and the copy's input moves one tree level earlier
or later where that brings the SRAM closer to the mean. (Hung on register
leaves, the lane SRAMs came 20 to 55 ps after the mean at SS, from a 25 fF
pin at the end of a stub of up to 40 um; with gates of their own they came
within 16.4 ps, run r22, trial e. Routed, this tree gave 329.5 ps at the
registers and 323.0 ps at the SRAMs at SS, skew 76.1 ps and an SRAM offset
of 21.4 ps, run r24.)

The core_clk pin lies on the north edge at the chain border nearest the
centre of the lane band (171.228 um), 86 to 95 um (Manhattan) from the
roots of the register tree and the macro tree (run r31). With the pin at
99.756 um, up to run r30, the trunk was about 150 um, and left to the
port's driver it put about 90 ps before the first tree buffer's output at
SS (B0's routed layout, run r27). Where the pin still drives the trunk
after the tree is built, a BUFx24 beside the pin takes it over; at the
tree stage's estimate on B0's placement this moved every core_clk sink
17.8 ps earlier at SS, with the same skew (run r27, trial t6). Where the
flow's clock-net repair has already split the trunk with a buffer, a pin
buffer in front of it made the routed tree root 7.5 ps later (A0, run
r28), so none is placed there. In run r31 both steppings got the pin
buffer, and A0's latest register came 12.4 ps earlier than in run r30.

The trunk is routed on M6 and M7, whose resistance per micron is about
0.6 of M4's and M5's. On M4 and M5 it read 3.03 kohm and 17.1 fF: 26.5
ps of wire delay at SS and 81 ps of slew into the first tree buffer
(B0's routed layout, run r28). Before detailed routing the route guides
of the nets between the pin and the tree roots that span 60 um or more
(found by a walk from the port through buffers) move up two layers,
with guide stacks at their pins and bends (flow/trunk_route.tcl); the
global routes, and the repair after them, keep M4 and M5. With both
changes B0's routed trunk took 21.8 ps with 68 ps of slew (run r29).

The solver-port
flops are balanced to the mean arrival, because their 720 ps budgets leave
about 360 ps inside the block after uncertainty and 5% OCV. Clock wires are
estimated on M5. The ctrl_clk tree is small and local to the east band.

After the tree is built, every register on a port path that lies more than
25 ps from its clock's mean arrival at some corner is moved to a leaf or
inner net of its own clock root (never across a clock gate) that lies within
15 ps of the mean. Every other register more than 25 um from its leaf
buffer then moves to the nearest leaf of its own clock root whose buffer
lies within 25 um and whose registers' mean latency lies within 15 ps of
its old leaf's at every corner, at most three to a leaf. A register with
no such leaf, such as an ungated register among gated ones, gets a leaf of
its own: a BUFx4 beside it, driven from the net that drives its old leaf
buffer, so that it stays as many buffer levels below its root as before;
far registers of the same old leaf within 10 um of that buffer share it.
(The builder's sink clustering left one register of run r31's A0 38 um
from its BUFx16f, with the leaf's other 20 registers within 10 um, and its
clock pin read 64.6 ps of slew at TT against the 60 ps limit. A cluster
diameter of 25 um moved that register but left 106 others more than 30 um
from their leaf buffer.) Hold is then repaired with the platform's hold
cells at a 20 ps margin. The project's own check holds each clock to the limits below,
at the slow and the fast corner.

=============================================== ============================
figure                                          limit
=============================================== ============================
skew over the registers of one clock            111 ps (10% of the core period)
insertion delay at any register or SRAM         333 ps
SRAM clock pin from its clock's mean arrival    55.5 ps (half the skew limit)
=============================================== ============================

The insertion limit keeps the 5% early and late derates on an unshared
launch and capture path (0.1 x 333 ps) within the 30 ps setup uncertainty.

7.4 Power grid
--------------

The grid uses M1 and M2 followpin rails, M5 and M6 straps, and M7, M8 and M9
straps up to the chip's supply. M8 and M9 carry supply only and signal
routing stops at M7. The M1 and M2 rails of a row overlap along its whole
length and are joined by one V1 cut every 0.54 um (two row heights). The
grid generator's default array there, one cut every 40 nm, made 4.77 million
cuts, 94% of the die's V1 shapes, which the detailed router loads into each
of its workers (run r25). Each SRAM's M4 supply stripes are joined by M5 straps in
a macro grid. The chip's bumps feed each rail on M9 with one VDD and one VSS
bump in every 40 um x 40 um tile, offset by 20 um, and each bump's 16 um pad
is given to sign-off as the points where M9 straps run under it. The bump
lattice counts from the die origin, with VDD bumps at the tile centres
(20 + 40i, 20 + 40j um) and VSS bumps at the tile corners (40i, 40j um).
The M8 and M9 straps are 2.0 um wide over the bank rows, where the eight
banks put 32 mW into the lane band (about 1.2 W/mm2 over its 165 x 165 um),
and 1.2 um elsewhere. 2.0 um is the widest strap the technology LEF allows. The static drop limit is 3% of
the supply per rail, with 4 mW for each fakeram_256x64 and 2 mW for each
other macro. The block's share of the chip's drop budget is the whole 3%,
since the block's grid is fed straight from the bumps.

7.5 Timing ECO on the routed database
-------------------------------------

The flow repairs timing up to global routing. Its design repair, in
placement and after global routing, aims 25% under each slew limit, since
routed wires read more slew than global routing's estimate (run r10 left
long crossing nets 19% over the limit). The last misses of the
routed database are repaired by a stage of their own, which times the
routed layout on its extracted parasitics at the slow and the fast corner,
against the mission constraints and the shift mode's hold budgets on the
scan ports. Its default repair changes only threshold-voltage flavours:
a slew-limited net's driver, and each cell on a path below a 15 ps setup
margin, goes to the next faster flavour of the same cell, which has the
same layout and pins, so that no cell moves and no wire changes. Then each
combinational cell on a path below 15 ps of hold goes to the next slower
flavour if its setup slack is at least 50 ps. The swap is kept only if the
cell's setup slack stays above 15 ps and neither the worst setup nor the
worst hold slack falls below its floor, and only if no net of the cell
misses the slew limit. Registers and clock gates keep their flavour, since
another flavour changes the clock pin's load and with it the arrival at the
whole leaf. The stage's timing on the flow's own extraction has read up to
9 ps less hold than sign-off's (r32's B0: -7.6 against +1.5 ps). A second
mode adds and resizes cells (slew, setup and hold repair to a 5 ps margin), places only
those cells, and routes again the nets whose pins were changed or moved,
together with the nets of the cells beside them. The result is a database
of its own, which sign-off reads.

8 Stepping B0
=============

Stepping B0 gives up a full-height strip off the east edge of the A0
outline, because the east neighbour grows. The RTL, the synthesized netlist,
the SRAM set and the pin order are frozen. Buffering and sizing may change,
and placement, the clock tree and routing are redone on A0's database. The
east pins move with the edge in the same order and spacing, and the west,
north and south pins keep their A0 coordinates. Utilization rises to about
55% (53.9% by 8.1). Every other target of A0 is kept for B0: timing in both
modes at both corners with the same port budgets, a static IR drop of 3% per
rail, at most 35% SLVT cells, signal routing on M1 to M7, the clock limits of
7.3 and the scan chains.

B0 is rebuilt with A0's hooks and settings, so B0 inherits A0's tree
result. A0 met the core_clk insertion limit of 7.3 in run r24 (329.5 ps
at SS; 397.2 ps in run r12) and missed it in run r28 (339.3 ps), whose
tree had the pin buffer in front of the repair's buffer. B0 rebuilt from r24's A0 (run r27) passes
sign-off and misses that limit alone, by 3.4 ps (336.4 ps, 44 registers
under one clock gate); the pin buffer of 7.3 is the change made for it.
Routed in run r28 it brought B0's tree root 3.4 ps earlier, and B0 missed
the limit by 7.4 ps (340.4 ps, under the same clock gate). With the
BUFx16f tree levels and the trunk on M6 and M7 of 7.3, B0 refitted from
r28's A0 met it with 24.1 ps to spare (308.9 ps, run r29), and A0 from
r28's placement with 17.4 ps to spare (315.6 ps, run r29). The release
run r30 (commit 2d977d7, both steppings from a clean checkout) met it in
A0 at 315.6 ps and in B0 at 308.8 ps, and run r31 (commit 52cde5d, with
the clock pin at the centre of the lanes) in A0 at 303.2 ps. Run r32
(commit b79dc96) met it in A0 at 314.4 ps and in B0 at 305.2 ps. A miss would stay listed in
signoff/pending with its figure, and the stepping that shows it would not
be signed off.

The A0 figures in this section are measured on the final database of run
r12, the one that A0's sign-off reads (after its timing ECO stage), and on
that run's scan chain file and sign-off reports. Figures marked as estimates
rest on the SRAMs' typical-only Liberty or on the power assumed for them.
That database holds 153,301 standard cells without taps, filler and decap,
against the planned size of about 50,000 instances of section 3, a target
that the design misses.

8.1 Outline
-----------

The B0 die is 0.95 of A0's width, rounded down to the 0.054 um site grid so
that its area stays within 0.95 of A0's. A0's die is 6,185 sites wide, 0.95
of that is 5,875.75 sites, and B0 takes 5,875. One site more would exceed the
area bound by 2.3 um2. The height, the core margins (37 sites in x, 7 rows in
y) and the row grid are A0's, so the core loses the whole 16.740 um
(310 sites). The two outlines are compared below.

=============== ==================================== ====================================
item            A0                                   B0
=============== ==================================== ====================================
die             (0, 0) to (333.990, 168.750)         (0, 0) to (317.250, 168.750)
core            (1.998, 1.890) to (331.992, 166.860) (1.998, 1.890) to (315.252, 166.860)
core size       329.994 x 164.970 um, aspect 2.00    313.254 x 164.970 um, aspect 1.90
core area       54,439.1 um2                         51,677.5 um2
die area        56,360.8 um2                         53,535.9 um2
rows            611, east ends at 331.992 um         611, east ends at 315.252 um
=============== ==================================== ====================================

The strip is 16.740 um wide, 5.01% of A0's die width. The B0 die area is
0.94988 of A0's, 6.8 um2 under 0.95 of it (53,542.8 um2) and 2,825 um2 under
the locked goal of at most 56,361 um2. The B0 core is 313.254 um wide, which
is 0.24 um narrower than 0.95 of A0's core width (313.5 um in 7.1), because
the bound applies to the die and the margins stay.

No macro moves, so the bands of 7.2 keep their A0 coordinates. In B0 the
west band runs from 1.998 to 94.396 um, the lane band from 94.396 to
259.393 um and the east band from 259.393 um to the new core edge. Counted as
fractions of the B0 core width, the band edges would move 4.7 um and 13.1 um
west, and the state store, which is flush with the first, would reach into
the lane band.
The grid script and the floorplan check therefore count the bands of B0 from
A0's core width, as the pin script counts the north and south pins from a
reference width.

The expected utilization follows from A0's routed area, as below. Macro
areas are the outlines of the platform's LEF abstracts.

=============================================== ================ ================
item                                            A0 (run r12)     B0 (expected)
=============================================== ================ ================
standard cells, without taps, filler and decap  21,324.6 um2     21,324.6 um2
taps                                            208.1 um2        201.5 um2
macros (8 x 702.2 + 351.1 + 361.2)              6,330.2 um2      6,330.2 um2
total                                           27,862.9 um2     27,856.3 um2
core area                                       54,439.1 um2     51,677.5 um2
utilization                                     51.2%            53.9%
=============================================== ================ ================

With A0's cells the B0 core is 53.9% full, which is A0's 51.2% divided by the
core ratio of 0.949, and 1.1 points under the planned figure of about 55%.
The rebuilt tree and B0's hold repair replace A0's tree cells (747.5 um2)
and hold buffers (1,479.6 um2, 8.6), and every 517 um2 that the refit adds
raises the figure by one point, so B0 is expected near 54%. B0's utilization
target is therefore 54%, held within one point (53% to 55%) as A0's 51% is.
Sign-off reports it as the figure ``utilisation_pct``, which counts cells,
taps and macros over the core as above (51.2% for A0 in run r12), and the
B0 configuration bounds that figure (8.7).

8.2 Pins
--------

The pins are listed below by edge. Positions are pin centres, and every pin
is 0.192 um deep from its edge.

======= ====================================== ===== ===== =================================== ==========================
edge    ports                                  count layer A0                                  B0
======= ====================================== ===== ===== =================================== ==========================
west    sol_*                                  207   M4    x 0.096, y 5.292 to 163.500         unchanged
                                                           at 0.768 um
north   core_clk, core_rst_n, scan_en,         55    M5    y 168.654, x 14.412 to 306.540      unchanged
        scan_in[25:0], scan_out[25:0]
south   probe_valid, probe_data[63:0]          65    M5    y 0.096, x 12.972 to 86.700         unchanged
east    shaft_* (106), ctrl_* (81)             187   M4    x 333.894, y 4.044 to 164.748       x 317.154, y unchanged
                                                           at 0.864 um
======= ====================================== ===== ===== =================================== ==========================

The east pins move west by 16.740 um, the width of the strip, and keep their
heights, their 0.864 um pitch and their order from south to north:
shaft_torque_valid, shaft_torque_machine, shaft_torque, shaft_state_valid,
shaft_state_machine, shaft_speed, shaft_angle, ctrl_clk, ctrl_rst_n,
ctrl_req, ctrl_write, ctrl_addr, ctrl_wdata, ctrl_ack and ctrl_rdata, each
bus from bit 0. The supply pins are the M9 straps of 8.4.

North and south pins are placed at fractions of A0's core width W
(329.994 um) from the west core edge: the probe pins over 0.03 W to
0.26 W, each core_clk chain's two pins over the middle of its strip of
0.02 W to 0.90 W, the ctrl_clk chain's pins at 0.92 W, and core_clk with
core_rst_n and scan_en at the chain border nearest the centre of the lane
band (core_clk at 171.228 um). The floorplan check holds them to those
spans. The eastmost 6% of A0 holds no north or south pin and no macro.
Counted as 0.06 of the core width, as the floorplan check counts it, that
strip starts at 312.192 um (313.951 um as 0.06 of the die width). The
easternmost north pin (scan_out[25]) lies at 306.540 um, the
easternmost south pin (probe_data[63]) at 86.700 um and the easternmost
macro edge (the sine table) at 267.753 um. The new core edge (315.252 um) and
die edge (317.250 um) both fall inside that strip, so the cut reaches no kept
pin and no macro.

8.3 East band
-------------

The east band is 72.599 um wide in A0 (259.393 to 331.992 um) and 55.859 um
in B0, so it loses 16.740 um, 23% of its width. Section 7.2 plans the sine
table and trig unit, the sequencer, the control port and the shaft link
there. In A0 the global placer put more of the lanes into it. Most of lanes 2
and 3 (988 of 1,160 and 992 of 1,162 of their registers) and half of the trig
unit lie in the band, and the sequencer (mean x 117 um) and the shaft link
(mean x 193 um) lie west of it. The standard-cell area of each unit is given
below. Registers are counted by name, and every other cell is given to the
register nearest to it over the netlist, which is an approximation.

==================================== ============ ============ ====================
unit                                 total        east band    strip (from 315.252)
==================================== ============ ============ ====================
lane 2                               1,510.0 um2  1,346.1 um2  145.7 um2
lane 3                               1,115.5 um2  957.4 um2    175.3 um2
angle and trig                       1,603.3 um2  814.7 um2    0.1 um2
lane 1                               1,276.2 um2  356.6 um2    0.1 um2
clock tree cells                     747.5 um2    126.3 um2    10.0 um2
lane 0                               1,588.7 um2  124.7 um2    0
control port                         242.4 um2    104.9 um2    91.5 um2
assembly                             1,411.3 um2  37.4 um2     0.2 um2
shaft link                           292.4 um2    6.9 um2      4.6 um2
reset synchronizers                  6.1 um2      3.3 um2      3.2 um2
sequencer                            309.2 um2    0.1 um2      0.1 um2
LU array, solver port, probe, other  11,222.0 um2 0.7 um2      0.5 um2
total                                21,324.6 um2 3,879.2 um2  431.3 um2
==================================== ============ ============ ====================

The sine table (351.1 um2) lies at the west edge of the band. The strip holds
3,193 cells (431.3 um2), 838 taps and no macro. Its cells are the east ends of
lanes 2 and 3, all 134 ctrl_clk registers of the control port with their reset
synchronizers, and the buffers of the east pins.

The band's cells and taps fill 34.1% of its row sites in A0. With all of them
kept in the narrower band, it is 44.7% full in B0, against 49.5% over the
whole B0 core (46.6% in A0) and the placement density of 0.62. That average
hides the middle strip between the bank rows, where the lanes' logic runs
east to the core edge: in run r31's A0 it was about 60% full from 25 um to
305 um. With each cell drawn to its own A0 place, the strip's cells piled
up beside the new edge, and B0's middle strip east of 290 um was 65 to 75%
full against 55% elsewhere. The global router then needed 12 extra passes,
lane 3's wires took detours (setup -821 ps before the repair at global
route) and the incremental routes after the repair did not end (run r31).
Each row is therefore pressed evenly over the lane and east bands (below).

The sine table stays legal in place, at 259.393 to 267.753 um on the north
core edge (MY). It lies 47.5 um inside the new core edge, its pins still face
east into the trig unit, and no row, halo or blockage beside it changes.

The 611 rows that reach A0's core edge are cut at 315.252 um. The 838 taps
east of the cut, the row-end taps among them, are removed, and each cut row
gets a row-end tap at its new end, 6,910 taps in all. The tap pattern west of
the cut is A0's, so no cell is farther from a tap than in A0 (12.4 um, against
the limit of 30 um).

Each cell's target is its A0 place with the row's span east of 94.4 um
(MME_REFIT_SPREAD_FROM, the lane band's west edge at 0.28 of A0's core
width), or east of the row's west end where a macro ends the row further
east, pressed evenly into the shorter row: a cell at x goes to
x0 + (x - x0)(E' - x0)/(E - x0), with E and E' the old and new core edges.
The span is shortened by 7.0% in the middle strip's rows, and by about
18% and 26% in the rows beside lane 3's south bank and the sine table.
Refitted from run r31's A0, the middle strip is 54 to 64% full from 95 um
to 295 um and 25 to 43% east of it, and no segment overflows; 77,111
cells (57.1%) move, by 8.02 um on average and 16.74 um at most.

The cells are brought in by the least squared movement from their targets,
as in Hougardy, Neuwohner and Schorr, "A Fast Optimal Double Row Legalization
Algorithm", sections "Approaches for Standard-Cell Legalization" and "Single
Row Problem". Each cell keeps its A0 row and its place in the row's
left-to-right order, and the sum of the squared distances from the targets
is made least.
Squared movement spreads the shift over many cells where the least total
movement would push a few cells far, so the placement keeps the timing
properties of A0's. Every standard cell of A0 is one row (0.270 um) high, so
the rows are independent and the double-row case of the reference does not
arise.

The clumping algorithm solves a row only where nothing fixed lies in it, and
no cell may overlap a tap. Each row is therefore split into segments at its
fixed taps, and its last segment ends at the new row-end tap. The cells are
assigned to the segments in their left-to-right order, each to the segment
that holds its A0 centre, and a cell east of the new end to the last segment.
A segment whose cells do not fit gives its westmost cells, in order, to the
segment before it. The cell next to each tap, on either side, is then tried
in both segments and the cheaper assignment is kept, because the two sides
of a tap are separate optima that clumping cannot choose between. Clumping
then places the cells of each segment. The row model reports every row in
which cells change segment because a segment overflows, and a row whose
cells do not fit in its segments stops the step. The moved cells are then
legalized onto the site grid by detailed placement with every other cell
locked, and check_placement must be clean.

With A0's places as the targets, segments overflow. In run r12's
placement, in 63 of the 611 rows the cells east of the last tap west of the
cut are wider than the segment from that tap to the new row-end tap. In 12 of these rows the tap lies at 314.226 um and leaves
0.810 um (15 sites), and in 51 it lies at 301.374 um and leaves 13.662 um.

A first row-by-row model of this step on run r12's placement (a script of the
clumping algorithm, not a flow run) clumped each row as a whole, with A0's
tree and hold buffers still in the rows. It moved 7,980 standard cells, 5.2%
of them, by 5.5 um on average (7.0 um rms) and by 16.74 um at most, at the
old edge. No row overflowed as a whole, 434 cells crossed an interior tap,
which the segments do not allow, and the fullest 5 um column, next to the new
edge, was 55.0% full. Most moved cells belonged to lanes 2 and 3 (6,658) and
the control port (633). The model is run again with the segments, on the
placement that step 2 of 8.6 leaves, and its figures replace these before
``b0`` is run.

The moved cells go towards their lane banks and the rest of their units, and
the east pins move with them. The rows are legalized one by one, however, so
a net between a pushed cell and a cell that stays, in another row or further
west, grows by up to the pushed cell's movement. No figure is claimed for
that growth. The timing repair after the tree and at global routing and the
``b0_eco`` stage repair the paths that it slows, and the b0 run record lists
the worst setup paths through moved cells.

8.4 Power grid and bumps
------------------------

The grid is built again by the A0 grid script with its band edges counted
from A0's core width (8.1). Every strap west of the cut then keeps its A0
place and the straps of the strip fall away. Counted from the B0 core width,
the script would start its wide M9 lane group 10 um further west, and lane 3's
banks would lose part of their wide straps. The layers are compared below.

============== =================================== ==================================================
layer          A0                                  B0
============== =================================== ==================================================
M1, M2 rails   to 331.992 um                       cut at 315.252 um
M5 straps      42 pairs at 5.4 um                  38 pairs, the 4 pairs from 315.438 um fall away
M6 straps      31 pairs, to the last M5 pair       31 pairs, shortened to the last M5 pair
M7 straps      31 pairs at 10.8 um                 29 pairs, the 2 pairs from 316.926 um fall away
M8 straps      30, to the last M7 pair             30, shortened to the last M7 pair
M9 straps      64 at 10 um (32 a rail)             62, VSS at 314.796 to 315.996 um (across the new
                                                   core edge) and VDD at 317.596 to 318.796 um fall away
macro grids    10 SRAMs                            unchanged
feed points    VDD 56, VSS 80                      VDD 56, VSS 75
============== =================================== ==================================================

The bump lattice counts from the die origin, which B0 keeps, so every bump
keeps its place on the chip. The tile column from x = 320 um leaves the die
with its four VDD bumps at x = 340 um, which fed no strap in A0 either. The
five VSS bumps at x = 320 um keep 5.25 um of their pads over the die but lose
the M9 strap under them, so VSS loses its five feed points at x = 315.396 um.
The feed points are generated again on the B0 grid by
scripts/bump_sources.tcl, into signoff/mme_b0.power.toml.

In A0 the drop peaks at the state store in the west band, at 1.28% on VDD
and 1.60% on VSS (estimates), and east of x = 300 um it stays under 0.38% on
VDD and 0.32% on VSS. Nothing west of the east band changes in the grid or in
its load, so B0's peak is expected at the same place and value. B0's last
fed VSS strap (285.396 um) lies 29.9 um from the new core edge. A0's last fed
VDD strap (298.196 um) lay 33.8 um from A0's core edge and the drop there
stayed under 0.38%, so the east band's VSS drop is expected near 0.4%, far
under the 3% limit.

8.5 Clock tree
--------------

The tree is taken out and built again on the B0 placement by the hooks and
settings of 7.3. The SRAM clock pins are held back, gates with too many or
too widely spread registers are cloned (none in B0, 8.6), the SLVT tree is
built from the north pin at x = 171.228 um, port registers are moved to the
mean arrival, the SRAM clock buffers are placed and hold is repaired at a
20 ps margin. The clock pin, the macros and about 95% of the standard cells
keep their A0 places.

A0's tree, measured by the project's own check in run r12, is summarized
below. The SRAM figures are estimates.

=============================================== ============================ ============================
figure                                          SS                           FF
=============================================== ============================ ============================
core_clk insertion, min, mean and max           290.9, 331.1, 397.2 ps       183.3, 208.9, 245.6 ps
core_clk skew                                   106.2 ps                     62.3 ps
SRAM clock pin from its clock's mean            41.5 ps                      38.8 ps
=============================================== ============================ ============================

At SS the latest registers of A0 are in LU context 2, at x = 83 to 109 um.
Of the 7,806 registers later than 333 ps at SS, 5,863 are in the LU array and
200 lie east of x = 280 um (sign-off's clock arrivals of run r12). The 3,302
core_clk registers of the east band arrive at 301.2 to 342.3 ps at SS, mean
317.2 ps, which is earlier than the mean of the block, and none of them sets
the minimum. The ctrl_clk tree's 134 registers all lie in the strip (x = 315.4
to 330.2 um) beside the ctrl_clk pin and arrive at 68.7 to 71.9 ps at SS.

Step 2 of 8.6 takes out the whole tree, so no branch keeps its cells, and the
tree is built again from B0's sinks. The sinks west of the east band keep
their places and the east band's registers come in by 16.74 um at most, so
B0's tree is expected to follow A0's, but its figures are known only from
the b0 run. A0's skew at SS lies 4.8 ps under the limit of 111 ps, so a
small change either way decides it. Skew and insertion are judged on the
routed database of ``b0_eco`` by the project's own check, as in A0. The
insertion at SS is A0's tree result, and a miss stays listed as stated at
the start of this section. The ctrl_clk registers move west with their pin,
so that tree is expected to stay short (about 70 ps in A0).

8.6 ECO on the A0 database
--------------------------

B0 is an ECO on A0's final database. A0's RTL and flow scripts stay as they
are, so that make rebuilds A0's database, and B0 is a flow variant of its own
(``b0``, with its timing ECO stage as ``b0_eco``). The steps are below.

1. Read A0's final database with A0's final constraints and scan chain file.
   The design is the one held in that database, with A0's placement, clock
   gate clones and repair buffers. The synthesized netlist is not read, and
   it is named only in the sign-off configuration (8.7). The step stops
   unless the database holds A0's 220 clock gates (212 before the SRAM
   gates of 7.3, in the A0 databases of runs r12 to r21), and it logs the cell
   count, which changes with every repair of A0 (153,301 in run r12). Before anything changes, A0's east die edge (333.990 um) and the
   list of ports whose pins touch it are saved. The list must hold the 187
   ports of 8.2 and no other.
2. Take out the filler and decap cells, the power grid, all signal and clock
   wiring with its routing guides, the clock tree and A0's hold buffers. The
   tree is the tree builder's buffers and clock loads, the delay buffers and
   the SRAM clock buffers (4,148 cells in run r12). The hold buffers are the
   cells that A0's hold repair named ``hold`` and a number (14,574 cells,
   1,479.6 um2). They were sized for A0's tree, and hold repair adds buffers
   but never removes them, so they go with the tree and B0's hold repair adds
   what B0's tree needs. They are removed by name, and the step stops if the
   list is empty, because remove_buffers with no argument removes every
   buffer of the design. Every register is joined again to the clock gate,
   clone or clock port that drove its branch, and each SRAM clock pin to its
   clock root. The clock gate clones and the repair buffers stay.
3. Set the die and core of 8.1 and move each saved east pin by -16.740 um in
   x. No other pin is touched. Then cut the rows, replace the east taps
   (8.3), make the routing tracks again for the new die and build the grid
   with A0's band edges (8.4).
4. Move the standard cells by least squared distance from their pressed
   targets and legalize them (8.3).
5. Write the result as the placed database of ``b0``. The flow then runs with
   A0's hooks and settings: the tree hooks of 7.3 with the tree and the hold
   repair, global routing and its repair, detailed routing, fill and the final
   report, then the timing ECO stage of 7.5 in its default swap mode, and the
   GDS. Only the outline, the band edges of the grid and of the floorplan
   check, the utilization window and target, and the slew margin of the
   repair after global routing differ from A0's settings.

The repair after global routing aims 35% under each slew limit in B0,
against 25% in A0. In run r32's B0 one net of 55 loads (``net13104``, from
A0's placement repair) read 228 ps on the global route's estimate and
322 ps at FF on the routed layout, 41% more, against the limit of 320 ps.
Its driver was already of the fastest flavour, so the ECO stage could not
mend it. On that run's global-route database, 1,386 pins read over 65%
of their limit on the estimate, 272 over 70% and 33 over 75%. With 35%, the repair in run r33's B0 inserted 157 buffers in 92 nets,
and the routed layout's worst slew was 270.6 ps.

The cloning hook of 7.3 splits a gate only if it has more than 150
registers, or 32 or more registers spread over more than 50 um. In A0's
final database none of the 212 gates (133 from synthesis and 79 clones)
does. The largest has 144 registers. The widest groups of 32 registers or
more span 49.95 um in y, which B0 keeps because every cell keeps its row,
and 48.8 um in x in the LU array, where no cell moves. In the east band the
widest spans 41.1 um in x (lane 3, 287.6 to 328.6 um), and its east end lies
in the strip and moves furthest, so the refit narrows it. The hook therefore
leaves every gate and clone of A0 alone, and its log line in the b0 run must
report no gate cloned. The registers keep A0's partition among the clones.

B0 keeps A0's 26 scan chains and their order, 25 core_clk chains of at most
794 flops and the ctrl_clk chain of 134. Chain 24 (77 of its 794 flops) and
the ctrl_clk chain (all 134) have flops in the strip, which move west by at
most 16.74 um. A new stitch would change the register that drives each scan
input, and the frozen logic comparison reports that as a change, so the chains
are not stitched again. The scan shift through every chain runs on B0 as on
A0.

8.7 Sign-off configuration
--------------------------

Stepping B0 is signed off by signoff/mme_b0.toml. It includes the same locked
limits as A0 (signoff/mme.limits.toml), the coverage settings and B0's feed
points, and repeats A0's modes, macros, scan insertion, power workload, allowed
constant outputs and crossings. Its netlist is A0's synthesized netlist, since
the logic is frozen, and its database and GDS are those of ``b0_eco``. Its own
targets and its frozen table are below.

::

  [frozen]
  start  = "build/flow/results/asap7/mme/a0_eco/6_final.odb"
  keep   = ["logic", "pins", "pin_order"]
  except = ["shaft_*", "ctrl_*"]
  reason = "the east pins move 16.740 um west with the east edge of the B0 outline"

  [[goal]]
  figure = "die_area_um2"
  max    = 53542

  [[goal]]
  figure = "utilisation_pct"
  min    = 53
  max    = 55

The start is A0's final database. ``logic`` allows only sizes, buffers,
inverter pairs, cloned gates and swaps of like pins, and registers keep their
names. ``pins`` compares the shapes of the signal ports (the M9 supply pins are
not compared), and ``pin_order`` compares each port's edge and its neighbour
on that edge. The exception names the 187 east ports, whose shapes move. The
table has one exception list for all its kept items, and it cannot be
limited to ``pins`` and ``pin_order``, so it also lifts the east ports from
the output ends of ``logic``. The logic behind the east outputs is held by
the equivalence check instead. Sign-off writes the final netlist from the
database of ``b0_eco`` and proves it equal, output by output and register by
register, to the netlist that the configuration names, A0's synthesized
netlist. A0's sign-off proves A0's final netlist equal to the same netlist
(run r12), so B0's netlist is held to A0's final netlist through it. Gate
simulation also runs the testbench on the netlist written from B0's
database, so the project writes no logic comparison of its own. The
project's own pin comparison must hold the east pins to A0's order, to the
0.864 um pitch and to the shift of -16.740 um, and the west, north and south
pins to their A0 coordinates. ``outline``, ``placement``, ``clock_tree``,
``netlist`` and ``base_layers`` are not kept, because B0 changes them.

The die area goal adds 0.95 of A0's die area (53,542.8 um2, rounded down) to
the locked goal of 56,361 um2, and both are checked. The locked limits bound
the die area but not utilization, so B0's window of 53% to 55% (8.1) is a
goal of this configuration on ``utilisation_pct``.

8.8 Targets
-----------

B0's targets are set against A0's below. The A0 column gives each target
with its figure in run r12.

=========================== =================================== ===================================
target                      A0 (run r12)                        B0
=========================== =================================== ===================================
die                         333.990 x 168.750 um                317.250 x 168.750 um
die area                    at most 56,361 um2 (56,360.8)       at most 53,542 um2 (53,535.9)
standard cells              about 50,000 planned, at most       the same, missed (A0's netlist)
                            75,000 synthesized; missed
                            (153,301)
utilization                 51%, within 1 point (51.2%)         54%, within 1 point (53.9%),
                                                                a sign-off goal
west, north and south pins  as placed by 7.2                    A0's coordinates
east pins                   x 333.894 um, 0.864 um pitch        x 317.154 um, A0's order and pitch
setup, both modes, SS       no negative slack (+11.4 ps,        no negative slack
                            estimate)
hold, both modes, FF        no negative slack (+8.0 ps,         no negative slack
                            estimate)
port budgets                sol 720 ps, shaft 500 ps, probe     the same
                            450 ps, ctrl 5 ns, scan 3 ns in
                            shift and half a period in func
static IR drop per rail     3% (VDD 1.28%, VSS 1.60%,           3% (A0's peak expected)
                            estimates)
SLVT cells                  at most 35% (6.8%)                  at most 35%
signal routing              M1 to M7                            M1 to M7
core_clk skew               111 ps (106.2 SS, 62.3 FF)          111 ps
insertion delay             333 ps (397.2 SS, over it, and      333 ps (A0's tree result, a miss
                            245.6 FF)                           stays listed as pending)
SRAM clock offset           55.5 ps (41.5 SS, 38.8 FF,          55.5 ps
                            estimates)
scan chains                 26, at most 800 flops (794)         A0's 26 chains in A0's order
frozen                      none                                logic, pins, pin_order, east pins
                                                                excepted, the logic behind them
                                                                proved by equivalence
=========================== =================================== ===================================
