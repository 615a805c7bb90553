===========================================
Wavefront sensor image: specification
===========================================

Design
======

The image turns every camera frame into up to 224 slopes and 96 mirror
commands. A Camera Link Base camera on the left bank sends a 240x240 window,
two 12-bit pixels per 80 MHz clock. The receiver deserializes the four data
pairs, finds the word boundary from the framing bits, corrects every pixel for
dark and flat from one 18-bit table word, and passes pixel pairs to the 120 MHz
processing domain through the pixel FIFO. The frame is a 12x12 grid of 20x20
subimages (subapertures). Twelve correlator lanes, one per lenslet column,
compare each subimage with a 12x12 reference over shifts of up to 4 pixels,
row by row as the rows arrive. A fit unit turns the squared-difference surface
around its minimum into x and y slopes. The reconstructor multiplies the slopes
of the enabled subapertures by a 224x96 matrix while the frame still arrives,
the integrators run a leaky integrator per output, and the command link sends
the 96 commands to the mirror driver on the right bank at a fixed time after
the last pixel.

The image sets the timing of three of its external interfaces itself. After
configuration it calibrates the SDRAM read capture and the RGMII receive pins,
and scans the eye of the camera's framing lane X2. The host can request a scan
of all four camera lanes while the loop is open, and a new calibration of
either of the other two interfaces. Each measurement sweeps the DELAYF cells
of its pins and sets them inside the passing window (chapter "Start-up
measurements").

The image is closed as one design for the LFE5U-85F, grade 8, CABGA381. The
requirements of the customer are the specification's limits where this
document states them. Every rounding in the pipeline is an integer expression
given here once; the Python model in ``model/`` and the RTL both implement it,
and the testbench compares them bit for bit. Expressions use Python integer
semantics: ``//`` is floor division, ``>>`` is an arithmetic shift (floor), and
``clamp(x, lo, hi)`` limits ``x`` to ``[lo, hi]``.

Rates and sizes
===============

=========================================  ===================  =====================================================
Quantity                                   Value                Derivation
=========================================  ===================  =====================================================
Frame rate                                 2,000 frames/s       requirement
Frame period                               500 us               1 / 2,000
Active line                                120 pixel clocks     240 pixels on two taps
Line period, minimum                       121 pixel clocks     120 words and one clock of LVAL low
Line period in processing cycles, minimum  181.5 cycles         121 x 12.5 ns at 120 MHz
Active frame, minimum                      29,040 pixel clocks  240 x 121, 363 us
Squared differences per subimage           11,664               81 shifts x 144 pixels
Terms of subimage row y                    108 x P(y)           P = 1..8 (y = 0..7), 9 (y = 8..11), 8..1 (y = 12..19)
Peak row, 6 multipliers per lane           162 cycles           972 / 6, 89% of the shortest line
Lane work per band                         1,944 cycles         108 x 108 / 6, 54% of 3,630
Subaperture results per frame              144                  all subimages are correlated
Enabled subapertures, maximum              112                  requirement
Slopes, maximum                            224                  2 x 112
Raw frame in SDRAM                         115,200 bytes        57,600 pixels of 16 bits
Capture depth                              582 frames, 291 ms   64 MiB / 115,200 bytes
=========================================  ===================  =====================================================

The processing clock is set by the peak rows. A 972-term row takes 162 cycles
on six multipliers, and a line lasts at least 181.5 cycles at 120 MHz. At
100 MHz the same row would need 162 of 151 cycles.

Camera timing accepted
----------------------

The camera must send exactly 240 lines of 120 words inside one FVAL. LVAL must
be low for at least one clock between lines, and FVAL low for at least two
clocks between frames. Horizontal and vertical blanking may otherwise be of any
length. A word is taken when FVAL, LVAL and DVAL are all high. Tap 1 carries
the even column (x = 2w) and tap 2 the odd column (x = 2w + 1) of word w.

Data formats and arithmetic
===========================

=========================  ================================================================================
Item                       Format
=========================  ================================================================================
Raw pixel                  12 bits unsigned
Calibration word           offset in bits 17:9 (0 to 511 DN), gain in bits 8:0, unsigned, 8 fractional bits
Corrected pixel            12 bits unsigned
Reference pixel            14 bits signed, mean-removed
E, S1, SSD                 36 bits unsigned, 20 bits unsigned, 36 bits unsigned
Shift                      4 bits signed, -4 to 4
Fit slope                  16 bits signed, pixels with 11 fractional bits
Slope scale                18 bits signed, 14 fractional bits
Slope                      16 bits signed, host unit
Reconstructor coefficient  18 bits signed, 15 fractional bits
Reconstructor accumulator  48 bits signed
Reconstructor output       16 bits signed
Leak, gain                 18 bits unsigned, 17 fractional bits (0 to 1.99999)
Integrator state           34 bits signed, 17 fractional bits
Command                    16 bits signed
=========================  ================================================================================

Dark and flat correction
------------------------

The table has one word per pixel, at index ``y * 240 + x``. With
``offset = word >> 9`` and ``gain = word & 511``::

    d = raw - offset
    p = 0                                   if d <= 0
    p = min(4095, (d * gain + 128) >> 8)    otherwise

Subimages and shifts
--------------------

Subaperture ``k = row * 12 + column`` covers the 20x20 pixels from
``x = 20 * column``, ``y = 20 * row``. Within a subimage, ``I[y][x]`` is the
corrected pixel at row ``y`` and column ``x`` (0 to 19). The reference is
``R[v][u]`` with ``v, u`` from 0 to 11, stored at address ``v * 12 + u``. A
shift ``(dx, dy)``, each from -4 to 4, places the reference window at
subimage column ``4 + dx`` and row ``4 + dy``::

    E(dx, dy)  = sum over v, u of (I[4 + dy + v][4 + dx + u] - R[v][u]) ** 2
    S1(dx, dy) = sum over v, u of  I[4 + dy + v][4 + dx + u]
    SR         = sum over v, u of  R[v][u]
    m          = (sum of the 400 pixels of the subimage + 200) // 400
    SSD(dx, dy) = E(dx, dy) - 2 * m * (S1(dx, dy) - SR) + 144 * m * m

``SSD`` is the squared difference of the mean-removed subimage window and the
reference, exactly, because ``m`` is an integer. It never exceeds
``144 * 12,287 ** 2``, which fits 35 bits. A positive ``dx`` means the image
has moved towards larger ``x`` against the reference.

Row ``y`` of the subimage enters the window for ``dy`` from
``max(-4, y - 15)`` to ``min(4, y - 4)``, which gives ``P(y)`` shifts of
``dy``. A lane can therefore accumulate ``E`` and ``S1`` while the rows
arrive and needs the mean only for the combine after row 19.

Minimum and surface maximum
---------------------------

The minimum is the shift with the smallest key
``(SSD, |dx| + |dy|, 9 * (dy + 4) + (dx + 4))``, so ties go to the shift
nearest the centre and then to the first in dy-major, dx-minor order. A flat
surface therefore resolves to ``(0, 0)``. ``Smax`` is the largest ``SSD`` of
the 81. A lane hands the fit the minimum ``(dx0, dy0)``, ``S0 = SSD(dx0, dy0)``,
its four neighbours ``Sxm = SSD(dx0 - 1, dy0)``, ``Sxp = SSD(dx0 + 1, dy0)``,
``Sym = SSD(dx0, dy0 - 1)``, ``Syp = SSD(dx0, dy0 + 1)`` and ``Smax``. A
neighbour outside the shift range is handed over as 0.

Fit and slope scaling
---------------------

The subaperture is flagged *edge* when ``|dx0| = 4`` or ``|dy0| = 4``, and
*flat* when ``Smax = S0``. A flagged subaperture gives the slopes 0. Otherwise,
for x (y is the same with ``Sym``, ``Syp`` and ``dy0``)::

    n = Sxm - Sxp
    q = Sxm - 2 * S0 + Sxp
    f = 0                                                  if q == 0
    f = sign(n) * ((2048 * abs(n) + q) // (2 * q))         otherwise
    fit_x   = 2048 * dx0 + f
    slope_x = clamp((fit_x * scale + 8192) >> 14, -32768, 32767)

``q`` is never negative and ``abs(n) <= q`` because ``S0`` is the minimum, so
``f`` lies in -1024 to 1024 (half a pixel) and a 38-bit divider with an 11-bit
quotient suffices. The rounding is half away from zero. ``scale`` is the slope
scale of the frame (see Frame context).

Slope numbering
---------------

The mask has one bit per subaperture, bit ``k`` for subaperture ``k``. The
``e``-th enabled subaperture in increasing ``k`` (``e`` from 0) gives slope
column ``2e`` (x) and ``2e + 1`` (y). A set whose mask enables more than 112
subapertures is refused. Disabled subapertures give no slopes.

Reconstructor
-------------

With ``M[i][j]`` the coefficient of output ``i`` (0 to 95) and slope column
``j``, and ``n`` enabled subapertures::

    acc_i = sum over j < 2n of M[i][j] * slope_j
    c_i   = clamp((acc_i + 16384) >> 15, -32768, 32767)

Integrators
-----------

Each output has a state ``u_i`` (34 bits, 17 fractional), a leak ``L_i`` and a
gain ``G_i``. When the loop is closed and the frame is good::

    t      = (L_i * u_i + 65536) >> 17
    u_i    = clamp(t + G_i * c_i, -32768 * 2 ** 17, 32767 * 2 ** 17)
    cmd_i  = (u_i + 65536) >> 17

The state is limited to the command range after every update, so a command
held at a limit never wraps and recovers at once when the error reverses. An
integrator reset sets every ``u_i`` to 0. When the loop is open or the frame is
not good, ``u_i`` and ``cmd_i`` hold.

Reference builder
-----------------

The builder averages the central 12x12 pixels (subimage rows and columns 4 to
15) of one subaperture over ``N = 2 ** L`` good frames, ``L`` from 0 to 8::

    a[v][u] = sum over the N frames of I[4 + v][4 + u]
    b[v][u] = (a[v][u] + (N >> 1)) >> L
    mr      = (sum over v, u of b[v][u] + 72) // 144
    R[v][u] = b[v][u] - mr

It writes ``R`` to the idle reference buffer and requests a swap, which takes
effect at the next frame start. The build starts with the first frame start
after the request, and the ``N`` frames are the next ``N`` good frames. A frame
that is aborted or not good is skipped, and its pixels never reach the sums.

=====================================================  =======================================================================
Case                                                   Outcome
=====================================================  =======================================================================
build start while a reference swap is pending          refused (error response, refused-write flag), nothing changes
build start while a build runs                         refused, the running build goes on
subaperture above 143 or ``L`` above 8                 refused
subaperture not enabled in the active set              refused, because a subaperture outside the mask is normally outside the pupil
REF_DATA write or swap request while a build runs      refused, the build goes on
camera lost during a build                             the build ends, REF_STATUS shows build failed, both buffers unchanged
processing reset during a build                        the build ends and the reference returns to its reset state
build start and swap request in one write              refused
build start while the camera is lost                   accepted, and the build fails at once
camera lost after the last frame of a build is summed  the build completes, writes the reference and requests the swap
=====================================================  =======================================================================

REF_STATUS bit 3 (build done) and bit 4 (build failed) hold until the next
accepted build start.

Command packet CRC
------------------

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final XOR, taken over the 16-bit payload words most significant bit
first. Over the bytes of ``123456789`` it gives 0x29B1.

Frame context
=============

Every frame carries a context from its first pixel to its command packet. It is
formed when the first word of the frame is read from the pixel FIFO (the frame
start) and contains:

============  ====  ===================================================
Field         Bits  Meaning
============  ====  ===================================================
frame number  16    counts frame starts from 0 after a processing reset
set           1     reconstructor set (mask and matrix) of the frame
scale         18    slope scale of the frame
============  ====  ===================================================

Frames may overlap in the pipeline. At zero vertical blanking the last band of
frame n is fitted and reconstructed while frame n+1 already fills the lanes,
so every unit after the lanes takes its set and scale from the context that
came with the data, never from a register.

Double buffers and the frame start
----------------------------------

The reference and the reconstructor set (mask and matrix together) are double
buffered. The host writes only the idle buffer, then requests a swap.

* A reconstructor swap request checks the idle mask. With more than 112
  subapertures enabled it is refused, the refused flag is set, and nothing
  changes. Otherwise the swap is pending, and the next frame start takes the
  idle set into its context and makes it active. A request in the same cycle
  as a frame start waits for the following frame start, so a request in the
  last line of frame n takes effect at frame n+1.
* The swap stays pending until the last frame that uses the old set has left
  the reconstructor. While it is pending every write to the idle set (mask or
  coefficient) is refused with an error response and the refused flag.
* A reference swap request is pending until the lanes begin the first row of
  the next frame, when the idle reference and its sum ``SR`` become active.
  Writes to the idle reference are refused while it is pending.
* Without camera frames a pending swap stays pending.

Frame events and good frames
----------------------------

The pixel FIFO carries three markers with the pixel words: the first word of a
frame (sof), its last word, word 28,800 (last), and an abort word that the
receiver inserts when a frame breaks the accepted timing. The processing domain
sees these events:

* frame start: the sof word is read from the pixel FIFO;
* last pixel: the last word is read from the pixel FIFO; it starts the launch
  counter;
* frame abort: the abort word is read; the frame's partial results are dropped
  in every unit and no packet is launched for it.

A frame is good when all 28,800 words arrived inside one FVAL with 120 words a
line, no lane overran, and no calibration table write happened from 64 cycles
before its frame start to its last pixel. A table write during a frame can
meet the receiver's read of the same word, so such a frame is not used. Only a
good frame updates the integrators. Every complete frame, good or not,
restarts the camera watchdog, because it shows a working camera. A frame that
reaches its last pixel but is not good still launches its packet, with the
held commands and the hold flag.

Command launch
==============

The command packet of a frame starts a fixed ``N_launch`` processing cycles
after the frame's last-word event and is placed to half a processing cycle.
The last command bit therefore leaves the pins at ``T_cmd`` after the last
pixel at the camera pins::

    T_cmd = t_receive + t_event + (N_launch + 136 + t_output) / 120 MHz

``t_receive`` is the time from the end of the last pixel's serial word at the
camera pins to the pixel clock edge at which the receiver writes that word into
the pixel FIFO. It is a fixed number of pixel clocks, because the word boundary
is found by slipping the divided pixel clock and never by rotating words in the
fabric. ``t_event`` is the time from that edge to the processing edge from
which the launch is counted, and it is the only term that varies. ``t_output``
is the command link's pipeline from the packet start to the serializer pins.

Last-word event
---------------

The write side of the pixel FIFO toggles ``last_toggle`` in the edge that
writes a word with ``last``. The processing domain samples the toggle in two
two-flop synchronizers, one clocked on the rising and one on the falling edge
of the processing clock, and the falling-edge pair is retimed to the rising
edge. The event is the cycle in which the rising pair first shows the new
level. If the retimed falling pair shows it in that same cycle, the toggle
arrived in the first half of a processing cycle, otherwise in the second half.
The packet of a second-half event leaves two serializer bits (half a cycle,
4.17 ns) later than that of a first-half event, so ``t_event`` varies by half a
processing cycle instead of a whole one.

The word itself still crosses through the FIFO's Gray-pointer synchronizers and
reaches frame control as ``frame_last`` a few cycles after the event. The
launch counter is started at ``frame_last`` with the age of the event, so the
launch cycle depends on the event alone. An event more than 1,023 cycles old at
``frame_last`` is not used. The packet is then launched ``N_launch`` cycles
after ``frame_last`` itself, on the later half, which happens only when the
reader holds the last word in the FIFO for that long. Watchdog packets are
always sent on the later half.

Spread
------

An event that meets a sampling edge inside the flip-flop's setup and hold
window can resolve either way. Both outcomes lie at the ends of the range of
``t_event``, so the window adds once. The jitter of the clocks that carry the
word in and the packet out adds as well. These terms, every one assumed but the
sampling step, are tabled in *Wavefront sensor image: interface*, section "I/O
timing", subsection "Last-word crossing". With the two-edge crossing the spread
of ``T_cmd`` is bounded by 6.77 ns, 1.56 ns inside the specification's limit of
one processing cycle (8.33 ns). A single-edge crossing would exceed the limit
by 2.1 ns.

The skew bound of 0.5 ns between the two samplers must be checked on the
routed design, because every nanosecond of skew widens the spread by as much.
In full-device place and route runs with the flow's options (2026-12-21) the
two routes from the toggle took 1.35 ns and 1.24 ns on seed 1 and 1.12 ns and
0.97 ns on seed 2, skews of 0.11 ns and 0.15 ns.

The top-level testbench samples with ideal flip-flops, so it shows the sampling
step and the drift of its clocks but neither the window nor the skew.

=====================================  ============  ====================  ===========  ==========
Run                                    Crossing      Frames                Maximum      Spread
=====================================  ============  ====================  ===========  ==========
``make sim-ci``, 2026-12-21, before    one edge      61 frames of 10 runs  11.992 us    7.821 ns
``make sim-ci``, 2026-12-21, after     two edges     61 frames of 10 runs  11.967 us    4.092 ns
=====================================  ============  ====================  ===========  ==========

Launch time
-----------

``N_launch`` is 1,280 cycles (10.67 us), which sets ``T_cmd`` to about 12 us
against the specification's limit of 25 us. The worst computed tail, from the
last-word event to the integrators' last update, is about 550 cycles (combine
100, fit 50, reconstructor 288, integrators 100), so the launch leaves more
than twice the tail. If a frame's commands are not ready at its launch, the
packet carries the held commands with the hold flag and the launch-late flag,
and the sticky launch-late status is set. The testbench asserts that this never
happens.

Camera loss
===========

The camera is lost when any of these holds:

* the camera PLL is unlocked;
* the processing domain sees no pixel-clock activity for 10 us;
* no complete frame has ended for the watchdog time (a register, default
  625 us, 1.25 frame periods).

On loss the frame in progress is dropped, the loop opens (the integrators stop
updating and hold), the loop-open pin and the sticky camera-lost flag are set,
and the command link sends the held commands with the hold flag once every
watchdog time. A camera that returns is re-aligned by the receiver without any
action of the host. Processing resumes at the next frame start, and the loop
stays open until the host closes it. A close request while the camera is
lost is refused with an error response and the refused-write flag, so the
loop can only be closed on a working camera. The loop opens at once on loss,
so a frame whose integrator update had not yet been committed holds its
commands. The worst case from loss to open loop is the watchdog time plus the
last complete frame's tail, under two frame times. A malformed frame (a
missing line, a long line) never restarts the watchdog.

