Ethernet stack
==============

The stack (``net_stack``) sits between the MAC and the register protocol in
the RGMII transmit domain and handles one byte per 125 MHz cycle. The receive
parser reads every frame that the MAC passes, answers ARP requests and ICMP
echo requests, and hands datagrams for the register port to the register
protocol. The transmit arbiter builds every frame that leaves, from six
sources: register responses, ARP replies, announcements of the own addresses,
ICMP echo replies, telemetry datagrams and readout lines. The network register
group and its counters are part of the stack. The telemetry builder runs in
the processing domain on the tap ports of the core and passes finished
datagrams to the transmit domain through the telemetry FIFO. Telemetry
datagrams and readout lines are copied whole into a record buffer of the
transmit domain before they ask for the link. The ports are listed in *Host
interface units*, section Stack.

==========================  ===================================================================
Module                      Contents
==========================  ===================================================================
``net_receive``             receive parser, echo and request buffers, ARP reply request,
                            request stream
``net_transmit``            arbiter, header builder, response buffer, record buffer and its
                            copier, announcements
``net_registers``           network register group, staged and active settings, NET_APPLY,
                            counters
``net_telemetry_builder``   telemetry datagram from the taps, processing domain
``net_telemetry_fifo``      two datagrams from the processing to the RGMII transmit domain
``net_prefetch``            block RAM reader with a four-word queue
``net_bit_sync``            two-flop synchronizer
``net_reset_sync``          reset synchronizer, asserted asynchronously
==========================  ===================================================================

Addresses
---------

The defaults of the addresses and ports are those of *Host interface units*,
section Addresses. Every address, port and TLM_CONTROL exists twice, as the
staged copy that the host writes and reads back and as the active copy that
the stack uses. Both copies take their defaults from the configuration and
have no reset, so an Ethernet reset keeps them.

The own MAC address, IP address and register port become active when bit 0 of
NET_APPLY has been written, in the cycle in which ``response_sent`` is pulsed
for the next response that answers a control packet and whose first word
reaches the stack after the NET_APPLY write. That is the response to the
packet that wrote NET_APPLY, so it still leaves from the old addresses, and a
status reply sent in the meantime does not apply them. A response of an
earlier packet that is replayed between the write and the new response would
apply the addresses early, so the host sends no retry of an earlier packet
between the NET_APPLY write and its response.

The telemetry destination, the telemetry and readout ports and TLM_CONTROL
become active when bit 1 of NET_APPLY has been written, in the first cycle in
which the transmitter is idle between two frames. The arbiter grants no frame
in that cycle or the next, and every frame reads the active settings in the
cycle after its grant, so a datagram never carries a mix of old and new
fields. A datagram that is waiting at the apply leaves with the new settings,
or is dropped uncounted if the new TLM_CONTROL turns telemetry off.

A readout line whose line number is 0 loads the active destination MAC, IP
address and readout port into a held destination when it is granted, and the
lines after it are sent to the held destination until the next line 0. A
readout therefore keeps the destination that was active at its first line for
all 240 lines. The held destination is forgotten at an Ethernet reset, and the
first line after the reset loads it as a line 0 would.

Announcements
-------------

After every Ethernet reset and every apply of the own addresses, the stack
sends one gratuitous ARP request to the broadcast address. Its sender and
target protocol addresses are the active IP address, its sender hardware
address is the active MAC address and its target hardware address is 0. It is
not counted.

The MAC takes a frame without a link and drops it, and after an Ethernet reset
the PHY is held in reset for 10 ms, so the first announcement after a reset is
always dropped. The stack sees such a drop because the MAC then takes the first
byte in the cycle after the frame was offered, where a frame that leaves waits
for its preamble with ``tx_busy`` high. A dropped announcement is offered
again when the MAC's ``link_up`` rises, and otherwise 2^20 cycles (8.39 ms)
after the drop, until one leaves with a preamble.
An apply during the wait ends it, and the announcement leaves at once with
the new addresses.

