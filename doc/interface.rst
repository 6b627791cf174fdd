==================================
dmrs_jce Interface Specification
==================================

1 Design
========

The block ``dmrs_jce`` is the joint channel estimator for PUSCH with DMRS
bundling. It takes least-squares pilot estimates for 16 receive antennas over
up to four slots, tracks the phase of the channel from slot to slot, and
returns one joint estimate per antenna and subcarrier for each window of slots
over which the channel holds still. Work arrives in tiles of 4 PRBs (48
subcarriers), two DMRS symbols per slot, 16 antennas and 1 to 4 slots.

The block is specified here as it is seen at its ports and registers. The
values of the joint estimates and of the slot information are those of the
bit-exact reference model of the project, whose formats and rounding points
are given in the dmrs_jce Block Specification, Section 4.

Revision 1.1 adds the ``SATURATION`` register (Section 6.4) and a new
``ID`` value, and is otherwise the same as revision 1.0 at every port and
register. Revision 1.2 changes only the values for a still channel of low
level (dmrs_jce Tracker Numerics, Section 3). Revision 1.3, the RTL of
release 3.0, keeps a core reset running until after ``rst_n`` rises where it
starts shortly after an earlier reset (Section 3.2).

2 Ports
=======

The block has the ports listed below. Every output is driven directly by a
register, and no combinational path runs from an input to an output. The edge
column gives the side of the outline on which the pin is placed.

.. table:: Ports

   ==================  =====  =====  ====  ==================================================
   Port                Dir    Width  Edge  Description
   ==================  =====  =====  ====  ==================================================
   ``clk``             in     1      S     Core clock
   ``rst_n``           in     1      S     Core reset, active low, asynchronous input
   ``s_axis_tvalid``   in     1      W     Input stream valid
   ``s_axis_tready``   out    1      W     Input stream ready
   ``s_axis_tdata``    in     128    W     Four pilot estimates (Section 4.1)
   ``s_axis_tuser``    in     13     W     Subcarrier, symbol, slot and antenna (Section 4.1)
   ``s_axis_tlast``    in     1      W     Last beat of a tile
   ``m_axis_tvalid``   out    1      E     Output stream valid
   ``m_axis_tready``   in     1      E     Output stream ready
   ``m_axis_tdata``    out    128    E     Four joint estimates or one slot's information
   ``m_axis_tuser``    out    16     E     Beat kind and position (Section 5.1)
   ``m_axis_tlast``    out    1      E     Last beat of a tile
   ``cfg_clk``         in     1      S     Configuration clock
   ``cfg_rst_n``       in     1      S     Configuration reset, active low, asynchronous input
   ``cfg_req``         in     1      S     Register request, four-phase level
   ``cfg_we``          in     1      S     Write (1) or read (0)
   ``cfg_addr``        in     8      S     Register word address
   ``cfg_wdata``       in     32     S     Write data
   ``cfg_ack``         out    1      S     Register acknowledge, four-phase level
   ``cfg_rdata``       out    32     S     Read data, valid while ``cfg_ack`` is high
   ``scan_en``         in     1      S     Scan shift enable
   ``scan_in``         in     16     S     Scan chain inputs
   ``scan_out``        out    16     S     Scan chain outputs
   ==================  =====  =====  ====  ==================================================

The ``s_axis_`` and ``m_axis_`` ports belong to ``clk``, and the ``cfg_`` ports
other than the two clock and reset inputs belong to ``cfg_clk``. Inputs are
sampled at the rising edge of their clock, and outputs change after it.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Both must run while either
reset is asserted and after its release until the reset has reached every
register (Section 3.4). Their periods are listed below.

.. table:: Clocks

   ===========  ===========  ===========  ==========================================
   Clock        Mode         Period       Use
   ===========  ===========  ===========  ==========================================
   ``clk``      ``func``     740.7 ps     Streams, datapath and register file
   ``clk``      ``shift``    10 ns        Scan shift
   ``cfg_clk``  both         10 ns        Register port
   ===========  ===========  ===========  ==========================================

3.2 Core reset
--------------

``rst_n`` may be asserted and released at any time. It is synchronized into
``clk``, and the request then passes to the configuration side, which blocks
the register port and answers back. Only then does the internal core reset
start. Once started, it runs until after ``rst_n`` rises, whatever either
reset does meanwhile. The core reset clears every core register, which has
the effects below.

* Every tile held by the block, complete or partial, is discarded, and so are
  beats accepted after ``rst_n`` falls but before the core reset starts. Both
  memory halves return to ingest, and the next beat accepted opens a new tile
  in half 0. Memory contents are not cleared, so words that a later tile does
  not write hold values that are not specified.
* ``s_axis_tready`` is low from the start of the core reset until after it
  ends. In simulation of the RTL (port-timing-1, 40 phases of the release)
  it rises at the sixth ``clk`` edge after ``rst_n`` rises, and a beat offered
  from the release is accepted at the seventh. A rise of ``rst_n`` close to a
  ``clk`` edge can add one cycle in the synchronizer.
