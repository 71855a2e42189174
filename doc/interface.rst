Outhaul-SYNC interface
======================

This note defines what is seen at the ports and registers of ``outhaul_sync``.
It is written so that the block can be verified from it. Timing at the pins and
the integration rules are in the integration notes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 111 MHz (9.009 ns)
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 55.5 MHz, rising with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``axi_aresetn``
     - in
     - AXI reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs (tied low in the RTL, driven once chains are stitched)

Each reset must be held low for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles). This covers the two-stage synchronizer of the slower clock and the
clearing of the bridge handshake in both domains.

* A core reset (``rst_n``) clears every unit, the register file and the state
  macros. After ``rst_n`` rises, the block sweeps its state macros (512 cycles)
  and only then raises its readies. No port accepts a transfer before that.
  ``chanN_ready``, ``fft_prs_ready`` and ``fft_cir_ready`` rise at most 520
  ``clk`` cycles after ``rst_n`` rises, and the AXI readies rise at most 524.
* Every port opens in the same cycle. The lanes wait out the 512-cycle sweep of
  the larger macros, and ``fft_prs_ready`` waits for it too although the phase
  reference has nothing to sweep. In the simulator's ``core_reset`` test at
  commit ef53506 the core readies rose 515 cycles after ``rst_n`` and the AXI
  readies 516.
* An AXI reset (``axi_aresetn``) alone clears only the AXI4-Lite channels and
  the AXI side of the bridge. Every register and memory that the core uses
  lives in the core domain, so the core keeps running with its configuration.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
  ``axi_aresetn`` is low. A core reset reaches the AXI side through a
  two-stage level synchronizer, so the readies fall at the second ``axi_clk``
  edge after ``rst_n`` falls (at most 4 ``clk`` cycles) and stay low until the
  core's sweep has ended. An access taken in between completes with SLVERR.

Channelizer input, lane N (west edge)
-------------------------------------

One sample per cycle on valid/ready. ``N`` is 0 or 1, here and in the
symbol-buffer output. With LANES = 1 the lane-1 outputs are tied low and its
inputs are not read.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``chanN_valid``
     - in
     - sample valid
   * - ``chanN_ready``
     - out
     - lane takes a sample; one AND gate from its register
   * - ``chanN_i[15:0]``, ``chanN_q[15:0]``
     - in
     - sample, two's complement
   * - ``chanN_tag[4:0]``
     - in
     - ensemble tag, 0 to 18
   * - ``chanN_start``
     - in
     - first sample of a burst

A sample is accepted on a rising ``clk`` edge at which ``chanN_valid`` and
``chanN_ready`` are both high.

* A sample whose tag differs from that of the previous accepted sample starts a
  burst, and so does the first sample after a reset. A sample with
  ``chanN_start`` high and the same tag as the previous one continues the live
  burst and keeps its state.
* A sample that starts a burst while ``chanN_start`` is low is counted in
  ``LANEn_NOSTART``. Its processing is not affected. The first sample after a
  reset is therefore counted when its ``chanN_start`` is low.
* Samples with a tag of 19 or more are accepted, dropped and counted in
  ``LANEn_DROP``. A dropped sample does not start or end a burst.
* Burst starts on one lane must be at least 18 cycles apart. One context swap
  holds the lane's state macro for 16 cycles, and the rule leaves free macro
  cycles for frequency and step writes. A burst that starts earlier is not
  lost, but the lane holds ``chanN_ready`` low until the previous swap has
  finished, and samples already accepted behind it leave late.
* ``chanN_ready`` also falls when the output FIFO could not take every sample
  in flight. It is low during reset, during the memory sweep and while the lane
  is disabled in ``CTRL``.

Symbol-buffer output, lane N (east edge)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``symN_valid``
     - out
     - output sample valid
   * - ``symN_ready``
     - in
     - symbol buffer takes the sample
   * - ``symN_i[15:0]``, ``symN_q[15:0]``
     - out
     - corrected sample at 2.048 Msps per ensemble
   * - ``symN_tag[4:0]``
     - out
     - ensemble tag of the sample
   * - ``symN_symbol``
     - out
     - first sample of an OFDM symbol (the null symbol included)
   * - ``symN_frame``
     - out
     - first sample of a transmission frame (frame position 0)
   * - ``symN_null``
     - out
     - sample lies in the null symbol (frame position below 2656)

