=======================================
Wavefront sensor image: verification
=======================================

Top-level testbench
===================

The top-level testbench runs ``wfs_top`` under Verilator at its real pins,
inside ``wfs_tb_top``, which adds the SDRAM model on the SDRAM pins and the PHY
management model on MDC and MDIO (with the board's pull-up). A C++ event loop
drives the camera pins, the 25 MHz oscillator and the PHY's receive side, and
reads the command link, the loop-open pin, the camera control outputs and the
transmit side of RGMII. The host reaches the image only through Ethernet, so
every register access of a scenario is a register protocol packet at the
pins. Behavioural models of the ECP5 primitives stand in for the vendor cells,
so the camera bits pass through DELAYF and IDDR71B and the command bits leave
through ODDRX2F as they would on the device. The time precision is 1 ps, which
places every edge of a 560 Mb/s bit (1,786 ps) and of the 240 MHz forwarded
clock to within one picosecond.

``wfs_tb_top`` builds ``wfs_top`` with ``CAMERA_AUTO_SCAN`` at 0, so the
camera eye scan and its 10 ms retry never run in the top-level testbench. After
the first alignment the scan would hold the receiver for about 0.32 s of
simulated time, and every scenario would have to wait for it. The scenarios
keep the camera model's lanes inside their eyes at the trims they write, so
they need no scan. The scan itself is verified by the receiver's unit
testbenches (chapter "Start-up measurements", section "Camera lane eye scan").

It also builds ``wfs_top`` with ``RGMII_CALIBRATE`` at 0 and
``PHY_START_CYCLES`` at 1,250, because the RGMII receive calibration after
every Ethernet reset would keep the host from the image for about 9 ms of
simulated time, and the PHY model has no loopback. The receive delay stays at
the build default, tap 40 at pairing 0, which samples the PHY model's data in
the middle of their window. The calibration is verified by the MAC's unit
testbenches (``tb/unit/eth_mac``).

The expected results come from the Python model in ``model/``. A generator
turns a scenario definition into three files: the camera timeline with the
raw frames, the network actions with every frame the host sends and every
frame it expects back, and the model's packet, slope and telemetry records for
every camera frame. The frames are built with the model's encoders
(``wfsmodel.network``, ``regbus`` and ``telemetry``), so the C++ side plays
them and compares. The testbench compares the design with them bit for bit and
checks the timing limits of the specification.

========================================  ==================================================
File                                      Contents
========================================  ==================================================
``tb/top/wfs_tb_top.sv``                  ``wfs_top`` with the SDRAM and PHY management
                                          models
``tb/top/tb_main.cpp``                    event loop, scoreboard, checks
``tb/top/camera.h``                       Camera Link serializer
``tb/top/mirror.h``                       mirror-driver receiver
``tb/top/phy.h``                          RGMII side of the PHY
``tb/top/host.h``                         host, plays the network actions
``tb/top/uart.h``                         camera serial line (SerTC, SerTFG)
``tb/top/scenario.h``                     reader of the generated run
``tb/top/wfs_tb_probes.sv``               probes bound into ``slope_fit``, ``cl_receiver``,
                                          ``correlator``, ``wfs_core``, ``eth_mac``,
                                          ``capture_fifo`` and ``reconstructor``
``tb/models/sdram_model.sv``              SDRAM with its timing checks
``tb/models/phy_management_model.sv``     MDIO side of the PHY
``tb/models/test/``                       self-tests of the models
``tb/ecp5/``                              primitive models, and their self-test in
                                          ``tb/ecp5/test/``
``tests/cases/top/``                      scenario definitions and ``generate.py``
``tb/top/run.py``                         runs a set of scenarios and sums up
``tb/top/coverage.py``                    line coverage of ``rtl/``
``tb/top/tb.mk``                          make targets
========================================  ==================================================

Clocks
------

The camera clock is 80 MHz with a settable offset and a sinusoidal wander
(for example +80 ppm with 40 ppm of wander over 700 us). The oscillator runs
20 ppm fast and the PHY receive clock 50 ppm slow with 30 ppm of wander, so no
two clocks of the testbench keep a fixed phase.

Camera serializer
-----------------

The serializer sends 240x240 frames of 12-bit pixels in the two-tap format of
the interface chapter "Camera Link": seven bits per pair and clock in the
order of its pair table, with XCLK high for the first two and last two bit times of
every word. A line is 120 words with LVAL, FVAL and DVAL high, followed by the
horizontal blanking, and the last line is followed by the vertical blanking
with FVAL low. Blanking data are zero unless random fill is selected.

=========================  ======================================================
Setting                    Effect
=========================  ======================================================
``hblank``, ``vblank``     blanking in clocks, at least 1 and 2
``ppm``, ``wander_ppm``    clock offset and wander amplitude
``skew_bits``              data delayed against XCLK by whole bit times
``lane_delay_ps``          extra delay of each pair
``dval_high``              DVAL high outside lines too
``random_fill``            random pixel bits in the blanking
=========================  ======================================================

The timeline is a list of items:

====================  ===========================================================
Item                  Meaning
====================  ===========================================================
``frame``             one numbered frame, optionally with a fault: a missing
                      line, a long line (121 words), a short line (119 words), a
                      short frame or a 241st line (a copy of line 239)
``idle``              clocks with FVAL low
``stop``              XCLK held low for a time, data held
``position``          idle until the pixel clock starts, then delay the data so
                      that the pixel clock rises on the given bit of the word
``align``             unnumbered frames, each followed by 10 us of blanking,
                      until the receiver reports alignment (at most 40)
====================  ===========================================================

Numbered frames carry the index that the generator gives them. For each one
the serializer records the end of the last serial bit of the word that holds
pixel 57,599, the reference for the latency.

Mirror-driver receiver
----------------------

The receiver samples the three data lanes a quarter of the measured clock
period after every edge of ``cmd_clk``, as a receiver that centres its own
sampling would. It starts a packet when all three lanes show 0xA5C3 at the
same bit, collects 34 words per lane, rebuilds ``p[0]`` to ``p[98]`` with
``p[k]`` as word ``k // 3 + 1`` of lane ``k mod 3``, and checks the CRC. The
time of a packet is the end of its last bit at the pins, taken from the clock
edge that follows the last bit. A one on any lane between packets, a sync word
on only some lanes, or a clock period outside 4,160 to 4,175 ps is a failure.

RGMII PHY
---------

The PHY runs 1000BASE-T only. Its receive clock is its own, 125 MHz with the
offset and wander of the scenario, and RXD and RX_CTL change 2.0 ns ahead of
each RXC edge, as with the PHY's internal receive delay that the pin plan
assumes. A frame leaves with seven bytes of 0x55, the SFD and its FCS, and at
least twelve idle bytes follow it. Between frames the in-band status shows
link up, 1000 Mb/s and full duplex. While the PHY reset pin is low the link is
down, the in-band status is 0 and frames from the host wait, and the link
comes up 20 us after the pin rises.

TXC leaves with the data, and the PHY's transmit delay, 2.0 ns in the model,
moves its edges inside the PHY. The transmit pins are sampled on these delayed
TXC edges against the receiver figures
that the budget of *Wavefront sensor image: interface*, section "I/O timing", takes from RGMII version 2.0, 1.0 ns of
setup and 1.0 ns of hold, both assumed.

=====================================================  ==================
Fault at the transmit pins                             Check
=====================================================  ==================
TXD or TX_CTL inside the setup or hold window of TXC   ``rgmii``
preamble other than seven bytes of 0x55 and the SFD    ``rgmii``
bad FCS, frame below 64 or above 1,518 bytes           ``rgmii``
interframe gap below 96 ns, TX_ER asserted             ``rgmii``
TXC period outside 7.2 to 8.8 ns                       ``clock``
=====================================================  ==================

PHY management
--------------

The management model answers Clause 22 frames at PHY address 1 and keeps 32
registers (identifier 0x1234, 0x5678). It drives a read bit as its complement
at once and the true value 300 ns after MDC rises, the latest that Clause 22
allows, so a station that samples before the next rising edge reads wrong
bits. It fails the run on MDIO changing less than 10 ns before or after MDC
rises, an MDC period below 400 ns or a pulse below 160 ns (each less 100 ppm
for the oscillator), a frame without a valid start and operation, and a write
turnaround other than 10.

SDRAM
-----

The SDRAM model is the 512 Mb x32 part of the specification (4 banks, 8,192
rows, 512 columns, CL 3, BL8, sequential), with a memory of 16 Mi words. It
keeps the mode register, DQM on writes at once and on reads two cycles ahead,
auto precharge, burst truncation by a new command, and the output timing of
the part (read data held 2.7 ns after the edge and valid 5.4 ns after it, both
assumed figures). Between the two the bus carries the complement of the last
word xor 0x5A5A5A5A, so a sample taken there fails the data compare. The read
data also carry the nominal pad and board delays of the capture unit's I/O
budget, 4.5 ns for the clock out and 0.5 ns for the data back, assumed too.
The commands leave with the clock, so their timing at the SDRAM is that of the
pins. Any of these fails the run through the ``sdram`` check:

=========  ==================================================================
Rule       Violation
=========  ==================================================================
tRCD       read or write less than 3 cycles after the bank's active
tRP        active, refresh or mode register less than 3 cycles after a
           precharge
tRAS       precharge less than 6 cycles after active
tRC        active less than 8 cycles after active in the same bank
tRRD       active less than 2 cycles after active in another bank
tRFC       active, refresh or mode register less than 9 cycles after refresh
tWR        precharge less than 2 cycles after the bank's last written beat
tMRD       any command less than 2 cycles after the mode register
CL         mode register with a CAS latency other than 3, or a write whose
           first beat meets unmasked read data
refresh    a row not refreshed for 64 ms, counted in the device's own row
           order, 8,192 refreshes per window
init       a command before 26,667 cycles with CKE high and NOP, anything but
           a precharge all first, or an access before two refreshes and the
           mode register
state      active to an open bank, access to a closed bank, refresh or mode
           register with a bank open
mode       burst length other than 8, interleaved bursts, single writes
setup      command, address or DQM pins changing within 1.5 ns before or
           0.8 ns after the SDRAM clock rises (assumed figures)
=========  ==================================================================

CKE low starts the initialization check again, because the controller lowers
CKE only in its reset. ``make sim-models`` runs the model's self-test, in
which a good sequence passes and each rule fails once on its own bad sequence.
tRC cannot fail alone with the part's figures, because tRAS and tRP together
are longer, so that case runs on a second model with a tRAS of 4.

Host
----

The host plays the network actions of the scenario one at a time. An action
is a list of steps: send a frame, expect the next frame of a channel and
compare it under an optional byte mask, expect none for a time, wait, drop
what is still queued (the quiet time), check the CC pins, or send bytes on
SerTFG. The target's frames are sorted into channels by their headers
(register responses, telemetry, readout, ARP, ICMP). A frame that no step
expects, an expected frame that does not come within 400 us of the request's
last bit, and every differing byte fail the ``register`` or ``network``
check. The host keeps the rules of the register protocol: one numbered packet
outstanding, a status request after power-up and after every Ethernet reset,
and IDs from 1. The generator numbers the packets in the model's order, which
places a read of a register that changes at the frame start after the frame,
so the host gives numbered packets their IDs in the order they leave and
writes the same ID into the expected response. The register protocol cases
keep the IDs of their files. The testbench's network holds no datagram, so
the quiet times shrink to the time the last answer takes, and an ``expect
none`` counts from the moment its request has left the PHY, which holds
frames while its link is down.

A step may name the check that owns it, and its failures are then filed
under that check instead of ``register`` or ``network``. An expected frame
may also be marked to follow the previous one, and then fails if its first
nibble leaves before the last nibble of the frame matched by the previous
step. When the image's ports change, the host learns the new ones from a step
of the action, and keeps the old telemetry and readout ports, because
datagrams already on their way keep the ports they left with.

Every apply of the own addresses is followed in the expected frames by the
gratuitous ARP request that the model gives, which must come within 400 us
and after the response to the apply. After the configuration and after every
Ethernet reset the announcement is awaited while the actions go on, and it
must arrive once within 20 ms: the MAC holds the PHY in reset for 10 ms and
drops what it is offered without a link, and the stack offers a dropped
announcement again every 8.39 ms (2^20 transmit cycles). A run does not end
while an announcement is awaited. The datagrams of the frames whose packets
fall in the PHY's reset (10.3 ms, the frame of the reset and the 30 that
follow it at minimum blanking) are compared when they come and not required.