* ``m_axis_tvalid`` is low from the start of the core reset until the next
  tile's first output beat. A beat that was presented but not accepted is
  withdrawn.
* Every register returns to its reset value (Section 6), the staged and the
  active settings alike. ``ERROR`` and ``TILES`` read 0.
* A register access that has not been acknowledged when the core reset starts
  is held by the configuration side and completed after the core reset ends
  (Section 8). ``cfg_ack`` never rises while the core reset is in progress,
  and the access is performed once, after the reset. The first ``cfg_clk``
  edge after ``rst_n`` rises counts as the first below. The edge depends on
  the phase of the two clocks and on whether the port took the request before
  it blocked. The port stops taking accesses at most 4 T + 3 C after
  ``rst_n`` falls (T and C as in Section 3.4) and drops an access already
  sent to the core at most 4 T + 4 C after the fall. It replays an access
  that it took before it blocked, which goes straight to the wait for the
  core's acknowledge, and loads any other access only after the reset. Where
  ``rst_n`` falls 8 T + 4 C or more after an earlier rise of ``rst_n`` and
  after the rise of ``cfg_rst_n``, the port blocks before the core reset
  starts, and the edges at the ports are the following.

  - ``cfg_req`` rises before ``rst_n`` falls: the access is replayed and
    receives ``cfg_ack`` at the seventh or eighth edge.
  - ``cfg_req`` rises 4 T + 3 C or more after ``rst_n`` falls, or once the
    core reset has started (``s_axis_tready`` is low from then), or before
    the second ``cfg_clk`` edge after ``rst_n`` rises: the access first loads
    its address and data and receives ``cfg_ack`` at the eighth or ninth
    edge.
  - ``cfg_req`` rises between these: the access receives ``cfg_ack`` at the
    seventh, eighth or ninth edge.

  Where ``rst_n`` falls sooner after either rise, or while ``cfg_rst_n`` is
  asserted, the core reset can start on the blocked level of that earlier
  reset, and the port can take or resume an access for one or two cycles
  while the core reset runs. Any access that is not acknowledged before the
  core reset starts then receives ``cfg_ack`` at the seventh, eighth or
  ninth edge, and it is still performed once, after the reset. One raised
  before the second ``cfg_clk`` edge after ``rst_n`` rises receives it at
  the eighth or ninth, as above. In revisions
  1.0 to 1.2 such a core reset could stop for about 15 ``clk`` cycles while
  ``rst_n`` was low (dmrs_jce Design Review, D7).

  Simulation of revision 1.3 at T = 666.6 ps (port timing test,
  sq-test-r13-1 and port-timing-r13-2) gave the edges above in 7,244
  trials. In the first sweep ``rst_n``
  fell from 20 ns before to 25 ns after the rise of ``cfg_rst_n``, in steps
  of 0.25 ns at 8 phases, with a read raised 11.3 ns after that rise. In the
  second a pulse of ``rst_n`` followed another by 0 ns to 100 ns at 6
  phases, with one access raised before, in or between the two. No trial
  took a beat or raised ``cfg_ack`` during a core reset, ``s_axis_tready``
  rose at the sixth ``clk`` edge after every release, and each access was
  performed once, with 1,872 of them acknowledged before the core reset
  started (Section 8). Revision 1.2 took beats in 660 and 1,535 of the
  trials (reset-overlap-1).

The configuration side itself is not reset by ``rst_n``.

3.3 Configuration reset
-----------------------

``cfg_rst_n`` may be asserted and released at any time. It clears the
configuration side of the register port and nothing else.

* Because ``cfg_rst_n`` is synchronized, an access can still be acknowledged
  at any of the first 3 ``cfg_clk`` edges after ``cfg_rst_n`` falls, and it
  was then performed exactly once. From the fourth edge on, ``cfg_ack`` is low
  until the reset ends and stays low until the first access after the reset
  is acknowledged.
* Any other access in progress is dropped. A dropped write is either applied
  once, to its own register with its own data, before ``cfg_rst_n`` rises, or
  not applied at all. Which of the two happens depends on the synchronizers
  and cannot be told at the ports. A dropped read has no effect.
* No acknowledge of a dropped access appears after the reset. The first access
  after the reset, which may start in the first ``cfg_clk`` cycle after
  ``cfg_rst_n`` rises, is performed exactly once, and the next ``cfg_ack``
  belongs to it.
* The core is not affected. Tiles in flight continue, and the registers keep
  their values.
* A core reset requested while ``cfg_rst_n`` is asserted does not wait for
  the configuration side, because the configuration side in reset reads as
  blocked.

The master of the register port must hold ``cfg_req`` low while
``cfg_rst_n`` is asserted and must ignore ``cfg_ack`` until ``cfg_rst_n`` has
risen. These outcomes hold for a reset of at least the minimum length
(Section 3.4).

3.4 Reset lengths
-----------------

Each reset must be held for at least the length given below. The lengths count
every synchronizer, the round trip between the two domains, the reset
distribution tree and the clock-gate enable register, so that every register
sees a clock edge with its reset asserted. T is the period of ``clk`` and C
that of ``cfg_clk``.