Capture and readout
===================

The capture path takes the raw pixel pairs from the receiver in the pixel
domain, before correction, and writes them into the capture FIFO. The SDRAM
controller moves them to the SDRAM in BL8 writes. A word holds two pixels,
``x`` even in bits 27:16 and ``x`` odd in bits 11:0, zero-extended, and frame
``f`` of a capture occupies word addresses ``28,800 f`` to
``28,800 f + 28,799`` in line order.

Capture is armed for 1 to 582 frames and starts at the next frame start
that the pixel domain sees. It stores complete frames in order and counts
them. A frame is complete when all its 28,800 words arrived inside one FVAL
with 120 words a line, which is the receiver's own check. Raw frames do not
depend on the lanes or the calibration table, so a lane overrun or a table
write does not discard a frame from the capture. A frame that the receiver
aborts is discarded and the next frame takes its place. Capture ends when the
count is reached, when the host writes the abort bit, or when the camera is
declared lost. On abort and on loss the partial frame is discarded and the
count of complete frames is kept, so the frames that led up to a failure can be
read. Arming is refused while a readout runs, and a readout is refused while a
capture runs, each with the refused flag. A readout request names one stored
frame and returns its 240 lines as numbered datagrams. A reset of the SDRAM
domain ends a capture or readout and keeps the count of complete frames, but
the contents of the SDRAM are then not guaranteed.

