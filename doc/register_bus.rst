Register bus
============

The register protocol unit (``regbus``) runs in the RGMII transmit domain at
125 MHz. It takes datagrams to the register port from the stack as a word
stream, executes their transactions through its bus master, and hands
responses and status replies back to the stack. The bus master reaches the
reset request register inside the unit, the network and MAC register groups
on two local slave ports, and the register slaves of the processing domain
through the request and acknowledge crossing (``regbus_crossing``). The unit
also makes the register-requested reset pulses. The rules it implements are
those of the register protocol, and the pipeline has the stages, bypass and
stalls of its checked model.

==========================  ======  ======  ==============  ==================================================================
Port                        Dir     Width   Clock           Meaning
==========================  ======  ======  ==============  ==================================================================
clk, rst                    in      1       RGMII transmit  ``clk_rgmii_tx`` and the Ethernet reset
request_*                   in/out  as the  RGMII transmit  request stream of ``net_stack``, ``request_ready`` as described
                                    stack                   under Receive FIFO
response_*                  out/in  as the  RGMII transmit  response stream of ``net_stack``, ``response_sent`` one pulse for
                                    stack                   every frame taken
net_*, mac_*                out/in  slave   RGMII transmit  master side of the network and MAC register ports
clk_proc, rst_proc          in      1       processing
reg_*                       out/in  slave   processing      master side of the register port of ``wfs_core``
processing_reset_pulse      out     1       RGMII transmit  RESET_REQUEST bit 0, to the reset controller
pixel_reset_pulse           out     1       RGMII transmit  RESET_REQUEST bit 1
sdram_reset_pulse           out     1       RGMII transmit  RESET_REQUEST bit 2
ethernet_reset_pulse        out     1       processing      RESET_REQUEST bit 3
==========================  ======  ======  ==============  ==================================================================

The local slave ports and ``reg_*`` have the signals of the register port of
the processing domain. The master holds a request until ``*_ready`` and drops
``*_valid`` in the cycle after it, and it takes read data and ``*_error`` in
the cycle of ``*_ready``. An error answer of any slave (unknown address,
write to a read-only register, refused write) ends the transaction with the
bus error code.

Structure
---------

=========================  ==========================================================================
Module                     Contents
=========================  ==========================================================================
``regbus``                 header, execute and commit stages, transmitter, response buffers,
                           protocol state, counters, reset request register and transmit-side pulses
``regbus_receive``         receive FIFO: word store and packet list
``regbus_master``          address decode, RESET_REQUEST access, ``net_*`` and ``mac_*`` ports
``regbus_crossing``        request and acknowledge crossing to the processing domain
``regbus_ethernet_pulse``  Ethernet reset pulse in the processing domain
``regbus_bit_sync``        two-flop synchronizer of a level
``regbus_reset_sync``      two-flop reset synchronizer, asserted asynchronously
``regbus_ram``             512 x 32 block RAM with a registered read port
=========================  ==========================================================================

The unit uses three DP16KD (receive FIFO and two response buffers) and a
16-deep LUT RAM for the packet list. Its size and speed are given under
Timing. The memories carry ``no_rw_check``, because no read ever meets a write
to the same word, so no collision logic is built around the DP16KD.

Receive FIFO
------------

The receive FIFO holds whole datagrams. Every word is written to one DP16KD
(512 words), and the list entry of a datagram keeps its first word, its
length, its start in the store and its source MAC, IP address and port. A
datagram is taken from the stack only if the store has room for the whole
datagram, by the length that the stack gives with it, and the list has a free
entry, so ``request_ready`` is low only between datagrams and the stack can
drop a datagram at its first word.
Once the first word is taken, ``request_ready`` stays high until the last.
The room check is registered and cleared by every word taken, so
``request_ready`` is low for at least one cycle after each datagram.

``request_ready`` is a flip-flop, and every other signal of the stream goes
into a register before the unit acts on it. Only the length check is made on
the way in. A word is therefore written to the store two cycles after it is
taken, and its datagram enters the list one cycle after its last word. The
space seen by the room check is four cycles old, so the check is cleared for
four cycles after every word taken. Only a datagram being written can take
space, and every other change frees it.