.. table:: Minimum reset lengths

   ==============================  =========  ======================================
   Reset                           Mode       Minimum length
   ==============================  =========  ======================================
   ``rst_n`` alone                 ``func``   8 T + 4 C = 45.9 ns
   ``rst_n`` alone                 ``shift``  8 T + 4 C = 120 ns
   ``cfg_rst_n`` alone             ``func``   4 C + 6 T = 44.5 ns
   ``cfg_rst_n`` alone             ``shift``  4 C + 6 T = 100 ns
   ``rst_n`` and ``cfg_rst_n``     both       each as alone, ``rst_n`` 45.9 ns
                                              (120 ns in ``shift``), ``cfg_rst_n``
                                              44.5 ns (100 ns in ``shift``)
   ==============================  =========  ======================================

A ``shift`` length applies to a reset held with ``scan_en`` at 0 (Section
3.5).

The core reset starts only when the configuration side has answered the
request (Section 3.2). A pulse on ``rst_n`` shorter than the minimum therefore
has one of two outcomes, and never resets part of the core. If ``rst_n``, as
seen through its synchronizer, is still low at a ``clk`` edge at which the
answer has arrived, the whole core reset runs as for a pulse of the minimum
length, because a single cycle of the reset root passes through the
distribution tree and the forced gate enables to every register. Otherwise
the core is not reset. The configuration side answers with its blocked
level, which it sets only once ``cfg_rst_n`` has passed its synchronizer (up
to 4 C, Section 3.3), and which then takes up to 3 T to reach ``clk``. From
4 C + 3 T after ``cfg_rst_n`` falls until it rises, any pulse that the
synchronizer takes starts the core reset. An earlier pulse resets the whole
core or nothing. In
simulation of the RTL with ``cfg_rst_n`` high (port-timing-1), pulses of
0.5 ns to 50 ns in steps of 0.5 ns were each applied at 40 phases of the two
clocks. Pulses up to 22 ns never reset the core, pulses of 22.5 ns to 32.5 ns
reset it at some phases and not at others, and pulses of 33 ns or more always
reset it. None of the 4,000 pulses reset part of the core.

A pulse that does not reset the core can still block the register port for
a few ``cfg_clk`` cycles, and an access in progress can then be performed a
second time when the port unblocks. In simulation of the RTL (port-timing-1),
a 20 ns pulse was started 0 ns to 29.75 ns after ``cfg_req`` rose for a
write, in 120 trials 0.25 ns apart. It reset the core in none of them, and
the write was performed twice in 69. These were every trial whose pulse
started up to 16.75 ns after the request, in which the port blocks before it
raises ``cfg_ack``, and none from 17.5 ns on. ``cfg_ack`` rises once. A
repeated write applies the same data again, which changes nothing except on
``ERROR``, where the second clear also clears a bit set between the two. In
revision 1.1 a repeated W1C write to ``SATURATION`` clears its bits in the
same way, including a bit set between the two performances. A repeated read
returns the value of its second performance.

The length of ``cfg_rst_n`` lets an access that the reset drops finish on both
sides of the crossing before the reset ends. The ``cfg_clk`` synchronizer
takes up to 3 C, counting one period for the first edge that samples the low
level, and the port registers clear at the next edge, which gives 4 C. The
request level of the dropped access, now low, then takes up to 3 T to cross
into ``clk``. A core that had just seen the request rise completes the access
and drops its acknowledge at most 3 T later, so the acknowledge is low before
``cfg_rst_n`` rises. Its return through the two-flop synchronizer into
``cfg_clk`` needs no extra length, because the port leaves reset only after
the rise of ``cfg_rst_n`` has passed its own synchronizer, and by then the
synchronized acknowledge holds the low level. The window of a late
``cfg_ack`` (Section 3.3) also ends before ``cfg_rst_n`` rises, since 4 C
covers it.

3.5 Modes
---------

In functional mode (``func``) ``scan_en`` must be held at 0. In scan shift
mode (``shift``) ``scan_en`` is held at 1, ``clk`` runs at 10 ns, and the 16
chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the
registers of the ``cfg_clk`` domain. ``scan_out`` is 0 in the RTL and carries
the chain outputs after scan stitching. In functional mode its value is not
specified.

Every flop of the delivered netlist is a mux-scan cell that takes its scan
input while ``scan_en`` is 1, and every reset in the block is synchronous,
so a reset takes effect only while ``scan_en`` is 0. The ``shift`` lengths
of Section 3.4 apply to a reset with ``clk`` at 10 ns and ``scan_en`` at 0.
The RTL has no scan cells, so in its simulation a reset also acts while
``scan_en`` is 1.

4 Input stream
==============

4.1 Beat format
---------------

Each input beat carries four least-squares estimates of one antenna, one slot
and one DMRS symbol, at four adjacent subcarriers. Estimate i (i = 0 to 3)
belongs to subcarrier sc + i, where sc is the subcarrier field of
``s_axis_tuser``. Its fields are placed in ``s_axis_tdata`` as follows.

