Reference builder and camera control
====================================

The reference builder (``reference_builder``, ``u_builder`` in ``wfs_core``)
makes a new correlation reference from the camera itself. It watches the pixel
words that the correlator takes, keeps the central 12x12 pixels of one
subaperture from every frame, adds them up over ``N = 2 ** L`` good frames and
writes the mean-removed average into the idle reference buffer of the
correlator through the same port as REF_DATA. It then requests the swap, which
the correlator makes when its lanes begin the first row of the next frame. The
arithmetic is that of the specification's section Reference builder. The unit
uses two block RAMs and no multiplier.

Camera control (``camera_control``) is a separate register slave of the
processing domain, placed beside the core in ``wfs_top``. It drives the four
camera control lines CC1 to CC4 and runs the serial link to the camera (SerTC
out, SerTFG in) as a UART with a FIFO each way.

Reference builder
-----------------

Capture
~~~~~~~

The builder taps the handshake between the pixel word slice and the
correlator, so it sees exactly the words that the correlator takes, with their
sof, last and abort markers. The taken word is registered twice before the
frame logic uses it, once as it is and once as frame events, because the
correlator's ready arrives late in the cycle. The builder counts the position
in the frame as the correlator does (word in the lane, lane, subimage row,
band) and breaks a frame on the same conditions: an abort word, a sof word in
mid-frame, a last marker on a word other than word 28,800, or word 28,800
without it. The window of subaperture ``k`` is lane ``k % 12`` of band
``k // 12``, subimage rows 4 to 15 and words 2 to 7 of each lane row, 72 pixel
pairs. Row and column of ``k`` are found at the start by repeated subtraction
of 12, which ends long before the first window row can arrive.

Frame slots
~~~~~~~~~~~

Whether a frame is good is known only when its frame end record leaves the
integrators, about 1,280 cycles after its last pixel for a frame in time and
later for a late one, often after the next frame has started. The builder therefore holds every frame's window in
one of two slots until the integrators judge it. The frame number of a slot is
``context_in[15:0]`` at its sof word, which is the number the frame carries
through the pipeline.

=======  ===================================================================
State    Meaning
=======  ===================================================================
free     the slot can take the next frame
fill     the window of the current frame is being written
wait     the frame reached word 28,800 intact, its outcome is awaited
good     the integrators judged it good, it waits for the accumulation
=======  ===================================================================

A sof word takes a free slot. If neither is free, it takes the older waiting
slot, whose frame can no longer be judged because two frame starts have passed.
A broken frame frees its slot at once. The integrators' ``frame_done``,
``frame_done_good`` and ``done_number`` are registered and compared with both
slot numbers in the next cycle. A waiting slot with the same number becomes
good if the frame was good and free otherwise. A slot that was taken over in
that cycle is no longer waiting and ignores the outcome. Only frames whose sof
word is taken after the cycle of the start strobe are collected, so the frame
in progress at the request never counts.

Memories and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

=============  ============================  ======  ===========================================
Memory         Words                         DP16KD  Use
=============  ============================  ======  ===========================================
hold           2 slots x 72 pairs, 24 bits   1       window of the frames that await their outcome
sums           144 x 20 bits                 1       ``a[v][u]`` at address ``v * 12 + u``
=============  ============================  ======  ===========================================

