Outhaul-SYNC specification
==========================

Outhaul-SYNC is the OFDM synchronizer of the full-band DAB receiver. Two sample
lanes take channelized bursts from the west edge, derotate and resample them,
flag the null symbol and send corrected samples with symbol and frame markers
to the symbol buffer on the east edge. A phase-reference unit and an impulse
unit on the FFT link (north edge) estimate the integer frequency offset and the
channel impulse response, and a PI loop per ensemble steers the lane's
interpolator. Control is AXI4-Lite on the south edge. The block is one flat
level, ``outhaul_sync``, in IHP SG13G2 with the kit's standard cells and
single-port SRAMs.

The ports and registers are defined in the interface note. This note fixes the
units, their arithmetic to the bit, the memories, the clocks and resets, and
the floorplan. The reference model (``model/``) follows it exactly.

Rates and size
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core clock ``clk``
     - 111 MHz, 9.009 ns
   * - AXI clock ``axi_clk``
     - 55.5 MHz, 18.018 ns, rising with every other ``clk`` rising edge
   * - scan shift clock
     - 20 MHz, 50 ns, on both clock ports
   * - ensembles per lane
     - 19, at 4.096 Msps each
   * - lane input rate
     - 77.824 Msps, 0.701 samples per cycle
   * - lane output rate
     - 38.912 Msps (2.048 Msps per ensemble)
   * - lane latency
     - 14 cycles, fixed (limit 16)
   * - ``LANES``
     - 2 (1 is allowed by the sizing rule)

Size
~~~~

The block is planned at about 128,500 cells and 12 macros at LANES = 2. That
is the first synthesis that keeps every register, as sign-off's comparison of
netlist and RTL needs, and counts every flop as its scan twin (commit 0d3fda4:
128,755 cells, 15,362 of them flops, with 1.829 mm2 of standard cells and
1.547 mm2 of macros). It replaces the earlier estimate of 107,000 cells, which
was made before any synthesis. Keeping the registers adds about 5% of cells,
and the rest of the difference lies in logic cells that the estimate put
lower. The same RTL at LANES = 1 gave 81,696 cells, further from that estimate, so
LANES stays 2.

The frozen RTL (commit 174d838) synthesizes to 128,564 cells, 15,364 of them
flops, with 3.372 mm2 of cells and macros. The table gives the cells report of
the earlier synthesis of commit 0b2fb5d beside the LANES = 1 run; the frozen
RTL differs from it by under 0.3% in every row. The RTL of commit de4fb28,
changed after the freeze for the review of the bridge reset, owner accesses and
unit disable, synthesizes to 128,949 cells, 15,398 of them flops.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 2, commit 0b2fb5d
     - LANES = 1, commit 0d3fda4
   * - cells, macros included
     - 128,242
     - 81,696
   * - flops
     - 15,362
     - 10,101
   * - buffers
     - 6,178
     - 3,764
   * - inverters
     - 14,243
     - 9,731
   * - other logic cells
     - 92,441
     - 58,086
   * - clock gates, tie cells, macros
     - 4, 2, 12
     - 3, 2, 9
   * - standard-cell area
     - 1.823 mm2
     - 1.175 mm2
   * - macro area
     - 1.547 mm2
     - 1.154 mm2
   * - total area
     - 3.370 mm2
     - 2.329 mm2

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - macros
   * - lane (x LANES)
     - ``sync_lane``
     - 1 x 256x64 (state)
   * - phase reference
     - ``phase_ref``
     - 4 x 1024x32 (two ping-pong banks of even and odd bins)
   * - impulse
     - ``impulse_unit``
     - ceil(19 x LANES / 8) x 512x64 (averages), 1 x 256x32 (loop state)
   * - control
     - ``axi_control``
     - none
   * - wrappers
     - ``sram_256x64``, ``sram_1024x32``, ``sram_512x64``, ``sram_256x32``,
       ``clock_gate``, ``reset_sync``
     -

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

* Samples are 16-bit two's complement. ``sat16(x)`` limits x to -32768..32767.
* ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``>>``
  a logical one. ``round15(x)`` is ``(x + 2^14) >>> 15``.
