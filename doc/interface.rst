=======================================
Wavefront sensor image: interface
=======================================

Registers
=========

Addresses are 32-bit word addresses. The groups from 0x0000 to 0x09FF are
register slaves of the processing domain, reached through the request and
acknowledge crossing of the register protocol. The reset request register,
the network group and the MAC group are in the RGMII transmit domain beside
the bus master. A read of a write-only register returns 0. Bits not listed
read as 0 and are ignored on write. Unknown addresses and writes to read-only
registers give an error response. W1 bits act when written with 1 and read as
0. Sticky bits are cleared by writing 1 (W1C). A refused write (an address
register written beyond its range, WATCHDOG written with 0, an idle-buffer
write while its swap is pending, a close while the camera is lost, and the
other refusals listed with each group) gives an error response and sets the
refused-write flag. CAL_ADDR, REF_ADDR, REC_ADDR and WATCHDOG check their field
and ignore the bits above it, while CAP_FRAMES and CAP_READ_FRAME check the
whole word. A data port wraps to address 0 after its last address.

Identity
--------

=======  =============  ====  =========================================================================================
Address  Name           Type  Contents
=======  =============  ====  =========================================================================================
0x0000   ID_VERSION     R     0x0001_0000, image version 1.0
0x0001   ID_BUILD       R     build number given at synthesis
0x0002   ID_CAPABILITY  R     bit 0 correlator, 1 reconstructor, 2 reference builder, 3 Ethernet stack, 4 SDRAM capture
0x0003   SCRATCH        RW    32 bits with no effect, 0 after a processing reset
=======  =============  ====  =========================================================================================

Camera
------

=============  ================  ======  ===================================================================================================
Address        Name              Type    Contents
=============  ================  ======  ===================================================================================================
0x0100         CAM_STATUS        R       bit 0 camera PLL locked, 1 aligned, 2 pixel clock active, 3 camera lost
0x0101         CAM_CONTROL       W1      bit 0 realign
0x0102         CAM_TRIM          RW      delay taps, lane l in bits ``8l + 6`` to ``8l``, 0 after configuration, kept through a processing reset
0x0103         CAM_FRAMES        R       good frames since the processing reset
0x0104         CAM_ERRORS        R       bits 15:0 malformed frames, bits 31:16 aborted frames
0x0105         WATCHDOG          RW      watchdog time in microseconds, 1 to 65,535, default 625
0x0106         CAM_SCAN_CONTROL  W1, RW  W1 bit 0 scan all four lanes, W1 bit 1 abort, RW bits 10:8 frames per tap K (2 to 7, default 4), bit 12 apply the result to CAM_TRIM (default 1), bit 13 skip the automatic scan after configuration (default 0)
0x0107         CAM_SCAN_STATUS   R       bit 0 busy, 1 done, 2 failed, bits 7:4 lanes with no window, 11:8 lanes with a cut window, 15:12 lanes with no repeating pattern, 19:16 lanes with too few transitions, bit 20 last scan automatic, 21 camera declared lost during the last scan, 22 lanes moved by one bit
0x0108-0x010B  CAM_WINDOW0-3     R       lane ``l``: bits 6:0 first and 14:8 last passing tap of the chosen run, 22:16 tap set
0x0110         CAM_CC            RW      bits 3:0 levels of CC4 to CC1 (bit 0 is CC1), default 0
0x0111         UART_DIVISOR      RW      bit time in processing cycles, 16 to 65,535, default 12,500
0x0112         UART_TX           W       bits 7:0 byte to send, refused while the transmit FIFO is full
0x0113         UART_RX           R       bit 8 byte valid, bits 7:0 oldest received byte, which the read removes
0x0114         UART_STATUS       R/W1C   bits 4:0 transmit FIFO level, 12:8 receive FIFO level, sticky 16 framing error, 17 receive overflow
=============  ================  ======  ===================================================================================================

The eye scan of the camera lanes is described in the chapter "Start-up
measurements", section "Camera lane eye scan". A scan request (bit 0) is
refused while the loop is closed, a scan runs, the camera is lost, a capture
is armed or storing, or before the receiver has reported its first result
after a processing reset. A CAM_SCAN_CONTROL write with K of 0 or 1 is refused
whatever its other bits. A write with bits 0 and 1 set aborts and starts
nothing, and an abort while no scan runs has no effect. While a scan runs,
the automatic one included, CAM_TRIM writes, loop closes and capture arms are
refused. A scan that ends with apply set writes CAM_TRIM, and a host CAM_TRIM
write executed in that cycle is refused. During a scan no frame reaches the
core, so the camera is declared lost and watchdog packets hold the commands.