Bench stalls
------------

At the camera rates of the specification the processing and SDRAM sides
never fall behind, so a pixel FIFO that drops a frame start, a capture FIFO
that fills and a reconstructor record memory that fills cannot be reached
from the pins. For these cases the bench stops one read side for a given time
from the start of a camera line, by a force in ``wfs_tb_top``. The stall is
a bench fault, not a pin stimulus, and the scenarios that use it say so.

=========  ==================================================================
Stall      Signal held low
=========  ==================================================================
pixel      the pixel FIFO's read enable (``read_accept``), so the block RAM is
           no longer read and the words already read ahead still pass
capture    the capture FIFO's block RAM read (``read``), in the same way
record     the integrators' ``recon_ready``, so the reconstructor keeps its
           records and its record memory fills
=========  ==================================================================

The probe in ``reconstructor`` reports the largest fill of the record memory,
the cycles in which a record waits, and at every processing reset whether a
record is held and the memory is full. An action can be sent when the memory
first becomes full with a record waiting. A processing reset drops the launch
of a frame whose slope stream ended less than 11 us before it, so such a
frame needs no packet.

ECP5 primitive models
=====================

The models are written from the vendor's documents: "ECP5 and ECP5-5G
sysCLOCK PLL/DLL Design and Usage Guide", "ECP5 and ECP5-5G High-Speed I/O
Interface" and "ECP5 and ECP5-5G sysDSP Usage Guide". They take their time unit
from the build (``--timescale 1ps/1ps``). A self-test (``make sim-models``)
checks the lock, the output period and phase, the divider slip, the word order,
the delay taps and the serializer order.

==============  ================================================================
Primitive       Behaviour
==============  ================================================================
EHXPLLL         outputs placed on a grid of eighth VCO cycles, re-anchored at
                every reference edge, so a drifting input is followed with a
                fixed phase; CPHASE = DIV - 1 with FPHASE = 0 is zero degrees;
                LOCK after 64 stable reference cycles (``+pll_lock_refs=``);
                outputs stop and LOCK drops 2.5 reference periods after the
                input stops; a VCO outside 400 to 800 MHz is an error; the
                ENCLK inputs and dynamic phase ports are not modelled
ECLKSYNCB       STOP taken while the clock is low
CLKDIVF         2.0, 3.5, 4.0 and 5.0; starts on the first rising edge after
                RST; each rising edge of ALIGNWD holds the divider for one
                ECLK cycle, so the divided clock slips by one ECLK cycle; at
                3.5 the output is high for four half cycles and low for three
IDDR71B         D sampled on both ECLK edges, the seven bits since the last
                SCLK rising edge presented at the next one, Q0 the earliest;
                a change of D within 150 ps of a sampling edge is reported and
                the bit is taken at random; ALIGNWD of the cell has no effect
DELAYF          128 taps of 25 ps, LOADN restores DEL_VALUE, a falling edge of
                MOVE steps one tap (DIRECTION 0 adds delay), CFLAG shows that
                the next step would pass the end of the range
ODDRX2F         D0 to D3 taken at the rising edge of SCLK, sent from the next
                rising edge of ECLK, D0 first
ODDRX1F         D0 at the rising edge of SCLK, D1 at the falling edge
IDDRX1F         Q0 from the rising edge, Q1 from the falling edge after it; a
                change of D inside ``+iddrx1f_setup_ps=`` before or
                ``+iddrx1f_hold_ps=`` after an edge (0 by default) is reported
                and the bit is taken at random
MULT18X18D      signed or unsigned 18x18 product with the input, pipeline and
                output registers on CLK0, CE0 and RST0; the shift and cascade
                ports are left out
LUT4            Z is the INIT bit that D, C, B, A select; the image uses the
                constant tables 16'h0000 and 16'hFFFF only
OFS1P3DX/BX     output register with clear or preset
BB, IB, OB,     buffers
DCCA
==============  ================================================================

Scoreboard
==========

The generator places every register action in the model before or after the
frame in which it lands, turns its accesses into packets and runs each packet
through the model of the register protocol, which gives the response. Runs of
writes to one address become non-incrementing blocks, runs on rising
addresses incrementing ones. A failed transaction ends its packet, and the
transactions after it follow in the next packet. An action is sent when the
camera begins the line it names and lands a few microseconds later, so actions
must be due between lines 12 and 230 of a frame, or in its last line for a
swap request. Actions run one after another, so one that is due while another
still runs is a failure. The generator estimates the time of each action at
the pins and refuses a scenario in which two meet. A load of the
reconstructor set takes about 2 ms and the calibration table about 8 ms.

=========================================  ====================================
Action                                     Model order
=========================================  ====================================
loop control, leak and gain, sticky clear  before the frame
other writes and reads, capture abort,     before the frame
readout request, staged telemetry
settings and NET_APPLY bit 1
reads of REC_STATUS, REF_STATUS and        after the frame, because they change
MASK_ACTIVE_CNT                            at the frame start
idle-set writes, swap requests,            after the frame
calibration writes, resets, capture arm,
reference build start
=========================================  ====================================

Every numbered camera frame has one expectation:

=========  ========================================================================
Kind       Check
=========  ========================================================================
required   one packet, all 99 words equal to the model's, and a slope stream
           whose records equal the model's slope pairs
bad        one packet equal to the model's (hold and frame-not-good flags), slopes
           not compared
aborted    no packet
optional   a packet is allowed and then compared
watchdog   between a minimum and a maximum number of watchdog packets, each equal
           to the model's
=========  ========================================================================

A packet belongs to the camera frame whose last pixel ended within the 40 us
before it. Its slope records are found by the frame number in the context of
``slope_fit``. After alignment, loss or a reset, the frame numbers of the
design and the model are compared by their difference, which is taken again at
the first packet that follows, and the CRC is then recomputed. The readout
lines of a stored frame whose number is known carry the model's number moved
by the difference that held at that frame's packet, so they must equal that
packet's number. A line whose frame had no packet compared fails its check.
While telemetry is on, every packet of a frame has one telemetry datagram, found by its frame
number and compared whole, headers and FCS included, with the model's. This
holds for held, loop-open and not-good frames as well. The only exception is
a frame whose calibration word was written under it (kind ``bad``): its slopes
depend on the pixel at which the write landed, so its edge, flat and slope
fields are built from the fit's records of that frame, and the rest of the
datagram from the model. A frame packet that the model gives no datagram
(telemetry off) must have none. A datagram that follows no packet
of a frame, for example one after a watchdog packet, fails the ``telemetry``
check. A scenario block can hand the datagrams of its frames to another check
(``apply`` in ``l_telemetry_readout``).

Checks
======

================  ==========================================================  ==========================
Check             Rule                                                        Planted error
================  ==========================================================  ==========================
command           every command word and the CRC word equal the model's       ``+plant=command``
flags             every flags word equals the model's                         ``+plant=flags``
number            frame numbers follow the model's                            ``+plant=number``
slope             every slope record equals the model's, and no lane overran  ``+plant=slope``
crc               the received CRC matches the payload                        ``+plant=crc``
latency_max       last pixel at the camera pins to last command bit at most   ``+plant=latency_max``
                  25 us
latency_spread    spread of that latency over all frames at most one          ``+plant=latency_spread``
                  processing cycle (two measured ``cmd_clk`` periods, plus 1
                  ps)
loop_open         the loop-open pin rises within 1,000 us (two frame times)   ``+plant=loop_open``
                  of the end of the last good frame, and equals the loop-
                  open flag of every packet
register          every response to a register packet equals the model's      ``+plant=register``
                  under its mask, arrives within 400 us, and no action is
                  due while another runs
alignment         the receiver aligns after every start position, and the     ``+plant=alignment``
                  pixel clock rises on the same bit of the camera word after
                  every alignment
sequence          packets, frame ends and aborts in the expected order, no    ``+plant=sequence``
                  time-out
link              idle lanes zero, sync on all lanes                          ``+plant=link``
sampling          no IDDR71B sample within 150 ps of a data edge while        ``+plant=sampling``
                  aligned
clock             ``cmd_clk`` period 4,160 to 4,175 ps, TXC 7.2 to 8.8 ns     ``+plant=clock``
sdram             no rule of the SDRAM model broken                           ``+plant=sdram``
mdio              no rule of the PHY management model broken                  ``+plant=mdio``
rgmii             transmit pins within the PHY's setup and hold, frames       ``+plant=rgmii``
                  well formed
network           ARP, ICMP and readout frames equal the model's, no frame    ``+plant=network``
                  on an unknown channel or unexpected
telemetry         one datagram per frame packet, equal to the model's         ``+plant=telemetry``
camera_control    CC pins as written, SerTC bytes as written to UART_TX,      ``+plant=camera_control``
                  well framed
================  ==========================================================  ==========================

The checks below belong to the scenarios that exercise them and print
``unused`` elsewhere. Each one owns the steps and datagrams that a scenario
tags with its name, and its planted error flips the last compared byte before
the FCS of the first frame that it owns (for a datagram, the low byte of its
UDP destination port).

=================  =========================================================  ============================
Check              Rule                                                       Planted error
=================  =========================================================  ============================
apply              staged own addresses read back at once and unused until    ``+plant=apply`` in
                   NET_APPLY bit 0, whose response still leaves from the      ``n_network`` and
                   old addresses, the new ones in use after it and the old    ``l_telemetry_readout``
                   ones dropped; staged telemetry settings unused until
                   NET_APPLY bit 1, then in use from the next datagram, and
                   a readout that has started keeps its destination
ethernet_reset     after RESET_REQUEST bit 3 the own and telemetry            ``+plant=ethernet_reset``
                   addresses, ports and TLM_CONTROL read back unchanged and
                   in use, the counters restart at 0
gratuitous_arp     one broadcast ARP request (sender and target protocol      ``+plant=gratuitous_arp``
                   address the image's IP address) after every apply of the
                   own addresses, leaving after the response to the apply,
                   and after every Ethernet reset
drop_count         every frame that breaks a receive rule counted in exactly  ``+plant=drop_count``
                   one counter, the one of the first rule it breaks
readout_dropped    a readout with no destination sends nothing, runs to its   ``+plant=readout_dropped``
                   end and counts its 240 lines in READOUT_DROPPED
capture_refusal    a CAP_CONTROL write with more than one command bit gets    ``+plant=capture_refusal``
                   an error response, sets CAP_STATUS bit 2 and the refused
                   flag, and starts, ends or changes nothing
capture_reset      a processing reset leaves a capture running and its        ``+plant=capture_reset``
                   count, an SDRAM reset ends it with CAP_STATUS bit 6 and
                   the count kept, and the stored frames read back
telemetry_rate     every frame packet that ends while a readout streams has   ``+plant=telemetry_rate``
                   its datagram, at least the scenario's number of them       (one datagram lost during a
                   (``telemetry_during_readout``), and TLM_DROPPED reads 0    readout)
long_frame         a frame of 241 lines keeps its packet with the commands    ``+plant=long_frame``
                   of its first 240 lines, counts in CAM_ERRORS as
                   malformed and aborted and sets STATUS_STICKY bit 6, the
                   receiver stays aligned, the frames after it equal the
                   model's, and a capture stores the frame and reads back
                   its first 240 lines
unknown_number     a stored frame whose start the pixel FIFO dropped reads    ``+plant=unknown_number``
                   back with the known flag clear and the number 0, the
                   frames stored beside it with their numbers, and the
                   overflow counts as aborted only and sets STATUS_STICKY
                   bits 6 and 7