The store counts as occupied from the oldest packet still in the header or
execute stage to the write pointer. A new datagram is taken while the occupied
words and its own add up to at most 511, so the occupied count never reaches
512, which the 9-bit pointers would read as empty. A datagram that fails the
length check below needs no room. The length is registered with the two
distances, so ``request_ready`` rises no earlier than the third cycle after a
datagram is offered, and the stack holds the datagram and its length unchanged
from its offer until its last word is taken. Datagrams behind a long packet in
execution are therefore taken as long as they fit beside it: a status request
(16 words) fits beside any packet of up to 368 words, and a re-send request or
a retry of up to 143 words beside a largest packet. A retry of a long packet
that does not fit while its first copy executes waits in the stack, which is
harmless, because it is then answered with the kept response. Sixteen list
entries fill one LUT RAM row.

A datagram whose length is not a multiple of four bytes, is 0 or exceeds
1,472 bytes is read from the stream and discarded, and the dropped counter of
the status reply grows by one.

Header stage
------------

The header stage holds the first word, length and source of one packet. It is
loaded in the cycle after it empties, and it classifies its packet in every
cycle against the protocol state or, while the execute or commit stage holds a
control packet with ID j not 0, against the state that packet will leave
(E = j + 1, a response kept, synchronized). A packet that waits is classified
again in the next cycle. The type and length checks do not depend on the
state and are made as the stage is loaded. The ID compares use a copy of the
bypassed state that is registered one cycle later. The copy is current
whenever a packet is classified, because that state changes only when a packet
leaves the header stage, which then stays empty for a cycle, and a commit
writes exactly the state that the bypass showed before it. The decision itself
is registered and acted on from the second cycle of a packet in the stage.
The action is one of drop, execute, replay and
answer.

=========================  =================================================================================
Packet                     Valid when
=========================  =================================================================================
any                        version 2 and qualifier 0xF, otherwise dropped
control (type 0)           always, the ID rules of the protocol decide
status request (type 1)    at least 16 words long, the ID is not checked
re-send request (type 2)   always, the ID rules decide
types 3 to 15              never
=========================  =================================================================================

The stalls are those of the protocol. The packet waits while the stage of
the following table is busy.

===================  ==================================================================================================
Action               Waits while
===================  ==================================================================================================
any                  a bit of RESET_REQUEST is armed, the Ethernet pulse is due, or the Ethernet request is high
execute              the execute or commit stage holds a packet, or the transmitter holds the build buffer
replay               a control packet with a non-zero ID is in the execute or commit stage, or the transmitter or the
                     commit stage is busy
answer               the transmitter or the commit stage is busy
===================  ==================================================================================================

A packet counts as a reset request from the cycle in which its write to
RESET_REQUEST is made. Until then a status request can still be answered
while it executes, and the status reply leaves ahead of its response. An
armed pulse counts as issued in its first cycle, so a packet held by the reset
stall is classified in the cycle after the pulses of bits 0 to 2 start. Its
accesses to the processing domain then end with a bus error while the domain
is in reset. A write of bit 3 holds the header stage until the Ethernet reset.

Execute stage
-------------

The execute stage reads the request words of its packet from the store, one
word a cycle, and writes the response into the build buffer. The build buffer
is the response buffer that does not hold the kept response. Word 0 of the
response is the request header. For each transaction the stage reads the
transaction header and checks it in the next cycle. A bad header, a request shorter than the
header announces, or a response that would not fit ends the packet with a
header of code 0x1 and zero words, if one response word is free. Otherwise the
stage reserves the transaction header word, reads the base address and makes
the accesses in order, each write after reading its data word. Read data are
written to the buffer as they arrive. The transaction header is written last,
with code 0x0 and N words, or at the first error with the bus error code and
the number of words transferred before it, which ends the packet.

The bus master decodes each access:

=============================  ===================================================================
Address                        Target
=============================  ===================================================================
0x0A00                         RESET_REQUEST in the unit, answered in one cycle, never an error
0x0B00-0x0BFF                  ``net_*`` port
0x0C00-0x0CFF                  ``mac_*`` port
other addresses below 0x10000  the crossing to the processing domain
0x10000 and above              bus error code without an access
=============================  ===================================================================

A write of ones to RESET_REQUEST arms the written bits and marks the packet,
whose response frame later starts the pulses. A read returns the bits still
armed.

