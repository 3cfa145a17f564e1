rcs_top interface
=================

This page gives what you see at the ports and registers of ``rcs_top``,
fully enough to build a testbench from. The arithmetic behind the combined
REs and decisions is in the rcs_top specification. ``LANES`` is 3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - register clock, 48 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - FFT stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - FFT stream ready
   * - ``s_axis_tdata``
     - in
     - 32
     - core
     - RE: I in bits 11:0, Q in bits 27:16, other bits ignored
   * - ``s_axis_tuser``
     - in
     - 2
     - core
     - bit 0 symbol start, bit 1 subframe start
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - decoder stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - decoder stream ready
   * - ``m_axis_tdata``
     - out
     - 32
     - core
     - combined RE: I in bits 15:0, Q in bits 31:16
   * - ``m_axis_tid``
     - out
     - 2
     - core
     - lane of the drain (``$clog2(LANES)`` bits)
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last RE of a drain
   * - ``decision_valid``
     - out
     - ``LANES``
     - core
     - one-cycle pulse per lane decision
   * - ``decision_pass``
     - out
     - ``LANES``
     - core
     - result, valid with the pulse and held until the lane's next
       decision
   * - ``irq``
     - out
     - 1
     - core
     - interrupt, high while an enabled status bit is set
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fab
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, opens the clock gates
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, chain 7 on ``fab_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs (driven by the chains after scan insertion)

FFT stream
----------

A beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high
at a rising edge of ``core_clk``. The FFT sends 72 REs per symbol, symbols
``first_sym`` to 13, in subcarrier order. The subframe start beat carries
both ``tuser`` bits. Framing errors are handled as the specification's
ingress section says: a subframe cut short is lost and processed as zeros,
and excess REs are dropped. Each sets a status bit.

``s_axis_tready`` is low during a core reset and for three ``core_clk``
edges after ``core_rst_n`` rises, and for one cycle after each
subframe-start beat. It is also low from the cycle after the beat that
closes a subframe (RE 71 of symbol 13), or after the symbol-start beat that
loses the subframe at a short symbol, until the engine has taken that
subframe. A subframe-start beat that follows at once is therefore accepted
only then. The start beat of an early start, which itself loses the open
subframe, is accepted and waits inside the block until the engine has taken
the lost subframe, and ``s_axis_tready`` stays low meanwhile.

A stream sent back to back delivers one subframe every 1,265 cycles from
symbol 0 and every 977 cycles from symbol 4 with every lane correcting
(each at repetition 2 or later with a rotation to apply). A lane that does
not correct (no hypothesis, its first repetition, or a gate that keeps its
rotation at one) takes its correction time out of the period, so the
period is up to 51 cycles shorter when fewer lanes correct: 1,214 and 926
cycles with none, 1,231 and 943 with one, 1,248 and 960 with two. The
stream is back-pressured for the period less one cycle per RE, 206 to 257
cycles per subframe. These are the testbench's throughput measurement on
commit ``81fa7fb`` and the same measurement with hypotheses on fewer lanes
(run 039).

Decoder stream
--------------

A passing lane's drain is one packet of ``72*(14 - first_sym)`` beats,
where ``first_sym`` is that of the lane's last repetition. Beat ``b``
carries the combined RE ``n = 72*first_sym + b`` of the lane, with
``m_axis_tid`` the lane and ``m_axis_tlast`` on the final beat. Packets of
different lanes never interleave. They come in the order of the decisions,
lanes of one subframe in increasing order. ``m_axis_tready`` may be low in
any cycle. While it is low the drain waits, the engine goes on with the
other lanes, and the draining lane refuses a hypothesis that would start
in that time.

The combined DMRS REs are part of the packet. They carry the channel
turned by +45 degrees relative to the combined data, which the decoder
must remove before it uses them as a channel estimate.

Decisions and interrupt
-----------------------

When lane ``i`` decides, ``decision_valid[i]`` is high for one cycle and
``decision_pass[i]`` gives the result in that cycle and holds it until the
lane's next decision. Several lanes can decide in one subframe, in the same
cycle. The decision comes within 1,475 cycles of the accepted last RE of
the subframe that holds the candidate's last repetition, when successive
subframes' last REs are at least 1,330 cycles apart.

``irq`` is a ``core_clk`` register, high while any bit of ``IRQ_STATUS``
is set with its enable.

Registers
---------

