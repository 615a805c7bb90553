Ethernet MAC
============

The MAC (``eth_mac``) sends and receives Gigabit Ethernet frames over RGMII.
Its transmitter runs on the 125 MHz RGMII transmit clock, one byte per cycle,
and adds the preamble, the padding, the FCS and the interframe gap to the
frames of the stack. Its receiver runs on the PHY's RXC, checks every frame and
writes the good ones into the receive frame FIFO, from which the stack reads
them in the RGMII transmit domain. The unit also holds the MAC and PHY register
group, the MDIO master, the PHY reset pin and the receive delay calibration
(``eth_rgmii_calibration``). The ODDRX1F, DELAYF and IDDRX1F cells are in the
top level. The ports are listed under Unit interfaces.

====================================  ===================================================================
File                                  Contents
====================================  ===================================================================
``rtl/net/eth_mac.sv``                top of the unit, resets of the receive path, receive event counts
``rtl/net/eth_tx.sv``                 transmitter
``rtl/net/eth_rx.sv``                 RGMII decode, in-band status, frame checks
``rtl/net/eth_rx_fifo.sv``            receive frame FIFO and its length FIFO
``rtl/net/eth_mdio.sv``               clause 22 MDIO master
``rtl/net/eth_mac_registers.sv``      register group, counters, link status crossing, PHY reset pin
``rtl/net/eth_rgmii_calibration.sv``  receive delay calibration, host delay moves, test frames
``rtl/net/eth_rx_test.sv``            test frame check at one pairing
``rtl/net/eth_crc32.sv``              CRC-32 package
``rtl/net/eth_bit_sync.sv``           two-flop synchronizer
``rtl/net/eth_reset_sync.sv``         reset synchronizer
====================================  ===================================================================

Transmit
--------

A frame on ``tx_*`` is sent as seven bytes 0x55, the SFD 0xD5, the frame from
the destination MAC on, zero bytes up to 60 bytes, and the FCS, least
significant byte first. The preamble starts at the clock edge that first sees
``tx_valid`` high, the first byte is taken eight cycles later, and one byte is
taken in every cycle after it up to the byte marked ``tx_last``. After the FCS the
transmitter keeps TX_EN low for exactly 12 byte times, so frames offered back to
back leave with the minimum gap. ``tx_busy`` is high from the first preamble
byte to the end of the gap. MAC_TX_FRAMES counts a frame when its last FCS byte
is sent.

A frame offered while LINK_STATUS does not show a link at 1000 Mb/s is taken
from the stream and dropped, so the stack never stalls on a missing link. It is
not counted and nothing leaves on the pins. If ``tx_valid`` falls inside a
frame, which the stream rules forbid, the transmitter sends one error symbol
(TX_EN and TX_ER high), drops the rest of the frame up to ``tx_last`` and then
keeps the gap, so the PHY's partner discards the frame.

While a calibration runs, the transmitter belongs to the calibration.
``transmit_hold`` rises when it is requested, and from then on the MAC starts
no frame of the stack. The frame in progress is sent, and the calibration takes
the transmitter once ``tx_busy`` is low. Until the calibration ends ``tx_ready``
stays low and ``link_up`` shows no link. The stack drops telemetry datagrams
while ``transmit_hold`` is high and counts them in TLM_DROPPED. Test frames
are sent whatever LINK_STATUS shows and are not counted in MAC_TX_FRAMES.

``tx_first`` and ``tx_second`` are registers. ``tx_first`` holds TX_EN and the
low nibble, ``tx_second`` holds TX_EN xor TX_ER and the high nibble, as D0 and
D1 of the ODDRX1F cells.

Receive
-------

The IDDRX1F cells present the sample taken at a rising edge of RXC on Q0 and
the sample of the falling edge after it on Q1, both at the next rising edge, so
one ``rx_rise``, ``rx_fall`` pair is one byte. The receiver registers the pair
once more and, at pairing 0, decodes RX_DV as ``rx_rise[4]``, RX_ER as
``rx_rise[4] xor rx_fall[4]`` and the byte as ``{rx_fall[3:0], rx_rise[3:0]}``.
At pairing 1, which a receive delay of more than half a bit needs, the falling
sample is paired with the rising sample after it: RX_DV is ``rx_fall[k][4]``,
RX_ER is ``rx_fall[k][4] xor rx_rise[k+1][4]`` and the byte is
``{rx_rise[k+1][3:0], rx_fall[k][3:0]}``. The
pairing comes from RGMII_RX_DELAY bit 8 and changes only while the receiver is
gated.

