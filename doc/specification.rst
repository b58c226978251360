Raker-RIC specification
=======================

Raker-RIC is the lossless range-image compressor of the lidar sensor chip. It takes the 16-bit samples of the ranging DSP, codes each firing of 256 channels into one packet, and streams the packets to the Ethernet MAC. It is built on sky130 with the sky130_fd_sc_hd cells and the kit's OpenRAM macros, and it is hardened as one flat level, ``ric``. What is seen at the ports and registers is specified in the interface document (Raker-RIC interface). The figures that rest on the SRAMs' typical-only Liberty view are estimates.

The RTL is frozen at commit 8f77f61. A later change to it needs a reason from a report, a review finding or a failing test, and the same review as the plan.

Data flow
---------

The sensor fires 256 channels every 16 us. A firing arrives as 64 beats of four channels on the DSP stream, so the block receives 16 MS/s, one beat every 20 core cycles at 80 MHz. The channel index is the column and the firing is the row of a range image, in raster order.

The input stage writes each sample into the row buffer, reads the previous firing's samples back, and sends every sample to a lane together with its causal neighborhood. Channel n goes to lane n mod LANES. Each lane predicts, forms a context, binarizes the residual and codes the bins with a binary arithmetic coder, and its byte packer writes 32-bit words into the lane's own region of the packet buffer that is filling. When every lane has closed its segment, the packetizer sends the header, the segments and a CRC-32 from that buffer while the lanes fill the other one.

LANES is 4. The RTL also builds with 5, which needs an eighth macro and the larger floorplan described under Floorplan. The choice is recorded in the trial-synthesis run record.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - APB and registers
     - ric_regs
     - 1
     - APB4 slave on pclk, configuration, status, interrupt
   * - Clock-domain crossing
     - ric_cdc
     - 1
     - configuration to clk and status to pclk, each by a held bus with request and acknowledge
   * - Input stage
     - ric_input
     - 1
     - skid buffer, firing framing, row buffer, neighborhoods, dealing to lanes
   * - Lane
     - ric_lane
     - LANES
     - predictor, binarizer, coder, packer, state memory and clock gate of one lane
   * - Predictor
     - ric_predict
     - LANES
     - MED prediction, gradients, context, residual, modulo reduction, mapping
   * - Binarizer
     - ric_binarize
     - LANES
     - context bins, bypass groups
   * - Coder
     - ric_coder
     - LANES
     - state read ahead, forwarding, valid bits, range and low update, renormalization
   * - Byte packer
     - ric_packer
     - LANES
     - carry propagation, bytes to words, output FIFO, stall of the coder
   * - Packetizer
     - ric_packetizer
     - 1
     - write arbitration, buffer turn, header, readout, CRC-32, MAC stream
   * - Wrappers
     - ric_sram_512x32, ric_sram_256x32, ric_clock_gate, ric_sync, ric_reset_sync
     -
     - macros, sdlclkp clock gates, synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Ports used
     - Contents
   * - Row buffer
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - port 0
     - word n is channel n, bits 15:0 for even firings and 31:16 for odd firings
   * - State memory
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1 per lane
     - read on port 1, write on port 0
     - word k is context k (0 to 364), four probability states
   * - Packet buffer
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - port 0
     - one firing's segments, a region of floor(512/LANES) words per lane

The macros register their inputs on the rising edge of their clock and give read data after the falling edge, with a maximum load of 28 fF on each output. Every read output therefore goes straight into a register placed at the pin. Unused port 1 inputs are tied off (clk1 low, csb1 high). All macros are deselected while test_mode is high. Firing parity, which selects the row buffer half, is bit 0 of the firing sequence number.

The row buffer is written with the byte mask, so a sample's write touches only its firing's half. A beat takes at most four reads and four writes on port 0, so the input stage can take a beat every eight cycles.

Coding
------

This section fixes the bit stream. The reference model (model/) implements it, and the RTL matches it bit for bit.

Samples and neighborhood
~~~~~~~~~~~~~~~~~~~~~~~~

A sample holds a 14-bit range x (bits 13:0) and a 2-bit return status s (bits 15:14). Only ranges enter prediction. For the sample of channel n in firing f the neighbors are a = x(f, n-1), b = x(f-1, n), c = x(f-1, n-1) and d = x(f-1, n+1), where f-1 is the firing coded just before. The edges follow the reference standard's edge rules (JPEG-LS, Annex A), simplified as follows and applied in this order:

1. In a restart firing, b = c = d = 0 for every channel.
2. At channel 0, a = b and c = b.
3. At channel 255, d = b.

Prediction and context
~~~~~~~~~~~~~~~~~~~~~~

The prediction is the median edge detector of JPEG-LS (Section A.4): Px = min(a, b) if c >= max(a, b), Px = max(a, b) if c <= min(a, b), and Px = a + b - c otherwise. Px always lies in 0 to 16383.

