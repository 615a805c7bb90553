Fixed-point model
=================

The Python package ``wfsmodel`` in ``model/`` defines every slope and
command of the image. It evaluates the integer expressions of "Data formats
and arithmetic" exactly, and the testbench compares the RTL with it bit for
bit. It needs Python 3.11 and numpy, and is imported with ``model/`` on the
Python path. A whole 240x240 frame, from raw pixels to the command packet,
takes about 20 ms. The modules ``network``, ``regbus`` and ``telemetry`` add
the host side, so that the testbench can predict every datagram that leaves
the image.

Every expression is written once, in ``wfsmodel.arith``, under the name of
the section that defines it. The vectorized steps call the same functions on
numpy int64 arrays, which is safe because no intermediate value of those steps
reaches 43 bits. The integrators and the CRC use Python integers.

========================================  ===========================  ============================================================
Function                                  Section                      Returns
========================================  ===========================  ============================================================
``correct(raw, cal)``                     Dark and flat correction     240x240 corrected pixels
``subimage(frame, k)``                    Subimages and shifts         20x20 subimage k
``subimage_mean(sub)``                    Subimages and shifts         m
``correlate(sub, ref)``                   Subimages and shifts         dict of E, S1 and SSD (9x9, indexed [dy + 4][dx + 4]), m and
                                                                       SR
``surface(sub, ref)``                     Minimum and surface maximum  CorrelatorResult: dx, dy, s_min, s_xm, s_xp, s_ym, s_yp,
                                                                       s_max, edge
``fit(result, scale)``                    Fit and slope scaling        FitResult: fit_x, fit_y, slope_x, slope_y, edge, flat
``slopes(frame, ref, mask, scale)``       Slope numbering              SlopePair per enabled subaperture in increasing k: pair,
                                                                       subap, x, y, fit_x, fit_y, edge, flat
``reconstruct(pairs, matrix)``            Reconstructor                96 outputs c_i
``integrate(state, c, leak, gain)``       Integrators                  new states and commands, one good closed-loop frame
``build_reference(frames, k, L)``         Reference builder            12x12 reference
``crc16(words)``                          Command packet CRC           CRC over 16-bit words
``crc16_bytes(data)``                     Command packet CRC           CRC over bytes
``packet(number, flags, commands)``       Command link                 3 lanes of 34 words
``packet_bits(number, flags, commands)``  Command link                 3 lanes of 544 bits in transmission order
========================================  ===========================  ============================================================

A subaperture flagged edge or flat gives fit slopes of 0 as well as scaled
slopes of 0. ``SlopePair`` carries the enabled index as ``pair`` (alias ``e``)
and the subaperture as ``subap`` (alias ``k``), as the fit's output port does.
Inputs outside their formats raise ``ValueError``.

Register-level model
--------------------

``Sensor`` holds the state of the processing domain and starts at the
defaults of "Registers". Each call is one event, and a frame is handled whole
from its frame start to its packet.

=========================================  ==============================================================
Call                                       Event
=========================================  ==============================================================
``write(addr, data)``                      register write, False for an error response
``read(addr)``                             register read, None for an error response
``frame(raw, loss=None)``                  good frame, returns a FrameResult with the packet
``bad_frame(raw, reason, loss=None)``      frame that reaches its last pixel but is not good (reason
                                           "overrun" or "calibration"), sent with held commands
``abort(malformed=True)``                  frame aborted after its frame start, no packet
``lost_in_frame(cause)``                   frame start, then a camera loss before the last pixel, no
                                           packet
``camera_lost(cause)``                     loss between frames by "watchdog", "clock" or "pll"
``watchdog_packet()``                      packet sent once every watchdog time while the camera is
                                           lost
``processing_reset()``                     reset of the processing domain (RESET_REQUEST bit 0 pulse or
                                           an unlocked command PLL)