The capture rate within a line is one word per pixel clock, 320 MB/s,
317.3 MB/s over a frame at minimum blanking (115,200 bytes in 363 us), and
230.4 MB/s at 2,000 frames/s. The capture FIFO absorbs the
difference between a line and the SDRAM's bursts, refreshes and row changes.
If it ever overflows, the frame being stored is discarded like an aborted one.

SDRAM
-----

The SDRAM is one 512 Mb part organised as 4 banks of 8,192 rows of 512
columns of 32 bits, run at 133.3 MHz (7.5 ns) with CAS latency 3, burst
length 8 and sequential bursts. These are the timing figures that the
controller keeps and the testbench's SDRAM model checks. They are typical
figures of a 133 MHz, CL 3 part and are assumed, because the board's part is
not fixed.

=========================================  ==========  ==========
Parameter                                  Minimum     Cycles
=========================================  ==========  ==========
tRCD, active to read or write              18 ns       3
tRP, precharge to active                   18 ns       3
tRAS, active to precharge                  42 ns       6
tRC, active to active in one bank          60 ns       8
tRRD, active to active in other banks      12 ns       2
tRFC, refresh to active or refresh         66 ns       9
tWR, last write data to precharge          15 ns       2
tMRD, mode register to command             2 cycles    2
CAS latency                                3 cycles    3
Refresh interval, 8,192 rows in 64 ms      7.8125 us   1,041 at most
Power-up wait with CKE high and NOP        200 us      26,667
Refreshes at initialization                2           2
=========================================  ==========  ==========