Geometry
--------

=============  ===============  ====  ===============================================================================
Address        Name             Type  Contents
=============  ===============  ====  ===============================================================================
0x0200-0x0204  MASK0-MASK4      RW    idle-set mask, word w holds subapertures 32w to 32w + 31 (MASK4 bits 15:0 only)
0x0205         MASK_ACTIVE_CNT  R     enabled subapertures of the active set
=============  ===============  ====  ===============================================================================

Calibration
-----------

=======  ========  ====  ============================================================
Address  Name      Type  Contents
=======  ========  ====  ============================================================
0x0300   CAL_ADDR  RW    pixel index 0 to 57,599, incremented by every CAL_DATA write
0x0301   CAL_DATA  W     18-bit table word
=======  ========  ====  ============================================================

The table comes up at offset 0 and gain 1.0 (0x00100 in every word).

Reference
---------

=======  ===========  ====  ===============================================================
Address  Name         Type  Contents
=======  ===========  ====  ===============================================================
0x0400   REF_ADDR     RW    0 to 143, incremented by every REF_DATA write
0x0401   REF_DATA     W     14-bit signed pixel to the idle buffer
0x0402   REF_CONTROL  W1    bit 0 swap request, bit 1 build start
0x0403   REF_STATUS   R     bit 0 active buffer, 1 swap pending, 2 build busy, 3 build done, 4 build failed
0x0404   REF_BUILD    RW    bits 7:0 subaperture, bits 11:8 L (N = 2 ** L frames)
=======  ===========  ====  ===============================================================

Reconstructor
-------------

=======  ===========  ====  ===========================================================================
Address  Name         Type  Contents
=======  ===========  ====  ===========================================================================
0x0500   REC_ADDR     RW    ``i * 224 + j``, incremented by every REC_DATA write
0x0501   REC_DATA     W     18-bit signed coefficient to the idle set
0x0502   REC_CONTROL  W1    bit 0 swap request
0x0503   REC_STATUS   R     bit 0 active set, 1 swap pending, bits 15:8 enabled count of the active set
=======  ===========  ====  ===========================================================================

Loop
----

=============  ============  ====  =================================================
Address        Name          Type  Contents
=============  ============  ====  =================================================
0x0600         LOOP_CONTROL  W1    bit 0 close, bit 1 open, bit 2 integrator reset
0x0601         LOOP_STATUS   R     bit 0 closed
0x0602         SLOPE_SCALE   RW    18-bit signed, 14 fractional bits, default 16,384
0x0700-0x075F  LEAK0-LEAK95  RW    18-bit leak of output i, default 131,072 (1.0)
0x0780-0x07DF  GAIN0-GAIN95  RW    18-bit gain of output i, default 0
=============  ============  ====  =================================================

Capture
-------

=============  ====================  ======  ==============================================================================================
Address        Name                  Type    Contents
=============  ====================  ======  ==============================================================================================
0x0800         CAP_CONTROL           W1      bit 0 arm, bit 1 abort, bit 2 readout request
0x0801         CAP_FRAMES            RW      frames to capture, 1 to 582, default 1
0x0802         CAP_STATUS            R       bit 0 capturing (armed or storing), 1 reading out, 2 last request refused, 3 ended by camera loss, 4 ended by abort, 5 SDRAM ready and calibrated, 6 ended by SDRAM reset, bits 25:16 complete frames
0x0803         CAP_READ_FRAME        RW      stored frame to read out, 0 to 581
0x0804         CAP_FIFO_PEAK         R       largest capture FIFO fill in words since the last arm
0x0805         CAP_READ_LINES        R       lines of the current or last readout handed to the sender
0x0806         SDRAM_CAL_CONTROL     W1, RW  W1 bit 0 calibrate, W1 bit 1 apply SDRAM_CAL_SETTING0 to 3, RW bit 8 manual mode (the next initialization applies the settings), default 0
0x0807         SDRAM_CAL_STATUS      R       bit 0 busy, 1 setting from a window in every lane, 2 no window, 3 window cut, 4 manual setting in use, 5 verify failed, bits 15:8 shortest run of the lanes in taps
0x0808-0x080B  SDRAM_CAL_BYTE0-3     R       byte lane ``n``: bits 6:0 first and 14:8 last passing tap of the chosen run, 22:16 tap in use, 25:24 read point in use (0 for 7, 1 for 7.5, 2 for 8), bit 26 run reaches tap 0, 27 run reaches tap 127, 28 no window
0x080C-0x080F  SDRAM_CAL_SETTING0-3  RW      byte lane ``n``: bits 6:0 tap, 9:8 read point, default tap 50 at point 7.5
=============  ====================  ======  ==============================================================================================