``uart_received(byte, framing_error)``     byte from the camera's serial line
``uart_sent(count=1)``                     the transmitter took bytes from its FIFO, returns them
=========================================  ==============================================================

``FrameResult`` has the frame number, the set, the slope pairs, the 96
commands after the frame, whether the integrators were updated, the flags
word, the packet, the reconstructor outputs, the enabled count of the set and
the lane overrun flag. An abort returns no packet and no flags.
``Sensor.capture`` is the capture model of "Telemetry, readout and capture",
and every frame call passes the frame on to it. The register file of the
processing domain is ``Sensor`` itself, including SCRATCH, the camera-control
and UART registers and the capture group. RESET_REQUEST belongs to the
register protocol model, so ``Sensor`` answers address 0x0A00 as unknown.

Every frame start, including an aborted frame's, takes a frame number and
makes a pending swap active. The model always finishes a frame before the
next one starts, so a swap stops pending at that frame start. The hardware
keeps a reconstructor swap pending until the last frame of the old set has
left the reconstructor, which at zero vertical blanking is a few microseconds
later, and a testbench must not write the idle set or request a swap in that
window. The slopes that ``bad_frame`` returns are not defined in the hardware
and are never compared. The launch-late case is not modelled, because the testbench
asserts that it never happens.

Camera loss in a frame's tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``loss`` of ``frame`` and ``bad_frame`` is a loss that begins after the last
pixel of the frame and before its packet launches. The frame is no longer in
progress, so it is not dropped, and the loop opens at once, so its update is
never committed. The packet goes out at the normal launch with the held
commands.

=============================  ==========================================================
Cause                          Packet flags and state after the frame
=============================  ==========================================================
"pll" or "clock"               hold, loop open and camera lost. The camera stays lost and
                               watchdog packets carry this frame's number.
"watchdog", good frame         hold and loop open. The frame is judged good before its
                               launch and restarts the watchdog, which ends the loss.
"watchdog", frame not good     hold, loop open, camera lost and frame not good
=============================  ==========================================================

A good frame counts in CAM_FRAMES and is kept by a running capture whatever
the loss. A reference build fails even when this frame was its last one,
because the builder sums a frame only once it is judged good, and a loss
while it waits for that ends the build. Whether the
watchdog packet that falls due at a loss in the tail is still sent after the
frame packet, or is replaced by the period that the frame packet restarts,
is not stated, so the model predicts no packet times. A loss before the last
pixel is ``lost_in_frame``, which counts neither an abort nor a malformed
frame.

Model decisions
~~~~~~~~~~~~~~~

The model settles these cases, which "Registers", "Frame context" and
"Reference builder" leave open:

=============================================  ============================================================
Case                                           Model behaviour
=============================================  ============================================================
Calibration table after configuration          every word 0x100 (offset 0, gain 1.0)
Address register written beyond its range      refused with an error response and the refused-write flag
                                               (CAL_ADDR, REF_ADDR, REC_ADDR)
Data port past its last address                wraps to address 0
WATCHDOG written with 0                        refused
UART_DIVISOR below 16                          refused
UART FIFOs                                     16 bytes each. A byte with a framing error sets bit 16 and
                                               is not stored, a byte into a full FIFO sets bit 17.
Write to a read-only register                  error response, no flag
Access to an unknown address                   error response, no flag
STATUS_STICKY bit 0 written while lost         stays set
Set swap with more than 112 enabled            normal response, refused-set flag, nothing changes
Set swap request while a set swap is pending   refused with STATUS_STICKY bit 5, no error response
Reference swap request while one is pending    no effect
REF_BUILD written during a build               refused
Frames of a build                              the next 2 ** L good frames after the start. Bad and aborted
                                               frames are skipped. The swap request follows the last pixel
                                               of the last frame after ``build_swap_frames`` more frame
                                               starts (0 by default).
Processing reset during a build                REF_STATUS and REF_BUILD read 0 with buffer 0 active, both
                                               buffers keep their contents
