Raker-RIC interface
===================

This document gives what is seen at the ports and registers of ``ric``. The bit stream and packet format are in the specification (Raker-RIC specification, Coding).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     -
     - west, southwest corner
     - core clock, 80 MHz
   * - rst_n
     - in
     - 1
     - async
     - west, southwest corner
     - core reset, active low
   * - dsp_valid
     - in
     - 1
     - clk
     - west
     - DSP beat valid
   * - dsp_ready
     - out
     - 1
     - clk
     - west
     - DSP beat accepted when valid and ready are both high
   * - dsp_data
     - in
     - 64
     - clk
     - west
     - channel 4k+i in bits 16i+15 to 16i, status in the top two bits of each sample
   * - dsp_last
     - in
     - 1
     - clk
     - west
     - marks beat 63 of a firing
   * - mac_valid
     - out
     - 1
     - clk
     - east
     - packet word valid
   * - mac_ready
     - in
     - 1
     - clk
     - east
     - word taken when valid and ready are both high
   * - mac_data
     - out
     - 32
     - clk
     - east
     - packet word
   * - mac_last
     - out
     - 1
     - clk
     - east
     - last word of a frame
   * - pclk
     - in
     - 1
     -
     - south
     - APB clock, 40 MHz nominal, any period from 25 ns to 400 ns (2.5 to 40 MHz)
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - paddr, psel, penable, pwrite, pwdata, pstrb, pprot
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - pclk
     - south
     - APB4 request
   * - prdata, pready, pslverr
     - out
     - 32, 1, 1
     - pclk
     - south
     - APB4 response
   * - irq
     - out
     - 1
     - pclk
     - south
     - interrupt, active high, level
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - south
     - bypasses reset synchronizers, deselects the macros
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk, pclk
     - south
     - scan chains, chain 7 on pclk

Port budgets, drivers and loads are in the specification's limits: the DSP stream 5.0 ns each way and the MAC stream 6.8 ns each way on clk, APB and irq 11.3 ns on pclk, and in shift mode 25% of the 50 ns period on every port. Every port is driven by sky130_fd_sc_hd__buf_4 and loaded with 10 fF.

DSP stream
----------

A beat is taken on each rising clk edge at which dsp_valid and dsp_ready are both high. dsp_ready comes from a register. dsp_data, dsp_valid and dsp_last go straight into a two-entry skid buffer, so dsp_ready may fall one cycle after the buffer fills and a beat offered in that cycle is still taken. dsp_valid may be raised or dropped in any cycle, and dsp_data and dsp_last are read only in a cycle in which a beat is taken.

dsp_ready is low while rst_n is asserted, until the configuration has been copied after rst_n is released, while CTRL.ENABLE is 0 and no firing is in progress, and whenever the lanes or packet buffers are full. A firing is in progress from the cycle in which the input stage starts it until its last beat is taken, which for a firing longer than 64 beats is the discarded beat with dsp_last. The input stage starts a firing when the firing's first beat is at the head of the skid buffer and CTRL.ENABLE is 1, and a configuration transfer applies to the first firing that it starts after the core holds the transfer. Up to two beats of the next firing can already be in the skid buffer when a transfer with CTRL.ENABLE 0 arrives. They wait there and are coded once ENABLE is 1. The input stage accepts at most one beat every eight cycles on average, so at the nominal rate of one beat every 20 cycles dsp_ready is high whenever the block is not stalled by the MAC.

MAC stream
----------

A word is taken on each rising clk edge at which mac_valid and mac_ready are both high. Once mac_valid is high, mac_valid, mac_data and mac_last hold until the word is taken. mac_ready may change in any cycle and is used without a register, so no word is lost or repeated at any pattern of mac_ready. mac_valid is low while rst_n is asserted and until the configuration has been copied after release.

Frames on the stream are packets, each ending with mac_last on its CRC word, and the one-word end marker 0x5249FFFF that follows every release of rst_n. Packets are sent in firing order, one per firing, with no gap words. Inside a packet mac_valid stays high from the header word to the CRC word.

Registers
---------