The gradients are D1 = d - b, D2 = b - c and D3 = c - a. Each is quantized to Qi in -4 to 4 with the thresholds T1 = 18, T2 = 82 and T3 = 306 (the standard's defaults for MAXVAL = 16383 and NEAR = 0 would be 18, 67 and 276, Section C.2.4.1.1):

.. list-table::
   :header-rows: 1

   * - Gradient D
     - Q
   * - D <= -306
     - -4
   * - -306 < D <= -82
     - -3
   * - -82 < D <= -18
     - -2
   * - -18 < D < 0
     - -1
   * - D = 0
     - 0
   * - 0 < D < 18
     - 1
   * - 18 <= D < 82
     - 2
   * - 82 <= D < 306
     - 3
   * - D >= 306
     - 4

If the first nonzero of (Q1, Q2, Q3) is negative, all three are negated and the sign is -1, else the sign is +1. The context is k = 81 Q1 + 9 Q2 + Q3, which takes every value from 0 to 364. Context 0 is the flat context.

Residual and mapping
~~~~~~~~~~~~~~~~~~~~

The error is e = sign * (x - Px). It is reduced modulo 2^14 into e' in -8192 to 8191, and mapped to m = 2 e' for e' >= 0 and m = -2 e' - 1 otherwise, so m lies in 0 to 16383. The decoder recovers x = (Px + sign * e') mod 2^14. The standard's bias correction and run mode are not used: the adaptive binary coder takes their place.

Binarization
~~~~~~~~~~~~

A normal sample is coded as context bins followed by bypass bins.

- Context bins: bin i (i = 0, 1, ...) is 1 while i < m. If m < 12 there are m + 1 bins, the last being 0. If m >= 12 there are twelve bins, all 1, and the sample is an escape.
- Bypass bins: for an escape, the 14 bits of m - 12, most significant first, then the 2 bits of s, most significant first. Otherwise the 2 bits of s alone, in the same order.

Bin i uses probability state min(i, 3) of its context's word. Bypass bins are coded in groups of four in the order above, the last group of a non-escape sample holding two bins.

Segment size
~~~~~~~~~~~~

A lane's segment must fit its region of Wr = floor(512/LANES) words (128 with four lanes, 4,096 bits). It does so for every input, with no check in the hardware. A sample costs at most 58 bits: sixteen bypass bins, and at most 42 bits for its context bins. The model's test of the worst sample (model/test_ric_model.py, test_worst_normal_sample) establishes the 42 by taking, for every starting range and every state of each of the four state bytes, reachable or not, the costliest path through the twelve bins. The nine bins that share state byte 3 cannot all be costly, because each less probable symbol moves the state towards 0.5. A lane codes at most ceil(256/LANES) samples, so a segment holds at most 64 x 58 + 10 = 3,722 bits (117 words) with four lanes, and 52 x 58 + 10 = 3,026 of 3,264 bits with five. The packetizer asserts that no lane writes outside its region.

The plan had a fallback that coded a sample as sixteen raw bins when a bound computed with 88 bits per sample was at risk. With the 58-bit worst case that bound is never reached, so the fallback is not part of the design.

Probability states
~~~~~~~~~~~~~~~~~~

A probability state is a byte: bits 5:0 hold the state index s (0 to 63), bit 6 the more probable symbol (MPS), bit 7 is 0. The initial state of every byte is 0x00. The estimator follows the multiplication-free coder of the H.264 standard in structure, with its own tables. With alpha = (0.01875/0.5)^(1/63) and p(s) = 0.5 alpha^s the tables are:

- range_lps(s, q) = max(4, floor(p(s) (288 + 64 q) + 0.5)) for q in 0 to 3;
- next_mps(s) = min(s + 1, 63);
- next_lps(s) = floor(log(min(alpha p(s) + 1 - alpha, 0.5) / 0.5) / log(alpha) + 0.5), and 0 for s = 0.

The generator model/gen_tables.py evaluates them into the package ric_prob_pkg and the table in the appendix (Estimator tables). Those integers, not the formulas, are normative.

Arithmetic coder
~~~~~~~~~~~~~~~~

Each lane codes each firing into one segment with a coder that starts with range R = 510 and low L = 0. In the description below L is an unbounded integer and B counts the bits emitted.

A context bin b with state (s, MPS) computes q = bits 7:6 of R, rl = range_lps(s, q) and rm = R - rl. If b equals the MPS, R becomes rm and s becomes next_mps(s). Otherwise L grows by rm, R becomes rl, the MPS flips if s = 0, and s becomes next_lps(s). Then R is shifted left n times, the least n that brings it to 256 or more, and L is shifted left n times with it. B grows by n. A context bin emits at most six bits.

A bypass group of k bins with value v (the bins as a k-bit number, first bin most significant) sets L to L 2^k + v R. R is unchanged and B grows by k.

At the end of the segment the coder flushes: the segment's bits are the binary value of L written with exactly B + 10 bits, most significant first. It is padded with zero bits to a whole number of 32-bit words. The invariant L + R <= 2^(B+10) holds throughout, so the value fits. Note that the first bit of every segment is 0, because R starts below 512.

The RTL keeps L as a 10-bit window. An addition that overflows the window is a carry into the bits already emitted, and the byte packer resolves it: it holds one pending byte and a count of 0xFF bytes behind it, and a carry turns those into 0x00 bytes and adds one to the pending byte. Carries never propagate past the start of the segment.

The decoder starts with R = 510 and D, the first ten bits of the segment. For a context bin it computes rl and rm as above and decodes the MPS if D < rm, else the LPS with D reduced by rm and R = rl, then updates the state and shifts R and D left together, D taking the next bits of the segment. For each bypass bin it shifts D left by one with the next bit and decodes 1 if D >= R, subtracting R. Bits beyond the segment read as 0.

Segments and bytes
~~~~~~~~~~~~~~~~~~

Bits are packed into bytes most significant first. Bytes are packed into 32-bit words least significant byte first, so the first byte of a segment is bits 7:0 of its first word. Lane l writes its words from address l Wr of the filling buffer. A segment's length in words is ceil((B + 10)/32), between 1 and Wr.

Packets
~~~~~~~

A packet is sent for every firing. All fields are in 32-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bits 31:16 sync 0x5249, bit 8 restart, bit 9 framing error, bits 15:10 zero, bits 7:0 LANES
   * - 1
     - firing sequence number, 0 for the first firing after rst_n is released, wrapping at 2^32
   * - 2 to 1 + ceil(LANES/4)
     - segment length of lane l in word 2 + l/4, bits 8 (l mod 4) + 7 to 8 (l mod 4); unused bytes zero
   * - then
     - the segments of lanes 0 to LANES - 1 in order
   * - last
     - CRC-32 of every earlier word of the packet

The CRC is that of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF), taken over the words as bytes, least significant byte first. It equals zlib's crc32 of that byte string. The longest packet with four lanes is 3 + 512 + 1 = 516 words. The last word of a packet is marked by mac_last.

After every release of rst_n, before its first packet, the block sends one word 0x5249FFFF with mac_last set. It ends any frame that a reset cut short, and the receiver discards a frame of one word.

Restarts
~~~~~~~~

A restart firing is coded without reference to any earlier firing, so a decoder can start at any packet whose restart flag is set. In a restart firing every lane codes with all probability states at their initial value, and the neighbors b, c and d are 0. A firing is a restart firing if any of these hold:

1. It is the first firing after rst_n is released.
2. A configuration transfer was applied at its start (any write to CTRL or INTERVAL, a write of 1 to COMMAND.RESTART, and the copy after either reset).
3. INTERVAL is N > 0 and the last restart firing was N firings earlier, so that N = 1 makes every firing a restart firing.
4. The previous firing had a framing error.

Framing
~~~~~~~

The input stage counts beats from 0 at the start of each firing. dsp_last must come with beat 63.

- If dsp_last comes with beat k < 63, the firing is completed with 63 - k beats of zero samples that the input stage makes itself, the packet is flagged with a framing error, and the next firing is a restart.
- If beat 63 comes without dsp_last, the firing ends with it and is flagged with a framing error. Further beats are accepted and discarded up to and including the next one with dsp_last, and the firing after that is a restart.

The receiver discards the samples of a packet flagged with a framing error. A reset of the core in mid-firing produces such a packet for the remainder of that firing.

Lane pipeline
-------------

Each lane has a predictor, a binarizer, a coder and a packer in series, joined by valid and ready handshakes.

The predictor takes one sample with its neighborhood and produces, three cycles later, its context k, the residual code m and the status s. Its stages are the gradients, then quantization, sign merge and context with the prediction, then the residual and mapping. It holds four samples in a FIFO in front of the binarizer.

The binarizer hands the coder one descriptor per sample: the context, the number of context bins, whether the sample is an escape, and the bypass bins. It also shows the coder the context of the sample behind the one offered, for the read ahead.

The coder spends one cycle on each context bin and one on each bypass group, and takes the next sample's first bin in the cycle after the previous sample's last. The worst sample is twelve context bins and four bypass groups, 16 cycles, so a lane codes 5 MS/s and four lanes 20 MS/s at worst against the 16 MS/s that arrive. At the end of a segment the coder spends two cycles on its flush (FLUSH_HIGH and FLUSH_LOW) and takes the next segment's first sample in the second. With four lanes a lane codes at most 64 samples a firing, so a firing takes at most 64 x 16 + 2 = 1,026 of the 1,280 cycles of its period, and with five lanes 52 x 16 + 2 = 834.

These figures hold whenever the packer takes the coder's output at once. The packer holds the coder only when the packetizer refuses a write, or after a segment coded in fewer than 186 cycles, whose end can wait for the close of the segment before it (Byte packer). A segment's clears are written within 186 cycles of its end, so the short segment and its wait take less than 1,026 cycles together. The predictor and binarizer keep the coder fed, since their FIFOs take a sample a cycle. A lane is therefore slowed below 16 cycles a sample only by the packetizer: by its round-robin arbiter when every lane writes at once, or by a buffer that the MAC has not taken. The workload run of the testbench codes 34 firings of escapes whose bypass bits keep each coder emitting one bits above its window, in runs of 132 to 250 bits that end in carries, at full beat rate with the MAC always ready, and measures 1,026.0 cycles a firing.

State memory access
~~~~~~~~~~~~~~~~~~~

All bins of a sample use one context word. The coder issues the read of sample j+1's word on port 1 in the first cycle of sample j. The macro latches the address at the next rising edge and the data is registered at the pin one edge later. The coder loads the word into its working register W in the first cycle of sample j+1, updates one state byte of W per context bin, and issues the write of W on port 0 after sample j+1's last context bin. A write register placed at port 0 takes the word, and the macro latches it one edge later.

A word read ahead for sample j+1 can miss two writes: that of sample j, which is issued after the read, and that of sample j-1, which may reach the macro in the same cycle as the read. The coder therefore keeps, in registers beside its loop, W (sample j's word) and a copy C of the word, context and valid flag of sample j-1, and forms sample j+1's word as:

1. the initial word if sample j+1 is the first sample of a restart firing;
2. W, if sample j+1 has the context of sample j;
3. C, if it has the context of sample j-1 and C is valid;
4. the read data if the context's valid bit is set;
5. the initial word otherwise.

C is refreshed from W when W is reloaded, so a copy lives until the read that might have missed its write has been used. Writes older than sample j-1 have reached the macro before the read of sample j+1 is latched. The forwarding window is therefore two samples, whatever their length.

Each lane keeps a 365-bit valid vector. A context's valid bit is set when its write is issued. At a restart the vector and C's valid flag are cleared in the cycle in which the restart sample loads W. Any write issued earlier may still reach the macro, but its context reads as initial until a new write sets the bit. The restart costs no cycle.

Coder loop
~~~~~~~~~~

The state of the next bin is known a cycle early: it is next_mps or next_lps of the current state when the next bin uses the same state byte, and a byte of the newly loaded word otherwise. The coder looks up range_lps for all four q of that state in the cycle before the bin, so the range loop is a 4:1 selection by bits 7:6 of R, a 9-bit subtraction, a selection between rm and rl, and a shift of at most six places. Low is updated a cycle behind the range.

Byte packer
~~~~~~~~~~~

The packer takes from a queue of three entries a carry and up to six new bits (or four bypass bits) per cycle. It stalls the coder with a registered ready, and the queue has room for the two entries already in flight when ready falls.

Each completed byte is placed at once at its final place in the word being assembled, with the 0xFF bytes behind the pending byte among them. While the pending byte is unsettled, its word is kept in a held word with its index once it is complete, and every later word, all 0xFF, is written at once. A byte other than 0xFF releases the pending byte, and the held word is written as it is. A carry adds one to the pending byte and clears every byte behind it: the held word is written with the sum and zeros, the word being assembled is cleared in place, and the words between the two, already written as 0xFF, are written again as zero words by a clear (first and last index). Words wait in a queue of two, each with its index and segment, and go out before the clears, so a word written as 0xFF leaves before the clear that overwrites it. Clears wait in a stack of four and the newest is served first, one zero word a granted write.

At the end of a segment the pending byte settles as it is and the last bits are padded. The held word and the last word follow in the next two cycles, while the packer already takes the next segment's entries. The segment is closed when none of its words or clears is left, with its length in close_words. The next segment's words go out meanwhile with write_next set. A segment's end waits only while the segment before it is still not closed.

The packer pops an entry in every cycle in which one waits, unless the word queue or the clear stack is full or a segment end waits for a close. With every write granted, the word queue never holds more than one word, because a word needs at least four entries of bits. A clear of K words follows a run of at least 4K bytes, that is at least 32K - 6 bits since the last settlement, which take D >= (32K - 6)/6 cycles, and the words and clears of that time need at most 12/32 of its writes. A clear then waits under an older one only if that one still holds more than K + (20D - 62)/32 words, two fewer across the one segment end that such a chain can hold. A carry with no whole word between the held word and the word being assembled pushes no clear. Four waiting clears need at least 46, 11, 3 and 1 words, and a fifth would need one of 198 words, more than a segment holds (117), so the stack of four never fills. A segment end can leave clears of up to 115 words, which take at most 32 x 115 / 20 + 2 = 186 cycles at 20 of every 32 writes. A segment takes at least 64 x 2 + 2 = 130 cycles, so a segment end waits for the close of the one before only if that one left more than 130 x 20 / 32 = 81 words of clears and the new segment was coded in fewer than 186 cycles, far inside its 1,026. An assertion in the packer holds that it never waits for room unless a write was refused since the lane last had nothing to write.

Packetizer
----------

The packetizer arbitrates the lanes' word writes round-robin into the buffer that each lane is filling, and keeps for each lane the buffer that its segment goes to. A buffer is sent once every lane has closed its segment in it and the input stage has delivered the firing's flags. The readout issues one buffer read per cycle on credit from an output queue of four words beside the MAC register, because a word takes three cycles from issue to the queue. The CRC is computed a word at a time as the words enter the queue. mac_ready drives only the load enables of the MAC register and the queue, so the readout behind the queue sees registered signals alone.

The packet counter counts a packet when its CRC word enters the queue, and it also gives the firing sequence number. The framing counter counts when a header with the framing flag enters the queue.

Configuration and status crossing
---------------------------------

ric_cdc writes config_enable and config_interval as soon as a transfer arrives, and pulses config_apply. A transfer applies to the first firing that the input stage starts after the core holds it. The input stage starts a firing when the firing's first beat is at the head of the skid buffer, the previous firing has ended (after its dsp_last, its padding or its last discarded beat) and config_enable is 1, and it judges the enable, the interval and the restart that the transfer causes at that one edge. Up to two beats of the next firing can already be in the skid buffer when a transfer with CTRL.ENABLE 0 arrives, because dsp_ready is registered. They wait there and are coded once ENABLE is 1. The core asks for a copy in every status transfer until it holds a configuration, and the pclk side drops a copy request that arrives while a transfer is waiting or in flight, so a reset of both domains gives exactly one transfer. Status transfers run back to back. Each carries the packet and framing counters and a flag for each that changed since the last transfer, and the flags set the interrupt bits. The flags stay low until the core holds a configuration, and in the first status transfer after a core reset, so the counters cleared by rst_n raise no interrupt. The core can take a configuration transfer that was in flight when rst_n was asserted before its first status transfer, and that transfer then brings PACKETS and FRAMING as 0 with both flags low.

Each synchronizer has two stages, so a level that changes at an edge of one clock is acted on at the third edge of the other clock after the change, at most three of its cycles later. A write completes at pclk edge W, config_launch is high after W, the wait flag is set at W+1, and if the handshake is idle the request rises with the held bus at W+2. The core captures the bus at the third clk edge after that, at most 2 pclk plus 3 clk cycles after W. The pclk side sees the acknowledge and clears write_flight, which ends CONFIG_PENDING, at the third pclk edge after the capture, at most 5 pclk plus 3 clk cycles after W. The four phases of a transfer take more than 4 pclk plus 4 clk cycles and at most 6 pclk plus 6 clk cycles from one request to the next. A transfer that started at W or earlier carries the old values, and the write is carried by the next one, so the core holds its values within 6 pclk plus 9 clk cycles. A waiting transfer that starts at W+1 already carries the written values, but the launch of the write sets the wait flag again and one more transfer follows, so CONFIG_PENDING falls within 10 pclk plus 9 clk cycles. A change of the core's counters is put on the held bus by the next status transfer, at most 6 pclk plus 6 clk cycles later, and captured into PACKETS and FRAMING at most 3 pclk cycles after that, within 9 pclk plus 6 clk cycles in all.

In release 1.1 the packet flag is tested again where the pclk side captures it. The capture register of the flag takes it only if some bit of PACKETS at or above INT_RATE.SHIFT differs between the captured count (status_packets) and the held bus (bus_packets), with the mask decoded from the four SHIFT flops in ric_regs. Both values are stable at the capture, so the test lies inside the qualified crossing of the held bus and adds no flop of its own.

Internal interfaces
-------------------

Units are joined by valid and ready handshakes: a transfer happens on a rising clk edge at which both are high, and a raised valid holds its data until the transfer. Every clk-domain unit takes the synchronized core reset rst_sync_n.

.. list-table:: Configuration from ric_cdc to the core
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - config_valid
     - 1
     - the core holds a configuration; low from rst_n until the first transfer is applied
   * - config_apply
     - 1
     - one-cycle pulse: a transfer has just been written to config_enable and config_interval
   * - config_enable, config_interval
     - 1, 16
     - CTRL.ENABLE and INTERVAL as last transferred

.. list-table:: Input stage to lane l (one set per lane)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - sample_valid, sample_ready
     - 1, 1
     - handshake
   * - sample_data
     - 16
     - the sample, status in bits 15:14
   * - sample_a, sample_b, sample_c, sample_d
     - 14 each
     - neighbors after the edge rules
   * - sample_first, sample_last
     - 1, 1
     - first and last sample of this lane in the firing
   * - sample_restart
     - 1
     - the firing is a restart firing (on every sample of it)

.. list-table:: Input stage to packetizer, once per firing after its last sample is dealt
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - firing_valid, firing_ready
     - 1, 1
     - handshake
   * - firing_restart, firing_framing
     - 1, 1
     - header flags of the firing

.. list-table:: Predictor to binarizer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - predict_valid, predict_ready
     - 1, 1
     - handshake
   * - predict_context
     - 9
     - context k
   * - predict_code
     - 14
     - mapped residual m
   * - predict_status
     - 2
     - s
   * - predict_first, predict_last, predict_restart
     - 1 each
     - as on the sample

.. list-table:: Binarizer and coder
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - bins_valid, bins_ready
     - 1, 1
     - handshake, one transfer per sample
   * - bins_context
     - 9
     - context word address
   * - bins_count
     - 4
     - context bins, 1 to 12
   * - bins_escape
     - 1
     - all context bins are 1; otherwise the last is 0
   * - bins_bypass
     - 16
     - bypass bins, first bin in bit 15
   * - bins_bypass_groups
     - 3
     - 1 or 4
   * - bins_first, bins_last, bins_restart
     - 1 each
     - segment start and end, restart
   * - peek_valid, peek_context
     - 1, 9
     - context of the sample after the one offered, for the read ahead (from the binarizer)

.. list-table:: Lane to packetizer (one set per lane)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - write_valid, write_ready
     - 1, 1
     - handshake, one word
   * - write_index, write_data
     - 8, 32
     - word index within the lane's region, and the word
   * - write_next
     - 1
     - the word belongs to the segment after the one that the lane will close next
   * - close_valid, close_ready
     - 1, 1
     - the segment is complete and every word of it has been written
   * - close_words
     - 8
     - the segment's length in words

The packetizer keeps, for each lane, the buffer of the segment that the lane will close next. A write goes to that buffer, or to the other one when write_next is high, and write_ready stays low while the buffer written is still being sent. The lane thus needs no notion of buffers. Words of a segment may be written in any order and before the close of the segment before it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - clk
     - 12.5 ns (80 MHz)
     - input stage, lanes, packetizer, core side of the crossing
   * - pclk
     - pclk
     - 25 ns (40 MHz), any period up to 400 ns
     - APB registers, status side of the crossing

clk and pclk are asynchronous. Configuration crosses as a held bus with a four-phase request and acknowledge, and the core applies it to the next firing that it starts, which is then a restart. Status crosses the other way in the same way. Held buses have no reset, and only the request and acknowledge flops are reset, so a reset of either side can't change a bus while the other side captures it.

rst_n resets the clk domain and presetn the pclk domain. Each is asserted asynchronously and released through its own two-stage synchronizer, which test_mode bypasses.

- rst_n alone: the core drops the firing and packet in progress and clears its counters. Its status transfer after release carries a copy request, and the pclk side answers with a configuration transfer of the current register values. dsp_ready and mac_valid stay low until that copy has been applied. The first packet is preceded by the end marker word.

  A pulse of rst_n can cut a status transfer whose request the pclk side has already sampled. The pclk side then captures the held bus up to two pclk edges after rst_n falls, and raises its acknowledge. The core must not reload the bus before that capture, and must not take that acknowledge as the one of its next request. ric_cdc therefore holds status_start low for 96 clk cycles after the core reset synchronizer releases (status_hold). The hold must exceed two periods of the slowest pclk and the three clk cycles of the acknowledge synchronizer, 838 ns at 400 ns, so that the core sees that capture's acknowledge before it can start. 96 cycles (1.2 us) is three pclk periods. The copy after release is applied at most 102 clk cycles plus 5 pclk cycles after rst_n is released.
- presetn alone: the registers return to their reset values and pready is low during reset. After release the pclk side waits until the handshake is idle and sends its reset values, which the core applies to the next firing that it starts, as a restart. The core codes on meanwhile. A configuration request cut by presetn is captured by the core within two clk cycles (25 ns) of presetn falling, while the pclk side samples the acknowledge at the earliest two pclk cycles (50 ns) and reloads the bus four pclk cycles (100 ns) after it, so this direction needs no hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk 12.5 ns, pclk 25 ns
   * - shift
     - 1
     - 1
     - clk and pclk at 50 ns (20 MHz), from their own ports

Every flip-flop is on one of eight scan chains, scan_in[7:0] to scan_out[7:0]. Each chain holds flops of one clock only, so no lockup latch is needed. The pclk flops form chain 7, and the clk flops are balanced over chains 0 to 6. No chain ends on a synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind ric_clock_gate, with scan_en on SCE. Each lane, the row-buffer side of the input stage and each packet buffer side has one in the RTL, and the layout clones each so that a copy serves one group of nearby registers.

Clock gating
~~~~~~~~~~~~

A gate latches its enable while clk is low, so it passes a rising edge of clk exactly when its enable was high in the cycle before that edge. In the shift mode scan_en holds every gate open. The rules below are those of the func mode. An access of a buffer macro means port 0 selected (csb0 low) at a rising edge of clk, and a read is an access with web0 high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Passes
   * - lane l (u_gate in g_lane[l])
     - core reset, a sample offered to the lane, an open segment, or a valid from the predictor, binarizer, coder or packer
     - every edge from the first one after a sample is offered to the lane up to the edge of the close handshake of its last open segment, and every edge during core reset
   * - row-buffer side of the input stage (u_gate in u_input)
     - a read registered at the row buffer's pins
     - exactly the edge after each edge at which the row buffer takes a read
   * - packet buffer side A or B (u_gate_a, u_gate_b)
     - core reset, an access issued to the side, the side's port register selected, or a read to be registered
     - an edge at which the side's macro takes an access and the edge before it, the edge after a read, and every edge during core reset

A segment is open from the edge that takes its first sample into the lane until the edge of its close handshake with the packetizer. A lane's gate is therefore closed from the edge after the close handshake of its last segment until a sample of the next firing is offered to it. The pack_valid term adds nothing to the lane's enable, because a segment stays open while its coder offers bits. The row-buffer gate has no reset term, because the registers behind it have no reset. A packet buffer side's gate is closed while that buffer has nothing to send and nothing being written, from the edge after its macro takes its last write, or the second edge after its last read.

A packet is sent only after every lane has closed its segment in it. At the ports, the lane gates and the row-buffer gate are therefore closed from the cycle in which the header word of the packet of the last firing taken at dsp is taken at mac, until a beat of a later firing is taken. Both packet buffer gates are closed once that packet's last word has been taken as well.

Floorplan
---------

The core is a rectangle of about 1.6:1, wider than tall, so that data flows west to east. Its starting utilization is 46%, taken as the area of the standard cells (scan flops and taps included) and the macros over the core area at the floorplan.

The outline was fixed at RTL freeze from the synthesized netlist of commit db81c84, whose RTL is the frozen one. That netlist has 292,648 um2 of standard cells, each flop counted at the size of its scan twin, and 1,897,943 um2 of macros (six of 683.1 x 416.54 um and one of 479.78 x 397.5 um). Taps take one site in every 28 um of row outside the macros, 1.64% of the row area, so the core needs (292,648 + 0.9836 x 1,897,943) / (0.46 - 0.0164) = 4,868,235 um2. At 1.6:1 that is 641 rows of 2.72 um and 6,070 sites of 0.46 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size
   * - die
     - 0, 0
     - 2811.98, 1762.56
     - 6,113 sites by 648 rows, 4,956,283 um2
   * - core
     - 10.12, 10.88
     - 2802.32, 1754.40
     - 6,070 sites by 641 rows, 4,868,257 um2

The die adds 22 sites on the west, 21 on the east, 4 rows on the south and 3 on the north. The flow takes die and core as fixed settings, so a later netlist or ECO moves neither the outline nor the pins, and the floorplan check holds the layout to them. With the freeze netlist the starting utilization is 45.97% at 1.601:1.

The block has about 33,000 placed cells with four lanes, taps, decap and fill left out (32,885 in the sign-off run from a clean checkout of db81c84, in the run record Sign-off from a clean checkout). This replaces the estimate of about 37,000 made before trial synthesis. The cell limit of the specification is twice the four-lane count, 66,000.

::

   north  +-------------------------------------------------------------------+
          |  strip: lane 0 and 1 write registers                              |
          | [row buffer R0] [state lane 0 MX] [state lane 1 MX] [buffer A R0] |
    west  |  input stage     lane 0 and 2      lane 1 and 3      packetizer  | east
    dsp_* |  (center channel, about 750 um)                                   | mac_*
          | [APB, CDC]      [state lane 2 R0] [state lane 3 R0] [buffer B MX] |
    clk   |  strip: lane 2 and 3 write registers, APB and test pins           |
   south  +-------------------------------------------------------------------+

The macros stand in two rows along the north and south edges with channels of at least 50 um between them. The north row needs 479.78 + 3 x 683.1 + 3 x 50 = 2,679 um of the 2,800 um width. Each lane's coder faces its state memory's read port across the center channel, and each write port faces an outer strip of about 60 um that carries the write register. The row buffer and the packet buffers turn port 0 to the center.

In R0 the 2-kbyte macro has port 0's data, mask and addr0[1:0] on the south edge and addr0[8:2], csb0, web0 and clk0 low on the west edge. Port 1 has dout1, clk1 and addr1[1:0] on the north edge, addr1[6:2] low on the east edge, addr1[8:7] on the south edge, and csb1 high on the east edge. The 1-kbyte macro is alike, with clk0 on the south edge. MX swaps north and south. A state memory's read address therefore reaches it through the channel on its east side, and its write port through the channel on its west side.

With five lanes the eighth macro does not fit: the south row would need 4 x 683.1 + 3 x 50 = 2,882 um. The core then grows to about 3.0 by 1.9 mm, the fifth state memory takes the southwest slot, the APB and crossing logic move east of it, and the clock budget below is worked again before any layout.

Clock tree
----------

clk enters at the southwest corner. A root sky130_fd_sc_hd__clkbuf_16 beside the pin drives a trunk to the center of the register cloud, with one more clkbuf_16 at half its length, on met3 and met4 at twice the minimum width and spacing. Fourteen branch buffers tap the trunk's last segment where it passes closest to their cluster (two for each lane, three each for the input stage and the packetizer). Group buffers below each branch drive up to ten clock gates or leaf groups. The tree builder makes only the leaf levels: one leaf buffer behind each gate, and leaf buffers for groups of up to 20 ungated registers. Every clock net above the leaf buffers is routed on met3 and met4 at double width and spacing. pclk has its own small tree from the south edge.

The RTL has one gate for each lane, the row-buffer side of the input stage and each packet buffer side. The layout clones every gate so that each copy serves one group of up to 28 nearby registers, a register far from the rest of its group getting a copy of its own. The copies are the gates that the tree is built below.

The insertion delay limit is 3.5 ns at the slow corner with its derates, and skew 0.6 ns over every sink, the macros' clock pins included. The plan of 3.0 ns assumed 0.35 ns a clkbuf_16 stage, but a stage costs 0.38 to 0.66 ns at ss_100C_1v60 with the 1.09 derate, and a tree with three trunk buffers reached 4.8 ns. The built tree has one trunk buffer fewer than planned and closes as follows:

.. list-table::
   :header-rows: 1

   * - Path from the pin to a register
     - Cells
   * - root and trunk
     - port buffer, two clkbuf_16
   * - branch and group
     - clkbuf_16 or clkbuf_8, then a group buffer
   * - gated register
     - sdlclkp_4 copy, then one leaf buffer
   * - ungated register
     - one or two leaf buffers

A gate driving its registers directly gave clock-pin edges of 244 ps at the typical corner, over the 150 ps that sign-off allows, so every gate drives one leaf buffer. That adds about 0.17 ns to the mean latency. After detailed routing a balancing step adds a clkbuf_2 at the input of each leaf driver whose registers arrive more than 0.15 ns early, on extracted wires. The router keeps the doubled spacing of the clock rule only where it can, and can leave a wide line end closer than 0.600 um to another net beside a pin. An ECO stage therefore moves a cell beside each such place by a site or a row and routes its nets again, until the project's clock layer report finds none. The figures of the built tree are in the clock tree run record.

Power
-----

The cells' met1 rails join met4 straps, which join met5 straps. The block's VDD and VSS pins are the met5 straps. Over the macros the met5 straps cross the macros' met4 vccd1 and vssd1 pins. The static drop limit is 2% (36 mV at 1.8 V) on each rail, counting 5 mW for each SRAM at full access. Signals use met1 to met4 only.

Timing
------

Setup is closed at ss_100C_1v60 with 5% OCV and a further 4% late aging derate on cell delays (1.09 late), and 375 ps of uncertainty. Hold is closed at every corner with 50 ps of uncertainty, and at ff_n40C_1v95 with a further 4% early derate on clock cells (0.91 early). The SRAMs have only a typical view and carry a 10% derate. Maximum transition is 0.75 ns on data nets and 0.5 ns on clock nets.

The coder loop is the critical path. At the slow corner a sky130_fd_sc_hd__sdfxtp_1 has about 0.83 ns of clock-to-output and up to 0.63 ns of setup for falling data. The raw logic budget is therefore (12.5 - 0.375 - 0.90 - 0.63 - 0.06) / 1.09 = 9.6 ns, the 0.06 ns being the derate on the leaf clock. Forwarding from the write register at port 0, round the macro, would cost 1.3 to 1.6 ns of it, which is why the coder keeps W and C in registers beside its loop.

In the layout the coder loop is not the path that limits the period. The limits are these, at ss_100C_1v60 with every derate, in the hand-off timing report of the functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack (ns)
   * - input stage output register (out_b) to the predictor's gradient registers of lanes 1 and 3
     - 0.63
   * - mac_ready, 6.8 ns after the clock, to the packetizer's output registers
     - 0.86
   * - coder loop, into range_q, state_q and lps_ranges, by lane
     - 1.03 to 1.60
   * - forwarding registers W and C into the coder loop
     - 5.03
   * - output registers to the MAC ports
     - 3.46
   * - pclk registers
     - 19.6

The gradient path spends about 9.7 ns between the two registers, mostly in a chain of a dozen full adders that forms the gradients from the broadcast neighborhood, so its slack follows the cells more than the distance to the lane. The worst coder loop path runs from the coder's context register into the range_lps lookup of lane 3. Sign-off's own extraction reads the gradient path 0.17 ns better (0.80 ns). Hold is closest at ff_n40C_1v95, 0.12 ns on the input ports.

Release 1.1 ECO
---------------

Release 1.1 adds the INT_RATE register (interface, Packet interrupt rate) as a functional ECO on the final database of release 1.0. The RTL, testbench, reference model and scripts of release 1.0 stay as they are, so ``make gds`` still builds release 1.0. The RTL, model and testbench of release 1.1 are the patches in ``eco/``, which ``make eco-tree`` applies to a copy under ``build/eco``. The ECO stages read release 1.0's final database and write their own databases to ``build/ric_eco``, one a stage, and each stage reruns only when its inputs change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Database
   * - eco_synth
     - synthesis script of release 1.0
     - synthesis of the patched RTL, with the same script, constraints and settings
     - synth.v
   * - eco_cones
     - flow/eco_cones.py
     - the registers whose inputs change, and the cones to copy
     - cones.tcl
   * - eco_patch
     - flow/eco_patch.tcl
     - new flops and copied cones, changed inputs rewired, dead cells swept
     - patched.odb
   * - eco_room
     - flow/eco_room.tcl
     - decap and fill cells deleted in the window, taps kept
     - room.odb
   * - eco_place
     - flow/eco_place.tcl
     - new cells placed and legalized with every start cell locked
     - eco_placed.odb
   * - eco_scan
     - flow/eco_scan.tcl
     - new flops joined to chain 7 and to the pclk tree
     - joined.odb
   * - eco_route
     - flow/eco_route.tcl
     - incremental global and detailed routing of the touched nets
     - eco_routed.odb
   * - eco_repair
     - flow/eco_repair.tcl
     - slew and capacitance repair of the new nets on extracted routes
     - eco_repaired.odb
   * - eco_antennas
     - flow/eco_antennas.tcl
     - antenna check; the rest of the decap and fill cells removed for the next stage
     - balanced.odb
   * - eco_spacing
     - flow/eco.tcl of release 1.0
     - clock spacing stage, driven by the clock layer report
     - eco.odb
   * - eco_final
     - flow/finish.tcl of release 1.0
     - fill, supply connections, final DEF, netlist and reports
     - final.odb
   * - eco_gds
     - flow/gds.py
     - GDS
     - final.gds

No tool computes a functional patch, so the changed logic is found by function. Synthesis restructures logic that the RTL change does not touch (7,606 of the 9,290 register and clock gate inputs of the two netlists differ in structure), so a structural comparison alone finds far too much. The RTL change lies in ric_regs, ric_cdc and the wiring between them, and the rest of the core reads these modules only through registers, so only the registers of u_regs and u_cdc can change their next state. For each of their inputs whose cone differs in structure, an SMT solver proves the released and the new function equal or finds them different, over the outputs of registers, ports and macros by name. Of 141 such inputs, six differ: the D inputs of u_cdc.captured_packets_changed, u_regs.prdata[3:0] and u_regs.pslverr. The four flops of u_regs.rate_shift are new.

The cone of each changed input is copied from the new netlist, back to registers and ports. A net of the cone whose structure equals that of a net still held by release 1.0's layout is taken from the layout instead, which saves five cells. The copy holds 129 cells. The old cones that only the changed inputs used are swept, 19 cells. An input port is taken behind its input buffer, so that no port gains a load.

The window is the bounding box of the placed registers of u_regs and u_cdc, widened by 20 um and cut to the core: 248.64 to 1019.58 um in x and 10.88 to 161.44 um in y, in the south strip. Deleting its decap and fill cells frees 55,744 um\ :sup:`2` for new cells of about 1,400 um\ :sup:`2`. Each new cell starts at the mean of the placed pins on its nets and is legalized into the nearest free sites, with every other cell locked.

Each new flop is a sky130_fd_sc_hd__sdfrtp_1. It joins chain 7 just ahead of the nearest released flop with the same clock and reset, passing over synchronizer stages, and takes that flop's clock leaf and scan enable net. Chain 7 grows from 137 to 141 flops and its ends stay where they were.

The copied cells come without the buffers that release 1.0's repair gave its nets, and the cones reach across the window, so after routing the new nets are repaired for slew and capacitance on their extracted routes. Every start cell and every net without a new cell is held during the repair, so only new nets change. The router's layer jumpers repair antennas on the touched nets, and a net that still breaks the rule stops the flow. The clock layer report and release 1.0's clock spacing stage then run on the result (design review, R12), and the finish stage fills the core again.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration includes the same locked limits and holds pins, pin order, outline, placement and clock tree to release 1.0's final layout. Its [frozen] table is generated from the reports of the patch and spacing stages by ``make eco-frozen-table``, and ``make eco-check-frozen`` fails when the committed table differs from them. The exceptions are the four new flops, which are new sinks of the pclk tree, and the 19 swept cells, which are start cells removed. A cell that the spacing stage moves would be listed too. New cells that are not flops change neither the placement of start cells nor the clock tree, so they need no exception. Physical cells (decap, fill, taps) are not compared.

The goals bound the figures of the frozen check. They are derived from the patch as synthesized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells_added
     - 276
     - the new cones hold 134 cells and the four flops, 138 in all, and the repair adds at most one buffer on each net that these cells drive
   * - cells_removed
     - 47
     - the released cones of the six changed inputs hold 47 cells, and only those that nothing else reads are swept
   * - cells_moved
     - 0
     - every start cell is locked, and the clock spacing stage moves a cell only at a spacing fault, of which the route must leave none
   * - nets_rerouted
     - 548
     - the patch touches 274 nets (every net of a new cell, and every net that lost a load), and the router may move at most one neighbour for each

The results, with the run that made them, are in the run record Release 1.1 ECO.

Release 1.2 power ECO
---------------------

Release 1.2 lowers the power of the sustained workload by resizing release 1.1's clock network in place on release 1.1's final database. The RTL, registers, ports and pins are release 1.1's, and ID stays 0x52494302. The scripts of releases 1.0 and 1.1 stay as they are, so both still build. The power ECO's stages read release 1.1's final database and write their own databases to ``build/ric_power``, one a stage, and each stage reruns only when its inputs change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the workload at 80 MHz on the final netlist at the typical corner, with extracted parasitics, and counts each SRAM at its Liberty power plus the 5 mW allowance of the limits. Release 1.1's 98.224 mW (power check of its release run) splits as follows, with the clock cells by their place in the tree.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - SRAM allowance, 7 macros at 5 mW
     -
     - 35.000
   * - SRAMs, Liberty power of the eleven clocked ports
     - 7
     - 23.891
   * - flops
     - 5,924
     - 19.665
   * - clock leaf buffers (376 clkbuf_16, 4 clkbuf_8)
     - 380
     - 9.870
   * - clock gate copies (sdlclkp_4)
     - 274
     - 2.057
   * - clock group buffers (clkbuf_16)
     - 64
     - 2.073
   * - clock balancing pads (clkbuf_2)
     - 382
     - 1.478
   * - clock branch buffers (clkbuf_16)
     - 14
     - 0.808
   * - clock trunk (clkbuf_16)
     - 2
     - 0.141
   * - data cells and their nets, with taps, decap and fill
     - 275,931
     - 3.242

A cell's switching power is that of the net that it drives, so a clock buffer's figure holds its output wire and the clock pins that it drives. No layout change moves the macros' 58.9 mW. The flops' 19.7 mW is mostly their own clock pins. That leaves the clock network, 16.4 mW, as the only share that sizing can lower, and the data cells' 3.2 mW as a small one.

Candidate list
~~~~~~~~~~~~~~

``make power-list`` extracts release 1.1's final layout at the typical, slow and fast corners and walks both clock trees from their ports. A cell whose output drives a register or macro clock pin is a leaf, and the cells above it are the gate copies, the group, branch and trunk buffers and the balancing pads. Each leaf, then each gate copy, then each group and branch buffer, takes the smallest size below its own (clkbuf_4, clkbuf_8, clkbuf_16, or sdlclkp_1, sdlclkp_2, sdlclkp_4) for which every pin that it drives, and every pin behind a tree cell among them, keeps a slew within 135 ps at the typical corner (10% inside sign-off's 150 ps at the registers' clock pins) and within 0.45 ns at the slow one. The trunk and the pads keep their sizes. The list (``build/ric_power/power_list.tsv``) gives each cell's load, its slews before and after and its registers' mean arrival at the slow corner before and after. ``make power-estimate`` adds each listed cell's input activity on the workload and its power before and after.

.. list-table::
   :header-rows: 1

   * - Cells
     - Load (fF)
     - Size
     - Worst clock-pin slew after (typical, slow)
   * - 79 leaves
     - 3 to 44, mean 22
     - clkbuf_4
     - 135 ps, 221 ps
   * - 239 leaves
     - 43 to 75, mean 63
     - clkbuf_8
     - 134 ps, 215 ps
   * - 62 leaves
     - 74 to 88, mean 78
     - clkbuf_16 kept
     - 102 ps, 161 ps
   * - 274 gate copies
     - 3 to 13 (one leaf buffer and its wire)
     - sdlclkp_1
     - 134 ps, at the leaf buffers' inputs
   * - 64 group buffers
     - 3 to 196
     - 20 clkbuf_4, 9 clkbuf_8, 35 kept
     -
   * - 14 branch buffers
     - 119 to 261
     - all kept, since their nets reach 0.13 to 0.25 ns at the typical corner already
     -

The leaves' inputs toggle 150 times a microsecond on average, against 160 for a free-running clock, because the lanes' gates are open for most of the workload, so a gated leaf saves nearly as much as an ungated one. The estimate takes release 1.1's final DEF with the list's typical extraction and the activity of release 1.1's sign-off workload, and reports the power of every instance before and after the swaps. It reads 98.308 mW before the swaps, 0.084 mW above sign-off's own figure, and 94.658 mW after them. The leaves save 2.32 mW, the gate copies 0.75 mW, the group buffers 0.32 mW and the pads 0.25 mW, the last because their loads are lighter.

The data step of the list offers 5,416 data cells that can go one size down with every pin keeping 0.3 ns of setup slack at the slow corner. The estimate gives them 0.18 mW, against the plan's 0.3 mW. Their pins touch 10,028 nets, so applying them would route almost a third of the block again, and they take the flow's worst setup slack from 0.46 to 0.30 ns. The target is reached without them, so the ECO applies the clock network's sizes only, and the data step stays in the list for the record.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Database
   * - power_list
     - flow/power_list.tcl
     - extraction of the start at three corners and the candidate list
     - power_list.tsv
   * - power_resize
     - flow/power_resize.tcl
     - each listed cell's master swapped, its lower-left corner set again
     - resized.odb
   * - power_route
     - flow/power_route.tcl
     - incremental global and detailed routing of every net on a resized cell's pins
     - power_routed.odb
   * - power_balance
     - flow/power_balance.tcl
     - pads at the inputs of early leaves, in room cleared of decap and fill, and their nets routed
     - power_balanced.odb
   * - power_hold
     - flow/power_hold.tcl
     - hold repair at both corners by added buffers only, and their nets routed
     - power_held.odb
   * - power_antennas
     - flow/power_antennas.tcl
     - antenna check; decap and fill removed for the next stage
     - balanced.odb
   * - power_spacing
     - flow/eco.tcl of release 1.0
     - clock spacing stage, driven by the clock layer report
     - eco.odb
   * - power_final
     - flow/finish.tcl of release 1.0
     - fill, supply connections, final DEF, netlist and reports
     - final.odb
   * - power_gds
     - flow/gds.py
     - GDS
     - final.gds

A master swap keeps the transform's origin, which for a mirrored cell lies on its right or top edge (design review, R18). The resize stage reads each cell's location, the lower-left corner of its box, before the swap and sets it again after, and stops if any location differs. It clears the don't-touch flag that the clock tree stage set on its buffers for the swap and sets it again after. The freed sites stay empty until the finish stage fills the core again.

The route stage destroys the wires of every net on a resized cell's pins inside one incremental global route and hands them to the detailed router, which loads every other wire as it is and may move a neighbour to make way. The upper clock nets among them keep the clock rule and layers that the database holds. The router routes a net again whenever a cell on it has moved, and a legalization moves start cells whenever it runs with them unlocked and the tie cells' padding set, since 54 fill cells of release 1.0's layout abut tie cells and break that padding (run record Release 1.2 power ECO, Incremental route). Every stage that can place a cell therefore locks every cell that it does not own, sets the padding only around that legalization and clears it at once, and compares every cell's place and master with its start before routing, stopping if a cell that it does not own differs.

A smaller leaf or gate delays its registers by a few tens of picoseconds, so the leaves no longer match. The balancing stage times the routed layout at the slow corner on extracted wires and takes the arrival that three quarters of the core clock's leaves reach as the target, as release 1.0's balancing did. A leaf whose registers arrive more than 0.15 ns before it gets a clkbuf_2 pad at its input. Release 1.0's balancing step cannot be used, because it routes the whole block again after each round and legalizes with no cell locked (design review, R16). Here the decap and fill cells within 6 um of the leaf's input are deleted, the pad is legalized with every other cell locked, its output net takes the clock rule, and only the pad's two nets are routed again. The hold stage then repairs hold at both corners with the flow's margin of 0.1 ns. Every cell is held, so the repair can only add buffers, which are legalized with every other cell locked, and only their nets are routed again.

The router keeps the clock rule's double spacing only where it can, so the clock layer report and release 1.0's clock spacing stage run after these routes (design review, R17). The spacing stage is the only step that moves a start cell, by a site or a row beside a fault, and it reports each cell that it moves.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The power ECO's sign-off configuration, ``signoff/ric_power.toml``, includes the same locked limits and holds logic, pins, pin order, outline and placement to release 1.1's final layout. The clock tree is not kept, because its check compares the master of every tree cell and the ECO resizes 621 of them. The logic check still holds every register and every sink, and allows only sizes and buffers. Its [frozen] table is generated from the spacing stage's report by ``make power-frozen-table``, and ``make power-check-frozen`` fails when the committed table differs from it. Its exceptions are the cells that the spacing stage moved. Physical cells (decap, fill, taps) are not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - power_mw
     - 95.0
     - the target, 3.2 mW below release 1.1; the list's estimate is 94.66 mW
   * - cells_removed
     - 0
     - the ECO removes no logic cell
   * - cells_moved
     - 6
     - the spacing stage's count in the record run; every other stage keeps every start cell in place
   * - cells_resized
     - 621
     - the list resizes 318 leaves, 274 gate copies and 29 group buffers
   * - cells_added
     - 621
     - at most one pad or hold buffer for each resized cell
   * - nets_rerouted
     - 4,354
     - the resized cells' pins touch 935 nets and each added cell touches two, 935 + 2 x 621 = 2,177, and the router may move at most one neighbour for each

The results, with the run that made them, are in the run record Release 1.2 power ECO.

Release 1.3 spare ECO
---------------------

Release 1.3 adds clusters of spare cells to the base layers of release 1.2's layout, so that a fault found after the masks are made can be fixed in metal and vias alone. The block is qualified for fifteen years in the vehicle, and release 1.2 has no spare gate. The RTL, registers, ports and pins are release 1.2's, and ID stays 0x52494302. The scripts of releases 1.0 to 1.2 stay as they are, so all three still build. The spare ECO's stages read release 1.2's final database and write their own databases to ``build/ric_spare``, one a stage, and each stage reruns only when its inputs change. Release 1.4 is planned as the first metal-only change on this layout, so the spares are sized and spread for a fix of up to about 20 gates and two flops in any one unit.

Cluster
~~~~~~~

Every cluster holds the same 16 cells. A flop whose reset is tied inactive by a later change serves as a plain flop, and the delay cell serves hold repair.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Count
     - Width (um)
   * - spare_<c>_inv_a, _inv_b
     - inv_2
     - 2
     - 1.38
   * - spare_<c>_nand2_a, _nand2_b
     - nand2_2
     - 2
     - 2.30
   * - spare_<c>_nor2_a, _nor2_b
     - nor2_2
     - 2
     - 2.30
   * - spare_<c>_a21oi
     - a21oi_2
     - 1
     - 3.22
   * - spare_<c>_o21ai
     - o21ai_2
     - 1
     - 3.22
   * - spare_<c>_mux2
     - mux2_2
     - 1
     - 4.14
   * - spare_<c>_xor2
     - xor2_2
     - 1
     - 5.98
   * - spare_<c>_buf
     - buf_4
     - 1
     - 2.76
   * - spare_<c>_delay
     - dlygate4sd3_1
     - 1
     - 3.68
   * - spare_<c>_flop_a, _flop_b
     - sdfrtp_1
     - 2
     - 11.50
   * - spare_<c>_clock
     - clkbuf_4
     - 1
     - 2.76
   * - spare_<c>_tie
     - conb_1
     - 1
     - 1.38

The widths are the cell LEF's. A cluster takes 62.1 um of row (135 sites, 168.9 um\ :sup:`2`), and 63.0 um (137 sites) with the tie cell's padding of one site on each side. <c> is the cluster's number, 01 upwards.

Every input of a spare, clock and reset pins included, is tied to the LO output of its cluster's conb_1, on the net spare_<c>_lo (34 loads). The outputs, and the tie cell's HI, stay unconnected. The inputs are static, so the spares draw leakage only, and the flops hold 0 in reset. A spare flop with a tied clock adds no clock power. Clocking all 136 spare flops would add about 0.46 mW (3.4 uW each at 80 MHz on the typical corner), more than the room left under release 1.2's 95.0 mW goal.

Regions and reach
~~~~~~~~~~~~~~~~~

The placed logic cells of release 1.2 (24,293 gates and 5,924 registers; clock cells, taps, diodes, decap and fill left out) are split by recursive bisection along the longer side of each region's cells into 64 regions of 472 or 473 cells. Each region gets one cluster at the free room nearest to its logic centroid. A window never touches a macro halo (10 um) or the soft blockages over the channels between macros and their mouths.

A register is served by a cluster whose centre lies within 200 um of it (Manhattan) and that has a usable clock source of the register's own clock within 200 um (see Clocking a spare flop). Where a register is not served, the unserved register farthest from every centre starts a new cluster at the centroid of the unserved registers of its clock within 200 um of it, and this repeats until every register is served. Each cluster then needs the clocks of the registers that it serves nearest. Release 1.2's layout gives 68 clusters, four of them added for reach: one for 32 u_cdc registers south of the lane 2 SRAM, and three for u_input registers (28 beside the row buffer SRAM, 5 at the west edge and one alone on the block's centre line below the lane 0 SRAM). The clusters add 1,088 cells and 11,486 um\ :sup:`2`, 3.3% of release 1.2's 349,291 um\ :sup:`2` of cell area, and the block stays far below its 66,000-cell limit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clusters of its regions
     - Clusters added for reach
   * - lane0 to lane3
     - 4 x 1,184
     - 15, 11, 12, 14
     - 0
   * - packetizer
     - 539
     - 6
     - 0
   * - input
     - 430
     - 4
     - 3
   * - cdc
     - 154
     - 1
     - 1
   * - regs
     - 61
     - 1
     - 0
   * - reset_core, reset_apb
     - 2, 2
     - 0
     - 0

A region counts under the unit with most registers in it. A cluster has 12 gates beside its flops, clock buffer and tie cell, so a fix of 20 gates and two flops takes two clusters. Every register has at least one cluster within 200 um, and every unit at least two within 200 um of its registers: two for regs and for each reset synchronizer, three for cdc and 21 to 39 for the others.

Windows and room
~~~~~~~~~~~~~~~~

A window is four rows (10.88 um) high. Its width starts at the cells' 137 sites over four rows, 35 sites, and grows a site at a time to at most 47 sites until the cells pack into the free sites, taps and other cells being obstacles and decap and fill free (design review, R22). The plan stage walks the window positions on a grid of one row and two sites outwards from the centroid. Among the windows that pack within 30 um of the nearest such window, it takes the one with most of the region's clocks having a leaf input within 200 um, then most within 40 um, then the nearest. Inside the window the cells are placed largest first, each where it clears the fewest decap sites, then the fewest fill sites. The windows of release 1.3 are 16.1 to 21.6 um wide, and their centres lie a median 29 um from the centroids. Regions whose centroid falls on a macro, which happens where a region spans both sides of one, get their cluster at the macro's edge, up to 235 um away.

The place stage deletes the decap and fill cells under the planned cells and their padding (1,104 decap and 68 fill cells), creates the spares, ties them, and legalizes them with every start cell locked and the tie cells' padding set, which is cleared at once. It stops if any spare lies outside its window or any start cell moved. In release 1.3 the legalizer moves none of the planned places. The spares keep a don't-touch flag so that no later repair sizes or moves them.

Clocking a spare flop
~~~~~~~~~~~~~~~~~~~~~

A metal-only change cannot resize a leaf or add a buffer, and release 1.2 sized every leaf to the smallest buffer that keeps its clock pins within 135 ps at the typical corner, so a leaf has no room for the wire to a distant spare flop (design review, R20). A spare flop is therefore clocked through its cluster's clkbuf_4, whose input a later change connects to the input net of a leaf buffer that carries the right clock and gate. The spare buffer then stands beside that leaf buffer at the same level of the tree, and its flops arrive with the leaf's registers.

A leaf input is a usable clock source for a cluster when the Manhattan distance from the cluster's centre to the leaf buffer's A pin is at most 200 um and the net's worst slew at the typical corner, on the extracted final layout, is below 150 ps. The spare report gives the slew room, 150 ps less that slew. The kinds are clk ungated, clk behind one clock gate (named by the gate without its copy suffix), and pclk. For each cluster the report lists the nearest source of every kind that the cluster needs, and of clk ungated in any case. A later change must time the added wire and buffer against the room given.

Scan and test
~~~~~~~~~~~~~

The spare flops are on no scan chain. The project's scan and floorplan checks leave a flop off the chain rules only while its name marks it as a spare (spare_<c>_) and its clock pin is on its own cluster's tie net, so a spare that a later change puts to use is held to the chain rules again (design review, R21). Every pin of a spare is untestable in the base layout: its inputs are tied and its outputs unobserved. The spare report counts two stuck-at faults on every signal pin of every spare, 6,936 uncollapsed faults, beside release 1.2's netlist. The project's equivalence flow leaves a spare off the layout netlist only while every input is on its cluster's tie net and no output is connected, keeps a cluster's tie cell while its LO or HI reaches a used spare (design review, R25), and names in its log the spares and tie cells that it kept and left out.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Output
   * - spare_dump, spare_plan
     - flow/spare_dump.tcl, flow/spare_plan.py
     - cells, rows, keep-outs, leaves and registers of the start; regions, reach, windows and places
     - spare_plan.tsv
   * - spare_place
     - flow/spare_place.tcl
     - decap and fill cleared, spares created, tied and legalized with every start cell locked
     - spare_placed.odb
   * - spare_route
     - flow/spare_route.tcl
     - incremental global and detailed routing of the tie nets only, antenna check, decap and fill removed for the next stage
     - balanced.odb
   * - spare_spacing
     - flow/eco.tcl of release 1.0
     - clock spacing stage, driven by the clock layer report
     - eco.odb
   * - spare_final
     - flow/finish.tcl of release 1.0
     - fill, supply connections, final DEF, netlist and reports
     - final.odb
   * - spare_gds
     - flow/gds.py
     - GDS
     - final.gds
   * - spare_report
     - flow/spare_report.tcl
     - the spare report, on the final layout extracted at the typical corner
     - reports/spare_report.rpt

The route stage keeps the rules of release 1.2's stages: every start cell's place and master is compared with its start before the route. The router routes only the tie nets, but it may move a neighbour's wire where a tie net or a new pin takes its track. The global router's layer jumpers mend antennas on the routed nets, and a net that still breaks the rule stops the flow. The clock layer report and release 1.0's clock spacing stage run again, since the router can move the clock trunks. No functional net changes, so setup, hold, insertion and skew must stay within 20 ps of release 1.2's figures. ``make spare-check`` reads the final DEF and the cell LEF beside the spare report, and fails unless every spare input is on its cluster's tie net, no spare output is connected, the clusters and centres match the report, every register lies within 200 um of a centre and is served, and every need has a usable source whose kind, distance and leaf it traces in the DEF. Given a change list, it holds each spare that the list names to the list's nets rather than to the tie net, and checks the report's rows of the used spares against the list.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The spare ECO's sign-off configuration, ``signoff/ric_spare.toml``, includes the same locked limits and holds logic, pins, pin order, outline, placement and the clock tree to release 1.2's final layout. Sign-off's logic and clock_tree items take every added flop as a change whatever drives its clock pin, so the spares are excepted by their pattern spare_* beside the cells that the spacing stage moves (design review, R19). ``make spare-frozen-table`` generates the table from the spare report and the spacing stage's report, and ``make spare-check-frozen`` fails when the committed table differs from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells_added
     - exactly 1,088
     - 68 clusters of 16 cells
   * - cells_removed, cells_resized
     - 0
     - the ECO removes and resizes no logic cell
   * - cells_moved
     - 0
     - the spacing stage's count in the record run; it found no spacing fault
   * - nets_rerouted
     - 340
     - the 68 tie nets, and at most four neighbours that the router moves for each cluster: 68 + 4 x 68
   * - power_mw
     - 95.0
     - release 1.2's goal; the spares add leakage only

The results, with the run that made them, are in the run record Release 1.3 spare ECO.

Release 1.4 metal ECO
---------------------

Release 1.4 makes a write to a read-only register an error and changes ID to 0x52494303 (interface, Registers). It is a metal-only change on release 1.3's final database, which wires eight spares of cluster 01 in metal and vias alone, so the base masks of release 1.3 serve again. The RTL, reference model and testbench of release 1.4 are the patches ``eco/ro_error_*.patch``, which ``make metal-tree`` applies after release 1.1's patches to a copy under ``build/eco_metal``. The patched RTL is synthesized as release 1.0's was, for sign-off's comparison. Releases 1.0 to 1.3 still build as before. The metal ECO's stages read release 1.3's final database and write their own databases to ``build/ric_metal``, one a stage, and each stage reruns only when its inputs change.

Change
~~~~~~

The patch changes ric_regs alone. In a capture, pslverr's next value becomes ``!mapped || (pwrite && read_only)``, where read_only holds at the offsets (paddr[5:2]) 0, 4, 5 and 6 of ID, STATUS, PACKETS and FRAMING. A write to them wrote nothing in release 1.3 either, so only the response changes. ID's bit 0 becomes 1, which the read value gives at offset 0 with paddr[11:6] at zero. The read value is already zero when paddr[11:6] is not, and an unmapped access already errs, so the error term needs no term of paddr[11:6]. Two register inputs change, the D inputs of u_regs.pslverr and u_regs.prdata[0].

Change list
~~~~~~~~~~~

The change list, ``eco/metal_changes.tsv``, names each spare used with its term, and every pin whose net changes with its nets in releases 1.3 and 1.4. It is derived from the patched RTL and release 1.3's netlist at the two flops. Both flops sit in the south strip by the APB pins, on the leaf net clknet_leaf_0_pclk.

In release 1.3, pslverr's D comes from the a22o eco__39830_, X = capture & A2 | pslverr & !capture, with A2 on eco_net_33063, which is !mapped from the o21ai_1 eco__24120_. The change moves A2 to the new error term. prdata[0]'s D comes from the o2bb2ai_1 eco__34199_, Y = (A1_N & A2_N) | !(B1 | B2), with A1_N on prdata[0], A2_N on !capture, B1 on eco_net_33161 = !(capture & paddr[11:6] at zero) and B2 on net9073, the inverted read value bit 0 (buf_2 load_slew9868 behind the a2111oi eco__34198_). The change moves B2 to the inverse of read bit 0 or offset 0, so Y gains capture & paddr[11:6] at zero & offset 0. The spares take paddr[5:2] and pwrite from the nets of their input buffers, and two decode terms from release 1.3, eco_net_33059 = !(paddr[3] & paddr[2]) from the or2_2 eco__24113_ and eco_net_33060 = paddr[5:4] at zero from the inv_1 eco__24116_.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
     - Term
   * - spare_01_nor2_a (nor2_2)
     - A net6970 (paddr[2]), B net6971 (paddr[3])
     - metal_low_zero
     - paddr[3:2] at zero
   * - spare_01_mux2 (mux2_2)
     - S net6972 (paddr[4]), A0 metal_low_zero, A1 eco_net_33059
     - metal_read_only_low
     - paddr[4:2] at 0, 4, 5 or 6
   * - spare_01_nand2_a (nand2_2)
     - A net6999 (pwrite), B metal_read_only_low
     - metal_read_only_write_n
     - not a write with paddr[4:2] at 0, 4, 5 or 6
   * - spare_01_inv_a (inv_2)
     - A eco_net_33063
     - metal_mapped
     - mapped
   * - spare_01_o21ai (o21ai_2)
     - A1 net6973 (paddr[5]), A2 metal_read_only_write_n, B1 metal_mapped
     - metal_error
     - !mapped | (pwrite & !paddr[5] & metal_read_only_low), to A2 of eco__39830_
   * - spare_01_nand2_b (nand2_2)
     - A eco_net_33060, B metal_low_zero
     - metal_offset_id_n
     - not offset 0
   * - spare_01_a21oi (a21oi_2)
     - A1 net9073, A2 metal_offset_id_n, B1 spare_01_lo
     - metal_read_bit_0
     - read bit 0 or offset 0
   * - spare_01_inv_b (inv_2)
     - A metal_read_bit_0
     - metal_read_bit_0_n
     - its inverse, to B2 of eco__34199_

The list moves 26 pins, the spares' 24 and A2 of eco__39830_ and B2 of eco__34199_. The a21oi's B1 stays on the tie net, so the cluster's conb_1 stays in use. Cluster 01's nor2_b, xor2, buf_4, dlygate4sd3_1, both flops and clkbuf_4 stay tied and unused.

Each flop's term comes from its nearest cluster, and no branch is long enough to need the cluster's buf_4 (design review, R23). Cluster 01's centre lies at (269.10, 27.20) um, and the next cluster, 02, is about 180 um from both flops.

.. list-table::
   :header-rows: 1

   * - Register
     - Place (um)
     - Manhattan distance to cluster 01's centre (um)
   * - u_regs.pslverr
     - (268.64, 19.04)
     - 8.6
   * - u_regs.prdata[0]
     - (270.48, 24.48)
     - 4.1

Loads
~~~~~

The spares are size-2 cells, a tapped decode net's driver can be weak, and a metal-only change can neither size nor buffer (design review, R23). A net is therefore tapped only where its driver keeps its limits with the added wire and pin. The edit stage extracts release 1.3's layout at ss_100C_1v60 and records each touched net's load and slew, and the route stage does the same on the routed layout and writes both into ``build/ric_metal/reports/metal_loads.rpt``. It stops when a touched net exceeds sign-off's 0.75 ns data transition or its driver's Liberty capacitance limit.

A first change list tapped the o2bb2ai_1's output eco_net_33181, with a nor2_2 input and 46 um of wire, which reached 0.755 ns in the loads step. That list also loaded _01422_ (nor2_2, 0.459 to 0.702 ns) and eco_net_33161 (nand2_1, 0.348 to 0.697 ns). Release 1.4's list taps only the nets of input buffers (buf_2, clkbuf_4), the or2_2, the inv_1 and the o21ai_1, and moves the o2bb2ai's B2 instead of loading its output.

.. list-table:: Touched nets at ss_100C_1v60, release 1.3 to release 1.4
   :header-rows: 1

   * - Net
     - Driver
     - Load (fF)
     - Capacitance limit (fF)
     - Slew (ns)
   * - spare_01_lo
     - conb_1
     - 145.40 to 75.66
     - none
     - 0.006 to 0.004
   * - net6970
     - buf_2
     - 46.12 to 54.52
     - 198.7
     - 0.361 to 0.423
   * - net6971
     - buf_2
     - 44.29 to 60.23
     - 198.7
     - 0.347 to 0.467
   * - metal_low_zero
     - nor2_2
     - 11.98
     - 86.1
     - 0.252
   * - net6972
     - buf_2
     - 54.43 to 54.91
     - 198.7
     - 0.423 to 0.426
   * - eco_net_33059
     - or2_2
     - 3.64 to 10.11
     - 190.4
     - 0.114 to 0.146
   * - metal_read_only_low
     - mux2_2
     - 8.33
     - 186.8
     - 0.117
   * - net6999
     - buf_2
     - 31.10 to 43.80
     - 198.7
     - 0.249 to 0.343
   * - metal_read_only_write_n
     - nand2_2
     - 7.01
     - 184.0
     - 0.114
   * - eco_net_33063
     - o21ai_1
     - 14.58 to 13.40
     - 47.6
     - 0.503 to 0.468
   * - metal_mapped
     - inv_2
     - 8.27
     - 209.7
     - 0.105
   * - net6973
     - clkbuf_4
     - 51.37 to 64.90
     - 330.5
     - 0.256 to 0.315
   * - metal_error
     - o21ai_2
     - 19.98
     - 82.4
     - 0.418
   * - eco_net_33060
     - inv_1
     - 14.38 to 26.47
     - 115.4
     - 0.189 to 0.334
   * - metal_offset_id_n
     - nand2_2
     - 7.51
     - 184.0
     - 0.116
   * - net9073
     - buf_2
     - 19.96 to 43.34
     - 198.7
     - 0.170 to 0.341
   * - metal_read_bit_0
     - a21oi_2
     - 10.57
     - 77.8
     - 0.256
   * - metal_read_bit_0_n
     - inv_2
     - 22.70
     - 209.7
     - 0.172

The worst slew is 0.468 ns, on eco_net_33063, 0.503 ns in release 1.3, since its load changed from the a22o's pin to the inverter's.

Routing
~~~~~~~

The edit stage moves the pins and destroys the touched nets' wires. Those wires have no li1 segment, and they reach the pins through mcon vias whose li1 part is the size of the contact and lies on the pin, so the li1 mask keeps release 1.3's shapes. The new wires reach their pins the same way.

The router moves neighbours' wires of ordinary nets. In one session, the route stage therefore makes every other net special with a copy of its wires as special wiring (33,164 nets, 588,455 shapes) and sets the net's own wires aside, so that the router loads the copies as fixed and moves none. Held wires carry no non-default rule, and the router would keep only the minimum spacing from a held clock wire (design review, R24). Every met3 and met4 wire of the 748 upper clock nets, whose rule is clock_double, is therefore covered by an obstruction widened by 0.3 um on each side, the double spacing of 0.6 um less the minimum of 0.3 um (4,827 wires). The 18 touched nets are routed on met1 to met4 without timing, and the router cures antennas by layer changes alone, so it adds no cell. The held wires are then given back, and the copies and obstructions dropped. The router's own report of this route lists faults between held shapes alone, mostly held clock wires against the obstructions over them, which are gone after it, and none on a touched net.

The stage then runs the router's rule check on the whole layout and the antenna check, and after the session the clock layer report on the routed DEF and the loads at the slow corner. It keeps its result only when all of them pass. In release 1.4 the rule check and the antenna check find no violation, and all 748 upper clock nets lie on met3 and met4 at double width with no spacing fault. A spacing fault is cleared by routing again, since no cell may move. A comparison of the DEFs of releases 1.3 and 1.4 shows components, pins, special nets, vias and blockages identical, and only the 18 touched nets' entries differ. met5 and via4 stay as release 1.3 drew them, and since no cell is added or moved, the fill and the supply connections stay as they are and the routed database is the final one.

Timing
~~~~~~

No clk register changes its inputs and no clock net its wires, so the setup, hold, insertion and skew of clk must stay within 20 ps of release 1.3's figures, which ``make metal-check-band`` checks on sign-off's results of the two releases. The route stage times the two changed pclk paths on the routed layout's extraction and writes their slacks to ``metal_timing.tsv``.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup slack at ss_100C_1v60 (ns)
     - Hold slack at ff_n40C_1v95 (ns)
   * - u_regs.pslverr
     - 7.894
     - 0.340
   * - u_regs.prdata[0]
     - 7.062
     - 0.351

Mask change report
~~~~~~~~~~~~~~~~~~

The mask change report compares the GDS of releases 1.3 and 1.4 layer by layer, as a mask is made. For each layer and datatype it takes the merged region of all shapes in the flattened top cell ric of each release and counts the polygons of their exclusive or. Every layer that differs is listed with its shapes in both releases and its differing shapes, and a layer present in one GDS only is listed too. The report fails when any layer below mcon differs, li1 included, or when a GDS, its top cell ric or a layer can't be read. The route can change only mcon, met1 to met4 and via to via3, and li1, met5 and via4 can't differ. The report is a hand-off view (integration, Release 1.4).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Input
     - Work
     - Output
   * - metal_synth
     - synthesis script of release 1.0
     - RTL of ``build/eco_metal``
     - synthesis of the patched RTL, with the same script, constraints and settings
     - synth.v
   * - metal_edit
     - flow/metal_edit.tcl, flow/metal_loads.tcl
     - release 1.3's final.odb, the change list
     - spares and masters checked, pins moved, touched nets' wires destroyed; loads of the touched nets on release 1.3's layout
     - edited.odb, reports/loads_before.tsv
   * - metal_route
     - flow/metal_route.tcl, flow/metal_loads.tcl, flow/metal_loads.py
     - edited.odb
     - route of the touched nets with every other wire held and the clock guard; rule and antenna checks, clock layer report, loads and pclk timing, the result kept only when all pass
     - routed.odb, reports/metal_loads.rpt, reports/metal_clock_layers.rpt, reports/metal_timing.tsv
   * - metal_final
     -
     - routed.odb
     - the routed database taken as final, since fill and supplies stay as they are
     - final.odb, final.def
   * - metal_gds
     - flow/gds.py
     - final.odb
     - GDS
     - final.gds
   * - metal_spare_report
     - flow/spare_report.tcl
     - final.odb, the change list, release 1.3's plan
     - the spare report on the final layout, with a row for each used spare
     - reports/spare_report.rpt
   * - metal_mask_report
     - flow/mask_compare.py
     - release 1.3's and 1.4's final.gds
     - the mask change report
     - reports/mask_changes.rpt

The edit and route stages compare every start cell's place and master with its start and the cell count with the start's, and stop if one differs. The route stage also stops when the layout tool gives no router options that keep it from adding cells. The edit takes about 4 s, the route 11 s, each loads step 9 s and the GDS 66 s. ``make metal-checks`` runs the project's checks of release 1.0 on the final database, the equivalence check of the final netlist against the patched RTL and its synthesized netlist, the spare check with the change list and the mask change report.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The metal ECO's sign-off configuration, ``signoff/ric_metal.toml``, includes the same locked limits. Its [frozen] table starts at release 1.3's final DEF and keeps pins, pin order, outline, placement, base layers, clock tree and the layers met5 and via4, with no exception. No flop or clock pin changes, so the clock tree and the placement hold as they are. Logic is not kept, since two register inputs change, and the equivalence check holds the final netlist to the patched RTL instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - the spares are release 1.3's cells, wired in place, and the router adds no cell
   * - nets_rerouted
     - 18
     - the nine nets of release 1.3 that gain or lose a pin, the eight new nets and the tie net spare_01_lo, whose pins leave it; every other wire is held, so the router moves no neighbour
   * - power_mw
     - 95.0
     - release 1.2's goal; the change adds eight small gates on the register file's APB nets

The results, with the run that made them, are in the run record Release 1.4 metal ECO.

Release 1.5 ECO
---------------

Release 1.5 adds the interrupt cause ERROR, bit 2 of INT_STATUS, with its enable in bit 2 of INT_ENABLE, and changes ID to 0x52494304 (interface, Registers and Bus errors). It is an all-layer ECO on release 1.4's final database, made with the method of release 1.1, and it needs new base masks. The RTL, reference model and testbench of release 1.5 are the patches ``eco/bus_error_*.patch``, which ``make error-tree`` applies after the patches of releases 1.1 and 1.4 to a copy under ``build/eco_error``. ``make error-synth`` synthesizes the patched RTL with release 1.0's script. The ECO stages read release 1.4's final database and write their own databases to ``build/ric_error``, one a stage, and each stage reruns only when its inputs change. Since the base masks change anyway, the register file also gets a second spare cluster, so that the next change of this size can be made in metal. Releases 1.0 to 1.4 still build as before.

Decision
~~~~~~~~

The change was first planned as a metal-only change with the spare flops and spare gates of cluster 01. The gates that it needs were counted against the spares in reach before any edit (Count of spares, below). Cluster 01 has five logic cells left once release 1.4's ID gates are freed, and the two new flops' terms together need more than five. The next cluster lies 180 um away, and eight of the eleven nets that the terms read would pass the 0.75 ns transition limit with a branch to it, with only two buf_4 in reach. A relaxed rule would build every term far from the flops that it feeds, drive the long branches from size-2 gates used as buffers, and leave the register file with no spare at all. A smaller register change would cut a function that the interface requires. Release 1.5 is therefore an all-layer ECO. The decision changes only how the function is built: the patches, the interface and the registers run are those of the metal-only plan.

Change
~~~~~~

The patch changes ric_regs alone. INT_STATUS, INT_ENABLE and the interrupt set and clear terms grow to three bits. ERROR's set term is pslverr itself, which is high from the access phase of a failing transfer to the setup phase of the next, and it is the cheapest set term that meets the interface, since it is one net of the layout. Four register inputs change, and two read terms change:

.. list-table::
   :header-rows: 1

   * - Register input
     - Release 1.5 term
     - Release 1.4 nets that carry its inputs
   * - D of the ERROR flop
     - pslverr | ERROR & !(write of INT_STATUS with pstrb bit 0 & pwdata bit 2)
     - net7079 (pslverr), _15224_ (not a write of INT_STATUS with pstrb bit 0, nand3_1), net6991 (pwdata bit 2, buf_1)
   * - D of the INT_ENABLE bit 2 flop
     - pwdata bit 2 on a write of INT_ENABLE with pstrb bit 0, else the bit itself
     - _15221_ and _15220_ (the write and its inverse, inv_1 and nand3_1), net6991
   * - D of u_regs.irq
     - release 1.4's term | ERROR & INT_ENABLE bit 2
     - _20102_ (a22o_1)
   * - D of u_regs.prdata[2]
     - the read value gains offset 0 (ID bit 2), offset 8 & ERROR and offset 9 & INT_ENABLE bit 2
     - eco_net_33170 (the inverse of release 1.4's read value at A1 of the o21ai_0 eco__34211_, a21oi_1), eco_net_33164 (offset 0, and2_1), eco_net_33155 (offset 8, and2_1), eco_net_33153 (not offset 9, nand2b_1)
   * - read value bit 1
     - ID bit 1 goes to 0
     - B1 of the a2111oi_0 eco__34205_, on eco_net_33164 (offset 0)
   * - read value bit 0
     - ID bit 0 goes back to 0
     - B2 of the o2bb2ai_1 eco__34199_, on release 1.4's metal_read_bit_0_n

Count of spares
~~~~~~~~~~~~~~~

Each term was synthesized exactly from the spare cell kinds, with the nets of release 1.4's layout as inputs. A solver looks for a circuit of k cells, for k from 1 up, and each circuit that it finds is evaluated again over every input combination. The count takes the kinds of a whole cluster (two inv_2, two nand2_2, two nor2_2, a21oi_2, o21ai_2, mux2_2 and xor2_2) and the five cells left in cluster 01 (one each of inv_2, nand2_2, nor2_2, a21oi_2 and xor2_2).

.. list-table:: Least spare cells of each term
   :header-rows: 1

   * - Term
     - Kinds of a whole cluster
     - Cluster 01's five free cells
   * - ERROR's D
     - 3
     - 4
   * - INT_ENABLE bit 2's D
     - 1 (the mux2_2)
     - 3
   * - ERROR's D and INT_ENABLE bit 2's D together
     - 4
     - none with five cells
   * - irq's D
     - 2
     - 2
   * - read value bit 2, at A1 of eco__34211_ or at B1 of eco__34208_
     - 4
     - none with five cells

Release 1.4's rules ask that a term be built near the flop that it feeds, that a long branch be driven from a buf_4, and that a net be tapped only where its driver keeps its limits (design review, R23). The next cluster, 02, is centred at (356.50, 119.68) um, 179.9 um from cluster 01, and the third nearest lies about 670 um away. The transitions below take release 1.4's extracted load at ss_100C_1v60 and a branch of the Manhattan distance to cluster 02's centre at 0.20 fF/um with one spare input of 1.68 fF, so each is a lower bound.

.. list-table:: Input nets with a branch to cluster 02, slow corner
   :header-rows: 1

   * - Net
     - Driver
     - Distance (um)
     - Load (fF)
     - Slew (ns)
   * - net7079 (pslverr)
     - sdfrtp_1
     - 181.4
     - 22.30 to 60.26
     - 0.309 to 0.791
   * - _15224_
     - nand3_1
     - 156.4
     - 6.98 to 39.95
     - 0.228 to 0.954
   * - _15221_
     - inv_1
     - 165.7
     - 6.36 to 41.18
     - 0.126 to 0.517
   * - _15220_
     - nand3_1
     - 166.0
     - 10.18 to 45.06
     - 0.290 to 1.068
   * - net6991 (pwdata bit 2)
     - buf_1
     - 169.3
     - 23.72 to 59.27
     - 0.451 to 1.103
   * - _20102_
     - a22o_1
     - 149.7
     - 18.50 to 50.12
     - 0.298 to 0.767
   * - eco_net_33164
     - and2_1
     - 153.9
     - 27.98 to 60.45
     - 0.442 to 0.928
   * - eco_net_33155
     - and2_1
     - 152.6
     - 18.34 to 50.54
     - 0.300 to 0.781
   * - eco_net_33153
     - nand2b_1
     - 157.1
     - 6.74 to 39.84
     - 0.168 to 0.653
   * - eco_net_33170
     - a21oi_1
     - 83.5
     - 5.83 to 24.21
     - 0.259 to 0.839
   * - eco_net_33168
     - a22o_1
     - 90.6
     - 4.04 to 23.84
     - 0.103 to 0.382

The load is release 1.4's extracted load at ss_100C_1v60 and the Manhattan distance from the driver to cluster 02's centre at 0.20 fF/um, less than the 0.23 fF/um of release 1.4's figure for met3, with one spare input of 1.68 fF, the smallest of the spare kinds. The slew is looked up in the driver's Liberty table at its present input slew. A route is never shorter than the Manhattan distance, so each figure is a lower bound.

Cone comparison
~~~~~~~~~~~~~~~

The register inputs of ric_regs in the new netlist are compared by function with those of release 1.4's layout netlist, written from its final database. In that netlist release 1.4's used spares are ordinary logic. The 1,012 tied spares are left out, and so are the scan ports that the RTL ties off, since each scan_out is driven from its chain's last flop in the layout. Flops are paired by name and by function after the scan swap, so a dfrtp_1 of the new netlist meets its sdfrtp_1 in the layout, and reset nets are compared by function because the layout's reset tree was buffered again after synthesis. Of the 122 register inputs, 121 have another structure in the new netlist and the solver finds four of them changed, the D pins of u_regs.prdata[0] to [2] and of u_regs.irq. The 18 output ports of another structure are all equal. Two flops are new, u_regs.interrupt_status[2] and u_regs.interrupt_enable[2], each taken as an sdfrtp_1 with its synthesized name.

Cells in and out
~~~~~~~~~~~~~~~~

The four new cones hold 49 cells that the layout does not already hold, and they read 42 cells and ports of the layout. Release 1.4's database holds release 1.1's copies under ``eco_`` and the synthesized name, and a netlist of nearly the same RTL numbers its cells nearby, so release 1.5's copies and nets are named ``err_``, and the patch stage stops on any name that the database already holds.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where they come from
   * - copied from the new cones
     - 49
     - release 1.5's synthesized netlist, named ``err_``
   * - new flops
     - 2
     - ERROR and INT_ENABLE bit 2, as sdfrtp_1
   * - new spare cluster
     - 16
     - cluster 69, release 1.3's kind
   * - removed
     - 25
     - release 1.4's cones of the four changed inputs, where nothing else reads them: 20 of release 1.1's ``eco_`` copies, three repair buffers, _39462_ of release 1.0 and eco__24109_
   * - freed spares
     - 3
     - spare_01_a21oi, spare_01_inv_b and spare_01_nand2_b, release 1.4's ID gates
   * - nets deleted
     - 28
     - nets left with no pin, among them metal_read_bit_0, metal_read_bit_0_n and metal_offset_id_n

A taken-out cell that is one of release 1.4's used spares is not deleted. It returns to its release 1.3 state, every input on its cluster's tie net and every output unconnected, so that the spare check and the equivalence flow count it as free again. Release 1.4's error term keeps the other five used spares of cluster 01 and their nets. None of them has an input on the tie cell any more, since the freed a21oi held the only one, so the equivalence flow leaves cluster 01's conb_1 out with the tied spares. The cell stays in the layout and ties the free spares.

New spare cluster
~~~~~~~~~~~~~~~~~

Cluster 69 holds the sixteen cells of release 1.3's kind, named spare_69_<cell>, with every input on its conb_1's LO, every output open, no clock and no scan. It stands at the room nearest the centroid of ric_regs' registers, (337.1, 31.6) um, that lies at least 40 um from cluster 01. The register file's rows hold runs of a few free sites between their cells, so the window may grow to three times its narrowest width, four rows high as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - window
     - 274.16 to 310.50 um in x, 54.40 to 65.28 um in y
   * - centre
     - (292.10, 59.84) um
   * - distance from the register file's centroid
     - 73.3 um
   * - distance from cluster 01's centre
     - 55.0 um
   * - distance from INT_STATUS bits 0 and 1
     - 24.9 and 11.2 um
   * - distance from INT_ENABLE bits 0 and 1
     - 49.3 and 43.8 um
   * - pclk source (spare report)
     - clknet_0_pclk at clkbuf_leaf_1_pclk, 13.0 um away, 45 ps of room at the typical corner

Room
~~~~

Release 1.4's layout is full: decap and fill stand between the cells. The plan stage finds a place for each new cell and for the cluster's cells in the free runs of decap and fill sites, and clears only what the cells cover. Each new cell starts at the mean of the placed pins on its nets, nets of more than 16 pins left out, and takes the run that clears the fewest decap sites within the smallest ring of 5 um around that point that has one. Fill thus goes first. Taps and every start cell stay, and the legalizer then runs with every start cell locked and must move nothing. The plan cleared 54 decap and 18 fill cells between 209.3 and 371.7 um in x and 13.6 and 89.8 um in y. A flop of 25 sites needs a run that wide, which the register file's rows seldom have, so the two flops stand 44 and 51 um from their starting points. The repair stage clears fill alone around its buffers. The finish stage fills every site that is left, as release 1.0's does.

Clock, scan and reset
~~~~~~~~~~~~~~~~~~~~~

A new flop joins the nearest leaf of ungated pclk that has 25 ps of room under release 1.2's 135 ps at the typical corner on release 1.4's layout. Two flops and their wires took 22 ps from the leaf nearest the register file in the first trial, and only one leaf has that much room:

.. list-table:: pclk leaves on release 1.4's layout, worst clock pin slew at tt_025C_1v80
   :header-rows: 1

   * - Leaf
     - Buffer
     - Sinks
     - Slew (ps)
     - Room (ps)
   * - clknet_leaf_0_pclk
     - clkbuf_8
     - 16
     - 122.5
     - 12.5
   * - clknet_leaf_1_pclk
     - clkbuf_8
     - 19
     - 123.3
     - 11.7
   * - clknet_leaf_2_pclk
     - clkbuf_8
     - 16
     - 130.7
     - 4.3
   * - clknet_leaf_3_pclk
     - clkbuf_8
     - 19
     - 126.8
     - 8.2
   * - clknet_leaf_4_pclk
     - clkbuf_16
     - 19
     - 92.8
     - 42.2
   * - clknet_leaf_5_pclk
     - clkbuf_8
     - 18
     - 135.7
     - -0.7
   * - clknet_leaf_6_pclk
     - clkbuf_8
     - 17
     - 120.7
     - 14.3
   * - clknet_leaf_7_pclk
     - clkbuf_8
     - 17
     - 123.8
     - 11.2

Both flops join clknet_leaf_4_pclk, and each one's starting point moves to the mean of its data pins and the leaf's clock pins, so that its clock wire stays short. No leaf buffer is resized and no upper clock net is touched. With the two flops routed, the leaf's worst clock pin slew goes from 92.8 to 107.8 ps at the typical corner and from 144.0 to 167.2 ps at the slow one, within release 1.2's 135 ps and 0.45 ns.

Each new flop joins the scan chain just ahead of the nearest released flop with the same clock and reset, where that flop's scan input comes straight from another pclk flop, so the link broken lies between two adjacent pclk elements. Synchronizer stages are passed over on both sides. u_regs.interrupt_enable[2] goes between u_regs.prdata[15] and u_cdc.captured_packets_changed, and u_regs.interrupt_status[2] between u_cdc.status_packets[13] and u_cdc.status_framing[12]. Chain 7, the pclk chain, grows from 141 to 143 flops. Each new flop takes the scan enable net of its neighbour, and its reset the synchronized APB reset on that neighbour's RESET_B (net1847), the same reset as INT_STATUS's.

Route
~~~~~

Only the nets that the change touches are routed: the nets of the new and taken-out cells, the nets that gain or lose a pin, the two scan links, the leaf and the tie nets of clusters 01 and 69, 112 nets in all. Release 1.0 routed before its finish stage placed decap and fill, so met1 signal wires run over the cleared sites. The cells' pins are on li1, which the router reaches through mcon and met1, and sdfrtp_1 also has met1 obstructions and a met1 RESET_B pin, so a held met1 wire over a new cell would short it or shut its pins in. Every untouched net with a met1 wire or via over a new cell, or within 0.14 um of its met1, therefore joins the touched nets before the route, 82 nets. Every other wire is held, as release 1.4's route holds it: the held nets become special for the route with a copy of their wires, and each upper clock wire is covered on met3 and met4 by its double spacing. The router may not add cells, so antennas are cleared by layer changes. The stage stops on a rule violation, an antenna violation, a moved start cell or a touched net left unrouted. Release 1.1's incremental route, the fallback for a violation with a held wire, was not needed.

Repair and finish
~~~~~~~~~~~~~~~~~

The repair stage extracts the routed layout at both corners and repairs only the new cells' nets, every other cell and net held and every placed cell locked. Slew and capacitance repair adds buffers where a copied gate drives a long net. Hold is repaired at both corners with a margin of 0.15 ns, above the flow's 0.1 ns, so that hold on the new flops' paths and scan links stays within 20 ps of release 1.4's worst hold of +0.146 ns at sign-off (design review, R29). The buffers are legalized into fill cleared around them, and their nets, with the held nets that cross them, are routed as in the route stage. Release 1.0's finish stage fills the window and connects the supplies. met5 and via4 are not touched.

A later change in the two clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count's exact synthesis, run on cluster 01's five free cells and the ten logic cells of cluster 69 together, with release 1.4's nets as the inputs, finds circuits for all four terms of release 1.5 that use each cell at most once (``make error-fit``). For each term it finds every smallest set of cell kinds that builds it, rebuilds each set with the count's own solver and evaluates it over every input combination, and then chooses one set a term that the pool holds. The fit takes 11 of the 15 cells:

.. list-table::
   :header-rows: 1

   * - Term
     - Cells
     - Circuit
   * - ERROR's D
     - nor2_a, nor2_b and a21oi of cluster 69
     - a21oi(nor2(pslverr, the write term), pwdata bit 2, nor2(ERROR, pslverr))
   * - INT_ENABLE bit 2's D
     - mux2 of cluster 69
     - the write term selects pwdata bit 2 over the bit itself
   * - irq's D
     - a21oi and inv_b of cluster 01
     - inv(a21oi(ERROR, the enable, release 1.4's term))
   * - read value bit 2
     - nand2_b and nor2_b of cluster 01, nand2_a, nand2_b and o21ai of cluster 69
     - five cells on offsets 0, 8 and 9, release 1.4's read value and both flops

Cluster 01's xor2 and cluster 69's two inverters and xor2 are left over. A change of release 1.5's size near the register file can therefore be built in metal from the two clusters, with the two flops of either cluster. The search covers at most five cells a term, and the fit does not judge reach or slew, which a metal-only change would count against its own layout. ``make test-error-fit`` sees the search fail with cluster 01's five cells alone and with half a cluster added.

Sign-off configuration and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration, ric_error, includes the same locked limits, and files.synth is release 1.5's synthesized netlist. Its [frozen] table starts at release 1.4's final DEF and holds pins, pin order, outline, placement and the clock tree, with the layers met5 and via4. base_layers is not kept, since the change is all-layer. The exceptions are generated from the reports of the patch and place stages by ``make error-frozen-table``, and ``make error-check-frozen`` fails when the committed table differs from them: the two new flops and the two spare flops of cluster 69, which join the clock tree as sinks (the spare flops on their tie net), and the 25 removed start cells (placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells_added
     - 118
     - 49 copied cells, 2 flops and 16 spares, and at most one repair buffer on each of the 51 nets that the copies and flops drive
   * - cells_removed
     - 57
     - release 1.4's cones of the four changed inputs hold 61 cells, four of them used spares of cluster 01, which stay
   * - cells_resized
     - 0
     - no leaf buffer needs a larger size, since leaf 4 has the room
   * - cells_moved
     - 0
     - every start cell is locked, and no stage legalizes with a start cell free
   * - nets_rerouted
     - 282
     - 112 nets touched by the patch and the joins, 82 held nets crossing a new cell, 28 nets deleted and the repair stage's 60 nets, its buffers' nets and those crossing them
   * - power_mw
     - 95.0
     - release 1.2's goal

Timing in the clk domain, clk insertion and skew must stay within 20 ps of release 1.4's, and ``make error-check-band`` compares sign-off's reports of the two releases. The changed read, irq and pslverr paths, the new flops' paths and the new scan links must meet setup, hold, recovery and removal at every corner, and ``make error-timing`` lists their slack before and after with the pclk arrival of every register and fails when a new path's hold falls more than 20 ps under release 1.4's worst hold or a leaf leaves release 1.2's slew rule. The mask change report compares the GDS of releases 1.4 and 1.5, lists every mask that differs and fails on met5 or via4. The results, with the run that made them, are in the run record Release 1.5 ECO. The count, with the run that made it, is in the run record Release 1.5 spare count.

Release 1.6
-----------

Release 1.6 mends three faults of release 1.5's RTL: the instant at which a configuration transfer applies (ric_input), the packer's output of released runs (ric_packer, with next-segment writes in ric_packetizer), and the status bus after a core reset (ric_cdc). The sections Configuration and status crossing, Clocks, resets and modes, Lane pipeline, Byte packer and Internal interfaces describe the design as mended. Registers, ID (0x52494304), ports and pins are release 1.5's.

The RTL and testbench changes are the patches ``eco/fixes_*.patch``, which ``make fixes-tree`` applies after the patches of releases 1.1, 1.4 and 1.5 to a copy under ``build/eco_fixes``. The mends touch the lanes, the input stage and the crossing, so release 1.6 is laid out as a new run of the patched RTL rather than as an ECO on release 1.5's layout, and it needs a new mask set.

Stages
~~~~~~

Release 1.0's stages lay out the patched RTL from synthesis to the finish stage in ``build/ric_fixes``, release 1.2's power stages resize its clock network in ``build/ric_fixes/power``, and release 1.3's spare stages add the spare clusters in ``build/ric_fixes/spare``, each on the final database of the one before, and the last writes the GDS. Every stage reruns only when the content of its inputs changes, and the layout runs with FIXES_THREADS threads (6) so that it repeats exactly. The scripts keep what they do for their own releases. Release 1.6's settings (``flow/fixes_config.tcl``) reach them through the FLOW_SETTINGS variable of the make run, and each setting defaults to the value of the earlier releases.

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Value and reason
   * - place_power_worth
     - global placement and repairs
     - 1.0. Half of the clock network's load is wire between registers of one leaf or group. Placement and repairs price power, and each register is placed beside the others of its clock.
   * - apb_region
     - global placement
     - (250.0, 10.88) to (360.0, 74.88) um. The 143 pclk registers are placed beside the APB pins, since placement drew some of them 600 to 900 um into the core, the pclk tree's upper nets passed 150 ps at the typical corner and no pclk leaf input kept room for a spare flop. The region guides global placement alone.
   * - clock_clusters
     - clock tree
     - lane 0 in three parts, the other modules as in release 1.0. Lane 0's registers spread from x 700 to 2,080 um, and with two parts its western branch stood on the trunk 340 um south of its groups, so its latest register reached 3.496 ns of insertion.
   * - pad_buffer
     - clock balance
     - clkbuf_1. A pad only delays one leaf input, and clkbuf_1 gives clkbuf_2's delay for 62% of its energy an edge.
   * - balance_repair_design
     - clock balance
     - 1. Slew and capacitance are repaired on the extracted routes before the last timing repair, with the placement's margins, since one data net judged on estimated wires reached 0.754 ns at the slow corner once routed.
   * - pad_in_leaf_place
     - power balance
     - 1. A pad stands against its leaf's input, so that the feed does not cross the leaf on met1.
   * - hold_dont_use
     - power hold
     - buf_1 and clkbuf_1. No later stage sizes the hold buffers, and an x1 buffer driving a state memory's address pin 40 to 60 um away reached 0.82 ns at the slow corner.
   * - eco_room_reach
     - clock spacing
     - 10 um. A clock gate at a spacing fault may have no free site beside it, so the cells of its row may shift to make room.
   * - eco_reroute_reach
     - clock spacing
     - 3 um. A clock net routed again among held wires can keep a single-width piece far from any cell, so the nets within five met3 tracks are routed again with it.
   * - eco_supply_keep
     - clock spacing
     - 0.6 um. The router can leave a clock wire closer than its double spacing to a supply via's met3 pad and repeat the fault when routed again, so that place is kept free for the clock net's route alone.

The floorplan stage places the pins from the netlist's connections, so a changed netlist can move a pin within its region. Release 1.6's make run names release 1.0's floorplan DEF in PIN_REFERENCE, and the floorplan stage gives every signal pin the layer and box that it has there. The stage stops if a pin is missing on either side or the reference can't be read.

The ECO scripts and patches of releases 1.1, 1.4 and 1.5, and the chain that built releases 1.0 to 1.5 one on another, stay in the tree but are no longer part of ``make signoff``, ``make handoff`` or CI. They ran at commit 74045e5.

Sign-off configuration and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ric_fixes includes the same locked limits, takes the patched RTL and testbench (``eco/fixes_design.json``), and judges the spare stages' final layout. Its [frozen] table starts at release 1.0's grid stage, where the signal and supply pins and the outline are placed, and keeps pins, pin order and outline, so that chip integration keeps the abstract of releases 1.0 to 1.5. Its one goal is power, at most 95.0 mW, release 1.2's goal, on the random scenes of the workload run as in earlier releases. The workload run then codes the escapes with long carried runs, and the sustained rate that sign-off reports is the lower of the two parts.

Release 1.7
-----------

Release 1.7 changes only the core clock's tree, as an ECO on release 1.6's final database, so that every pin of the clock network keeps its transition within 0.5 ns at the slow corner. In release 1.6's tree the last trunk buffer drives all fifteen branch buffers over 1,245 um of wire (338 fF), and lane 0's first branch buffer drives five group buffers over 1,877 um (350 fF), so eighteen pins reach 0.50 to 0.555 ns at ss_100C_1v60. RTL, registers, ID, ports, pins and outline are release 1.6's.

.. list-table:: Clock buffers added by release 1.7, each a clkbuf_16
   :header-rows: 1

   * - Buffer
     - Input net
     - Loads
     - Place
   * - clk_spine_2
     - clk_root_out
     - the eight branch buffers more than 900 um from clk_trunk_1, at the register cloud's center
     - 200 um from clk_trunk_1 towards their centroid
   * - clk_branch_lane0_1_b
     - clk_trunk_1_out
     - group buffers 3 to 5 of lane 0's first cluster, cut from groups 1 and 2 along the longer side of their places
     - beside clk_branch_lane0_1
   * - clk_reach_lane0_1_1
     - clk_branch_lane0_1_b_out
     - group buffer 5, which clocks lane 0's state memory 1,350 um from the branch
     - 900 um from the branch towards it, moved south of the memory's halo

The spine driver's place makes the root net and the far branches' net about equal in estimated load (227 and 229 fF in a trial layout), and the trunk buffer keeps 230 fF. Group 5 needs the repeater because its wire from the tap, about 1,850 um with many jogs between met3 and met4 round the state memory, keeps its input over the limit from any buffer at the tap.

``make slew-gds`` builds release 1.7 in ``build/ric_slew``. Its first stage (``flow/slew_tree.tcl``, settings in ``flow/slew_config.tcl``) removes every decap and fill cell of the start, adds and connects the three buffers, legalizes them with every start cell locked, gives their nets the clock rule and layers, and lists the six touched nets. Release 1.2's power stages then run from the route on, with release 1.6's settings: the touched nets are routed again, leaves that came more than 0.15 ns early get pads, hold is repaired with every start cell held, antennas are repaired, the clock spacing stage restores double spacing and the finish stage fills the core. The balance stage skips clock buffers that drive nothing (the spares' clock buffers) and numbers its pads after release 1.6's. The fill is removed first so that the hold buffers are legalized beside their nets.

The project's clock report (``make slew-report-clock``) times both clock networks at the slow and fast corners on extracted wires. Its network slew check holds every pin from the port through the tree cells to the sinks to the clock transition limit. Each via counts with the kit's resistance per cut for the RC corner of the extraction rules (the res_high parameters at the slow corner, res_low at the fast one), since the technology LEF gives the cut layers none. The sign-off command's slew check does not hold clock-path pins to the constraints' 0.5 ns clock limit, so this check stands in for that limit.

The configuration ric_slew takes the patched RTL and release 1.6's synthesis and judges ``build/ric_slew/final``. Its [frozen] table (``signoff/ric_slew.frozen.toml``, written by ``make slew-frozen-table`` from the balance and clock spacing stages' reports) starts at release 1.6's final DEF and keeps logic, pins, pin order, outline and placement, with the leaves shifted beside their pads and the cells that the spacing stage moved as exceptions. Its goals are power at most 95.0 mW, no start cell removed, and at most 15 moved, the count that the reports give.

.. include:: prob_tables.rst