A good slot is added into the sums one pixel a cycle, 144 cycles. The first
good frame writes its pixels without reading, so the sums need no clearing.
``a`` reaches ``256 x 4095`` at most and fits 20 bits. After the ``N``-th good
frame two passes read the sums. Both form ``b = (a + N // 2) >> L`` in two
registered steps. The first adds up the 144 values of ``b``, which reach
589,680 at most. The quotient ``(sum + 72) // 144`` is then found by restoring
division in 12 cycles, one quotient bit a cycle, so no multiplier is needed.
The second pass writes ``R = b - mr`` as a 14-bit signed word to ``ref_addr``
``v * 12 + u`` of the idle buffer.

Timing of a build
~~~~~~~~~~~~~~~~~

========================================================  ===========================
Event                                                     Cycle
========================================================  ===========================
REF_CONTROL write with bit 1 answered, ``build_start``    ``S``
REF_STATUS bit 2 (busy) high, bits 3 and 4 low            ``S + 1``
first sof word that counts taken                          ``S + 1`` or later
outcome of the ``N``-th good frame (``frame_done``)       ``D``
last sum written                                          about ``D + 151``
last reference word written (``ref_write``)               ``D + 461``
swap request (``ref_swap``)                               ``D + 463``
busy low, done (bit 3) high, swap pending (bit 1)         ``D + 465``
swap made                                                 first row of the next frame
========================================================  ===========================

The build takes ``N`` frame periods when every frame is good, and a skipped
frame adds one period. At 2,000 frames/s a build of 256 frames takes 128 ms.
REF_DATA writes and swap requests stay refused until busy falls, and then
until the swap is made, as for any pending swap.

The builder's writes share the correlator's reference port with the register
file. The register file refuses REF_DATA writes and swap requests during a
build, so the two sources never meet, and ``wfs_core`` selects the builder's
address and data while it is busy.

Outcomes as built
~~~~~~~~~~~~~~~~~

Every refused request gives an error response and sets STATUS_STICKY bit 4.

===========================================================  =================================================================
Case                                                         Outcome
===========================================================  =================================================================
build start accepted                                         REF_STATUS bits 3 and 4 cleared, bit 2 set
swap request and build start in one REF_CONTROL write        refused, nothing changes
build start while a swap is pending or in flight             refused
build start while a build runs                               refused, the running build goes on
REF_BUILD subaperture above 143 or ``L`` above 8             the write is kept, the next build start is refused
subaperture not enabled in the active set                    refused
REF_DATA write or swap request while a build runs            refused, the build goes on, REF_ADDR writes are accepted
frame aborted, broken, not good or cut by a new sof          skipped, its pixels never reach the sums
frame whose outcome never arrives                            dropped when the frame after next needs its slot
camera lost while the build waits for or sums frames         the build ends, bit 4 (failed) set, no reference write, no swap
build start while the camera is lost                         accepted, fails in the next cycle
camera lost after the ``N``-th frame has been summed         the build completes, because its frames were all good
processing reset during a build                              the build ends, REF_STATUS reads 0, no reference write
===========================================================  =================================================================

The enabled check reads the subaperture's bit in the mask of the active set in
two registered steps (a bit of each 16-bit group, then the group), so it
follows a REF_BUILD write or a set swap within two cycles. A REF_CONTROL write
is executed at least three cycles after a REF_BUILD write is answered.

Camera control
--------------

Ports
~~~~~

====================  ======  ======  ===========================================================
Port                  Dir     Width   Meaning
====================  ======  ======  ===========================================================
clk_proc, rst_proc    in      1       processing clock and reset
camctl_valid,         in/out  1       register request handshake, as ``reg_*`` of the core
camctl_ready
camctl_write          in      1       1 write, 0 read
camctl_addr           in      [15:0]  word address, 0x0110 to 0x0114 are known
camctl_wdata          in      [31:0]
camctl_rdata          out     [31:0]  valid with ``camctl_ready`` on a read
camctl_error          out     1       with ``camctl_ready``: unknown address, read-only or refused
refused               out     1       pulse with the answer of a refused write
cc                    out     [3:0]   CC4 to CC1, bit 0 is CC1
sertc                 out     1       serial line to the camera, high when idle
sertfg                in      1       serial line from the camera, asynchronous
====================  ======  ======  ===========================================================

A request is taken in the first cycle in which ``camctl_valid`` is high while
the slave is idle, and ``camctl_ready`` is high for one cycle two cycles later.
``refused`` goes to ``external_refused`` of the core, which sets the
refused-write flag. A UART_RX read removes the oldest byte in its execute
cycle. Refused are UART_DIVISOR writes whose bits 15:0 are below 16 and
UART_TX writes while the transmit FIFO holds 16 bytes.

The address is decoded and the divisor range-checked into one flag per
register when the request is taken, and the transmit FIFO keeps its level in a
counter of its own, whose bit 4 is the full flag, so the execute cycle starts
from registers. The level counter replaced a subtraction of the pointers on
the write path, which with the decode and the refusal made 10 LUT levels and
limited the processing clock on two seeds of ``0773817`` (119.15 and
117.56 MHz, ``runs/pnr/integration.md``). The bench asserts in every cycle
that the counter equals the difference of the pointers, and the assertion was
seen to fail with a counter that misses a decrement.

UART
~~~~

=========================  =====================================================================
Item                       Value
=========================  =====================================================================
character                  8 data bits, least significant first, no parity, one stop bit
bit time                   UART_DIVISOR processing cycles (12,500 is 9,600 baud at 120 MHz)
FIFOs                      16 bytes each way, in distributed RAM (four DPR16X4 in all)
divisor change             taken by each side at the start of its next character
SerTFG                     two flip-flops, reset to the idle level
start bit                  a low level while idle, confirmed low half a bit time later
sampling                   every data bit and the stop bit in the middle of its bit time
framing error              stop bit low: the byte is dropped, UART_STATUS bit 16 is set and the
                           receiver waits for a high line, so a held break counts once
receive overflow           a byte completed while the receive FIFO holds 16 is dropped and sets
                           UART_STATUS bit 17
back-to-back characters    the stop bit lasts one bit time and one cycle
=========================  =====================================================================

A received byte is written to the FIFO at the middle of its stop bit, and the
receiver looks for the next start bit from there. The sampling point lies half
a bit time after the synchronized start edge, so a bit-time error of the
camera of up to about 5% is tolerated over a character. UART_STATUS bits 4:0
count the bytes in the transmit FIFO, not the one on the line. A sticky flag
set in the cycle of its W1C write stays set.

A processing reset sets SerTC high and the CC lines low at once, empties both
FIFOs, clears the flags and returns UART_DIVISOR to 12,500. A character on the
line is cut.

Telemetry taps of the core
--------------------------

``wfs_core`` copies two streams for the telemetry sender. ``tap_slope_*`` is
every transfer from the fit to the reconstructor, registered once. The
``tap_packet_*`` words are taken back from ``cmd_lane_bits``, so they are
exactly the payload that left for the pins, frame and watchdog packets alike.
The lanes are zero between packets and every packet begins with the sync word,
whose first nibble is 0xA, so a non-zero nibble on an idle link starts a
packet of 136 cycles. When word ``j`` (1 to 33) of the three lanes is complete,
``p[3j - 3]``, ``p[3j - 2]`` and ``p[3j - 1]`` leave in the next three
cycles, so ``p[98]`` follows the last nibble of the packet by three cycles.

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut``, as the flow
synthesizes the image. Levels count a LUT4 as one and a carry chain as one plus
an eighth for every cell it ripples through, between flip-flops, RAM ports or
unit ports. The units were not placed or routed.

=====================  =====  =====  ==========  ======  =======  ======  ======
Unit                   LUT4   CCU2C  Flip-flops  DP16KD  DPR16X4  MULT18  Levels
=====================  =====  =====  ==========  ======  =======  ======  ======
``reference_builder``  496    78     491         2       0        0       6.0
``camera_control``     260    72     200         0       4        0       5.1
``wfs_regs``           949    50     530         0       0        0       6.0
=====================  =====  =====  ==========  ======  =======  ======  ======

The builder stays well inside the requirements' estimate of 1,500 LUTs and two
RAMs. ``wfs_regs`` grew from 669 LUT4 by the scratch register, the builder's
checks and the enabled lookup, whose two 144-to-1 selections take most of the
increase. Its deepest path had been 6.4 levels out of context, from
``cal_pointer`` through the range check and increment. The range checks of the
write data are now made in the decode cycle and registered, and the next
address of each data port and its validity are registered a cycle after every
pointer change. A data write is executed at least three cycles after the
previous one, so the registered values are always current. The range checks
of the write data and the address decode are now made as the request is
taken, from the demultiplexer's registers (see "Register file" in the control
chapter).