All registers are 32 bits wide and are accessed with ``ahb_hsize`` = 2
(word). Other sizes, and addresses not listed, complete with an ERROR
response and change nothing. Reserved bits read 0. Writes to read-only
registers, and a ``COMMIT`` write with bit 0 clear, complete with OKAY and
change nothing. Field values outside the ranges given below are not
checked. The block stores them as written, and the outcome is not
specified. Every access takes one wait state. An ERROR response follows the
wait state, so an access that gets ERROR takes three cycles in its data
phase. The configuration registers live on ``fab_clk``. The core-backed
registers live in the ``core_clk`` domain, and each access to them waits
(``ahb_hreadyout`` low) for a handshake across the clocks, through two
synchronizer stages in each direction.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52435301
   * - 0x004
     - ``COMMIT``
     - RW
     - write: bit 0 = 1 commits the block. read: bit 0 busy (a commit waits
       for the core), bit 1 core in reset
   * - 0x008
     - ``CFG``
     - RW
     - 2:0 ``first_sym`` (0 to 4), 14:8 ``nb_prb0`` (0 to 104)
   * - 0x00C
     - ``SF_LOAD``
     - RW
     - 3:0 ``sfi``, 13:4 ``sfn``, 31 load request (read only: set by a
       write, cleared when the core takes the block)
   * - 0x040 + 8*i, ``i`` = 0 to ``LANES`` - 1
     - ``HYP_A[i]``
     - RW
     - 3:0 ``sfi0``, 13:4 ``sfn0``, 19:16 level ``L`` (0 to 8), 31 valid
   * - 0x044 + 8*i, ``i`` = 0 to ``LANES`` - 1
     - ``HYP_B[i]``
     - RW
     - 1:0 port (0 to 3 for 107 to 110), 2 distributed, 3 ``N_acc`` = 4
       (else 1), 9:4 PRB mask (bit 4 + p for PRB p), 24:16 ``n_id``
   * - 0x080 + 4*L
     - ``GATE_THR[L]``
     - RW
     - 23:0 correction gate threshold of level ``L`` (0 to 8)
   * - 0x0C0 + 4*L
     - ``DET_THR[L]``
     - RW
     - 23:0 detection threshold of level ``L`` (0 to 8)
   * - 0x100
     - ``IRQ_STATUS``
     - RW1C, core
     - 7:0 decision of lane ``i``, 15:8 refused, 16 lost subframe,
       17 dropped RE, 18 block taken
   * - 0x104
     - ``IRQ_ENABLE``
     - RW, core
     - same bits as ``IRQ_STATUS``
   * - 0x108
     - ``LANE_STATUS``
     - RO, core
     - 7:0 last decision passed, 15:8 running, 23:16 draining,
       31:24 pending
   * - 0x10C
     - ``SF_NOW``
     - RO, core
     - 3:0 ``sfi`` and 13:4 ``sfn`` of the last subframe that the ingress
       started, 31 number valid. 3:0 and 13:4 read 0 while the number is
       invalid.

Bits of lanes at or above ``LANES`` are reserved. The status bits run to
lane 7, whereas ``HYP_A`` and ``HYP_B`` exist for lanes 0 to ``LANES`` - 1
only. Their addresses for lanes ``LANES`` to 7 (0x058 to 0x07C) answer
ERROR like any other unlisted address. Fields read back as written, and
when a block is committed ``first_sym`` values 5 to 7 are taken as 4 and
levels 9 to 15 as 8. All registers reset to 0 except ``ID``, the
configuration registers at a ``fab_clk`` edge (see Resets).

Configuration block and commit
------------------------------

``CFG``, ``SF_LOAD``, ``HYP_A``, ``HYP_B``, ``GATE_THR`` and ``DET_THR``
form the configuration block. A write to ``HYP_A[i]`` or ``HYP_B[i]``
marks lane ``i``'s hypothesis as new, and a write to ``SF_LOAD`` sets the
load request. Writing ``COMMIT`` sends the block to the core, which takes
it at the next subframe start of the FFT stream. Until then ``COMMIT``
reads busy. When the core takes the block it sets ``IRQ_STATUS`` bit 18,
and the fabric side clears the load request and the new marks.