Registers are 32 bits wide at word addresses. paddr bits 1:0 are ignored. pprot is ignored. pready is low while presetn is asserted or being released and high otherwise, so every access completes without wait states. An access to an address not listed completes with pslverr high, reads 0 and writes nothing. A write to a read-only register (RO in the table) completes with pslverr high and writes nothing from release 1.4, and a read of it completes with pslverr low. pstrb selects the bytes written in RW fields and has no effect on pslverr. Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52494304
     - identification: 0x52494301 in release 1.0, 0x52494302 in releases 1.1 to 1.3, 0x52494303 in release 1.4, 0x52494304 in release 1.5
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ENABLE: the core accepts firings
   * - 0x008
     - INTERVAL
     - RW
     - 0x00000000
     - bits 15:0: restart every N firings, 0 never
   * - 0x00C
     - COMMAND
     - WO
     - 0
     - bit 0 RESTART: write 1 to restart at the next firing boundary; reads 0
   * - 0x010
     - STATUS
     - RO
     - 0x00000000
     - bit 0 CONFIG_PENDING: a configuration transfer is waiting or in flight
   * - 0x014
     - PACKETS
     - RO
     - 0
     - packets counted since the last rst_n, as last reported. The core counts a packet when its CRC word enters the four-word output queue, so the count can lead the packets that the MAC has taken by one
   * - 0x018
     - FRAMING
     - RO
     - 0
     - bits 15:0 firings with a framing error since the last rst_n, as last reported. The core counts one when the header of a flagged packet enters the output queue
   * - 0x020
     - INT_STATUS
     - RW1C
     - 0
     - bit 0 PACKET: a status transfer took PACKETS across a multiple of 2^SHIFT (see Packet interrupt rate); bit 1 FRAMING: FRAMING changed; bit 2 ERROR: an APB transfer completed with pslverr high (from release 1.5, see Bus errors)
   * - 0x024
     - INT_ENABLE
     - RW
     - 0
     - bits 2:0 enable the causes of INT_STATUS (bit 2 from release 1.5)
   * - 0x028
     - INT_RATE
     - RW
     - 0
     - bits 3:0 SHIFT: INT_STATUS.PACKET is set once every 2^SHIFT packets (from release 1.1)

Release 1.1 differs from release 1.0 only in the ID value and the INT_RATE register. In release 1.0 the offset 0x028 is not listed, so an access to it completes with pslverr high, and INT_STATUS.PACKET behaves as in release 1.1 with SHIFT at 0. Releases 1.2 and 1.3 have the registers of release 1.1. Release 1.4 differs from release 1.3 only in the ID value and in the response to a write to ID, STATUS, PACKETS or FRAMING, which completes with pslverr low in releases 1.0 to 1.3. Reads of these registers are unchanged. Release 1.5 differs from release 1.4 only in the ID value and in bit 2 of INT_STATUS and INT_ENABLE, which read 0 and ignore writes in releases 1.0 to 1.4.

irq is high while any bit of INT_STATUS is set together with its INT_ENABLE bit. It comes from a register. PACKETS and FRAMING are copies of the core's counters, brought over by status transfers. They wrap and are cleared only by rst_n (a transfer after presetn brings the core's current values). Reading them in the cycle of an update returns either the old or the new value.

Bus errors
----------

INT_STATUS.ERROR records that the block answered an APB transfer with pslverr high: an access to an address that is not listed, or a write to a read-only register. Many bus bridges drop a slave error, and the bit lets the firmware learn of it through irq. A transfer that completes with pslverr high sets ERROR at the pclk edge that ends its access phase, so ERROR reads 1 from the next cycle, and a read of INT_STATUS in the next transfer returns it. irq follows one cycle later when INT_ENABLE bit 2 is set. A write to INT_STATUS with pstrb bit 0 and pwdata bit 2 high clears ERROR at the edge that ends its access phase, and a write with pstrb bit 0 low leaves it as it is. The response of every transfer is that of release 1.4.

pslverr comes from a register that holds its value from the access phase of a transfer to the setup phase of the next, and ERROR is set at every edge at which pslverr is high. The idle cycles after a failing transfer therefore set ERROR again, which cannot be seen, because a clear takes a write to INT_STATUS, and that write completes without error and takes pslverr low in its setup phase, ahead of the edge at which it clears. A set and a clear of ERROR can never fall on the same edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - APB
     - pslverr
     - INT_STATUS.ERROR
     - irq (INT_ENABLE bit 2 set)
   * - n
     - setup phase of a write to ID
     - 0
     - 0
     - 0
   * - n+1
     - access phase, completes
     - 1
     - 0
     - 0
   * - n+2
     - idle or the next setup phase
     - 1
     - 1
     - 0
   * - n+3
     - any
     - as the next transfer answers
     - 1
     - 1

