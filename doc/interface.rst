.. ==========================================================================
.. interface.rst : Lastovo-MME ports, registers and transfer rules
.. ==========================================================================

=====================================
Lastovo-MME interface specification
=====================================

1 Overview
==========

Lastovo-MME is seen through four interfaces: the network solver on the west
edge, the shaft link and the control port on the east edge, and the probe
stream on the south edge. Every port is registered at the boundary. An input
goes straight to a flop and an output comes straight from a flop. The only
exception is ``sol_stamp_ready``, which directly selects hold or advance of
the stamp output registers (section 4). Numbers are FP32 unless stated.
A count of cycles between two events is the difference between the rising
edges of the clock at which the two events are sampled.
``LANES`` is 4, so the engine serves ``MACHINES`` = 8 machines, indices 0 to 7.

2 Ports
=======

The ports are listed by edge.

========================== ===== ====== =========== ============================================
port                       dir   width  clock       function
========================== ===== ====== =========== ============================================
sol_volt_valid             in    1      core_clk    voltages valid
sol_volt_ready             out   1      core_clk    voltages can be accepted
sol_volt_machine           in    4      core_clk    machine index
sol_volt_data              in    96     core_clk    v_a [31:0], v_b [63:32], v_c [95:64]
sol_stamp_valid            out   1      core_clk    stamp beat valid
sol_stamp_ready            in    1      core_clk    solver takes the beat
sol_stamp_machine          out   4      core_clk    machine index
sol_stamp_beat             out   2      core_clk    beat number 0, 1, 2
sol_stamp_data             out   96     core_clk    three FP32 values (section 4)
sol_step                   in    1      core_clk    step strobe, one at each edge sampled high
shaft_torque_valid         in    1      core_clk    load torque valid
shaft_torque_machine       in    4      core_clk    machine index
shaft_torque               in    32     core_clk    load torque T_load, N m
shaft_state_valid          out   1      core_clk    speed and angle valid
shaft_state_machine        out   4      core_clk    machine index
shaft_speed                out   32     core_clk    mechanical speed, rad/s
shaft_angle                out   32     core_clk    electrical angle, 2^-32 turn
ctrl_clk                   in    1      --          control clock
ctrl_rst_n                 in    1      async       control reset, active low
ctrl_req                   in    1      ctrl_clk    request
ctrl_write                 in    1      ctrl_clk    1 write, 0 read
ctrl_addr                  in    12     ctrl_clk    address (section 8.3)
ctrl_wdata                 in    32     ctrl_clk    write data
ctrl_ack                   out   1      ctrl_clk    acknowledge
ctrl_rdata                 out   32     ctrl_clk    read data, valid while ctrl_ack is high
probe_valid                out   1      core_clk    probe beat valid
probe_data                 out   64     core_clk    probe beat (section 6)
core_clk                   in    1      --          core clock
core_rst_n                 in    1      async       core reset, active low
scan_en                    in    1      --          scan shift enable, 0 in mission mode
scan_in                    in    N      --          scan chain inputs
scan_out                   out   N      --          scan chain outputs
========================== ===== ====== =========== ============================================

N is the number of scan chains, 26 (25 core_clk chains and one ctrl_clk
chain). The core_clk chain count is the synthesized core flop count over 800,
rounded up. N is set in ``mme_pkg`` as ``SCAN_CHAINS``, and in the RTL the
scan outputs are tied low until the chains are stitched in the layout.
Chain ``SCAN_CHAINS - 1`` is the ctrl_clk chain.

3 Voltage transfer
==================

A transfer takes place at a rising edge of ``core_clk`` where
``sol_volt_valid`` and ``sol_volt_ready`` are both high. The machine is
admitted in the next cycle. ``sol_volt_ready`` is driven from a flop and does
not depend on ``sol_volt_valid`` in the same cycle.

Once the solver raises ``sol_volt_valid``, it holds it high with the same
index and voltages until the transfer or a core reset.

The solver presents voltages no faster than one machine every
216 / LANES = 54 cycles, counted from the transfer of the last admitted
machine. A transfer dropped for an index of ``MACHINES`` or more does not
start a new spacing, and ready returns as soon as a machine can be admitted.
``sol_volt_ready`` is
never high in two consecutive cycles, because a ready driven from a flop
cannot see a transfer at its own edge. A solver that raises valid late can
therefore lose one cycle, and one that keeps the stated spacing loses none. The block enforces the
spacing: after a transfer ``sol_volt_ready`` is low until the next machine can
be admitted at once. The cases below are defined.