Integrator reset                               states and commands to 0
Close and open in one write                    open wins
Packet flag hold                               set whenever the frame did not update the integrators
Packet flag camera lost                        set in watchdog packets and in a frame packet whose tail
                                               saw a loss that still holds at the launch
CAM_STATUS during a loss                       bit 3 set, bits 0 to 2 cleared as the cause implies
Malformed abort                                counted as aborted and as malformed, malformed flag set
Processing reset                               every register and state to its default. The calibration
                                               table, the reference buffers and the coefficient sets keep
                                               their contents, and a capture or readout goes on (see
                                               "Telemetry, readout and capture").
=============================================  ============================================================

By "Timing of a build" the builder requests its swap 460 cycles after the
judgement of its last frame, which comes about 1,280 cycles after that frame's
last pixel. The request therefore follows the last pixel by about 1,740
cycles (14.5 us). A testbench sets ``build_swap_frames`` to 1 when the next
frame start comes earlier than that, as it does at short vertical blanking.

Network
-------

``wfsmodel.network`` builds and parses the frames of the Ethernet stack as
bytes, from the destination MAC on. A frame without FCS is what the MAC's
transmit and receive ports carry, and ``add_fcs`` pads it to 60 bytes and
appends the FCS low byte first, which gives the bytes after the SFD. MAC
addresses are 6-byte and IP addresses 4-byte ``bytes``.

================================================================  ===========================================================
Function                                                          Returns
================================================================  ===========================================================
``crc32(data)``                                                   CRC-32 of IEEE 802.3, 0xCBF43926 over ``123456789``
``checksum(data)``                                                Internet checksum, 0 over a correct header
``pad(frame)``                                                    frame padded with zeros to 60 bytes
``add_fcs(frame)``                                                padded frame with its FCS
``check_fcs(data)``                                               the FCS at the end of data is right
``mac_receive(data)``                                             MAC counter that a frame with FCS increments
``ethernet(destination, source, ethertype, payload)``             Ethernet II frame
``arp(operation, sender_mac, sender_ip, target_mac, target_ip)``  28-byte ARP body
``ipv4(source, destination, protocol, payload, **fields)``        IPv4 packet with its header checksum. The fields default to
                                                                  identification 0, DF, TTL 64, TOS 0 and offset 0.
``icmp_echo(icmp_type, identifier, sequence, data)``              ICMP echo request (8) or reply (0) with its checksum
``udp(source_port, destination_port, payload, checksum=0)``       UDP datagram
``udp_checksum(source_ip, destination_ip, segment)``              UDP checksum over the pseudo header
``udp_frame(...)``, ``arp_request_frame(...)``                    whole frames as a host sends them
``icmp_echo_frame(...)``                                          whole frame of an echo request or reply
``parse_ethernet``, ``parse_arp``, ``parse_ipv4``                 dataclasses of the fields, None when the input is too short
``parse_icmp``, ``parse_udp``                                     the same
================================================================  ===========================================================

``Stack(mac, ip)`` starts at the given addresses, or at the defaults of
"Addresses" without them. Its attributes ``mac``, ``ip``, ``register_port``,
``telemetry_mac``, ``telemetry_ip``, ``telemetry_port``, ``readout_port`` and
``telemetry_on`` are the active settings, which every frame uses. The network
registers write and read the staged copies (``staged_mac`` and so on), and
``counters`` holds the counters of the group by name.

=====================================  =====================================================================
Call                                   Event
=====================================  =====================================================================
``receive(frame, busy, reply_busy)``   frame passed by the MAC, returns ``Received``
``read(addr)``, ``write(addr, data)``  network register access, None or False for an error response
``apply()``                            the response to a control packet has left. A pending NET_APPLY bit
                                       0 takes effect, and the gratuitous ARP request is returned (None when
                                       nothing was pending).
``reset()``                            Ethernet reset, returns the gratuitous ARP request
``send_telemetry(payload)``            a telemetry datagram leaves, returns its frame, or None while
                                       telemetry is off
