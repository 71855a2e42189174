Integration notes
=================

Outhaul-SYNC is delivered as one hard block with its GDS, netlist, LEF,
Liberty views per corner, SPEF and constraints. These notes state what the chip
must provide at the block's boundary and what it can rely on.

Clocks
------

* ``clk`` (111 MHz) and ``axi_clk`` (55.5 MHz) come from one source and must
  arrive aligned at the block's pins, with ``axi_clk`` rising on every other
  ``clk`` rising edge. Every path between the two clocks is timed as a
  single-cycle path, so there is no synchronizer on the bridge.
* The chip balances its own trees to the block's insertion delay at the pins.
  The block's tree insertion delays per corner are listed in the run record of
  the first clock-tree run; until then the flow targets no more than 1.5 ns at
  the slow corner for both trees.
* In scan shift both clock ports run at 20 MHz (50 ns) from the tester.

Resets
------

* ``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released
  synchronously inside the block. Each must be held low for at least 8 ``clk``
  cycles.
* After ``rst_n`` rises, the block sweeps its state memories and raises its
  readies no later than 520 ``clk`` cycles later (524 for the AXI readies).
* A core reset cuts an ``fft_strip`` frame in progress. The FFT engine must be
  reset with the block, or discard a stripped frame that ends without
  ``last``.
* An AXI reset alone leaves the core running with its configuration. An AXI
  access outstanding at that moment gets no response.

Channelizer
-----------

* Each lane carries up to 19 ensembles, tags 0 to 18, at one sample per cycle.
* Burst starts on one lane must be at least 18 ``clk`` cycles apart. Bursts of
  18 samples or more therefore never stall, and frequency and step writes still
  find free cycles on the lane's state memory.
* ``chanN_start`` should be high on the first sample of each burst. A missing
  start flag is only counted.

Symbol buffer
-------------

* Every output leaves exactly 14 cycles after the input that completes it, as
  long as ``symN_ready`` is high and the output FIFO is empty. After
  back-pressure the outputs leave late, in order, until the FIFO has drained.
* ``symN_ready`` is used in the cycle in which it is sampled.

FFT engine
----------

* Frames carry 2048 values of one ensemble with ``last`` on the 2048th value.
  ``ens`` is lane x 19 + tag.
* The block never makes ``fft_prs_ready`` or ``fft_cir_ready`` depend on
  ``fft_strip_ready``, and the engine must not make the stripped channel a
  condition for the other two either. A PRS frame that finds both banks busy is
  dropped and that ensemble is estimated from a later frame.
* After every core reset, the PRS and CIR inputs each discard their first
  frame up to and including its ``last``, even when the engine was not
  mid-frame. An engine that is reset with the block should therefore send a
  flush frame of one value with ``last`` set on both inputs once the readies
  have risen, or accept the loss of one frame per input. The flush frames are
  not counted.
* The engine is across the die, so every FFT port is registered at the block's
  pins and only 3.16 ns of the period are used inside the block.

Disabling a unit
----------------

Each ``CTRL`` bit stops the clock of its unit (lane 0, lane 1, phase reference,
impulse unit). The unit stops at the first edge after the bit is cleared at
which it has no output offered or every offer is taken, so a stop never
withdraws an offer. The chip can rely on the following once the unit has
stopped:

* The unit's handshake outputs are low. ``chanN_ready``, ``fft_prs_ready`` and
  ``fft_cir_ready`` do not take transfers. ``symN_valid`` and
  ``fft_strip_valid`` fall only after a handshake, so the symbol buffer and the
  engine see no valid that falls without one.
* A stripped frame on ``fft_strip`` can pause in the middle and goes on once
  the bit is set again. valid/ready allows this, and the engine must accept it.
* The unit's registers and memories hold while its clock is stopped, so an
  offer made on the stopping edge is shown once the bit is set.
* Its counters and ``IRQ_STATUS`` bits take no events, and AXI accesses to its
  memories return SLVERR. The SLVERR follows the ``CTRL`` bit itself, also
  while the unit still runs to finish an offer.
* A step update for a disabled lane is never taken, so the impulse unit keeps
  running with its own bit cleared until that lane is enabled again and takes
  the update. A receiver that holds its ready low keeps its unit running in
  the same way. A stopped impulse unit sends no step update.

Power
-----

* The block's supply pins are its TopMetal1 straps. The chip feeds them from
  TopMetal2 straps that cross them. The block's static IR drop of 2.5% per rail
  is the block's own share of the chip budget, computed with feed points where
  the chip's TopMetal2 straps cross the block's TopMetal1 straps.
* The chip's TopMetal2 straps of each rail must cross the block at a pitch of
  100 um or less, with a via stack to every TopMetal1 strap of that rail that
  they cross. The block's IR figure rests on feed points at that pitch, and a
  wider pitch raises the drop inside the block.
* TopMetal2 is left free over the whole block for the chip.