Clocks
======

==============  =========  =============================================  =======================================================
Clock           Frequency  Source                                         Domain
==============  =========  =============================================  =======================================================
pixel           80 MHz     CLKDIVF /3.5 of the camera edge clock, bank 7  receiver, correction, pixel and capture FIFO write sides
camera edge     280 MHz    PLL_UL from XCLK on its dedicated input        IDDR71B
processing      120 MHz    CLKDIVF /2 of the command edge clock, bank 2   lanes to command link, register slaves
command edge    240 MHz    PLL_UR from the oscillator                     ODDRX2F
RGMII transmit  125 MHz    PLL_LL from the oscillator                     MAC transmit, stack, register protocol, senders
RGMII receive   125 MHz    PHY RXC on a primary clock pin of bank 6,      MAC receive
                           timed at 138.89 MHz (7.2 ns minimum period)
SDRAM           133.3 MHz  PLL_LR from the oscillator, CLKOS 0.75 ns      SDRAM controller, read calibration, capture, readout
                           behind for the forwarded clock
oscillator      25 MHz     board oscillator on the PLL_LL input, assumed  reset control
==============  =========  =============================================  =======================================================

The processing clock is the divided command edge clock, so the command
serializers take their parallel words from the processing domain with no
crossing.

Timing closure
==============

