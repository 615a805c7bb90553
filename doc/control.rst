Loop control and command link
=============================

Four units in the processing domain close the loop after the reconstructor.
``frame_control`` follows the frame events of the correlator, forms the context
of the next frame, judges every frame, watches the camera and holds the loop
state. ``integrators`` keeps the leak, gain and state tables and updates the 96
outputs from the reconstructor stream. ``command_link`` builds the command
packet and drives the serializer nibbles at a fixed time after the last pixel,
placed to half a cycle.
``wfs_regs`` is the register file of the domain. All four run on ``clk_proc``
and are reset by ``rst_proc``, asserted asynchronously and released
synchronously.

Cycle numbers below count processing cycles. ``T0`` is the cycle in which
frame control sees the last-word event of a frame (``last_event`` high), and a
register request is *taken* in the first cycle in which ``reg_valid`` is high
while the register file is idle.

Frame control
-------------

Frame numbers and the context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame number counts frame starts from 0 after a processing reset and wraps
at 16 bits. ``context_in`` always shows the context that the next frame start
will take: the number that frame will get, ``next_set`` of the reconstructor
and the value of SLOPE_SCALE. The correlator samples it with the sof word, and
the number advances on ``frame_start``. A SLOPE_SCALE write therefore applies
from the first frame whose sof word is read after the write is answered.

The core registers the frame tag of the sof word that the correlator takes
(``pix_tag``). A cycle after each ``frame_start`` it sends that tag and the
number the frame got to the capture path (``number_write``, ``number_tag``,
``number_value``), which keeps the number of every stored frame for the
readout (capture path, "Frame numbers").

A frame is in progress from its ``frame_start`` to its ``frame_last`` or
``frame_abort``. A ``frame_last`` with no frame in progress (after a processing
reset in mid-frame) is ignored. A frame start while a frame is in progress
drops the older frame without a packet.

Good frames
~~~~~~~~~~~

A frame is good when all of these hold:

* it reached ``frame_last`` without an abort;
* no calibration write strobe (``cal_write``) was high in any cycle from 64
  cycles before its frame start to its ``frame_last``, both ends included;
* the camera PLL was locked and the pixel clock active in every cycle of the
  frame, and no camera loss began during it;
* its frame end record from the reconstructor carries ``recon_overrun`` low;
* its 96 value records arrived in order, followed by its frame end record,
  carrying its own frame number.

The first three are known at ``frame_last``. The integrators judge the last two
when the frame end record leaves their pipeline, 9 cycles after it is taken. A
frame whose frame end record leaves the pipeline is complete. Every complete
frame, good or not, restarts the camera watchdog, and a good frame also
increments CAM_FRAMES. Only the start of a loss spoils a frame in progress, so
a frame that starts while the watchdog has expired is judged normally.

Last-word event
~~~~~~~~~~~~~~~

``last_toggle`` comes from the pixel FIFO's write side and changes once for
every word with ``last`` that the FIFO writes. It is sampled by two flip-flops
on the rising edge of ``clk_proc`` and by two on the falling edge, whose output
is retimed by a third on the rising edge. ``last_event`` is high in the cycle in
which the rising pair first differs from its value a cycle earlier. It is a
*first-half* event when the retimed falling pair already equals the rising pair
in that cycle, and a *second-half* event otherwise.

============================  =======================================  ===========================
Toggle arrives                Retimed falling pair shows it            Event
============================  =======================================  ===========================
first half of cycle ``k``     in cycle ``k + 2``                       ``k + 2``, first half
second half of cycle ``k``    in cycle ``k + 3``                       ``k + 2``, second half
============================  =======================================  ===========================

``event_age`` counts the cycles since the last event and stops at 1,024. In
the cycle of an accepted ``frame_last`` the launch counter is loaded with that
age (0 if the event is in the same cycle), and the half is kept for the launch
as ``launch_early``. With an age of 1,024 the counter starts from 0 at
``frame_last`` and the packet is placed as for a second-half event. A pixel or
processing reset returns ``last_toggle`` to 0, which can give an event with no
frame behind it. No ``frame_last`` follows such an event within the window,
because a frame under way is aborted by the reset. Cycle ``k`` above starts at
a rising edge of ``clk_proc``.