Arming while a readout runs, a readout request while a capture runs, a readout
request for a frame at or above the complete count, arming before the SDRAM has
finished its initialization and read calibration, arming or a readout request
while SDRAM_CAL_STATUS bit 2 or 5 is set and bit 4 is clear, arming while the
camera eye scan runs, and a CAP_CONTROL write with more than one of bits 0 to 2
set are refused. The refusals of the SDRAM calibration registers are listed in
the chapter "Start-up measurements", section "SDRAM read calibration". A refused request gives an error response, sets
CAP_STATUS bit 2 and the refused-write flag, and changes nothing else. An
accepted arm clears the complete count and bits 2 to 4 and 6.

=================================================  =======================================================================
Request                                            Outcome
=================================================  =======================================================================
arm while a capture is armed or storing            refused
arm while the camera is lost                       accepted, and the capture ends at once with bit 3 and no frame
abort while no capture runs                        no effect, no error
readout request while a readout runs               refused
CAP_FRAMES or CAP_READ_FRAME written while busy    accepted, and used by the next arm or readout request only
abort in the last line of a frame                  the frame counts only if its last word was written to the SDRAM first
=================================================  =======================================================================

A frame counts as complete when its last word has been written to the SDRAM.
The capture state, the count of complete frames and the readout live in the
SDRAM domain, and the capture group reads them through a crossing, so a
processing reset neither ends nor forgets a capture or a readout. A readout
cannot be cut short except by a reset of the SDRAM domain.

Status
------

=======  =============  ====  =================================================================================================================================================
Address  Name           Type  Contents
=======  =============  ====  =================================================================================================================================================
0x0900   STATUS_STICKY  W1C   bit 0 camera lost, 1 loop opened by loss, 2 lane overrun, 3 launch late, 4 refused write, 5 refused set, 6 malformed frame, 7 pixel FIFO overflow
0x0901   FRAME_NUMBER   R     frame number of the last packet launched
=======  =============  ====  =================================================================================================================================================

Resets
------

=======  =============  ====  ==========================================================================
Address  Name           Type  Contents
=======  =============  ====  ==========================================================================
0x0A00   RESET_REQUEST  W1    bit 0 processing, 1 pixel, 2 SDRAM, 3 Ethernet, read back as the bits still armed
=======  =============  ====  ==========================================================================

The register is part of the register protocol unit. The pulses it requests
are described with the register protocol.

Network
-------

