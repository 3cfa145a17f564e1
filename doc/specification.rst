rcs_top specification
=====================

``rcs_top`` is the MPDCCH repetition-combining screener of an NB-IoT/LTE-M
modem. It is a hard macro on IHP SG13G2, clocked at 122.88 MHz
(``core_clk``) with a 48 MHz register clock (``fab_clk``). The FFT delivers
one subframe of resource elements (REs) of a six-PRB narrowband at a time.
The block combines the repetitions of up to ``LANES`` MPDCCH candidates
(hypotheses), one per lane, judges each candidate on its combined pilot
energy, and streams the combined REs of each candidate that passes to the
decoder. A candidate that fails is dropped without waking the decoder.

``LANES`` is 3. The plan's four lanes were counted at the first synthesis
and placement, and the lane count was then set by the size rule (run 001):
three lanes come nearest the required placed area of 32,000 cells at the
measured mean cell area plus six macros. Each lane brings its own combining
memory, so the block has five SRAM macros. Every figure below is for three
lanes unless a formula is given.

The behaviour at the ports and registers is given in the interface
description, and the findings of the plan's review in Design review
findings.

Data flow
---------

A subframe is written into one half of a ping-pong input buffer while the
engine works on the subframe before it in the other half. The engine makes
three passes over a subframe.

1. The pilot pass reads the 144 DMRS REs of the subframe. Each running lane
   strips the DMRS sequence of its candidate from every pilot RE and
   correlates the result with the pilots that it has accumulated so far.
2. The correction step turns each lane's two correlation sums (one per
   slot) into a phase and a frequency, and then into one rotation factor
   per OFDM symbol. One shared CORDIC does all of this work.
3. The data pass reads every RE of the subframe once. Each running lane
   strips the DMRS sequence from the pilot REs, multiplies every RE by its
   symbol's rotation factor, scales it and adds it into its own combining
   memory.

When a lane has combined the last repetition of its candidate, the
detector despreads the combined pilots with the orthogonal cover code of
the candidate's antenna port, forms the pilot energy and compares it with
the threshold of the candidate's repetition level. The lane reports pass
or drop on ``decision_valid`` and ``decision_pass``, and a passing lane's
combined REs are then drained to the decoder on ``m_axis``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``rcs_ingress``
     - AXI4-Stream slave, subframe framing, subframe numbering, input
       buffer (``u_ibuf0``, ``u_ibuf1``) with its write and read ports
   * - Sequencer
     - ``rcs_sequencer``
     - lane states, engine start, pass counters, RE broadcast to the lanes
   * - Gold generator
     - ``rcs_gold``
     - DMRS sequence of each lane for the filling subframe
   * - Pilot correlator
     - ``rcs_pilot_corr``
     - slot correlation sums, correction gate, normalization, phase and
       frequency arithmetic, rotation-factor requests
   * - Correction
     - ``rcs_cordic``
     - pipelined CORDIC, vectoring and rotation, one operation per cycle
   * - Lane
     - ``rcs_lane``
     - sequence stripping, rotation-factor store, complex multiplier,
       accumulate loop, combining memory ``u_mem``
   * - Detector
     - ``rcs_detector``
     - cover-code despread, per-PRB and per-slot coherent sums, energy,
       threshold compare
   * - Egress
     - ``rcs_egress``
     - AXI4-Stream master, drains a passing lane
   * - Registers
     - ``rcs_regs``
     - AHB-Lite slave and configuration registers on ``fab_clk``
   * - Interrupts
     - ``rcs_irq``
     - interrupt status, enables and lane status in the ``core_clk``
       domain
   * - Crossings
     - ``rcs_cdc_cfg``, ``rcs_cdc_reg``, ``rcs_sync``, ``rcs_reset_sync``
     - configuration block, register access handshake, level and reset
       synchronizers
   * - Clock gate
     - ``rcs_clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
   * - Memory
     - ``rcs_sram_512x64``
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``

Subframe layout
---------------

A subframe holds symbols 0 to 13 of a normal-cyclic-prefix downlink
subframe. Each symbol carries 72 REs, subcarriers 0 to 71 of the
narrowband. The FFT sends symbols ``first_sym`` to 13 only, where
``first_sym`` (0 to 4) is the MPDCCH start symbol set in ``CFG``.

An RE is addressed by its index ``n = 72*s + k`` for symbol ``s`` and
subcarrier ``k``. Its PRB is ``p = k / 12`` and its subcarrier within the
PRB is ``c = k % 12``. The REs of a subframe therefore lie at indices
``72*first_sym`` to 1007 in every memory, two REs to a 64-bit word: word
``n / 2`` holds RE ``n`` with even ``n`` in bits 31:0 and the odd RE in bits
63:32. A subframe fills at most 504 of the 512 words. Each RE takes I in
the low and Q in the high 16 bits of its half. The input buffer stores each
12-bit component with four zero bits above it, and the engine sees the
component sign-extended to 16 bits on the read side.

The DMRS REs lie in symbols 5, 6, 12 and 13 at subcarriers ``c`` in {0, 1,
5, 6, 10, 11} of every PRB, 144 REs in all (TS 36.211, section 6.10.3A.2,
normal cyclic prefix). They form two CDM groups:

.. list-table::
   :header-rows: 1

   * - CDM group
     - Ports
     - Subcarriers ``c`` for ``m'`` = 0, 1, 2
   * - A
     - 107, 108
     - 1, 6, 11
   * - B
     - 109, 110
     - 0, 5, 10

For every DMRS RE, ``m' = c / 5`` and the DMRS symbol index ``i`` (``l'``
in TS 36.211) is 0, 1, 2, 3 for symbols 5, 6, 12, 13. Symbols 5 and 6 form
slot 0, and 12 and 13 form slot 1.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input RE
     - I and Q, 12-bit two's complement
   * - Stored (combined) RE
     - I and Q, 16-bit two's complement, eight times the RE scale
   * - Rotation factor
     - cosine and sine, 14-bit two's complement, Q1.13
   * - Phase, frequency step
     - 16-bit binary angle, 65536 units to a turn
   * - Correlation sum
     - exact, 36-bit two's complement per component
   * - Pilot energy
     - exact, 42-bit unsigned

Two operations are used throughout.

``rne(v, m)`` shifts the integer ``v`` right by ``m`` bits and rounds to
nearest, ties to even: with ``q = floor(v / 2**m)`` and ``r = v - q*2**m``,
``q`` is increased by one when ``r > 2**(m-1)``, or when ``r == 2**(m-1)``
and ``q`` is odd. ``rne(v, 0)`` is ``v``.

``sat(v, b)`` clamps ``v`` to ``-2**(b-1)`` .. ``2**(b-1) - 1``.

Negation in the sequence stripping saturates: the negative of -2048 is
2047.

Subframe numbering and configuration
------------------------------------

The ingress counts every subframe start, whether the subframe then closes
or is lost. A subframe number is a pair of radio frame number ``sfn`` (0
to 1023) and subframe ``sfi`` (0 to 9). Its linear value is
``10*sfn + sfi``, and it counts modulo 10240.

After a core reset the number is invalid and no lane can start a
hypothesis. Software loads a number with ``SF_LOAD`` and commits it. The
subframe whose start takes the committed block gets the loaded number, and
each later start adds one.