capture_overflow   a frame under which the capture FIFO fills is discarded,   ``+plant=capture_overflow``
                   the next frame is stored at its index and read back, the
                   count leaves it out, and CAP_FIFO_PEAK reads 512
bridge_reset       an access through the bridge while the processing domain   ``+plant=bridge_reset``
                   is in reset ends its packet with a bus error and 0 words
                   and is not made, a re-send of that packet gets the kept
                   response, and the status reply counts the reset with the
                   protocol state unchanged
record_reset       the scenario's number of processing resets meet a held     ``+plant=record_reset``
                   record in a full record memory, the held frame has no      (one reset more needed)
                   packet, and STATUS_STICKY and REC_STATUS read as the
                   model's after the reset
=================  =========================================================  ============================

A planted error changes one expected value, one measured time or one limit,
and the named check must fail (``make sim-plants``). The sampling plant counts
the samples taken before alignment too. The planted-fault table of ``make plant-check``
(``tests/cases/plants/table.csv``) also holds a fault drawn in the stack's
receive parser (``net_receive``, the ARP target address stuck at 0), whose
check builds the testbench and runs ``n_network``. It fails the ``network``,
``register`` and ``drop_count`` checks and takes about 4 minutes.

Scenarios
=========

========================  ============================================================  ======  ======
Scenario                  Content                                                       CI      full
========================  ============================================================  ======  ======
``a_frames``              112 subapertures, minimum blanking, loop closed with gain       3       7
                          0.23 and leak 0.99 after the first frame
``b_set_swap``            new mask and matrix loaded in closed loop over five frames,    12      12
                          swap request in the last line, refused idle-set write while
                          pending, refused set of 113
``c_content``             flat, saturated and black subimages, minima beyond each edge   2       4
                          of the shift range, every other subimage sum on 200 mod 400,
                          unity calibration table
``d_alignment``           alignment from each of the seven start positions after a       7       14
                          stopped clock, latency compared across them
``e_camera_loss``         stopped clock for 1.4 ms, then malformed frames with a         9       13
                          missing line, loop closed again by the host each time
``f_resets``              pixel reset and processing reset in mid-frame by               14      16
                          RESET_REQUEST, accesses when each reset has ended
``g_calibration``         table write during a frame, WATCHDOG at 1,500 us               3       4
``h_power_up``            frames through the calibration table as it comes up            1       2
``i_capture``             capture of 4 frames at minimum blanking across refreshes,      6       14
                          CAP_CONTROL with arm and abort during it, with abort and
                          readout and with arm and readout after it, each refused,
                          frames 0, 1 and 3 read back, CAP_FIFO_PEAK reported
``j_capture_cut``         capture cut by camera loss, arm during a readout refused,      -       17
                          readout during a capture refused, capture cut by the abort
                          bit, each read back
``k_sdram_reset``         SDRAM reset during a capture in closed loop, status read       -       10
                          when the reset ends, new capture read back
``l_telemetry_readout``   telemetry at minimum blanking and at 2,000 frames/s while a    13      13
                          readout runs, staged telemetry settings applied after the
                          first line of a readout, TLM_DROPPED read at the end
``m_reference_build``     reference rebuilt from subaperture 54 over four frames and     -       10
                          swapped in closed loop
``n_network``             ARP for the image and another host, ICMP echo with 0, 1 and    yes     yes
                          1,472 bytes, bad FCS, receive error, one frame for each rule
                          of the receive table and for rules that meet, each with the
                          counters read after it, MDIO, write to ID_VERSION, CC lines,
                          SerTC and SerTFG bytes, own addresses staged and applied,
                          telemetry settings, Ethernet reset and the settings and
                          counters read after it
``o_tail_loss``           camera lost 2.5 us after a frame's last word, inside its       -       6
                          tail, the frame holds and the loop opens
``q_ethernet_reset``      Ethernet reset by register in closed loop, telemetry comes     -       44
                          back by itself after the PHY's 10 ms reset, the host
                          resynchronizes and reads the settings and counters
``r_*``                   one case of ``tests/cases/regbus`` each, at the pins           3       15
``s_capture_resets``      capture of 12 with a processing reset in its second frame      9       9
                          and an SDRAM reset in its seventh, CAP_STATUS read after
                          each, frames stored before and after the processing reset
                          read back, a readout with no destination
``p_frame_241_lines``     a frame of 241 lines in closed loop and in a capture of 3,     6       8
                          CAM_ERRORS, STATUS_STICKY, CAM_STATUS and CAM_FRAMES read
                          after it, the frame read back
``t_unknown_number``      pixel stall of 25 us from line 228 of a captured frame, the    13      14
                          next frame's start dropped, both read back
``t_unknown_early``       the same in the fourth frame after configuration, whose tag    -       7
                          table entry was never written
``u_capture_overflow``    capture stall of 15 us from line 100 of a captured frame,      6       7
                          the next frame stored in its place
``v_bridge_reset``        packets through the bridge while a processing reset            0       0
                          requested by register runs, a re-send and a status request
                          after it
``w_reset_record_held``   record stall of 20 us after a frame in closed loop, a          11      12
                          processing reset sent when its record memory is full, the
                          set loaded again
``z_capture_582``         capture of all 582 frames at minimum blanking, frames 0, 291    -       584
                          and 581 read back
========================  ============================================================  ======  ======

The counts are numbered frames. Every scenario starts with the PHY held in
reset by the MAC for 10 ms, then sends a status request and configures the
image over the network: telemetry to the host (staged, then applied with
NET_APPLY bit 1), the trims (36 taps, 900 ps, which puts the sampling edge in
the middle of the bit), the reference, the
reconstructor set, the gains and, except ``h_power_up``, a calibration table
of 57,600 words (measured dark and flat, or unity for ``c_content``). In CI
only ``a_frames`` and ``g_calibration`` load the table, because it takes
8 ms, and the others see the power-up table with a camera of unity response.
The first numbered frame follows alignment frames, and the loop is closed and
a capture armed in the second numbered frame, because while the camera counts
as lost a close request is refused and an arm ends the capture at once. A stop follows 30 us of idle, so that the last frame
has launched its packet before the camera is lost, except in ``o_tail_loss``.
In ``s_capture_resets`` the camera delays its data lanes by 900 ps and the
trims stay at 0, so the sampling point never depends on CAM_TRIM, which a
processing reset keeps, and every stored frame is known to the model.

The register protocol cases run as the case files list them. A reset of the
Ethernet or processing domain between packets is requested by an ID 0 packet
that writes RESET_REQUEST, whose response is not part of the case. A packet
delivered during a pulse is sent right behind the packet that arms the pulse,
so it waits in the header stage and reaches the crossing as the pulse is
issued. Any other packet delivered during one in execution is sent right
behind it, or, where the scenario gives ``during_delay_us``, that many
microseconds after its last byte (10 us in ``r_status_behind_long_packet``).
``processing_reset_mid_access`` needs a processing reset while a
given access is on the crossing, which only an unlocked PLL gives, and the
pins cannot unlock PLL_UR alone, so that case does not run at the top level.
The cases with an Ethernet reset, which costs 10 ms of PHY reset each, the
cases of ``id_wrap`` (65,535 packets) and the longer ones run in ``sim-full``
only, and CI runs ``next_during_execution``, ``reset_processing_by_register``,
``retry_replayed`` and ``status_behind_long_packet``.

Running
=======

``make sim-ci`` builds the testbench, runs the self-tests of the models and
the CI frame counts of every scenario, four at a time (``TB_JOBS``), the longest first by
the time limit that the generator gives each. ``make sim-full`` runs the
full counts, ``make sim-plants`` the planted errors and ``make sim-coverage``
the full counts with line coverage, reported for ``rtl/``. The build folder
follows ``BUILD`` (``make BUILD=build/x sim-ci`` builds under ``build/x/tb/``).
Each run writes its log beside its generated files, and prints one closing line
``N passed, N failed``. A scenario named in ``TB_KNOWN`` (for example
``make sim-ci TB_KNOWN=h_power_up``) is still run and its failure printed as a
known miss, but it does not fail the target. ``TB_ONLY`` limits a run, or the
planted errors, to the named scenarios (``make sim-plants TB_ONLY=n_network``),
and a name that matches nothing fails the run. Coverage below 90% fails
``sim-coverage``.

Results
=======

The latest full run is ``make sim-full`` at commit ``aceafff`` (the RTL of
``a36dd1e``, 24 December 2026, three scenarios at a time beside place and
route runs and the netlist simulation), which passed 40 of 40: latency
11,962.076 to 11,966.908 ns over 818 frames of 22 runs, spread 4.832 ns, the
capture FIFO at most 4 of 512 entries over 582 frames with write bursts at
282.5 MB/s and a refresh overhead of 1.09%, readout at 110.2 MB/s and 108.3 to
109.0 MB/s beside telemetry, and register round trips of 1.667 to 78.223 us.
``z_capture_582`` took 2,888 s of it. ``make sim-plants`` was not run at that
commit. The table below is of the earlier run.

The figures below come from ``make sim-full`` at commit ``8f63fda`` (23
December 2026, 42 min 32 s with the build, beside six place and route runs,
``make sim-plants`` and ``make sim-coverage``), which passed 33 of 33;
``make sim-plants`` at the same commit caught 31 of 31 and ``make
sim-coverage`` passed 33 of 33. The readout payload then had its frame number
(492 bytes), and every readout line was compared with its frame's packet
number. The run at ``07bc6f7`` gave the same figures. The runs before the
frame number gave the same figures but for the readout rates (110.1, 108.2 and
108.9 MB/s) and the telemetry spacing (361 to 365 us and 496 to 502 us).

Earlier figures came from ``make sim-full`` at commit ``f9dc3e3`` (run as
``tb/top/run.py --full --jobs 3`` beside ``--plants --jobs 2``, 22 December
2026, 06:30 to 07:22 UTC, on a machine shared with eight place and route
runs). All 33 scenarios passed, in 51 min 41 s after the build,
``z_capture_582`` in 33 min 53 s of it (240.5 ms simulated). ``make
sim-plants`` at the same commit caught all 31 planted errors. The runs at
``a5db53e`` gave the same figures, apart from a true FIFO fill of 8 in
``i_capture``, and also passed 33 of 33 and caught 31 of 31. The run at
``98780df`` passed 32 of 33, ``r_stale_status_after_reset`` failing for the
fault listed below. In every plant run, ``apply``, ``drop_count`` and
``ethernet_reset`` in ``n_network`` were caught with every other check of the
scenario passing.

==========================================  ======================================  ==========================
Figure                                      Value                                   Scenario
==========================================  ======================================  ==========================
latency, last pixel to last command bit     11,962.641 to 11,966.879 ns over 73     CI scenarios with frames
                                            frames of 11 runs, spread 4.238 ns
latency over a long run                     11,962.748 to 11,966.906 ns over 584    ``z_capture_582``
                                            frames, spread 4.158 ns
capture rate at minimum blanking            317.3 MB/s over 582 frames, 211.3 ms,   ``z_capture_582``
                                            the camera's rate, no frame lost
capture FIFO, true fill                     4 of 512 entries over 582 frames, 7     ``z_capture_582``,
                                            in ``i_capture``                        ``i_capture``
refresh overhead                            1.09% of 211.3 ms of write stream,      ``z_capture_582``
                                            27,936 refreshes
readout rate, UDP payload                   110.2 MB/s, frames 0, 291 and 581       ``z_capture_582``
readout rate beside telemetry               108.3 and 109.0 MB/s                    ``l_telemetry_readout``
telemetry while a readout runs              5 frame packets inside 2 readouts,      ``l_telemetry_readout``
                                            each with its datagram, TLM_DROPPED 0
