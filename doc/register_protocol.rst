Register protocol
=================

The host reaches every register of the image through one UDP port of the Ethernet stack. Requests and responses are packets of 32-bit words at 32-bit word addresses, laid out as in IPbus version 2 as described in the dissertation on the ATLAS liquid-argon trigger readout and its 10 Gigabit Ethernet UDP stack, chapter "Ten Gigabit Ethernet UDP stack", section 9.3.8. A packet carries a packet ID. The target executes a packet with the expected ID once and keeps its response, answers a repeat of the previous ID with the kept response without executing it again, and drops every other ID. A status packet is always answered and tells the host the next expected ID, so that a host that restarts, or a target that was reset, gets back in step.

Transport
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - UDP port of the target
     - 50001 at power-up, changed by the register port register of the network group
   * - Largest request or response
     - 368 words (1,472 bytes), the UDP payload of one 1,500-byte Ethernet frame
   * - IP fragments
     - dropped and counted, never reassembled
   * - Largest number of transactions in a packet
     - 183
   * - Byte order on the wire
     - most significant byte first
   * - Destination of a response
     - source IP address and UDP port of the packet that caused it

The transaction limit follows from the packet size, because every transaction takes at least two request words and 183 such transactions fill the 367 words after the packet header. A datagram whose length is not a multiple of four bytes, or whose first word is not a valid packet header, is dropped and counted.

Packet header
-------------

Every request and every response starts with one header word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Protocol version
     - 2
   * - 27:24
     - Reserved
     - 0
   * - 23:8
     - Packet ID
     - 0 to 65,535
   * - 7:4
     - Byte-order qualifier
     - 0xF
   * - 3:0
     - Packet type
     - 0 control, 1 status, 2 re-send request

A response to a control packet repeats the request header. Packet types 3 to 15, a version other than 2 and a qualifier other than 0xF make the target drop the datagram and count it. The target does not check the reserved bits of a packet header or the info code of a request transaction. A status request of 16 words or more is answered whatever its packet ID, and a re-send request ignores the words after its header.

Transactions
------------

A control packet holds its transactions after its header. Each starts with a transaction header. A control packet of a header alone is answered by its header and, with a non-zero ID, advances the expected ID E.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Protocol version
     - 2
   * - 27:16
     - Transaction ID
     - chosen by the host, repeated in the response
   * - 15:8
     - Words
     - 1 to 255
   * - 7:4
     - Type
     - see the table of transaction types
   * - 3:0
     - Info code
     - 0xF in a request, the result in a response

.. list-table:: Transaction types
   :header-rows: 1

   * - Type
     - Name
     - Request words
     - Response words
     - Addresses accessed
   * - 0
     - Read
     - header, base address
     - header, N data words
     - base, base + 1, ..., base + N - 1
   * - 1
     - Write
     - header, base address, N data words
     - header
     - base, base + 1, ..., base + N - 1
   * - 2
     - Non-incrementing read
     - header, base address
     - header, N data words
     - base, N times
   * - 3
     - Non-incrementing write
     - header, base address, N data words
     - header
     - base, N times

N is the words field. Types 4 to 15 are not supported.

.. list-table:: Info codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x0
     - Success, every word was transferred
   * - 0x1
     - Bad header (version other than 2, unsupported type, words field 0, request shorter than the header announces) or a response that would not fit in 368 words
   * - 0x4
     - Bus error on read, because the register's domain was in reset or entered reset during the access, or the register answered with an error (unknown address, address above 0xFFFF, refused access)
   * - 0x5
     - Bus error on write, for the same reasons
   * - 0xF
     - Request

The transactions of a packet are executed one after another in packet order, and every word of a block is a separate register access in address order. Execution stops at the first transaction that fails. A failed transaction is answered by its header with the info code, and in the words field the number of words transferred before the failure (read data words follow for those). Transactions after it are neither executed nor answered, so a host finds out which transactions took effect by counting the transaction headers in the response. A transaction whose response would not fit is not executed at all. Its header is returned with code 0x1 if one word is still free, and otherwise the response ends before it.

A bus error leaves the word on which it was reported undecided, because the access may or may not have reached the register before the reset. Every word before it took effect.