Launch
~~~~~~

The events of a packet are:

====================================  ==========================
Event                                 Cycle
====================================  ==========================
last update that counts (commit)      ``T0 + 1277`` at the latest
launch decision, ``launch`` high      ``T0 + 1278``
sequencer start, sync word loaded     ``T0 + 1279``
first nibble of the sync word         ``T0 + 1280``
last nibble of the CRC word           ``T0 + 1415``
====================================  ==========================

``N_launch`` of the specification's section Command launch is therefore
measured from the event to the first nibble on ``cmd_lane_bits``. On the pins
(``cmd_lane_pins``) the first bit of a first-half packet is bit 3 of that
nibble and the first bit of a second-half packet is bit 1, two bit times
later. The integrator pipeline is 8 cycles long, so a frame end record taken
by the integrators at ``T0 + 1269`` or earlier is in time and one taken at
``T0 + 1270`` is late. ``frame_last`` follows the event by a few cycles (the
FIFO read, the pixel word slice and the correlator's input), which the tail
budget of the specification absorbs. Successive events are at least 28,800
cycles apart, so one launch counter is enough.

Camera loss
~~~~~~~~~~~

``cam_pll_lock`` and ``pixel_toggle`` are asynchronous and pass through two
flip-flops each. The lock passes one more register after its synchronizer, so
that the synchronizer may sit by the PLL and the register by frame control
(the worst processing path of ``255d45c`` seed 1 ran from the synchronizer's
output, placed apart, into the loss logic). The lock synchronizer resets to locked and the activity
monitor to active. The watchdog restarts with the reset, so a reset that cuts a
frame reports a loss when the next frame ends more than WATCHDOG after the
reset.

========================  ==================================================  ==========================================
Condition                 Detection                                           ``camera_lost`` rises
========================  ==================================================  ==========================================
camera PLL unlocked       ``cam_pll_lock`` low                                4 cycles after the input falls
no pixel clock            no edge of ``pixel_toggle`` for 1,200 cycles        1,203 cycles after the last edge is seen
watchdog expired          no complete frame for WATCHDOG microseconds         ``120 x WATCHDOG + 3`` cycles after the complete frame
========================  ==================================================  ==========================================

The microsecond tick of the watchdog is divided from ``clk_proc`` by 120 and
restarted with the watchdog, so the expiry has no quantization. A malformed
frame never restarts it, however long FVAL keeps toggling. The activity and
expiry decisions are registered before they form the loss, because the loss
reaches units all over the device.

In the cycle after ``camera_lost`` rises the loop opens, ``loop_open`` goes
high and STATUS_STICKY bit 1 is set if the loop was closed. With the default
WATCHDOG of 625 the loop opens 75,004 cycles (625.03 us) after the last
complete frame is judged, which for a frame in time is at most 1,278 cycles
after its last pixel. Loss to open loop therefore stays under 636 us, well inside two
frame times.

``camera_lost`` falls when no condition holds: 2 cycles after the complete
frame that restarts an expired watchdog, or within 4 cycles of the lock or the pixel
clock returning if the watchdog has not expired (5 cycles for the pixel clock). The loop stays open until the
host closes it, and a close is refused while the camera is lost.

Loop state
~~~~~~~~~~

LOOP_CONTROL bits act in the answer cycle of the write, so LOOP_STATUS and
``loop_open`` change in the cycle after it. An update is made only if the loop
is closed and the camera not lost in the cycle in which the frame end record
leaves the integrator pipeline. STATUS_STICKY bit 0 follows ``camera_lost`` and
stays set while the camera is lost, even after a W1C write.

=========================================  ====================================================
Status flag (STATUS_STICKY bit)            Set by
=========================================  ====================================================
0 camera lost                              every cycle with ``camera_lost`` high
1 loop opened by loss                      the cycle in which loss opens a closed loop
2 lane overrun                             the correlator's ``overrun`` pulse
3 launch late                              a frame packet launched without its update
4 refused write                            a refused register write, or ``write_refused`` of the reconstructor
5 refused set                              ``swap_refused`` of the reconstructor
6 malformed frame                          ``frame_abort``, or a change of ``cam_frame_errors``
7 pixel FIFO overflow                      a rising edge of ``cam_fifo_overflow``
=========================================  ====================================================

An event in the cycle of a W1C write to its bit keeps the bit set. The receiver
holds its overflow flag until a pixel reset, so bit 7 shows a second overflow
only after that reset. CAM_ERRORS bits 31:16 count every abort marker and wrap.

=======  ==============================================================
LED      Lit when
=======  ==============================================================
0        ``cam_aligned``
1        the loop is closed
2        the camera is lost
3        bit 8 of the good-frame count, while the camera is not lost
=======  ==============================================================

At 2,000 frames/s LED 3 blinks at about 3.9 Hz.

Integrators
-----------

Tables
~~~~~~

An update reads leak, gain and state for one output every cycle, 70 bits, more
than one block RAM port gives. Leak and gain share one DP16KD (36 bits per
output, written in 18-bit halves by the register file) and the state has its
own, as two banks of 96 words of 34 bits. Both RAM outputs are registered in
the fabric before any logic. A 16 x 12 distributed RAM marks each leak and gain
as written. An entry reads as its default (leak 131,072, gain 0) until it is
first written, so a processing reset restores every default in the 16 cycles
that the flag RAM takes to clear. Register accesses to the tables wait for this
clear.

Update and commit
~~~~~~~~~~~~~~~~~

The product ``L * u`` is split at bit 17 of ``u``::

    t = L * (u >> 17) + ((L * (u & 131071) + 65536) >> 17)

which equals ``(L * u + 65536) >> 17`` because the first term is a whole
multiple of 2 ** 17. The two partial products and ``G * c`` take three
MULT18X18D. The sum is limited to ``-32768 * 2 ** 17`` to
``32767 * 2 ** 17`` and written to the idle bank. Value records are taken one a
cycle and the pipeline is 8 cycles long, so a frame's update ends about 104
cycles after its first value record.

The frame end record commits the idle bank, which becomes the active bank, when
the frame is good, the loop is closed, the camera is not lost, the frame's
launch is pending and at least one cycle away (``T0 + 1277`` at the latest), and
no integrator reset has happened since the frame's first value record. Any
other outcome leaves the active bank, so the state and the commands hold.
A frame abort record ends the update without a commit.

An integrator reset marks the active bank as zero, so the state reads as 0 from
the next cycle. It also discards an update in progress, including one whose
frame end record is in the pipeline or leaves it in the same cycle.

Commands for the link
~~~~~~~~~~~~~~~~~~~~~

At the launch of a packet the command link latches the active bank and its zero
mark. Its reads return ``(u + 65536) >> 17`` from that bank three cycles after
each request, and have priority over the update, which stalls ``recon_ready``
for a cycle. A commit or an integrator reset during a packet therefore never
changes the packet that is already being sent.

Command link
------------

The sequencer runs for 138 cycles from ``launch``: one cycle to start, then the
136 cycles of the packet on the pins. Reads of the 96 commands go out three
cycles ahead of the cycle in which each word is placed, in the order of
``p[2]`` to ``p[97]``, and the CRC is taken over the words in that order as they
arrive. Every lane
sends 0x0 when no packet runs, and ``cmd_clock_bits`` is 4'b1010 in every cycle,
reset included.

The lanes leave on two ports. ``cmd_lane_bits`` carries the nibbles on the
cycle grid and feeds the packet tap. ``cmd_lane_pins`` feeds the serializers.
For a frame packet with ``launch_early`` it equals ``cmd_lane_bits``. For every
other packet, watchdog packets included, it is two bits behind, and each
nibble carries bits 1:0 of the previous nibble above bits 3:2 of its own. The
placement is set at a launch and kept until the next one. The link is idle at
every launch, so the held half of the last packet's final nibble has left
before the placement can change.

==========================  ==================================================
Flag (``p[1]`` bit)         Set in a frame packet when
==========================  ==================================================
0 hold                      the frame's update was not committed
1 loop open                 the loop was open at the frame's commit decision,
                            or is open at the launch of a late frame
2 camera lost               the camera is lost at the launch
3 frame not good            the frame is not good
4 launch late               the frame end record had not left the integrators
                            by ``T0 + 1277``
5 watchdog packet           never in a frame packet
==========================  ==================================================

A late frame carries the held commands with flags hold and launch late, and its
update is dropped when its frame end record arrives, so the state matches what
the mirror was sent. The command link checks readiness at every launch with an
immediate assertion (outside synthesis), which the testbench turns off only
where it makes late frames on purpose.

While the camera is lost a watchdog packet carries the frame number of the last
frame packet, the held commands and the flags hold, camera lost, watchdog and
loop open. The first is launched in the first cycle of the loss and the next
ones ``120 x WATCHDOG + 2`` cycles after the start of the last packet of any
kind. A watchdog packet that falls due while a frame launch is pending (from
``frame_last`` to ``launch``) or a packet is being sent waits until both have
ended. The frame packet restarts the period, so packets never overlap and the
link is never silent for longer than the watchdog time while the camera is
lost. The spacing count restarts from a register one cycle after its cause
(loss, launch or watchdog packet), loaded with the count that it would have
reached by then, and in that cycle the old count cannot make a packet due, so
the spacing is unchanged. The worst path of ``38aad8c`` seed 4 ran from the
loss flag through the packet condition into the count's enable, over 6.3 ns of
route. The command link bench fails on the spacing when the gate of the
restart cycle is left out.

Register file
-------------

A request is taken, decoded in the next cycle, its read data picked in the
cycle after and executed in the fourth, and ``reg_ready`` is high for one cycle
with the answer. The group values are registered in the decode cycle and the
group is picked in the next, because the offset decode and the group mux in one
cycle missed the processing clock on seed 5 of the netlist before the start-up
calibrations (119.62 MHz, eight steps from the address across the register
file's placement). The address decode
(target, known and read-only flags, table select) and the range checks of the
write data are made from the demultiplexer's registers as the request is taken
and are held in registers, so the decode cycle only combines flip-flops into
the refusal and the read data. The worst processing path of three seeds of
``d39f630`` (117.18 to 121.79 MHz) ran from the address through the table's
range compares into the refusal or the read data, 11 to 12 steps.

=====================================  ==========================================
Access                                 ``reg_ready`` after the request is taken
=====================================  ==========================================
any register except leak and gain      4 cycles
leak or gain write                     4 cycles
leak or gain read                      8 cycles
leak or gain in the first 16 cycles    at most 16 cycles more
after a processing reset
=====================================  ==========================================

Every request is answered well inside the specification's 64 cycles. Strobes to
other units (``cal_write``, ``ref_write``, ``coef_write``, ``mask_write``,
``ref_swap``, ``swap_request``, ``cam_realign``, ``cam_scan_start``,
``cam_scan_abort``) are high in the answer cycle,
with their address and data held until the next strobe. CAL_ADDR, REF_ADDR and
REC_ADDR advance after every accepted data write.

``reset_request[d]`` is high for exactly 16 cycles, from the cycle after the
answer of the RESET_CONTROL write that set bit ``d``. A second write during the
16 cycles restarts the count for its own bits.

Errors
~~~~~~

An unknown address, including the capture and network groups, which this image
does not contain, and a write to a read-only register give ``reg_error`` and
change nothing. The writes below are refused with ``reg_error`` and set
STATUS_STICKY bit 4.

=====================  =======================================================
Register               Refused when
=====================  =======================================================
MASK0-MASK4, REC_DATA  a reconstructor swap is pending or in flight
REF_DATA               a reference swap is pending or in flight
CAL_DATA               CAL_ADDR is 57,600 or more
REF_DATA               REF_ADDR is 144 or more
REC_DATA               REC_ADDR is 21,504 or more
WATCHDOG               bits 15:0 are 0
REF_CONTROL            bits 0 and 1 are set together, bit 0 is set while a
                       build runs, or bit 1 is set while a reference swap is
                       pending, a build runs, or REF_BUILD names a subaperture
                       above 143 or not enabled, or an L above 8 (reference
                       builder chapter)
LOOP_CONTROL           it closes the loop while the camera is lost or a camera
                       eye scan runs
CAM_TRIM               a camera eye scan runs, or the scan's result is applied
                       in the execute cycle
CAM_SCAN_CONTROL       bits 10:8 are 0 or 1, or bit 0 asks for a scan (bit 1
                       clear) while the loop is closed, a scan runs, the
                       camera is lost, ``capture_busy`` is high, or no result
                       has come from the receiver since the processing reset
=====================  =======================================================

A swap is in flight from its request strobe until the unit raises its pending
flag or refuses the swap, for at most 15 cycles. The reconstructor and the
correlator must raise their pending flag within 15 cycles of the request. A
refused REC_CONTROL swap is answered without error and shows in STATUS_STICKY
bit 5, while REC_STATUS keeps its active set with bit 1 (swap pending) clear.
ID_CAPABILITY gives the ``CAPABILITY`` parameter of ``wfs_core``, which the
top level sets to 0x1F because the image contains every unit, and ID_BUILD
gives its ``BUILD_NUMBER`` parameter.

Camera eye scan
---------------

The register file holds CAM_SCAN_CONTROL and reads CAM_SCAN_STATUS and
CAM_WINDOW0 to CAM_WINDOW3 from the result word of the receiver (chapter
"Start-up measurements", section "Camera lane eye scan"). Like every status
input, the result word and ``capture_busy`` are registered once on entry. An
accepted scan request is pending until the result word shows the receiver busy
or the scan ended, and a scan runs while it is pending or the result word
shows busy. This covers the automatic scan, which the receiver starts itself.
``scan_busy`` to the capture unit is this state, one cycle later. The end of a
scan shows as a change of the end toggle of the result word after the first
word since the processing reset. When that word also carries the applied bit,
the four taps of the windows are written into CAM_TRIM in that cycle.
CAM_SCAN_STATUS bit 21 is kept here: it is cleared when a scan starts and set
while a scan runs and ``camera_lost`` is high.

CAM_TRIM is a register without reset. It starts from 0 at configuration and
keeps its value through a processing reset. The RW bits of CAM_SCAN_CONTROL
return to K of 4, apply set and skip clear.

Requests that meet
------------------

======================================================  =========================================================
Requests                                                Outcome
======================================================  =========================================================
close and open in one LOOP_CONTROL write                open, never refused, also while the camera is lost
close and integrator reset in one write                 both, the loop closes with every state at 0
camera loss in the answer cycle of a close              the loop stays open
integrator reset during an update                       the update is dropped, every state is 0
integrator reset in the cycle of a commit               the reset wins
integrator reset or commit during a packet              the packet keeps its commands, the next one has the new
leak or gain write during an update                     an output uses the value in the table when its value
                                                        record is taken
frame end record later than ``T0 + 1269``               late packet, the update is dropped
watchdog packet due during a launch or a packet         it waits, a frame packet restarts its period
camera loss during a frame                              that frame is not good
frame start with the watchdog expired                   the frame is judged normally
abort marker between frames                             counted in CAM_ERRORS and STATUS_STICKY bit 6 only
sticky event in the cycle of its W1C                    the bit stays set
swap request and idle-set write in flight               the write is refused
camera eye scan result and a CAM_TRIM write executed    the scan's taps are written, the host write is refused
in the same cycle
======================================================  =========================================================

Processing reset
----------------

A processing reset returns every register of these units except CAM_TRIM to
its reset value, every leak and gain to its default, every integrator state to 0 and the loop to
open. The lanes go to 0x0 as soon as the reset is asserted, cutting a packet in
progress, and a launch pending for a frame before the reset is dropped. Frame
numbers start again from 0. The first request after the reset is taken in the
first cycle in which ``rst_proc`` is low.

Internal signals
----------------

The four units meet on these signals inside ``wfs_core``.

=====================================  ===================  ============================================================
Signal                                 From, to             Meaning
=====================================  ===================  ============================================================
``table_strobe``, ``table_write``,     regs, integrators    one-cycle leak or gain access, read data three cycles later
``table_gain``, ``table_index``,
``table_wdata``, ``table_rdata``
``table_ready``                        integrators, regs    low while the written flags are cleared after reset
``integrator_reset``                   regs, integrators    pulse in the answer cycle
``loop_close``, ``loop_open_request``  regs, frame control  pulses in the answer cycle
``closed_number``, ``closed_good``     frame control        number and partial goodness of the last frame to reach
                                                            ``frame_last``
``commit_open``                        frame control        a launch is pending and a commit still counts
``update_enable``                      frame control        loop closed and camera not lost
``frame_done``, ``frame_done_good``    integrators          a frame end record left the pipeline, and the frame was good
``done_*``                             integrators, link    outcome of the last frame end record
``launch``, ``watchdog_launch``        frame control, link  start of a frame or watchdog packet
``launch_early``                       frame control, link  with ``launch``, the frame's event came in the first half
                                                            of a cycle
``command_latch``, ``command_read``,   link, integrators    bank latch at a launch, and command reads
``command_index``, ``command_data``
``link_busy``, ``launch_late``         link, frame control  a packet is running, a frame packet went out late
=====================================  ===================  ============================================================

Resources and timing
--------------------

Each unit was synthesized alone with ``synth_ecp5`` and placed and routed out of
context with nextpnr-ecp5 for the 85k device, CABGA381, grade 8, at 160 MHz
against the 120 MHz of the processing clock. Figures are from seed 1, and
seeds 2 and 3 also met 160 MHz on every unit (lowest 166.6 MHz, ``wfs_regs``).

=================  =====  =====  ===========  ======  ========  ==========  ===========
Unit               LUT4   CCU2C  Flip-flops   DP16KD  MULT18    DPR16X4     Fmax (MHz)
=================  =====  =====  ===========  ======  ========  ==========  ===========
``wfs_regs``       833    51     467          0       0         0           182.7
``frame_control``  159    93     230          0       0         0           216.4
``integrators``    242    74     766          2       3         3           166.7
``command_link``   370    15     159          0       0         0           186.0
=================  =====  =====  ===========  ======  ========  ==========  ===========

Frame control, the integrators and the command link reset their flip-flops
asynchronously from ``rst_proc``, so the reset reaches only the flip-flops' LSR
inputs and never enters their logic. They take no local copy of it, because
their inputs are pulses without a handshake (frame events, launches, table
strobes) and one in the first cycle after the reset must count. Their deepest
paths have 4, 5 and 7 logic levels against the bound of eight in the
correlator's "Logic depth and fan-out", and ``make ooc-units`` places them at
229.4, 181.3 and 184.8 MHz on seed 1 with the heap placer (2026-12-21). The
table above predates the two-edge launch. In the ``make ooc-units`` flow, frame
control went from 152 to 173 LUT4 and from 230 to 249 flip-flops, and the
command link from 226 to 251 LUT4 and from 159 to 166 flip-flops. The command
link's deepest path, 7 levels, runs from ``done_number`` through the flag
selection into the word register.

The two falling-edge flip-flops of the last-word synchronizer are the only
ones in these units. Their retiming register is a half-cycle path (4.17 ns).
nextpnr lists only rising-to-rising paths for ``clk_proc``, so the routed
delay of that net was read from its detailed net timing instead. It was 0.94 ns
on seed 1 out of context, and 0.94 ns and 0.91 ns in full-device runs of seeds
1 and 2 (2026-12-21). The falling-edge pair has no reset: in the full-device
run of ``7155807`` seed 3 its asynchronous reset from the unit's reset copy
was the worst processing path, a half-cycle path with 3.54 ns of routing. The
pair shows the toggle's level two falling edges after any reset, before the
reset rising pair can report an event, so every event is judged as with a
reset pair.

With the camera eye scan registers, ``wfs_regs`` was placed out of context
again with ``make ooc`` at 160 MHz on seed 1 (2026-12-23). It went from 975 to
1,149 LUT4, from 57 to 50 CCU2C and from 778 to 901 flip-flops, and from
188.1 to 178.3 MHz, against the unit as committed before the change in the
same flow. The worst path still runs from the address through the read
multiplexer. Most of the added flip-flops hold the registered result word of
the scan (109 bits).

The integrators and command link use 612 LUT4 and 89 CCU2C against the 1,500
LUTs of the requirements' estimate, but two block RAMs and three multipliers
against one and two, for the one-output-a-cycle update. This raises the
design's estimate to 152 block RAMs (73%) and 89 multipliers (57%). The
register file's read multiplexer, 144 mask bits included, is most of its LUTs.

Verification
------------

Each unit has a self-checking Verilator testbench in ``tb/unit/control``, run
with ``make -C tb/unit/control`` and a target of ``regs``, ``integrators``,
``command_link``, ``frame_control`` or ``all``. Build products go to
``build/ctrl/tb``. The integrator bench drives the unit alone and compares every
command, and every state word in the table, with the integer expressions of the
specification's section Integrators. The other three drive the four units wired
as in ``wfs_core`` and play the correlator and the reconstructor. Their packet
monitor decodes the lanes nibble by nibble, checks the sync word on every lane,
places ``p[k]`` by the lane rule and checks the CRC with a bitwise model whose
check value over ``123456789`` is tested to be 0x29B1. A second monitor reads
``cmd_lane_pins`` bit by bit, requires the words seen on ``cmd_lane_bits``, and
records the packet's offset on the pins (0 or 2 bits). The benches drive
``last_toggle`` at a chosen time after a rising edge (the clock period is 8
time units) and ``frame_last`` 4 cycles after the event.

======================  ====================================================================
Bench                   Cases
======================  ====================================================================
``tb_regs``             reset value and read-back of every register, W1 and W1C bits,
                        unknown and read-only addresses, address increment and range ends,
                        refused writes, swaps in flight, reset requests (start and length),
                        defaults after a processing reset, 64-cycle bound on every access,
                        camera eye scan registers: every refusal of a request but the
                        first-cycle one, the start and abort pulses, busy while pending and
                        while the receiver scans, CAM_TRIM written from an applied result
                        and left alone by one without apply, CAM_TRIM kept through a
                        processing reset
``tb_integrators``      random frames with both read ports busy, a constant error of
                        20,000 of each sign with leak 0.99 and gain 0.5 until the limit and
                        a reversal, small residuals with gain 0.05 and leak 0.9999,
                        rounding ties, every hold case, integrator reset between and during
                        updates and in the commit cycle, latched reads across a commit
``tb_command_link``     launch cycle of every packet, commands against the model, flags,
                        the last frame end record in time and the first late one, a stream
                        after the launch, the pin offset for the toggle 1, 2, 3, 5, 6 and
                        7 time units after an edge with a spread under half a cycle,
                        event ages of 0, 1,023, 1,024 and 1,100 cycles at ``frame_last``,
                        watchdog packets and their spacing, a frame while the camera is
                        lost
``tb_frame_control``    context, good frames, watchdog expiry under malformed frames,
                        recovery with the loop open, pixel clock loss, PLL unlock during a
                        frame, both ends of the calibration window, loop and sticky
                        meetings, processing reset in mid-packet and before a launch with
                        an access in the first cycle after it, the activity LED
======================  ====================================================================

Each bench was seen to fail on errors planted in a copy of the RTL, 27 in all:
a 15-cycle reset request, a wrong mask range, no address increment, no guard
for a swap in flight, a rounding constant of 65,535, no clamp, no command
rounding, a commit that ignores a reset in its cycle, a wrong leak default, a
wrong CRC seed, swapped lanes, a launch one cycle early, a missing late flag, a
watchdog period not restarted by a frame packet, a watchdog restarted by any
frame, a calibration window one cycle short, a shorter activity limit, a loss
that leaves the loop closed, lanes not reset, a one-flop lock synchronizer, an
event that is never a first-half one, a launch counted from ``frame_last``, a
placement that ignores ``launch_early``, an event window that accepts an
age of 1,024, a held half taken from the wrong bits of the nibble, a CAM_TRIM
write accepted during a scan and a CAM_TRIM cleared by a processing reset.
The command link bench also fails through the readiness assertion when that is
left on. A four-state Icarus run of ``wfs_core`` with stand-in datapath units
showed no unknown control output in the 200,000 cycles after reset. With the
real correlator, fit and reconstructor, the CI scenarios of the top-level
testbench pass except ``h_power_up``, whose flat slopes come from the
receiver's power-up table. The timing above is out of context only.