telemetry datagram spacing                  359 to 368 us at minimum blanking,      ``l_telemetry_readout``
                                            497 to 500 us at 2,000 frames/s, one
                                            gap of 1,000 us where telemetry is
                                            off for a frame
register round trip at the pins             2.099 us (one access) to 75.772 us      ``l_telemetry_readout``
                                            (the longest packet of the setup)
==========================================  ======================================  ==========================

The latency spread is within one processing cycle (8.333 ns) in both runs,
and each run also passes its own check against two measured periods of
``cmd_clk``. The refresh overhead is the time by which the write commands
around each refresh are spaced more than the median spacing of the stream
(97.5 ns), over the whole time in which writes follow each other within 2 us.
It counts a different quantity from the capture unit's figure, which is the
share of cycles in which a refresh is due or tRFC runs. The true FIFO fill
counts the entries written and not yet read, both taken where the pointers
move; from ``2663c7e`` on the read pointer moves when the block RAM is read
ahead, so the four words of the read-ahead buffer are not counted. In
``i_capture`` the fill reached the 7 words of the sizing in "Capture path" at
``f9dc3e3`` and exceeded it by one at ``a5db53e`` and in earlier runs, far
inside the 512 entries.

The failures of these runs and of the CI run before them, and their fixes:

================================  ======================================================================
Scenario and check                Failure and fix
================================  ======================================================================
``n_network``,                    The announcement after configuration was offered while the MAC held
``gratuitous_arp``                the PHY in reset, dropped, and offered again only after the stack's
                                  8.39 ms wait, at 16.8 ms, not when the link came up at 10.02 ms. The
                                  MAC now reports the link to the stack, which offers a dropped
                                  announcement again when the link comes up. ``make sim-ci
                                  TB_ONLY=n_network`` passed on 22 December 2026 after the change.
``r_stale_status_after_reset``,   The case's own packets request two Ethernet resets, and the image
``network``                       announced its addresses when the link came up again, which the
                                  scenario did not await: the generator awaited announcements only after
                                  the reset steps of a case. The register case model now marks the
                                  Ethernet pulses it issues, and the generator awaits one announcement
                                  after the first pulse of a case, whose pulses fall inside one PHY
                                  reset. The six register cases with an Ethernet reset passed against
                                  the ``98780df`` testbench with the new generator.
``s_capture_resets``,             At the SDRAM reset the command pins changed 312 ps before a rising
``sdram``                         edge of the SDRAM clock, inside the part's setup time, because the
                                  reset reached their I/O registers asynchronously. The pin registers
                                  now take the reset after two ``clk_sdram`` flops, and the scenario
                                  passes with no violation of the SDRAM model.
================================  ======================================================================

Netlist simulation
==================

The top-level testbench also runs on the synthesized netlist in place of the
RTL. ``make sim-gates`` synthesizes the image once more with the three build
parameters that the testbench sets on the RTL (``GATES_PARAMETERS``: no
automatic eye scan, no RGMII calibration, a PHY start wait of 1,250 cycles),
because a netlist takes no parameters and the two calibrations would hold the
scenarios off for 0.33 s and 9 ms. It writes that result as
Verilog with ``write_verilog -noattr``, builds the testbench around it under
``$(BUILD)/gates/`` and runs ``a_frames``, ``b_set_swap`` and ``i_capture`` at
their CI lengths, four at a time. ``GATES_ONLY`` changes the list and
``GATES_JOBS`` the number of jobs. The netlist is written again whenever synthesis runs, and synthesis
follows the RTL sources. The netlist simulation has no delays, so it checks
the mapping of the design to device cells and not its timing. A scenario
runs about 19 times slower than on the RTL (``a_frames`` at 9.1 us of
simulated time a second against 174.7), and the build of the testbench takes
15 minutes with three compile jobs.

======================================  ====================================================
Cell                                    Model
======================================  ====================================================
LUT4, TRELLIS_FF, CCU2C,                the models that Yosys installs with its ECP5
TRELLIS_DPR16X4                         library, read through ``tb/gates/cells.sv``
TRELLIS_IO                              ``tb/gates/cells.sv``, because the Yosys model
                                        compares T with z, which Verilator refuses on a
                                        port of the top level
DP16KD                                  ``tb/gates/DP16KD.sv``
MULT18X18D, EHXPLLL, IDDR71B, DELAYF,   the models of ``tb/ecp5/`` that the RTL simulation
ODDRX2F, ODDRX1F, IDDRX1F, CLKDIVF,     uses, since the RTL instantiates these cells and
ECLKSYNCB, DCCA                         synthesis keeps them
======================================  ====================================================

Block RAM model
---------------

The DP16KD model keeps the 1,024 units of 18 bits that ``INITVAL_00`` to
``INITVAL_3F`` describe, 16 units to a value and 20 bits apart. ADx13 to ADx4
select the unit at every width, and the bits below select the word inside it.
A word of 1, 2 or 4 bits uses the eight data bits of each half unit and never
bits 8 and 17. The 36-bit width is the pseudo dual-port use: port A writes DIA
as the low half and DIB as the high half, and port B reads with the low half
on DOA.

=====  ==============  ======================================================
Width  Address         Data and byte enables
=====  ==============  ======================================================
1      ADx13 to ADx0   bit 0 to 7 of the unit, then 9 to 16
2      ADx13 to ADx1   pairs at bits 0, 2, 4, 6, 9, 11, 13 and 15
4      ADx13 to ADx2   nibbles at bits 0, 4, 9 and 13
9      ADx13 to ADx3   ADx3 selects the half unit
18     ADx13 to ADx4   ADx1 and ADx0 enable the high and low byte
36     ADx13 to ADx5   ADA3 to ADA0 enable the four bytes of a write
=====  ==============  ======================================================

Reads and writes take place on the rising edge of the port clock while CE is
high and CS2 to CS0 equal CSDECODE. With NOREG the read register is the
output, and OUTREG adds a register behind it that loads while OCE is high.
During a write the output holds (NORMAL), shows the new word (WRITETHROUGH)
or shows the old word (READBEFOREWRITE). A read of the other port at the same
edge returns the old word. RST clears the output registers at the clock edge
with RESETMODE SYNC, regardless of CE, and at once with ASYNC. Under a
synchronous reset the port does not write either.

The vendor's memory usage guide ("ECP5 and ECP5-5G Memory Usage Guide") could
not be read while the model was written. The layout and behaviour above
follow the memory mapping rules that Yosys applies to DP16KD, so the netlist
simulation reproduces the assumptions of the synthesis tool, and every
behaviour of the table is assumed until it is checked against the guide.

``make memory-check`` synthesizes ten memories of ``tb/gates/memory_check/``
with ``synth_ecp5``, which gives DP16KD at every width from 1 to 36, each
write mode, initial contents at 1, 2 and 4 bits, an output reset and byte
writes, and compares the RTL with its netlist on two unrelated clocks. It
compared 200,000 samples without a difference. A nibble layout without the
skipped bit 8 and a WRITETHROUGH port that holds its output were each planted
in a copy of the model, and each failed the check. OUTREG, chip selects and
an asserted asynchronous reset do not occur in these memories.

In the image netlist 110 blocks are 18 bits wide with READBEFOREWRITE on both
ports, 39 are 36-bit pseudo dual-port blocks, and 2 are the capture FIFO's
own instances with OUTREG on port B. RST is tied low on every block, so the
reset behaviour of the model is not exercised by the image.

Probes
------

The netlist is flat and keeps most RTL net names as escaped identifiers (for
example ``\u_core.u_fit.slope_x``), so ``tb/gates/wfs_gates_probes.sv``
connects the probes by hierarchical references instead of ``bind``. The
slope probe samples on the reconstructor's ``slope_push``, which is the
handshake of ``slope_valid`` and ``slope_ready``, because both of those are
merged into look-up tables.

===================================  ================================================
Probe or bench feature               Netlist build
===================================  ================================================
slope records                        kept, except the fields ``fit_x`` and ``fit_y``
receiver alignment and pixel reset   kept
frame events, processing reset       kept
MAC stream counts                    not observed (printed figure, no check)
capture FIFO true fill               not observed (printed figure, no check)
reconstructor records                not observed, so an action that waits for a
                                     full record memory is never sent
pixel, capture and record stalls     not available, a stall is reported as an error
===================================  ================================================

The fit's raw results (``slope_fit_x`` and ``slope_fit_y``) feed nothing in
the image, so synthesis removes them. In the netlist build the probe passes 0
for both, and ``tb/gates/run_gates.py`` sets both fields of every expected
slope record to 0 after generating the scenario, so the ``slope`` check
compares pair, subaperture, slopes and flags only. The runner lists the
parts that are not run at the end of every run. A scenario that needs a
stall or a full record memory fails in the netlist build.

``make sim-gates-plant`` inverts the table of one LUT4 in a copy of the
netlist (``GATES_PLANT_CELL``, by default one that forms a bit of the
register bus response) and runs ``r_next_during_execution`` on it
(``GATES_PLANT_ONLY``). The target fails unless that run fails.

Netlist results
---------------

The netlist of the RTL of commit ``2d6c044`` (synthesis 7 min 24 s) was run
with the scenarios and settings of ``make sim-gates`` on 23 December 2026,
three at a time beside other simulations and place and route runs. All three
passed with every check that they exercise, and no difference between the
netlist and the RTL was found.

=================  ==========  ==========  =========  ==============================
Scenario           Simulated   Wall        Result     Figures
=================  ==========  ==========  =========  ==============================
``a_frames``       27.1 ms     2,998 s     pass       latency 11,964.748 to
                                                      11,966.450 ns over 3 frames
``b_set_swap``     17.4 ms     2,047 s     pass       latency 11,963.242 to
                                                      11,965.972 ns over 12 frames
``i_capture``      18.8 ms     2,127 s     pass       14,400 SDRAM writes, 720
                                                      readout datagrams at 110.2 MB/s
=================  ==========  ==========  =========  ==============================

The latencies lie inside the range of the RTL runs of "Results". With the
table of LUT4 ``u_regbus.build_data_LUT4_Z`` inverted (16'h0fcf to 16'hf030),
``r_next_during_execution`` failed the ``register`` check 24 times (bit 7 of
response bytes 45, 49 and 53 wrong) and passed its other checks, so
``make sim-gates-plant`` passed (run 1,101 s, build 26 min with one compile
job). No other scenario has been run on the netlist, and ``make sim-gates``
has not yet been run from a clean checkout.

With the start-up calibrations (the RTL of ``22b1115``, synthesized with
``GATES_PARAMETERS``) the three scenarios passed again on 24 December 2026,
three at a time beside the full-length RTL run: ``a_frames`` 26.8 ms in
2,458 s, latency 11,963.748 to 11,966.470 ns; ``b_set_swap`` 17.4 ms in
1,625 s, 11,962.821 to 11,966.599 ns; ``i_capture`` 18.8 ms in 1,737 s,
11,963.236 to 11,966.595 ns. On the RTL of ``a36dd1e`` they passed again
(``a_frames`` in 2,865 s, latency 11,963.519 to 11,965.733 ns; ``b_set_swap``
in 1,864 s, 11,962.808 to 11,965.855 ns; ``i_capture`` in 2,038 s,
11,964.032 to 11,966.305 ns), the planted LUT made ``r_next_during_execution``
fail the ``register`` check 24 times, and ``make memory-check`` compared
200,000 samples with none differing.

Routed netlist
--------------

The routed design that ``nextpnr-ecp5 --write`` gives can be read by Yosys
and written as Verilog (13 s for one routed seed of the image), but it cannot
be simulated with the models above. Its cells are the packed ones of the
place and route tool: TRELLIS_COMB in logic, carry and distributed RAM mode,
TRELLIS_RAMW, IOLOGIC and SIOLOGIC (which hold the DDR, gearing and I/O
registers), TRELLIS_ECLKBUF and DCCA on every global clock. TRELLIS_FF takes
its data from M or DI by a parameter SD that the Yosys model lacks. A routed
simulation needs models of TRELLIS_RAMW, IOLOGIC, SIOLOGIC and
TRELLIS_ECLKBUF and a TRELLIS_FF with SD. None of these is written, and no
routed netlist has been simulated.