=======  =================  ====  =========================================================================
Address  Name               Type  Contents
=======  =================  ====  =========================================================================
0x0B00   NET_MAC_HIGH       RW    staged MAC address bytes 0 and 1 (first on the wire in bits 15:8)
0x0B01   NET_MAC_LOW        RW    staged MAC address bytes 2 to 5 (byte 2 in bits 31:24)
0x0B02   NET_IP             RW    staged IP address, first byte in bits 31:24
0x0B03   NET_REG_PORT       RW    staged register protocol port in bits 15:0
0x0B04   NET_APPLY          W1    bit 0 own addresses active after the response has left, bit 1 telemetry settings active at the next datagram
0x0B05   TLM_DEST_MAC_HIGH  RW    staged telemetry destination MAC bytes 0 and 1, default 0
0x0B06   TLM_DEST_MAC_LOW   RW    staged telemetry destination MAC bytes 2 to 5, default 0
0x0B07   TLM_DEST_IP        RW    staged telemetry destination IP address, default 0 (none)
0x0B08   TLM_DEST_PORT      RW    staged telemetry UDP port in bits 15:0, also the source port, default 50,002
0x0B09   TLM_READOUT_PORT   RW    staged readout UDP port in bits 15:0, also the source port, default 50,003
0x0B0A   TLM_CONTROL        RW    staged, bit 0 telemetry on, default 0
0x0B10   NET_RX_TAKEN       R     frames taken by ARP, ICMP or the register protocol
0x0B11   NET_DROP_ADDRESS   R     frames dropped for a foreign MAC or IP destination
0x0B12   NET_DROP_PROTOCOL  R     frames dropped for an unsupported EtherType, protocol, port or ARP target
0x0B13   NET_DROP_HEADER    R     IPv4 frames dropped for a bad version, header length, total length, checksum, or ICMP or UDP length
0x0B14   NET_DROP_FRAGMENT  R     IPv4 fragments dropped
0x0B15   NET_DROP_BUSY      R     frames dropped because the register protocol input or reply buffer was full
0x0B16   NET_ARP_REPLIES    R     ARP replies sent
0x0B17   NET_ICMP_REPLIES   R     ICMP echo replies sent
0x0B18   TLM_SENT           R     telemetry datagrams sent
0x0B19   TLM_DROPPED        R     telemetry datagrams dropped for lack of FIFO room, behind one still being completed, or during the sweep of an RGMII calibration
0x0B1A   READOUT_SENT       R     readout datagrams sent
0x0B1B   READOUT_DROPPED    R     readout datagrams dropped because no destination was set
=======  =================  ====  =========================================================================

Counters are 32 bits, wrap, and restart at 0 with an Ethernet reset. The
staged registers read back what was written. Their active copies and the
written values keep their contents through an Ethernet reset and return to
their defaults only at configuration.

MAC and PHY
-----------

=======  ==================  ====  =======================================================================================
Address  Name                Type  Contents
=======  ==================  ====  =======================================================================================
0x0C00   PHY_CONTROL         W1    bit 0 PHY reset, a 10 ms low pulse on the PHY reset pin that starts 100 us after the write
0x0C01   LINK_STATUS         R     from the RGMII in-band status: bit 0 link up, bits 2:1 speed (0 10, 1 100, 2 1000 Mb/s), bit 3 full duplex
0x0C02   MDIO_COMMAND        W     bits 31:30 operation (1 write, 2 read), 25:21 PHY address, 20:16 register, 15:0 write data, refused while busy
0x0C03   MDIO_STATUS         R     bit 31 busy (also while RGMII_CAL_STATUS bit 0 is set), bits 15:0 data of the last read
0x0C04   RGMII_CAL_CONTROL   RW    bit 0 calibrate (write 1, reads 0), bits 12:8 PHY address for the loopback (default 1), bit 16 skip the calibration after an Ethernet reset (at configuration 1 when ``RGMII_CALIBRATE`` is 0, else 0)
0x0C05   RGMII_CAL_STATUS    R     bit 0 busy (from an Ethernet reset with bit 16 clear, or from an accepted request, until the calibration ends), 1 setting from a window, 2 no window (build default in use), 3 no frame came back at any tap, 4 window cut, 5 host delay write reverted, bits 15:8 frames dropped during host delay moves (saturating at 255)
0x0C06   RGMII_RX_DELAY      RW    bits 6:0 tap, bit 8 pairing (build default tap 40, pairing 0), written by the calibration
0x0C07   RGMII_RX_WINDOW     R     longest passing run of the last calibration: bits 6:0 first and 14:8 last tap, 22:16 centre, bit 24 pairing
0x0C10   MAC_RX_GOOD         R     frames received with a good FCS and a length of 64 to 1,518 bytes
0x0C11   MAC_RX_FCS_ERROR    R     frames dropped for a bad FCS or a receive error symbol
0x0C12   MAC_RX_RUNT         R     frames shorter than 64 bytes dropped
0x0C13   MAC_RX_OVERSIZE     R     frames longer than 1,518 bytes dropped
0x0C14   MAC_RX_OVERFLOW     R     frames dropped because the receive frame FIFO was full
0x0C15   MAC_RX_WRONG_SPEED  R     frames dropped because the link is not at 1000 Mb/s
0x0C16   MAC_TX_FRAMES       R     frames sent
=======  ==================  ====  =======================================================================================