Every unit is placed and routed alone out of context at a third above its
clock, because the whole device takes back about that much in routing: 160 MHz
for the processing domain, 166 MHz for the RGMII domains, 177 MHz for the
SDRAM domain and 107 MHz for the pixel domain. ``make ooc-units`` runs the
processing units.

No register-to-register path of the processing domain has more than eight
logic levels, counted by ``tools/logic_depth.py`` on the synthesized netlist.
A LUT4 is one level, a carry chain one level where it is entered and an eighth
for each further CCU2C, and a multiplier without registers three. No clock
enable inside a correlator lane drives more than 48 flip-flops. A block RAM
read port without its output register (4.26 ns from clock to data in the
nextpnr timing model) feeds a fabric register with no logic in front of it.

Each unit registers its own copy of its domain reset (``reset_copy``), and
only control state and strobes are reset. In the processing domain every copy
is one register behind ``rst_proc``, in the core and at the top alike, so all
units leave reset in the same cycle. Datapath registers have no reset. The
correlator takes two copies: one for its input side, prep stage and reference
memory, whose reset acts as data in the input handshake, and one for the rest,
which it registers once more for its sequencer and queues and passes to the
lanes.

Signals between units start at a register of the sending unit. Streams
between units that are placed apart pass a register slice or buffer whose
flags are registers on both sides: the pixel words into the correlator, the
correlator's results into the fit (a four-word buffer whose ready and valid
are set from the count that the cycle's transfers leave) and the
reconstructor's values into the integrators. The register file registers
every status input from the other units before it reads or judges it, so a
register read or a write decision sees another unit's status two cycles after
that unit set it. The settle counters of reference and set swaps cover the
extra cycle. The integrators compare a frame's number with frame control's
verdict one pipeline stage before the commit, and frame control keeps the
commit window as a register.