Start-up state
==============

The configuration of the ECP5 sets every flip-flop and block RAM, and the
normal build of the testbench starts every variable at zero, close to what
the device does. ``make sim-xstart`` shows that the behaviour does not depend
on those values. It builds the testbench a second time, under ``tb/xstart/``
of the build folder, with ``--x-initial unique --x-assign unique``, and runs
the CI scenarios once for each seed in ``XSTART_SEEDS`` (default ``1 2 3``)
with ``+verilator+rand+reset+2 +verilator+seed+N``. Every register and memory
without an initial value then starts from a random value, and every X
assignment gives a random value. Each scenario must pass as it does in ``make
sim-ci``, and a failure under any seed fails the target. The logs of seed N
are kept under ``tb/xstart/seedN/``. ``XSTART_RTL`` builds the run from
another copy of ``rtl/``.

The target then builds a copy of the design in which the correlator's reset
copy has no initial value, and runs ``a_frames`` on it with seed 3. The copy
must stop on the correlator's assertion "registered last pass count differs
from the count" at the first processing clock edge, and the target fails if
it does not. Its log is kept under ``tb/xstart/plant/``. The last line of the
target is ``PASS sim-xstart`` or ``FAIL sim-xstart`` with the failing seeds
and the plant.

Start of the simulation
-----------------------

An asynchronous reset acts on its level, and the configuration holds every
domain in reset from the start, so on the device such a flip-flop holds its
reset value before its clock runs. The simulator acts on edges only. A reset
that is already high at time zero would reach the flip-flop at the first
clock edge of its domain, and in that edge the logic without a reset would
take the random value (the write enable of the calibration table, for
example, wrote random words into the power-up table). The random start also
sets Verilator's own flag of every ``force``, so a bench stall that the run
never applies would hold its signal from the start. The xstart build
therefore adds ``tb/fourstate/reset_edge.sv``. At time zero it pulls the five
domain resets and the output of every reset copy and reset synchronizer low
and releases them a step later, which gives every asynchronous reset a
rising edge before any clock runs, and it releases the three bench stalls.

The plusargs were checked on a copy of the build that prints, at 1 ps, an
unreset register of the reconstructor's set control and words of the
register protocol's request memory:

=========================  ================  ============  ============
Run                        mask_store_data   memory[0]     memory[511]
=========================  ================  ============  ============
``+verilator+seed+1``      ``90d5eb10``      ``9cbaa838``  ``9cbaa838``
``+verilator+seed+2``      ``36756d51``      ``4c6aa61d``  ``4c6aa61d``
seed 2 again               ``36756d51``      ``4c6aa61d``  ``4c6aa61d``
``+verilator+seed+3``      ``f5c47ad0``      ``8f759c8a``  ``8f759c8a``
=========================  ================  ============  ============

A seed gives the same values again and another seed other values. Note that
every word of one memory starts with the same random value, so a memory
starts random but not different word by word. The run without the plusargs
was not recorded.

Results
-------

The first three runs below used a copy of the working tree of 23 December
2026, 18:42 UTC (after ``2d6c044``), with the changes named in the table
applied to the copy of ``rtl/``. ``make sim-ci`` on the same copy passed 20 of
20 in 32 min with one job. The last two used ``910c177`` with the changes of
the fault table below in ``rtl/``.

=====================================  =============================================================
Run                                    Result
=====================================  =============================================================
RTL as committed, no reset edges       every seed stops at the first processing clock edge
                                       (174.57 us) on an assertion in ``camera_control``,
                                       ``correlator`` or ``command_link``
reset copies start asserted, reset     seed 1: 0 of 19, every scenario with wrong slopes, commands,
edges and coefficient zeros missing    SerTC bytes or lane bits
reset copies start asserted, reset     seed 1: 19 of 20 (``b_set_swap``, command 14 of frames 10
edges, coefficient memories start at   and 11). Seed 2: 7 of 20, every closed-loop scenario with
zero                                   other commands from its first closed-loop frame. Seed 3:
                                       stopped after ``n_network`` (passed)
``910c177``, reset copies start        seed 2, ``a_frames`` only: commands 0 and 83 differ from
asserted, coefficient memories start   camera frame 1, the first closed-loop frame
at zero
the same, and the coefficient write    seed 1: 20 of 20 (17 min, two scenarios at a time).
strobes start low                      Seeds 2 and 3: 20 of 20 each (37 min, one at a time)
``849664c``, the image with the        seeds 1, 2 and 3: 20 of 20 each, the plant caught, and the
start-up calibrations                  target passed (24 December 2026)
``aceafff``, the RTL of ``a36dd1e``    seeds 1, 2 and 3: 21 of 21 each, the plant caught, and the
                                       target passed (24 December 2026)
=====================================  =============================================================

The faults found, with their causes:

=====================================  =============================================================
Fault                                  Cause and fix
=====================================  =============================================================
a unit runs its first clock edge out   The registered copies of ``rst_proc`` named ``reset`` in
of reset                               ``correlator``, ``correlator_lane``, ``slope_fit``,
                                       ``reconstructor`` and ``recon_bank`` (and ``group_reset``
                                       of the correlator) have no initial value, so they start at
                                       0 and release their unit for one edge before they take
                                       the reset. An initial value of 1 starts them asserted.
coefficients that a load leaves out    A set load writes only the coefficients that differ from
                                       the set, and the model takes both sets as zero at the
                                       start, which only the configuration gives. The inferred
                                       coefficient blocks have an initial value of zero.
a coefficient written in reset         The write strobe of each bank (``write_enable_1``) and the
                                       set control's ``bank_write`` feeding it have no initial
                                       value. ``bank_write`` takes its reset at the first
                                       processing clock edge and the bank's strobe at the second,
                                       so a random start writes a random word into a coefficient
                                       block at the first two edges. No load rewrites it. Both
                                       strobes start at 0.
=====================================  =============================================================

The third fault was found by comparing ``a_frames`` under seed 2 with the
normal build, both printing every record into and out of the reconstructor
and every operation of each bank. The slopes agreed. The first difference was
the value record of output 0 in camera frame 1, and within bank 0 the
coefficient read for one accumulate operation, with the same row, slope and
accumulator in both runs:

.. code-block:: text

   normal   recon k0 i0 v1261
   seed 2   recon k0 i0 v-1300
   normal   op1 r10 acc-4362632 prod0 coef0 slope1040
   seed 2   op1 r10 acc-4362632 prod0 coef-80697 slope1040

Bank 6 read one such word (-103562) for output 83. The bench reported:

.. code-block:: text

   FAIL command: camera frame 1: command 0 is -579, expected -80
   FAIL command: camera frame 1: command 83 is 2612, expected -345

Every change is an initial value, which adds no logic. Yosys places the
value of a flip-flop in the REGSET of its TRELLIS_FF and that of a block in
its INITVAL. The reset copies become REGSET SET with LSR tied low, where they
were RESET, and the strobes and blocks keep the values that the netlist
already had (REGSET RESET, INITVAL zero). Synthesized alone, the
reconstructor has the same flip-flops, DP16KD and MULT18X18D as before and
2,129 LUT4 against 2,131. ``correlator`` with its twelve lanes and
``slope_fit`` have the same cells as before.

The full target was not run to its end on one tree. A run on the working
tree of 23 December 2026, 23:37 UTC, which also held unfinished changes of the
receiver, capture and network units, was stopped in seed 1 after 10 of 20
scenarios had passed, because its scenarios ran about 65% slower than on
``910c177``. On the working tree of 24 December 2026, 00:50 UTC, ``make sim-xstart
XSTART_SEEDS=2 TB_ONLY=a_frames`` passed ``a_frames`` in 224 s and caught the
plant in 1 s:

.. code-block:: text

   PASS a_frames (224 s, log .../tb/xstart/seed2/a_frames/run.log)
   FAIL a_frames (1 s, log .../tb/xstart/plant/a_frames/run.log)
   plant correlator reset copy released: caught
   PASS sim-xstart, seeds 2, plant caught

``b_set_swap``, ``c_content``, ``e_camera_loss`` and ``f_resets`` then passed
under seed 2 on the same build.

The same command on a copy whose two write strobes have no initial value
failed ``a_frames`` with commands 0 and 83 wrong from camera frame 1, as
before the fix, and ended with ``FAIL sim-xstart: 2``.

Four-state run
==============

``make sim-fourstate`` runs ``wfs_top`` under Icarus Verilog (``iverilog
-g2012``) with the primitive models of ``tb/ecp5/``, in the testbench
``tb/fourstate/wfs_fourstate_tb.sv``. Every variable without an initial value
starts at X, so a control output that no reset reaches stays unknown. The
registers of the reset controller start from their initial values, as on the
device, and the five domain resets are held low for the first 2 ps for the
reason given in "Start of the simulation". The copies of the resets start at
X, and X to 1 is a rising edge in four states.

The testbench drives the 25 MHz oscillator, XCLK at 80 MHz with the data
pairs low, and the RGMII receive clock at 125 MHz with RX_CTL and RXD low. It
holds SerTFG high and pulls MDIO up as the board does. The image is built
with a PHY reset of 2,500 transmit cycles (20 us) instead of 10 ms, so that
the PHY reset pin rises within the run. The run waits until the five domain
resets have ended and the four PLLs are locked, at most 400 us. From 1 us
after that it checks the pins for 100 us, at every change of a pin:

=====================================================  ===============================================
Pins                                                   Rule
=====================================================  ===============================================
``cl_cc``, ``cl_sertc``, ``cmd_clk``, ``cmd_data``,    never X or Z
``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
``sdram_dqm``, ``eth_txc``, ``eth_tx_ctl``,
``eth_mdc``, ``eth_mdio`` (pulled up), ``eth_rst_n``,
``led``, ``loop_open``
``sdram_ba``, ``sdram_a``                              known while CS_N is low with a command other
                                                       than NOP
``eth_txd``                                            known while TX_CTL is not low
``sdram_dq``                                           no bit X, Z allowed
=====================================================  ===============================================

The command lanes count as control pins, because the link has no valid
signal and a lane must be low between packets. The run fails if the resets
are not released in time, if ``eth_rst_n`` is still low at the end, if a rule
is broken, or if an assertion of the RTL reports an error. The target then
builds a copy of the RTL in which the CC pin register of ``camera_control``
has no reset, and fails unless that copy fails the run with an unknown
control pin. ``FOURSTATE_RTL`` runs both from another copy of ``rtl/``.
Icarus warns once per instance that an ``always_comb`` with a constant select
is sensitive to the whole vector, and these lines are left out of the
printout. Neither target is part of ``make ci``.

Icarus Verilog 13 stopped on the constructs below. The RTL is written in the
forms of the last column, which keep the logic and pass ``verilator
--lint-only -Wall``; the DP16KD model takes its initial contents as one flat
parameter and its width check as a function.

==================================  ========================================  ========================================
Place                               Construct and message                     Form used
==================================  ========================================  ========================================
``recon_sets.sv``, mask store;      a loop variable indexing a packed 2-D     a generate loop with one register per
``rx_eye_scan.sv``, lane            array with a further select ("Array       element
signatures; ``sdram_calibration``,  index expressions must be constant")      (``sdram_calibration``: a flat vector
compare flags                                                                 indexed by ``lane * 3 + point``)
``integrators.sv``, verdict         a field of an element of a struct array   the element copied into a ``tag_t``
                                    (internal assertion in ``elab_expr.cc``)  variable first