After an Ethernet reset the MAC holds the PHY reset pin low for 10 ms and then
releases it. The PHY must send the RGMII in-band status, because frames are
received and sent only while it shows the link up at 1000 Mb/s. A frame that
arrives before the first in-band status after a receive reset counts as wrong
speed, and a frame offered for sending without such a link is dropped and not
counted. Every received frame is counted once, by the first of these that
applies: wrong speed, runt, oversize, FCS or error symbol, overflow, good.
MDIO_COMMAND with operation 0 or 3 is refused, and a PHY_CONTROL write while a
pulse is pending or running has no effect. Refusals in the network and MAC
groups give the error response only, because the refused-write flag is in the
processing domain. MDC runs at 2.5 MHz (125 MHz divided by 50). Only frames at
1000 Mb/s are received or sent. Lengths count from the destination MAC to the
end of the FCS.

The registers 0x0C04 to 0x0C07 keep their values through an Ethernet reset and
take their build defaults at configuration. After every Ethernet reset the
image calibrates the receive delay in the PHY's loopback, unless bit 16 of
RGMII_CAL_CONTROL is set, and a write of bit 0 requests a calibration. A
requested calibration starts 100 us after the write is answered, so the
response leaves first. While bit 0 of RGMII_CAL_STATUS is set, writes to
RGMII_CAL_CONTROL, RGMII_RX_DELAY, MDIO_COMMAND and PHY_CONTROL bit 0 are
refused. Telemetry datagrams are dropped and counted in TLM_DROPPED, and
readout lines wait, only during the loopback sweep, which holds the
transmitter from the end of the PHY start wait (or of the 100 us wait of a
request) until the calibration ends. Through the PHY reset pulse and the start
wait they are sent as usual while the link is up. The calibration ends about
9 ms after the PHY reset pin rises, and the host then sees the link down until
autonegotiation ends. A host checks
after configuration that bit 1 is set and bits 2 and 3 are clear, and may log
RGMII_RX_WINDOW, because a window that shrinks over time points to the board.
A write of RGMII_RX_DELAY moves the delay one tap every 64 ns with the
receiver gated, and frames that arrive meanwhile are dropped and counted in
RGMII_CAL_STATUS bits 15:8, which the write clears. The write is refused while
a previous move is under way and while the PHY is held in reset or starting.
The host must then send a frame within 1 s (a
read of RGMII_RX_DELAY serves), or the previous setting returns and bit 5 is
set. The time counts only while LINK_STATUS shows 1000 Mb/s.

Camera Link
===========

The camera link is Camera Link Base: one Channel Link of four data pairs
(X0 to X3) and a clock pair (XCLK), 28 bits a clock. The image uses the
two-tap 12-bit format of the Base configuration.

==================  ===================
Channel Link bits   Signal
==================  ===================
0, 1, 2, 3, 4       port A bits 0 to 4
5, 6, 27            port A bits 7, 5, 6
7, 8, 9             port B bits 0, 1, 2
10, 11              port B bits 6, 7
12, 13, 14          port B bits 3, 4, 5
15                  port C bit 0
16, 17              port C bits 6, 7
18, 19, 20, 21, 22  port C bits 1 to 5
23                  spare
24, 25, 26          LVAL, FVAL, DVAL
==================  ===================

The Channel Link serializer does not send the bits of a pair in order. Each
clock carries seven bits on every pair, in this order:

====  =================================
Pair  Channel Link bits, first to last
====  =================================
X0    7, 6, 4, 3, 2, 1, 0
X1    18, 15, 14, 13, 12, 9, 8
X2    26, 25, 24, 22, 21, 20, 19
X3    23, 17, 16, 11, 10, 5, 27
====  =================================

X2 therefore carries LVAL, FVAL and DVAL, and X3 the two high bits of each
port. The order is that of the 28-bit Channel Link transmitter's mapping of
its parallel inputs to its LVDS outputs; that data sheet was not among the
documents that the search tool holds, and the order was taken from a public
receiver that quotes it, so it is marked assumed. Tap 1 (even column) is port
A in bits 7:0 and port B bits 3:0 in bits 11:8. Tap 2 (odd column) is port C
in bits 7:0 and port B bits 7:4 in bits 11:8.

The receiver takes the seven bits of a pair from IDDR71B outputs Q0 to Q6 and
assumes that Q0 holds the earliest bit, as D0 is the first bit of ODDRX2F.
Once aligned, Q0 of pair X0 is Channel Link bit 7 and Q6 is bit 0. The
behavioural model of IDDR71B follows the same assumption, so a reversed order
on the device would show as a failure to align, which is flagged.

