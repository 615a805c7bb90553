Start-up measurements
=====================

Of the measurements of this chapter, the camera lane eye scan, the SDRAM
read calibration and the RGMII receive calibration are built in the image. They are needed because the budgets of *Wavefront sensor image: interface*, section
"I/O timing", leave the SDRAM read capture, the RGMII receive pins and the
camera lanes without a positive margin that rests on known figures.

The image measures these interfaces itself after configuration and sets their
delay cells from the result. Each measurement sweeps a DELAYF over its 128
taps, judges every tap from data whose value it knows, and sets the tap inside
a run of passing taps. The SDRAM and camera measurements run in the clock
domain of their pins. The RGMII measurement runs in the RGMII transmit domain
with the PHY in loopback. Two interfaces are fixed by a static change
instead. The SDRAM clock is forwarded 0.75 ns behind ``clk_sdram``, and TXC is
launched from ``clk_rgmii_tx`` like its data, with the PHY's transmit delay on.

Margins are the smaller side at the worst corner, from the chapter "I/O
timing" and from the worked cases below. Every margin after the change rests on
assumed figures (A).

=====================================  ============  ============  ==================================================
Interface                              As built      After         Change
=====================================  ============  ============  ==================================================
SDRAM command, address, write data     -0.29 ns      0.60 ns (A)   forwarded clock 0.75 ns behind ``clk_sdram``
SDRAM read capture                     -0.91 ns      0.40 ns (A)   read calibration
RGMII receive, PHY delay on            -0.42 ns      0.47 ns (A)   receive delay calibration
RGMII receive, PHY delay off           -0.34 ns      0.40 ns (A)   receive delay calibration and nibble pairing
RGMII transmit                         -0.20 ns      0.30 ns (A)   TXC from ``clk_rgmii_tx``, PHY transmit delay on
camera inputs                          -0.78 ns      0.003 ns (A)  lane eye scan
command link                           0.21 ns (A)   unchanged     none in the FPGA
=====================================  ============  ============  ==================================================

SDRAM read calibration
----------------------

Design
~~~~~~

The forwarded clock runs at CLKOS_CPHASE 4, CLKOS_FPHASE 4 (0.75 ns behind
``clk_sdram``) in place of CLKOS_CPHASE 8, CLKOS_FPHASE 3 (0.94 ns ahead),
which gives the commands 1.40 ns of setup and 0.60 ns of hold with every term
in. The phase stays static. The PLL's dynamic phase adjustment is not
used, because its step rules could not be read and a stepping cut short by an
SDRAM reset would leave the commands outside their budget.

