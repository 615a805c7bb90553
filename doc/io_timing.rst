I/O timing
==========

Every external interface of the image is budgeted here at the slow and the
fast corner, from the launching clock edge to the capturing one, with the
PLL's phase error, the skew between clock networks and the clock jitter
charged. nextpnr does not time I/O paths, so these budgets are the only check
of the pins' timing. A margin is the time left on the named side after every
term of its table. Where the worst-corner margin of a fixed sample is not
positive, or rests on assumed figures, the interface is measured at start-up.
The image measures the SDRAM read capture, the camera lanes and the RGMII
receive pins itself and sets their delay cells from the result (chapter
"Start-up measurements"). For these interfaces the budget of the fixed sample
is kept below, because it is the reason for the measurement, and is followed
by the margin that is left after it.

Figures
-------

Figures marked (A) are assumed. The *ECP5 and ECP5-5G Family Data Sheet*
(External Switching Characteristics, sysCLOCK PLL Timing), the text of the
*ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide* and the chipset
section of the Camera Link specification are not among the documents that could
be searched for this section. Searches for the data sheet's GDDRX1, GDDR71, PLL
jitter and phase figures, for the guide's dynamic phase adjustment and for the
specification's cable skew returned only other documents. Pages of the *ECP5
and ECP5-5G High-Speed I/O Interface* technical note, the RGMII timing table
and Channel Link chipset data sheets were found.

======================================================  ===================  ===================================================
Figure                                                  Value                Source
======================================================  ===================  ===================================================
PLL output jitter, peak to peak                         0.30 ns              (A)
phase error between two outputs of one PLL              0.10 ns              (A)
skew between two primary clock networks at one bank     0.20 ns              (A)
dynamic phase step                                      1/8 VCO period       *ECP5 and ECP5-5G High-Speed I/O Interface*,
                                                                             section BW_ALIGN: the 7:1 aligner steps its edge
                                                                             clock through 16 phases a period, 8 a bit
duty-cycle distortion of a PLL output                   0.20 ns              (A), 2.5% of 8 ns
LVCMOS33 output register, clock to pad, 8 mA fast       2.5 to 4.0 ns        (A)
skew between output pins, one bank, one kind of cell    0.20 ns              (A)
skew between SDRAM clock and command pins (two banks)   0.50 ns              (A)
SDR input register setup, hold at the pad               0.50 ns, 0.50 ns     (A)
IDDRX1F setup, hold at the pad, centred                 0.52 ns, 0.52 ns     (A). The note's section "Receive Centered
                                                                             Interface" quotes 0.320 ns for GDDRX2 at 400 MHz
primary clock insertion, PCLK pin to IOLOGIC            0.6 to 1.0 ns        (A)
IDDR71B setup plus hold                                 0.30 ns              (A), the window of the testbench's model
DELAYF tap, 128 taps                                    20 to 30 ps          (A), 25 ps nominal
ODDRX2F aligned transmit, tDIB and tDIA                 0.16 ns, 0.16 ns     *ECP5 and ECP5-5G High-Speed I/O Interface*,
                                                                             section "DDR Clock to Out Constraints for
                                                                             Transmit Interfaces", GDDRX2_TX.Aligned at 400 MHz
SDRAM tIS, tIH                                          1.5 ns, 0.8 ns       (A)
SDRAM tAC at CL 3, tOH                                  6.0 ns, 2.5 ns       (A). A 512 Mb x32 part's data sheet gives 6.0 ns
                                                                             for its 133 MHz grade and 5.4 ns for its 166 MHz
                                                                             grade
SDRAM board delay, each way                             0.5 to 1.0 ns        (A)
RGMII TskewT, TskewR                                    -0.5 to 0.5 ns,      *Reduced Gigabit Media Independent Interface
                                                        1.0 to 2.6 ns        (RGMII), version 2.0*, timing table
RGMII TsetupT, TholdT (integrated delay)                1.2 ns               same table
RGMII TsetupR, TholdR (integrated delay)                1.0 ns               same table
RGMII clock period, duty cycle                          7.2 to 8.8 ns,       same table
                                                        45 to 55%
RGMII board mismatch                                    0.10 ns              (A)
Channel Link transmitter pulse position spread          0.70 ns              Channel Link transmitter data sheet named by the
                                                                             Camera Link chipset criteria, Transmitter Switching
                                                                             Characteristics (-0.4 to +0.3 ns at 66 MHz), (A) at
                                                                             80 MHz