=================================================== ==========================================================
case                                                outcome
=================================================== ==========================================================
voltages presented sooner than 54 cycles            held off by ``sol_volt_ready``; none lost
after the last admitted machine's transfer
the same index while its record is busy             accepted, then held until the record's busy bit clears
(its previous evaluation not yet written back)      (specification 6.2); ready stays low; no turnaround bound
the next voltages after a held machine              held off by ready until they can be admitted 54 cycles
                                                    after the held machine, so delayed by up to its hold
                                                    time; no turnaround bound
index of ``MACHINES`` or more                       accepted and dropped; no stamps, no state change;
                                                    the DROPPED register counts it
all three LU contexts busy (stamps held back)       ready stays low until a context is free; a context is
                                                    held until its machine's last write-back and until its
                                                    three beats have moved into the stamp output stage,
                                                    which holds the beats of one machine, so with
                                                    ``sol_stamp_ready`` held low four machines are accepted
=================================================== ==========================================================

4 Stamp transfer
================

Each admitted machine returns three stamp beats, in admission order of the
machines and in beat order 0, 1, 2. A beat moves at a rising edge where
``sol_stamp_valid`` and ``sol_stamp_ready`` are both high.
``sol_stamp_ready`` selects directly whether the stamp output registers hold
their beat or take the next one, so a beat is never repeated or withdrawn.
The solver may hold ``sol_stamp_ready`` low for any time; the engine then
stops admitting once its contexts are full (section 3).

===== ====================== ====================== ======================
beat  data [31:0]            data [63:32]           data [95:64]
===== ====================== ====================== ======================
0     G11                    G22                    G33
1     G12                    G13                    G23
2     Ih_a                   Ih_b                   Ih_c
===== ====================== ====================== ======================

The turnaround of a machine is the number of cycles from the cycle in which
its ``sol_volt_valid`` rises to the cycle in which its beat 2 transfers with
``sol_stamp_ready`` held high. It is at most 160 cycles when voltages arrive
no faster than the stated spacing and no machine is held for a busy record. A
solver that presents a machine's voltages only after the machine's beat 2 of
the previous evaluation has transferred never has a machine held, so the bound
then applies to every machine. A held machine and the machine presented after
it are exempt (section 3).

5 Shaft link
============

At each rising edge where ``shaft_torque_valid`` is high, the load torque of
machine ``shaft_torque_machine`` is replaced by ``shaft_torque``. An index of
``MACHINES`` or more is ignored. A machine's load torque is sampled when the
machine is admitted. An update at the pins in or before the cycle of the
voltage transfer applies to that evaluation, and one in a later cycle applies
to the next. A machine held for a busy record samples its torque at its later
admission and takes the updates sampled up to and including the edge that
begins its admission cycle, as a machine admitted at once takes those up to
its transfer edge. A core reset sets every load torque to +0.

After a machine's speed and angle update, ``shaft_state_valid`` is high for
one cycle with the machine's index, ``shaft_speed`` = wn and ``shaft_angle`` =
the new theta (specification 2.4). There is no back-pressure.

6 Probe stream
==============

While bit 0 of CONTROL is set, every completed machine gives two beats on
consecutive cycles, each with ``probe_valid`` high for one cycle. The bit is
taken in the cycle in which a machine completes, so the machine gives both
beats or none. Beat 0 holds
i_a in [31:0] and i_b in [63:32]; beat 1 holds i_c in [31:0] and T in [63:32].
There is no back-pressure. The beats follow the machines' completion order,
which is their admission order. ``probe_data`` is 0 from a core reset until the first beat.

7 Memory maps
=============

7.1 Coefficient banks
---------------------

Each lane l has two banks. The active bank is read by the lane; the shadow bank
is reached by the control port. Machine m owns the words from
B = m x W, with W = 32 at four lanes (42 at three). Within a machine's region,
the lane's coefficients are stored in the order in which the lane uses them.
The lane's slots run through pass 1 (harmonics j = 0 to 5, each with
c = 0 to 12 / LANES - 1) and then pass 2 (j = 0 to 5, c = 0 to
24 / LANES - 1). Slot t of that order uses the coefficient of product
q = LANES x c + l of harmonic j (specification 2.3).