Packet interrupt rate
---------------------

Each status transfer brings the core's packet count and a flag that says whether the count changed since the previous transfer. A transfer whose flag is set sets INT_STATUS.PACKET if some bit of PACKETS at or above bit SHIFT differs between the value before the transfer and the value that it brings. In other words, PACKET is set by the transfer that takes PACKETS across a multiple of 2^SHIFT, counting the wrap from 0xFFFFFFFF to 0 as such a crossing. A transfer whose flag is low updates PACKETS and sets nothing.

With SHIFT at 0 every transfer that brings a new count sets PACKET, which is the behaviour of release 1.0. With SHIFT at 1 PACKET is set by the transfer that brings PACKETS to or past an even value, and with SHIFT at 15 to or past a multiple of 32,768. A transfer that brings several packets sets PACKET once if any multiple of 2^SHIFT lies in the step, so no multiple is missed. A transfer is captured at the pclk edge at which PACKETS takes its new value, and it sets PACKET at the next edge. The SHIFT used is the value held before the capture edge. Status transfers start more than 4 pclk plus 4 clk cycles and at most 6 pclk plus 6 clk cycles apart, so PACKETS and FRAMING show a change of the core's counters within 9 pclk plus 6 clk cycles, and an INT_STATUS bit that the transfer sets follows one pclk cycle later.

Configuration transfers
-----------------------