Commit stage and transmitter
----------------------------

The commit stage holds a finished packet for as long as the transmitter is
busy and then hands it over in one cycle. For a packet with ID n not 0 it
writes E = n + 1, marks its buffer as the kept buffer, keeps its length and
makes the state synchronized. For ID 0 it changes no state.

The transmitter sends a response buffer (commit or replay) or the status
reply, reading the block RAM through a two-register pipeline that moves
when the stream moves, so it sends one word a cycle while ``response_ready``
is high. ``response_words``, the destination and ``response_control`` stay
constant through the frame. The destination is the source of the packet that
caused the frame: the executed packet, or the retry or re-send request that a
replay answers. ``response_control`` is 1 for every response buffer and 0
for the status reply. The transmitter stays busy after the last word until
``response_sent``, so every ``response_sent`` pulse belongs to the frame just
sent, and a frame that carries reset requests starts the pulses on that
pulse. A status reply takes its contents when the request is answered:
E and the flags from the state that the header stage classifies against, the
dropped and re-sent counters, and the processing reset count.

Response buffers
~~~~~~~~~~~~~~~~

Each response buffer is one DP16KD used as 512 x 32, of which 368 words are
used. The execute stage writes only the build buffer, through one register
stage, and the transmitter reads either buffer. The transmitter reads a
buffer no earlier than three cycles after its last write. The stalls keep the two apart: a packet starts only
while no stage holds a finished packet and the transmitter does not hold the
build buffer, and a replay waits until no packet is in flight.

The transmitter holds the build buffer only while it sends a response to a
packet with ID 0, because a numbered packet makes its buffer the kept one as
it commits. This stall is therefore a flag that is set when the frame starts
and cleared on ``response_sent``.

Stage timing
~~~~~~~~~~~~

In cycles of 125 MHz, with no stall:

==============================================================  ======================
Step                                                            Cycles
==============================================================  ======================
last request word taken to the packet in the header stage       2
header stage to execute (first word of the response written)    1
execute start to the first access of the first transaction      4
access in the unit (RESET_REQUEST, address 0x10000 and above)   2
access on a local port, ``*_ready`` k cycles after ``*_valid``  k + 3
next access of a block                                          1 (read), 2 (write)
last access to the commit stage                                 3
commit to the first response word                               3
==============================================================  ======================

The testbench measures 9 cycles from the last request word of a packet to its
first access (``make -C tb/unit/regbus``, seeds 1 to 3, 2026-12-21). Between
the last access of one transaction and the first
access of the next, the execute stage spends 5 cycles (close, header, check,
address, access) instead of 1.

Request and acknowledge crossing
--------------------------------

The crossing follows the four-phase handshake of the protocol. On the master
side the address, data and direction are held in registers from the start of
the access until it ends. The processing side takes them into its own
registers when it sees the request, presents them on ``reg_*`` with
``reg_valid`` until ``reg_ready``, and holds the read data and the error flag
while its acknowledge is high.

Every synchronizer of the crossing is its own module instance, so each
crossing can be found by name in the netlist:

==========================================  ====================  ===========  ==============================================
Instance (in ``u_crossing`` unless noted)   Module                Clock        Signal
==========================================  ====================  ===========  ==============================================
``u_request_sync``                          regbus_bit_sync       processing   request
``u_acknowledge_sync``                      regbus_bit_sync       transmit     acknowledge
``u_master_reset``                          regbus_reset_sync     transmit     crossing reset, transmit side
``u_slave_reset``                           regbus_reset_sync     processing   crossing reset, processing side
``u_master_view``                           regbus_bit_sync       transmit     transmit-side crossing reset, read as data
``u_processing_sync`` (in ``regbus``)       regbus_bit_sync       transmit     ``rst_proc``, for the reset count
``u_ethernet_pulse.u_request_sync``         regbus_bit_sync       processing   Ethernet reset request
==========================================  ====================  ===========  ==============================================

The address, data, direction, read data and error registers cross without a
synchronizer. They are stable for at least two cycles of the receiving clock
before they are used, because they change only while the request (or the
acknowledge) that guards them is low.