* A complex sample is packed into 32 bits as ``{i[15:0], q[15:0]}``.

Lane
----

Each lane serves 19 ensembles, tags 0 to 18. The processing of one ensemble
depends only on its own samples, its own state and the owner writes to it, so
the lane behaves as 19 independent channels that share one pipeline. The
reference model processes each ensemble's samples in order with its own state.

NCO derotator
~~~~~~~~~~~~~

For each accepted sample x = (xi, xq) of an ensemble, with the ensemble's
32-bit NCO phase ``phase`` and frequency ``freq``:

* p = phase[31:22] (10 bits), quadrant = p[9:8], k = p[7:0].
* The quarter-wave table holds S[k] = round(32767 x sin(2 pi (k + 0.5) / 1024))
  for k = 0 to 255. sin(p) is S[k], S[255-k], -S[k], -S[255-k] for quadrant 0
  to 3. cos(p) = sin((p + 256) mod 1024).
* yi = sat16(round15(xi x c + xq x s)), yq = sat16(round15(xq x c - xi x s)),
  with c = cos(p) and s = sin(p). This is x times exp(-j theta).
* Then phase = (phase + freq) mod 2^32. The first sample of an ensemble after a
  reset uses phase 0.

Polyphase interpolator
~~~~~~~~~~~~~~~~~~~~~~

The interpolator keeps per ensemble a 32-bit phase ``mu_phase``, the 32-bit
``step`` and the seven previous derotated samples. For each derotated sample u:

* The delay line shifts: x0 = u, x1 .. x7 are the seven previous samples, x1
  the newest of them. After a reset the delay line holds zeros.
* sum = mu_phase + step (33 bits), carry = sum[32], mu_phase = sum[31:0].
* Only on a carry an output is produced. The residual r = sum[31:0] lies below
  the step. The filter phase is m = 63 when r[31] is set, else m = r[30:25].
  This approximates 64 r / step. The step is held to 2^31 - 2^24 .. 2^31 + 2^24
  by its owner, which keeps the error of m below one phase. r[31] can be set
  only for a step above 2^31, where r / step is above 0.992.
* Output oi = sat16(round15(sum over k of xk_i x C[k][m])), oq likewise, for
  k = 0 to 7. The sum of absolute coefficients of any phase is at most 48,360,
  so the sum stays below 32768 x 48,360 < 2^31 and is formed in 32 bits.
* C[k][m] is the windowed-sinc fractional-delay filter for a delay of
  d = 3 + (m + 0.5) / 64 samples behind x0. With t = k - d,
  h(t) = sinc(t) x (0.42 + 0.5 cos(pi t / 4) + 0.08 cos(pi t / 2)), and
  C[k][m] = round(32768 h(k - d) / sum over j of h(j - d)), limited to 16 bits.
  The eight tables of 64 words are generated by ``scripts/gen_tables.py``.

The step is owned by the impulse unit. After a reset it is 2^31, so every second
input sample gives an output.

Null detector and markers
~~~~~~~~~~~~~~~~~~~~~~~~~

For each output sample (oi, oq) of an ensemble, in order:

* Markers come from the frame position ``fpos`` (0 to 196607) and the position
  in the symbol ``spos`` before they advance: ``frame`` = (fpos = 0),
  ``symbol`` = (spos = 0), ``null`` = (fpos < 2656).
* Counters advance: length = 2656 if fpos < 2656, else 2552;
  spos = 0 if spos = length - 1, else spos + 1;
  fpos = 0 if fpos = 196607, else fpos + 1.
* Block power: power = ((oi^2 + oq^2) >> 7) mod 2^24, block_sum += power,
  block_count += 1. Only oi = oq = -32768 reaches 2^24, and its power is 0.