``tools/logic_depth.py --between-units 2`` reports, on the synthesized
whole image, the deepest path between each pair of unit instances, with the
unit of each register taken from the RTL file of its always block. Its
figures are recorded in the timing records; the paths of the processing domain
that it lists above three levels are open work.

Unit interfaces
===============

Units meet on valid/ready streams in the processing domain unless a table says
otherwise. A transfer happens in a cycle where both valid and ready are high.
Records carry a kind field, so frame ends and aborts stay in order with the
data. ``CTX_W`` is 35, the frame context packed as ``{scale, set, number}``
with the frame number in bits 15:0, the set in bit 16 and the scale in bits
34:17.

Camera Link receiver (``cl_receiver``)
--------------------------------------

====================  ======  ===========  ==========  ====================================================
Port                  Dir     Width        Clock       Meaning
====================  ======  ===========  ==========  ====================================================
clk_pixel, rst_pixel  in      1            pixel       clock and reset of the receiver
lane_word             in      [3:0][6:0]   pixel       IDDR71B outputs, ``lane_word[l][i]`` is Qi of lane l
align_word            out     1            pixel       CLKDIVF ALIGNWD, one pulse per slip
delay_loadn           out     [3:0]        pixel       DELAYF LOADN per lane
delay_move            out     [3:0]        pixel       DELAYF MOVE per lane
delay_direction       out     [3:0]        pixel       DELAYF DIRECTION per lane
delay_cflag           in      [3:0]        pixel       DELAYF CFLAG per lane
clk_proc, rst_proc    in      1            processing  processing side of the crossings
trim                  in      [3:0][6:0]   processing  lane delay targets in taps, quasi-static
realign               in      1            processing  pulse, forces a new alignment
scan_start            in      1            processing  pulse, eye scan of all four lanes
scan_abort            in      1            processing  pulse, ends a scan as failed
scan_frames           in      [2:0]        processing  frames per tap K, quasi-static
scan_apply            in      1            processing  the scan's taps become the lane delays, quasi-static
scan_skip             in      1            processing  no automatic scan after configuration, quasi-static
scan_valid            out     1            processing  a scan result has arrived since the processing reset
scan_status           out     [24:0]       processing  scan status, with the applied bit (23) and the end toggle (24)
scan_windows          out     [3:0][20:0]  processing  per lane the first and last tap of the chosen run and the tap set
cal_write             in      1            processing  table write strobe
cal_addr              in      [15:0]       processing  pixel index 0 to 57,599
cal_data              in      [17:0]       processing  table word
pix_valid, pix_ready  out/in  1            processing  pixel FIFO read side
pix_data              out     [23:0]       processing  ``{tap 2 pixel, tap 1 pixel}`` corrected
pix_sof               out     1            processing  first word of a frame
pix_tag               out     [7:0]        processing  frame tag of the sof word, the frame starts counted since the pixel reset
pix_last              out     1            processing  word 28,800 of a frame
pix_abort             out     1            processing  abort marker, no pixel data
pixel_toggle          out     1            pixel       toggles every pixel clock, for the activity monitor
last_toggle           out     1            pixel       toggles when the pixel FIFO writes a word with last, the launch reference
aligned               out     1            processing  synchronized alignment status
frame_errors          out     [15:0]       processing  malformed frames counted, synchronized
fifo_overflow         out     1            processing  sticky, pixel FIFO overflowed
capture_valid         out     1            pixel       corrected pixel pair for the capture path
capture_data          out     [23:0]       pixel       as pix_data
capture_sof           out     1            pixel       first pair of a frame
capture_last          out     1            pixel       last (28,800th) pair of a frame
capture_abort         out     1            pixel       the frame in progress broke the accepted timing
capture_tag           out     [7:0]        pixel       frame tag, valid with capture_sof, as pix_tag
====================  ======  ===========  ==========  ====================================================

Correlator (``correlator``), twelve lanes, the lane sequencer and the shared
reference buffer
--------------------------------------------------------------------------