When requests meet on one register
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two transactions of one packet on one address
     - Executed in packet order. A read after a write in the same packet returns the written value, and the later of two writes stays.
   * - Two packets on one address
     - Executed in the order in which the target receives them, one packet entirely before the next.
   * - Non-incrementing block on a data port (calibration table, reconstructor coefficients)
     - The port sees N accesses in order and advances its table pointer as its own register description says, once per access.
   * - Incrementing block that includes a data port
     - The port is accessed once and the following words go to the next addresses. Tables must be loaded with the non-incrementing form.
   * - Retry of a packet while its first copy executes
     - The retry waits in the header stage until the first copy commits, then gets the kept response. The host can receive two identical responses and keeps the first.
   * - Retry after the first copy committed
     - Gets the kept response. It is never executed again.
   * - Packet with the next ID while the previous one executes
     - Classified as executable and started after the previous one commits.
   * - Status request while a packet executes
     - Answered at once, with that packet counted as executed.
   * - ID 0 packet beside a numbered one
     - Executed in receive order like any other, without changing the expected ID or the kept response.
   * - Write to the reset request register and later transactions of the same packet
     - The later transactions execute before the reset, because the pulse waits for the response to leave.
   * - Access while the processing domain is in reset
     - Bus error at once, the access is not made.

Packet IDs
----------

The target holds an expected ID E and the response of the last executed control packet with a non-zero ID (the kept response). IDs run from 1 to 65,535, and the ID after 65,535 is 1. ID 0 is never expected.

.. list-table:: Handling of a received packet
   :header-rows: 1

   * - Packet
     - Target state
     - Action
   * - Status request
     - any
     - Answer with the status reply. An unsynchronized target becomes synchronized.
   * - Control, ID 0
     - any
     - Execute and answer. E and the kept response do not change.
   * - Control, ID n not 0
     - unsynchronized
     - Drop
   * - Control, ID n not 0
     - n = E
     - Execute and answer. The response is kept, E becomes n + 1.
   * - Control, ID n not 0
     - n = E - 1, a response is kept
     - Send the kept response again, without executing.
   * - Control, ID n not 0
     - any other
     - Drop
   * - Re-send request, ID n
     - synchronized, n = E - 1, a response is kept
     - Send the kept response again.
   * - Re-send request, ID n
     - any other
     - Drop

Dropped packets are counted in word 5 of the status reply. ID 0 gives no protection: a duplicated ID 0 packet executes twice, and a late response to an earlier ID 0 packet looks like the response to a later one. ID 0 is therefore used only for reads without side effects, such as polling counters.

Host rules
----------

The rules above are safe only if the host keeps its side of the protocol.

* At most one control packet with a non-zero ID is outstanding. The next one is sent after the response to the previous one.
* A retry repeats the outstanding packet word for word with the same ID, after the retry time-out.
* After a number of retries without a response, or when it starts, the host resynchronizes as described below.
* Once a status reply has shown that the outstanding packet executed, the host asks for its response only with re-send requests and never sends the control packet again.
* An ID is used again only after the IDs have come round, and no datagram lives that long in the network.
* The host compares the processing reset count of successive status replies before it trusts register values that it wrote earlier.

.. list-table:: Host timing
   :header-rows: 1

   * - Quantity
     - Value
   * - Retry time-out
     - 10 ms
   * - Retries before resynchronizing
     - 3
   * - Quiet time T\ :sub:`quiet`
     - 100 ms, at least the longest time a datagram can stay in the network (assumed figure for a dedicated link or a switched LAN)
   * - Longest execution of one packet
     - 234 us, for 366 accesses through the crossing at up to 80 cycles of 125 MHz each (one four-phase cycle through two synchronizers each way, 13 to 17 cycles, and a slave that takes its full 64 cycles), well inside the retry time-out

Resynchronization
~~~~~~~~~~~~~~~~~

The host stops sending control and re-send packets and waits T\ :sub:`quiet`, so that no earlier request of its own is left in the network. It then sends a status request, repeated at the retry time-out until a reply arrives. After the reply it waits T\ :sub:`quiet` again before it sends anything else, because a repeated status request still in flight could otherwise synchronize a target that is reset in the meantime, while an old retry is still on its way. It then acts on the reply, with n the ID of its outstanding packet.

.. list-table::
   :header-rows: 1

   * - Reply
     - Outstanding packet
     - Host action
   * - Reset flag set
     - any
     - The outcome of packet n is unknown and is reported to the application. Continue with the reply's next ID.
   * - Reset flag clear, next ID = n
     - n
     - Packet n was not executed. Send it again with ID n.
   * - Reset flag clear, next ID = n + 1
     - n
     - Packet n was executed and its response was lost. Fetch it with re-send requests for n.
   * - Reset flag clear, any other next ID
     - n
     - Not possible with a host that keeps these rules. Report an error and resynchronize.
   * - any
     - none
     - Continue with the reply's next ID.

A host that restarts has no outstanding packet and resynchronizes before its first packet. Its previous incarnation's last packet can still execute during the first quiet time, so that packet's outcome is unknown to the new host.