The receiver is gated after an Ethernet reset until the delay cells hold the
stored tap, during a calibration and during a host move of the delay. A
carrier that starts while it is gated, or a frame that the gate cuts, is
dropped without a count in the receive counters. During a host move it is
counted in RGMII_CAL_STATUS bits 15:8. In-band status is not taken while the
receiver is gated. The gate crosses into the receive domain inverted, so a
receive reset alone leaves the receiver open for the two cycles of its
synchronizer, as the transmit side still holds it open.

Between frames (RX_DV and RX_ER low) a PHY following RGMII version 2.0 sends its
in-band status on RXD. When both nibbles of such a cycle agree, LINK_STATUS
takes RXD[3:0]: bit 0 link up, bits 2:1 speed, bit 3 full duplex. The status
resets to 0 with the receive path, and frames are received and sent only while
it shows a link at 1000 Mb/s (bit 0 set, bits 2:1 equal to 2). The PHY must
therefore send in-band status.

A carrier (RX_DV high) that starts with 0x55 or 0xD5 is a frame candidate. The
PHY may shorten the preamble, so the SFD is accepted at any point of it,
including the first byte. A carrier that starts with any other byte, or whose
preamble holds another byte before the SFD, is ignored and not counted. This
covers the rest of a frame cut by a reset. Length counts every byte after the
SFD, the FCS included. The FCS is checked by running the CRC over the whole
frame and comparing the register with the residue 0xDEBB20E3.

Every frame that reaches its SFD, and every candidate that starts while the
link is not at 1000 Mb/s, is counted in exactly one counter, in this order:

=========================================================  ==================  ===========
Condition                                                  Counter             Delivered
=========================================================  ==================  ===========
link not at 1000 Mb/s when the carrier starts              MAC_RX_WRONG_SPEED  no
fewer than 64 bytes                                        MAC_RX_RUNT         no
more than 1,518 bytes                                      MAC_RX_OVERSIZE     no
bad FCS, or RX_ER high in any cycle of the carrier         MAC_RX_FCS_ERROR    no
no room in the byte RAM or the length FIFO                 MAC_RX_OVERFLOW     no
otherwise                                                  MAC_RX_GOOD         yes
=========================================================  ==================  ===========

A good frame dropped for lack of room is counted only as an overflow, so
MAC_RX_GOOD counts the frames handed to the stack. A delivered frame ends
before its FCS.

Receive frame FIFO
------------------

The bytes go into a RAM of 4,096 bytes (two DP16KD), written on RXC and read
on the transmit clock. Beside it a length FIFO of 64 entries of 11 bits, in
distributed RAM, holds the length of each stored frame without its FCS. Only
good frames enter, so an entry needs no status bits.

The writer writes each byte at a running pointer from the frame's base. When
the frame ends good and every byte found room, the base moves to the end of the
frame less its four FCS bytes, which the next frame overwrites, and the length
is written into the length FIFO. Only then does the length FIFO's write pointer
advance and cross to the reader as a 7-bit Gray code. A frame that fails any
check, or finds no room, is rewound to the base, so the reader never sees any of
it. The writer checks room against the reader's byte pointer, which crosses
back as a 13-bit Gray code, and a frame fits only if all its bytes, FCS
included, fit at once. The length FIFO's read pointer crosses back as well.

The reader takes a length, then reads that many bytes through the block RAM
register and the port register, one byte per cycle while ``rx_ready`` is high,
with ``rx_last`` on the last. Taking the next length costs one cycle, so a
stream of 64-byte frames is read in 61 cycles a frame against 84 byte times on
the wire, and the FIFO does not fill while the stack keeps ``rx_ready`` high,
even with RXC 100 ppm fast.

The size follows from three needs. The RAM must hold two 1,518-byte frames,
3,028 bytes without their FCS, while a third arrives. A power of two keeps the
Gray pointers plain. 2,048 bytes would hold only one long frame. 4,096 bytes is
therefore the smallest size, and it lets the stack stall for 32.8 us (4,096
byte times) on a stream of long frames before a frame is lost. The length FIFO
limits a stalled stream of 64-byte frames to 64 stored frames (3,840 bytes),
about the 68 that the RAM could hold. With ``rx_ready`` held low the reader
has already taken one length and two bytes into its registers, so 65 such
frames are stored and the 66th is the first overflow.