``telemetry_dropped()``                a telemetry datagram found no room in the FIFO
``send_readout(payload)``              a readout line leaves, returns its frame, or None when the readout
                                       has no destination
=====================================  =====================================================================

``Received`` holds the counter that the frame increments (NET_RX_TAKEN or a
drop counter), the kind (``"arp"``, ``"icmp"`` or ``"register"``), the reply
frame of ARP and ICMP, the ``Datagram`` of the register port (source MAC, IP,
port and UDP payload), and ``reply_dropped``. ``busy`` stands for a full
register protocol input and ``reply_busy`` for a full ARP and ICMP reply
buffer. ``response_frame(request, payload)``, ``telemetry_frame(payload)``,
``readout_frame(payload, destination=None)`` and ``gratuitous_arp()`` build
frames from the active settings and count nothing.

The caller sequences the stack with the register protocol. It calls
``apply()`` after the response to every control packet has been built, never
after a status reply or a replayed response, and ``reset()`` together with
``Target.reset_ethernet()``. The frame that ``reset()`` returns leaves once
the link is up again, because the MAC drops frames offered while the PHY is
held in reset.

The rules and their order are those of "Receive", and the header fields those
of "Transmit". The model settles what those sections leave open:

=========================================  ===================================================================
Case                                       Model behaviour
=========================================  ===================================================================
ARP with other sizes, types or operation   NET_DROP_PROTOCOL
ICMP echo request                          type 8 and code 0, other types and codes NET_DROP_PROTOCOL
Field beyond the IPv4 total length         breaks only the length rule (NET_DROP_HEADER). An ICMP type or code
                                           or a UDP destination port in the padding is not judged, because
                                           bytes after the total length are ignored.
UDP length                                 8 up to the total length less 20, else NET_DROP_HEADER. A shorter
                                           one is taken, and the payload ends at the UDP length.
ICMP checksum of a request                 not checked, the reply carries its own correct checksum
Reply dropped for a full reply buffer      NET_RX_TAKEN and NET_DROP_BUSY, not NET_ARP_REPLIES or
                                           NET_ICMP_REPLIES. Each such frame adds one to the drop counters
                                           beyond the frames read less the frames taken.
Echo request while the register input is   taken, only ``reply_busy`` applies to ICMP
busy
Destination of an ARP reply                the request's Ethernet source, with the request's sender fields as
                                           target fields
TOS of a reply                             0
NET_APPLY bit 1                            the staged telemetry settings are active from the write on,
                                           because no datagram of the model is ever half sent
NET_APPLY bits 0 and 1 together            telemetry settings at once, own addresses after the response
Gratuitous ARP request                     to the broadcast address, operation 1, sender and target protocol
                                           address the own IP, target hardware address 0, not counted in
                                           NET_ARP_REPLIES. Sent after every apply, also when the addresses
                                           did not change.
Configuration                              counts as an Ethernet reset, so a gratuitous ARP request with the
                                           default addresses (``Stack().gratuitous_arp()``) leaves once the
                                           link is first up
Ethernet reset with an apply pending       the apply is lost with its response, the staged values stay
Readout destination                        MAC, IP and readout port active when line 0 leaves. The source
                                           addresses are those active when each line leaves.
Ethernet reset during a readout            the next line to leave takes the destination active then
Readout to IP 0                            dropped and counted in READOUT_DROPPED whatever the MAC. A MAC of 0
                                           with another IP is sent.
Telemetry to IP 0                          sent while TLM_CONTROL bit 0 is active, because no rule drops it
Readout while telemetry is off             sent, TLM_CONTROL gates telemetry only
=========================================  ===================================================================

Register protocol
-----------------

``wfsmodel.regbus`` encodes the packets of the register protocol as lists of
32-bit words (``to_bytes`` and ``from_bytes`` convert to the UDP payload) and
holds the target's protocol state.