====================  ======  ======  =================================================================
Port                  Dir     Width   Meaning
====================  ======  ======  =================================================================
clk_proc, rst_proc    in      1       processing clock and reset
pix_valid, pix_ready  in/out  1       from the pixel FIFO; ready is low while a lane queue or the event queue is full, and for one cycle after a word that aborts a frame
pix_data, pix_sof,    in      24, 1,  pixel FIFO word and markers
pix_last, pix_abort           1, 1
frame_start           out     1       pulse, sof word read
frame_last            out     1       pulse, last word read
frame_abort           out     1       pulse, abort word read
context_in            in      CTX_W   context of the next frame, sampled with the sof word
ref_write             in      1       write strobe to the idle reference buffer
ref_addr              in      [7:0]   ``v * 12 + u``
ref_data              in      [13:0]  signed reference pixel
ref_swap              in      1       pulse, swap request
ref_pending           out     1       swap pending
ref_active            out     1       active reference buffer
overrun               out     1       pulse, a word waits on a full lane queue or event queue (the frame is bad)
result_valid,         out/in  1
result_ready
result_kind           out     [1:0]   0 subaperture, 1 frame end, 2 frame abort
result_subap          out     [7:0]   ``k = row * 12 + column``
result_dx, result_dy  out     [3:0]   signed shift of the minimum
result_min            out     [35:0]  S0
result_xm, result_xp  out     [35:0]  Sxm, Sxp
result_ym, result_yp  out     [35:0]  Sym, Syp
result_max            out     [35:0]  Smax
result_context        out     CTX_W   context of the frame
result_overrun        out     1       on a frame end, a lane overran during the frame
====================  ======  ======  =================================================================

Results of a band leave in lane order, bands in frame order, then one frame
end. An abort flushes the lanes and leaves as one frame abort record.

Fit and slope scaling (``slope_fit``)
-------------------------------------

======================  ======  ========  ==========================================
Port                    Dir     Width     Meaning
======================  ======  ========  ==========================================
clk_proc, rst_proc      in      1
result_*                in      as above  from the correlator, with result_ready out
mask_set0, mask_set1    in      [143:0]   masks of the two reconstructor sets
slope_valid,            out/in  1
slope_ready
slope_kind              out     [1:0]     0 slope pair, 1 frame end, 2 frame abort
slope_subap             out     [7:0]     subaperture k
slope_pair              out     [6:0]     enabled index e, columns 2e and 2e + 1
slope_x, slope_y        out     [15:0]    scaled slopes, signed
slope_fit_x,            out     [15:0]    fit slopes before scaling, signed
slope_fit_y
slope_edge, slope_flat  out     1         flags
slope_context           out     CTX_W
slope_overrun           out     1         passed from the frame end
======================  ======  ========  ==========================================

Only enabled subapertures give a slope pair record. The fit of all twelve
subapertures of a band completes within 72 cycles of its first result. The
mask lookup takes three registered steps before a record is taken, because
the correlator's record register is placed far from the fit.

Reconstructor and set control (``reconstructor``)
-------------------------------------------------

====================  ======  ========  ==========================================
Port                  Dir     Width     Meaning
====================  ======  ========  ==========================================
clk_proc, rst_proc    in      1
slope_*               in      as above  from the fit, with slope_ready out
coef_write            in      1         write to the idle set
coef_addr             in      [14:0]    ``i * 224 + j``
coef_data             in      [17:0]    signed coefficient
mask_write            in      1         write to the idle mask
mask_word             in      [2:0]     0 to 4, bits ``32w`` to ``32w + 31``
mask_data             in      [31:0]
swap_request          in      1         pulse
frame_start           in      1         pulse from the correlator
next_set              out     1         set the next frame start will take
active_set            out     1
swap_pending          out     1
swap_refused          out     1         pulse, mask count above 112
write_refused         out     1         pulse, idle-set write while pending
enabled_count         out     [7:0]     enabled subapertures of the active set
mask_set0, mask_set1  out     [143:0]   to the fit
idle_mask             out     [143:0]   for register read-back
recon_valid,          out/in  1
recon_ready
recon_kind            out     [1:0]     0 output value, 1 frame end, 2 frame abort
recon_index           out     [6:0]     output i
recon_value           out     [15:0]    ``c_i``, signed
recon_context         out     CTX_W
recon_overrun         out     1
====================  ======  ========  ==========================================

A frame's 96 value records leave in increasing ``i`` after its frame end has
been received, followed by its frame end record.

Integrators, command link and frame control
-------------------------------------------

``integrators`` takes the reconstructor stream and holds the leak, gain and
state tables. ``command_link`` builds the packet and drives the serializer
words. ``frame_control`` counts frames, forms the context, runs the launch
counter, the camera watchdog and the loop state. ``wfs_regs`` is the register
file and address decoder of the processing domain. The ports among these four
modules are internal to that group. Towards the top level:

====================  ======  ==========  ==========  ===================================================
Port                  Dir     Width       Clock       Meaning
====================  ======  ==========  ==========  ===================================================
cmd_clock_bits        out     [3:0]       processing  forwarded clock lane, 4'b1010 every cycle
cmd_lane_bits         out     [2:0][3:0]  processing  serializer nibble per data lane, placed to half a cycle, bit 3 first
loop_open             out     1           processing  loop-open pin
reg_valid, reg_ready  in/out  1           processing  register request handshake
reg_write             in      1           processing  1 write, 0 read
reg_addr              in      [15:0]      processing  32-bit word address
reg_wdata             in      [31:0]      processing
reg_rdata             out     [31:0]      processing  valid with reg_ready on a read
reg_error             out     1           processing  with reg_ready: unknown address or refused write
====================  ======  ==========  ==========  ===================================================