Registers
---------

The MAC and PHY group of *Wavefront sensor image: interface* is served in the
RGMII transmit domain. A request is answered with a one-cycle ``mac_ready`` in
the cycle after the clock edge that first sees it, and a request present in the
first cycle after ``rst_tx`` ends is served normally. The port
never waits for the receive path, because RXC may stop while the PHY is held in
reset.

=========================================  ===================================================
Access                                     Result
=========================================  ===================================================
any address not in the group               error
write to LINK_STATUS, MDIO_STATUS or a     error, no effect
counter
read of PHY_CONTROL or MDIO_COMMAND        0
write to MDIO_COMMAND while busy           error, no effect
write to MDIO_COMMAND with operation 0     error, no effect
or 3
write to PHY_CONTROL with bit 0 clear      accepted, no effect
write to MDIO_COMMAND, to PHY_CONTROL      error, no effect
with bit 0 set or to RGMII_CAL_CONTROL
while RGMII_CAL_STATUS bit 0 is set
write to RGMII_RX_DELAY while bit 0 is     error, no effect
set or a host move is under way
write to RGMII_CAL_STATUS or               error, no effect
RGMII_RX_WINDOW
=========================================  ===================================================

The registers 0x0C04 to 0x0C07 are specified in *Wavefront sensor image:
interface* and in the chapter "Start-up measurements". MDIO_STATUS bit 31 is
also high while RGMII_CAL_STATUS bit 0 is set, because the calibration then
owns the MDIO master.

The refused-write flag of STATUS_STICKY is in the processing domain, and
``eth_mac`` has no port to set it, so a refused MDIO_COMMAND gives the error
response only.

The receive events are counted in the receive domain, one 4-bit Gray counter
for each of the six receive counters. Each Gray count crosses through a
two-flop synchronizer, and in the transmit domain the difference between two
successive samples is added to the 32-bit counter. A Gray count changes one
bit per event, so every sample is a value the count really held, and a burst of
events is never lost, which a toggle per event would need two transmit cycles
between events to guarantee. Events arrive at most once per RXC cycle, so the
count moves by at most two between samples against the 16 that the code can
tell apart. The 32-bit counters are in the transmit domain and are read without
a crossing. MAC_TX_FRAMES counts in the transmit domain directly.

LINK_STATUS crosses as four bits through a two-flop synchronizer and is taken
when two successive samples agree. The status changes rarely, so a sample taken
while its bits change is discarded.

Management and PHY reset
------------------------

The MDIO master sends clause 22 frames: 32 preamble bits of 1, start 01, the
operation (01 write, 10 read), PHY address, register, turnaround and 16 data
bits, followed by one idle bit with MDIO released. MDC runs at 2.5 MHz (125 MHz
divided by 50). MDIO changes one transmit cycle after MDC falls, about 190 ns
before the rising edge where the PHY samples it. On a read the line is released
from the turnaround on, and each data bit is taken from a two-flop synchronizer
in the cycle that raises MDC, so a PHY may drive it up to 300 ns after the
previous rising edge with about 80 ns to spare. An operation takes 65 bit
times, 26 us, and MDIO_STATUS bit 31 is high from the accepting write until the
idle bit ends. The calibration uses the same master. It issues its own
operations only when no host operation is under way or starting, and host
writes to MDIO_COMMAND are refused while it runs. The line idles high through the board's pull-up.

The PHY reset pin is low while ``rst_tx`` is asserted and for 1,250,000
transmit cycles (10 ms) after it ends. A write of 1 to PHY_CONTROL bit 0 starts
a low pulse of the same length 12,500 cycles (100 us) after the write is
answered, so the response leaves before the link drops. A further write while a
pulse is pending or under way has no effect. While the pin is low the PHY sends
no in-band status, and the MAC drops every frame offered to it.

I/O cells and clock phases
--------------------------

The top level keeps the cells and connects them as follows.

=======================  ==================  ==================  ============================================
Pins                     Cell                Clock               Connection
=======================  ==================  ==================  ============================================
eth_tx_ctl, eth_txd      five ODDRX1F        clk_rgmii_tx        D0 ``tx_first``, D1 ``tx_second``, RST rst_tx
eth_txc                  ODDRX1F             clk_rgmii_tx        D0 1, D1 0
eth_rx_ctl, eth_rxd      five DELAYF                             USER_DEFINED, DEL_VALUE 0, LOADN, MOVE and
                                                                 DIRECTION from the MAC, CFLAG of RX_CTL to the
                                                                 MAC