A hypothesis that is marked new reaches its lane at the engine start of
the subframe that took the block. An unmarked lane keeps its hypothesis,
so a commit that only changes thresholds does not restart a running lane.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to a block register while a commit is busy
     - ERROR response, the register is unchanged. Poll ``COMMIT`` first.
   * - A second ``COMMIT`` write with bit 0 set while busy
     - ERROR response, the commit in flight goes on
   * - A commit while no subframe starts
     - stays busy until the next subframe start
   * - A hypothesis written for a running lane
     - the running hypothesis is abandoned without a decision at the engine
       start of the subframe that took the block
   * - A hypothesis whose starting subframe comes while its lane drains
     - refused: ``refused`` bit of the lane, no decision
   * - A hypothesis whose starting subframe has passed when it arrives
     - refused in the same way
   * - A hypothesis committed while the lane's previous subframe is still
       in the engine
     - applies from the subframe that took the block, never to the one in
       the engine
   * - Decoder back-pressure during a drain
     - the drain waits and the engine goes on. Other passing lanes queue
       behind it.
   * - A subframe start before the current subframe closes (early start)
     - the open subframe is lost (processed as zeros) and ``lost`` is set.
       The start beat is taken at once and waits inside until the engine
       has taken the lost subframe, then starts the new subframe, which is
       numbered and takes a pending block
   * - REs after RE 71 of symbol 13 (overlong subframe)
     - dropped, ``dropped`` is set
   * - An AHB access to a core-backed register and a core event in the same
       cycle
     - a W1C write clears only the bits written as 1 that were set before
       the event, and an event that sets a bit in the same cycle wins
   * - Two lanes that decide in one subframe
     - both pulses in one cycle, drains in lane order

Resets
------

``core_rst_n`` alone resets the ``core_clk`` domain: the lanes become idle,
the input buffers empty, the subframe number invalid, the committed block
returns to its reset values, ``IRQ_STATUS`` and ``IRQ_ENABLE`` clear, and
``decision_pass`` returns to 0. A drain in progress ends without
``m_axis_tlast``. While the core is in reset and for three ``core_clk``
edges after ``core_rst_n`` rises, ``s_axis_tready``, ``m_axis_tvalid``,
``decision_valid`` and ``irq`` are low. The configuration registers on
``fab_clk`` keep their values, and an access to a core-backed register
completes with an ERROR response. An access that waits for the core when
``core_rst_n`` falls completes with ERROR, or with OKAY if the core
answered it first. During the core reset ``COMMIT`` reads not busy (bit 1
reads 1), a commit in flight is held back, and block writes and a commit
are accepted. When the core reset ends the fabric side sends the block
again, with any load request and new marks that the core had not taken, and
``COMMIT`` reads busy until the core takes it. This resend happens only
once a block has been committed since the last ``fab_rst_n``, so after
power-on the registers are writable at once. Lanes stay idle until software
loads the subframe number and writes the hypotheses again.

``fab_rst_n`` alone resets the ``fab_clk`` domain. The core keeps the block
that it has taken and goes on running. The configuration registers return
to 0 at the third rising edge of ``fab_clk`` after ``fab_rst_n`` falls, so
``fab_clk`` must run through the reset. A commit in flight when
``fab_rst_n`` falls is completed: the core takes the whole committed block
at its next subframe start and sets ``IRQ_STATUS`` bit 18. Until then the
configuration registers keep that block, ``COMMIT`` reads busy, and block
writes and a commit complete with an ERROR response. Once the core has
taken the block the registers return to 0. A commit is in flight from the
``fab_clk`` edge that completes its write. One whose write a fab reset
cuts, or that a core reset holds back, is dropped with the registers, and a
core reset during the wait ends the transfer in the same way, without a
resend. While the register file is in reset and for four ``fab_clk`` edges
after ``fab_rst_n`` rises, ``ahb_hreadyout`` is low, so an access in the
first cycle after the reset ends waits and then completes normally. A
core-backed access in flight when ``fab_rst_n`` falls loses its response.
The core still carries it out if ``fab_rst_n`` falls after the second
rising edge of ``fab_clk`` after the edge that ends the access's address
phase, and the first core-backed access after the reset waits until the
core has answered it.

No port accepts a transfer while the logic behind it is in reset.

Hold each reset low for at least one cycle of its own clock. At power-on
both resets must be applied, with ``fab_clk`` running. The ``fab_clk`` side
of the handshakes is cleared only by the core reset, and the configuration
registers only at ``fab_clk`` edges. After both resets no block is in
flight and none is sent again.