Each DQ input passes a DELAYF (USER_DEFINED, DEL_VALUE 0, one control group per
byte lane) into an IDDRX1F on ``clk_sdram``, which samples the pin on both edges
of the clock. A one-pin design with these cells and the DQ output and enable
registers (OFS1P3DX, OFS1P3BX) packs them into one IOLOGIC (mode IDDRX1_ODDRX1,
both output registers as flip-flops, output delay disabled), with Yosys 0.69
``synth_ecp5`` and nextpnr-ecp5 0.11 on the LFE5U-85F CABGA381 (2026-12-23).
That run says nothing about timing. The delay acts on read data only. The
IDDRX1F presents the sample of a rising edge and that of the falling edge
after it together at the next rising edge, and the controller lines the three
read points up two cycles after the earliest (chapter "Capture path", "Read
data timing").

Each byte lane takes word 0 of a read at one of three read points. The read
command is chosen in cycle ``c`` and reaches the pins at the command edge, the
start of cycle ``c + 3``.

==========  ==========================================  ===================
Read point  Edge of ``clk_sdram``                       After command edge
==========  ==========================================  ===================
7           rising edge that starts cycle ``c + 7``     30.00 ns
7.5         falling edge half a period later            33.75 ns
8           rising edge that starts cycle ``c + 8``     37.50 ns
==========  ==========================================  ===================

The points are 3.75 ns apart and the delay spans 3.175 ns at 25 ps a tap, so
almost every position of the read window is reached by one of them. With word
0 valid at the pins from ``19.5 + s + tAC`` to ``29.5 + s`` ns after the command
edge, where ``s`` is the clock's way out plus the data's way back, point 7.5
serves the whole range of the budget (``s`` from 3.5 to 6.0 ns). Points 7 and 8
keep a window for boards outside it, with positive margins for ``s`` from 0
to 10.5 ns at every tap size from 20 to 30 ps.

The calibration runs after the mode register is set and before the controller
reports ready (CAP_STATUS bit 5). It writes a pattern once, reads it back at
every tap, and judges every byte lane at all three points from the same reads.
The pattern is 64 words at word addresses 0xFFFFC0 to 0xFFFFFF (row 8191, bank
3, columns 448 to 511), above the last word of the 582 capture frames
(16,761,599), so stored frames survive a calibration. Words 0 to 31 alternate
0xAAAAAAAA and 0x55555555, and word ``32 + k`` holds a one in bit ``k`` alone. A
tap passes for a byte lane at a point when all 64 bytes of that lane match the
words that the point should take.

States
~~~~~~

The engine is the module ``sdram_calibration`` beside ``sdram_controller`` in
the SDRAM domain. Its bursts pass through the store engine's request register,
which is free because a calibration never runs with a capture or a readout,
and the controller writes the pattern's words itself. The twelve run trackers,
one per byte lane and point, sit in distributed RAM and are judged one a
cycle, which keeps the engine small.

===========  ==============================================================  ==================================  ===========
State        Action                                                          Leaves when                         Next
===========  ==============================================================  ==================================  ===========
INIT         power-up as built: NOP for 26,667 cycles, precharge all, two    mode register set                   CAL_WRITE,
             refreshes, mode register                                                                            or CAL_SET
                                                                                                                 in manual
                                                                                                                 mode
CAL_WRITE    write the 8 pattern bursts                                      12 cycles after the last burst      CAL_LOAD
                                                                             is taken
CAL_LOAD     LOADN low on all four byte groups for 4 cycles (tap 0), run     8 cycles                            CAL_READ
             trackers cleared
CAL_READ     8 read bursts of the pattern, each byte compared at the three   last word compared at point 8       CAL_JUDGE
             points
CAL_JUDGE    per byte and point, extend the present run of passing taps or   13 cycles, 26 at tap 127, where     CAL_STEP,
             close it, keeping the longest, one tracker a cycle              a second pass closes every open     or
                                                                             run
                                                                                                                 CAL_DECIDE
                                                                                                                 after tap
                                                                                                                 127
CAL_STEP     MOVE high 2 cycles and low 2 cycles with DIRECTION 0 on all     8 cycles                            CAL_READ
             four groups, then 4 cycles to settle
CAL_DECIDE   per byte, the rules below, one run every second cycle through   31 cycles                           CAL_SET
             four register stages
CAL_SET      LOADN low 4 cycles and 4 to settle, then steps of MOVE high 2   every group at its tap, then 4      CAL_VERIFY
             cycles and low 3 on every group below its tap, and each byte    cycles to settle
             lane's read point set
CAL_VERIFY   16 reads of the pattern at the final setting                    16 reads compared                   READY
READY        CAP_STATUS bit 5 set, results reported
===========  ==============================================================  ==================================  ===========

The refresh timer keeps running. A due refresh is taken between two bursts,
as in normal operation, and only delays the reads of the tap. A pass from
CAL_READ through CAL_STEP takes about 100 cycles. The DELAYF does not move
while reads are under way, so a refresh does not mix two taps.

Decision
~~~~~~~~

Each byte lane is decided alone, so the lanes may use different points and
taps. At each point the lane has at most one run of passing taps, because the
word windows are at least 4.2 ns apart after the passing criterion and the
delay spans at most 3.81 ns. A run is used only if it is at least 24 taps long
(0.6 ns at 25 ps).

======================================  =====================  ====================
Run at a point                          Tap set                Score
======================================  =====================  ====================
from ``a > 0`` to ``b < 127`` (closed)  ``(a + b) // 2``       ``(b - a) / 2``
from 0 to ``b < 127``                   ``max(0, b - 53)``     ``min(b, 53)``
from ``a > 0`` to 127                   ``min(127, a + 53)``   ``min(127 - a, 53)``
from 0 to 127                           64                     64
======================================  =====================  ====================

The point with the highest score is taken, a tie going to a closed run and then
to the earlier point. A run cut at an end of the range is longer than it looks,
so its tap is placed 53 taps inside its closed end, where the centre of a run
of the expected width lies. The 53 taps are half the passing width that the
budget gives at 25 ps, (4.0 - 2 x 0.67) / 2 = 1.33 ns. A lane with no usable run
at any point has no window and takes the default setting (tap 50 at point
7.5).

The calibration is done when every lane has a window, with "window cut" when
any lane's run reaches an end of the range. When a lane has no window the
status shows "no window", and arming and readout are refused until the host
applies a manual setting or a new calibration finds a window. CAL_VERIFY sets
"verify failed" when any of its reads has an error, with the same refusals.

Registers
~~~~~~~~~

The registers are in the capture group, processing domain, in the free range
0x0806 to 0x08FF.

=============  ====================  ======  ==========================================================================
Address        Name                  Type    Contents
=============  ====================  ======  ==========================================================================
0x0806         SDRAM_CAL_CONTROL     W1, RW  W1 bit 0 calibrate, W1 bit 1 apply SDRAM_CAL_SETTING0 to 3, RW bit 8
                                             manual mode (the next initialization applies the settings instead of
                                             calibrating), default 0
0x0807         SDRAM_CAL_STATUS      R       bit 0 busy, 1 setting from a window, 2 no window, 3 window cut, 4 manual
                                             setting in use, 5 verify failed, bits 15:8 shortest run of the lanes in
                                             taps (0 to 128)
0x0808-0x080B  SDRAM_CAL_BYTE0-3     R       lane ``n``: bits 6:0 first and 14:8 last passing tap of the chosen run,
                                             22:16 tap in use, 25:24 read point in use (0 for 7, 1 for 7.5, 2 for 8),
                                             bit 26 run reaches tap 0, 27 run reaches tap 127, 28 no window
0x080C-0x080F  SDRAM_CAL_SETTING0-3  RW      lane ``n``: bits 6:0 tap, 9:8 read point, default tap 50 at point 7.5
=============  ====================  ======  ==========================================================================

Bit 1 is set whenever the setting in use came from a window, closed or cut, in
every lane, and bit 3 tells which. A lane without a window counts 0 in bits
15:8. After an apply or a manual-mode initialization, bits 1 to 3 and 15:8 and
the run fields of SDRAM_CAL_BYTE0 to 3 (bits 14:0 and 26 to 28) are 0, and the
tap and read point in use are those of the settings. Bit 0 is also set from an
accepted calibrate or apply until the results show the calibration running. A host checks after configuration that bit 1 is set and
bits 2 and 5 are clear, and may log the windows, because a window that shrinks
over time points to the board. The default setting suits a board in the middle
of the budget (``s`` of 5.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Outcome
   * - calibrate or apply while a capture or readout runs
     - refused (error response, CAP_STATUS bit 2, refused-write flag)
   * - calibrate or apply while a calibration runs
     - refused
   * - calibrate and apply in one write
     - refused
   * - calibrate or apply before the first result after an SDRAM or processing reset
     - refused
   * - SDRAM_CAL_SETTING with read point 3
     - refused
   * - accepted calibrate
     - CAP_STATUS bit 5 falls in the same cycle in the processing copy, and stored frames and the count are kept
   * - arm in the cycle after an accepted calibrate
     - refused, because bit 5 is already low
   * - accepted apply
     - CAL_SET and CAL_VERIFY with the settings, bit 4 set, bit 2 clear
   * - arm or readout request with bit 2 or 5 set and bit 4 clear
     - refused
   * - arm or readout request with bit 4 set
     - accepted, and bit 5 still reports the verify
   * - arm while the camera eye scan runs (``scan_busy`` high)
     - refused

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 12 37 26

   * - Signal
     - Direction
     - Synchronizer
     - Bound on the routed delay
   * - DELAYF LOADN, MOVE (four groups), DIRECTION (tied to 0)
     - SDRAM to the cells
     - none, the cells have no clock and each control comes from a register
     - none
   * - DELAYF CFLAG (four)
     - cells to SDRAM
     - two flops, level
     - none
   * - calibrate, apply, manual mode, settings (36 bits)
     - processing to SDRAM
     - the existing request word, its kind widened to 3 bits, the settings added to the held word
     - held word under two SDRAM periods, as built
   * - results (status 14 bits, four lane words of 29 bits)
     - SDRAM to processing
     - a second held word with its own request and acknowledge toggles
     - held word under two processing periods
   * - end of the other side's reset
     - both
     - the existing reset synchronizers, two flops, level, after which each side sends its held word again
     - none

The forwarded clock does not move, and only the ODDRX1F of its own pin is clocked by it.

Resets
~~~~~~

An SDRAM reset ends a calibration. The controller initializes again and then
calibrates, or applies the settings in manual mode. A processing reset returns
the registers of the group to their defaults and clears the processing copy of
the results, with busy set, until the SDRAM side has sent its held word again.
The SDRAM side keeps its setting in use through a processing reset. Until that
word has arrived, calibrate, apply, arm and readout requests are refused, so a
board without a window is never armed after a processing reset. Every access
after a processing reset waits up to 40 processing cycles for that word, as for
the first report, and the unit testbench sees the first access answered after
18 cycles.

Time
~~~~

After the power-up wait of 200 us a sweep takes 128 taps of about 90 cycles
plus the pattern write, about 12,000 cycles (90 us), and the verify takes a
few microseconds. The unit testbench sees the pattern written 200.3 us and
the calibration done 301.8 us after the end of an SDRAM reset, against 200.5 us
to ready without the calibration. Nothing else in the image waits for it.

Worked cases
~~~~~~~~~~~~

The cases use the budget of the chapter "I/O timing" at the static phase. A tap
passes while the IDDRX1F's setup or hold (0.52 ns) and half the jitter (0.15
ns) fit on each side. The margins charge, on each side, the register's 0.52 ns,
the jitter (0.30 ns), the drift (0.30 ns) and the skew within a byte (0.20 ns).
The PLL's phase error and the network skew are inside the measurement. All
cases are at tAC 6.0 ns, tOH 2.5 ns and 25 ps taps, and every one takes point
7.5.

==================  ==============  ==============  ===========  =====  ============  ============
Board, ``s``        Window at the   Run             Kind         Tap    Read setup    Read hold
                    pins (ns)                                           margin (ns)   margin (ns)
==================  ==============  ==============  ===========  =====  ============  ============
fast corner, 3.5    29.00 to 33.00  57 to 127       cut at 127   110    0.68          0.68
4.5                 30.00 to 34.00  17 to 123       closed       70     0.68          0.68
nominal, 5.0        30.50 to 34.50  0 to 103        cut at 0     50     0.68          0.68
slow corner, 6.0    31.50 to 35.50  0 to 63         cut at 0     10     0.68          0.68
==================  ==============  ==============  ===========  =====  ============  ============

Over ``s`` from 3.5 to 6.0 ns in steps of 0.25 ns, every case takes point 7.5,
and the smallest margin is:

=========  ===========  ===========
Tap        tAC 6.0 ns   tAC 5.4 ns
=========  ===========  ===========
20 ps      0.41 ns      0.41 ns
25 ps      0.68 ns      0.68 ns
30 ps      0.40 ns      0.94 ns
=========  ===========  ===========

The tap of a cut run is placed from the expected width, so a tap size away
from 25 ps moves the setting off the centre, by up to 0.28 ns at 20 and 30 ps.
A byte lane that arrives 1.0 ns later than the others on the board takes a tap
about 40 lower at the same point.

Bench tests
~~~~~~~~~~~

The bench is ``tb/unit/capture``, new group ``calibration``. Its DQ register
window is 0.52 ns each side and it has no jitter, so its runs are longer than
those of the worked cases.

.. list-table::
   :header-rows: 1
   :widths: 31 26 43

   * - Case
     - Model setting
     - Expected
   * - slow corner
     - clock out 5.0 ns, back 1.0 ns, T_AC 6000, T_OH 2500, DELAYF 25 ps and 30 ps
     - point 7.5 in every lane, runs 0 to 69 (25 ps) and 0 to 57 (30 ps), taps 16 and 4, window cut, every frame read back
   * - fast corner
     - clock out 3.0 ns, back 0.5 ns, T_AC 6000, DELAYF 20 ps and 25 ps
     - point 7.5, runs 51 to 127 (25 ps) and 64 to 127 (20 ps), taps 104 and 117, every frame read back
   * - fast corner, 166 MHz part
     - as fast, T_AC 5400, DELAYF 20 ps
     - point 7, run 0 to 54, tap 1 (the tie with point 7.5 goes to the earlier point)
   * - nominal
     - 4.5 ns, 0.5 ns, 25 ps
     - point 7.5, run 0 to 109, tap 56
   * - nominal, 166 MHz part
     - as nominal, T_AC 5400
     - point 7.5, run 0 to 127, tap 64
   * - one byte lane 1.0 ns later
     - nominal, extra back delay on DQ 8 to 15
     - lane 1 at tap 16, the others at 56, all at point 7.5
   * - stored frames survive a calibration
     - capture 3, calibrate, read frame 1
     - frame 1 word for word, count 3
   * - SDRAM reset during the sweep, arm in the first cycle after it
     -
     - calibration again after the 200 us, the arm refused
   * - processing reset after "no window"
     - delays that leave lane 2 no run
     - arm refused before and after the result is sent again
   * - calibrate and arm in consecutive cycles
     -
     - arm refused
   * - apply with read point 3, apply while capturing
     -
     - refused
   * - apply
     - settings of the slow corner
     - bit 4 set, bit 2 clear, frames read back
   * - drift after the sweep
     - nominal, back delay raised by 1.5 ns between CAL_DECIDE and CAL_VERIFY
     - verify failed, arm and readout refused
   * - DELAYF MOVE not connected (planted)
     - nominal
     - run 0 to 127 reported against the model's 0 to 109, so the run check fails

The bench needs a DELAYF model with its tap size as a parameter, an IDDRX1F
model that reports a sample inside its setup and hold window, as the IDDR71B
model does, and an SDRAM model with separate out and back delays per byte lane.

Camera lane eye scan
--------------------

Design
~~~~~~

Every pair X0 to X3 passes a DELAYF before its IDDR71B, as built. PLL_UL takes
its feedback from CLKOP, which does not include the edge clock tree, so the
sampling point in the bit is unknown and with a trim of 0 it can lie on a bit
edge. The scan measures each lane's eye and sets its trim to the centre. The
word boundary is common to all four lanes, because ALIGNWD slips the single
CLKDIVF of bank 7.

The engine is the module ``rx_eye_scan`` inside ``cl_receiver``, in the pixel
domain. It drives the target tap of each lane's ``rx_delay_step``, so a scan
moves the cells with the pulses of the trims (LOADN low 8 clocks for tap 0,
MOVE high 2 clocks and low 5 with DIRECTION 0 for one tap up). It judges a
tap only from what it knows about the data:

- X2 carries LVAL, FVAL and DVAL (Channel Link bits 24 to 26, *Wavefront sensor
  image: interface*, section "Camera Link"). With the word boundary held, a tap
  is good for X2 when every frame has exactly 240 lines of 120 DVAL words. This
  works on live images.
- X0, X1 and X3 carry pixel bits only. A tap is good for such a lane when the
  lane's CRC-16 (polynomial 0x1021, seed 0xFFFF, slot 0 first) over its 7-bit
  words taken inside FVAL (FVAL, LVAL and DVAL high) is the same in every frame
  of the tap, and every frame shows at least 1,024 bit transitions. The
  transitions are counted between neighbouring bits of each taken word. The
  blanking words are left out, because a camera need not repeat them. This
  needs a camera that repeats the same frame (its test pattern, switched on by
  the host through the serial link). On a live image no tap passes, and the
  lane is reported as having no repeating pattern. A lane whose pair is open
  holds a constant word, and the transition count reports it.
- A tap one bit period off also gives a stable CRC, because the lane's bits are
  only rotated. The right eye of a pixel lane is therefore the stable run whose
  centre is nearest X2's centre. The static skew between lanes (0.55 ns by the
  budget) is under half a bit (0.89 ns), and the next eye is a whole bit (1.79
  ns, about 71 taps) away.