eth_rx_ctl, eth_rxd      five IDDRX1F        eth_rxc             D from the DELAYF, Q0 ``rx_rise``, Q1
                                                                 ``rx_fall``, RST rst_rx
eth_mdio                 BB                                      I ``mdio_out``, T not ``mdio_enable``,
                                                                 O ``mdio_in``
eth_mdc, eth_rst_n       output buffer                           ``mdc``, ``phy_reset_n``
=======================  ==================  ==================  ============================================

==============  ==================================  =========================================
Clock           Source                              Phase
==============  ==================================  =========================================
clk_rgmii_tx    PLL_LL CLKOP, 125 MHz               reference, launches TXC, TX_CTL and TXD
eth_rxc         PHY RXC on pin G2 (PCLKT6_1)        about 2.0 ns after RXD changes (PHY delay)
==============  ==================================  =========================================

RGMII timing
------------

TXC leaves with TX_CTL and TXD, and the PHY's transmit delay must be on. The
board straps it on, or ``eth_mac`` writes the PHY register that the build names
(``TX_DELAY_REGISTER`` and ``TX_DELAY_VALUE``) after every PHY reset. The skew
at the pins is then only the pin skew against the PHY's own delay, so the
transmit side needs no measurement. On the receive side the data pass a DELAYF
of one control group, whose tap and pairing are set by the calibration of the
chapter "Start-up measurements", section "RGMII receive calibration and
transmit clock", or by the host through RGMII_RX_DELAY. The build default is
tap 40 at pairing 0, for a PHY with its receive delay on. A board whose PHY
does not delay RXC builds with tap 97 at pairing 1.

The timing budget of both directions is in *Wavefront sensor image:
interface*, section "I/O timing", subsections "RGMII receive" and "RGMII
transmit". The margins that the calibration and the new TXC leave rest on the
assumed figures that the startup chapter lists.

Resets
------

``rst_rx`` and ``rst_tx`` are asserted asynchronously and released on their
own clocks. Either one resets the whole receive path: the receiver and the
FIFO's write side through a reset synchronizer on RXC, and the FIFO's read side
and the receive synchronizers through one on the transmit clock. The FIFO
pointers therefore always restart together, and neither side moves a byte
until both resets have ended. The read side starts four cycles after its
reset ends. The transmitter, the registers, the MDIO master and the PHY reset
pin are reset by ``rst_tx`` alone.

==========================  ===============================================  ===============================================
Part                        Receive reset alone                              Transmit reset alone
==========================  ===============================================  ===============================================
frame being received        dropped, not counted, the rest of its carrier    dropped, not counted
                            ignored
receive FIFO                flushed                                          flushed
frame on ``rx_*``           closed at once with one 0x00 byte marked         cut, the stack is reset with it
                            ``rx_last``, after the byte already offered
LINK_STATUS                 0 until the next idle cycle after the reset      0 until the next idle cycle after the reset
frame on the pins           sent, later frames dropped until LINK_STATUS     cut, TX_CTL and TXD low through the ODDRX1F
                            shows 1000 Mb/s again                            reset, so the frame ends with a bad FCS
counters                    kept                                             restart at 0
MDIO                        unaffected                                       operation abandoned, MDIO released, MDC low
PHY reset pin               unaffected                                       low, high 10 ms after the reset ends
calibration                 unaffected, its test frames are lost             ended, the cells loaded and stepped to the
                                                                             stored setting, a new calibration after the
                                                                             PHY start unless RGMII_CAL_CONTROL bit 16
RGMII registers 0x0C04-07   kept                                             kept, bit 0 of RGMII_CAL_STATUS as above
register port               answers                                          no answer during the reset
==========================  ===============================================  ===============================================

A cut frame on ``rx_*`` is closed rather than left open, so that the next frame
is not appended to it. The shortened frame fails the stack's length checks. A
frame that starts in the first cycles after a receive reset comes before any
in-band status and is counted as MAC_RX_WRONG_SPEED. A frame offered on
``tx_*`` in the first cycle after a transmit reset is taken and dropped for the
same reason.

The RGMII registers have no reset and take their build defaults at
configuration, like the staged network registers. After ``rst_tx`` the
calibration gates the receiver, holds LOADN low for four cycles, steps the
cells up to the stored tap and sets the stored pairing before it opens the
receiver, so the cells never keep a tap that the MAC no longer knows.