The crossing is reset by ``rst`` or ``rst_proc``. Their OR asserts both reset
synchronizers at once, which clear the request, the acknowledge and every
synchronizer stage, and each side leaves reset through its own synchronizer.
The master state machine reads the transmit-side crossing reset through two
more flip-flops (``u_master_view``), so it never sees the crossing out of
reset before the request flip-flop is. While it sees the crossing in reset
it raises no request, and an access that is starting or waiting for the
acknowledge ends with a bus error.

Bound
~~~~~

With T\ :sub:`t` = 8 ns and T\ :sub:`p` = 8.33 ns, and a slave that raises
``reg_ready`` A processing cycles after ``reg_valid``, the request reaches
``reg_valid`` within 3 T\ :sub:`p`, the acknowledge rises A + 1 T\ :sub:`p`
after ``reg_valid``, and the master sees it and drops the request within
3 T\ :sub:`t`. The return to zero takes at most 3 T\ :sub:`p` + 3 T\ :sub:`t`,
which covers the 4 to 5 cycles that the execute stage needs to start the
next access. One access therefore takes at most (A + 7) T\ :sub:`p` +
6 T\ :sub:`t` from request to request.

====================================================  ========  =========================
Slave                                                 A         Bound per access
====================================================  ========  =========================
testbench slave answering at once                     2         123 ns, 16 cycles
``wfs_regs`` (decode, read and execute cycles)        4         140 ns, 18 cycles
slowest permitted answer                              64        640 ns, 80 cycles
====================================================  ========  =========================

The testbench measures 13 to 17 cycles of 125 MHz from request to request for
accesses within a packet that its slave answered at once, the longest where a
new transaction starts. A reset of either
domain is seen by the master within 2 T\ :sub:`t` of its assertion. After the
processing reset ends, the master sees the crossing out of reset within
4 T\ :sub:`t`, and the first access reaches ``reg_valid`` within a further
2 T\ :sub:`t` + 3 T\ :sub:`p`, which the testbench measures as 9 processing
cycles after ``rst_proc`` falls. A request can never reach the slave in the
first cycle after its reset, because the reset clears the request on both
sides and the request then passes two synchronizers.

Reset pulses
------------

RESET_REQUEST bits 0 to 2 are 16-cycle pulses of the transmit clock, made by
registers of the unit and taken straight to the reset controller. They start
in the cycle after ``response_sent`` for the frame of the packet that armed
them, and the armed bits are cleared then. Bit 3 waits until those pulses have
ended and then raises the Ethernet request, a level that stays high until the
Ethernet reset clears it. ``regbus_ethernet_pulse`` synchronizes the level to
the processing clock and makes one 16-cycle pulse, then waits for the level
to fall before it can make another. A processing reset clears the generator
but not the level, so it delays the pulse and never loses it.

The reset controller asserts each domain's reset asynchronously from its pulse,
exactly as from an unlocked PLL, and releases it on the third edge of the
domain's own clock after the pulse ends. The Ethernet pulse resets both RGMII
domains.

The processing reset count of the status reply counts the rising edges of
``rst_proc`` after a two-flop synchronizer that holds 1 through an Ethernet
reset. A processing reset still in progress when the Ethernet domain leaves
reset is therefore not counted, and the reset flag of the status reply covers
it.

Verification
------------

``make -C tb/unit/regbus`` builds the unit, the reset controller and a bench
wrapper under Verilator and runs every case of ``tests/cases/regbus`` and the
unit cases in ``tests/cases/regbus_unit`` with a C++ testbench. The unit cases
cover the address decode, malformed datagrams and transactions, a response
that does not fit, a request that fills the store so that the datagrams behind
it wait, the pixel and SDRAM pulses, two reset bits in one write and an
Ethernet reset in mid-access. The testbench plays the host and the network from the case
files. It drives the transmit clock at 125 MHz, the processing clock at
120 MHz (8,333 ps) and the oscillator at 25 MHz. The pixel, SDRAM and receive
domains of the reset controller share these clocks. Its behavioural models
are:

* a stack that streams each datagram, takes responses with a stall in one
  cycle of eight, holds the start of four responses in ten for 1 to 64 cycles
  and of one in ten for 200 to 1,538 cycles (a frame of the transmit
  arbiter), and pulses ``response_sent`` 66 + 4 w cycles after a frame of w
  words,