Receive
-------

The parser takes one byte a cycle and keeps ``rx_ready`` low for three cycles
after the last byte of every frame, in which the fields are compared, the
rules are applied and the frame is decided. A frame is classified once it has
ended, so a frame that is cut short or has a wrong length is never half taken.
The rules are applied in this order, and the first that fails decides the
counter:

=====  =====================================================================  =====================================
Step   Frame is taken further if                                              Counter on failure
=====  =====================================================================  =====================================
1      the destination MAC address is the active one or broadcast             NET_DROP_ADDRESS
2      the EtherType is 0x0806 (ARP) or 0x0800 (IPv4)                         NET_DROP_PROTOCOL
3a     ARP: 28 bytes or more, hardware type 1, protocol 0x0800, lengths 6     NET_DROP_PROTOCOL
       and 4, operation 1 (request), target IP address the active one
4a     ARP: no ARP reply is waiting                                           NET_RX_TAKEN and NET_DROP_BUSY
3b     IPv4: destination IP address the active one                            NET_DROP_ADDRESS
4b     IPv4: version 4, header length 5, header checksum good, total length   NET_DROP_HEADER
       20 or more and no larger than the frame after the Ethernet header
5b     IPv4: more-fragments flag clear and fragment offset 0                  NET_DROP_FRAGMENT
6b     IPv4: an ICMP echo request (type 8, code 0), or UDP to the active      NET_DROP_PROTOCOL
       register port
7b     IPv4: total length 28 or more, and for UDP a UDP length from 8 to      NET_DROP_HEADER
       the total length less 20
8b     IPv4: its buffer was free when its payload started                     NET_DROP_BUSY, and NET_RX_TAKEN for
                                                                              an echo request
=====  =====================================================================  =====================================

This is the order of *Host interface units*, section Receive. The type and
code of step 6b are frame bytes 34 and 35 and the port is bytes 36 and 37. A
field that lies beyond the IP total length is not checked there, and the frame
then fails step 7b. An ARP request or echo request that fails step 4a or 8b
has lost its reply for a full reply buffer, and it counts as taken and in
NET_DROP_BUSY. Every other frame is counted in exactly one counter. The six
receive counters therefore add up to the frames read from the MAC plus the
replies lost this way.

A frame that passes every step is counted in NET_RX_TAKEN. Bytes after the IP
total length are Ethernet padding and are ignored, and so are bytes of the IP
payload after the UDP length. The UDP checksum and the checksum of an echo
request are not checked, because the MAC has already checked the FCS. Frames
larger than 1,514 bytes without FCS do not reach the stack, because the MAC
drops them.

The payload of an echo request (the ICMP message) is written into the echo
buffer, which is the reply buffer of the echo reply, and the payload of a
register datagram (the UDP length less 8 bytes) into the request buffer, each
as it arrives, packed into 32-bit words with the first byte in bits 31:24 and
the last word padded with zeros. A buffer holds one frame. It is claimed in
the byte before the payload (byte 33 or 41), so a frame that finds it busy
then fails step 8b even if it is freed before the frame ends. The echo buffer
is freed when its reply has been sent and the request buffer a cycle after its
datagram has been passed on. Register datagrams therefore never hold an echo
request back.

The request stream gives ``request_bytes`` (0 to 1,472) and the source MAC
address, IP address and UDP port of the datagram with every word of it,
unchanged from the cycle in which its first word is offered until its last
word is taken, which the register protocol's room check relies on. A
datagram without payload goes on as one zero word with ``request_bytes`` 0,
which the register protocol drops and counts as a bad header. The stream holds
its words while ``request_ready`` is low, which keeps the request buffer busy,
so a register protocol that stops taking words makes the stack drop further
register datagrams with NET_DROP_BUSY. A register datagram whose payload
starts while the one before it is still being passed on is dropped as well.