Channel Link channel-to-channel skew                    0.25 ns              same data sheet, TCCS
camera clock jitter that PLL_UL does not follow         0.15 ns              the Channel Link receiver data sheet's skew margin
                                                                             assumes source clock jitter under 150 ps, (A)
camera cable pair skew, intersymbol interference        0.25 ns, 0.10 ns     (A)
LVDS board skew between pairs                           0.05 ns              (A)
drift after a start-up measurement                      0.10 to 0.30 ns      (A), per interface below
======================================================  ===================  ===================================================

The slow corner takes the long end of every FPGA and board delay and the long
DELAYF tap, the fast corner the short ends. SDRAM and RGMII figures of the
other device are limits and apply at both corners. Jitter is charged in full,
on each side, to every path whose launching and capturing edges are not the
same edge. Phase error and network skew are charged to each side where two
PLL outputs or two clock networks meet.

SDRAM
-----

The controller launches commands, addresses, DQM and write data from I/O
registers on ``clk_sdram`` (PLL_LR CLKOP) in banks 0 and 1, and takes read data
through a DELAYF into an IDDRX1F on the same clock. The SDRAM clock leaves
inverted through an ODDRX1F on ``clk_sdram_forward`` (PLL_LR CLKOS), which
leads ``clk_sdram`` by ``d``. The image runs at ``d`` = -0.75 ns, a lag
(CLKOS_CPHASE 4, CLKOS_FPHASE 4 against CLKOP_CPHASE 4). As first built it ran
at ``d`` = 0.94 ns (CLKOS_CPHASE 8, CLKOS_FPHASE 3). A coarse phase of the
divider less one is taken as zero degrees (A) and a fine step as an eighth of
the 1.5 ns VCO period. The rising edge of the SDRAM clock therefore reaches
the SDRAM 3.75 - ``d`` after the command pins change,
plus the difference of the two output delays, which the same cells in
neighbouring banks largely cancel (the note's section "DDR Clock to Out
Constraints for Transmit Interfaces" describes the forwarded-clock case). The
period is 7.5 ns.

Command, address and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both corners give the same result, because the clock and the commands leave
through the same kind of cell and their clock-to-pad delays cancel.

================================================  ==========  ==========  ==========  ==========
Term (ns)                                         Setup,      Hold,       Setup,      Hold,
                                                  d = 0.94    d = 0.94    d = -0.75   d = -0.75
================================================  ==========  ==========  ==========  ==========
clock edge from the command change, 3.75 -/+ d    2.81        4.69        4.50        3.00
pin skew, clock to commands                       -0.50       -0.50       -0.50       -0.50
board difference                                  -0.50       -0.50       -0.50       -0.50
tIS, tIH                                          -1.50       -0.80       -1.50       -0.80
PLL phase error, CLKOS to CLKOP                   -0.10       -0.10       -0.10       -0.10
network skew, two global nets                     -0.20       -0.20       -0.20       -0.20
jitter                                            -0.30       -0.30       -0.30       -0.30
Margin                                            **-0.29**   2.29        1.40        0.60
================================================  ==========  ==========  ==========  ==========

The lead of 0.94 ns failed the command setup by 0.29 ns once the clock terms
are in. The lag of 0.75 ns leaves 1.40 ns and 0.60 ns, and any lag from
0.1875 to 1.125 ns keeps both at 0.225 ns or more. The phase is a static PLL
setting, so no reset or calibration moves it.

Read capture
~~~~~~~~~~~~

A read command launched at the command edge (time 0) is taken by the SDRAM at
its clock edge 0. Word 0 is valid at the FPGA pins from tAC after edge 2 to
tOH after edge 3, each edge being 3.75 - ``d`` plus the clock's way out after
time 0 and the data adding its way back. As first built, ``READ_LATENCY`` 7
sampled it in an IFS1P3DX register at the edge at 30.0 ns, with no delay on
the data.

=================================================  ==========  ==========
Term (ns), d = 0.94, sample at 30.0                Slow        Fast
=================================================  ==========  ==========
SDRAM clock edge 2 at the SDRAM                    22.81       20.81
word 0 valid at the pins from (tAC 6.0, back)      29.81       27.31
word 0 valid at the pins to (tOH 2.5, back)        33.81       31.31
setup: 30.0 - start - 0.50                         -0.31       2.19
hold: end - 30.0 - 0.50                            3.31        0.81
PLL phase error, network skew, jitter, each side   -0.60       -0.60
Setup margin                                       **-0.91**   1.59
Hold margin                                        2.71        0.21
=================================================  ==========  ==========

With a 166 MHz grade part (tAC 5.4 ns) the slow setup margin is -0.31 ns. The
window at one corner is 4.0 ns wide, but it moves by 2.5 ns between the
corners, and no fixed sample with either latency holds both. With ``d`` =
-0.75, which the commands need, the window lies at 31.50 to 35.50 ns (slow)
and 29.00 to 33.00 ns (fast), and no sample of either latency is inside both.

The image therefore measures the read window at start-up (chapter "Start-up
measurements", section "SDRAM read calibration"). Every DQ input passes a
DELAYF (0 to 127 taps, one control group per byte lane) into an IDDRX1F, and
each byte lane takes word 0 at one of three read points: the rising edges at
30.0 ns and 37.5 ns (points 7 and 8) and the falling edge between them at
33.75 ns (point 7.5). A sweep of a written pattern finds each lane's run of
passing taps at every point, and the lane is set inside the best run. The
delay acts on read data only, so the command budget above is unchanged.

After the calibration each side is charged the IDDRX1F's setup or hold
(0.52 ns), the jitter (0.30 ns), the drift after the calibration (0.30 ns)
and the skew within a byte lane (0.20 ns), all assumed. The PLL's phase error
and the network skew are inside the measurement. Over boards whose clock way
out and data way back add up to 3.5 to 6.0 ns, every lane takes point 7.5 and
the smallest margin is 0.68 ns with 25 ps taps, and 0.41 ns and 0.40 ns with
taps of 20 and 30 ps (worked cases of the chapter "Start-up measurements"). A
run cut at an end of the delay range is set from the width that it would have
at 25 ps, so another tap size moves the sample off the centre of the window,
which the last two figures include. The margin rests on these assumed figures alone. A
drift of more than 0.30 ns after the calibration is not covered, and a host
that sees the windows in SDRAM_CAL_BYTE0 to 3 shrink calibrates again.

RGMII receive
-------------

RX_CTL and RXD are taken by IDDRX1F cells on the PHY's RXC, which enters on
the primary clock pin G2 and reaches the cells through the primary clock
network. Each input passes a DELAYF of one control group, set by the receive
calibration of the chapter "Start-up measurements", and the MAC pairs the
samples as the calibration decides. The tables give the budget without the
delay and its effect.

PHY receive delay on
~~~~~~~~~~~~~~~~~~~~

The PHY meets TsetupT and TholdT of RGMII version 2.0 with its receive delay
on, over the whole clock range of the figure table, so this budget does not
depend on the period. The register samples later than the RXC edge at the pin
by the clock's insertion delay, which the data does not see.

=================================================  ==========  ==========  ==========  ==========
Term (ns)                                          Setup,      Hold,       Setup,      Hold,
                                                   slow        slow        fast        fast
=================================================  ==========  ==========  ==========  ==========
PHY output, TsetupT and TholdT                     1.20        1.20        1.20        1.20
board mismatch                                     -0.10       -0.10       -0.10       -0.10
IDDRX1F setup, hold                                -0.52       -0.52       -0.52       -0.52
clock insertion                                    +1.00       -1.00       +0.60       -0.60
Margin                                             1.58        **-0.42**   1.18        **-0.02**
=================================================  ==========  ==========  ==========  ==========

The hold margin is negative at both corners and every term but the RGMII
limits is assumed. The DELAYF set to the insertion delay (about 40 taps, the
build default) centres the sample and leaves 0.58 ns each side, 0.47 ns after
a half tap and 0.10 ns of drift. The insertion is not known, so the setting is
measured at start-up.

PHY receive delay off
~~~~~~~~~~~~~~~~~~~~~

With the PHY's delay off, data and RXC change together within TskewT at the
PHY. A data delay of about half a bit plus the insertion is needed, and a
nibble is then taken by the other clock edge, so the MAC must pair the
falling-edge sample of one cycle with the rising-edge sample of the next
(pairing 1). The half bit is the shortest of the figure table, 45% of the
7.2 ns minimum period (3.24 ns). Only the setup side depends on it, because
the next bit is launched by the capturing edge itself, so a longer period only
adds setup margin. The slow corner takes 30 ps taps with 1.0 ns of insertion,
and the fast corner 20 ps taps with 0.6 ns. The table gives the fixed DELAYF of
112 taps that was first built and the build default of 97 taps for a board
whose PHY does not delay RXC.

=================================================  ==========  ==========
Term (ns)                                          Slow        Fast
=================================================  ==========  ==========
half bit, 45% of 7.2 ns                            3.24        3.24
TskewT, both edges, and board mismatch             -1.20       -1.20
IDDRX1F setup and hold                             -1.04       -1.04
slack, each side when centred                      0.50        0.50
delay that centres the sample, 1.62 + insertion    2.62        2.22
drift                                              -0.10       -0.10
data delay of 112 taps                             3.36        2.24
centring error, 112 taps                           -0.74       -0.02
Margin, smaller side, 112 taps                     **-0.34**   0.38
data delay of 97 taps                              2.91        1.94
centring error, 97 taps                            -0.29       -0.28
Margin, smaller side, 97 taps                      0.11        0.12
=================================================  ==========  ==========

The 112-tap sample fails setup at the slow corner, and the 97-tap default
passes at both corners only on assumed tap and insertion figures. The setting
is therefore measured at start-up. At the minimum period the passing run is
taps 85 to 124 at the slow corner with 25 ps taps, centre 104, and taps 86 to
127 at the fast corner with 20 ps taps, cut at the end, centre 106. This
leaves 0.48 ns and 0.52 ns at the slow corner and 0.40 ns and 0.60 ns at the
fast corner (worked cases of the chapter "Start-up measurements"). A board
whose PHY offers no loopback keeps the build default of tap 97 at pairing 1.

RGMII transmit
--------------

TXC, TX_CTL and TXD leave through ODDRX1F cells on ``clk_rgmii_tx`` (PLL_LL
CLKOP), TXC with D0 1 and D1 0, and the PHY's transmit delay is on. The PHY
then needs only TskewT at the FPGA's pins. The phase error, the network skew,
the jitter and the duty-cycle distortion are common to clock and data, because
all six pins use the same cell on the same clock in one bank, and both corners
give the same result.

=================================================  ==========  ==========
Term (ns)                                          Early       Late
=================================================  ==========  ==========
RGMII TskewT, data against TXC at the pins         0.50        0.50
pin skew (A)                                       -0.20       -0.20
Margin                                             0.30        0.30
=================================================  ==========  ==========

The margin rests on the assumed pin skew alone. The launch from a 90-degree
PLL output, as first built, left -0.20 ns on both sides, because the PLL's
phase error, the skew of two global nets, the jitter and the duty-cycle
distortion of the two clocks added to the pin skew against TsetupT and TholdT.

Camera inputs
-------------

Each pair X0 to X3 passes a DELAYF and an IDDR71B on the 280 MHz edge clock of
bank 7, which PLL_UL makes from XCLK with feedback from CLKOP. The PLL does not
compensate the edge clock tree, so the sampling point inside the bit is not
known from figures. The bit is 1.786 ns (560 Mb/s).

=================================================  ==========  ==========
Term (ns), one lane                                Slow        Fast
=================================================  ==========  ==========
bit                                                1.786       1.786
transmitter pulse position spread                  -0.700      -0.700
camera clock jitter not followed by PLL_UL         -0.150      -0.150
PLL_UL output jitter                               -0.300      -0.300
intersymbol interference                           -0.100      -0.100
IDDR71B setup and hold                             -0.300      -0.300
eye                                                0.236       0.236
each side when centred                             0.118       0.118
trim step, half a tap (30 ps, 20 ps)               -0.015      -0.010
drift after the trim is set                        -0.100      -0.100
Margin, trim at the eye's centre                   0.003       0.008
Margin, trim 0 (centring error up to half a bit)   **-0.775**  **-0.775**
=================================================  ==========  ==========

The static skews between the lanes (channel-to-channel 0.25 ns, cable
0.25 ns, board 0.05 ns) are removed by each lane's own trim and do not appear.
Even centred, the margin by figures is under 0.01 ns, so the lane timing rests
on a measurement of each lane's eye. The image's own eye scan (chapter
"Start-up measurements", section "Camera lane eye scan") sweeps a lane's
DELAYF, finds the run of taps on which the lane's data pass, and sets the
lane to the run's centre. The margin left is that of the centred row,
0.003 ns (A) at the slow corner. It rests on the assumed pulse position
spread, jitter and IDDR71B window, and on a drift after the scan of at most
0.10 ns (A). A run cut at an end of the delay range sets the lane to that
end, close to but not at the centre, and is flagged in CAM_SCAN_STATUS.

After configuration the image scans X2 alone. X0, X1 and X3 are scanned only
on a host request, with the camera sending a repeating test pattern, and
until then they sample at their CAM_TRIM values (0 after configuration), for
which the trim-0 row holds. The technical note's 7:1 aligner, which samples
at eighths of a bit, needs an eye of 3/8 of a bit (0.67 ns here) to lock, and
quotes a jitter tolerance of about 0.25 of a bit.

Command link
------------

The clock pair and the three data lanes leave through ODDRX2F cells on the
240 MHz edge clock of bank 2, the clock pair carrying 1010, so clock and data
edges coincide at the pins (an aligned transmit interface) and the mirror
driver centres its own sampling. The bit is 2.083 ns. Both corners give the
same result, because the note's figure is a corner bound for the aligned X2
interface.

=================================================  ==========
Term (ns), at the driver's pins                    Value
=================================================  ==========
bit                                                2.083
data invalid before and after each clock edge      -0.320
duty-cycle distortion of the edge clock            -0.200
board skew between pairs                           -0.050
eye                                                1.513
each side of the centre                            0.757
driver setup or hold (A)                           -0.300
driver centring error (A)                          -0.250
Margin                                             0.207
=================================================  ==========

The edge clock's jitter is common to clock and data and is not charged. The
interface chapter asks only that the driver centre its own sampling, so the
driver's figures are assumed. The driver must take setup, hold and centring
error within the 1.51 ns eye.

Last-word crossing
------------------

The spread of the launch time, derived in the specification's section
"Command launch", is bounded by these terms. The camera clock jitter stays at
the assumed 1.00 ns, because the Channel Link receiver's 0.15 ns is what that
receiver assumes, not what a camera guarantees. With 0.15 ns the bound would be
5.92 ns.

=======================================================  =========  ==========
Term (ns)                                                One edge   Two edges
=======================================================  =========  ==========
sampling step                                            8.33       4.17
setup and hold window of the sampling flip-flop (A)      0.20       0.20
skew between the inputs of the two samplers (A, bound)              0.50
camera clock jitter, peak to peak (A)                    1.00       1.00
camera PLL output jitter (A)                             0.30       0.30
processing PLL jitter at sampling and launch (A)         0.60       0.60
Bound                                                    10.43      6.77
=======================================================  =========  ==========

The two-edge crossing is built and stays 1.56 ns inside the specification's
limit of one processing cycle.

Summary
-------

==================================  ==============  ==============  ==========================================
Interface                           Fixed sample,   As built        Change
                                    as first built
==================================  ==============  ==============  ==========================================
SDRAM command, address, write data  -0.29 ns        0.60 ns (A)     forwarded clock 0.75 ns behind
                                                                    ``clk_sdram``
SDRAM read capture                  -0.91 ns        0.40 ns (A)     read calibration at start-up
RGMII receive, PHY delay on         -0.42 ns        0.47 ns (A)     receive delay calibration at start-up
RGMII receive, PHY delay off        -0.34 ns        0.40 ns (A)     receive delay calibration and nibble
                                                                    pairing at start-up
RGMII transmit                      -0.20 ns        0.30 ns (A)     TXC from ``clk_rgmii_tx``, PHY transmit
                                                                    delay on
camera inputs                       -0.78 ns        0.003 ns (A)    lane eye scan, X2 after configuration,
                                                                    X0, X1 and X3 on request
command link                        0.21 ns (A)     0.21 ns (A)     none, the driver centres its sampling
==================================  ==============  ==============  ==========================================

The margins after a calibration hold only where it found a window. An
interface without one keeps its default setting, and a camera lane its trim,
and the status registers say so (SDRAM_CAL_STATUS bit 2, CAM_SCAN_STATUS bits 7:4, RGMII_CAL_STATUS bits 2
and 3).