Configuration is written on ``fab_clk`` into one block of registers and
sent to the core by a commit. The core takes a committed block at the next
subframe start of the ingress, so that the ingress, the Gold generator and
the engine all use the same block for that subframe. A block that the core
has taken stays in force until the next one is taken.

Hypotheses and lane states
--------------------------

Each lane holds one hypothesis: a starting subframe ``sf0``, a repetition
level ``L`` (the candidate has ``R = 2**L`` repetitions, ``L`` from 0 to
8), an antenna port (107 to 110) or distributed transmission, a PRB mask,
the DMRS scrambling identity ``n_id`` (0 to 503) and the DMRS block length
``N_acc`` (1 or 4). A hypothesis written by software reaches the lane at
the engine's start of the subframe whose ingress start took the block.

A lane is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - Idle
     - no hypothesis, or the last one has ended
   * - Pending
     - a hypothesis waits for its starting subframe
   * - Running
     - the lane combines one repetition in each subframe
   * - Draining
     - the lane passed and its combined REs go to the decoder

At each engine start, each lane is updated in this order.

1. If the block taken for this subframe carries a new hypothesis for the
   lane, the lane takes it and becomes pending (idle if the hypothesis is
   not valid). A running hypothesis is abandoned without a decision. A
   draining lane finishes its drain first and takes the hypothesis as
   pending at the same time.
2. A pending lane, when the subframe number is valid, computes
   ``j = (sf - sf0) mod 10240``. With ``j = 0`` the lane starts running
   with repetition ``n = 1``, unless it is draining, in which case the
   hypothesis is refused. With ``0 < j < R`` the starting subframe has
   passed and the hypothesis is refused. Otherwise the lane stays pending.
   A refusal sets the lane's ``refused`` status bit and the lane becomes
   idle.
3. A running lane combines the subframe as repetition ``n``. After the
   last repetition (``n = R``) the detector decides. A lane that passes
   becomes draining, and one that drops becomes idle.

A running lane counts its own repetitions, one per subframe start, so a
lost subframe counts as a repetition (it is combined as zeros).

A lane that passes drains its combined REs through the egress. Drains are
served in the order of the decisions, lanes of one subframe in increasing
lane order. A lane is draining from its decision until the last beat of
its drain has been accepted.

Engine schedule
---------------

The engine starts on a closed (or lost) subframe when the Gold generator
has finished that subframe's sequences and the engine is free. It then
runs the phases below. The buffer is released when the engine is done.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles (three lanes)
     - Work
   * - Pilot pass
     - 144 and pipeline
     - one DMRS RE per cycle to all lanes, correlation sums
   * - Correction
     - about 80 with every lane correcting
     - 3 vectorings per lane at repetition 2 or later, 14 rotations per
       lane whose rotation is not one, and the phase arithmetic
   * - Data pass
     - ``72*(14 - first_sym)``, 1008 at most, and pipeline
     - one RE per cycle through every running lane
   * - Decision
     - a few
     - last PRB energies, compare, decision event

The data pass sends symbols 5, 6, 12 and 13 PRB by PRB in chunks of 12
words: the eight words that hold DMRS REs first and the four others (of
subcarriers 2, 3, 8 and 9) last, so that the detector can square each
finished PRB sum while the rest of the chunk passes. Other symbols go in
plain order. The order changes nothing in the combined values.

The data pass moves one RE per cycle. A free engine decides a subframe
about ``1266 - 72*first_sym`` cycles after its last RE. The testbench's
workload (first symbol 2) decides at most 1,122 cycles after the last RE,
inside the 1,475-cycle bound (bench runs on commit ``fb021dc``). The bound
holds when the last REs of successive subframes are at least 1,330 cycles
apart, which is more than the engine takes per subframe for any first
symbol. The modem's 1 ms subframes are 122,880 cycles apart.

A stream sent back to back at one RE per cycle runs at the engine's pace,
which depends on how many lanes correct. The interface description, FFT
stream, gives its period and back-pressure. Its subframes wait for the
engine, so their decisions come later than the bound.

Gold generator
--------------

The DMRS sequence of a lane follows TS 36.211, Physical channels and
modulation (Release 17), section 6.10.3A.1 for BL/CE UEs and frame
structure type 1. For the pseudo-random sequence ``c(n)`` of section 7.2,
``x1(0) = 1``, ``x1(1..30) = 0``, the bits of ``x2(0..30)`` are those of
``c_init``, ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)`` and
``c(n) = x1(n+1600) xor x2(n+1600)``.

The sequence is held over a block of ``N_acc`` subframes. Blocks are
aligned to the absolute subframe number ``10*sfn + sfi``, and the first
subframe of every block has an absolute number that is a multiple of
``N_acc``. A candidate whose starting subframe lies inside a block
therefore has a short first block. For a subframe with number (``sfn``,
``sfi``) the block's first subframe has index

``blk = sfi`` when ``N_acc = 1``, and
``blk = (sfi - j4) mod 10`` when ``N_acc = 4``, with
``j4 = (2*sfn + sfi) mod 4``,

and ``c_init = (blk + 1)*(2*n_id + 1)*2**16 + 2``. This equals the
standard's ``c_init = (((j_0 + j)*N_acc) mod 10 + 1)*(2*n_id + 1)*2**16 + 2``
for the ``j``-th block of a candidate, with ``j_0 = floor(i_0/N_acc)`` and
``i_0`` the absolute number of the candidate's first subframe.

The generator runs after each ingress subframe start, for every lane.
It uses the hypothesis that the lane will hold for that subframe: the one
of the block just taken where that block marks the lane new, and the
lane's own hypothesis otherwise.

TS 36.211, section 6.10.3A.2 maps ``r(3*i*110 + 3*n_PRB + m')`` to the DMRS
RE of symbol index ``i``, PRB ``n_PRB`` and index ``m'`` (normal cyclic
prefix, ``N_RB^max,DL`` = 110). That value takes the bits
``c(660*i + 6*n_PRB + 2*m')`` and the next one, so each DMRS symbol has a
sequence part of its own. The generator makes four parts of 36 bits per
lane, 144 bits in all:

``seq[i][t] = c(660*i + 6*nb_prb0 + t)``, ``t`` = 0 to 35, ``i`` = 0 to 3,

where ``nb_prb0`` is the absolute index of the narrowband's first PRB
(``CFG``). For each lane it loads ``c_init``, aligns the registers by up to
30 even steps in one cycle, steps them 32 bits a cycle to ``c(6*nb_prb0)``
and keeps part 0. It then advances them by 660 bits in one cycle for each
of parts 1, 2 and 3. This takes ``56 + floor(3*nb_prb0/16)`` cycles per
lane, well inside the fill of a subframe.

Sequence stripping
------------------

The DMRS value of symbol index ``i``, PRB ``p`` and index ``m'`` is
``r = (1 - 2*c0)/sqrt(2) + j*(1 - 2*c1)/sqrt(2)`` with
``c0 = seq[i][6*p + 2*m']`` and ``c1 = seq[i][6*p + 2*m' + 1]``, so the
pilot pass and the data pass strip each DMRS symbol with its own part.
Every such value equals ``exp(j*pi/4) * j**q``, with

.. list-table::
   :header-rows: 1

   * - ``c0``, ``c1``
     - ``q``
     - stripped RE (I, Q)
   * - 0, 0
     - 0
     - (I, Q)
   * - 1, 0
     - 1
     - (Q, -I)
   * - 1, 1
     - 2
     - (-I, -Q)
   * - 0, 1
     - 3
     - (-Q, I)

Stripping multiplies the RE by ``j**-q``, so it needs only swaps and
sign changes. The stripped pilot keeps the factor ``exp(j*pi/4)``, which
is the same for every pilot of every subframe. Both CDM groups use the
same ``r`` at the same ``i``, ``p`` and ``m'``, so every DMRS RE is stripped,
whatever the port. The orthogonal cover code is left in place, because it
is the same at each RE position in every repetition.

The combined pilots therefore carry the channel turned by +45 degrees
relative to the combined data. The decoder must turn its channel estimate
back by 45 degrees (multiply by ``exp(-j*pi/4)``) before it equalizes.

Data scrambling
---------------

TS 36.211, section 6.8B.2 scrambles the MPDCCH bits with a sequence that,
for repetitions, is held over a block of ``N_acc`` subframes and is then
initialized again, as the DMRS is. Data REs of different blocks therefore
carry differently scrambled symbols. Descrambling them needs the
candidate's map of scrambling bits to REs (its ECCEs, EREGs and the cell's
CRS positions), which the screener does not have, and a sign change without
removal of the channel phase cancels the REs that it should restore. The
screener therefore combines data REs as received. Its combined data are
valid for the decoder when every repetition of the candidate lies in one
scrambling block, such as with ``N_acc = 4`` and ``R`` up to 4 starting in
a subframe whose absolute number ``10*sfn + sfi`` is a multiple of 4. The
pilots and the detection are not affected. This limit is listed as an open
item in the review table.