* When block_count reaches 64, the block ends. level = block_sum >> 6. The
  block is a dip when level < (average >> thr), with thr = ``NULL_CFG[3:0]``.

  - Not a dip: if dip_run >= ``NULL_CFG[15:8]``, a null has ended. The
    counters are set at once to fpos = 2656 + align and spos = align, with
    align = ``NULL_CFG[27:16]`` as it stands at that block end, and the next
    output sample of the ensemble carries these positions.
    Then average = average + ((level - average) >>> avg) in 25-bit signed
    arithmetic, kept as 24 bits, with avg = ``NULL_CFG[7:4]``. dip_run = 0.
  - A dip: dip_run = min(dip_run + 1, 255). The average is not changed.
  - block_sum = 0, block_count = 0.

After a reset every field is zero, so the markers run freely from frame
position 0 until the first null is found.

State words
~~~~~~~~~~~

The lane's 256x64 macro holds eight words per ensemble at address
{tag[4:0], word[2:0]}. Words 152 to 255 are unused.

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:32
     - bits 31:0
     - owner
   * - 0
     - ``freq``
     - NCO ``phase``
     - AXI (63:32), datapath (31:0)
   * - 1
     - ``step``
     - ``mu_phase``
     - impulse unit (63:32), datapath (31:0)
   * - 2
     - x2
     - x1
     - datapath
   * - 3
     - x4
     - x3
     - datapath
   * - 4
     - x6
     - x5
     - datapath
   * - 5
     - ``block_sum``
     - x7
     - datapath
   * - 6
     - {dip_run[7:0], block_count[5:0], 18'b0}
     - {8'b0, average[23:0]}
     - datapath
   * - 7
     - 32'b0
     - {2'b0, spos[11:0], fpos[17:0]}
     - datapath

The delay-line words hold the samples in the packed form {i, q}.

Context control
~~~~~~~~~~~~~~~

While a burst runs, its state is held in registers. A new burst of another tag
swaps the state:

* The tag and a burst-boundary bit travel with every sample. Every sample
  passes a fixed context slot of two cycles at the head of the lane, so the
  first sample of a burst waits no longer than any other.
* The words of the new tag are read in pipeline order, word 0 first, with the
  address taken straight from the input register's tag. Each word arrives just
  ahead of the first sample of the new burst at the stage that uses it.
* Each stage keeps the old burst's fields in a shadow register until the old
  burst's last sample has passed, and the words are written back in the same
  order, with the macro's bit mask so that only datapath fields are written.
* One swap holds the macro port for 16 cycles (8 reads, 8 writes). A new swap
  waits until the previous one has finished, and the lane then holds
  ``chanN_ready`` low. The first swap after a reset writes nothing back.
* A burst of the tag already live keeps its registers (no swap).
* Owner writes (``freq`` from AXI, ``step`` from the impulse unit) use macro
  cycles that swaps leave free. Each goes to the macro and to every register
  copy of that ensemble's field (loading, live or shadow), so it is never lost.
* The lane takes at most one step update every 4 cycles. When a ``FREQ``
  access and a step update both wait, they take turns.
* A burst start that must wait for the macro, because the spacing rule was
  broken, lets one pending owner access go first once the swap ahead of it has
  ended. The latency of that burst is then not guaranteed.
* An owner access for the tag of a sample that waits for the macro is held
  back, because that sample was accepted before the access.
* Every cycle in which an owner access is pending after the sweep counts as a
  cycle of waiting, held back or not. From the 63rd such cycle on, the lane
  holds ``chanN_ready`` low until the access has been made, so the ready is
  low from the 64th. The samples already accepted then start their swaps, and
  the access takes the first free macro cycle after them.
* An owner access is therefore made at the latest in its 112th cycle of
  waiting: a swap that started in the 62nd cycle, one cycle yielded to the
  other owner, the swaps of the two samples in the input register and its
  skid buffer, the second again after a yielded cycle, and then the access
  (62 + 16 + 1 + 16 + 1 + 16 = 112). While the spacing rule is kept no access
  waits 63 cycles, so the lane never holds ``chanN_ready`` low for an owner
  access.
* An AXI access to ``FREQ`` that meets an idle bridge, with ``axi_bready`` or
  ``axi_rready`` high, has its response offered at most 63 ``axi_clk`` cycles
  after the edge that accepts the later of its address and data, so the
  master sees it at the 64th edge at the latest, whether or not the
  channelizer keeps the spacing rule. The bridge takes 12 ``clk`` cycles to the lane and
  back, and 2 more for a read, the lane at most 112, and the response waits
  for an ``axi_clk`` edge. Every ``FREQ`` access ahead of it in the bridge
  adds at most 64 ``axi_clk`` cycles, so a read accepted together with a
  ``FREQ`` write has its response offered within 127 (seen at the 128th
  edge).
* After a core reset the lane writes all 256 words (``step`` = 2^31, every
  other field zero) before it raises ``chanN_ready``.

Pipeline
~~~~~~~~

The latency budget from the input pin to the output pin is 14 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - context slot
     - 2
   * - NCO phase add
     - 1
   * - sine table
     - 1
   * - derotator multipliers
     - 2
   * - coefficient lookup and delay line
     - 1
   * - filter multipliers
     - 2
   * - adder tree
     - 2
   * - rounding
     - 1
   * - output register
     - 1

The interpolator's phase add runs in the same cycle as the sine table. The
phase add, carry and input enable form a one-cycle loop.
The enable comes from a register and never from ``symN_ready``. Every
multiplier is pipelined in two stages. The 20 multipliers of a lane are the 4 of
the derotator and the 16 of the filter. The null detector uses 2 squarers.

Output FIFO
~~~~~~~~~~~

The output FIFO has 16 entries in front of the output register, so it holds 17
samples in all. Its head drives the output register, whose
enable comes from ``symN_ready`` through at most two gate levels.
``chanN_ready`` is computed a cycle ahead from the FIFO's free entries and the
samples in flight, so that the FIFO never overflows.

Phase reference
---------------

The unit takes the PRS carriers of one ensemble per frame (2048 bins in order,
bin 0 first) and writes them into a free bank of the ping-pong buffer: bin b
goes to macro (b mod 2) of the bank at address b / 2, as {re, im}. While one
bank fills, the other is processed.

Carriers and pattern
~~~~~~~~~~~~~~~~~~~~

Bin b holds carrier k = b for b < 1024 and k = b - 2048 otherwise. The carriers
are k = -768 .. -1 and 1 .. 768. P(k), a phase code from 0 to 3 in units of
90 degrees, is the phase reference symbol of transmission mode I (ETSI EN 300
401, Phase reference symbol). The table is generated by
``scripts/gen_tables.py``. The differential pattern is
Pd(k) = (P(k) - P(k - 1)) mod 4, defined where k and k - 1 are both carriers
(k = -767 .. -1 and 2 .. 768).

Rotating a value v by code c means multiplying it by exp(-j c pi / 2):
c = 0 gives (re, im), 1 gives (im, -re), 2 gives (-re, -im), 3 gives (-im, re).
A component of -32768 that is negated becomes 32767.

First pass: correlation
~~~~~~~~~~~~~~~~~~~~~~~

For each bin b = 1 .. 2047 except b = 1024, with Z(b) the stored value:

* D(b) = Z(b) x conj(Z(b - 1)): Dre = (Zr(b) Zr(b-1) + Zi(b) Zi(b-1)) >>> 15,
  Dim = (Zi(b) Zr(b-1) - Zr(b) Zi(b-1)) >>> 15 (18 bits each).
* For each offset o = -12 .. 12: with k the carrier of bin b, if k - o is in
  the differential set, C(o) += D(b) rotated by Pd(k - o). C(o) has 32-bit
  components and starts at zero for each frame.

The term of bin 0 is left out, because its predecessor (bin 2047) arrives last.
Then M(o) = abs(Cre(o)) + abs(Cim(o)). At most 1534 terms of at most 2^16 per
component enter C(o), so M stays below 2^28 and the limit to 2^24 - 1 below
never binds. The estimate o_hat is the offset with the
largest M, the lowest offset on a tie. The result for the ensemble is
{valid = 1, o_hat, min(M(o_hat) >> 4, 2^24 - 1)} in ``PRS_RESULT``, and
``IRQ_STATUS[0]`` is set.

Second pass: pattern stripping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin b = 0 .. 2047 in order: if k - o_hat is a carrier, the output is
Z(b) rotated by P(k - o_hat), else zero. The bins leave on ``fft_strip_*`` with
the frame's ``ens`` and ``last`` on bin 2047.

Banks and drops
~~~~~~~~~~~~~~~

Each pass reads one bin per cycle, so a frame is processed in at least 4096
cycles after it is stored. One bank is processed at a time, and stored frames
are processed in arrival order. A bank is free again at the handshake of
stripped bin 2047.

* A frame is taken into a free bank at its first bin, into bank A when both
  are free. With both banks busy it is dropped (``PRS_DROP``,
  ``IRQ_STATUS[1]``) and the ensemble is marked starved.
* When any ensemble's frame is dropped, every ensemble that holds a result
  and is not starved is armed to skip. A frame of an armed ensemble that would
  be taken is skipped instead (``PRS_SKIP``) and the ensemble is disarmed. This
  leaves the bank free for a starved one. An ensemble whose frame is taken is
  no longer starved, and one whose own frame is dropped loses its arming.
* The take, skip or drop decision and its effect on the starved and armed
  flags are made at the frame's first bin. A frame that is dropped or skipped
  there is not counted again when it ends.
* Frames with ``ens`` of 19 x LANES or more are dropped and counted in
  ``PRS_DROP``. A taken frame of bad length is counted in ``PRS_DROP`` when it
  ends. A drop for ``ens`` out of range or for a bad length changes no starved
  or armed flag.

Impulse unit
------------

The inverse transform of the stripped carriers comes back on ``fft_cir_*``.
Ensemble e = 0 .. 19 x LANES - 1 uses macro e / 8 of the averages, words
(e mod 8) x 64 to (e mod 8) x 64 + 63. Tap t is bits [16 (t mod 4) + 15 :
16 (t mod 4)] of word (e mod 8) x 64 + t / 4.

For each frame of ensemble e:

* Taps t = 0 .. 255 (the first 256 values) are used. The others are taken and
  discarded.
* power(t) = min((re^2 + im^2) >> 15, 65535).
* a(t) = a(t) + ((power(t) - a(t)) >>> alpha) in 17-bit signed arithmetic,
  kept as 16 bits, with alpha = ``CIR_CFG[19:16]`` read for each tap.
* The new averages are written to a scratch slot, the first unused slot of the
  last averages macro, and copied to the ensemble's words only after a good
  ``last``. A frame of bad length or with ``ens`` out of range therefore
  changes no average and no loop state.
* After the update: peak = the largest a(t). If the peak is zero, the
  averages are still committed, but the frame ends there with no loop update
  and no loop-state write. Otherwise threshold = (peak x frac) >> 8 with
  frac = ``CIR_CFG[7:0]`` read after tap 255, and first = the lowest t with
  a(t) > threshold.
* error = target - first (9-bit signed), with target = ``CIR_CFG[15:8]`` read
  at the frame's ``last``. A first arrival later than the target means that
  the symbol buffer's windows start too early, so the step falls and the lane
  makes fewer outputs per input until the windows move onto the symbol.
* integ_new = sat32(integ + ki x error), then
  step = clamp(2^31 + integ_new + kp x error, 2^31 - 2^24, 2^31 + 2^24),
  computed in 34-bit signed arithmetic, with kp = ``PI_KP[15:0]`` and
  ki = ``PI_KI[15:0]`` unsigned and both read at the loop update.
* The new step is written to the loop state and sent to lane e / 19 as an
  update for tag e mod 19. In the simulator's ``cir`` test at commit
  ef53506 the update was offered on the lane's step port 14 cycles after the
  edge that accepted the frame's last value.

The 256x32 macro holds four words per ensemble at address {e[5:0], word[1:0]}:
0 integ, 1 step, 2 {peak[15:0], 8'b0, first[7:0]}, 3 the number of loop
updates. Word 3 counts loop updates only, and a ``STEP`` write sets only words 0
and 1. After a core reset the macro holds step = 2^31 and zeros, and the
averages are zero.

Updates wait per ensemble until the lane takes them. In the loop a loop update
goes before a ``STEP`` access, which goes before the sends to the lanes. The
order in which pending updates reach a lane is given in the interface note.

The first value of a new frame waits while the copy of the previous frame's
averages or the acceptance of its loop update is still running, because both
use the scratch slot. ``fft_cir_ready`` falls only then.

Control
-------

``axi_control`` holds the AXI4-Lite slave on ``axi_clk``, a request bridge, and
the register file on ``clk``. Both clocks come from one source, and ``axi_clk``
rises with every other ``clk`` edge, so every path between the domains is
timed at one ``clk`` period (9.009 ns) and the bridge needs no synchronizer
for its data.

* The bridge is a four-phase request and acknowledge. The AXI side stages an
  access for one ``axi_clk`` cycle, in which it loads the direction and with
  it the address select, and raises the request on the next edge. The address
  and data were loaded at their acceptance, earlier still. A new request is
  staged only after the acknowledge has been seen low.
* The core side samples the request into one flop with no logic in front of
  it and uses only that copy. It copies the payload into its own registers on
  the edge after the copy rises, performs the access, loads the response and
  read data on the edge that enters its acknowledge state and raises the
  acknowledge one cycle later from that state.
* The AXI side samples the acknowledge into one flop in the same way and
  takes the response on the edge after its copy rises.
* The payload is therefore loaded at least one cycle of its own clock before
  its strobe rises, and it holds while the strobe or the other side's copy of
  it is high. The payload registers (address, data, direction, response and
  read data) have no reset.
* Each side's registers are reset only by their own domain's reset. The other
  domain's reset reaches each side through a two-stage level synchronizer
  (``reset_level_sync``), which samples it and is never used as a clear, and
  clears the handshake synchronously.
* The handshake reset of each domain is its synchronized reset passed through
  one more register without an asynchronous clear. It clears the request on
  the AXI side, and the acknowledge, the interrupt and the live flag on the
  core side, on a clock edge. It lags the synchronized reset by one cycle.
* In the cycle in which a reset is asserted, a register that the other domain
  samples can still change late, because its input comes from the domain's
  asynchronously cleared state, and the sampling flop can go metastable. The
  request and the acknowledge are read only through their one sampling flop,
  which then has a whole ``clk`` period to settle before any logic uses it.
  ``core_irq`` and ``core_live`` each feed one flop as well. The payload is
  never sampled in that cycle, because it is read only a cycle after the copy
  of its strobe.
* On the AXI side, a core reset seen while a complete access is outstanding
  ends the access with SLVERR, whether or not its request has been raised.
  While either reset is seen, the AXI readies stay low.
* Every register that the core uses lives in the core domain and is reset by
  ``rst_n``. A reset of the AXI domain alone leaves the core running with its
  configuration.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - source register and its reset
     - receiving register
   * - ``bridge_request``
     - AXI to core
     - ``axi_slave``, AXI handshake reset, synchronous
     - ``request_seen`` in ``control_regs``
   * - ``bridge_write``, address, data
     - AXI to core
     - ``axi_slave`` payload, no reset
     - payload copy in ``control_regs``
   * - ``axi_aresetn`` (pin)
     - AXI to core
     - none
     - ``u_axi_reset_core`` first stage
   * - ``bridge_ack``
     - core to AXI
     - ``control_regs``, core handshake reset, synchronous
     - ``ack_seen`` in ``axi_slave``
   * - ``bridge_response``, ``bridge_read_data``
     - core to AXI
     - ``control_regs`` payload, no reset
     - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
   * - ``core_irq``
     - core to AXI
     - ``control_regs``, core handshake reset, synchronous
     - ``axi_irq``
   * - ``core_live``
     - core to AXI
     - ``control_regs``, core handshake reset, synchronous
     - ``channels_open`` in ``axi_slave``
   * - ``rst_n`` (pin)
     - core to AXI
     - none
     - ``u_core_reset_axi`` first stage

Clocks, resets and test
-----------------------

* ``clk`` and ``axi_clk`` rise together at the block's pins, within 0.15 ns
  of each other. Both are created in the constraints at their pins, so every
  path between them is timed, with the 0.15 ns added to its clock
  uncertainty. A string of buffers at the ``axi_clk`` root brings that tree's
  mean arrival at its registers to the ``clk`` tree's. The clock stage builds
  it on placement estimates, and the finish stage trims it on its extraction.
* Each reset is asserted asynchronously and released through a two-stage
  ``reset_sync`` in its own clock domain: ``rst_n`` into ``clk`` and
  ``axi_aresetn`` into ``axi_clk``. The bridge sees the other domain's reset
  through ``reset_level_sync`` (above). In test mode each ``reset_sync`` is
  bypassed by a
  kit multiplexer (``sg13g2_mux2_1``) instantiated in ``reset_sync``. A cell is
  used so that synthesis cannot fold the raw reset pin into the reset logic
  behind it.
* Each reset must be held low for at least 8 ``clk`` cycles.
* One clock gate (``clock_gate``, the kit's ``sg13g2_slgcp_1``) feeds each lane,
  the phase-reference unit and the impulse unit. Its enable is the unit's run
  flag, for a lane ORed with the lane's ``busy`` (below), and its test enable
  is ``scan_en``. The register file, the bridge, the reset synchronizers, the
  run flags and the readies' enable terms run on the free clock.
* A unit's run flag follows its ``CTRL`` bit, but it falls only between output
  transfers. It is set while the bit is set, and once the bit is cleared it
  falls at the first edge at which no output of the unit offers or every offer
  is taken. The outputs that count are ``symN_valid`` for a lane,
  ``fft_strip_valid`` for the phase-reference unit and both step offers to the
  lanes for the impulse unit. An offer counts as taken with the ready that its
  receiver drives, which for a step port is the lane's ready ANDed with the
  lane's run flag. A cleared bit therefore never withdraws an offer, and a
  receiver that never takes it keeps the unit running. A step waiting for a
  disabled lane keeps the impulse unit running until that lane is enabled and
  takes it.
* While the bit is clear and the flag still set, the unit runs as usual: it
  takes input, and its events are counted. Only the SLVERR of its macro
  accesses follows the bit itself.
* A lane's ``busy`` is high while a context swap runs, a burst start or a
  skid sample waits for the state macro, or an owner access is being made,
  up to the end of its patch of the live registers. After the run flag has
  fallen, the lane's clock runs until ``busy`` is low, so a stop never
  freezes that work and the next burst start after a restart finds the
  macro free. The lane sees ``chanN_valid``, ``symN_ready`` and the step
  offers ANDed with its run flag, so it takes nothing and hands nothing over
  while the clock runs on. Its drop, no-start and null-found events are
  ANDed with the clock gate's enable at the top level, so each event is
  counted once, on the next edge of the lane's clock.
* Every register and macro of a gated unit is on its gated clock, so a stopped
  unit loses nothing (the lane's macro read register included). A stripped
  frame can pause in the middle while the phase-reference unit is stopped.
* Every handshake output of a gated unit passes one AND gate with the unit's
  run flag at the top level, so a stopped unit never shows a stale handshake.
  The AND term is the run flag, never the ``CTRL`` bit. These
  outputs are ``chanN_ready``, ``symN_valid``, ``fft_prs_ready``,
  ``fft_strip_valid``, ``fft_cir_ready`` and the step ports between the
  impulse unit and the lanes. The AND is the only gate between each of these
  outputs and its register, so the readies are one gate from their registers.
  A ready falls in the cycle after its run flag falls, which valid/ready
  allows, and an offer that the unit makes on the edge at which the flag falls
  stays hidden until the unit runs again.
* Every flop becomes a scan flop. 16 chains are stitched by location after
  global placement, balanced by length, none crossing between the two clocks
  and none ending on a synchronizer's first stage.
* Modes: ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds
  ``test_mode`` at 1, runs both clocks at 50 ns and times ``scan_en`` as an
  input with its 20 ns budget.

Memories
--------

Every macro is a kit single-port SRAM behind a wrapper with the ports ``clk``,
``enable``, ``write``, ``address``, ``write_data``, ``write_mask`` and
``read_data``. Read data is valid in the cycle after the access and holds until
the next read. The wrapper ties the macro's delay select to 1 and its test port
off.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - lane state
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 4
     - 416.64 x 336.46
     - PRS carrier banks
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 5
     - 784.48 x 191.34
     - impulse averages
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - PI loop state

At the slow corner the 1024x32 gives data 7.25 ns after its clock, so every
macro output goes straight into a register placed in the macro's pin channel.
The macro clock pins are tapped about 0.8 ns ahead of the registers, which
serves the macros' large input hold and leaves the enables over 7 ns.

Floorplan
---------

The outline is a 3:2 rectangle at 63% starting utilization:
core area = (cell area + macro area) / 0.63, width = sqrt(1.5 x core area).
The cell area counts every flop as its scan twin. The width is rounded to the
0.48 um site and the height, core area / width, to the 3.78 um row. A margin of
7.68 um (16 sites) and 7.56 um (2 rows) lies between core and die. The outline
is recomputed from every new netlist and frozen at RTL freeze.

The RTL is frozen at commit 174d838, and the outline with it. The floorplan run
on the netlist of that RTL computed a core of 2926.08 x 1950.48 um at 63.01%
(2,048,964 um2 of cells with scan flops, 1,547,092 um2 of macros), and the
flow's setup now holds that core as fixed. The table below keeps the
derivation from the earlier netlist of commit 0b2fb5d. Later RTL changes need
a reason from a report, a review or a failing test, and each is recorded in
runs/. The RTL of commit de4fb28 with the present layer values fills the
frozen core to 63.05% at the floorplan.

.. list-table::
   :header-rows: 1

   * - frozen outline
     - value
   * - core
     - 2926.08 x 1950.48 um
   * - die
     - 2941.44 x 1965.60 um (5,781,654 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - value (commit 0b2fb5d)
   * - cell area, flops as scan flops
     - 2,046,591 um2
   * - macro area
     - 1,547,092 um2
   * - core area at 63%
     - 5,704,259 um2
   * - width, sqrt(1.5 x core area)
     - 2925.13 um, placed as 2925.12 um (6094 sites)
   * - height, core area / width
     - 1950.09 um, placed as 1950.48 um (516 rows)
   * - core
     - 2925.12 x 1950.48 um
   * - die
     - 2940.48 x 1965.60 um
   * - utilization of the core
     - 62.99%

* North strip, pins facing south: bank A west of a gap of about 400 um in the
  middle of the north edge, bank B east of it. The FFT pins and their port
  registers sit in the gap, the correlators in the channel below the strip.
* South edge: three 512x64 in MX, pins facing north, with the AXI, clock, reset
  and test pins in a gap of about 350 um. Above them, two 512x64 and the
  256x32 in R0, pins facing south, so the impulse logic and ``axi_control``
  share the channel between the two rows.
* Lanes: two bands between the strips, lane 0 above lane 1, from the
  ``chanN_`` pins (west) to the ``symN_`` pins (east). Each lane's 256x64 sits
  near the head of its band.
* Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
  horizontal straps (which also cross the SRAMs' Metal4 supply pins) and
  TopMetal1 vertical straps, which carry the supply pins. TopMetal2 stays with
  the chip.

Null-found interrupts
---------------------

Each lane's null found sets a bit of ``IRQ_STATUS`` (bit 3 for lane 0, bit 4
for lane 1), which ``IRQ_ENABLE`` passes to the interrupt like bits 0 to 2.

* ``lane_null`` brings out its end-of-null decision (``null_found``), the
  block end that reloads the frame position, live or in the shadow. It is
  combinational and on the lane's gated clock.
* ``control_regs`` takes each lane's decision into a flop of its own on the
  free-running ``clk`` (``laneN_null_seen``), gated by the enable of the
  lane's clock gate.
  The flop sets ``IRQ_STATUS[3 + N]`` on the next edge, so the bit is set two
  cycles after the decision. A set and a clear on the same edge leave the bit
  set.
* ``core_irq`` takes bits 3 and 4 of ``IRQ_STATUS & IRQ_ENABLE`` as it takes
  bits 0 to 2.
* With LANES = 1, bit 4 of both registers is a constant 0.