Status and re-send packets
--------------------------

A status request is a packet header with type 1 and packet ID 0, followed by 15 words of 0, so that the reply is no larger than the request. A status request shorter than 16 words is dropped and counted. A re-send request is a single packet header with type 2 and the ID of the wanted response.

.. list-table:: Status reply
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Packet header, type 1, ID 0
   * - 1
     - Largest packet in bytes, 1,472
   * - 2
     - Number of kept responses, 1
   * - 3
     - Packet header of the next expected packet: version 2, ID E, qualifier 0xF, type 0
   * - 4
     - Flags: bit 0 reset flag, bit 1 the target was unsynchronized when this request arrived
   * - 5
     - Dropped packets, counted since the Ethernet reset
   * - 6
     - Kept responses sent again, counted since the Ethernet reset
   * - 7
     - Processing reset count in bits 15:0, counted since the Ethernet reset and wrapping
   * - 8 to 15
     - 0

The reset flag is set by a reset of the Ethernet domains and cleared when the target executes a control packet with a non-zero ID. Answering a status request does not clear it, so the flag survives a lost reply. The processing reset count grows by one with every reset of the processing domain. It restarts at 0 with a reset of the Ethernet domains, which the reset flag reports, so a host that sees the reset flag assumes that the processing domain may have been reset as well.

Resets
------

The Ethernet domains (RGMII transmit and receive) are reset together, by an unlocked PLL_LL or by the reset request register. The receive FIFO is emptied from both sides, a packet in execution is cut off without a response, and the protocol restarts unsynchronized with E = 1 and no kept response. Registers in other domains keep their values, and the transactions that the cut packet had already executed keep their effect. A control packet with a non-zero ID is not executed again until a status request has been answered, because the retry of a packet executed just before the reset could otherwise carry exactly the ID that the target now expects.

A reset of the processing domain leaves the protocol state as it is. Its register slaves return to their reset values, accesses to them end with a bus error until the domain has left reset, and the processing reset count of the status reply grows by one.

Reset request register
~~~~~~~~~~~~~~~~~~~~~~

Every register-requested reset is a timed pulse. The request bits sit in the protocol unit, which is in the RGMII transmit domain, and are decoded there without crossing to the processing domain, so writing them never gives a bus error. A written 1 arms the pulse, a 0 has no effect, and a read returns the bits still armed. No register can hold a domain in reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain reset
     - Pulse generated in
     - Width
   * - 0
     - processing, 120 MHz
     - RGMII transmit
     - 16 cycles of 125 MHz
   * - 1
     - pixel, 80 MHz and its edge clock
     - RGMII transmit
     - 16 cycles of 125 MHz
   * - 2
     - SDRAM, 133 MHz
     - RGMII transmit
     - 16 cycles of 125 MHz
   * - 3
     - Ethernet, RGMII transmit and receive
     - processing
     - 16 cycles of 120 MHz

Armed pulses start when the transmitter has sent the last byte of the response to the packet that armed them, or has discarded that frame. The header stage classifies no packet while a reset request is in the pipeline or armed, so no packet is cut off by a pulse it did not ask for. The pulses of bits 0 to 2 are issued first. The Ethernet request then passes to the processing domain as a level that stays high until the pulse resets the RGMII transmit domain, so a processing reset in between delays the pulse but never loses it. A packet that writes bit 3 is answered normally, and its next packet finds the target unsynchronized. A host that has written bit 3 can therefore resynchronize at once instead of waiting for its retries to fail.

Request and acknowledge crossing
--------------------------------

Register slaves in the processing domain are reached from the bus master in the RGMII transmit domain through a four-phase handshake. Address, data and direction are held stable by the master while its request is high. Read data are held stable by the slave while its acknowledge is high. Each side samples the other's signal through a two-flop synchronizer.

#. The master raises request when its synchronized acknowledge is low.
#. The slave makes the access once when its synchronized request is high and its acknowledge is low, then raises acknowledge.
#. The master takes the result when its synchronized acknowledge is high and drops request.
#. The slave drops acknowledge when its synchronized request is low.

The crossing is reset by either domain's reset. The reset is asserted asynchronously on both sides at once and clears request, acknowledge and every synchronizer stage, and each side releases it through its own synchronizer. While the master sees the crossing in reset it raises no request, and an access in progress or about to start ends at once with a bus error. The slave cannot act on a request raised before a reset, because the reset clears that request on both sides together. No time-out is needed, because every loss of either clock asserts that domain's reset.

Receive pipeline
----------------