Transmit
--------

The arbiter starts a frame only when the whole frame is ready: a reply waits
in its buffer, a response has been received completely, an announcement is due,
or a telemetry datagram or readout line is in the record buffer. A frame is
never interrupted, so a source waits at most for the frame in progress and the
sources above it. Sources are served in this order:

========  ===============  ==========================================  ================
Priority  Source           Destination                                 Source port
========  ===============  ==========================================  ================
1         register         ``response_mac``, ``_ip``, ``_port``        register port
          response
2         ARP reply        sender of the request
3         announcement     broadcast
4         ICMP echo reply  sender of the request
5         telemetry        TLM_DEST_MAC, TLM_DEST_IP, TLM_DEST_PORT    TLM_DEST_PORT
6         readout line     held destination and readout port           readout port
========  ===============  ==========================================  ================

This is the order of *Host interface units*, section Transmit, with ARP
replies ahead of announcements and echo replies. Echo requests at line rate
can hold telemetry back until the FIFO is full, and its datagrams are then
dropped and counted.

While the MAC's ``transmit_hold`` is high, an RGMII receive calibration owns
the transmitter and the MAC takes no frame of the stack. The telemetry sender
then takes each datagram out of the telemetry FIFO without sending it and
counts it in TLM_DROPPED, so no stale telemetry is sent after the calibration.
Every other source waits for the MAC.

Every IPv4 header that the stack sends has type of service 0, identification
0, the don't-fragment flag, TTL 64 and a computed header checksum. The source
is the active MAC and IP address. UDP checksums are 0. An echo reply repeats
the total length, identifier, sequence number and data of its request, with
type 0 and an ICMP checksum computed over the reply as it was received. An ARP
reply has operation 2 and carries the active addresses as sender and the
requester as target. Frames shorter than 60 bytes are padded by the MAC.

The source's fields and the active settings are loaded in the cycle after the
grant. The header is built in the six cycles that follow, while the payload
reader fetches its first words, and then leaves byte by byte. ``tx_valid`` is
high from the first byte to the last, and the payload reader always holds the
next word, so ``tx_ready`` may fall anywhere without a gap in the frame. The
MAC holds ``tx_ready`` low during the preamble. The source is released in the
cycle after the last byte. The grant is registered, so it shows the sources of
the cycle before, and the arbiter skips the first idle cycle after a frame, so
that a released source is never granted again. The next frame is granted three
cycles after the last byte at the earliest, while the MAC still sends the FCS.

A readout line whose destination is none (IP address 0) is granted like any
other. In the load cycle its buffer is freed instead, nothing is sent, and the
line is counted in READOUT_DROPPED instead of READOUT_SENT. Whether the line
has no destination is registered in every cycle from the slot's first-line
flag, the held destination and the active settings. A load always follows an
idle cycle that starts it, and none of these changes at the end of that cycle:
the slot turns only in the finish or load cycle of a readout line, a granted
slot is full and is not written, and the settings change only in an idle cycle
that starts nothing. The unit bench asserts at every readout load that the
register equals the flag computed in that cycle; the assertion was seen to fail
with the register taken from the held destination alone. The worst RGMII
transmit path of ``38aad8c`` seed 4 (116.54 MHz) ran from the slot's flag
through the active settings' flag, placed with the settings, back into the
slot flags, with 6.3 ns of route.

``response_sent`` is pulsed in the first cycle after the last byte of a
response in which ``tx_busy`` is low, which is after the FCS and the
interframe gap. The response buffer takes no new response until then. A
response whose ``response_words`` is 0, above 368 or different from the number
of words up to ``response_last`` is dropped, and ``response_sent`` is pulsed
for it as well.

Record buffer
-------------

The record buffer is one block RAM of 512 words. Words 0 to 255 hold one
telemetry datagram, and words 256 to 383 and 384 to 511 hold two readout lines.
A copier fills it one record at a time, telemetry first, and the transmitter
reads it like the other payload memories. A record in the buffer no longer
depends on the domain that wrote it, so a processing or SDRAM reset never cuts
a frame in the MAC.