.. table:: Estimate fields in ``s_axis_tdata`` and ``m_axis_tdata``

   =========================  ==========================================
   Bits                       Field
   =========================  ==========================================
   ``[32i+15:32i]``           I of estimate i, signed Q1.15
   ``[32i+31:32i+16]``        Q of estimate i, signed Q1.15
   =========================  ==========================================

The fields of ``s_axis_tuser`` are listed below.

.. table:: Fields of ``s_axis_tuser``

   ==========  ==============  =================================================
   Bits        Field           Legal values
   ==========  ==============  =================================================
   ``[5:0]``   subcarrier sc   0, 4, 8 to 44 (a multiple of four below 48)
   ``[6]``     symbol          0 or 1 (first or second DMRS symbol of the slot)
   ``[8:7]``   slot            0 to 3
   ``[12:9]``  antenna         0 to 15
   ==========  ==============  =================================================

A beat is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The source must hold the beat unchanged while
``s_axis_tvalid`` is high and ``s_axis_tready`` is low.

4.2 Tiles
---------

A tile is the sequence of beats from the first beat after reset or after the
previous tile's ``s_axis_tlast`` beat, up to and including the next beat with
``s_axis_tlast`` high. The beats of a tile may arrive in any order.

The slot count n of a tile is one more than the highest slot index among its
beats. A legal tile has exactly 384 n beats, one for each combination of
antenna (16), slot (n), symbol (2) and subcarrier group (12), each present
once. A tile is handed to processing when its ``s_axis_tlast`` beat is
accepted.

4.3 Flow control
----------------

``s_axis_tready`` is driven from a register behind a two-entry skid buffer.
Outside a core reset it falls at the edge that fills the second entry and
rises at the edge after which an entry is free again. It therefore stays high
while the buffer holds at most one beat, even when the block cannot write, so
the buffer takes up to two beats before ``s_axis_tready`` falls. The beat at
the head of the buffer waits for the reasons below, and for no other.

* Its write meets a read of the same memory macro and waits one cycle, at
  2 and at 4 lanes (Section 8). This can drop ``s_axis_tready`` for single
  cycles.
* It belongs to a new tile while both memory halves still hold tiles. It waits
  until the older tile's combining pass has issued its last read.
* It is a tile's last beat, and the previous tile's last beat has not yet been
  written or that tile has not yet been taken for processing. This lasts at
  most 3 cycles, so it is seen only after a tile of very few beats. While
  the sequencer is busy, the wait of the second point comes first. In
  simulation of the RTL (port-timing-1), one-beat
  tiles offered back to back held the second tile's last beat for 3 cycles,
  so ``s_axis_tready`` was low for 3 cycles after the third tile's beat was
  accepted.

``s_axis_tready`` is also low throughout a core reset (Section 3.2),
whatever the buffer holds.

4.4 Errors
----------

Two faults are detected, and they are listed below. Each sets a sticky bit in
the ``ERROR`` register (Section 6) and marks the tile as errored.

.. table:: Input faults

   ====================  ==============================================  ===========
   Fault                 Condition                                       ERROR bit
   ====================  ==============================================  ===========
   Beat count            The tile's beat count differs from 384 n        0
   Subcarrier            sc is not a multiple of four, or sc >= 48       1
   ====================  ==============================================  ===========

Both faults are evaluated when the tile's last beat is written, so the bits
of a tile are set together at one ``clk`` edge, even when the faulty beat came
earlier. In simulation of the RTL (port-timing-1) that edge is the fourth
after the edge that accepts the last beat, when the beat does not wait
(Section 4.3). A last beat that waits in the skid buffer or for its write
sets them later by as many cycles, and the second of two one-beat tiles
offered back to back sets its bits at the seventh edge. A tile cut off by a
core reset before its last beat is written sets no bit. A clear that meets a
set is given in Section 8.

The beat counter saturates, so a tile of any length above 1,536 beats also
sets the beat count error. A beat with a subcarrier error is still counted and
still written, to the word of group floor(sc / 4). For sc of 48 or above these
are unused words, and for the other bad values the beat replaces the word of
a legal group.

An errored tile is processed like any other. Its output has the legal beat
count for its slot count and window count, and its flags are specified
(Section 5.5), but the values of its estimates and slot information are not.
A tile whose beat count is right but which repeats one word and misses another
is not detected, and its values are not specified either.

5 Output stream
===============

5.1 Beat formats
----------------

The output stream carries two kinds of beat, told apart by bit 0 of
``m_axis_tuser``. The fields of ``m_axis_tuser`` are listed below.

.. table:: Fields of ``m_axis_tuser``

   ===========  ===================  =============================  ==========================
   Bits         Field                Estimate beat                  Slot information beat
   ===========  ===================  =============================  ==========================
   ``[0]``      kind                 0                              1
   ``[2:1]``    window index w       window of the estimates        0
   ``[6:3]``    antenna              antenna a                      0
   ``[12:7]``   first subcarrier     4 g for group g                0
   ``[14:13]``  slot                 0                              slot s
   ``[15]``     tile error           1 on an errored tile           1 on an errored tile
   ===========  ===================  =============================  ==========================