Lane datapath
-------------

Each lane has one complex multiplier whose first operand is the stripped
RE (12 bits) and whose second operand is a 17-bit register. During the
pilot pass the operand is the conjugate of the accumulated pilot, and
during the data pass it is the symbol's rotation factor. The pass select
acts on the operand register, and the lane enable on the lane's clock
gate.

Rotation of one is written as the operand (8192, 0). The 14-bit rotation
store cannot hold +8192, but the 17-bit operand register can, so a rotation
of one is exact and needs no bypass.

For repetition ``n`` of a hypothesis, ``k = floor(log2(n))``. The term of
an RE ``x`` with operand ``(oc, os)`` is

``tI = sat(rne(xI*oc - xQ*os, 10 + k), 16)``,
``tQ = sat(rne(xI*os + xQ*oc, 10 + k), 16)``.

The stored value ``a`` of each RE is then updated:

* ``n = 1``: ``a = t``, written without a read;
* ``n`` a power of two above 1: ``a = sat(rne(a, 1) + t, 16)``;
* otherwise: ``a = sat(a + t, 16)``.

The scaling keeps every repetition at the same weight, and the stored sum
stays within twice the RE scale, that is within 13 bits of the 16. It
holds up to level 8 (256 repetitions).

The accumulate loop
~~~~~~~~~~~~~~~~~~~

The combining memory is single-port, so the lane alternates read and
write slots. Word ``w`` is read at an even edge, and the memory's
clock-to-output of 6.3 to 6.6 ns at the slow corner (the kit's timing
model) leaves room only to
capture ``A_DOUT`` in a read-data register at the next edge. The sum of the
low RE is registered one cycle later. The sum of the high RE goes from the
read-data register through the optional halving, the add and the
saturation directly into ``A_DIN``, and the word is written at the
following odd edge. This path from the read-data register to ``A_DIN`` is
the one-cycle accumulate loop, and it is timed as a single cycle. The
read-data registers are placed at the memory's pin edge.

Pilot correlation and correction gate
-------------------------------------

For a running lane with ``n >= 2``, the pilot pass forms two complex sums
over the DMRS REs that belong to the hypothesis: those in the PRBs of its
mask and in its CDM group (group A for ports 107 and 108, B for 109 and
110, both for distributed transmission). With ``x`` the stripped RE and
``a`` the stored pilot before this subframe,

``C_t = sum over slot t of (xI*aI + xQ*aQ) + j*(xQ*aI - xI*aQ)``.

The sums are exact. The cover code cancels in each product. With ``E(v) =
|vI| + |vQ|`` and ``G = GATE_THR[L] * 2**12``, the correction is gated:

* ``n = 1``, or ``E(C_0 + C_1) < G``: rotation one in every symbol;
* else, if ``E(C_0) < G`` or ``E(C_1) < G``: phase only,
  ``phi(s) = vec(C_0 + C_1)`` for every symbol;
* else phase and frequency: ``th0 = vec(C_0)``, ``th1 = vec(C_1)``,
  ``d`` = ``th1 - th0`` as a signed 16-bit angle,
  ``h = rne(d * 4681, 16)`` (``d/14``), and
  ``phi(s) = (th0 + h*(2*s - 11)) mod 65536``.

The rotation factor of symbol ``s`` is ``rot(-phi(s) mod 65536)``.
``phi`` is the phase of the new repetition against the accumulated one, so
the factor turns the new repetition onto the accumulated pilots. Summing
per slot keeps a residual frequency of the first repetition from
cancelling the correlation.

The gate was studied with the reference model (``model/gate_study.py``,
200 trials with and 200 without a candidate per point, level 8, six PRBs,
port 107, ``N_acc`` = 4, frequency offset up to 25 Hz, thresholds for 5%
false alarms). The gate threshold is given as a multiple of the expected
slot sum of a matched candidate.

.. list-table::
   :header-rows: 1

   * - ``GATE_THR[8]``
     - Detection at -15 dB
     - Detection at -17.5 dB
   * - 0 (always corrects)
     - 100%
     - 86.5%
   * - 1x
     - 98.5%
     - 83.0%
   * - 2x
     - 100%
     - 81.5%
   * - 4x
     - 65.5%
     - 64.5%
   * - 0xFFFFFF (never corrects)
     - 48.5%
     - 39.0%

With this channel the correction is needed, and a gate set above the
matched slot sum only lowers the detection rate. Correcting on noise
raises the energy of a lane without a candidate about eightfold, so
``DET_THR`` must be chosen together with the gate.

Before ``vec``, a sum ``v`` is normalized: ``e`` is the smallest
``e >= 0`` for which ``floor(vI / 2**e)`` and ``floor(vQ / 2**e)`` both lie
in -32768 .. 32767, and those two values go to the CORDIC.

CORDIC
------

The CORDIC works on 20-bit signed ``x`` and ``y`` and a 17-bit signed
angle ``z``. All shifts are arithmetic (floor). The angle table is
``atan[i] = round(atan(2**-i) * 65536 / (2*pi))``, that is 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 for ``i`` = 0 to 13.

``vec(x, y)``, vectoring, gives the angle of ``x + jy``:

* if ``x < 0`` and ``y >= 0``: ``(x, y) = (y, -x)``, ``z = 16384``;
  if ``x < 0`` and ``y < 0``: ``(x, y) = (-y, x)``, ``z = -16384``;
  else ``z = 0``;
* for ``i`` = 0 to 13: if ``y >= 0``, ``(x, y, z) = (x + (y >> i),
  y - (x >> i), z + atan[i])``, else ``(x - (y >> i), y + (x >> i),
  z - atan[i])``, each update from the old ``x`` and ``y``;
* the result is ``z mod 65536``.

``rot(a)``, rotation, gives the 14-bit cosine and sine of angle ``a``
(0 to 65535), starting from ``x0 = 19898`` (``2**15`` over the CORDIC
gain):