A register request is held until ``reg_ready``. The slave answers every
request, including one to an unknown address, within 64 cycles.

Processing core (``wfs_core``)
------------------------------

``wfs_core`` contains the correlator (``u_correlator``), the fit (``u_fit``),
the reconstructor (``u_reconstructor``), the integrators (``u_integrators``),
the command link (``u_command_link``), frame control (``u_frame_control``),
the register file (``u_regs``) and the reference builder (``u_builder``). The
top level ``wfs_top`` contains the receiver (``u_receiver``), the core
(``u_core``), the reset controller (``u_resets``), the PLLs, the edge clocks
and every I/O cell.

========================  ======  ===========  =================================================================
Port                      Dir     Width        Meaning
========================  ======  ===========  =================================================================
clk_proc, rst_proc        in      1
pix_*                     in      as above     pixel FIFO read side, with pix_ready out
cam_aligned               in      1            from the receiver, synchronized
cam_frame_errors          in      [15:0]       from the receiver, synchronized
cam_fifo_overflow         in      1            from the receiver, synchronized
cam_pll_lock              in      1            camera PLL lock, asynchronous
pixel_toggle              in      1            from the pixel domain, asynchronous
last_toggle               in      1            from the pixel domain, asynchronous
cam_trim                  out     [3:0][6:0]   to the receiver, CAM_TRIM
cam_realign               out     1
cam_scan_start            out     1            to the receiver, pulse, CAM_SCAN_CONTROL bit 0
cam_scan_abort            out     1            to the receiver, pulse, CAM_SCAN_CONTROL bit 1
cam_scan_frames           out     [2:0]        to the receiver, K of CAM_SCAN_CONTROL
cam_scan_apply            out     1            to the receiver, CAM_SCAN_CONTROL bit 12
cam_scan_skip             out     1            to the receiver, CAM_SCAN_CONTROL bit 13
cam_scan_valid            in      1            from the receiver, as ``scan_valid``
cam_scan_status           in      [24:0]       from the receiver, as ``scan_status``
cam_scan_windows          in      [3:0][20:0]  from the receiver, as ``scan_windows``
scan_busy                 out     1            to the capture path, a camera eye scan runs
capture_busy              in      1            from the capture path, a capture is armed or storing
cal_write, cal_addr,      out     1, 16, 18    to the receiver
cal_data
reg_*                     in/out  as above     register request handshake
external_refused          in      1            pulse, a refused write of another register slave of the domain
tap_slope_valid           out     1            a record passed from the fit to the reconstructor, a cycle later
tap_slope_kind            out     [1:0]        as ``slope_kind``
tap_slope_pair, _x, _y    out     7, 16, 16    as ``slope_pair``, ``slope_x``, ``slope_y``
tap_slope_subap           out     [7:0]        as ``slope_subap``
tap_slope_edge, _flat     out     1            as ``slope_edge``, ``slope_flat``
tap_slope_context         out     CTX_W        as ``slope_context``
tap_slope_overrun         out     1            as ``slope_overrun``
tap_packet_valid          out     1            one command packet payload word
tap_packet_index          out     [6:0]        ``k`` of ``p[k]``, 0 to 98, in order
tap_packet_word           out     [15:0]       ``p[k]``
cmd_clock_bits            out     [3:0]
cmd_lane_bits             out     [2:0][3:0]
loop_open                 out     1
camera_lost               out     1            camera declared lost, for the capture path
number_write              out     1            pulse at the frame start, to the capture path
number_tag, number_value  out     8, 16        tag and frame number of the frame that starts
led                       out     [3:0]        0 aligned, 1 loop closed, 2 camera lost, 3 frame activity
========================  ======  ===========  =================================================================

The top level places the register protocol unit (``u_regbus``), whose
crossing drives ``reg_*`` through ``register_demux``. The demultiplexer
registers each request once and passes it to the core, to the capture register
group (0x0800 to 0x08FF) or to the camera control (0x0110 to 0x011F), and
returns the answer a cycle later. The top level also contains the MAC
(``u_mac``), the stack (``u_stack``), the capture path (``u_capture``) and the
camera control (``u_camera_control``).

.. include:: receiver.rst

.. include:: correlator.rst

.. include:: fit_reconstructor.rst

.. include:: control.rst

.. include:: reference_builder.rst

.. include:: host.rst

.. include:: mac.rst

.. include:: stack.rst

.. include:: register_bus.rst

.. include:: capture.rst

.. include:: startup.rst

.. include:: clocks.rst

.. include:: model.rst