Clock crossings
---------------

=========================  ==========  =============================================  ===========================================
Signal                     Direction   Synchronizer                                   Bound on the routed delay
=========================  ==========  =============================================  ===========================================
length write pointer       rx to tx    7-bit Gray code, two flops                     under the shorter period, 7.2 ns
byte read pointer          tx to rx    13-bit Gray code, two flops                    under the shorter period, 7.2 ns
length read pointer        tx to rx    7-bit Gray code, two flops                     under the shorter period, 7.2 ns
bytes and lengths          rx to tx    RAM, read after the length pointer crossed     under two transmit periods, 16 ns
receive events             rx to tx    six 4-bit Gray counts, two flops               under the shorter period, 7.2 ns
in-band status             rx to tx    4 bits, two flops, two equal samples           none, level
resets                     both ways   reset synchronizer on each clock               none, level
read side running          tx to tx    two flops, for the closing byte                none, same clock
MDIO input                 pin to tx   two flops                                      none, level
intact test frames, drops  rx to tx    three more 4-bit Gray counts, two flops        under the shorter period, 7.2 ns
receive gate, pairing      tx to rx    3 bits, two flops, pairing changed only while  none, level
                                       the receiver is gated
delay controls             tx to cell  none, the cells take LOADN and MOVE levels     none
CFLAG                      cell to tx  two flops, sampled 3 cycles into a step        none, level
=========================  ==========  =============================================  ===========================================

Unit testbench
--------------

``make -C tb/unit/eth_mac test`` builds the testbench with Verilator and runs
it. It places the DELAYF, IDDRX1F and ODDRX1F models of ``tb/ecp5`` as the top
level does,
drives RXC 100 ppm fast, then 100 ppm slow, then sweeping between the two, and
launches RXD and RX_CTL 2.0 ns after each RXC edge. Its PHY model sends in-band
status between frames, samples the transmit pins on TXC and checks preamble,
SFD, FCS, padding and gap, and answers clause 22 frames at address 1. The PHY
reset and delay times are cut to 300 and 40 cycles, the PHY start and the
loopback settling to 100 cycles and the host-write watch to 20,000 cycles.
The calibration after a reset is built off, and one calibration is requested
at the end against the PHY model's loopback (register 0 bit 14), which returns
the sampled transmit symbols on the receive pins with RXC held at 0 ppm. The
cases of the calibration's own specification are in the bench
``tb_rgmii_calibration``. Before it, the same target
runs a four-state Icarus simulation that checks that no output of the unit is
unknown during or after reset. ``make -C tb/unit/eth_mac plant`` runs the
planted faults, each in its own copy of the RTL, and fails unless every fault is
reported by its check.

=============  ============================================================  ==========================================
Check          Cases                                                         Planted fault it reports
=============  ============================================================  ==========================================
register       unknown addresses, writes to read-only registers, answer      LINK_STATUS write accepted
               within 64 cycles, no ready without a request or in reset
phy_reset      pin low 300 cycles after reset, PHY_CONTROL pulse delay and   pulse delay 10 cycles long
               length, a write of 0
lengths        frames of 64, 65, 1,518 and 1,519 bytes, counters             limit 1,519; binary event counts
bad_frames     bad FCS, error symbol, runts of 63, 6 and 3 bytes             FCS not checked
gap            back-to-back frames at the minimum gap, RXC 100 ppm fast      reader at half rate
               and slow
tx_frame       frames of 1 to 1,514 bytes, padding, FCS, preamble            padding to 59 bytes
tx_gap         gap of exactly 12 bytes between queued frames                 gap of 11 bytes
good_frame     random ``rx_ready``, drifting RXC, 300 frames at the          ``rx_ready`` ignored
               minimum gap with transmit traffic
stream         offered byte held until taken                                 ``rx_ready`` ignored
overflow       65 of 70 short frames kept with the port stalled, 2 of 4      byte RAM never full
               long frames, counters
inband         LINK_STATUS at 10, 100 and 1000 Mb/s, link down, reserved     speed code 1 taken as 1000 Mb/s
               speed, frames dropped both ways
mdio           write and reads at PHY address 1, busy and bad operation      MAC drives the turnaround
               refused, MDC period and high and low times, bus contention
reset_rx       receive reset in mid-frame, during a delivery, an access      cut delivery left open
               while it lasts, a frame in the first cycle after it