A write to CTRL or INTERVAL, or a write of 1 to COMMAND.RESTART, launches a configuration transfer of CTRL and INTERVAL as they are after the write. If a transfer is in flight, the new one waits for it to finish and then carries the values current at that time. Several writes while a transfer is in flight cause one more transfer. The core applies a transfer at the start of its next firing, which is a restart firing. STATUS.CONFIG_PENDING is high from the write until the transfer has been acknowledged. The transfers after either reset do not set it. If no transfer is waiting or in flight, the core holds the written values within 2 pclk plus 3 clk cycles of the write's completion, and CONFIG_PENDING falls within 5 pclk plus 3 clk cycles. Otherwise the core holds them within 6 pclk plus 9 clk cycles, and CONFIG_PENDING falls within 10 pclk plus 9 clk cycles. pstrb bit 0 gates COMMAND.RESTART and the INT_STATUS clear. A write to CTRL or INTERVAL launches a transfer even with pstrb zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two configuration writes in quick succession
     - both values reach the core in order, or only the second; the core never applies a mix of the two
   * - APB write to INT_STATUS in the cycle that a status transfer sets a bit
     - the set wins: the bit stays 1
   * - Configuration transfer arriving in the middle of a firing
     - applied to the next firing that the input stage starts, as a whole; the current firing is coded with the old configuration. With CTRL.ENABLE 0 the next firing waits, with up to two of its beats in the skid buffer
   * - Configuration transfer arriving as the first beat of a firing is taken
     - the firing has not started, so the transfer applies to it. With CTRL.ENABLE 0 it waits in the skid buffer, and once ENABLE is written to 1 it is coded as a restart firing
   * - Configuration transfer that the core takes at the edge at which the input stage starts a firing
     - the firing starts with the values held before that edge, and the transfer applies to the next firing
   * - rst_n while a configuration transfer is in flight
     - the transfer completes or is dropped; the copy after release brings the current values. The first status transfer after rst_n brings PACKETS = 0 and FRAMING = 0 with their flags low, so it sets no INT_STATUS bit
   * - Write to INT_RATE that completes at the capture edge of a status transfer
     - the transfer is judged with the SHIFT held before the write; the written SHIFT applies from the next transfer
   * - Write of one to INT_STATUS.PACKET that completes at the capture edge of a status transfer or at the edge after it
     - if the transfer sets PACKET under the rule above, the bit is 1 after the write (the set lands at the edge after the capture and wins over a clear there); otherwise the write clears it
   * - Write to INT_RATE while packets flow
     - the next multiple of the new 2^SHIFT that PACKETS passes sets PACKET, so the first interval after the write is 1 to 2^SHIFT packets; the intervals after it are exactly 2^SHIFT packets
   * - A status transfer that brings more than one packet
     - PACKET is set once if any multiple of 2^SHIFT lies in the step from the old PACKETS to the new one, and PACKETS reads the new count
   * - rst_n alone while packets flow
     - the core clears its counters; the status transfers until the configuration copy has been applied carry no flag, so PACKETS falls to 0 without setting PACKET; SHIFT and INT_STATUS keep their values
   * - presetn alone while packets flow
     - SHIFT, INT_STATUS, INT_ENABLE and PACKETS return to 0; transfers with their flag low may come first and bring the core's count without a set; the first transfer with its flag set sets PACKET by the rule on the step from the count held then, with SHIFT at 0 unless INT_RATE has been written since
   * - presetn while a configuration transfer is in flight
     - the core receives either the old transfer's values whole or none; the reset values follow
   * - dsp_last early, late or missing
     - see Framing in the specification; the packet is flagged and the next firing is a restart
   * - Both packet buffers full and mac_ready low
     - the lanes stall and dsp_ready falls; nothing is dropped
   * - Lanes writing one packet buffer in the same cycle
     - round-robin arbitration; the order of writes is free, the contents are fixed by address
   * - Write to a read-only register in the first pclk cycle after presetn is released
     - the access completes once pready is high, at the earliest at the fourth rising pclk edge after release, with pslverr high, and writes nothing
   * - Write to a read-only register in the cycle in which a status transfer updates PACKETS or FRAMING
     - the write completes with pslverr high and writes nothing. The transfer's update is not lost. PACKETS and FRAMING take the values that it brings, and it sets INT_STATUS bits as it would without the write
   * - Write of one to INT_STATUS.ERROR as the transfer right after a failing one
     - ERROR is set at the end of the failing transfer and again at the end of the write's setup phase, and the write clears it at the end of its access phase. ERROR reads 0 afterwards
   * - Failing transfer right after a write of one to INT_STATUS.ERROR
     - the write clears ERROR at the end of its access phase, and the failing transfer sets it again at the end of its own access phase, two cycles later
   * - Write of one to INT_STATUS.ERROR that itself fails (paddr bits 11:6 not zero)
     - the address is not listed, so nothing is written, the write completes with pslverr high and sets ERROR
   * - Failing transfer while ERROR is already set
     - ERROR stays 1. Its count of failures is not kept
   * - Write to INT_ENABLE bit 2 while ERROR is set
     - irq follows the new enable one cycle after the write completes, since irq comes from a register
   * - Write to INT_STATUS with pwdata bit 2 high and pstrb bit 0 low
     - ERROR, PACKET and FRAMING are left as they are
   * - presetn in mid-traffic while ERROR is set
     - ERROR, INT_ENABLE, pslverr and irq return to 0 at once. A transfer cut by presetn does not set ERROR, and its response is lost
   * - Failing access in the first pclk cycle after presetn is released
     - the access completes once pready is high, at the earliest at the fourth rising pclk edge after release, with pslverr high, and sets ERROR at the end of that access phase
   * - Write with pstrb at 0
     - to a read-only register or an address not listed, pslverr is high as with any other pstrb. To a RW register or COMMAND, pslverr is low and no field is written, but a write to CTRL or INTERVAL still launches a configuration transfer

Reset and start-up
------------------

After rst_n is released the core asks the pclk side for its configuration. It asks 96 clk cycles after its reset synchronizer has released, so that a status transfer cut by the reset has ended on the pclk side, and the copy is applied at most 102 clk cycles plus 5 pclk cycles after rst_n is released (1.4 us at the nominal clocks). dsp_ready and mac_valid stay low until the copy has been applied. The first word on the MAC stream is then the end marker 0x5249FFFF, whatever CTRL.ENABLE the copy brings, and the first packet is a restart packet with firing sequence number 0. If presetn is held while rst_n is released, the copy is sent once presetn has been released.

In the first cycle after rst_n is released, dsp_ready is low and a beat offered is not taken. pready comes from a register reset by the synchronized presetn. It rises at the third rising edge of pclk after presetn is released, counting from the first edge that follows the release by the recovery time of the synchronizer, so the first APB access completes at the earliest at the fourth. An access to INT_RATE in the first pclk cycle after presetn is released completes like any other access once pready is high, and a write to it in the first clk cycle after rst_n is released is taken, since pclk registers are not reset by rst_n.