An estimate beat carries the joint estimates of antenna a in window w at
subcarriers 4 g to 4 g + 3, packed as in Section 4.1. The joint estimate is one
estimate per antenna and subcarrier per window. It averages every stored
estimate of the window, both DMRS symbols of each of its L slots, after each
is derotated by its slot's filtered phase, and is then smoothed across
subcarriers.

A slot information beat carries the tracker's results for one slot s of the
tile. Its fields in ``m_axis_tdata`` are listed below.

.. table:: Fields of a slot information beat

   =============  ===============================================================
   Bits           Field
   =============  ===============================================================
   ``[31:0]``     Filtered phase of slot s relative to the first slot of its
                  window, binary angle (2^32 is one turn), two's complement
   ``[63:32]``    Phase step per slot (Doppler), same units
   ``[79:64]``    Normalized magnitude rho(s), unsigned Q1.15, 0 for slot 0
   ``[80]``       1 when a window opens at slot s (always 1 for slot 0)
   ``[127:81]``   0
   =============  ===============================================================

``m_axis_tlast`` is high on the last slot information beat of each tile and
low on every other beat.

5.2 Order
---------

Each tile produces one output sequence, and tiles leave in the order they
arrived. A tile with W windows and n slots gives exactly 192 W estimate beats
followed by n slot information beats. W is the number of slot information
beats with bit 80 set, so 1 <= W <= n. A tile with one window of four slots
gives 196 beats, and a tile with four windows of one slot gives 772.

The estimate beats leave by window (w = 0 to W - 1), then by antenna pair
(p = 0 to 7, pairing antennas p and p + 8), and within a pair in the order
that the loop below gives. Here emit(a, g) stands for the beat of antenna a
and group g.

.. code-block:: text

   for g in 0..11:
       for a in (p, p + 8):
           if g >= 1: emit(a, g - 1)
           if g == 11: emit(a, 11)

For each pair this gives the 24 beats (p, 0), (p+8, 0), (p, 1), (p+8, 1) and
so on up to (p, 9), (p+8, 9), then (p, 10), (p, 11), (p+8, 10), (p+8, 11). The
slot information beats follow for s = 0 to n - 1, and the beat of slot n - 1
carries ``m_axis_tlast``.

5.3 Windows
-----------

Slot 0 always opens a window. A window closes before slot s, and a new one
opens at s, when rho(s) is below the threshold of the tile's settings
(Section 6.3). A window of L slots spans the slots from its opening slot up to
the slot before the next opening, or up to slot n - 1. A threshold of 0
therefore gives one window of n slots, and a threshold of 0xFFFF gives n
windows of one slot unless rho(s) saturates at its maximum.

5.4 Flow control
----------------