=============================== ================================================
words (from B)                  contents
=============================== ================================================
0 to 108 / LANES - 1            word w: slot 2w in bits [23:0], slot 2w + 1 in [55:32]
108 / LANES to W - 1            DC fields, two a word, [23:0] then [55:32]
=============================== ================================================

The DC fields follow the accumulators of the lane in order: pass 1
accumulators c = 0 to 12 / LANES - 1, then pass 2 accumulators. The field of
accumulator c of a pass holds DC of the entry of pair m = floor(q / 2) when
q = LANES x c + l is even and pair m is an L entry (pass 1) or a psi entry
(pass 2, m < 3). Every other DC field is 0. Bits [31:24] and [63:56] are not
used and should be 0. At four lanes the region is exactly 32 words: 27
coefficient words and five DC words.

7.2 State record
----------------

Machine m's record is held in state store words 16 m to 16 m + 15.

===== ============================= ===============================
word  bits [31:0]                   bits [63:32]
===== ============================= ===============================
0     G11                           G22
1     G33                           G12
2     G13                           G23
3     Ih_a                          Ih_b
4     Ih_c                          T (last torque)
5     q_a, Q32.32, whole word
6     q_b, Q32.32, whole word
7     q_c, Q32.32, whole word
8     i_a                           i_b
9     i_c                           theta (unsigned turn fraction)
10    w, Q32.32 rad/s, whole word
11    R                             K = 2 / dt
12    p                             K_theta
13    dtJ = dt / J                  B
14    harmonic set of bank 0        exponents of bank 0
15    harmonic set of bank 1        exponents of bank 1
===== ============================= ===============================

A harmonic set word holds n_j in bits [4j + 3 : 4j] for j = 0 to 5, E_L in
bits [39:32] and E_psi in bits [47:40]; the other bits are 0. A machine uses
word 14 or 15 by the bank select latched at its admission, so orders and
exponents swap together with the coefficients. The engine writes words 0 to
10 back after every evaluation and only reads words 11 to 15.

7.3 Sine table
--------------

Word k (0 to 255) holds V_k in bits [21:0] and D_k in bits [31:22]
(specification 2.3).

8 Control port
==============

8.1 Handshake
-------------

The host raises ``ctrl_req`` with ``ctrl_write``, ``ctrl_addr`` and
``ctrl_wdata`` and holds them until ``ctrl_ack`` is high. The block raises
``ctrl_ack`` when the access is done; for a read, ``ctrl_rdata`` is valid while
``ctrl_ack`` is high. The host then lowers ``ctrl_req`` and the block lowers
``ctrl_ack``. The next request may start once ``ctrl_ack`` is low. Inside, the
request crosses to ``core_clk`` as a toggle through a two-flop synchronizer
with address and data held, and the acknowledge returns the same way with the
read data held.

While either reset is active, ``ctrl_ack`` stays low and a raised request
waits. A request that is still high when both resets have ended is performed
then. A write that was performed before a reset but not acknowledged is
therefore performed again with the same data, which leaves the word
unchanged, because the staging register keeps its value through resets.

8.2 64-bit words
----------------

Words of the state store and the coefficient banks are 64 bits and are
reached as two halves, half 0 (bits [31:0]) at even and half 1 (bits [63:32])
at odd addresses. A write of half 0 stores the data in the staging register
only. A write of half 1 writes the word {data, staging register}. A read of
half 0 reads the word, returns bits [31:0] and keeps bits [63:32] in a read
register; a read of half 1 returns that register without an access. One
staging register and one read register serve both memories.

8.3 Address map
---------------

The address map is below.

===================== ========================= ==============================================
addresses             target                    decoding
===================== ========================= ==============================================
0x000 to 0x0FF        registers (8.4)           addr [7:0]
0x100 to 0x1FF        sine table                word addr [7:0]
0x200 to 0x2FF        state store               word addr [7:1], half addr [0]
0x800 to 0xFFF        shadow coefficient banks  lane addr [10:9], word addr [8:1], half addr [0]
other                 none                      reads return 0, writes are ignored
===================== ========================= ==============================================