X2 is scanned first, alone, with the other lanes at their trims, and is parked
at its setting. X0, X1 and X3 are then scanned together, framed by the parked
X2, so their frames never depend on a lane that is being swept.

A run is used only if it is at least 8 taps long (0.20 ns at 25 ps), just
below the eye of 0.236 ns that the budget gives. Each lane keeps only its best
run so far, the longest for X2 (the first of equal runs) and, for a pixel
lane, the one whose centre is nearest X2's run centre within 36 taps (the first
of equally near runs). A closed run sets the lane to its centre. A run that
reaches tap 0 or 127 sets the lane to that end, with "window cut", because the
eye is narrow against the range and its centre lies close beyond. A run from 0
to 127 sets the centre, also with "window cut". A lane with no usable run keeps
its tap and is reported as having no window. When X2 has no window, the pixel
lanes are not scanned and are reported with no window too.

The scan runs in two modes.

- Automatic, X2 only, once after configuration at the first alignment, unless
  CAM_SCAN_CONTROL bit 13 has arrived set. If the receiver has not aligned
  within 10 ms of the end of the pixel reset, 36 taps (half a bit at 25 ps) are
  added to X2's tap and alignment is tried again, once. One of two points half
  a bit apart is at least a quarter bit from an edge. The retry tap is held in
  the receiver and reaches CAM_TRIM only through the scan's result. The
  automatic scan never moves the lanes by a bit, because X0, X1 and X3 are not
  scanned then. Neither the scan nor the retry runs again after a camera loss
  or a reset.