A beat is transferred at a rising edge of ``clk`` where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. While ``m_axis_tvalid`` is high and
``m_axis_tready`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are held. Backpressure of any length and pattern never drops,
repeats or reorders a beat and never changes its content. It only delays the
stream and, once both memory halves are full, the input stream.

5.5 Errored tiles
-----------------

An errored tile gives 192 W estimate beats and n slot information beats, in
the order of Section 5.2, with n computed from the tile's beats as in
Section 4.2 and W equal to the number of its slot information beats with bit
80 set. Bit 15 of ``m_axis_tuser`` is 1 on every beat of the tile and
``m_axis_tlast`` marks its last beat. The data fields are not specified.
``TILES`` counts the tile, and the ``ERROR`` bits of its faults are set.

6 Registers
===========

6.1 Register map
----------------

Registers are 32 bits wide and addressed by word on ``cfg_addr``. They are
listed below, and the last column gives the revisions that have each row.
Reads of an unmapped address and of ``COMMIT`` return 0, writes to an
unmapped address and to a read-only register are ignored, and bits not
listed read 0 and ignore writes.

.. table:: Register map

   ========  ==================  ===========  ============  ==================================================  ========
   Address   Name                Access       Reset value   Content                                             Rev.
   ========  ==================  ===========  ============  ==================================================  ========
   0x00      ``ID``              RO           0x4A434501    Block identifier                                    1.0
   0x00      ``ID``              RO           0x4A434502    Block identifier                                    1.1
   0x01      ``STATUS``          RO           0x00000000    [0] a tile is held by the sequencer,                1.0, 1.1
                                                            [1] a complete tile is waiting for the sequencer
   0x02      ``ERROR``           W1C          0x00000000    [0] beat count error, [1] subcarrier error          1.0, 1.1
   0x03      ``TILES``           RO           0x00000000    Tiles completed, counted when the last slot         1.0, 1.1
                                                            information beat is accepted, wraps at 2^32
   0x04      ``THRESHOLD``       RW, staged   0x00002000    [15:0] rho threshold, unsigned Q1.15                1.0, 1.1
   0x05      ``SMOOTHER``        RW, staged   0x033198CD    [9:0] c0, [19:10] c1, [29:20] c2, each signed Q1.9  1.0, 1.1
   0x06      ``KALMAN_Q_PHASE``  RW, staged   0x00000400    Phase process noise, UQ16.16                        1.0, 1.1
   0x07      ``KALMAN_Q_STEP``   RW, staged   0x00000100    Phase step process noise, UQ16.16                   1.0, 1.1
   0x08      ``KALMAN_R``        RW, staged   0x00010000    Measurement noise, UQ16.16                          1.0, 1.1
   0x09      ``KALMAN_P_STEP``   RW, staged   0x01000000    Phase step variance at a window start, UQ16.16      1.0, 1.1
   0x0A      ``SATURATION``      W1C          0x00000000    [8:0] sticky saturation bits (Section 6.4)          1.1
   0x0F      ``COMMIT``          WO           none          A write of any value commits the staged set         1.0, 1.1
   ========  ==================  ===========  ============  ==================================================  ========

The reset value of ``SMOOTHER`` holds c0 = 205, c1 = 102 and c2 = 51, whose
weighted sum c0 + 2 c1 + 2 c2 = 511 keeps the gain just below one. A write of 1
to an ``ERROR`` or ``SATURATION`` bit clears it, and a write of 0 leaves it.
Revision 1.0 has no register at 0x0A, so a read there returns 0 and a write
is ignored, as at any other unmapped address.

6.2 Kalman noise registers
--------------------------

The four Kalman registers set the noise terms of the two-state filter (phase,
and phase step per slot) that runs within each window. Each is an unsigned
32-bit value in UQ16.16. The four share one unit, because apart from rounding
only their ratios set the filter gains. The filter and its gains are defined
in the dmrs_jce Tracker Numerics, Sections 5 and 6. The use of each register
is listed below.

.. table:: Kalman noise terms

   ===================  ============================================================
   Register             Use
   ===================  ============================================================
   ``KALMAN_Q_PHASE``   Added to the phase variance at each slot's prediction
   ``KALMAN_Q_STEP``    Added to the phase step variance at each slot's prediction
   ``KALMAN_R``         Variance of the phase measured from the correlation angles
   ``KALMAN_P_STEP``    Phase step variance when a window opens (phase variance 0)
   ===================  ============================================================

6.3 Staged settings and commit
------------------------------

``THRESHOLD``, ``SMOOTHER`` and the four Kalman registers are staged. A write
changes only the staged copy, which is what a read returns. A write to
``COMMIT`` copies every staged register at once into the active set, which
cannot be read.

Each tile samples the whole active set at its correlation start and uses that
sample for all of its processing, including the smoother coefficients of its
estimate beats. A commit therefore never changes a tile in flight, and a tile
never uses a mix of two sets. A commit in the same cycle as a correlation
start applies from the next tile. At the ports this gives the rule below.

* A commit whose ``cfg_ack`` rises before the tile's ``s_axis_tlast`` beat is
  accepted applies to that tile.
* A commit whose ``cfg_req`` rises after the tile's first output beat is
  presented on ``m_axis_tvalid`` does not apply to that tile.
* A commit between the two may apply to that tile or only to the next.

6.4 Saturation status (revision 1.1)
------------------------------------

``SATURATION`` tells the software which narrowings of the datapath and of the
tracker saturated since it last cleared them, so that it can tell when the
front-end gain ahead of the block clipped a tile's estimates. Each bit is
sticky. It is set when its narrowing saturates in a tile and stays set until
a W1C write or a core reset clears it. The bits are listed below in
data-flow order.

.. table:: Bits of ``SATURATION``

   ====  ==================  ================================================================
   Bit   Name                Narrowing
   ====  ==================  ================================================================
   0     ``LAG``             Lag product of a lane, re or im, signed 12 bits
   1     ``POWER``           Power of a lane, signed 12 bits
   2     ``RHO``             rho(s), saturated at 0xFFFF
   3     ``COVARIANCE``      A sum of the gain recursion saturated at 2^32-1, or a
                             difference clamped at 0
   4     ``GAIN``            A Kalman gain, saturated at 0xFFFF
   5     ``FILTER``          Phase or step update of the Kalman filter, signed 32 bits
   6     ``COS_SIN``         cos or sin of a slot, signed Q1.11
   7     ``DEROTATED``       Derotated estimate, re or im, signed 16 bits
   8     ``SMOOTHED``        Smoothed estimate, re or im, signed 16 bits
   ====  ==================  ================================================================

A narrowing saturates when its exact result, rounded half away from zero, lies
outside the range of its format, so that the end value of the range is
returned in its place. A result that equals the end value without clipping
does not saturate. The divisions of rho(s) and of the Kalman gains saturate on
the divider's own condition, which includes a zero divisor, so a 0/0 division
sets ``RHO`` or ``GAIN``. No other narrowing of the block can saturate in a
legal tile, whatever the staged registers hold. The exact condition of the
divider and the bounds of those narrowings are given in the dmrs_jce Block
Specification, Section 4.5.

Only the values that a tile computes for its own n slots count, as listed
below. Values that the block computes for slots n and above set nothing, and
neither do the lag products of slot 0, which enter no correlation.

* The lag products of slots 1 to n - 1 and the powers of slots 0 to n - 1,
  also for n = 1.
* rho(s), the phase and step updates and the cos/sin pair of slots 1 to
  n - 1.
* Every step of the gain recursion, that is the gains and covariance sums of
  all three update positions and the covariance update after the third. The
  recursion runs at every tile start, so it counts in full whatever n and the
  windows are.
* Every derotated term and every smoothed estimate of the tile.

Two bits are never set alone. ``LAG`` implies ``POWER``, and ``FILTER``
implies ``GAIN``, so a tile that sets ``LAG`` or ``FILTER`` also sets the
other bit of its pair. ``COS_SIN`` reports the full scale of the phase format
rather than the front-end gain. A phase of 0 gives a cos of 2048 before
saturation, which returns 2047, so a tile of two or more slots sets
``COS_SIN`` whenever a window opens after slot 0 or a filtered phase of a
later slot lies within about 1.3 degrees of 0, and also when a sine comes
close to +90 degrees. The software may ignore this bit.

At the ports the bits follow the rules below.

* A bit is set in the core a few ``clk`` edges after its narrowing, while the
  tile is processed, and not at the tile's end. Every bit of a tile is set by
  the ``clk`` edge that accepts the tile's last output beat, so a read whose
  ``cfg_req`` rises after that edge returns every bit that the tile set.
* A read whose ``cfg_ack`` rises before a tile's ``s_axis_tlast`` beat is
  accepted returns none of that tile's bits, because processing starts only
  once the tile is stored (Section 4.2).
* A read between these two points may or may not return bits of the tile.
  When tiles follow back to back, the next tile's correlation and gain
  recursion can set bits before the current tile's last output beat is
  accepted, so a read after that beat may also return bits of the next tile.
  The order is free, and a testbench must not assume one. The bits of one
  tile alone are seen by a read whose ``cfg_req`` rises after the tile's last
  output beat is accepted and whose ``cfg_ack`` rises before the next tile's
  ``s_axis_tlast`` beat is accepted, when the bits were clear before the
  tile.
* A W1C write that meets a set of the same bit, and a read that meets a set,
  have the outcomes given in Section 8.
* A core reset clears every bit. A tile cut off by the reset sets no bit
  after the reset ends. A configuration reset leaves the bits unchanged. A
  short ``rst_n`` pulse can perform a W1C write to ``SATURATION`` twice
  (Section 3.4).
* An errored tile (Section 4.4) may set any bit. Its values are not
  specified (Section 5.5), so which bits it sets is not specified either,
  and a testbench must not expect any particular set. The same holds for a
  tile whose values are not specified for another reason (Section 4.4). Such
  a tile's bits are set by the edge that accepts its last output beat, as for
  any other tile, so a clear whose ``cfg_req`` rises after that edge leaves
  none of them.
* In four-state simulation a tile that reads memory words that no tile has
  written can leave bits unknown until they are cleared.

7 Register port handshake
=========================

The register port uses a four-phase handshake on ``cfg_clk``. One access is
in progress at a time.

1. The master drives ``cfg_we``, ``cfg_addr`` and, for a write,
   ``cfg_wdata``, then raises ``cfg_req``. It holds all of them until
   ``cfg_ack`` rises.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` holds the register value while ``cfg_ack`` is
   high. On a write its value is not specified.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack`` at the first rising edge of ``cfg_clk`` that
   samples ``cfg_req`` low, also during a core reset. The master may raise
   ``cfg_req`` for the next access once it has seen ``cfg_ack`` low.