A telemetry datagram is copied when the FIFO shows a committed datagram,
telemetry is on and the telemetry part of the buffer is free. The copier reads
the 171 words, writes each two cycles later, and then releases the datagram in
the FIFO and offers the copy to the arbiter. The release is a register, because
the FIFO's read pointer and valid flag sit with its memory: on the committed
seed of ``0773817`` (123.44 MHz) the flag crossed to the transmitter and the
release crossed back in one cycle. The FIFO takes the release a cycle later
and still shows the released datagram in the cycle after it, which the copier
masks, so a datagram is released once. The bench asserts that no release
follows a release in the next cycle; test ``telemetry_off_waiting``, which
turns telemetry off while three datagrams wait, fails on it with the mask
removed. When the FIFO shows no datagram in
any cycle of the copy, its read side has been reset, and the copy is abandoned
without a release. While telemetry is off, the FIFO's datagrams are released
without a copy and a datagram in the buffer is dropped, neither of them
counted.

A readout line is copied when ``readout_record`` is high and the next line
slot is free. ``readout_ready`` is high for the whole copy and depends on the
copier's state only, never on ``tx_ready``. The words are stored as they leave:

=======  ================================  ====================================
Word     Contents                          From the record
=======  ================================  ====================================
0        ``{16'h0002, frame}``             type, bits 31:16 of word 0
1        ``{line, count}``                 bits 15:0 of word 0, 31:16 of word 1
2        ``{number, flags}``               bits 15:0 of word 1, 31:16 of word 2
3..122   ``{4'd0, x even, 4'd0, x odd}``   words 3 to 122, masked
=======  ================================  ====================================

A record that ends early is completed with zero words, so the halves that it
did bring keep their places (the line in word 1, the number in word 2), and
the words of a record longer than 123 words are taken and discarded. A record
cut after its second word thus has a number with a clear flag, against the
rule of the readout datagram. The capture path never sends one, because its
FIFO commits only whole records. The
capture path must keep ``readout_record`` high from the first word of a record
until its last word is taken. If it falls before that, the record was cut by a
reset of the capture path, and the copy is abandoned and its slot stays free.
The two slots are filled and sent in turn, so one line is copied while the
other is sent. A readout frame is 534 bytes, 4.46 us on the link with
preamble, FCS and gap, so a whole stored frame of 240 lines takes at least
1.07 ms.

Network registers
-----------------

An access is registered in the cycle in which ``net_valid`` rises and decoded
in the cycle after, because the bus master is placed apart from the stack. A
counter is read in the next cycle and the answer follows, so ``net_ready``
rises four cycles after ``net_valid``. The twelve counters from NET_RX_TAKEN to READOUT_DROPPED share
one adder and a 16-word distributed RAM. Events set a pending bit, and a scan
adds one pending event per cycle over the twelve counters. The scan reads a
counter in one cycle and writes the sum in the next, so an event is in its
counter within 14 cycles. The scan waits in a cycle in which a counter is
read, and a read in that time can return the value before the event. A
counter reads 0 from the Ethernet reset until its first event.

Telemetry
---------

Both taps pass one register at the input of the builder. The builder collects
the slope pair records of a frame as they pass on the slope tap. It keeps two
banks and puts a record into the bank of the frame number's lowest bit
(context bits 15:0), so the slopes of frame n+1 can arrive before the packet
of frame n. A bank holds the frame number, the set and lane overrun of the
frame end, the number of pairs, the edge and flat flags as nine 32-bit words in
a distributed RAM (edge in bits 31:16, flat in 15:0), and the slopes in a block
RAM at ``{bank, pair}``. A record with a frame number other than the bank's
starts the bank afresh, which is decided while the record is in the input
register. A frame abort record empties its bank. A flag word is read in one
cycle and written back in the next, and a record for the same word right
behind it takes the word from the write.

On the packet tap the builder keeps ``p[0]`` and decides on ``p[1]``:

* a watchdog packet (``p[1]`` bit 5) and any packet while telemetry is off
  (active TLM_CONTROL bit 0, synchronized into the processing domain) give
  nothing, and nothing is counted;
* otherwise the datagram needs a free FIFO slot and an idle builder, or it is
  dropped whole and counted in TLM_DROPPED.

A datagram that is built takes the commands ``p[2]`` to ``p[97]`` from the
packet tap as they pass and writes them to words 123 to 170 of its slot. After
``p[97]`` it writes the 246 fields of the type, frame number, flags, count,
edge and flat words and slopes, one field a cycle, through a registered write
port, and commits the datagram with its last word, 251 processing cycles
(2.1 us) after ``p[97]`` is on the tap. The count is the number of pair records
of the frame, and slopes beyond it are 0. If the bank does not hold the
packet's frame with its frame end (after a processing reset, for example), the
datagram carries the packet's flags and commands with count 0 and zero edge,
flat and slope words.

The telemetry FIFO holds two datagrams of 171 words in one block RAM, 256 words
a slot. Its pointers count datagrams, are Gray coded and pass through two-flop
synchronizers, and the write pointer moves only when a whole datagram is
committed. A datagram is opened when the builder claims it on ``p[1]`` and
counts only if it is committed while still open. A reset of either side
closes it, so the builder, which an Ethernet reset does not stop, finishes a
cut datagram without committing it, and the next datagram starts at a record
boundary. A drop in the processing domain toggles a flag whose synchronized
edges are counted in TLM_DROPPED. The read side's valid flag is a register,
set from the read pointer after the cycle's release and the synchronized write
pointer, so the transmitter's release and the flag form no loop within a
cycle (the worst RGMII transmit path of ``7155807`` seed 2, 120.80 MHz, ran
through that loop); a datagram becomes valid one transmit cycle later than
from the pointers directly, and a released one is never valid again.

A telemetry frame is 726 bytes. Without a flood of echo requests it waits at
most for a response, an ARP reply, an announcement and an echo reply of up to
1,514 bytes each and the frame in progress, about 40 us. The record buffer and
the FIFO hold three datagrams together, so datagrams are dropped only if the
link is held for longer than three frame periods.

Buffers
-------

=====================  ===========================  ====================  ======================================
Buffer                 Size                         Memory                Need
=====================  ===========================  ====================  ======================================
echo, request buffers  2 x 512 words of 32 bits     2 DP16KD              an echo request of 1,480 bytes
response buffer        512 words of 32 bits         1 DP16KD              368 words
record buffer          256 + 2 x 128 words of 32    1 DP16KD              171 words and 2 x 123 words
                       bits
telemetry FIFO         2 x 256 words of 32 bits     1 DP16KD, two clocks  2 x 171 words
slopes                 2 x 128 words of 32 bits     1 DP16KD              2 x 112 pairs
edge and flat flags    2 x 16 words of 32 bits      distributed RAM       2 x 9 words
counters               16 words of 32 bits          distributed RAM       12 counters
=====================  ===========================  ====================  ======================================

Resets
------

The Ethernet reset restarts the whole stack except the telemetry builder and
the settings. The echo and request buffers, the ARP reply, the response buffer, the
record buffer and the request stream are emptied, a frame in progress is cut
off, a pending apply is forgotten and the counters restart at 0. The staged
and active addresses and ports and TLM_CONTROL keep their values, the held
readout destination is forgotten, and an announcement is due. While the reset
lasts, ``rx_ready``, ``tx_valid``, ``request_valid``, ``response_ready``,
``readout_ready`` and ``net_ready`` are low, and an access in the first cycle
after it is served normally.

The processing reset restarts the telemetry builder. A datagram that it was
building is never committed. Frame numbers start again at 0, so the banks are
emptied as well. A datagram in the record buffer is sent whole, and a copy
from the FIFO in progress is abandoned.

The telemetry FIFO is reset by either reset, asserted asynchronously on both
sides and released through each side's own synchronizer. Each side passes an
alive flag to the other through a two-flop synchronizer and takes no transfer
until both sides are out of reset, so a datagram is either whole in the FIFO
or not there at all. Datagrams that wait in the FIFO are lost with either
reset.

A reset of the capture path ends the readout, and a line that was being copied
is abandoned. Lines already in the record buffer are sent.

Unit test
---------

``make -C tb/unit/net_stack`` builds a Verilator model of ``net_stack`` with a
bench in C++ that plays the MAC on both sides (eight cycles of preamble, FCS,
padding and a 12-byte gap on transmit, optional gaps on receive and stalls on
transmit, and a link-down mode in which every frame is taken at once and
dropped), the register protocol, the capture path (including a record cut by a
capture reset) and the processing taps, with the processing clock at 120 MHz.
Scripts come from ``run.py``, which checks every frame byte for byte against
``stack_reference.py``, a reference written from the interface documents, and
reads every counter at the end. Announcements are checked by their own test
and set aside in the others. The bench itself fails the run when a port takes
a transfer in reset, ``tx_valid`` falls inside a frame, ``readout_ready``
changes when ``tx_ready`` alone is inverted in the same cycle, or a register
access is not answered in 64 cycles. ``make -C tb/unit/net_stack plant`` plants
each fault of the table below in its own copy of the RTL and passes only when
the test of that row fails on it.

=====================  ===================================================================  =============================================
Test                   Checks                                                               Planted fault
=====================  ===================================================================  =============================================
arp                    reply to a request for the own address, none for a foreign one       ARP reply with operation 1
icmp                   echo replies with 0, 1 and 1,472 data bytes, receive gaps, stalls    ICMP checksum not inverted
drops                  bad checksum, total length too large and too small, header length    more-fragments flag ignored
                       6, two fragments, foreign MAC and IP (also with a bad checksum and
                       as a fragment), EtherType, port, echo reply
register               request words and source for 0 to 1,472 bytes, response frame,       ``response_sent`` without waiting for tx_busy
                       ``response_sent`` after the gap, full request buffer counted busy,
                       echo request not held back by it, malformed response
apply                  staged read-back, no apply at a status reply, apply at the end of    apply tagged by any response
                       the control response, traffic on the new addresses
telemetry              four masks (0 to 112 pairs), watchdog packet, overlapping frames,    edge and flat words swapped
                       aborted frame, telemetry off
telemetry_full         fourth datagram dropped and counted while the link is held           FIFO full at three instead of two
telemetry_off_waiting  telemetry off while one datagram is held and two wait: all three     copier's mask of the released datagram removed
                       dropped uncounted, the next one after it is on again sent
telemetry_reset        Ethernet reset with the FIFO full, processing reset with the FIFO    read side not reset by the processing reset
                       pointers away from 0
priority               order of five sources after a held frame, readout interleaved        telemetry and ICMP priorities swapped
                       with telemetry and responses under transmit stalls
readout_records        a record of 100 words, one of 130 words, then a whole one            short record not completed
readout_numbers        header fields at full width, number 0, unknown number, pixel         halves of word 2 swapped, and apart from it a
                       nibbles masked, records of 1, 2, 3 and 64 words, whole and cut       stale number in a record cut after word 0
                       records in turn
reset                  Ethernet reset inside a received and inside a sent frame, echo       receive byte position not reset
                       request right after, access in the first cycle after, address
                       kept, counters cleared
proc_reset             processing reset while a datagram is completed, frame 0 again        builder fill not reset
registers              defaults, unknown addresses, write to a counter refused              counter writes accepted
record_cut             Ethernet reset while a datagram is completed, processing reset       datagram committed without being open
                       while a copied datagram is in the MAC, readout record cut by a
                       capture reset
staged                 staged telemetry settings inactive until NET_APPLY bit 1, readout    settings active at once
                       keeps the destination of its first line
keep                   staged and active addresses, destination, ports and TLM_CONTROL      active IP address reset by the Ethernet reset
                       kept through an Ethernet reset, a staged address applied after it,
                       first readout line after it sent to the active destination
announce               one announcement after the reset, after an apply (behind the         no announcement after a reset
                       response) and after another reset, a dropped one sent again after
                       2^20 cycles
drop_order             frames that break several rules, UDP length inside the total, ARP    echo request without a buffer not counted taken
                       and echo requests with full reply buffers, counts add up
readout_none           lines without destination dropped and counted, a destination set     held destination not none at a first line
                       in mid-readout used from the next first line
=====================  ===================================================================  =============================================

Timing
------

The stack runs at 125 MHz and is timed alone out of context a third faster,
at 166 MHz, with both of its clocks constrained to that figure. The telemetry
builder's own target is 160 MHz, a third above the processing clock. The runs
used seeds 1 and 2 side by side on 2026-12-21::

   make ooc BUILD=build/<folder> SEED=<seed> OOC_MODULES=net_stack OOC_FREQ=166 \
       OOC_FILES="rtl/net/net_bit_sync.sv rtl/net/net_reset_sync.sv rtl/net/net_prefetch.sv
                  rtl/net/net_registers.sv rtl/net/net_receive.sv rtl/net/net_telemetry_builder.sv
                  rtl/net/net_telemetry_fifo.sv rtl/net/net_transmit.sv rtl/net/net_stack.sv"

=========================  ==========  ==========  ==========  ==========
MHz                        clk seed 1  clk seed 2  clk_proc 1  clk_proc 2
=========================  ==========  ==========  ==========  ==========
before (as committed)      150.90      154.15      160.05      161.52
after                      171.38      185.08      173.64      188.68
=========================  ==========  ==========  ==========  ==========

Before, the worst paths were the response length check (the response word
counter through an adder and a compare into ``response_bad``, 6.63 ns on seed
1) and the echo data sum (a byte position compare selecting the addend of a
27-bit adder, 6.49 ns on seed 2). The logic depth of other paths in the parser,
the arbiter and the register read was close behind, at six to seven LUT levels.

The parser now sets its byte flags (header sum, echo sum, payload start and
end) a byte ahead, sums the echo data a cycle behind the bytes with the carry
going around, and takes three cycles after the last byte for the field
compares, the rules and the decision. ``rx_ready`` is a register. The
response length is counted down from ``response_words``, the source is
released in a cycle of its own after the last byte and the grant is
registered. The register group decodes an access as it registers it, reads a
counter in a cycle of its own and registers the response's first word before
the apply tag. The builder passes its taps through a register, decides
whether a record starts its bank afresh while the record waits there, and
updates a flag word over two cycles with the new word forwarded to the record
behind.

The worst paths left are from the block RAM outputs to their first register,
4.26 ns of clock-to-output in the report and up to 1.6 ns of routing (the
telemetry FIFO into ``telemetry_r`` on seed 1, 5.84 ns). Yosys maps DP16KD
without its output register, so these paths have no logic left to remove.
Seeds 3 and 4 of the same design reached 177.75 and 167.90 MHz on ``clk`` and
187.79 and 167.93 MHz on ``clk_proc``. Seed 4 is limited by the load of a
frame's fields from its source (5.96 ns, five LUT levels), so the margin at
166 MHz is small on some placements. Hold was met on every seed. The record
buffer and its copier cost one DP16KD. The separate echo and request buffers,
which replaced two shared payload slots, cost none, and the stack went from
2,982 to 2,924 LUT4 and from 3,035 to 3,650 flip-flops.