- Requested, all four lanes, by the host, with the camera sending its test
  pattern and the loop open. When X2's run centre lies outside taps 36 to 91,
  all four lanes are moved by one bit (71 taps) towards the middle, X2 from its
  run centre and the pixel lanes from their taps, clamped at 0 and 127. The
  aligner then finds the new boundary, and X2 is scanned once more. Only one
  move is made. If X2's centre is still outside, X2 takes the end of its run
  nearest the middle, with "window cut". A centre inside 36 to 91 keeps every
  pixel lane, within 36 taps of it, inside the range.

The top level has two build parameters for the engine. ``CAMERA_AUTO_SCAN``
(default 1) enables the automatic scan and its retry, and
``CAMERA_SCAN_TIMEOUT`` (default 800,000 pixel clocks, 10 ms) sets the retry
time and every 10 ms limit of the scan.

States
~~~~~~

==========  ================================================================  ==========================  ==================
State       Action                                                            Leaves when                 Next
==========  ================================================================  ==========================  ==================
IDLE        lane delays follow CAM_TRIM, or the taps of the last applied      scan start                  HOLD
            scan until CAM_TRIM changes
HOLD        the aligner stops slipping and keeps the boundary, no frame is    next FVAL fall              LOAD
            opened, ``aligned`` is low
LOAD        the lanes being scanned go to tap 0, a parked X2 to its setting   every lane at its tap       WAIT
WAIT        the rest of the frame under way is skipped, and a FVAL rise in    FVAL rises                  MEASURE
            the first 8 clocks is ignored
MEASURE     for each of K frames: per lane the CRC-16 and the transition      K frames ended              JUDGE
            count of its taken words, and for X2 the bad lines and a line
            count other than 240, counted as errors
JUDGE       per lane a tap passes with 0 errors, runs closed and kept         1 clock                     STEP, or DECIDE
                                                                                                          after tap 127
STEP        one tap up on the lanes being scanned                             every lane at its tap       WAIT
DECIDE      X2: its run, and in a requested scan the one-bit move when its    5 clocks                    MOVE, HOLD for the
            centre lies outside 36 to 91. Pixel lanes: the stable run                                     pixel lanes, or
            nearest X2's centre within 36 taps                                                            RELEASE
MOVE        every lane steps to its moved tap                                 every lane at its tap       ALIGN
ALIGN       the aligner is released and searches                              ``aligned`` rises           HOLD
RELEASE     the lanes step to their new taps, or to CAM_TRIM when apply is    every lane at its tap       IDLE
            clear or the scan failed, then the aligner is released
==========  ================================================================  ==========================  ==================

The aligner is released only when every lane has arrived, so it never slips on
taps passed on the way. With apply clear after a one-bit move, the lanes return
to CAM_TRIM and the aligner searches from the held boundary, as after a
realign, so it finds the old boundary again.

A scan ends as failed, with the lanes returned to CAM_TRIM, on the abort bit,
on a pixel reset or a processing reset, and when the camera is lost. The
camera counts as lost when PLL_UL unlocks (which resets the pixel domain),
when no FVAL rise comes for 10 ms in HOLD or while the pixel lanes are
measured, when ALIGN lasts 10 ms, or when X2's word does not change for 10 ms
in any state of a scan. The camera must therefore send at least 100 frames/s
during a scan. While X2 is swept, a tap without a FVAL rise for 10 ms fails
and the sweep goes on, because off the eye X2's FVAL slot can carry a bit that
never changes, such as DVAL on a camera that holds it high. A camera that
stops sends a constant word and is caught by the still X2.
The status registers of the engine have no reset, so a scan cut by a pixel
reset still reports "failed".