A low level of ``cfg_req`` that no rising edge of ``cfg_clk`` samples is not
seen. ``cfg_ack`` then stays high, and a request raised again is taken as the
same access, which is not performed again. A new access starts only after
``cfg_req`` has been sampled low and ``cfg_ack`` has fallen.

The request, write flag, address and write data cross into ``clk`` through
two-flop synchronizers, with the data held stable under the request level,
and the acknowledge and read data cross back the same way. The latency is
therefore a few cycles of each clock and is not fixed. In simulation of the
RTL (port-timing-1, 40 phases), with the port idle and no reset, ``cfg_ack``
rose at the fifth ``cfg_clk`` edge, counting the edge that first samples
``cfg_req`` high as the first. Each synchronizer can add a cycle of its
clock in silicon, so the master must not assume a latency.

The same four phases run across the crossing. The configuration side raises
its request level only while the synchronized acknowledge is low, and the
core side raises its acknowledge only for a request level that it has seen
rise. After a core reset the core side first waits for the request level to
be low, so a level that stayed high through the reset is not served again.

8 Requests that meet
====================

The places where two requests can meet on one address or resource are listed
below, with the outcome. Where the order is free, any order listed is correct.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A memory write meets a read of the same macro in the same issue cycle
     - The read wins. The write waits exactly one cycle, because reads are
       issued every other cycle and a macro is read at most every fourth
       cycle. At 4 lanes reads are issued every cycle and alternate the two
       macros of a pair, so a macro is read at most every other cycle and
       the wait is also one cycle. Data is not affected, and
       ``s_axis_tready`` may drop for one cycle.
   * - A commit meets a correlation start
     - The commit applies from the next tile (Section 6.3).
   * - A W1C write to ``ERROR`` meets a fault that sets the same bit
     - The write takes effect at one ``clk`` edge between the rise of
       ``cfg_req`` and the rise of ``cfg_ack``. A bit set at that edge or
       later reads 1 afterwards, because the set wins, and a bit set before
       it is cleared. The order is free at the ports. Other bits of the same
       write are cleared as usual.
   * - A W1C write to ``SATURATION`` meets a saturation that sets the same
       bit (revision 1.1)
     - As for ``ERROR``. The write takes effect at one ``clk`` edge between
       the rise of ``cfg_req`` and the rise of ``cfg_ack``. A bit set at that
       edge or later reads 1 afterwards, and a bit set before it is cleared.
       The order is free at the ports.
   * - A core reset meets a register access
     - An access acknowledged before ``rst_n`` falls was performed before the
       reset. For an access in progress when ``rst_n`` falls, the order is
       free between two outcomes. Either ``cfg_ack`` rises before ``rst_n``
       rises, and the access was performed before the reset (a write is then
       cleared by the reset, and a read returns the value from before it). Or
       ``cfg_ack`` rises after the core reset ends, and the access is
       performed after the reset (a write takes effect and is kept, and a
       read returns the value after the reset). ``cfg_ack`` never rises
       during the core reset.
   * - A core reset meets the return phase of an acknowledged access
     - ``cfg_ack`` falls at the first ``cfg_clk`` edge that samples
       ``cfg_req`` low, as outside a reset (Section 7). A next access is held
       until the core reset has ended.
   * - A configuration reset meets an access
     - An access acknowledged within the first 3 ``cfg_clk`` edges after
       ``cfg_rst_n`` falls was performed exactly once. Any other access in
       progress is dropped and ``cfg_ack`` stays low. A dropped write is
       applied once before ``cfg_rst_n`` rises or not at all, and a dropped
       read has no effect. The core is not affected (Section 3.3).
   * - An access starts before the second ``cfg_clk`` edge after ``rst_n``
       rises
     - The access is accepted and completed after the core reset ends,
       against the register values after the reset (Section 3.2).
   * - An access starts in the first cycle after ``cfg_rst_n`` is released
     - The access is performed exactly once and takes its own acknowledge.
       No acknowledge of an access dropped by the reset is seen.
   * - A beat is offered in the first cycle after ``rst_n`` is released
     - It is accepted when ``s_axis_tready`` rises (Section 3.2) and opens a
       new tile.
   * - Output backpressure meets slot information beats
     - The slot information beats wait. Each tile's slot information is
       loaded at the start of its combining pass, and the next tile's
       combining pass does not start while information beats are pending, so
       a later tile's results never replace them and never overtake them.
   * - A ``TILES`` or ``STATUS`` read meets an update of the register
     - The read returns the value before or after the change. The order is
       free.
   * - An ``ERROR`` read meets a fault
     - The read returns the bit before or after it is set. The order is free.
   * - A ``SATURATION`` read meets a saturation that sets a bit (revision
       1.1)
     - The read returns the bit before or after it is set. The order is free.