* a processing register slave with SCRATCH at 0x0003, cleared by
  ``rst_proc``, answering after 0 to 59 extra cycles and with an error for
  any other address,
* PLL locks of the processing and RGMII domains, dropped for 1 us by a
  ``reset`` event.

Every response is decoded into the notation of the case files and compared,
including its destination and ``response_control``. Status replies are
compared in words 0 to 4 and 7 to 15, and in words 5 and 6 where a case gives
the counts (the unit cases do, the protocol cases do not). The testbench also checks the stream rules, that no register request
reaches the slave while the processing domain is in reset, that the slave's
request is held until ``reg_ready``, the width of every reset pulse and that
every pulse starts on ``response_sent``. In every cycle it compares each
register that stands in for a wider expression with that expression: the
registered decision of the header stage, its copy of the bypassed state, the
reset stall, the build buffer stall, the busy flag of the execute stage and the
registered address decode of the bus master. When the first word of a datagram
is taken, it measures the room in the store again from the live pointers and
fails if the occupied words and the datagram's own exceed 511 or no list
entry is free.

The same target first runs a four-state simulation under Icarus
(``tb_regbus_reset.sv``), which fails if a control output of the unit is
unknown during reset or in the 400 cycles after it. It was seen to fail with
the reset of ``request_ready`` removed.

A ``quiet`` event lets 10 us pass instead of the host's 100 ms, because the
target holds no timer. A ``deliver NAME during pulse`` packet is delivered at
once, waits in the header stage for the pulse, and its first access must fall
within the processing reset pulse. For ``deliver NAME after pulse`` the case
runs twice. The first run measures the cycle in which the master first sees
the crossing out of reset after the pulse and the latency from the packet's
last word to its first access. The second run holds the last word back so
that the first access starts in exactly that cycle, and fails if it does not.
Because the response to the packet before it can arrive too late, the words
of the placed packet are streamed ahead and only its last word is held.

``make -C tb/unit/regbus coverage`` runs the same cases with line coverage.
With seed 1 the build, which also holds the reset controller and the bench
wrapper, reaches 751 of 761 points (2026-12-21). Every line of
``regbus`` and its modules is reached except five, the reset branch of the
crossing master while it waits for the previous acknowledge to fall.

``make -C tb/unit/regbus plant`` copies the RTL, plants one fault at a time
and runs the listed cases with seeds 1 to 10 until one fails. A fault that
needs the stack to hold a response for a long time shows only on the seeds
where it does, so one seed is not enough.

======================  ==========================================================  ===============================
Plant                   Fault                                                       Case that fails (first seed)
======================  ==========================================================  ===============================
no-bypass               the header stage reads E only from the committed state      next_during_execution (1)
execute-beside-commit   a packet starts while another waits in the commit stage     id0_back_to_back (6)
no-reset-stall          the header stage ignores armed reset requests               reset_processing_by_register (1)
no-bus-error            the master ignores the crossing reset while waiting         processing_reset_mid_access (1)
pulse-before-response   the pulses start while the response is still being sent     reset_processing_by_register (1)
decision-on-load        the decision is acted on in the cycle the stage is loaded   next_during_execution (1)
read-without-setup      a read starts before its address is decoded                 next_during_execution (1)
replay-executes         a repeat of the previous ID is executed again               retry_replayed (1)
build-buffer-free       a frame for ID 0 does not hold the build buffer             id0_back_to_back (1)
room-window             the room check forgets a word taken three cycles before     none, missed
======================  ==========================================================  ===============================

Nine of the ten are caught (``make -C tb/unit/regbus plant`` at ``fc33341``),
and the make target fails on the tenth. The room-window fault shows only when a
datagram is offered in the first two cycles after the last word of the one
before, because the room check waits for a datagram offered for two cycles.
No case offers one that soon after the one before, and the stack's request
buffer, which is released a cycle after a datagram's last word and must then
receive the next frame, cannot.

Timing
------