Registers
~~~~~~~~~

The registers are in the camera group of the core register file
(*Wavefront sensor image: interface*, section "Camera"), addresses 0x0106 to
0x010B.

=============  ================  ======  ============================================================================
Address        Name              Type    Contents
=============  ================  ======  ============================================================================
0x0106         CAM_SCAN_CONTROL  W1, RW  W1 bit 0 scan all four lanes, W1 bit 1 abort, RW bits 10:8 frames per tap K
                                         (2 to 7, default 4), bit 12 apply the settings to CAM_TRIM when done
                                         (default 1), bit 13 skip the automatic scan after configuration (default 0)
0x0107         CAM_SCAN_STATUS   R       bit 0 busy (from an accepted request to the end), 1 done, 2 failed, bits
                                         7:4 lanes with no window, 11:8 lanes with a cut window, 15:12 lanes with no
                                         repeating pattern, 19:16 lanes with too few transitions, bit 20 last scan
                                         automatic, 21 camera declared lost during the last scan, 22 lanes moved by
                                         one bit
0x0108-0x010B  CAM_WINDOW0-3     R       lane ``l``: bits 6:0 first and 14:8 last passing tap of the chosen run,
                                         22:16 tap set (the lane's tap at the end of the scan, CAM_TRIM after a
                                         failed scan)
=============  ================  ======  ============================================================================

During a scan no frame reaches the core, so the camera watchdog declares the
camera lost and sets STATUS_STICKY bit 0, and watchdog packets hold the
commands. CAM_SCAN_STATUS bit 21 tells the host that the flag came from the
scan. A scan that ends with apply set writes the four taps into CAM_TRIM in
the cycle in which its result reaches the register file. CAM_TRIM keeps its
value through a processing reset and a camera loss and is cleared only by
configuration. The RW bits of CAM_SCAN_CONTROL return to their defaults on a
processing reset.

.. list-table::
   :header-rows: 1
   :widths: 53 47

   * - Request
     - Outcome
   * - scan while the loop is closed, while a scan runs, while the camera is lost, while a capture is armed or storing, or before the receiver's first result after a processing reset
     - refused (error response, refused-write flag)
   * - loop close or arm while a scan runs, the automatic one included
     - refused
   * - CAM_TRIM write while a scan runs
     - refused
   * - CAM_TRIM write in the cycle in which a scan applies its settings
     - the scan's write is made, the host write refused
   * - K of 0 or 1, in any CAM_SCAN_CONTROL write
     - refused
   * - scan and abort in one write
     - the abort alone
   * - abort while no scan runs
     - no effect, no error

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 21 13 41 25

   * - Signal
     - Direction
     - Synchronizer
     - Bound on the routed delay
   * - scan start, abort, K, apply, skip
     - processing to pixel
     - added to the held word of the trim and realign handshake, start and abort held like realign until the handshake can carry them
     - held word under two pixel periods, as built
   * - results (status 23 bits with an applied bit and an end toggle, four windows of 21 bits)
     - pixel to processing
     - ``rx_scan_sync``, a held word with request and acknowledge toggles, sampled two clocks after its toggle changes
     - held word under two processing periods
   * - settings into CAM_TRIM
     - processing
     - a register write inside the register file
     - none
   * - processing reset
     - processing to pixel
     - the reset synchronizer of the write side, two flops, which ends the scan
     - none, level
   * - DELAYF controls
     - pixel to the cells
     - none, as built
     - none