``wfs_core.sv``, packet tap;        a part select of an element picked by a   the element assigned to a variable
``wfs_regs.sv``, scan windows and   variable or loop index                    first, or the whole vector written
trims; ``capture_regs.sv``,                                                   as one concatenation
settings
``wfs_regs.sv``, read groups        an assignment of a whole unpacked array   a loop over the elements
``capture_store.sv`` (twice),       a conditional operator between two enum   ``if`` and ``else``
``sdram_controller.sv``,            values ("This assignment requires an
``net_transmit.sv``                 explicit cast")
``rx_framer.sv``, pair bits         a packed multi-dimensional localparam     a flat 140-bit localparam, indexed by
                                    ("packed array parameters are not         ``(n * 7 + k) * 5``
                                    supported yet")
==================================  ========================================  ========================================

On the RTL of the image with the start-up calibrations (the RTL of
``4c12967`` in these forms), the run released the resets and locked the PLLs
at 174.657 us and checked 98,000 pin changes from 175.657 to 275.657 us with
none unknown; the planted copy failed with control pins unknown at the first
checks, and the target passed (24 December 2026). The automatic eye scan and
the RGMII calibration keep their image defaults, because the testbench sets
only the PHY reset length, and 100 us after the resets covers neither to its
end.

Open at the top level
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Reason
   * - An access in the first cycle after a reset ends, at every port of the
       domain
     - From the pins an access lands microseconds after a reset, because a
       register request crosses the network, and the reset ends on the
       domain's own clock. The testbench sends the access when its probe sees
       the reset end and reports the delay.
   * - ``processing_reset_mid_access``
     - Needs PLL_UR to unlock alone.
   * - The camera is lost after 300 of 582 armed frames
     - ``j_capture_cut`` cuts a capture of 10 after 2 frames, the same path
       with a shorter run.
   * - A stored frame that arrived during a processing reset
     - The receiver opens no frame while the pixel FIFO's write side is
       closed, and the capture port shows only opened frames, so such a
       frame is never stored. ``t_unknown_number`` reaches the unknown number
       through a start that the pixel FIFO dropped.
   * - A dropped frame start in the first eight frames after configuration
     - ``t_unknown_early`` (full length) passes since the tag table's
       entries carry a written flag, clear from configuration. Before it the
       entry of a frame whose index the processing domain had not yet
       written matched tag bits 7:3 of 0, and the frame read back as known
       with the number 0 (design review R27).
   * - A full pixel FIFO, capture FIFO or record memory
     - Not reachable at the specified camera rates. ``t_unknown_number``,
       ``u_capture_overflow`` and ``w_reset_record_held`` use bench stalls.
   * - NET_DROP_BUSY, for a full register protocol input or a full reply
       buffer
     - The host keeps one numbered packet outstanding and waits for every
       reply, so neither buffer fills from the pins. The unit testbench of
       the stack covers both.
   * - The gratuitous ARP request after configuration
     - The specification asks for one after every Ethernet reset, and the
       configuration releases the Ethernet domain from reset, so the
       testbench awaits one in every scenario. The model gives none there,
       and the generator builds the frame with the model's own encoder.
   * - Destination changed before the first line of a readout has left
     - The line that takes the destination and the register write meet in
       the same microsecond at the pins, so the outcome depends on where the
       write lands. ``l_telemetry_readout`` applies the change after line 0
       has arrived.

SDRAM calibration group
=======================

The SDRAM read calibration of the chapter "Start-up measurements" is tested
in the capture unit testbench, group ``calibration``, which ``make -C
tb/unit/capture`` runs after the other groups (``make -C tb/unit/capture
calibration`` runs it alone). Each case is a run of ``tb_calibration`` from
its own reset, with the full power-up wait. The bench runs
``clk_sdram_forward`` 0.75 ns behind ``clk_sdram`` and checks in every case
that the SDRAM clock rises 4.5 ns after ``clk_sdram``. The unit testbench's
SDRAM model takes the clock's way out and the data's way back per byte lane,
which the case sets together with tAC and tOH. The IDDRX1F window is 0.52 ns
on each side, there is no jitter, and DELAYF takes the tap size of the case.
Unless the table says otherwise, the board is nominal (4.5 ns out, 0.5 ns
back, tAC 6.0 ns, tOH 2.5 ns) with 25 ps taps.

Every case reads SDRAM_CAL_STATUS and SDRAM_CAL_BYTE0 to 3 and compares the
run, tap and read point of each lane with the bench table of the start-up
measurements. It compares the tap of all 32 DELAYF cells with the reported
tap and counts the pattern bursts written and read at the SDRAM pins. A
refusal must give an error response, CAP_STATUS bit 2 and one ``refused``
pulse, and leave CAP_STATUS and SDRAM_CAL_STATUS otherwise as they were.
Frames are read back word for word against the camera and the model's memory.

==========================  ==================================  ====================================================
Case                        Setting                             Checked
==========================  ==================================  ====================================================
``slow_25``, ``slow_30``    5.0 ns out, 1.0 ns back, 25 and 30  point 7.5, runs 0 to 69 and 0 to 57, taps 16 and 4,
                            ps                                  window cut, two frames read back
``fast_25``, ``fast_20``    3.0 ns out, 0.5 ns back, 25 and 20  point 7.5, runs 51 to 127 and 64 to 127, taps 104
                            ps                                  and 117, two frames read back
``fast_166``                as ``fast_20``, tAC 5.4 ns          point 7, run 0 to 54, tap 1, one frame read back
``nominal``                                                     point 7.5, run 0 to 109, tap 56
``nominal_166``             tAC 5.4 ns                          point 7.5, run 0 to 127, tap 64, shortest run 128
``late_lane``               1.5 ns back on DQ 8 to 15           lane 1 at tap 16 (run 0 to 69), the others at 56,
                                                                one frame read back
``frames_kept``             capture of 3                        calibrate and apply refused during a readout; after
                                                                an accepted calibrate CAP_STATUS bit 5 is low and
                                                                the group busy at once, frame 1 is read back and the
                                                                count is 3
``sdram_reset``             SDRAM reset after 400 pattern       arm in the first cycle after it, calibrate and apply
                            reads                               refused, pattern written again 200 us or more after
                                                                the reset, full result
``no_window``               7.5 ns back on DQ 16 to 23          lane 2 without a window (tap 50 at point 7.5), bits
                                                                2 and 5, shortest run 0, arm and readout refused; a
                                                                processing reset restores the settings and manual
                                                                mode to their defaults, and an arm in its first
                                                                cycle and after the result is refused; a calibrate
                                                                in the first cycle after a further reset waits for
                                                                the results and finds no window again, and an apply
                                                                after a third reset runs the default setting with
                                                                bit 4, after which an arm is accepted
``consecutive``                                                 register defaults, arm in the cycle after an
                                                                accepted calibrate refused, calibrate and apply
                                                                during the sweep and in one write refused, arm
                                                                accepted afterwards
``apply_refused``                                               SDRAM_CAL_SETTING0 to 3 with read point 3 refused,
                                                                arm with ``scan_busy`` high refused, calibrate and
                                                                apply with a capture armed refused
``apply``                   slow corner, tap 16 at point 7.5    16 pattern reads, bit 4 set, bits 1 to 3, 5 and 15:8
                                                                and the run fields clear, two frames read back
``manual``                  taps 50 to 53, manual mode, SDRAM   no sweep, 16 pattern reads, bit 4, the taps as set,
                            reset                               arm accepted
``drift``                   back delay raised to 2.0 ns after   verify failed, arm and readout refused; the same
                            the sweep, before the verify        setting applied fails again with bit 4, and an arm
                                                                is accepted
==========================  ==================================  ====================================================

The drift is applied once no pattern read has come for 120 cycles after at
least 1,024 of them, which is inside CAL_SET. A refresh only delays the
reads of a tap, so every calibration must write 8 pattern bursts and read
1,040, and each sweep must contain a refresh. No MOVE or LOADN of a DELAYF may
fall inside the eight reads of a tap or within 12 SDRAM clocks of a pattern
read command, before word 7 has been taken at point 8 (check ``step``). Each
lane must see at least 127 MOVE and 2 LOADN pulses in a sweep.

``tb_calibration_cells`` runs the DELAYF and IDDRX1F models with the SDRAM
model alone, for the nine cases that end with a window or without one in
lane 2. It writes the pattern, reads it at every tap and compares the runs of
all three points with the window at the pins (word 0 from 19.5 ns + ``s`` +
tAC to 27 ns + ``s`` + tOH after the command edge, 0.52 ns taken on each
side). It then applies the decision rules and compares the outcome with the
bench table, so every expected figure of the table is found both from the
rules and from the cells.

==========================================================  ================================
Plant                                                       Check that fails
==========================================================  ================================
cells run without the IDDRX1F window                        run (0 to 127 against 0 to 109)
every DELAYF MOVE held low (``+plant_move``)                run, tap, cell, status and sweep
a MOVE pulse at read 100 of the sweep (``+plant_step``)     step
data 1.5 ns later, ``fast_166`` (``+plant_drift_ps=1500``)  data
forwarded clock in phase (``+forward_lag_ps=0``)            clock
==========================================================  ================================

``make -C tb/unit/capture calibration`` took 2 min 1 s on 2026-12-23, the
build about 45 s of it, with a load average of about 10 on 15 cores. The 16
cases and the nine cells runs pass, and every plant fails its check. Each
sweep takes 11 refreshes, 8 of them between two reads of one tap, and reads
the pattern 1,040 times. In ``sdram_reset`` the bench, polling every 5 us,
sees CAP_STATUS bit 5 set 291.6 us after the end of the SDRAM reset.

Not checked: a request refused because the results have not arrived within
40 cycles of a processing reset, which the unit cannot reach, DIRECTION 1 and
CFLAG, which the calibration does not use, the MOVE and LOADN pulse widths,
the read point in use other than through the verify and the read-back, tap
sizes other than 20, 25 and 30 ps, jitter, and four-state values.

RGMII calibration group
=======================

The RGMII receive calibration of the chapter "Start-up measurements" is tested
by ``tb_rgmii_calibration`` in ``tb/unit/eth_mac``. ``make -C tb/unit/eth_mac``
runs the group after the MAC's own testbench, and ``make -C tb/unit/eth_mac
rgmii-calibration`` runs it alone. The bench places ``eth_mac`` between the
pin cells of the top level and a PHY model of its own. Five DELAYF feed five
IDDRX1F on RXC, and TXC leaves through an ODDRX1F on the transmit clock (D0 1,
D1 0) like its data. ``tb_rgmii_calibration.py`` starts every run from its own
reset, runs two at a time and sums up.

=======================================  ====================================================
File                                     Contents
=======================================  ====================================================
``tb_rgmii_calibration.sv``              bench, cases and checks
``tb_rgmii_calibration_phy.sv``          PHY model
``tb_rgmii_calibration.py``              runs, planted runs and their verdicts
``tb_rgmii_calibration_plants.csv``      planted RTL faults, in the table format of
                                         ``tools/plant.py``
=======================================  ====================================================

The PHY model launches RX_CTL and RXD from its own 125 MHz clock and drives RXC
``clock_delay_ps`` after the launch. The five lines are spread evenly over
0.3 ns either side of the launch. The clock is high for half the period with
the receive delay on and for 45% of it with the delay off, the short half bit
of the worked case. The model takes TX_CTL and TXD 2.0 ns after each TXC
edge, as a PHY with its transmit delay on. Register 0 bit 14 turns the
receive pins into a copy of the transmit pins at the model's receive timing.
The model answers clause 22 frames at a settable address. It keeps RXC low
while its reset pin is low and until 0.8 of the engine's PHY wait has passed
after the pin rises, and an MDIO frame in that time is an error. Every write
of register 0 takes the link down for 30 us.

The IDDRX1F window is 0.52 ns on each side, the assumed figure of the chapter
"I/O timing" (``+iddrx1f_setup_ps=``, ``+iddrx1f_hold_ps=``). The cells sample RXC after the clock insertion of the
run (``+iddrx1f_clock_ps=``), and DELAYF takes the tap of the run
(``+delayf_tap_ps=``). The receive clock of ``eth_mac`` leads the cells by
50 ps, so the MAC takes their outputs one clock after they are presented, as
in the device. The engine's build parameters cut the PHY wait to 2,500
cycles, the loopback settling to 1,250 cycles and the revert time of a host
write to 25,000 cycles (200 us). The build default is tap 97 at pairing 1.

With a clock delay ``d``, an insertion ``i``, the line spread ``u`` of 0.3 ns,
the window ``w`` of 0.52 ns and the short half bit ``h``, a data delay ``x``
passes at pairing 0 for ``d + i + w + u - h <= x <= d + i - w - u`` and at
pairing 1 for ``d + i + w + u <= x <= d + i - w - u + h``. The bench takes the
taps of both ranges and expects the longer run (either of them when the two
differ by two taps or less). It compares the pairing, the centre and both ends
of the reported window with the run within two taps, and expects "window cut"
where the range ends more than two taps beyond tap 127 and not where it ends
before tap 125.

Every calibration is also checked for the following:

* 2,048 test frames of 128 bytes on the transmit pins, 16 at each tap in
  order, each with EtherType 0x88B5, its tap in payload byte 0, a PRBS-15
  payload and a good FCS
* no other frame on the transmit pins while the PHY is in loopback, and
  ``transmit_hold`` high throughout
* no frame at the stack port and no receive counter moved by the test frames
* 0x4140 written to register 0, and a last MDIO write of 0x1340 to register 0
  (the kept 0x1140 with bit 14 clear and bits 12 and 9 set)
* no MDIO frame before the PHY has started, and no contention on MDIO
* every DELAYF at the tap of RGMII_RX_DELAY, and 12 frames of the link
  partner received after the link is back

=======================  ===================================  ===================================================
Case                     Setting                              Checked
=======================  ===================================  ===================================================
``delays``               four runs, taps of 20 and 30 ps      window, pairing, centre and status bits 1 to 4 of
                         with insertions of 0.6 and 1.0 ns,   each calibration, the first after configuration
                         each with clock delays of 1,000,     and the others requested
                         1,800 and 2,600 ps (TskewR of RGMII
                         version 2.0) with the delay on and
                         -500, 0 and 500 ps with it off
``error_pairing1``       delay off, 0 ps                      pairing 1, then a frame with RX_ER between good
                                                              ones counted in MAC_RX_FCS_ERROR
``reset_during_send``    1,800 ps, Ethernet reset once the    PHY reset pin low, RGMII_RX_DELAY kept through the
                         test frames of taps 0 to 39 of a     reset, a full sweep again, register 0 without
                         requested calibration have left      loopback afterwards
``host``                 2,600 ps                             a move across the window under 60 minimum frames,
                                                              whose delivered frames and RGMII_CAL_STATUS bits
                                                              15:8 add up to 60 with at least one dropped, a
                                                              write followed by a frame kept with bit 5 clear,
                                                              a write followed by nothing reverted with bit 5
                                                              set, and a write followed by nothing kept while
                                                              the link is at 100 Mb/s
``telemetry``            delay off, 500 ps, requested         MDIO_COMMAND refused, the stack's frame held and
                                                              released after the calibration, stack frames sent
                                                              once the link is back
``registers``            1,800 ps, then 1,000 ps at PHY       defaults, a calibration at address 3, writes of
                         address 3                            RGMII_CAL_STATUS and RGMII_RX_WINDOW without
                                                              effect, and with the skip bit set an Ethernet
                                                              reset in the middle of a host move that keeps
                                                              RGMII_CAL_CONTROL, RGMII_RX_DELAY and
                                                              RGMII_RX_WINDOW, starts no calibration and leaves
                                                              every DELAYF at the stored tap
=======================  ===================================  ===================================================

The planted runs must fail ``delays`` and must show the outcome of the bench
table, which the bench checks as ``plant_outcome``.

=====================================  ================================================  ===========================
Plant                                  Applied                                           Outcome
=====================================  ================================================  ===========================
pairing decoder 1 removed              row 1 of ``tb_rgmii_calibration_plants.csv``,     no window, tap 97 at 
                                       pairing 1's RX_DV held at 0 in ``eth_rx_test``,   pairing 1
                                       on a copy of ``rtl/net``, delay off at 0 ps
loopback never entered                 the model ignores bit 14 (``+plant=loopback``)    bits 2 and 3, tap 97 at 
                                                                                         pairing 1
a frame lost at the centre tap         the model corrupts one test frame at the          the window is one of the
                                       expected centre (``+plant=lost_frame``)           two parts of the run
=====================================  ================================================  ===========================

The DELAYF model loses edges under Verilator when its delay exceeds the time
between two edges of its input, because a later edge replaces the one still
in flight. At 30 ps a tap the longest delay (3.81 ns) exceeds the short half
bit of 3.6 ns, so the runs with 30 ps taps keep the clock at half the period
with the delay off. The count in TLM_DROPPED belongs to the stack and is not
seen here, so the group checks ``transmit_hold``, by which the stack drops its
telemetry. No run builds the engine with a transmit delay register.

The checks below were seen to fail once on a bad input. The bench's own bad
inputs are run by ``tb_rgmii_calibration.py --spoil`` (``+spoil=`` names the
input), and the RTL faults were applied to copies of ``rtl/net`` for that run
only. The check for a frame at the stack port during a calibration, the
release and later-frame checks of ``telemetry``, the sum and tap checks of
``host_move`` and the read-only and busy checks of ``registers`` were not seen
to fail.

=====================================================================  ======================================
Bad input                                                              Check that failed
=====================================================================  ======================================
expected pairing inverted                                              ``delays``
one test frame more expected                                           ``test_frames``
a payload bit flipped in one test frame                                ``test_frames``
error frame sent without RX_ER                                         ``error_pairing1``
no Ethernet reset during the sweep                                     ``reset_during_send``
frames sent only before the host move                                  ``host_move``
no frame after a host write                                            ``host_read``
a frame after a host write meant to stay quiet                         ``host_quiet``
the link left at 1000 Mb/s for the write meant for 100 Mb/s            ``host_speed``
wrong default of RGMII_CAL_CONTROL expected                            ``registers``
the PHY starts twice the engine's wait after its reset pin rises       ``mdio``
the PHY drives MDIO for 100 ns while the MAC drives it                 ``mdio``
RESTORE keeps bit 14 of the kept value (``~`` dropped)                 ``restore``
MDIO_COMMAND never refused (``mdio_active`` held at 0)                 ``mdio``
``transmit_hold`` never set                                            ``telemetry``
cells loaded to tap 0 after a reset instead of the stored tap          ``registers``
"window cut" for every run that does not reach tap 127                 ``delays``
the pairing 1 plant requested on the unplanted RTL                     ``plant_outcome``
=====================================================================  ======================================

Results
-------

The group passed with seeds 1, 2 and 3. Through ``make -C tb/unit/eth_mac
rgmii-calibration`` it took 3 min 34 s, of which 77 s built the bench, 91 s
built and ran the planted RTL copy beside the other runs, and 138 s ran the
twelve runs two at a time. Each of the four ``delays`` runs took 29 to 36 s
for six calibrations, about 490 us of simulated time a second. The other runs
took 4 to 13 s.

Camera eye-scan group
=====================

The camera lane eye scan of the chapter "Start-up measurements" is tested by
``tb_eye_scan`` in ``tb/unit/receiver``. ``make -C tb/unit/receiver`` runs the
group after the receiver's own testbench, and ``make -C tb/unit/receiver
eye-scan`` runs it alone (``-j2`` runs two cases at a time). Each case is a run
from configuration. The bench holds ``cl_receiver`` and ``wfs_regs`` and
reaches the scan through the register port only. The rest of the core is tied
off, and ``camera_lost`` comes from a stand-in watchdog that declares the
camera lost 1 ms after the last ``pix_sof``.

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``tb_eye_scan.sv``             bench, pin cells, eye model, checks
``tb_eye_scan_cases.svh``      cases
``tb_eye_scan_camera.sv``      camera model
``tb_eye_scan_dpi.cpp``        counter of the IDDR71B model's window reports
``tb_eye_scan_plant.py``       planted runs on copies of ``rtl/receiver`` and ``rtl/core``
=============================  ==========================================================

The camera model sends the four pairs at 560 Mb/s in the order of the
interface chapter, with its own skew and pulse-position jitter on each pair.
The jitter is drawn for every edge, uniform within the set bound. The model
sends either one frame repeated or random pixels, and it can hold a pair
constant. One word in eight carries pixel data and the others are zero, which
leaves several thousand edges a frame on every pixel pair and keeps the run
time down. Frames are full size (240 lines of 120 words, 2 clocks of line
blanking and 40 of frame blanking), and every scan uses K = 2. The edge clock
keeps a fixed phase to the bits and feeds the CLKDIVF and IDDR71B models.

The DELAYF model's delayed assignment takes the value of A when the delay
ends, so under Verilator it loses every pulse shorter than the delay, which
is every bit once the delay passes tap 71 at 25 ps. The bench therefore keeps the DELAYF cells for
their tap count and CFLAG, and the camera model adds each pair's delay
(``taps`` times ``+delayf_tap_ps=``) to its own edges.

The IDDR71B model takes a random bit only on a setup violation, so its hold
window does not narrow the eye. With the bit ``b`` of 12,500/7 ps, a pair's
skew ``s`` and jitter ``J``, the setup window ``S`` and the tap ``T``, eye
``m`` passes the taps ``t`` with ``(m - 1) b - s + J < t T <= m b - s - S -
J``. The bench applies the rules of the specification to these eyes and
compares every scanned lane within 2 taps: the run, the tap set and the cut
and no-window flags. It also checks CAM_TRIM against the tap set, and the tap
of every DELAYF against CAM_TRIM. Every tap inside a reported run must have
been held for at least K whole frames. Where all four pairs end inside one
eye, three frames of raw pairs on the capture port are compared with the
pattern, which a pixel pair one bit away from its eye fails. While
CAM_SCAN_STATUS shows busy, ``scan_busy`` towards the capture unit must be
high and ``aligned`` low, and no frame may reach the core between two reads
that show busy.

===================  =============================================  ==================================================
Case                 Setting                                        Checked
===================  =============================================  ==================================================
``skew``             IDDR71B setup 300 ps; X2's eye 42 taps wide    requested scan: X2 64 to 105 at 84, X0 42 to 83
                     at tap 85; X0 0.55 ns later and X1 0.55 ns     at 62 (its other run, 0 to 12, is a bit away), X1
                     earlier than X2; X3 an eye of 6 taps; trims    86 to 127 at 127 with "window cut", X3 with no
                     10, 20, 85 and 30                              window and its trim kept ("lane skew at the
                                                                    bound", "narrow eye")
``move``             IDDR71B setup 300 ps; every eye at taps -9     requested scan: bit 22, every lane at 73 (run 62
                     to 12; trims 0                                 to 83), frames match ("one-bit move"); then a
                                                                    CAM_TRIM write against the scan's end word,
                                                                    which the bench replays at each of 17 cycles
                                                                    around the write: the settings reach CAM_TRIM
                                                                    every time, and the host write is refused or
                                                                    follows them
``move_clear``       as ``move``, bit 12 clear                      bit 22, CAM_TRIM and the taps still 0, the
                                                                    result tap of X2 at 73, frames match at the old
                                                                    boundary
``retry``            every eye 21 taps wide, centred half a bit     K of 0 and 1 refused; not aligned at 9 ms, X2 at
                     from tap 0                                     tap 36 after the retry, automatic scan 26 to 46
                                                                    at 36 with the pixel lanes at 0; during it, loop
                                                                    close, a scan and CAM_TRIM refused; then frames
                                                                    stop for 3 ms (a scan refused), PLL_UL unlocks
                                                                    with a pixel reset, and a processing reset
                                                                    follows: CAM_TRIM and the taps kept, and
                                                                    ``scan_busy`` never rises again
``no_pattern``       random pixels, eyes 53 taps wide at 60         bits 15:12 1011, trims of X0, X1 and X3 kept, X2
                                                                    at 60
``open_pair``        X3 held at 0                                   bit 19 alone of bits 19:16, X3's trim kept, X0,
                                                                    X1 and X2 at 60
``aborts``           eyes at 60, trims 60                           register defaults and read-only addresses; a scan
                                                                    refused with the loop closed and with a capture
                                                                    armed; during a scan a scan, CAM_TRIM and loop
                                                                    close refused; camera stopped, pixel reset,
                                                                    processing reset and abort bit in mid-scan each
                                                                    end the scan as failed (bit 21 after the stop),
                                                                    with the taps at CAM_TRIM and frames matching
                                                                    afterwards; a scan request in the first cycle
                                                                    after the processing reset is either refused or
                                                                    starts a scan
``end_low_20``,      taps of 20 and 30 ps; every eye centred at     automatic scan: X2's run from 0, "window cut",
``end_low_30``       tap 5, trims 0                                 tap 0, pixel lanes at CAM_TRIM, frames match
``end_high_20``,     as above, centred at tap 120, trims 120        X2's run to 127, "window cut", tap 127
``end_high_30``
===================  =============================================  ==================================================

A scan that fails to end within its limit is aborted through the abort bit,
so the rest of its case still runs.

``make -C tb/unit/receiver eye-scan-plant`` applies each plant below to copies
of ``rtl/receiver`` and ``rtl/core``, or through the bench's plusarg, and
requires its case to fail.

==============================================  ================  ================================================
Plant                                           Case              Check that fails
==============================================  ================  ================================================
each pixel lane keeps the first usable run      ``skew``          X0 at 0 to 12 and X1 at 15 to 56, a bit away
instead of the one nearest X2's centre
CAM_TRIM not refused while a scan runs          ``move``          collision, the host write overwritten by the
                                                                  scan's settings
one frame a tap instead of K                    ``end_low_30``    whole frames at every passing tap
aligner not held during the scan                ``end_low_30``    aligned while the scan is busy
X0 one bit late after the scan                  ``end_low_30``    capture pairs against the pattern
(``+plant_pixel_bit``)
loop close accepted during a scan               ``aborts``        loop close refused while a scan runs
K of 0 and 1 accepted                           ``retry``         K of 0 and 1 refused
``scan_busy`` never raised                      ``end_low_30``    ``scan_busy`` while the scan is busy
==============================================  ================  ================================================

``make -C tb/unit/receiver -j2 eye-scan`` took 5 min 10 s on 2026-12-24,
with the build of about 1 min, at a load average of 5 to 10 on 15 cores, and
``make -C tb/unit/receiver -j2`` with the receiver's own testbench took 4 min
45 s the day before. All 11 cases pass. The cases take 13 s (``end_low_30``)
to 73 s (``no_pattern``) each, and the group took 8 min 38 s one case at a
time. ``eye-scan-plant`` took 14 min 9 s, and all eight plants are caught. An
earlier run failed ``aborts``, because with no frame the engine ended each
tap after 10 ms and stepped on instead of ending the scan. X2 was still
stepping 730 ms after the camera stopped.

The register file decides the busy refusal of a CAM_TRIM write one cycle
before the write executes, and busy falls in the cycle in which the scan's
settings are written. No host write therefore executes in that cycle, at any
of the 17 offsets, and a plant that answers such a write without an error and
drops it is not caught. For that row of the request table the bench
therefore shows only that neither write is lost.

The engine ends a tap at its first error and steps without waiting for the
next frame, so a failing tap of X2 takes about 360 pixel clocks, and only the
passing taps take K frames. A sweep of X2 took about 32 ms in ``skew``
against the 0.32 s of the section "Time", which the specification gives as an
upper bound. With every tap at 1 + K frames the group would take about three
times as long.

Not checked: the arm refusal inside the capture unit (only ``scan_busy``
towards it), a second scan of X2 still outside taps 36 to 91, a camera slower
than 100 frames/s, the retry's 10 ms from PLL_UL lock (the bench has no PLL
and checks only that the receiver is not aligned 9 ms after its resets),
DIRECTION 1, drift after a scan, and four-state values.

Host package tests
==================

The tests in ``tests/host`` run the host package ``wfshost`` against a
stand-in for the image on the loopback interface. They were written from the
chapter "Host package" and the register protocol of the interface document,
and they reach the package only through the API that the chapter documents.
The stand-in is built from the reference model: the model's register protocol
target answers on a UDP socket, with the model's processing registers, the
network registers of its stack and its capture state behind it. A camera
thread runs frames through the model and sends each frame's telemetry
datagram to the destination that the network registers hold, and an accepted
readout request sends the stored frame's 240 readout datagrams.

Stand-in
--------

=====================  ==========================================================================
Part                   Behaviour
=====================  ==========================================================================
register port          the model's target, which issues reset pulses and applies NET_APPLY bit 0
                       as soon as the response has been sent, and opens a new socket for a new
                       own address or port
MAC group              LINK_STATUS reads 0xD, MAC_RX_GOOD and MAC_TX_FRAMES count register
                       datagrams, and the other counters read 0
camera                 a frame every 10 ms, or at least twice the time that the model takes
                       for it, with raw pixels made from the frame number or a fixed pattern
eye                    a passing range of trims per pair, outside which a frame is aborted as
                       malformed and not aligned for X2, and the pair's pixel bits are
                       inverted for the other pairs
telemetry, readout     sent from a socket of its own with a free source port, not from
                       TLM_DEST_PORT or TLM_READOUT_PORT
memory                 0x4000 to 0x7FFF read and write as plain memory for the tests of long
                       incrementing blocks (the image has no register there)
network faults         loss, duplication and delay of up to 5 ms in each direction, drawn from
                       a seeded generator, on the register port, telemetry and readout
=====================  ==========================================================================

The tests set the client's quiet time to 30 ms and its retry time-out to
10 ms, so every delayed datagram is delivered well inside the quiet time, as
the host rules require of the network. One test makes its first call with a
quiet time of 60 ms and checks both quiet times of the first
synchronization.

Host rules
----------

Every received datagram carries the kernel's receive stamp (SO_TIMESTAMPNS),
which on the loopback interface is the host's send time, and a datagram
without one fails the test. A monitor reads the stand-in's log after a test
and reports a host that breaks any of these rules, with 2 ms of tolerance:

* a retry differs from the first copy of its packet;
* a status request follows a numbered or re-send packet by less than the
  quiet time;
* a numbered or re-send packet follows the first status reply of a
  resynchronization by less than the quiet time;
* a control packet is sent again after a status reply has shown that it
  executed;
* a new numbered packet is sent while the previous one has neither a response
  nor a status reply, or takes an ID other than the next one or the reply's;
* an ID 0 packet writes.

The monitor's own test plays a host that breaks each rule over a raw socket
and checks that all six are reported.

Cases
-----

.. list-table::
   :header-rows: 1

   * - File
     - Tests
   * - ``test_protocol.py``
     - packet and transaction words against the model's encoders, parsing of
       responses and status replies and their refusals, register names,
       fixed-point words, masks, lane masks and lane bit errors
   * - ``test_client.py``
     - packet IDs and their wrap, the first synchronization, a new client
       against a target in mid-sequence, retries, resynchronization with each
       reply of the host rules (send again, re-send requests, reset flag,
       other ID, no reply), resets requested by register, ``status``,
       ``target_was_reset``, stale and foreign datagrams, transaction IDs,
       ``poll``, block splitting and data ports, ``transact``, the failure
       exceptions and their ``done`` and ``address``, ``retarget``, sockets
       and argument checks
   * - ``test_impaired_network.py``
     - a mixed workload through loss, duplication and reordering at four seeds
       and rates (eighteen more with ``slow``), each packet executed
       exactly once (the calibration pointer and table), and one run with
       target resets
   * - ``test_cases.py``
     - every register-bus case of ``tests/cases/regbus`` replayed over UDP
       through the stand-in, each datagram compared with the model's
       translation (the two wrapping cases with ``slow``)
   * - ``test_tables.py``
     - calibration table, reference and reference build, reconstructor sets
       with the swap and its refusal, gains, slope scale, watchdog and the
       loop, each checked against the model's state
   * - ``test_telemetry_receiver.py``
     - frames against the model's datagrams, flags, the sequence check and
       its counts against a reading of the chapter's table, and the stream
       through loss, duplication, reordering, aborted frames and a
       processing reset
   * - ``test_capture_readout.py``
     - capture to a file read back field by field, frame numbers, an unknown
       number, lines requested again, the endings of a capture, refusals,
       readout datagrams and capture files that are refused
   * - ``test_eye_scan.py``
     - the scan of X2 from framing, scans against a pattern and a captured
       pattern, the window and its centre, restore after an exception
   * - ``test_sensor_calls.py``
     - identity and status, addresses and telemetry settings, network
       counters, resets, trims, the camera's serial link, ``wait_for`` and the
       command line

Running
-------

``make test-host`` runs every test not marked ``slow`` and is part of ``make
ci``. ``make test-host-full`` runs them all. The package is taken from
``host/`` through ``PYTHONPATH``, which needs no install and works with an
empty ``HOME`` and no network, and ``make test-host HOST_PACKAGE=DIR`` tests
the package in another folder. The tests need pytest and NumPy.

Results
-------

The runs below were made on 23 December 2026 on the working tree, with the
package then in ``host/``, on a machine shared with place and route runs.

========================  =====  ==========================  ========================
Target                    Tests  Result                      Time
========================  =====  ==========================  ========================
``make test-host``        258    256 passed, 2 expected      35 to 41 s in five runs
                                 failures
``make test-host-full``   278    276 passed, 2 expected      99 to 108 s in three runs
                                 failures
========================  =====  ==========================  ========================

A fault planted in a copy of the package must fail at least one test. Each
row is one change to a copy of the package, run through the tests of ``make
test-host`` with ``PYTHONPATH`` naming the copy.

================================  ===============================================================  ========
Planted fault                     Change                                                           Failed
================================  ===============================================================  ========
retry with a new ID               a retry of a numbered packet carries the ID after its own        19 to 24
resynchronization without status  after its retries the client sends the packet again without a    9
                                  status request
telemetry gaps not counted        the sequence check adds nothing to ``missing``                   7
reads of 366 words                two read transactions may fill a 369-word response               9 to 10
no quiet time after the reply     the client sends at once after a status reply                    37 to 38
readout requested once            ``read_frame`` makes one request whatever ``attempts``           2
capture header big-endian         the frame header of a capture file in big-endian order           1
transaction IDs not compared      a response is matched on its packet header alone                 1
================================  ===============================================================  ========

The unchanged copy passed in the same runs. The table was run three times,
three plants at a time, and the counts that changed between runs come from
tests whose retries depend on the machine's load.

The package faults that the tests found are marked ``xfail`` with
``strict``, so a fix fails the run until the mark is removed.

===============================================================  ==================================================================
Test                                                             Fault
===============================================================  ==================================================================
``test_response_with_a_wrong_later_transaction_is_discarded``    a response whose packet header and first transaction match the
                                                                 request and whose later transaction does not raises
                                                                 ``ProtocolError``, where it should be discarded as stale
``test_command_line_unknown_register``                           ``wfshost read`` with an unknown register name ends with status 2
                                                                 from the argument parser, where a ``ValueError`` should give 1
===============================================================  ==================================================================

Two readings were left open by the chapter and both are accepted. A
``VerifyError`` of ``set_gains`` or ``set_telemetry`` names the first register
of the block with the lists of words, not the register that differs. The
chapter's figure of at most 366 read words in two transactions cannot fit,
because 255 and 111 words need a response of 369 words. The tests check that
every response fits in 368 words, and the package packs 365.

Not tested: the command line's ``scan``, ``capture``, ``load calibration``,
``load reference`` and ``load reconstructor``, the default ``status_timeout``
of 10 s, a client used from several threads, the receivers' buffer sizes, and
the package's default ports 50002 and 50003, which a shared test machine
cannot hold.