* if ``16384 <= a < 32768``: ``(x, y) = (0, x0)``, ``z = a - 16384``;
  if ``32768 <= a < 49152``: ``(x, y) = (0, -x0)``, ``z = a - 49152``;
  else ``(x, y) = (x0, 0)`` and ``z = a``, or ``a - 65536`` when
  ``a >= 49152``;
* for ``i`` = 0 to 13: if ``z >= 0``, ``(x, y, z) = (x - (y >> i),
  y + (x >> i), z - atan[i])``, else ``(x + (y >> i), y - (x >> i),
  z + atan[i])``;
* ``cos = sat(rne(x, 2), 14)``, ``sin = sat(rne(y, 2), 14)``.

The CORDIC is pipelined in eight stages, takes one operation a cycle in
either mode and has a latency of eight cycles. The quadrant step is merged
with micro-rotation 0 and takes micro-rotation 1 in the first stage,
micro-rotations 2 to 11 run two per stage, micro-rotation 12 has a stage
of its own, and the last stage only rounds, with micro-rotation 13 folded
into the rounding. At seven stages the last one chained micro-rotation
12, its direction and the rounding adder, and missed the period by 0.9 ns
at global routing (run 016, an estimate on the flow's parasitics). Each
micro-rotation forms both directions and selects one (carry-select). The
hardware keeps x and y in 18 bits and z in 16 bits. Over all 2**32
vectoring inputs the arithmetic above keeps x and y within 76,313 and z
within 34,565 in magnitude (an exhaustive check), so these widths give the
same results as the wider ones above. The CORDIC is shared by all lanes,
and the pilot correlator issues the vectorings and then the rotations of
every lane.

Detector
--------

The detector watches the values written into the combining memory during
the data pass of a lane's last repetition. For each PRB ``p`` of the mask,
each slot ``t`` and each CDM group ``g`` of the hypothesis it forms

``S(p, t, g) = sum over m' = 0..2 and the two symbols of slot t of
w(i, m', p) * a``,

where ``a`` is the final stored pilot and ``w`` the cover code of TS 36.211,
section 6.10.3A.2. For ports 107 and 109 and for distributed transmission
``w`` is +1. For ports 108 and 110, ``w(i) = (+1, -1, +1, -1)`` for
``i`` = 0 to 3, reversed to ``w(3 - i)`` when ``m' + nb_prb0 + p`` is odd.
The pilot energy is

``E = sum over p, t, g of (S_I**2 + S_Q**2)``

and the lane passes when ``E >= DET_THR[L] * 2**18``. Summing per slot
keeps a residual frequency offset from cancelling a PRB's sum.

Ingress framing
---------------

``s_axis_tuser[1]`` marks the first RE of a subframe and
``s_axis_tuser[0]`` the first RE of each symbol. The first RE of a subframe
is also the first RE of its first symbol, ``first_sym``. The ingress counts
symbol starts and REs within the symbol and closes the subframe at RE 71
of symbol 13.

* A subframe start while a subframe is open (not yet closed) is an early
  start. It ends that subframe as lost and sets the ``lost`` status bit.
  Its start beat is accepted and waits inside the ingress until the engine
  has taken the lost subframe, and then starts the next subframe.
* A symbol start before RE 71 of the current symbol (a short symbol) also
  ends the subframe as lost and sets ``lost``. The beat that loses the
  subframe and every RE after it until the next subframe start are dropped
  and set ``dropped``.
* An RE beyond RE 71 of a symbol, an RE after the subframe has closed, or
  an RE before the first subframe start is dropped and sets the
  ``dropped`` status bit.

A lost subframe still counts as a subframe. The engine processes it with
every RE taken as zero, so that running lanes keep their repetition count,
scaling and decision time. A lost subframe's correlation is zero, so the
gate keeps its rotation at one unless ``GATE_THR[L]`` is zero.

``s_axis_tready`` is low while the core is in reset and for one cycle
after each subframe-start beat. It is also low from the cycle after the
beat that closes a subframe (RE 71 of symbol 13), or after the
symbol-start beat that loses it at a short symbol, until the engine has
taken that subframe. A subframe start that follows at once is therefore
accepted only then. While the start beat of an early start waits inside,
``s_axis_tready`` stays low as well. These rules keep the block taken at
the next subframe start from reaching the engine's subframe before it, and
keep a buffer free for every subframe that the ingress starts.

FFT timing
~~~~~~~~~~

In use the FFT delivers one subframe per millisecond, 122,880 ``core_clk``
cycles at 122.88 MHz. The figures below are those of a normal cyclic prefix
in TS 36.211. The sampling period is Ts = 1/(15000 x 2048) s (section 4),
and at 122.88 MHz one Ts is exactly four ``core_clk`` cycles. Each symbol
has a useful part of 2048 Ts. The first symbol of each slot has a cyclic
prefix of 160 Ts and the other six have 144 Ts (section 6.12, Table 6.12-1).

.. list-table::
   :header-rows: 1

   * - Symbols
     - Cyclic prefix
     - Length
   * - 0 and 7
     - 160 Ts
     - 2208 Ts, 8,832 cycles
   * - 1 to 6 and 8 to 13
     - 144 Ts
     - 2192 Ts, 8,768 cycles
   * - Slot
     -
     - 15360 Ts, 61,440 cycles

Symbol ``l`` therefore ends ``61440*floor(l/7) + 8832 + 8768*(l mod 7)``
cycles after the start of its subframe. The block's integration assumes
that the FFT sends the 72 REs of a symbol, subcarriers 0 to 71 in order, as
one burst at one RE per cycle, starting a fixed latency after the symbol's
last sample. This latency is an assumption of the integration and not a
figure of the standard. The testbench's modem pace takes it as one useful
symbol, 2048 Ts or 8,192 cycles. Only symbols ``first_sym`` to 13 are
sent. The burst of symbol 13, which closes the subframe, then ends 8,264
cycles after the subframe's air time. A subframe from symbol 0 occupies the
engine for at most 1,265 cycles of the 122,880, so the block is idle about
99% of the time.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.138 ns
     - everything but the AHB slave and the configuration registers
   * - ``fab_clk``
     - 20.833 ns
     - AHB-Lite slave and configuration registers
   * - both, in ``shift`` and ``capture``
     - 40 ns
     - the tester drives both ports

The two clocks are asynchronous. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain, and the core
reset also through one in the ``fab_clk`` domain. In test mode
(``test_mode`` high) the reset synchronizers are bypassed and the reset ports act
directly.

The configuration block crosses from ``fab_clk`` to ``core_clk`` as held
data qualified by a commit toggle, and an acknowledge toggle returns. An
access to a core-backed register crosses as a request toggle with the held
index, direction and write data, and a reply toggle returns with held read
data. Each toggle passes a two-stage synchronizer into an edge register.
After a reset the receiver's first edge only loads that register from the
synchronized level, so that the reset is never taken as a transfer.

No reset of one domain clears a flip-flop that the other domain loads. The
core reset clears the core side of both crossings. Taken into ``fab_clk``,
it also clears the ``fab_clk`` side: the request toggles, the synchronizers
and edge registers that detect the acknowledge and the reply, and the held
access. The fab reset reaches none of these. It clears the AHB slave, the
read data on the bus, and the logic in front of each request toggle (the
pending commit and the access launch).

The block registers have no asynchronous reset. A two-stage copy of the
fab reset (``fab_down``) clears them at a ``fab_clk`` edge, and only once
no commit is in flight. A commit in flight at a fab reset is therefore
completed, and the core's copy is always a whole block, old or new. The
request toggle of a commit or an access goes out one ``fab_clk`` cycle
after the write or access that makes it, so a fab reset that cuts the
write or access sends nothing. The held read data have no reset, because
``fab_clk`` takes them when the reply arrives.

Most registers of the CORDIC have no reset, which keeps them off the core
reset tree. Each of them loads at every edge of the CORDIC's gated clock
before any valid use of its value. Its valid bits and tags keep the core
reset, because they decide what is valid and where a result goes. The
operation flag, x, y and z of every stage, the sign copies and the output
angle, cosine and sine have none, and the CORDIC's results are taken only
with their valid bit.

The lanes keep the core reset on every register. Without it, synthesis
reads the lanes' unpacked arrays (the rotation store, the carry-save sums
and products) as memories and merges the operand copies, so that the
netlist's registers no longer match the RTL's by name and sign-off's
comparison of the two fails (run 027). The recovery margin of the core
reset comes from the reset tree instead (see Timing repair).

Modes: ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds
both at 1. ``capture`` holds ``test_mode`` at 1 and times ``scan_en``. Both
test modes run the clocks at 25 MHz. Every flip-flop is on a scan chain
except the first stage of each synchronizer and the spare flip-flops.
Chains 0 to 6 are on ``core_clk`` and balanced by length, and chain 7 is
on ``fab_clk``.

The spare cells for metal-only changes are named ``spare_*``. Their
flip-flops are scan flip-flops with every input tied, clocked from
``core_clk`` through a spare clock gate whose inputs, CLK included, are
all tied low. They stay off the chains, because the timer ignores
SCE and takes their clock as constant, so on a chain they would leave the
next flip-flop's scan input unconstrained in every mode. The floorplan
check and the scan shift check exempt them by name.

Clock gating
~~~~~~~~~~~~

Every gate is an ``rcs_clock_gate`` (the kit's ``sg13g2_slgcp_1``), and
``scan_en`` opens it through its SCE pin in shift and capture. Except for
the gate of the configuration copy, which is that copy's load enable, the
enable of a gate is the condition under which the registers behind it
load. Those registers keep that condition in their own logic, so the gate
changes no value. The registers that watch for the next beat, access or
event while the block idles stay on the free clock. Asynchronous resets act
on gated registers without a clock edge, and a gated register then holds
its reset value until its enable rises.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
   * - ``u_regs/u_access_gate``
     - ``fab_clk``
     - address phase and ``ahb_hrdata``
     - ``accept || state == DATA || reply``
   * - ``u_regs/u_cdc_cfg/u_block_gate``
     - ``fab_clk``
     - configuration block, load request and marks
     - ``write || clear || acknowledge``
   * - ``u_regs/u_cdc_reg/u_request_gate``
     - ``fab_clk``
     - held access to a core-backed register
     - ``request``
   * - ``u_regs/u_cdc_reg/u_reply_gate``
     - ``core_clk``
     - held read data
     - ``access``
   * - ``u_regs/u_irq/u_event_gate``
     - ``core_clk``
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` and the lane pass results
     - ``access`` or any event of ``IRQ_STATUS``
   * - ``u_ingress/u_control_gate``
     - ``core_clk``
     - beat, framing, counts, subframe number, events, buffer assignment
     - ``accept``, ``beat_valid``, the four start copies, ``sf_begin``,
       ``ev_lost``, ``ev_dropped``, ``eng_start``, ``eng_done``
   * - ``u_ingress/u_read_gate``
     - ``core_clk``
     - read half selects
     - ``eng_rd_en`` or ``read_pending``
   * - ``u_ingress/g_bank[m].u_bank_gate``
     - ``core_clk``
     - read data of input buffer half ``m``
     - ``read_pending`` and ``read_sel_1`` naming half ``m``
   * - ``u_egress/u_clock_gate``
     - ``core_clk``
     - the whole egress
     - ``drain_req``, a queued group, ``reading``, ``stage_valid``,
       ``stage_last``, ``drain_rd_en``, ``drain_done``, a beat taken
   * - ``u_pilot_corr/u_clock_gate``
     - ``core_clk``
     - the whole correlator (1,097 flip-flops)
     - ``bc_valid``, ``cordic_out_valid``, the delay-line and held valid
       bits, the correction phase out of wait, a nonzero sweep index, step
       counter, lane index or lane copy, the vector and normalize valid
       bits, the rotation flags and their copies, the phase load flags,
       ``cordic_valid`` and ``corr_done``
   * - ``u_detector/u_clock_gate``
     - ``core_clk``
     - the whole detector (700 flip-flops)
     - ``bc_valid``, the delay-line and held valid bits, the flags of the
       squarer, pair and decision stages, ``det_done``, ``decision_valid``
       and ``drain_req``
   * - ``u_sequencer/u_engine_gate``
     - ``core_clk``
     - 1,114 of the sequencer's 1,133 flip-flops
     - ``engine_busy``, high while the engine is out of IDLE, in the cycle
       it leaves IDLE, and for 8 idle cycles after a run or a reset
   * - ``u_gold/u_gate``
     - ``core_clk``
     - 606 of the generator's 608 flip-flops
     - ``active``, high at ``start`` and while the phase is not IDLE
   * - ``u_laneN/u_clock_gate``
     - ``core_clk``
     - the whole lane
     - ``lane_enable``, high while the lane runs or drains
   * - ``u_cordic/u_clock_gate``
     - ``core_clk``
     - the whole CORDIC
     - any valid bit of the pipeline, its input and output included
   * - ``u_regs/u_cdc_cfg/u_clock_gate``
     - ``core_clk``
     - core copy of the configuration block (574 flip-flops)
     - ``take_block``, so that the copy needs no load-enable mux

The access gate opens when the AHB slave accepts an address phase, in
every data phase, and when the reply of a core-backed access arrives. The
slave's state, ``ahb_hreadyout`` and ``ahb_hresp`` stay on the free clock,
because they watch for the next transfer and count out the ready-low edges
after a fab reset.

The block gate opens for a block write in a data phase, for the
acknowledge that drops the marks of a taken block, and for the clear after
a fab reset. The clear can come many edges after the reset ends, because
it waits for a commit in flight, so the enable takes the clear itself and
not the reset.

The request gate opens in the data phase that launches a core-backed
access, and the reply gate in the ``core_clk`` cycle in which the core
answers it. The toggles, their synchronizers and the edge registers stay
on the free clocks. The reply of an access that a fab reset cuts therefore
still arrives, and a core reset clears both sides without a clock.

The event gate opens for every core-backed access and in every cycle with a
decision, a refusal, a lost or dropped subframe or a taken block. ``irq``
stays on the free clock, because it follows the status one edge after the
event.

The ingress framing gate watches for the next AXI beat through ``accept``
and opens while a beat is held, so a start beat that waits for the engine
keeps it open. It also opens while a start copy, ``sf_begin`` or a framing
event is still set, so that each clears one cycle later, and at the
engine's start and done, which move ``waiting`` and the buffer assignment.
``s_axis_tready`` stays on the free clock, so its value and timing are
those of the ungated unit, and so does ``read_pending``, which marks the
cycle after an engine read.

The ingress read gates open only around an engine read. The half select
loads with the read, and the cycle after it the select copies and the read
data register of the half that was read take the macro output. The engine
takes ``eng_rd_data`` only in the second cycle after its read, which is
when the data register holds that word.

The egress gate opens while a drain is requested, queued or being read,
while a read is on its way back from a lane memory, while a done pulse or
read enable must clear, and in a cycle in which the decoder takes a beat.
Under back-pressure with nothing in flight it is closed, and the held
word, its lane, ``m_axis_tvalid`` and the half select are registers that
keep their value, so the AXI stream stays stable until the handshake.

The RE fields of the held beat and of the even RE, the read data of each
input buffer half, and the egress word data and lane stages have no reset.
Each is written before it is read, and none of them reaches a control
output. The egress lane select copies keep their reset, because without it
synthesis merges the copies into one register.

The pilot correlator's gate opens when the sequencer broadcasts an RE and
stays open while the RE or its decoded product is in flight. After the
last pilot of a hypothesis it stays open through the sweep, the setups and
the rotations, and through the CORDIC results that come back. It closes
only once the lane index, its copies and the step counters are back at
zero, so that the wait phase has nothing left to clear behind a closed
gate.

The detector's gate opens for the same broadcast and stays open while an
RE, a sum being squared or a pair energy is in flight. It also stays open
for the cycle of the decision and for the pulses that follow it, so that
``decision_valid``, ``drain_req`` and ``det_done`` fall before the clock
stops.

In both units the position fields of the delay line and the datapath
stages load only behind their valid bits, and they have no reset because
nothing reads them before they are loaded. The detector's squares and pair
energy keep their reset, because without it synthesis reads the squares'
unpacked arrays as memories, and sign-off's comparison of the netlist with
the RTL fails (run 027). The register copies that split
a fanout keep their reset, because synthesis merges copies without one.
The detector loads
``drain_first_sym`` with each decision, and the egress takes it only with
a drain request.

The sequencer's engine gate opens in the cycle in which a ready buffer and
a done Gold generator take the engine out of IDLE, and it closes eight
cycles after the engine returns, once the read pipeline and the RE
broadcast have settled to their idle values. The state register, the idle
count and each lane's ``finished``, ``draining``, ``ev_refused`` and
``lane_enable`` stay on the free clock. So the sequencer still sees a new
buffer, a drain done and the decisions while it idles, and the lane status
that the register file reads keeps its value. The lanes' hypotheses,
thresholds and start tests load only in PREPARE and START, behind the
gate. Each gated register also holds while ``engine_busy`` is low, which
changes nothing, because the engine has settled by then.

The Gold generator's gate opens at ``start`` (``sf_begin``) and stays open
until the phase returns to IDLE after the last lane's finish. The phase
register stays on the free clock. The samples load at ``start`` only, and
``x1``, ``x2`` and the count hold while the generator idles.

A register that is always written before it is read has no reset. In the
sequencer these are each lane's thresholds and start tests, which every
PREPARE loads before START reads them, and the held high RE, which is taken
only for the word that ``pick_held`` sends in the next cycle. In the Gold
generator they are the samples, which ``start`` loads, and ``x1``, ``x2``
and the count, which LOAD writes before ALIGN and RUN read them.

Register copies
~~~~~~~~~~~~~~~

No ``core_clk`` datapath or lane-control register drives more than 16
input pins. Release 1.1 broke this bound: to hold the data registers
behind a closed clock gate, it made them load only with their stage's
valid bit, and the library has no enable flip-flop, so each loaded bit
took a multiplexer whose select is that valid bit. On run 028's routed
database 21 registers drove more than 16 pins (``scripts/fanout.tcl``),
the worst ``u_detector/in_valid`` with 210. Release 1.2 splits each such
bit into register copies. A copy loads what its original loads in the
same cycle, keeps the original's asynchronous reset and drives one group
of sinks, and the placer puts it beside them. Copies without a reset are
merged by synthesis, and so are equal bits of a packed register, so each
copy is a kept register of its own in an unpacked array or a generate
block. Each copy also holds its unit's clock gate open, so that the
clock-gate proofs hold from any state.

A copy drives at most 14 functional pins. Stitching adds one SCD pin to
every chained flip-flop, and the router can add an antenna diode, so a
copy at 14 stays within 16 once routed. ``make place`` runs the check on
the placed database, where it counts for every register the SCD pin that
stitching will add and one pin for a diode that routing may add, and the
check holds every register whose name contains ``_copy`` to 14 functional
pins. Run 029's routed database showed why the diode counts for every
register, not only for the copies: ``u_lane2/in_high[4]``, one of the
lane's select copies, drove 15 functional pins, the SCD pin and a diode,
17 in all, and the placed check of that release, which counted only the
SCD pin, had passed it at 16.

.. list-table::
   :header-rows: 1

   * - Register (pins in run 028)
     - Copies
     - Sinks of each copy
   * - ``u_detector/in_valid`` (210)
     - 22
     - 12 for six slices of each squarer's sum register, 10 for five slices of each carry register from bit 8 up
   * - ``u_detector/tree_valid`` (76)
     - 7
     - one slice of the pair energy each
   * - ``u_detector/valid_at`` (25 to 40)
     - one pilot and symbol copy and one carrier copy per stage, one copy per lane at the held decode
     - the stage's fields, the original keeps the PRB field
   * - ``u_pilot_corr/vector_valid`` (203)
     - 23
     - 12 for six slices of each normalized vector component, 14 for the exponent copies (10 in run 029), 1 for the small normalize fields
   * - ``u_pilot_corr/norm_valid`` (74)
     - 6
     - one third of a 16-bit CORDIC operand each
   * - ``u_pilot_corr/rotating`` (50)
     - 4
     - 3 for the angle slices, 1 for the phase advance
   * - ``u_pilot_corr/valid_at`` (20 to 37) and ``first_copy`` (17)
     - as in the detector, and nine single-bit first copies for the former six three-bit ones
     - the stage's fields
   * - ``u_ingress/sf_begin`` (87)
     - 19, loaded from three copies of ``fresh``
     - 2 load the Gold generator's PRB, 8 one align copy each, 9 a third of one lane's key
   * - ``u_gold/align_x1`` (70 to 75)
     - 8 align copies shared by x1 and x2
     - copy ``c`` aligns the bits ``j`` with ``j mod 8 = c``
   * - ``u_gold/lane`` (20)
     - 4
     - three or four key select bits each
   * - ``u_egress/stage_valid[1]`` (26)
     - 3
     - two of the six lane select copies each
   * - ``u_sequencer/bc_valid`` (38)
     - 4
     - two per unit for the pilot correlator and the detector, the second loading their PRB and carrier fields; the lanes take ``bc_valid``

Run 029's routed database then had 13 registers at 15 functional pins,
each a copy that earlier releases had already split, and one of them at
17 pins in all. Each got more copies:

.. list-table::
   :header-rows: 1

   * - Register (functional pins in run 029)
     - Copies
     - Sinks of each copy
   * - ``u_lane<i>/in_high``, ``in_pilot`` and ``high3`` (15 on one copy
       of each, in every lane)
     - 8 each, for 5
     - ``in_high`` and ``high3`` four of the 32 bits of the pilot half or
       the stored word; seven ``in_pilot`` copies at most five of the 34
       selects of the next rotation factor, and the eighth the rounding
       row
   * - ``u_pilot_corr/norm_exponent`` (15 on two bits of the largest
       step), with ``vector_valid_shift_copy``
     - 14, for 10
     - at most five of the 62 shifter bits of each step
   * - ``u_pilot_corr/phi_load`` (15 on one copy)
     - 8, for 6
     - four bits of the phase or of the phase step
   * - ``u_sequencer`` pilot and high copies (one per two lanes; 18 and
       17 functional pins on the placed database of the eight lane copies
       above)
     - one per lane, for one per two lanes
     - one lane's eight ``in_pilot`` or ``in_high`` copies, and for the
       pilot copies of lanes 0 and 2 the correlator or the detector
   * - ``u_pilot_corr/which`` (15 on bit 0)
     - ``which_copy`` as before, and ``which_step_copy``
     - ``which_step_copy`` ends a lane's sweep and the sweep; ``which``
       keeps the index's own step, the vector field and the clock gate

Every copy's placed and routed pin counts of the release database are in
the run record of run 034 (``make fanout-copies RUN=034`` writes the
table): 220 copies, at most 13 functional pins, 15 pins placed and 14
routed, and no register of the block above 16 once routed or after the
ECO stage (the largest 15).

The Gold generator's align copies have a reset to zero where ``align_x1``
had none, because synthesis had merged ``align_x1`` and its six x2 copies
into one register, which is why it drove up to 75 pins. The start loads
them before any phase reads them, so the reset changes no output.

Memories
--------

The five memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x
191.34 um, signal pins on one long edge on Metal2, supply pins upright on
Metal4), each behind ``rcs_sram_512x64``: ``u_ingress/u_ibuf0`` and
``u_ingress/u_ibuf1`` hold the ping-pong input buffer, and ``u_lane<i>/u_mem``
the combined REs of lane ``i``. ``A_DLY`` is tied to 1, the BIST port is
tied off and the bit mask is all ones. A subframe fills 504 of the 512
words. In the kit's timing models the memories need about 1.0 ns of input
hold at the slow corner and 0.4 ns at the fast corner. The memories stay
on the balanced clock tree (run 008), so hold repair puts delay cells at
their inputs (see Timing repair).

Floorplan
---------

The block is a rectangle, long west to east. The memories sit in two rows
with every pin edge facing the logic band between them: the north row in
R0 (``u_ibuf0``, ``u_lane0``, ``u_lane1``, west to east) and the south row
mirrored in MX (``u_ibuf1``, ``u_lane2``). A 150 um channel between the
input buffer and the first lane memory of each row carries the north pins
(AHB-Lite, ``fab_clk``, ``fab_rst_n``, decisions, ``irq``) and the south
pins (``core_clk``, ``core_rst_n``, test ports). The 40 um channel between
the two north lane memories carries a soft placement blockage. The FFT
stream enters on the west edge and the decoder stream leaves on the east
edge.

The outline is fixed at the RTL freeze and set in the floorplan, not
derived from the cell area. The core is 5,534 sites by 348 rows,
2,656.32 x 1,315.44 um (``FLOW_CORE_WIDTH`` and ``FLOW_CORE_HEIGHT``), and
with the 10 um margins (10.08 um and 11.34 um on the site and row grid) the
die is 2,676.48 x 1,338.12 um, 3.58 mm2 at 2.00:1. The north row (three
memories, the 150 um pin channel and the 40 um lane channel) takes
2,544.00 um from the west edge, so the remaining 112.32 um lie at the east
end, beside the egress, the detector and the decoder pins. The cells and
memories of run 019 (1,856,265 um2, RTL before the L6 fix) would fill
53.1% of this core. Those of the release RTL fill 53.53% in run
024.

During placement each lane's logic is kept in a strip along its memory's
pin edge, deep enough for the lane's cells with scan at 60% density
(268.4 um in run 005). The strips are released at scan stitching
(run 007). The 320 read-data registers are placed in the two rows under
the memory pins that feed them.

The floorplan check holds the placed design to this floorplan. It fails
unless the die is 2,676.48 x 1,338.12 um and within 3% of 2:1, the
utilization is within 3 points of 53%, every memory faces the logic band
with its halo and channels clear, every read-data register lies within
50 um of its memory pin, and every port is on its edge. Two copies of the
placed design must fail it: one with a lane memory flipped
(``make flow-check-floorplan-fault``, run 006) and one whose die is cut to
its core on the east side (``make flow-check-floorplan-outline-fault``).

Power and routing
-----------------

Signals are routed on Metal1 to Metal5. The grid has Metal1 followpins,
TopMetal1 straps south to north in VDD and VSS pairs every 100 um (the
block's supply pins, one pair centred on the lane channel), and Metal5
straps west to east over each memory, which cross the memories' Metal4
supply pins. Most of a memory's VDD pins lie within 38.8 um of its signal
edge, so one Metal5 VDD strap of each memory lies in that band. Metal5
straps are not drawn across the logic, because there they would cover
whole Metal1 rails of the other net (run 002). The rails connect to
TopMetal1 directly. ``VDDARRAY`` joins VDD. TopMetal2 is left to the chip.

Timing repair
-------------

After the clock trees and again after global routing, the design is
repaired at the slow and fast corners with 0.2 ns of setup margin
(``FLOW_ROUTE_SETUP_MARGIN``), 0.1 ns of hold margin (``FLOW_HOLD_MARGIN``)
and 40% of slew and 25% of load margin. Two groups of endpoints get more.

The lane multiplier stages and the CORDIC stages are balanced pipeline
stages, and each must stay within 95% of the period on sign-off's
parasitics (the stage balance check). A stage fed from far away moves with
placement. The CORDIC's first stage, fed from the pilot correlator, used
99.7% of the period in run 018 and 88.9% in run 019 with the same RTL.
During setup repair the clock pins of these stage registers therefore
carry 0.4 ns more setup uncertainty than the clock
(``FLOW_STAGE_SETUP_MARGIN``), so that repair brings each stage under the
bound with that much to spare.

The memory inputs need their hold time (see Memories) against short paths
from the lane and ingress registers, and their slack falls between the
flow's estimate and sign-off. Sign-off missed hold at a lane memory input
by 0.039 ns in run 017 and by 0.036 ns in run 020. During hold repair the
memory clock pins therefore carry more hold uncertainty than the clock, by
``FLOW_MEMORY_HOLD_MARGIN``, which is set in ``flow/flow.mk``, so those
paths get their delay cells with that margin.

A hold delay cell must not sit on a path that then has less than 0.1 ns
of setup slack at sign-off. The write data of a lane memory is the end of
the accumulate loop (see The accumulate loop), whose long path from the
read-data register and the short paths from the lane's other registers
meet in the last gates before ``A_DIN``. A delay cell there or at the pin
delays the loop too, and in release 1.0 two such cells left the loop
0.641 ns short on sign-off's parasitics. The resizer puts a hold cell only
where the setup slack at the pin, less its setup margin, exceeds the
cell's delay. Hold repair therefore keeps 0.3 ns of setup slack
(``FLOW_HOLD_SETUP_MARGIN``), and during hold repair the memory clock pins
carry 0.7 ns more setup uncertainty than the clock
(``FLOW_MEMORY_LOOP_MARGIN``). Global routing's estimate read the loop into
a lane memory up to 0.84 ns better than sign-off, because the routed write
data nets carried more than twice the capacitance of their global routes,
and the
paths into the sum registers, which share the adder's output, up to
0.41 ns better. With these margins the memory's hold is met without a cell
on the loop into the memory, and the write data bits without a loop path
keep their cells at the pin. The general margin does not cover the sum
registers, and in run 026 one hold cell on a path into a sum register kept
only 0.05 ns of setup at sign-off. The ECO stage repairs
hold on sign-off's own parasitics and keeps 0.15 ns
(``FLOW_ECO_HOLD_SETUP_MARGIN``). ``scripts/check_hold_cells.tcl`` lists
every hold cell with the setup slack of its worst path and fails below
0.1 ns.

The synchronized resets reach every flop of their domain through buffer
trees. Repair keeps them within Liberty's slew limit, which let chains of
``sg13g2_buf_1`` carry slews up to 1.4 ns, and the recovery check of a lane
register kept only 0.005 ns in release 1.0. After each ``repair_design``,
every buffer and inverter of the reset trees whose loads see more than
0.4 ns of slew on the estimate is sized up (``FLOW_RESET_MAX_SLEW``).

The flow's own timing of the routed design extracts with the kit's rules,
as sign-off does, and reads one SPEF a corner with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off's are.
The same factors scale the estimates. The SDC sets each port budget
against the register whose clock arrival lies nearest the mean, and picks
that register when it is read, so the global routing, final and ECO stages
read it again once the parasitics are in. Read before them, it picked
another register than sign-off, and the budget of ``m_axis_tready`` read
0.116 ns better than sign-off (run 027). ``make flow-compare-slack`` compares
the 100 worst ``core_clk`` endpoints of the flow's report with sign-off's
timing of the same database and fails where they differ by more than
0.05 ns.

``make signoff`` judges the database of the ECO stage, which repairs the
routed design on sign-off's own parasitics. Where every path group keeps
0.1 ns of setup slack (``FLOW_ECO_LEAST_SETUP``) and hold is met, the routed
design is kept as it is. Otherwise every delay cell on a path that misses
setup becomes a plain buffer, setup is repaired again with 0.15 ns of
margin (``FLOW_ECO_SETUP_MARGIN``), hold is repaired again with 0.05 ns more
at the memory clock pins (``FLOW_ECO_MEMORY_HOLD_MARGIN``), and the changed
nets are routed again. Antennas are repaired only after that routing. In
run 024 six delay cells became buffers and 11 hold buffers went in, which
took sign-off from -0.641 ns of setup and -0.006 ns of hold to +0.005 ns
and +0.100 ns.

The ECO stage repairs the electrical limits without margins, and judges
fanout as sign-off does, with antenna diodes aside. Liberty's
``default_max_fanout`` of 8 counts every input pin, and an antenna diode's
pin is one, though it loads the net with about 1 fF. In run 031 global
routing's antenna repair left nine diodes on the net of
``u_cordic/out_cos[5]``, which has three functional loads (one
``rot_data[19]`` register in each lane); the ECO stage's ``repair_design``
split the net with two buffers, rerouting added five diodes, and the
register drove 18 input pins against the register fanout bound of 16
(run 031's ``eco.odb``; its ``final.odb`` had 13). So every net that is
above the limit only through its diodes, and has no slew or capacitance
miss, is held from ``repair_design`` (``hold_diode_fanout_nets`` in
``flow/scripts/repair.tcl``, tested by ``make flow-check-diode-hold``).

The input buffer's memories run on the free clock tree, while the
registers that take their read data sit behind the bank gates
(``u_ingress/g_bank[m].u_bank_gate``), whose branch the tree builder may
clock earlier than the memory. A memory's read takes 6.81 ns of the period
at the slow corner, and resizing cannot shorten it. The input buffer's read
data registers took their clock 0.42 ns before the memory in run 028 and
missed setup by 0.093 ns, with over 5 ns to spare on their own paths.

The clock tree stage therefore gives such a gate a stated insertion delay
once the trees are built. It follows each memory's outputs through logic to
the D inputs of registers, and from each register's clock pin back through
clock buffers to its clock gate. A gate that clocks the memory as well, as
each lane's gate does, would move both and is left alone. The stage puts
``sg13g2_buf_8`` cells after the gate's output, one at a time, until the
earliest of its registers takes its clock at least
``FLOW_CTS_MEMORY_READ_SKEW`` (0.1 ns) after the memory's at the slow
corner. It compares the memory's late arrival with the registers' early
one, as the setup check of the read path does. A buffer comes out again if
the registers' own paths would then keep less than the setup margin of
0.2 ns, or if one of their inputs would miss hold by more than hold repair
can mend with the setup slack at that input. You find each gate with its
arrivals, buffers and slacks in ``build/flow/reports/4_cts_memory_read.rpt``
and in a ``flow:`` line of the stage's log.

The offset is 0.1 ns because, with the registers' clock at the memory's,
bank 0's read path kept only 0.12 ns on the first tree of release 1.1's
database. With the offset it keeps about 0.3 ns, above the 0.25 ns to which
the ECO stage would repair it, and the registers' own paths keep about
4.5 ns. The later clock makes some scan shift paths into these registers
miss hold, and hold repair mends them with delay cells, since those paths
have nanoseconds of setup slack.

The ECO stage keeps its own step for what routing leaves. A gate whose
registers take memory read data and miss ``FLOW_ECO_LEAST_SETUP`` on
sign-off's parasitics gets clock buffers (``sg13g2_buf_8``, one for each
0.1 ns needed with the ECO's setup margin) after its output, provided the
setup slack of those registers' own paths and the hold slack into them
allow it.

A trial on release 1.1's placed database at 4 threads put seven buffers
after bank 0's gate and six after bank 1's. The table compares the read
data registers with release 1.1 (run 028, built at 8 threads). Setup is the
worst read path at the slow corner, and hold is the worst input of the
registers at the fast corner. The clock tree and global routing rows are
on the flow's estimates, and the routed rows on the extraction of the routed
database, which for the trial was sign-off's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank 0 clock against the memory
     - Bank 0 setup
     - Bank 1 setup
     - Hold, bank 0 and bank 1
     - Worst setup of the design
   * - Clock trees, release 1.1
     - -0.394 ns
     - -0.074 ns
     - +0.305 ns
     - 0.100 ns, 0.165 ns
     - -0.136 ns
   * - Clock trees, trial
     - +0.188 ns
     - +0.318 ns
     - +0.797 ns
     - 0.097 ns, 0.102 ns
     - -0.136 ns
   * - Global routing, release 1.1
     - -0.399 ns
     - -0.104 ns
     - +0.283 ns
     - 0.131 ns, 0.180 ns
     - -0.104 ns
   * - Global routing, trial
     - +0.216 ns
     - +0.335 ns
     - +0.811 ns
     - 0.104 ns, 0.110 ns
     - +0.137 ns
   * - Routed, release 1.1
     - -0.439 ns
     - -0.093 ns
     - +0.302 ns
     - 0.090 ns, 0.174 ns
     - -0.093 ns
   * - Routed, trial
     - +0.162 ns
     - +0.315 ns
     - +0.800 ns
     - 0.066 ns, 0.103 ns
     - +0.131 ns

On the trial's routed database the ECO stage found no gate to delay,
because every read path kept more than ``FLOW_ECO_LEAST_SETUP``. The
later clock costs hold delay cells on the scan inputs of the two banks'
registers, 24 on the trial's routed database against 11 in release 1.1.