reset_tx       transmit reset in mid-frame and during a delivery, PHY reset  read side not reset by ``rst_tx``
               pin, counters restart
first_cycle    register access in the first cycle after each reset           registers reset until the receive path
                                                                             leaves reset
calibration    requested calibration in loopback: refusals while it runs,    centre set at the run's first tap
               the stack held, pairing 0 from tap 0 to 77..81, centre
               halfway, RGMII_RX_DELAY at the centre, PHY register 0 0x1200
               afterwards, frames received, counters unchanged
timeout        bench finished within 20 ms of simulated time                 MDIO never idle
reset_x        no unknown output during or after reset (Icarus)              ``rx_data`` not reset
=============  ============================================================  ==========================================

All 18 planted faults were reported, and the bench passed with seeds 1 to 5
(2026-12-24).

Timing
------

The transmit side runs at 125 MHz and is timed alone at 167 MHz, a third
above. The receive side is timed on the device at 138.89 MHz, the 7.2 ns
minimum period of RXC, so its third above is 185 MHz. The calibration engine
is also timed by itself. The runs below were
made on 2026-12-24 with the out-of-context rule of the flow, which constrains
both clocks to the same target::

    make ooc OOC_MODULES=eth_mac OOC_FREQ=167 SEED=1 \
        OOC_FILES="rtl/net/eth_crc32.sv rtl/net/eth_bit_sync.sv rtl/net/eth_reset_sync.sv \
        rtl/net/eth_rx.sv rtl/net/eth_rx_fifo.sv rtl/net/eth_tx.sv rtl/net/eth_mdio.sv \
        rtl/net/eth_mac_registers.sv rtl/net/eth_rx_test.sv rtl/net/eth_rgmii_calibration.sv \
        rtl/net/eth_mac.sv"
    make ooc OOC_MODULES=eth_rgmii_calibration OOC_FREQ=167 SEED=1 \
        OOC_FILES="rtl/net/eth_bit_sync.sv rtl/net/eth_rgmii_calibration.sv"

==========================  ====  ===============  ===============
Module                      Seed  ``clk_tx``       ``clk_rx``
==========================  ====  ===============  ===============
``eth_mac``                 1     **166.81 MHz**   192.79 MHz
``eth_mac``                 2     167.08 MHz       198.41 MHz
``eth_rgmii_calibration``   1     191.79 MHz
``eth_rgmii_calibration``   2     188.32 MHz
==========================  ====  ===============  ===============

Seed 1 of the unit misses the target by 0.01 ns on the path that limited it
before the calibration was added, the byte RAM of the receive FIFO, whose
output passes one LUT on its way to ``rx_data``. It meets the 166 MHz target of
the earlier runs. ``clk_rx`` reaches 192.79 and 198.41 MHz in these runs, above
its 185 MHz.

.. code-block:: text

    clk-to-q  4.26  4.26 Source u_fifo.bytes.0.1.DOB3
    routing   1.43  5.70 Net u_fifo.ram_q[7]
    logic     0.18  5.88
    routing   0.12  5.99 Sink rx_data_TRELLIS_FF_Q_7.DI

The first runs missed the target on four paths, each registered in turn. The
table gives the transmit clock while each path was the worst.

===================================================================  ====================
Path                                                                 Limit
===================================================================  ====================
drop count, Gray difference and saturating add in one cycle          157.36 MHz (engine)
test frame byte, index compare and byte select into the CRC          146.54 MHz (unit)
run tracking, length compare into the enables of the best run        141.08 MHz (unit)
good-frame event difference into the watch state                     163.91 MHz (unit)
===================================================================  ====================

The difference of the Gray counts is registered before it is added, the next
test byte is prepared a cycle ahead, the judgement and the run update take a
cycle each, and the chosen run's last tap, centre and flags are registered in
three steps before they are applied. The receive clock is limited by the
length FIFO's write, from the synchronized read pointer through the full check
to the write enable of its LUT RAM. Out of context the stream inputs are not
timed, so paths from the stack's ``rx_ready`` and ``tx_valid`` are left to the
full image. Synthesized in the same run the unit takes 1,856 LUT4, 300 CCU2C,
1,405 flip-flops, 2 DP16KD and 12 TRELLIS_DPR16X4, of which the engine alone
takes 535 LUT4, 89 CCU2C and 379 flip-flops. Before the calibration the unit
took 997 LUT4 and 873 flip-flops. The I/O timing is not checked by nextpnr and
rests on the budget of the interface's section "I/O timing".