XCLK drives PLL_UL alone. The word boundary is found from the framing bits:
the receiver slips the divided clock with CLKDIVF ALIGNWD, one slip at a time,
until LVAL, FVAL and DVAL frame a whole frame correctly (LVAL high for exactly
120 words, 240 lines in FVAL). It never rotates words in the fabric, so the
pixel clock has the same phase to the camera word after every alignment.

Command link
============

The link has four true LVDS pairs on bank 2: a forwarded 240 MHz clock and
three data lanes at 480 Mb/s. The clock pair carries the pattern 1010 at the
bit rate, so its edges are aligned with the data transitions and the mirror
driver centres its own sampling. Each lane sends 16-bit words, most
significant bit first, with no gap. Between packets every lane sends 0x0000.
A packet starts on bit 0 or bit 2 of a processing cycle's four bits, because
its launch is placed to half a cycle, so the receiver finds the sync word at
any even bit position.

A packet lasts 136 processing cycles: 34 words on each lane. Word 0 of every
lane is the sync word 0xA5C3. The 99 payload words ``p[0]`` to ``p[98]`` follow,
with ``p[k]`` on lane ``k mod 3`` as its word ``k // 3 + 1``.

============  =================================================================================================
Payload word  Contents
============  =================================================================================================
p[0]          frame number, 16 bits
p[1]          flags: bit 0 hold, 1 loop open, 2 camera lost, 3 frame not good, 4 launch late, 5 watchdog packet
p[2]-p[97]    commands 0 to 95, signed
p[98]         CRC of p[0] to p[97]
============  =================================================================================================

A watchdog packet, sent while the camera is lost, carries the frame number of
the last launched packet.

Telemetry datagram
==================

One UDP datagram follows every command packet of a frame while telemetry is
on. Its payload is 684 bytes, in 16-bit fields sent most significant byte
first. A flag bitmap word ``w`` holds subapertures ``16w`` (bit 0) to
``16w + 15`` (bit 15).

=============  ======  ===================================================================================
Bytes          Field   Contents
=============  ======  ===================================================================================
0-1            type    0x0001
2-3            frame   frame number, as ``p[0]`` of the command packet
4-5            flags   bits 0 to 4 as bits 0 to 4 of ``p[1]``, bit 5 lane overrun, bit 6 reconstructor set of the frame
6-7            count   enabled subapertures in the frame's set
8-25           edge    9 words, minimum at the edge of the shift range
26-43          flat    9 words, flat surface
44-491         slopes  224 slopes, slope column ``j`` at bytes ``44 + 2j``, signed, 0 beyond ``2 x count``
492-683        output  96 commands as ``p[2]`` to ``p[97]`` of the command packet, signed
=============  ======  ===================================================================================

The edge and flat flags are those that the fit reports for the enabled
subapertures of the frame's set, and 0 for the others. The slopes are the scaled slopes ``s`` of the
frame's enabled subapertures, which the reconstructor received, so a flagged
subaperture has its zero slopes there.

Readout datagram
================

A readout sends one UDP datagram per line of the stored frame, lines 0 to 239
in order. Its payload is 492 bytes, in 16-bit fields sent most significant
byte first.

======  ======  ====================================================
Bytes   Field   Contents
======  ======  ====================================================
0-1     type    0x0002
2-3     frame   stored frame index, 0 to 581
4-5     line    line 0 to 239
6-7     count   complete frames stored
8-9     number  frame number of the stored frame, as ``p[0]`` of its
                command packet and its telemetry datagram; 0 when
                bit 0 of ``flags`` is clear
10-11   flags   bit 0: the number is known; bits 15:1 are 0
12-491  pixels  240 raw 12-bit pixels of the line, ``x`` from 0 to 239
======  ======  ====================================================

The number is the one that the processing domain gave the frame when it
started it, so a read-back frame matches its telemetry datagram and its
command packet. It is unknown when the processing domain never started that
frame, which happens when a full pixel FIFO dropped the frame's start. A frame
that arrives during a processing reset is never stored, because the receiver
opens a frame only while both sides of the pixel FIFO are open. The capture
path, "Frame numbers", describes how the number reaches the store.

The pixels are the raw camera values, before dark and flat correction, as the
receiver decoded them from the two taps.

.. include:: pins.rst

.. include:: register_protocol.rst