A pixel reset reloads every lane to tap 0 and steps it to its trim again, as
built (the receiver's section "Resets").

Time
~~~~

A tap takes the rest of a frame and then K frames, at most (1 + K) frame
periods, 2.5 ms at 2,000 frames/s with K = 4. A sweep of 128 taps takes 0.32 s.
The automatic scan takes 0.32 s after the first alignment, plus the 10 ms of a
retry. A requested scan takes 0.64 s, or 0.96 s with a one-bit move. Off the
eye, X2's frames end at once with errors, so its sweep is usually shorter. The
loop is open during a scan.

Worked cases
~~~~~~~~~~~~

The cases use a bit of 1.786 ns and taps of 25 ps, 71.4 taps a bit.

- X2's eye at trim 0 spans taps -9 to 12, its start 0.23 ns before the sampling
  point, and alignment at trim 0 succeeds. With the boundary held, only the bit
  that the boundary names passes the framing, so X2 has one run, taps 0 to 12,
  cut at 0. The automatic scan sets X2 to tap 0 with "window cut". A requested
  scan finds the centre (6) outside 36 to 91, moves every lane by 71 taps, X2
  to 77, and the aligner slips to the new boundary. The second scan of X2 finds
  62 to 84, centre 73. With a real tap of 22 ps one bit is 81 taps and the
  second run lies near 71 to 95, still closed.
- X2 samples exactly on a bit edge at trim 0. Alignment fails for 10 ms, the
  retry at 36 taps aligns, and the scan finds X2's run at about 26 to 47,
  centre 36, inside 36 to 91, so no lane is moved.
- In the first case X0 is 0.40 ns later than X2 on the cable. Its stable runs
  are near 7 to 29 (one bit earlier) and 78 to 100. The run nearest 73 is 78 to
  100, centre 89, 16 taps (0.40 ns) from X2.
- Without a test pattern X0, X1 and X3 never give two equal CRCs. Bits 15:12
  show 1011, their trims are unchanged, and X2 is set.
- An open X3 pair holds a constant word. Its CRC is equal at every tap, but bit
  19 shows too few transitions and its trim is unchanged.
- The camera cable is pulled during the scan. PLL_UL unlocks, the scan ends
  failed and the delays return to CAM_TRIM. On return the receiver aligns at
  the old trims, and the automatic scan does not run again.

Bench tests
~~~~~~~~~~~

The bench is ``tb/unit/receiver``. Its camera model needs a fixed-pattern mode
(the same frame repeated) and a pulse-position jitter, and its DELAYF model a
tap-size parameter.

.. list-table::
   :header-rows: 1
   :widths: 35 32 33

   * - Case
     - Model setting
     - Expected
   * - eye at each end
     - X2's eye centre at tap 5 and at tap 120, taps of 20 ps and 30 ps
     - closed or cut run as the rules say, centre within 2 taps of the model's
   * - lane skew at the bound
     - X0 +0.55 ns and X1 -0.55 ns against X2
     - each lane takes the run nearest X2, never the next bit's
   * - narrow eye
     - IDDR71B window and pulse-position jitter that leave X3 an eye of 6 taps
     - X3 reported with no window, trim unchanged
   * - retry
     - X2 sampling on a bit edge at tap 0
     - alignment after the retry, scan done
   * - one-bit move
     - X2's eye at taps -9 to 12, requested scan
     - lanes moved, X2 at 73 within 2 taps, aligned
   * - one-bit move, apply clear
     - as above, bit 12 clear
     - trims as CAM_TRIM, aligned again at the old boundary
   * - no test pattern
     - random pixels
     - lanes 0, 1 and 3 flagged, trims unchanged
   * - open pair
     - X3 held constant
     - bit 19 set, trim unchanged
   * - loss, pixel reset and processing reset mid-scan, scan request in the first cycle after a processing reset
     -
     - failed or refused as specified, trims as CAM_TRIM
   * - loop close and arm during the automatic scan
     -
     - refused
   * - trims survive
     - loss and return, processing reset
     - same trims, no new scan
   * - nearest run taken as the first (planted)
     - lane skew case
     - X0's setting off by a bit, so the check fails

RGMII receive calibration and transmit clock
--------------------------------------------

Design
~~~~~~

A DELAYF (USER_DEFINED, DEL_VALUE 0, one control group) is placed in front of
each of the five IDDRX1F of RX_CTL and RXD. A one-pin design with a DELAYF in
front of an IDDRX1F on the primary clock from G2 packed (2026-12-23). With the
PHY's receive delay on, the delay cancels the clock's insertion from G2 to the
IDDRX1F (assumed 0.6 to 1.0 ns), which moves the sample towards the hold edge
as built. With the PHY's delay off, it delays the data by about half a bit plus
the insertion (2.4 to 2.8 ns). A nibble is then taken by the other clock edge,
so the MAC gets a pairing switch. Pairing 0 takes a byte as ``{rx_fall[k],
rx_rise[k]}``, as built. Pairing 1 takes it as ``{rx_rise[k+1], rx_fall[k]}``
and decodes RX_CTL in the same way, RX_DV from ``rx_fall[k]`` and RX_DV XOR
RX_ER from ``rx_rise[k+1]``.

Two build parameters give each board its default receive setting, which is
used after configuration and whenever the calibration finds no window. A board
whose PHY delays RXC uses tap 40 at pairing 0, and a board whose PHY does not
uses tap 97 at pairing 1. The host therefore reaches the image on either
board even when its PHY offers no loopback.

TXC is launched by an ODDRX1F on ``clk_rgmii_tx`` (D0 1, D1 0), the clock and
cell of TX_CTL and TXD, and the PHY's transmit delay must be on. CLKOS of
PLL_LL is then unused. The skew at the pins is only the pin skew (0.20 ns,
assumed) against RGMII's TskewT of ±0.5 ns, so no transmit measurement is
needed. The PHY's transmit delay sits in a register of its own maker, so the
board either straps it on, as the pin plan must then say, or gives an MDIO
register address and value as build parameters, which the engine writes after
every PHY reset.

The measurement uses the PHY's loopback (register 0 bit 14), which returns the
MAC's transmit data on the receive pins through the PHY's own RGMII timing. The
engine sets it over MDIO, sends test frames, counts the ones that come back
intact at every tap, and takes the PHY out of loopback again.

States
~~~~~~

The engine is a new module ``eth_rgmii_calibration`` inside ``eth_mac``, in the
RGMII transmit domain. Every Ethernet reset holds the PHY reset pin low, as
built, so every calibration starts from a PHY in its reset state.

==========  ================================================================  ==================================  ===========
State       Action                                                            Leaves when                         Next
==========  ================================================================  ==================================  ===========
WAIT_PHY    wait 5 ms after the PHY reset pin rises (assumed PHY start)       625,000 cycles                      PHY_SETUP
PHY_SETUP   MDIO write of the transmit delay register, if the build names     done                                READ_BMCR
            one
READ_BMCR   MDIO read of register 0, kept                                     done (26 us)                        LOOPBACK
LOOPBACK    MDIO write of register 0 with loopback, 1000 Mb/s forced and      done, then 1 ms                     RX_LOAD
            full duplex (0x4140)
RX_LOAD     receive delays to tap 0, receiver gated                           8 cycles                            RX_SEND
RX_SEND     16 test frames of 128 bytes, EtherType 0x88B5, payload a PRBS-15  last frame sent, then 2 us          RX_JUDGE
            with the tap number in byte 0, sent past the link-status gate
RX_JUDGE    frames received intact at this tap, for pairing 0 and 1           1 cycle                             RX_STEP, or
                                                                                                                  RX_DECIDE
                                                                                                                  after tap
                                                                                                                  127
RX_STEP     one tap up                                                        8 cycles                            RX_SEND
RX_DECIDE   per pairing the longest run of taps with 16 of 16 frames, the     1 cycle                             RESTORE
            longer taken, its centre set, with "window cut" when it reaches
            tap 127. A run under 24 taps (0.6 ns) gives "no window" and the
            build default
RESTORE     MDIO write of register 0: the kept value with bit 14 clear and    done                                DONE
            bits 12 (autonegotiation) and 9 (restart) set
==========  ================================================================  ==================================  ===========

During a calibration the engine owns the transmit path. Telemetry datagrams
are dropped and counted in TLM_DROPPED, and readout lines wait. Test frames
never reach the stack and are not counted in the MAC's receive counters. A
requested calibration starts after the response of its request has left. The
host sees the link down for the calibration and then for autonegotiation,
which takes seconds on 1000BASE-T.

As built, a requested calibration waits 100 us after its write is answered,
as a PHY_CONTROL pulse does, and then takes the transmitter at the end of the
stack's frame in progress. A calibration owed after an Ethernet reset also
waits for a pending PHY_CONTROL pulse and its PHY start. A test frame is 124
bytes and its FCS: broadcast destination, source 02-00-00-00-00-00, EtherType
0x88B5, the tap number and 109 bytes of a PRBS-15 restarted in every frame. It
counts as intact at a pairing when 128 bytes follow the SFD with no RX_ER, the
EtherType matches and the FCS is good. Two checkers in the receive domain, one
for each pairing, judge every returning frame. The receiver is gated from
RX_LOAD until the chosen setting is applied. After RX_DECIDE the cells are
loaded and stepped to the chosen tap, the pairing is set, the receiver opens,
and RESTORE follows. Test frames are not counted in MAC_TX_FRAMES either. The
engine's build parameters are ``RX_DEFAULT_TAP``, ``RX_DEFAULT_PAIRING``,
``CALIBRATE_AFTER_RESET``, ``PHY_START_CYCLES``, ``TX_DELAY_REGISTER`` (-1 for
a board that straps the delay) and ``TX_DELAY_VALUE`` of ``eth_mac``, which
``wfs_top`` passes on as ``RGMII_RX_DEFAULT_TAP``, ``RGMII_RX_DEFAULT_PAIR``,
``RGMII_CALIBRATE``, ``PHY_START_CYCLES``, ``PHY_TX_DELAY_REGISTER`` and
``PHY_TX_DELAY_VALUE``.

The MAC receives and sends at 1000 Mb/s only, as built, and LINK_STATUS shows
the negotiated speed. A calibration made at 1000 Mb/s in loopback applies only
at that speed.

Registers
~~~~~~~~~

The registers are in the MAC group, RGMII transmit domain, in the free range
0x0C04 to 0x0C0F. They keep their values through an Ethernet reset, like the
staged network registers, and configuration sets the build default.

=======  =================  ======  ================================================================================
Address  Name               Type    Contents
=======  =================  ======  ================================================================================
0x0C04   RGMII_CAL_CONTROL  W1, RW  W1 bit 0 calibrate, RW bits 12:8 PHY address for the loopback (default 1),
                                    bit 16 skip the calibration after an Ethernet reset (at configuration 1 when
                                    ``RGMII_CALIBRATE`` is 0, else 0)
0x0C05   RGMII_CAL_STATUS   R       bit 0 busy (from an Ethernet reset with bit 16 clear, or from an accepted
                                    request, until the calibration ends), 1 setting from a window, 2 no window
                                    (build default in use), 3 no frame came back at any tap, 4 window cut, 5 host
                                    delay write reverted, bits 15:8 frames dropped during delay moves (saturating
                                    at 255)
0x0C06   RGMII_RX_DELAY     RW      bits 6:0 tap, bit 8 pairing, written by the calibration
0x0C07   RGMII_RX_WINDOW    R       bits 6:0 first and 14:8 last passing tap, 22:16 centre, bit 24 pairing of the
                                    run
=======  =================  ======  ================================================================================

A host write of RGMII_RX_DELAY gates the receiver until the delay has arrived
and the pairing has crossed. A move from tap 0 to 106 takes 6.8 us, longer than
a minimum frame, and the frames that arrive meanwhile are dropped and counted in
RGMII_CAL_STATUS bits 15:8. The host must send a frame within 1 s of the write
(a read of RGMII_RX_DELAY serves). If no good frame arrives within 1 s while
the link is up at 1000 Mb/s, the previous setting returns and bit 5 is set.

A write of RGMII_CAL_CONTROL or RGMII_RX_DELAY while bit 0 is set, and a write
of RGMII_RX_DELAY during a host move or while the PHY is held in reset or
starting, is refused. While bit 0 is set, MDIO_COMMAND and PHY_CONTROL bit 0
are refused as well, and MDIO_STATUS bit 31 is set. Every move of the delay,
the host's included, loads tap 0 and steps up, one tap every 8 cycles, so the
cells never step down. A host write clears bits 1, 2 and 5 and the drop count,
and the previous setting is the one in use before the first write that no good
frame has confirmed. RGMII_RX_WINDOW holds the longest run even when it is
shorter than 24 taps, and 0 when no tap passed.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 21 13 41 25

   * - Signal
     - Direction
     - Synchronizer
     - Bound on the routed delay
   * - receive DELAYF controls
     - transmit to the cells
     - none
     - none
   * - CFLAG
     - cells to transmit
     - two flops, level
     - none
   * - pairing, receive gate, drop counting
     - transmit to receive
     - two flops, level, the pairing changed only while the receiver is gated
     - none
   * - intact test frames, two pairings, frames dropped during host moves
     - receive to transmit
     - three more 4-bit Gray event counts, two flops, like the existing six
     - under one transmit period

Both RGMII domains are reset together. After its reset the engine drives LOADN
and steps the delays to the stored tap before the receiver is released, so the
cells never keep a tap that the engine no longer knows.

Time
~~~~

WAIT_PHY takes 5 ms, the MDIO accesses about 0.1 ms, the loopback settles in
1 ms and the sweep takes 128 x (16 x 1.18 us + 2 us), 2.7 ms. The calibration
ends about 9 ms after the PHY reset pin rises, ahead of autonegotiation.

Worked cases
~~~~~~~~~~~~

- PHY delay on, insertion 1.0 ns (slow). The data is valid from 1.1 ns before
  to 1.1 ns after each RXC edge at the pins, and the register samples 1.0 ns
  after the edge. A data delay ``x`` passes while 0.52 ns fits on both sides,
  from 0.42 to 1.58 ns, taps 17 to 63 of pairing 0, centre 40 (1.0 ns). The
  margin after a half tap and 0.10 ns of drift is 0.47 ns each side.
- PHY delay off, slow, 25 ps taps, RXC at the minimum period of 7.2 ns and
  45% duty cycle. Bit ``n`` is valid from 0.6 to 2.64 ns after its edge on the
  short half bit (3.24 ns) and is taken by the next edge 1.0 ns after it
  reaches the pin. Pairing 1 passes for ``x`` from 2.12 to 3.12 ns, taps 85 to
  124, and pairing 0 passes nowhere. The centre, tap 104 (2.60 ns), leaves 0.48
  and 0.52 ns. At the fast corner with 20 ps taps and 0.6 ns of insertion,
  pairing 1 passes from 1.72 to 2.72 ns, the run is 86 to 127, cut at the end,
  and tap 106 (2.12 ns) leaves 0.40 and 0.60 ns. A calibration made while RXC
  runs at 8 ns sees the slow run cut at 127 and takes tap 106 (2.65 ns), which
  still leaves 0.47 ns on the setup side at 7.2 ns.
- The PHY offers no loopback. No frame returns, bit 3 is set, and the build
  default stays in use, so the host still reaches the image and can set
  RGMII_RX_DELAY itself.

Bench tests
~~~~~~~~~~~

The bench is ``tb/unit/eth_mac``. Its PHY model needs the loopback of register
0 bit 14, its IDDRX1F model a setup and hold window and a clock insertion
delay, and its DELAYF model a tap size.

================================================  ====================================================  =======================================
Case                                              Model setting                                         Expected
================================================  ====================================================  =======================================
receive clock delays                              ``clock_delay_ps`` 1000, 1800 and 2600 (TskewR of     the pairing and centre of the model's
                                                  RGMII version 2.0), and 0 ± 500 with the delay off,   figures within 2 taps, frames received
                                                  insertion 0.6 and 1.0 ns, taps 20 and 30 ps           afterwards
error frame at pairing 1                          delay off, a frame with RX_ER                         counted in MAC_RX_FCS_ERROR
Ethernet reset during RX_SEND                                                                           PHY reset pulsed, calibration again,
                                                                                                        register 0 without loopback afterwards
host write, then quiet for 1 s                                                                          previous setting back, bit 5 set
host write, then a read within 1 s                                                                      setting kept
frames during a host move                                                                               dropped and counted in bits 15:8
telemetry during a calibration                                                                          dropped and counted in TLM_DROPPED
pairing decoder 1 removed (planted)               delay off                                             no window, build default in use
loopback never entered (planted)                                                                        bit 3 set
a frame lost at the centre tap (planted)                                                                run split, the narrower window reported
================================================  ====================================================  =======================================

Command link
------------

No start-up measurement is planned for the command link. The chapter "I/O
timing" gives an eye of 1.51 ns at the mirror driver's pins, and the driver's
receiver must fit its setup, hold and centring error inside it. The idle words
(0x0000 on every data lane, 1010 on the clock pair) give the driver clock edges
but no data edges. If the driver needs data edges to train, an idle word with
transitions, such as 0x5555, is a small change in ``command_link`` that must be
agreed with the driver.

Units that change
-----------------

.. list-table::
   :header-rows: 1
   :widths: 39 61

   * - Module
     - Change
   * - ``wfs_top``
     - PLL_LR CLKOS_CPHASE 4 and CLKOS_FPHASE 4; TXC ODDRX1F on ``clk_rgmii_tx``, PLL_LL CLKOS unused; DELAYF on the five RGMII inputs with controls from ``eth_mac`` (RGMII part built)
   * - ``sdram_io``
     - DELAYF and IDDRX1F on every DQ input, one control group per byte lane (built)
   * - ``sdram_controller``, ``capture_store``, ``capture_regs``, ``capture``
     - engine ``sdram_calibration``, read point per byte lane, pattern writes, registers 0x0806 to 0x080F, request kind of 3 bits, results held word, ports ``scan_busy`` and ``capture_busy`` (built)
   * - ``cl_receiver``, ``rx_control_sync``, ``rx_framer``, ``rx_delay_step``
     - scan engine ``rx_eye_scan``, result crossing ``rx_scan_sync``, aligner hold, arrival flag of each lane (built)
   * - ``wfs_regs``
     - registers 0x0106 to 0x010B, CAM_TRIM kept through a processing reset, refusals during a scan, ``scan_busy`` to the capture unit (built)
   * - ``eth_mac``, ``eth_rx``, ``eth_mac_registers``
     - engine ``eth_rgmii_calibration``, test frame checkers ``eth_rx_test``, pairing switch, receive gate, registers 0x0C04 to 0x0C07, MDIO shared with MDIO_COMMAND, which is refused while the engine runs (built)
   * - ``net_stack``, ``net_transmit``
     - input ``transmit_hold``, telemetry dropped and counted in TLM_DROPPED while it is high (built)

The added logic is estimated at about 1,350 LUT4 and 800 flip-flops, with no
block RAM and no multiplier. The image gains 37 DELAYF (32 on DQ, 5 on RGMII),
each in the IOLOGIC of its own pin, so no pin moves.

Assumed figures and open points
-------------------------------

The PLL jitter, phase error and network skew, every ECP5 I/O register figure,
the DELAYF tap size and its spread, the primary clock insertion, the SDRAM's
tAC and tOH for the board's part, the board delays, the Channel Link pulse
positions at 80 MHz, the cable skew and the driver's receiver are assumed, as
the chapter "I/O timing" marks them. The DELAYF's DIRECTION polarity and the
pulse widths of LOADN and MOVE must be taken from the *ECP5 and ECP5-5G
High-Speed I/O Interface* technical note, because its DELAYF section could not
be read. The camera scan is built on the assumption of the receiver's section
"Lane delays" (DIRECTION 0 adds delay, LOADN low 8 pixel clocks, MOVE high 2
and low 5). It only ever steps up from tap 0, so a wrong polarity would show
as a sweep that never leaves tap 0 and a scan with no window in any lane. The
SDRAM calibration is built on the same assumption (DIRECTION tied to 0, LOADN
low 4 cycles of ``clk_sdram``, MOVE high 2 and low 2), because the note's DELAYF
section could not be found with the documentation search on 2026-12-23. It
also steps only up from tap 0, so a wrong polarity leaves the cells at tap 0,
and each point then shows either no run or a run of 0 to 127 in
SDRAM_CAL_BYTE0 to 3. The RGMII calibration is built on the same assumption
(DIRECTION 0 adds delay, LOADN low 4 cycles of ``clk_rgmii_tx``, MOVE high 4
and low 4), and every move, a host write's included, loads tap 0 and steps
up, so a wrong polarity leaves the cells at tap 0 and the sweep shows the same
result at every tap. Whether the board's PHY offers loopback
at 1000 Mb/s with its RGMII delays in the path, and whether the camera has a
frame-repeating test pattern, must be checked for the board's parts. A
measurement does not remove the drift that follows it. The budgets charge
0.10 ns (camera) and 0.30 ns (SDRAM) of drift, both assumed, and a host that
sees a shrinking window calibrates again.

The review of this design (design review, rows R43 to R68) is taken into it
in full except for R65, whose DELAYF polarity and pulse widths stay open until
that section of the note can be read. The camera scan, the SDRAM read
calibration and the RGMII receive calibration are built. Rows R60, R63, R64
and R68 are covered in part only, as their rows in the design review say.