A core reset and a configuration reset may overlap in any way. Each has the
effect of Sections 3.2 and 3.3, and the core reset does not wait for a
configuration side in reset.

9 Throughput
============

A full tile (16 antennas, 4 slots, 2 symbols, 12 groups) holds 1,536 memory
words of four estimates. The block has 2 lanes, so each of the two passes,
correlation and combining, reads one word every other cycle. A full tile
takes 6,144 lane cycles, and a tile of n slots takes 1,536 n.

With ``s_axis_tvalid`` held high and ``m_axis_tready`` held high, the last
output beats of consecutive full tiles are accepted at most 6,272 ``clk``
cycles apart (3,200 at 4 lanes), from the first pair of tiles on, whatever
the order of the beats within a tile. The bound follows from the points
below.

* The sequencer issues the 1,536 correlation reads and, after the tracker,
  the 1,536 combining reads, one every other cycle, then starts the next
  tile's correlation pass at once if that tile is complete.
* Between the last correlation read and the first combining read lie at most
  128 cycles. They cover the memory latency of 11 cycles, the correlator's 7
  cycles, the tracker's 92 cycles and the sequencer's restart of 2 cycles, 112
  cycles in all.
* The next tile fills the other memory half while the current tile is
  processed, which takes at least 6,144 cycles. The reads alternate the two
  antennas of a pair on every word, so a macro is read at most every fourth
  cycle, and a write waits at most one cycle. The 1,536 beats of a full tile
  are therefore written within 2 x 1,536 = 3,072 cycles for any arrival
  order, and the next tile is complete before the current one finishes.
* Output beats never hold the reads while ``m_axis_tready`` is high. A full
  tile gives at most 772 output beats, well within its 6,272 cycles.

The spacing is therefore at most 6,144 + 128 = 6,272 cycles. Output
backpressure, gaps in the input stream and shorter tiles change the spacing
but never the content of the output. A block built with 4 lanes reads one
word per cycle, takes 3,072 lane cycles per full tile and keeps a spacing of
at most 3,072 + 128 = 3,200 cycles.