On the whole device the worst processing path of ``d39f630`` seed 3
(115.26 MHz, 8.68 ns with 7.0 ns of route) ran from the builder's count of
accepted frames through its compare with the wanted count into the slots'
enables. The end of the collection is now a register, set with the count's
last increment. The unit bench asserts in every collecting cycle that it
equals the compare, and the assertion was seen to fail with the flag planted
a frame early.

Verification
------------

``make -C tb/unit/reference_builder`` runs two Verilator benches and compares
every reference they capture with ``build_reference`` of the Python model,
word for word. ``tb_reference_builder`` wires the register file, frame control
and the builder as in ``wfs_core`` and plays the pixel stream, the
correlator's reference buffer and the integrators' frame outcome itself.
``tb_core_build`` runs ``wfs_core`` with every unit and reads the reference
back from the correlator's buffer after the swap. ``make -C
tb/unit/camera_control`` runs the camera control bench. Build products go to
``build/core/tb``.

=========================  ==========================================================================
Bench                      Cases
=========================  ==========================================================================
``tb_reference_builder``   a build for every ``L`` from 0 to 8 on nine subapertures at the corners
                           and inside the grid, saturated, rounding and flat checkerboards, frames
                           not good, aborted, with a stray or missing last marker, cut by a sof or
                           never judged, outcomes after the next frame has started, every refusal
                           of the outcome table, camera loss during a build and at its start, and
                           a processing reset in mid-build (17 references)
``tb_core_build``          a build of ``L = 2`` over frames with a calibration write and an abort
                           in between (1 reference), SCRATCH, the missing RESET_CONTROL,
                           ``external_refused``, the slope tap against every transfer, the packet
                           tap against every packet decoded from the lanes, watchdog packets and
                           ``camera_lost``
``tb_camera_control``      reset values, an access in the first cycle after reset, CAM_CC and the
                           CC lines, the divisor range, unknown and read-only addresses, loopback
                           at 9,600 baud, at the shortest bit of 16 cycles and at 115,200 baud with
                           every SerTC bit checked over its whole length, the transmit FIFO full,
                           receive overflow from loopback and from the line, a framing error, a
                           held break, a glitch, bit times 3% long and short, and a processing
                           reset in mid-character
=========================  ==========================================================================

``tb_regs`` of the control group covers the register changes: SCRATCH, the
removal of RESET_CONTROL, REF_STATUS bits 2 to 4, the build-start strobe with
its parameters, and every refusal of a build start against bench-driven status
and masks.

The benches were seen to fail on ten errors planted in copies of the RTL: a
rounding term ``N`` instead of ``N // 2``, a mean rounding constant of 71,
frames summed without their outcome, camera loss ignored, REF_DATA accepted
during a build, a packet tap index that steps by two, a missing stop-bit check,
a transmit FIFO full at 15 bytes, the start bit sampled two cycles after its
edge instead of in its middle, and a SCRATCH reset value of 1. The mean
rounding error was caught only by the checkerboard builds, whose sums meet the
tie of the division. The top-level testbench was not run with these units.