An output is taken on a rising edge with ``symN_valid`` and ``symN_ready`` both
high. ``symN_ready`` acts in the cycle in which it is sampled.

* The latency is counted from the edge that accepts the input sample that
  completes an output (the sample whose phase add carries) to the edge that
  hands the output over. With ``symN_ready`` high and the output FIFO empty it
  is exactly 14 cycles, the first output of a burst included, as long as the
  burst spacing rule above is kept.
* An owner access (a ``FREQ`` access or a step update) that has waited 63
  cycles for the lane's state macro makes the lane hold ``chanN_ready`` low
  until the access is made, and it is made within 112 cycles.
* Back-pressure never stalls the lane pipeline. The output FIFO (17 samples
  with the output register) takes the samples in flight, and ``chanN_ready``
  falls before it can overflow. After back-pressure the outputs leave late, in order, until the
  FIFO has drained. The latency is exactly 14 again for inputs accepted after
  the FIFO is empty.
* Outputs of one ensemble leave in the order of their inputs. Outputs of
  different ensembles leave in the order of the inputs that complete them.

FFT link (north edge)
---------------------

Three independent valid/ready channels. Each carries frames of 2048 values of
one ensemble, in bin or tap order, with ``last`` on the 2048th. The value index
is counted by the block from the first value after ``last``; ``ens`` is taken
from the first value of a frame.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
     - direction of data
   * - PRS carriers
     - ``fft_prs_valid``, ``fft_prs_ready`` (out), ``fft_prs_re[15:0]``,
       ``fft_prs_im[15:0]``, ``fft_prs_ens[5:0]``, ``fft_prs_last``
     - engine to block
   * - stripped carriers
     - ``fft_strip_valid`` (out), ``fft_strip_ready``, ``fft_strip_re[15:0]``,
       ``fft_strip_im[15:0]``, ``fft_strip_ens[5:0]``, ``fft_strip_last``
     - block to engine
   * - impulse response
     - ``fft_cir_valid``, ``fft_cir_ready`` (out), ``fft_cir_re[15:0]``,
       ``fft_cir_im[15:0]``, ``fft_cir_ens[5:0]``, ``fft_cir_last``
     - engine to block

* ``ens`` is ``lane * 19 + tag``. Frames whose ``ens`` is 19 x LANES or more
  are accepted, dropped and counted (``PRS_DROP``, ``CIR_DROP``).
* A frame whose ``last`` does not come with its 2048th value is dropped and
  counted in the same counter. Values after the 2048th up to ``last`` are
  discarded.
* After every core reset, ``fft_prs`` and ``fft_cir`` each discard their values
  up to and including the first ``last``, even when the engine was not
  mid-frame. These values are not counted.
* ``fft_prs_ready`` never depends on ``fft_strip_ready``. PRS frames are always
  taken. With both carrier banks busy, a frame is dropped and counted in
  ``PRS_DROP``.
* ``fft_cir_ready`` falls only while the impulse unit is still committing the
  previous frame (copying its averages or having its loop update accepted)
  when the next frame starts, never while it waits on ``fft_strip_ready`` or
  on a lane taking a step update. With back-to-back frames the pins see it low
  before value 4 of the frame. It is then low for at most 128 cycles.
* ``fft_strip_ready`` acts in the cycle in which it is sampled, like
  ``symN_ready``.

The figures below were measured in the simulator's ``cir`` test at commit
ef53506, in cycles from the edge that accepts a frame's last value, with
``fft_strip_ready`` held high.

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - ``IRQ_STATUS[0]`` set for a PRS frame taken into a free bank
     - 2,105
   * - last stripped bin (bin 2047) handed over
     - 4,157
   * - period of back-to-back CIR frames
     - 2,114