The register protocol runs in the RGMII transmit domain as a pipeline. The header stage classifies the next packet while the previous one is still executing or waiting to commit, so the header stage reads the protocol state before the commit stage writes it. Two response buffers of 368 words alternate, each in one DP16KD block RAM used as 512 words of 36 bits. One holds the kept response, and the other is the build buffer of the packet in execution.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Holds
     - Reads
     - Writes
   * - Receive FIFO
     - complete frames that passed the MAC, IP and UDP checks, with their length
     - 
     - 
   * - Header
     - the header of one packet
     - sync state, E, kept flag, kept buffer, ID in the execute and commit stages
     - sync state (status request)
   * - Execute
     - one packet, its build buffer and the bus master
     - request words
     - build buffer, reset request bits
   * - Commit
     - one finished packet, one cycle when the transmitter is free
     - 
     - E, kept flag, kept buffer, sync state
   * - Transmitter
     - one response frame
     - a response buffer or the status generator
     - starts armed reset pulses

The commit stage writes E = n + 1, marks the build buffer as kept and sets the state to synchronized for a packet with ID n not 0, then hands the buffer to the transmitter. For ID 0 it changes no state, and the transmitter sends the build buffer, which is not kept.

Bypass
~~~~~~

When the execute or commit stage holds a control packet with ID j not 0, the header stage classifies against the state that packet will leave: E = j + 1, a response kept, synchronized. That response is not ready until the commit. Without the bypass a packet with ID j + 1 would be dropped while j executes. Status replies are built from the same state.

Stalls
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stall
     - The packet in the header stage waits while
     - Reason
   * - Execute
     - the execute or commit stage is occupied, or the transmitter is sending the build buffer
     - the build buffer is chosen from the committed kept buffer and must be free
   * - Replay of the packet in flight
     - its first copy has not committed
     - its kept response is not complete
   * - Replay and status reply
     - the transmitter or the commit stage is occupied
     - the commit stage has priority at the transmitter
   * - Reset
     - a reset request is in the execute, commit or transmit stage, or an armed pulse has not been issued
     - no packet may be cut off by the pulse

The classification is made in the cycle in which the packet leaves the header stage, so a packet that waits is classified again against the state of that cycle. A packet counts as a reset request from the cycle in which its write to the reset request register is made, and an armed pulse counts as issued in its first cycle. A packet held by the reset stall therefore meets the processing domain in reset if it accesses it at once.

Departures from IPbus version 2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Departure
     - Reason
   * - One kept response, so the host has one numbered packet outstanding
     - Two 368-word buffers suffice, and the replay rule compares with E - 1 only
   * - A control packet repeating the previous ID gets the kept response, besides the re-send request
     - A host that simply repeats its packet after a time-out gets back in step, and the repeat can never execute twice
   * - After a reset the target executes no numbered control packet until it has answered a status request
     - A retry of a packet executed before the reset could carry the ID expected after it
   * - The status reply carries a reset flag and counters in place of the traffic history
     - The host needs to know whether its outstanding packet may have executed before a reset
   * - Quiet times before the status request and after its reply
     - A target that has lost its state cannot tell a stale request from a fresh one, so only the host's timing can rule stale ones out
   * - A register-requested reset starts after the response of its packet has left
     - The reset would otherwise cut off its own response, or the handshake acknowledge, and the register bus would stop
   * - Read-modify-write and configuration transactions are not supported
     - No register needs them, and there is a single host
   * - Execution stops at the first failed transaction
     - The host can tell from the response which transactions took effect

Model checking
--------------

The rules above were model-checked in Murphi before the register-bus RTL was written: a message-level model of one host and one target over a network that loses, duplicates and reorders datagrams, with target resets and host restarts, and a cycle-level model of the receive pipeline with both clocks, the crossing and the reset pulses. The run record lists their sizes and what they leave out. The following rules come from counterexamples of those models, and the last was confirmed by one.

* A repeated status request still in flight could synchronize a target that was reset after the first reply, and an old retry then executed a second time. Hence the second quiet time.
* A host that retried its control packet after a status reply had shown it executed got it executed twice once the target was reset in between. Hence re-send requests only.
* A stale retry executed again once the IDs had come round. Hence the rule that no datagram lives while the IDs come round.
* Classifying against the committed state alone dropped the packet after the one in execution. Hence the bypass.
* Starting a packet while the previous one waited in the commit stage overwrote the frame being sent. Hence the execute stall on the commit stage.
* A processing reset bit among the register slaves, or a master that ignores the crossing reset, left the master waiting for an acknowledge for ever. Hence the reset request register in the protocol unit and the bus error on reset.

Every counterexample is also a test case of the register-bus testbench.