===========================================================  ===================================================================
Function                                                     Returns
===========================================================  ===================================================================
``packet_header(packet_id, packet_type)``                    header word, type CONTROL, STATUS or RESEND
``transaction_header(transaction_id, words, kind, info)``    transaction header word, kind READ, WRITE, READ_PORT or WRITE_PORT,
                                                             info REQUEST by default
``Transaction(kind, address, data, count, transaction_id)``  one transaction, ``encode()`` gives its words
``Result(kind, transaction_id, info, words, data)``          one transaction of a response
``control_packet(packet_id, transactions)``                  request words
``status_request()``, ``resend_request(packet_id)``          request words
``control_response(packet_id, results)``                     response words
``status_reply(next_id, reset, unsynchronized, ...)``        the 16 words of a status reply, then the dropped and re-sent counts
                                                             and the processing reset count
``parse_packet_header``, ``parse_transaction_header``        dataclasses of the fields
``parse_response``, ``parse_status_reply``                   the same for whole packets
===========================================================  ===================================================================

``Target(registers, network=None, pulse=None)`` answers one datagram at a
time with ``receive(datagram)``, which returns the response bytes or None for
a dropped datagram. ``registers`` is the processing domain (a ``Sensor``) and
``network`` the network group (a ``Stack``). Both answer ``read`` with None and
``write`` with False for an error, and either error gives the info code 0x4
or 0x5. RESET_REQUEST is decoded in the target. ``issue()`` issues the armed
pulses, as after the response that armed them has left, calls ``pulse`` with
the processing, pixel and SDRAM bits and resets the target itself for the
Ethernet bit. A datagram that arrives while pulses are armed first issues
them. One that meets an Ethernet pulse is lost with the receive FIFO, and
after a processing pulse its accesses to the processing domain end with a bus
error, because the packet is classified in the pulse's first cycle. The model
applies this to every access of the packet, while the hardware can finish the
pulse before a late first access, so a testbench sends such a packet only
with a processing access first.
``reset_ethernet()`` and ``processing_reset()`` are the domain reset events.
The state is in ``expected``, ``kept``, ``synchronized``, ``reset_flag``,
``dropped``, ``resent``, ``processing_resets`` and ``armed``.