The unit runs at 125 MHz, and it is timed alone at 166 MHz to leave a third
in hand for the full image. The runs below were made on 2026-12-21 with the
out-of-context rule of the flow, one run per seed::

    make ooc OOC_MODULES=regbus OOC_FREQ=166 SEED=1 \
        OOC_FILES="rtl/regbus/regbus_bit_sync.sv rtl/regbus/regbus_reset_sync.sv \
        rtl/regbus/regbus_ram.sv rtl/regbus/regbus_receive.sv rtl/regbus/regbus_master.sv \
        rtl/regbus/regbus_crossing.sv rtl/regbus/regbus_ethernet_pulse.sv rtl/regbus/regbus.sv"

In the first full-device place and route of the image, ``clk_rgmii_tx`` was
limited by the receive FIFO, on the path from the accept and room decision
into the store write address. The accept decision starts at the stack's
``request_valid``, which is not timed out of context, so the unit alone does
not show that path. ``make -C tb/unit/regbus context`` therefore also places
the MAC, the stack and the unit together (``tb/unit/regbus/network_path.sv``)
with the same rule, so that the paths between them are timed. Every stream
input is now registered first, and ``request_ready`` is a flip-flop. Alone, the
unit failed on seed 2, where the
stall logic of the header stage fed the state of the execute stage through
five LUTs and 5.0 ns of routing, and barely passed on seed 3, where the
transmitter compared its index with the frame length less one. The deepest
paths were removed as follows:

* the header stage keeps one registered flag per decision, decodes the packet
  class as it is loaded, and compares IDs with a registered copy of the
  bypassed state,
* the build buffer stall and the busy flag of the execute stage are flags of
  their own,
* the transmitter keeps the index of the last word from the start of a frame
  and returns its read index to 0 after the last word, so the start of a frame
  no longer reaches the index,
* the execute stage decides the last access of a transaction one access
  ahead, and the receive FIFO decides the count limit one word ahead.

=======================  ==============  ==============  ==============  ==============
Run                      clk, seed 1     clk, seed 2     clk, seed 3     ``clk_proc``
=======================  ==============  ==============  ==============  ==============
before                   174.03 MHz      153.61 MHz      167.08 MHz      316.7 MHz
after                    172.59 MHz      180.44 MHz      169.52 MHz      314.2 MHz
=======================  ==============  ==============  ==============  ==============

``clk_proc`` is the lowest of the three seeds. The deepest path found by
``tools/logic_depth.py`` in the synthesized unit fell from 6.5 to 5.1 levels.
After the changes every seed is limited by a path without logic, from the
output of a block RAM into the register that takes it, here on seed 1:

.. code-block:: text

    5.79 ns, 4.26 logic and setup, 1.53 routing, 3 steps
    from g_buffer[0].u_buffer.memory.0.0
    4.26 ns   4.26  clk-to-q g_buffer[0].u_buffer.memory.0.0
    5.79 ns   1.53  routing  buffer_data[54]

The inferred DP16KD has no output register, and its 4.26 ns clock-to-output
leaves 1.76 ns for one route at 166 MHz, so this is the ceiling of the unit as
long as its memories are inferred. The route alone decides the figure. A run
of the same logic from an earlier edit of the source (seed 2, 166.94 MHz)
shows how far it moves between placements. The unit synthesizes to 1,116
LUT4, 1,923 flip-flops, 166 CCU2C, 37 TRELLIS_DPR16X4 and 3 DP16KD, against
1,102 LUT4 and 1,722 flip-flops before.

The runs of the three units together (2026-12-21) used the stack as last
committed, and their transmit clock is ``clk_tx``:

=======================  ==============  ==============  =================================================
Run                      seed 1          seed 2          Worst path
=======================  ==============  ==============  =================================================
before                   123.44 MHz                      stack's request slot through ``request_bytes``
                                                         and the length check to the write enable of the
                                                         packet list, 8.10 ns
after                    132.86 MHz      139.10 MHz      ``net_addr`` of the bus master through the read
                                                         decode of the stack's network registers to
                                                         ``net_rdata``, 7.53 ns and 7.19 ns
=======================  ==============  ==============  =================================================

The receive path is gone from the top of the list, and what now limits the
transmit clock lies in the stack's register group, which answers a request
in the cycle after it sees it. Both figures meet 125 MHz but not 166 MHz. The
processing clock of the stack's telemetry builder reached 147.23 and
160.82 MHz in the same runs. The full image has not been placed again.