AXI4-Lite (south edge, on ``axi_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``axi_awvalid``, ``axi_awready`` (out), ``axi_awaddr[15:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready`` (out), ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
   * - write response
     - ``axi_bvalid`` (out), ``axi_bready``, ``axi_bresp[1:0]`` (out)
   * - read address
     - ``axi_arvalid``, ``axi_arready`` (out), ``axi_araddr[15:0]``
   * - read data
     - ``axi_rvalid`` (out), ``axi_rready``, ``axi_rdata[31:0]`` (out), ``axi_rresp[1:0]`` (out)
   * - interrupt
     - ``axi_irq`` (out), level

* The slave handles one access at a time. A write needs both its address and
  its data. When a write and a read are both waiting, the write goes first.
* An access is outstanding from its acceptance until its response is offered.
  The acceptance of a write is the edge that accepts the later of its address
  and data.
* Address bits [1:0] are ignored. A write whose ``axi_wstrb`` is not 4'b1111
  changes nothing and returns SLVERR at any address.
* Responses are OKAY, SLVERR and DECERR. SLVERR is returned for a partial
  write, for an access to a disabled unit's memory and for an access
  outstanding when the core is reset. DECERR is returned for an unmapped
  address and for an access to a lane or ensemble that is not built. DECERR
  takes precedence over SLVERR, except for a partial write.
* Read-only registers ignore writes and return OKAY.
* ``axi_irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` two or three ``clk`` cycles
  later, so a change that lasts a single ``clk`` cycle can be missed. It is low
  while ``axi_aresetn`` is low and until the third ``axi_clk`` edge after it
  rises.

With ``axi_bready`` and ``axi_rready`` high and no access ahead, the master
sees the response at the ``axi_clk`` edge below, counted from the edge that
accepts the access.

.. list-table::
   :header-rows: 1

   * - access
     - response seen at
   * - partial write (SLVERR)
     - 2nd edge
   * - registers 0x0000 to 0x0038, ``PRS_RESULT``, writes to ``CIR_RESULT``
       and ``CIR_COUNT``, DECERR, SLVERR of a disabled unit
     - 7th edge
   * - ``STEP``, reads of ``CIR_RESULT`` and ``CIR_COUNT``
     - 9th edge, at most the 14th behind operations of the PI loop
   * - ``FREQ``
     - from the 8th edge, at most the 64th, or the 128th behind another
       ``FREQ`` access (such as a read accepted together with a ``FREQ``
       write), whether or not the channelizer keeps the spacing rule

Registers
---------

Reset values apply after a core reset. Counters wrap at 2^32. Bits outside
the listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F530002
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000000F
     - [0] lane 0 enable, [1] lane 1 enable, [2] phase-reference enable,
       [3] impulse enable
   * - 0x0008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] PRS estimate done, [1] PRS frame dropped, [2] CIR frame dropped,
       [3] lane 0 null found, [4] lane 1 null found
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0010
     - ``NULL_CFG``
     - RW
     - 0x00402043
     - [3:0] dip threshold shift (3), [7:4] average shift (4),
       [15:8] minimum dip blocks (32), [27:16] alignment offset (64).
       Software keeps [27:16] at most 2551. Larger values give undefined
       markers.
   * - 0x0014
     - ``CIR_CFG``
     - RW
     - 0x00032040
     - [7:0] first-arrival fraction (64/256), [15:8] target tap (32),
       [19:16] average shift (3)
   * - 0x0018
     - ``PI_KP``
     - RW
     - 0x00000100
     - [15:0] proportional gain
   * - 0x001C
     - ``PI_KI``
     - RW
     - 0x00000010
     - [15:0] integral gain
   * - 0x0020, 0x0024
     - ``LANE0_DROP``, ``LANE1_DROP``
     - RO
     - 0
     - samples dropped for a tag of 19 or more
   * - 0x0028, 0x002C
     - ``LANE0_NOSTART``, ``LANE1_NOSTART``
     - RO
     - 0
     - bursts started by a tag change with ``chanN_start`` low
   * - 0x0030
     - ``PRS_DROP``
     - RO
     - 0
     - PRS frames dropped (banks busy, ``ens`` out of range, bad length)
   * - 0x0034
     - ``PRS_SKIP``
     - RO
     - 0
     - PRS frames skipped to let a starved ensemble in
   * - 0x0038
     - ``CIR_DROP``
     - RO
     - 0
     - CIR frames dropped (``ens`` out of range, bad length)
   * - 0x0100 + 4e
     - ``PRS_RESULT[e]``
     - RO
     - 0
     - e = 0 to 37: [31] valid, [28:24] integer frequency offset (two's
       complement, -12 to 12), [23:0] peak magnitude
   * - 0x0200 + 4e
     - ``STEP[e]``
     - RW
     - 0x80000000
     - e = 0 to 37: interpolator step of the ensemble
   * - 0x0300 + 4e
     - ``CIR_RESULT[e]``
     - RO
     - 0
     - e = 0 to 37: [31:16] peak of the averaged window, [7:0] first-arrival
       tap, both from the last loop update
   * - 0x0400 + 4e
     - ``CIR_COUNT[e]``
     - RO
     - 0
     - e = 0 to 37: loop updates since the core reset
   * - 0x1000 + 0x100 N + 4t
     - ``FREQ[N][t]``
     - RW
     - 0
     - t = 0 to 18: NCO frequency of lane N, tag t

Addresses of ``PRS_RESULT``, ``STEP``, ``CIR_RESULT`` and ``CIR_COUNT`` with e
of 19 x LANES or more, and of ``FREQ`` with N of LANES or more, return DECERR.
With LANES = 1, ``LANE1_DROP`` and ``LANE1_NOSTART`` return DECERR as well,
while ``CTRL[1]`` stays read-write. Tags 19 to 63 of ``FREQ`` and every other
address are unmapped (DECERR).

* The counters and ``IRQ_STATUS`` take a unit's events only while the unit
  runs, which includes the cycles after its ``CTRL`` bit is cleared until its
  last offer is taken and, for a lane, until the work under way in its state
  macro has ended.
* ``NULL_CFG`` should be changed only while the lanes are idle. The block end
  at which a change takes effect is free.

* ``STEP[e]`` reads the step that the impulse unit last set for the ensemble.
  A write clamps the value to 2^31 - 2^24 .. 2^31 + 2^24, sets the step and the
  PI integrator (to the clamped value minus 2^31), and sends the step to the
  lane like a loop update.
* ``FREQ[N][t]`` is the 32-bit phase increment of the derotating NCO, in units
  of 2^-32 of the sample rate. It lives in the lane's state macro.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``FREQ`` write for a tag whose state is being loaded, is live, or waits
       in the shadow set for write-back
     - The write goes to the macro and to every register copy. It is never
       lost. It takes effect on exactly one sample boundary of that ensemble,
       between the last sample accepted before the AXI write is accepted and
       the first sample accepted 8 cycles after ``axi_bvalid`` rises. Within
       the window it applies to exactly the samples of that ensemble accepted
       from the edge on which the lane writes its state macro.
   * - step update (loop or ``STEP`` write) against a load, live or shadow copy
     - As for ``FREQ``, with the window ending at the first sample accepted 8
       cycles after the lane takes the update. Within the window it applies
       from the edge on which the lane takes it. While the impulse unit and
       the lane run, a loop update is taken by the lane within 43 cycles of
       the edge that accepts the frame's last value, and a ``STEP`` write
       within 47 cycles of its acceptance, if no other update for that lane
       is sent ahead of it and the channelizer keeps the spacing rule. An
       update that waits behind another for the same lane is taken within 44
       cycles after that one is taken (36 on lane 0). A breach of the rule
       adds up to 94 cycles to each of these bounds. While the impulse unit
       runs, an update made before the edge that accepts the ``CTRL`` write
       that enables its stopped lane is taken within 104 cycles after that
       edge, if no other update for that lane is sent ahead of it, and a
       breach adds up to 31 cycles.
   * - ``FREQ`` write and a step update for the same lane in one cycle
     - Both are applied. They take turns on the state macro, and each owns its
       own field.
   * - loop update and ``STEP`` write for the same ensemble, both waiting
     - The loop update goes first, so the ``STEP`` value stays.
   * - several step updates pending for one ensemble
     - An update already offered to the lane stays until it is taken. Of the
       later ones only the latest is sent. The lowest pending tag of a lane is
       sent first.
   * - PRS frame while both banks are busy
     - Dropped and counted; ``PRS_DROP`` and ``IRQ_STATUS[1]``.
   * - PRS frame whose first bin is accepted on the edge of the handshake of
       stripped bin 2047
     - That bank counts as free for the frame. With the other bank busy, the
       frame is taken into it (or skipped if its ensemble is armed).
   * - PRS frame, with a bank free, of an ensemble that holds a result and
       was armed by the drop of another ensemble's frame
     - Skipped once (``PRS_SKIP``), so that the bank stays free for a starved
       ensemble. The ensemble's next frame is taken as usual.
   * - AXI access outstanding when ``rst_n`` falls, sent to the core or
       still held
     - The AXI side sees the core reset at the second ``axi_clk`` edge after
       ``rst_n`` falls. A response offered up to that edge stands and may be
       OKAY. A later one is SLVERR, and with ``axi_bready`` and ``axi_rready``
       high the master sees it at the fourth edge after the fall, or at the
       fifth for an access that waited behind another whose response was
       taken on the last edge before the fall or on the first after it. A
       write may or may not have taken effect.
   * - access accepted on the first or second ``axi_clk`` edge after ``rst_n``
       falls
     - The readies are still high on these two edges. The access never
       reaches the core and completes with SLVERR. With ``axi_bready`` and
       ``axi_rready`` high the master sees it at the fifth edge after the fall
       when it was accepted on the first, and at the fourth when accepted on
       the second. A partial write is answered at the second edge after its
       acceptance, as always.
   * - response already offered when ``rst_n`` falls
     - Kept until its handshake, as AXI requires.
   * - lone write address or write data beat when ``rst_n`` falls
     - Stays held until its partner arrives. The readies reopen at the first
       ``axi_clk`` edge after the sweep (516 ``clk`` cycles after ``rst_n``
       rises in the simulator's ``core_reset`` test), and the write then
       completes with OKAY.
   * - AXI access outstanding when ``axi_aresetn`` falls, taken by the core
     - The core finishes the access once, but no response is given. A write
       has taken effect completely, and the core never sees a partial address
       or data.
   * - AXI access whose request is raised on the edge at which
       ``axi_aresetn`` falls
     - May or may not be performed. If it is, it is performed once and
       completely, with no response.
   * - AXI access accepted but not yet sent to the core when ``axi_aresetn``
       falls
     - Dropped, with no response.
   * - first access after ``axi_aresetn`` rises
     - The readies rise after the fifth ``axi_clk`` edge after
       ``axi_aresetn`` rises, so the first access is accepted on the sixth.
       An access that finds the core still busy with one cut by the reset
       waits until the core has finished it.
   * - ``CTRL`` bit cleared while its unit offers ``symN_valid``,
       ``fft_strip_valid`` or a step update
     - Every offer stays until it is taken, and the unit stops on the edge at
       which no offer is left. Until then it runs as usual. Readies of the unit
       fall in the cycle after it stops. A step update for a disabled lane is
       never taken, so the impulse unit runs until that lane is enabled again
       and takes it, within the bound of the step-update row.
   * - macro access of a disabled unit (``FREQ``, ``STEP``, a read of
       ``CIR_RESULT``, ``CIR_COUNT`` or ``PRS_RESULT``)
     - SLVERR; nothing changes. A ``STEP`` access follows ``CTRL[3]`` alone.
       A write for a disabled lane returns OKAY, and its step update waits
       until the lane is enabled.

A sample boundary lies between two consecutive samples of one ensemble. A
``FREQ`` write that lands before sample n changes the increment added after
sample n is derotated, so sample n + 1 is the first one derotated with the new
frequency. A step update that lands there is already used in the phase add of
sample n.

Null found
----------

A null is found when a lane's null detector ends a block that is not a dip
after a run of at least ``NULL_CFG[15:8]`` dip blocks, and so sets the frame
position of the ensemble that the block belongs to (Specification, Null
detector and markers). This can happen in any ensemble of the lane.

* ``IRQ_STATUS[3]`` is set for a null found by lane 0, and ``IRQ_STATUS[4]``
  for one found by lane 1. The bit is set two ``clk`` cycles after the
  detector closes the block. Seen from the ports, that lies within a few
  cycles of the first output of the ensemble that carries the new positions
  (frame position 2656 + align), which may leave the block before or after
  the bit is set, as the lane's output FIFO holds it.
* As for bits 0 to 2, the bit takes the lane's events only while the lane runs
  (see the notes under Registers). A lane's clock runs on after its ports stop
  until its context swap has ended (Integration notes, Disabling a unit), and
  a null found in those cycles sets the bit. A stopped lane finds no null.
* A write of 1 to the bit clears it, and a write of 0 leaves it. When a null
  found would set the bit on the same edge as a write of 1 clears it, the bit
  stays set.
* ``IRQ_ENABLE[3]`` and ``[4]`` gate the bits into ``axi_irq`` like the lower
  bits.
* The frame marker ``symN_frame`` is not a null found. After a reset, and in
  an ensemble that carries no signal, the markers run freely from frame
  position 0 and ``symN_frame`` is set once a frame with no null found, so
  software that waits for a null must read these bits, not count frame
  markers.
* With LANES = 1, bit 4 of both registers reads 0 and ignores writes.