The target works at the level of whole datagrams. A packet delivered while
another executes is handled after it, which gives the responses the cases of
the pipeline expect, except that a status request answered during an
execution leaves ahead of that packet's response. Word 5 of the status reply
counts every datagram the protocol drops: a bad length or packet header, a
control packet with an unexpected ID or on an unsynchronized target, and a
re-send request that finds no response. The model checks packet headers,
status requests and re-send requests as the target does (section "Packet
header" of "Register protocol"). A bad transaction header is answered with the request's header, a
words field of 0 and code 0x1, if a response word is free.

``translate_case(text)`` carries out a case file of ``tests/cases/regbus``
against the target with a ``Sensor`` as register file and returns the steps
for a testbench: ``Step(action, name, datagram, expected, detail)`` with
action ``deliver`` (the request bytes, and the detail ``during NAME``,
``during pulse`` or ``after pulse``), ``expect`` (the exact response bytes),
``expect_none``, ``reset`` (domain, and the detail ``during NAME word K``),
``wait_pulse`` and ``quiet``. ``advance N`` becomes its delivered packets and
responses, with transaction ID 0. Transactions of a case packet get IDs 0, 1,
2 in packet order. Every field that the case gives is compared with the
model's answer, and ``CaseError`` is raised where they differ, so the
counters of a status reply, which the case files leave out, come from the
model.

Telemetry, readout and capture
------------------------------

``wfsmodel.telemetry`` gives the datagram payloads of the interface's
"Telemetry datagram" and "Readout datagram", the SDRAM word format and the
capture state.

================================================================  ================================================================
Function                                                          Returns
================================================================  ================================================================
``telemetry_payload(pairs, set_index, count, overrun, payload)``  684-byte telemetry payload, ``payload`` is ``p[0]`` to ``p[97]``
                                                                  of the command packet
``frame_telemetry(result)``                                       the same from a ``FrameResult``
``parse_telemetry(data)``                                         ``Telemetry`` with frame, flags, count, edge and flat bitmaps,
                                                                  slopes and commands
``readout_payload(frame_index, line, count, number, pixels)``     492-byte readout payload of one line, ``number`` None when it
                                                                  is unknown
``readout_datagrams(raw, frame_index, count, number)``            the 240 payloads of a stored frame
``readout_record(raw, frame_index, line, count, number)``         the 123 words of a line record on ``readout_data``
``sdram_words(raw)``, ``sdram_pixels(words)``                     the 28,800 words of a frame, and the frame back
``sdram_address(frame_index, line=0, word=0)``                    SDRAM word address
================================================================  ================================================================

``Capture`` holds the capture and readout state, CAP_FRAMES, CAP_READ_FRAME,
the status bits and the stored frames, and is reached through the register
calls of ``Sensor``. Its events are ``sdram_initialized()``,
``sdram_reset()``, ``frame_start()``, ``frame_end(raw, number)``, ``frame_abort()``,
``fifo_overflow()``, ``readout_progress(lines)`` and ``readout_done()``, and
``readout()`` returns the payloads of the running readout. The frame, loss and
reset calls of ``Sensor`` drive the frame events, ``camera_lost()`` and
``processing_reset()`` and keep the capture's view of the loss (``lost``), so a
testbench adds only the SDRAM events and the readout progress. A readout request takes the frame
index and the complete count at the request, and every payload of that
readout carries them in its frame and count fields, whatever CAP_READ_FRAME
holds later. The pixels are those that the model stored, also after an SDRAM
reset, when ``contents_valid`` is False until the next accepted arm.
``frame_end`` takes the number that the processing domain gave the frame at
its frame start, which ``Sensor`` passes for every frame that it processes. A
testbench passes None for a frame that the processing domain never started,
and its payloads then carry number 0 with bit 0 of the flags clear.

The outcomes of "Capture" in the interface document hold as written. The
model settles these cases, where the capture path chapter differs from the
interface document or both are silent:

=========================================  ===================================================================
Case                                       Model behaviour
=========================================  ===================================================================
Arm while a capture is armed or storing    refused
Readout request while a readout runs       refused
Abort while a readout runs                 no effect, the readout goes on
Readout request before the SDRAM is ready  refused
CAP_CONTROL write without a command bit    accepted, no effect
Accepted readout request                   clears CAP_STATUS bit 2
Abort, accepted or without effect          leaves CAP_STATUS bit 2 as it was
CAP_FRAMES or CAP_READ_FRAME out of range  refused with the refused-write flag and CAP_STATUS bit 2
Processing reset                           CAP_FRAMES 1, CAP_READ_FRAME 0, CAP_STATUS bit 2 cleared and the
                                           camera counted as present. The capture or readout, its frame
                                           count, the complete count, CAP_READ_LINES and bits 0, 1 and 3 to 6
                                           are kept.
SDRAM reset while idle                     CAP_STATUS bit 6 stays clear
SDRAM reset during a readout               CAP_READ_LINES keeps the lines handed over before it
Ethernet reset during a readout            the readout goes on to its end. The lines that wait in the readout
                                           FIFO at the reset are lost, which the model does not show.
Camera loss during a readout               no effect
CAP_FIFO_PEAK                              not modelled, reads 0
=========================================  ===================================================================

Scenes
------

The slope-noise figures come from synthetic solar granulation made by
``wfsmodel.scene``. A scene is a periodic Gaussian random field of relative
intensity with mean 1 on a 64x64 pixel grid. Its amplitude spectrum is the
granulation band ``(f / f0) exp(-(f / f0) ** 2 / 2)`` times the diffraction
MTF of a clear circular subaperture and the pixel MTF, scaled so that the
expected RMS is the contrast. Every subaperture sees the same patch, shifted
by its own amount, and the shift is applied exactly as a phase ramp because
the field is band-limited. The subimages then show cells of about 3 to 8
pixels. Seeing within a subaperture, the field stop and vignetting are not
modelled.

=======================  =============  ======================================
Parameter                Value          Note
=======================  =============  ======================================
Plate scale              0.4 arcsec/px
Granulation cell         1.5 arcsec     ``f0`` = 0.27 cycles/px
Subaperture, wavelength  10 cm, 550 nm  diffraction cutoff 0.35 cycles/px
RMS contrast             4%             after optics and pixel
Mean level               2,000 DN       conversion gain set per photon level
Bias                     100 DN         removed by the table offset
Pixel response           1% RMS         removed by the table gain
=======================  =============  ======================================

An exposure draws Poisson photo-electrons and Gaussian read noise, converts
them at the camera gain, adds the bias and rounds to 12 bits. The calibration
table holds the bias as offset and ``round(256 / response)`` as gain. The
parameters and seeds of both studies are kept with the test cases of the
noise study.

Slope noise
-----------

Each of 128 scenes gives one frame of 144 subimages, each shifted by its own
amount drawn uniformly within 2 pixels on both axes. The reference is built as
the reference builder does, from 16 noisy frames (``L = 4``) of subaperture 66
at zero shift, at the same photon level and read noise. Every subimage is
corrected, correlated and fitted by the model, and the error is the fit slope
minus the true shift. The table gives the RMS error in pixels over 18,432
subimages, x and y pooled. Its standard error over scenes is below 0.003 px
from 1,000 photo-electrons up.

=======================  =========  =========  ==========  ==========
Photo-electrons a pixel  0 e- read  5 e- read  10 e- read  20 e- read
=======================  =========  =========  ==========  ==========
100                      0.995      1.189      1.438       1.707
300                      0.281      0.305      0.409       0.784
1,000                    0.121      0.122      0.126       0.144
3,000                    0.083      0.084      0.084       0.086
=======================  =========  =========  ==========  ==========

Without noise the error is 0.060 px RMS. This floor belongs to the fit,
which takes two one-dimensional parabolas on a correlation peak only about
2 pixels wide, so it shows pixel locking and a coupling between x and y. It
adds in quadrature to the photon noise. At 100 photo-electrons the 4%
contrast gives 4 electrons of signal against 10 of shot noise, and 59% to
93% of the subimages err by more than half a pixel, mostly at a wrong
minimum. At 300 that share is 9% without read noise and 45% with 20 e-, and
from 1,000 photo-electrons up it stays below 0.5%. In the shot-noise regime
the figures scale about as the inverse of the contrast.

Pixel locking
-------------

The parabolic fit pulls the estimate towards whole pixels. The table gives
the mean x error against the subpixel part of the shift, over 64 scenes of
144 subimages each, with a standard error over scenes of at most 0.005 px.
The reference is a single noiseless frame for the noiseless column and a
16-frame build otherwise.

===================  =========  ===================
Subpixel shift (px)  noiseless  1000 e-, 10 e- read
===================  =========  ===================
-0.5                 +0.0018    -0.0011
-0.4                 +0.0257    +0.0192
-0.3                 +0.0292    +0.0259
-0.2                 +0.0241    +0.0239
-0.1                 +0.0147    +0.0147
+0.0                 +0.0033    +0.0056
+0.1                 -0.0089    -0.0066
+0.2                 -0.0193    -0.0176
+0.3                 -0.0246    -0.0179
+0.4                 -0.0211    -0.0147
+0.5                 +0.0028    +0.0040
===================  =========  ===================

The bias peaks at about 0.03 px near a third of a pixel and vanishes at whole
and half pixels. Both tables are made by ``python3 model/noise.py``, which
takes about 3 minutes on one core.