A lane index of ``LANES`` or more reads 0 and ignores writes.

8.4 Registers
-------------

Unlisted register addresses, and unlisted bits of the listed registers, read
0 and ignore writes. All registers are reset by ``core_rst_n``. STEPS,
ADMITTED and DROPPED are 32-bit counters that wrap. The registers are below.

======= =========== ====== ===========================================================
addr    name        access contents
======= =========== ====== ===========================================================
0x000   CONTROL     RW     [0] probe enable
0x001   SWAP        RW     write [0] = 1: request a bank swap (a write of 0 has no effect and
                           does not cancel a pending swap); read [0]: swap pending
0x002   STATUS      R      [0] active bank, [1] swap pending, [2] shadow bank free
0x003   BUSY        R      [7:0] busy bit of each record
0x004   STEPS       R      step strobes since reset (edges at which ``sol_step`` was sampled
                           high), wraps
0x005   ADMITTED    R      machines admitted since reset, wraps
0x006   DROPPED     R      transfers dropped for an index of MACHINES or more, wraps
0x007   CONFIG      R      [3:0] LANES, [7:4] MACHINES
======= =========== ====== ===========================================================

9 Resets at the ports
=====================

Port behaviour counts from the synchronized resets. ``sol_volt_ready``,
``sol_stamp_valid``, ``shaft_state_valid`` and ``probe_valid`` come from flops
that reset behind the two-flop synchronizer, so they fall within three
``core_clk`` edges of ``core_rst_n`` being asserted and stay low while its
synchronized copy is active. A voltage transfer in those cycles is dropped
with the machines in flight. While ``core_rst_n`` or its synchronized copy is
active, shaft torque updates and step strobes are ignored.
``sol_volt_ready`` is first sampled high at the fourth rising edge of
``core_clk`` after ``core_rst_n`` is released. ``ctrl_ack`` falls within
three ``ctrl_clk`` edges of either reset being asserted and stays low while
either synchronized reset is active. A request raised during a reset or in
the first cycle after it is performed once. A SWAP write cut off by a reset
is performed again when the request is repeated, which requests one more
swap, so hosts should read SWAP before repeating it. The minimum length of
each reset is 8 ``ctrl_clk`` periods (specification 5.2).

10 Shared resources and order
=============================

The table gives the outcome wherever two requests meet on one address or
resource.

================================================== =================================================================
meeting                                            outcome
================================================== =================================================================
swap request and lane reads                        the swap takes effect at the next strobe; every machine uses the
                                                   bank that is active at its admission, for both passes, so a
                                                   machine whose voltages transfer at the edge of the strobe or later
                                                   uses the new bank, and so does a machine held for a busy record
                                                   that transferred before the strobe and is admitted after it (it
                                                   also samples its torque at admission)
swap and the retiring bank                         STATUS[2] (shadow free) is low from the swap until the last
                                                   machine that reads the retiring bank has left pass 2; it stays
                                                   high at a swap when no machine in flight reads that bank
control access to a bank while shadow free is low  waits until it is high; it reaches the shadow bank of that time
swap request while shadow free is low              stays pending and is taken at the first strobe with shadow free;
                                                   a swap is also deferred while a control bank access is in progress
half-0 bank write, half-1 bank read                touch only the staging or read register, so they do not wait for
                                                   shadow free
control port and engine on the state store         engine reads first, then engine write-backs, then the control
                                                   port in a free cycle
control write to a busy record                     waits until the record's busy bit clears, so it is never
                                                   overwritten by the machine's own write-back
control read of a busy record                      performed in a free cycle; it returns the word as stored then,
                                                   old or new (order free)
control port and trig on the sine table            trig reads first; a control write in a free cycle applies to the
                                                   reads after it (order free for a machine in flight)
staging register                                   shared: a half-1 write uses the last half-0 data written to
                                                   either memory
same machine index twice in a step                 section 3: held until the first evaluation has written back
index of MACHINES or more                          section 3: dropped and counted
step strobe before the previous step's machines    no effect on machines in flight; STEPS counts it and a pending
are done                                           swap is taken
stamp back-pressure                                section 4
voltages faster than one per 54 cycles             section 3: held off by ready
torque update and the admission of its machine     sampled at admission (section 5)
================================================== =================================================================
