Clocks and resets
=================

The image runs on nine clocks from four PLLs, two edge clock dividers, the
board oscillator and the PHY. Six of them clock registers of the fabric: the
pixel, processing, RGMII transmit, RGMII receive, SDRAM and oscillator clocks.
The two edge clocks drive only the gearing cells of the camera and command
banks, and the offset SDRAM clock only the ODDRX1F of its pin. Every clock
has its own reset, asserted asynchronously and released on the clock's own
edge. Signals pass between the clocks only through the synchronizers, memories
and reset synchronizers of the crossing table at the end of this chapter, and
``tools/crossing_check.py`` checks the routed design against that table.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 14 17 10 20

   * - Clock
     - Net
     - Frequency
     - Phase
     - Source
     - Network
     - Units
   * - oscillator
     - ``osc_clk``, ``clk_osc``
     - 25 MHz, assumed board figure
     - free
     - board oscillator on P3, DCCA
     - global
     - reset controller, reference of PLL_UR and PLL_LR
   * - camera edge
     - ``clk_camera_edge``, ``camera_pll_out``
     - 280 MHz
     - locked to XCLK
     - PLL_UL from ``cl_xclk``, ECLKSYNCB
     - bank 7 edge clock
     - IDDR71B ECLK, camera CLKDIVF
   * - pixel
     - ``clk_pixel``
     - 80 MHz
     - set by the word alignment slips
     - CLKDIVF /3.5 of the camera edge clock
     - global
     - receiver pixel side, capture writer, capture FIFO write side, IDDR71B SCLK
   * - command edge
     - ``clk_command_edge``, ``command_pll_out``
     - 240 MHz
     - locked to the oscillator
     - PLL_UR from ``clk_osc``, ECLKSYNCB
     - bank 2 edge clock
     - ODDRX2F ECLK, command CLKDIVF
   * - processing
     - ``clk_proc``
     - 120 MHz
     - every other command edge
     - CLKDIVF /2 of the command edge clock
     - global
     - core, receiver processing side, register demultiplexer, camera control, capture register group, telemetry builder, ODDRX2F SCLK
   * - RGMII transmit
     - ``clk_rgmii_tx``
     - 125 MHz
     - locked to the oscillator
     - PLL_LL CLKOP from ``osc_clk``
     - global
     - MAC transmit side and its receive calibration, stack, register protocol, readout FIFO read side, TXC, TX_CTL and TXD ODDRX1F
   * - RGMII receive
     - ``eth_rxc``
     - 125 MHz, timed at 138.89 MHz (7.2 ns, the minimum period of RGMII version 2.0)
     - free, the PHY's
     - PHY RXC on G2
     - global
     - MAC receiver, receive FIFO write side, RX_CTL and RXD IDDRX1F
   * - SDRAM
     - ``clk_sdram``
     - 133.33 MHz
     - locked to the oscillator
     - PLL_LR CLKOP from ``clk_osc``
     - global
     - SDRAM controller, store, capture FIFO read side, readout FIFO write side, SDRAM I/O registers
   * - SDRAM forward
     - ``clk_sdram_forward``
     - 133.33 MHz
     - 0.75 ns behind ``clk_sdram``
     - PLL_LR CLKOS
     - global
     - ``sdram_clk`` ODDRX1F

The Net column names every net of the routed design that carries the clock,
so that the crossing check can assign each clock pin to its clock. The
processing clock is the divided command edge clock, so the command link's
ODDRX2F take their words from the processing domain without a crossing, and
the pixel clock is the divided camera edge clock, so the IDDR71B hand their
words to the pixel domain without one. Only the last-word synchronizer uses
the falling edge of the processing clock. Its retiming register is a
half-cycle path inside the domain, which nextpnr times with the domain.

Seven global buffers are used. The PHY's receive clock and XCLK come from
outside and drift freely against the oscillator, and the three PLLs on the
oscillator are not related in phase either, so every pair of clocks in the
table is treated as asynchronous. No timing constraint relates two clocks,
and nextpnr reports the paths between them as cross-domain paths without a
requirement. Their bounds are the crossing table's.

PLLs
~~~~

Every PLL takes its feedback from CLKOP. The phase detector frequencies are at
least 3.125 MHz and the VCOs lie within 400 to 800 MHz.

======  ==================  =====================  ========  =========  =========  =========  ===============================================
PLL     BEL                 Input                  CLKI_DIV  PFD        CLKFB_DIV  VCO        Outputs
======  ==================  =====================  ========  =========  =========  =========  ===============================================
UL      X1/Y4/EHXPLL_UL     cl_xclk, 80 MHz        2         40 MHz     7          560 MHz    CLKOP /2, 280 MHz
UR      X125/Y4/EHXPLL_UR   clk_osc, 25 MHz        5         5 MHz      48         720 MHz    CLKOP /3, 240 MHz
LL      X2/Y94/EHXPLL_LL    osc_clk, 25 MHz        1         25 MHz     5          625 MHz    CLKOP /5, 125 MHz
LR      X124/Y94/EHXPLL_LR  clk_osc, 25 MHz        3         8.33 MHz   16         666.7 MHz  CLKOP /5, 133.33 MHz; CLKOS /5, 0.75 ns behind
======  ==================  =====================  ========  =========  =========  =========  ===============================================

PLL_LL drives CLKOP only, and TXC leaves from it with the data. The lag of
CLKOS on PLL_LR (CLKOS_CPHASE 4, CLKOS_FPHASE 4) is derived in the chapter
"I/O timing", section "SDRAM". The step size behind it is assumed. The PLLs run with
RST tied low and lock again by themselves when their input returns. Each LOCK
output goes to the reset controller, and the lock of PLL_UL also goes to frame
control as ``cam_pll_lock``.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

Both edge clock banks start in the same way, so that every CLKDIVF, IDDR71B and
ODDRX2F of a bank leaves reset on the same edge clock edge. The reset
controller holds the CLKDIVF and the gearing cells in reset until the bank's
PLL has been locked for 256 oscillator cycles, stops the ECLKSYNCB for five
oscillator cycles, releases the gearing reset while the edge clock is stopped,
and restarts the edge clock five cycles later. A loss of lock returns the bank
to the start of the sequence. The pixel and processing clocks therefore stop
while their PLL is unlocked and for about 10.6 us after it locks again. The
pixel domain slips the camera CLKDIVF with ALIGNWD to find the word boundary.
These are the clock control rows of the crossing table. They act on a
stopped clock or move the divider by one edge clock cycle, so their delay is
not bounded.

Resets
------

The reset controller (``u_resets``) runs on the oscillator clock, which
depends on no PLL, and gives each domain its own reset. A domain's reset is
asserted at once, through the asynchronous set of three stage registers, when
its oscillator-domain hold is high, when its PLL unlocks or when a register
reset pulse for it arrives. It is released on the third rising edge of the
domain's own clock after all three have ended.

=================  ==================  ===================================================  ================  ==============================================================================================================
Reset              Clock               Asserted by                                          RESET_REQUEST     Clears
=================  ==================  ===================================================  ================  ==============================================================================================================
``rst_pixel``      ``clk_pixel``       power-on, PLL_UL unlocked, bank 7 start-up           bit 1             receiver pixel side, capture writer; with the other side's reset, the pixel sides of the pixel and capture FIFOs and of the trim handshake
``rst_proc``       ``clk_proc``        power-on, PLL_UR unlocked, bank 2 start-up           bit 0             core, receiver processing side, register demultiplexer, camera control, capture register group, telemetry builder, slave side of the register crossing
``rst_rgmii_tx``   ``clk_rgmii_tx``    power-on, PLL_LL unlocked, Ethernet pulse            bit 3             MAC transmit side, stack, register protocol, PHY reset pin, readout FIFO read side, TX_CTL and TXD ODDRX1F
``rst_rgmii_rx``   ``eth_rxc``         power-on, PLL_LL unlocked, Ethernet pulse            bit 3             MAC receiver, receive FIFO write side, RX_CTL and RXD IDDRX1F
``rst_sdram``      ``clk_sdram``       power-on, PLL_LR unlocked                            bit 2             SDRAM controller, store, capture FIFO read side, readout FIFO write side, SDRAM I/O registers
=================  ==================  ===================================================  ================  ==============================================================================================================

=================================  ==============================  ======================
Timing                             Cycles                          Time
=================================  ==============================  ======================
power-on hold after configuration  4,096 of ``clk_osc``            163.8 us
PLL lock before release            256 of ``clk_osc`` after lock   10.2 us
register reset pulse, bits 0 to 2  16 of ``clk_rgmii_tx``          128 ns
register reset pulse, bit 3        16 of ``clk_proc``              133 ns
release after the hold or a pulse  3 of the domain clock           at most 37.5 ns
edge clock stop, gearing release   5 of ``clk_osc`` each           0.2 us each
=================================  ==============================  ======================

The oscillator-domain registers start from their configuration values, so the
power-on hold needs no reset of its own. The lock settling counts only after
the power-on hold, so after configuration the holds of the RGMII and SDRAM
domains fall together, about 10.3 us after the power-on hold ends, and those
of the pixel and processing domains about twelve oscillator cycles (0.5 us)
later, at the end of their bank's start-up. The receive domain leaves reset
only on RXC edges, which a PHY held in reset need not deliver.

Register reset pulses
~~~~~~~~~~~~~~~~~~~~~

The pulses of RESET_REQUEST bits 0 to 2 (``processing_reset_pulse``,
``pixel_reset_pulse``, ``sdram_reset_pulse``) are registers of the register
protocol in the RGMII transmit domain. The pulse of bit 3
(``ethernet_reset_pulse``) is a register of the processing domain and resets
both RGMII domains. Every pulse comes straight from a register, so it cannot
glitch, and the protocol starts the pulses only after the response of the
packet that requested them has left.

Synthesis reports these paths as a logic loop. The Ethernet pulse register
asserts the RGMII transmit reset, which clears the transmit pulse registers,
whose processing pulse asserts the processing reset, which clears the Ethernet
pulse register through the register unit's reset copy. Every arc of the loop
is an asynchronous set or clear that drives its register towards its reset
value, and each domain holds its reset in the stage registers until the third
edge of its clock, so the loop settles at once. The warning is expected in
every synthesis log.

Reset copies and crossing resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit registers its own copy of its domain reset (``reset_copy``), which
follows the reset at once and ends one clock after it, so every unit of a
domain leaves reset in the same cycle. Only control state and strobes are
reset. Datapath registers are not.

Every crossing is held in reset while either of its domains is. The OR of the
two domain resets is brought into each side's clock by a reset synchronizer
of its own (two registers, asserted asynchronously), and each side of a FIFO
passes an alive flag to the other side through a two-flop synchronizer. A side
moves words only when its own and the other side's alive flags are set, so no
port takes a transfer while the logic behind it is in reset, even when the
other clock is stopped. What a reset of one domain alone does at the ports is
specified in the chapters of the units that it clears.

Clock crossings
---------------

Every path from a register or memory of one clock to a register or memory of
another clock passes one of the crossings below. The kinds are these:

* **two-flop level**: a level sampled by two registers of the destination
  clock, with no logic in front of the first;
* **toggle**: a level that changes once per event, sampled like a level, whose
  edges the destination counts or acts on;
* **handshake**: the request and acknowledge toggles of a four-phase or
  two-phase handshake, each sampled like a level;
* **held word**: a word that the sender holds while its handshake request is
  up, which the receiver takes only after the synchronized request;
* **Gray pointer**: a Gray-coded count, sampled like a level, that changes by
  one step per source cycle at most;
* **dual-clock block RAM**: a DP16KD written on one clock and read on the
  other, with no fabric path between the clocks;
* **distributed RAM**: a LUT RAM written on one clock and read without a
  clock by registers of the other;
* **reset synchronizer**: an asynchronous set or clear of stage registers that
  leave reset on their own clock;
* **clock control**: a control input of a CLKDIVF, ECLKSYNCB or gearing cell,
  or of a DELAYF packed in the IOLOGIC of an input register on another clock
  (the delay cell itself has no clock, so its controls cross nothing).

The asynchronous clock of the table stands for the PLL LOCK outputs and the
DELAYF CFLAG outputs, which no clock launches. Inputs from pins are
synchronized as their unit chapters describe and are not in this table.

Bounds
~~~~~~

A bound limits the routed delay of every path of a crossing, from the launch
clock edge to the first destination register and including the launching
register's clock to output time, or the skew between the arrivals at its
destination registers. The bounds below are those of the unit chapters where
they give one.

* A Gray pointer must arrive within the shorter of its two clock periods.
  The count changes at most once per source cycle, so bits that arrive within
  that time are sampled at the old or the new value and never at a code two
  steps away. This bound is 8.33 ns between the pixel and processing clocks,
  7.5 ns for every pointer of the SDRAM clock, 7.2 ns between the two RGMII
  clocks (the receive clock's minimum period) and 8 ns between the processing
  and RGMII transmit clocks.
* A held word must arrive within two destination periods: 25 ns into the
  pixel clock, 16.67 ns into the processing clock, 16 ns into the RGMII
  transmit clock and 15 ns into the SDRAM clock. The receiver takes the word
  no earlier than the second destination edge after its request has been
  sampled, and the word changes in the same source cycle as the request.
* The last-word toggle is sampled on both edges of the processing clock. The
  skew between the arrivals at the two first registers is bounded at 0.5 ns
  (the specification's section Command launch, "Spread"), and its delay at one
  processing period, 8.33 ns.
* The length RAM of the receive FIFO is read after the length pointer has
  crossed, so its read must settle within two transmit periods, 16 ns.
* Levels, toggles and handshake toggles have no bound. They are sampled in
  every destination cycle, so a longer route only delays the event, and the
  settling path between the two registers lies inside the destination clock,
  which nextpnr times.
* Reset synchronizers have no bound. The assertion is asynchronous and the
  release is sampled like a level by the stage registers.
* A dual-clock block RAM has no path to bound. The word is read only after
  the pointer or the record count that follows it has crossed, at least two
  destination edges after the write, and each port is timed on its own clock.
* The frame number table is read as a quasi-static word, at least 350 us
  after its write (capture chapter, "Frame numbers").
* Clock control inputs have no bound, because they act on a stopped edge
  clock or move a divider by one edge clock cycle.

The Launch and Capture columns name the registers at the two ends of each
path by the RTL file of their always block or by the glob of their cell name
in the routed design. The file is used because synthesis names many
registers after a neighbouring net. A bound is written as ``N ns delay`` or
``N ns skew`` or both, separated by a comma, or as ``none``.

Crossing check
~~~~~~~~~~~~~~

``make crossing-check`` runs ``tools/crossing_check.py`` on every seed folder
that ``make pnr-seeds`` leaves. The tool reads the crossing table and the clock
table from this document, the routed netlist that nextpnr writes with
``--write`` and the timing report that it writes with ``--report`` and
``--detailed-timing-report``. It assigns every clock pin of the netlist to a
clock of the clock table and follows the nets from every register, block RAM
port, LUT RAM and I/O register through the LUTs, carry chains, LUT RAM read
ports and unregistered multipliers to the next register inputs. Every path
that ends on a register of another clock must match a row by its two clocks,
its two ends and its kind, and every dual-clock block RAM must match a
dual-clock block RAM row. A path into an asynchronous set or clear matches
only a reset synchronizer row, and every other path only a row of another
kind. Rows of the two-flop level, toggle, handshake and Gray pointer kinds
must reach their first register without logic. The check fails on an
unlisted path, on a row that no path matches, on a row that does not parse,
on a clock net that the clock table does not name, on a cell type that it does
not know, on a missing file or report section and on a bound that is
exceeded.

The detailed report gives, for every register input, the arrival time of
each clock that reaches it, from the launching clock edge. The check takes the
largest arrival at a row's destination registers as the row's delay, and the
spread of the arrivals in one delay corner (the latest against the latest, the
earliest against the earliest, whichever spread is larger) as its skew. The
report does not say which clock an arrival belongs to, so where a destination is
reached from its own clock as well (a held word behind a load enable), the
largest arrival of either is taken, which can only overstate the delay. The
nextpnr timing model has no arc from the write clock of a LUT RAM to its
output, so the figure of a distributed RAM row covers the read path from the
address to the register and not the write.

On the routed image of ``eeff80a`` (``make crossing-check`` on seeds 1 to 4,
2026-12-23) the check found 484 crossing paths and 65 dual-clock block RAMs on
every seed. Each path and each RAM matched its row, every row matched, and no
bound was exceeded. The table gives the bounded rows in nanoseconds, the delay
and, for the last-word toggle, the skew. The smallest margin is that of the
last-word toggle's skew on seed 3, 0.43 ns against 0.5 ns, where its two first
registers were placed 0.43 ns of route apart. Nothing in the flow keeps them
together, so the skew depends on the seed. The delays lie between 0.92 and
5.40 ns, far inside their bounds. The rows without a bound reached at most
5.16 ns (the crossing resets into the SDRAM clock on seed 3), and the PLL lock
rows have no figure, because nextpnr does not time a LOCK output. The check
took 40 s for the four seeds.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - pixel FIFO write pointer, write alive flag, ``fifo_overflow``
     - 8.33 ns delay
     - 1.68
     - 1.38
     - 1.32
     - 1.38
   * - pixel FIFO read pointer, read alive flag
     - 8.33 ns delay
     - 1.34
     - 1.39
     - 1.20
     - 1.13
   * - ``frame_errors`` count
     - 8.33 ns delay
     - 1.32
     - 1.42
     - 1.33
     - 1.34
   * - held trims and realign
     - 25 ns delay
     - 2.22
     - 2.89
     - 2.56
     - 2.01
   * - last-word toggle
     - 8.33 ns delay, 0.5 ns skew
     - 1.34, 0.20
     - 0.92, 0.01
     - 1.37, 0.43
     - 1.16, 0.00
   * - capture FIFO write pointer, write alive flag
     - 7.5 ns delay
     - 1.32
     - 1.60
     - 1.92
     - 1.53
   * - capture FIFO read pointer, read alive flag
     - 7.5 ns delay
     - 1.21
     - 1.25
     - 1.73
     - 1.43
   * - capture request word
     - 15 ns delay
     - 1.66
     - 2.08
     - 3.32
     - 1.97
   * - capture report word
     - 16.67 ns delay
     - 3.82
     - 2.61
     - 4.30
     - 3.05
   * - readout record count, write alive flag
     - 7.5 ns delay
     - 1.43
     - 1.35
     - 1.73
     - 1.80
   * - readout taken counts, read alive flag
     - 7.5 ns delay
     - 1.90
     - 1.87
     - 1.62
     - 1.46
   * - telemetry FIFO write pointer, write alive flag, drop toggle
     - 8 ns delay
     - 1.37
     - 1.48
     - 1.16
     - 1.18
   * - telemetry FIFO read pointer, read alive flag
     - 8 ns delay
     - 1.33
     - 1.38
     - 1.28
     - 1.52
   * - register address, write data, direction
     - 16.67 ns delay
     - 1.72
     - 1.87
     - 1.59
     - 1.67
   * - register read data and error
     - 16 ns delay
     - 2.14
     - 2.17
     - 2.18
     - 2.02
   * - receive FIFO length write pointer
     - 7.2 ns delay
     - 1.41
     - 1.14
     - 1.39
     - 1.14
   * - receive FIFO byte and length read pointers
     - 7.2 ns delay
     - 1.36
     - 1.42
     - 1.34
     - 1.32
   * - receive FIFO lengths
     - 16 ns delay
     - 4.97
     - 5.40
     - 4.89
     - 5.13
   * - receive event counts
     - 7.2 ns delay
     - 1.34
     - 1.42
     - 1.38
     - 1.55

A routed copy of the image whose top level gates ``cam_aligned`` with the
pixel-domain ``capture_sof`` failed the check with an unlisted crossing from
``cl_receiver.sv`` to ``wfs_regs.sv``, and with logic in front of the
activity synchronizer (seed 1, 2026-12-23). So did a copy of the routed seed 1
netlist in which a LUT input of frame control was joined to the framer's
``aligned`` register, and a copy of this table with the last-word skew bound
set to 0.1 ns.

``make crossing-check-test`` routes a two-clock test pair (in
``tests/cases/crossings``) and requires the check to pass on it, and to fail
with a planted direct path between the clocks, with a skew bound made smaller
in a copy of the table, with a row that does not parse, with a report written
without ``--detailed-timing-report`` and with a missing folder. It takes about
10 s.

Logic depth between units
~~~~~~~~~~~~~~~~~~~~~~~~~

The former ``make crossings`` target counted the logic levels on the deepest
path between every pair of unit instances of the synthesized image against a
bound of three. It failed on every netlist it was run on (76 of 324 pairs
above three levels at ``8f63fda``), most of those pairs lie inside the
processing domain, and it saw neither clocks nor synchronizers. Paths between
units of one clock are timed by nextpnr against their clock on every seed,
and the processing domain's depth is bounded at eight levels by
``make ooc-units``, so the target guarded nothing that a closed image does not
already show. ``make crossings`` now runs the crossing check above.
``tools/logic_depth.py --between-units 2`` still reports the depths for anyone
who plans a pipeline stage between units.

Crossing table
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 16 10 8

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Kind
     - Bound
   * - PLL lock into the reset controller
     - asynchronous
     - oscillator
     - ``pll_*``
     - ``reset_control.sv``
     - two-flop level
     - none
   * - PLL unlocked, domain reset
     - asynchronous
     - pixel, processing, RGMII transmit, RGMII receive, SDRAM
     - ``pll_*``
     - ``reset_control.sv``
     - reset synchronizer
     - none
   * - oscillator-domain hold, domain reset
     - oscillator
     - pixel, processing, RGMII transmit, RGMII receive, SDRAM
     - ``reset_control.sv``
     - ``reset_control.sv``
     - reset synchronizer
     - none
   * - register reset pulses, bits 0 to 2
     - RGMII transmit
     - pixel, processing, SDRAM
     - ``regbus.sv``
     - ``reset_control.sv``
     - reset synchronizer
     - none
   * - Ethernet reset pulse
     - processing
     - RGMII transmit, RGMII receive
     - ``regbus_ethernet_pulse.sv``
     - ``reset_control.sv``
     - reset synchronizer
     - none
   * - edge clock stop and divider reset
     - oscillator
     - camera edge, command edge
     - ``reset_control.sv``
     - ``camera_eclk_sync``, ``camera_clock_divider``, ``command_eclk_sync``, ``command_clock_divider``
     - clock control
     - none
   * - gearing reset of the IDDR71B
     - oscillator
     - pixel
     - ``reset_control.sv``
     - ``cl_x*``
     - clock control
     - none
   * - gearing reset of the ODDRX2F
     - oscillator
     - processing
     - ``reset_control.sv``
     - ``cmd_*``
     - clock control
     - none
   * - word alignment slip (ALIGNWD)
     - pixel
     - camera edge
     - ``rx_framer.sv``
     - ``camera_clock_divider``
     - clock control
     - none
   * - camera PLL lock (``cam_pll_lock``)
     - asynchronous
     - processing
     - ``pll_camera``
     - ``frame_control.sv``
     - two-flop level
     - none
   * - lane delay CFLAG
     - asynchronous
     - pixel
     - ``cl_x*``
     - ``rx_bit_sync.sv``
     - two-flop level
     - none
   * - pixel FIFO write pointer, write alive flag, ``fifo_overflow``
     - pixel
     - processing
     - ``rx_pixel_fifo.sv``
     - ``rx_bit_sync.sv``
     - Gray pointer
     - 8.33 ns delay
   * - pixel FIFO read pointer, read alive flag
     - processing
     - pixel
     - ``rx_pixel_fifo.sv``
     - ``rx_bit_sync.sv``
     - Gray pointer
     - 8.33 ns delay
   * - pixel FIFO words
     - pixel
     - processing
     - ``u_receiver.u_fifo.*``
     - ``u_receiver.u_fifo.*``
     - dual-clock block RAM
     - none
   * - ``frame_errors`` count
     - pixel
     - processing
     - ``rx_status_sync.sv``
     - ``rx_bit_sync.sv``
     - Gray pointer
     - 8.33 ns delay
   * - ``aligned``
     - pixel
     - processing
     - ``rx_framer.sv``
     - ``rx_bit_sync.sv``
     - two-flop level
     - none
   * - trim, realign and scan request
     - processing
     - pixel
     - ``rx_control_sync.sv``
     - ``rx_bit_sync.sv``
     - handshake
     - none
   * - trim, realign and scan acknowledge
     - pixel
     - processing
     - ``rx_control_sync.sv``
     - ``rx_bit_sync.sv``
     - handshake
     - none
   * - held trims, realign, scan start, abort, frames per tap, apply and skip
     - processing
     - pixel
     - ``rx_control_sync.sv``
     - ``rx_control_sync.sv``
     - held word
     - 25 ns delay
   * - eye scan result request
     - pixel
     - processing
     - ``rx_scan_sync.sv``
     - ``rx_bit_sync.sv``
     - handshake
     - none
   * - eye scan result acknowledge
     - processing
     - pixel
     - ``rx_scan_sync.sv``
     - ``rx_bit_sync.sv``
     - handshake
     - none
   * - held eye scan result (status and four windows, 109 bits)
     - pixel
     - processing
     - ``rx_scan_sync.sv``
     - ``rx_scan_sync.sv``
     - held word
     - 16.7 ns delay
   * - calibration table
     - processing
     - pixel
     - ``u_receiver.u_table.*``
     - ``u_receiver.u_table.*``
     - dual-clock block RAM
     - none
   * - receiver crossing resets
     - pixel, processing
     - processing, pixel
     - ``reset_control.sv``, ``reset_copy.sv``
     - ``rx_reset_sync.sv``
     - reset synchronizer
     - none
   * - last-word toggle (``last_toggle``)
     - pixel
     - processing
     - ``rx_pixel_fifo.sv``
     - ``frame_control.sv``
     - toggle
     - 0.5 ns skew, 8.33 ns delay
   * - pixel clock activity (``pixel_toggle``)
     - pixel
     - processing
     - ``cl_receiver.sv``
     - ``frame_control.sv``
     - toggle
     - none
   * - capture FIFO write pointer, write alive flag
     - pixel
     - SDRAM
     - ``capture_fifo.sv``
     - ``capture_bit_sync.sv``
     - Gray pointer
     - 7.5 ns delay
   * - capture FIFO read pointer, read alive flag
     - SDRAM
     - pixel
     - ``capture_fifo.sv``
     - ``capture_bit_sync.sv``
     - Gray pointer
     - 7.5 ns delay
   * - capture FIFO entries
     - pixel
     - SDRAM
     - ``u_capture.u_fifo.*``
     - ``u_capture.u_fifo.*``
     - dual-clock block RAM
     - none
   * - capture enable and generation
     - SDRAM
     - pixel
     - ``capture_store.sv``
     - ``capture_bit_sync.sv``
     - two-flop level
     - none
   * - request word, report and calibration result toggles
     - processing, SDRAM
     - SDRAM, processing
     - ``capture_word_sync.sv``
     - ``capture_bit_sync.sv``
     - handshake
     - none
   * - capture request word
     - processing
     - SDRAM
     - ``capture_word_sync.sv``
     - ``capture_word_sync.sv``
     - held word
     - 15 ns delay
   * - capture report word, SDRAM calibration results (130 bits)
     - SDRAM
     - processing
     - ``capture_word_sync.sv``
     - ``capture_word_sync.sv``
     - held word
     - 16.67 ns delay
   * - SDRAM DQ DELAYF CFLAG, one per byte lane
     - asynchronous
     - SDRAM
     - ``*dq_buffer*``
     - ``sdram_calibration.sv``
     - two-flop level
     - none
   * - frame number table
     - processing
     - SDRAM
     - ``u_capture.number_table*``
     - ``u_capture.*``
     - distributed RAM
     - none
   * - readout record count, write alive flag
     - SDRAM
     - RGMII transmit
     - ``readout_fifo.sv``
     - ``capture_bit_sync.sv``
     - Gray pointer
     - 7.5 ns delay
   * - readout taken counts, read alive flag
     - RGMII transmit
     - SDRAM
     - ``readout_fifo.sv``
     - ``capture_bit_sync.sv``
     - Gray pointer
     - 7.5 ns delay
   * - readout FIFO words
     - SDRAM
     - RGMII transmit
     - ``u_capture.u_readout.*``
     - ``u_capture.u_readout.*``
     - dual-clock block RAM
     - none
   * - capture crossing resets
     - pixel, processing, RGMII transmit, SDRAM
     - SDRAM
     - ``reset_control.sv``, ``reset_copy.sv``
     - ``capture_reset_sync.sv``
     - reset synchronizer
     - none
   * - capture crossing resets, other sides
     - SDRAM
     - pixel, processing, RGMII transmit
     - ``reset_control.sv``
     - ``capture_reset_sync.sv``
     - reset synchronizer
     - none
   * - telemetry FIFO write pointer, write alive flag, drop toggle
     - processing
     - RGMII transmit
     - ``net_telemetry_fifo.sv``
     - ``net_bit_sync.sv``
     - Gray pointer
     - 8 ns delay
   * - telemetry FIFO read pointer, read alive flag
     - RGMII transmit
     - processing
     - ``net_telemetry_fifo.sv``
     - ``net_bit_sync.sv``
     - Gray pointer
     - 8 ns delay
   * - telemetry FIFO memory
     - processing
     - RGMII transmit
     - ``u_stack.u_telemetry_fifo.*``
     - ``u_stack.u_telemetry_fifo.*``
     - dual-clock block RAM
     - none
   * - telemetry on (TLM_CONTROL bit 0)
     - RGMII transmit
     - processing
     - ``net_registers.sv``
     - ``net_bit_sync.sv``
     - two-flop level
     - none
   * - telemetry FIFO resets
     - processing, RGMII transmit
     - RGMII transmit, processing
     - ``reset_copy.sv``, ``reset_control.sv``
     - ``net_reset_sync.sv``
     - reset synchronizer
     - none
   * - register request and acknowledge
     - RGMII transmit, processing
     - processing, RGMII transmit
     - ``regbus_crossing.sv``
     - ``regbus_bit_sync.sv``
     - handshake
     - none
   * - register address, write data, direction
     - RGMII transmit
     - processing
     - ``regbus_crossing.sv``
     - ``regbus_crossing.sv``
     - held word
     - 16.67 ns delay
   * - register read data and error
     - processing
     - RGMII transmit
     - ``regbus_crossing.sv``
     - ``regbus_crossing.sv``
     - held word
     - 16 ns delay
   * - Ethernet reset request
     - RGMII transmit
     - processing
     - ``regbus.sv``
     - ``regbus_bit_sync.sv``
     - two-flop level
     - none
   * - processing reset for the reset count
     - processing
     - RGMII transmit
     - ``reset_copy.sv``
     - ``regbus_bit_sync.sv``
     - two-flop level
     - none
   * - register crossing resets
     - processing, RGMII transmit
     - RGMII transmit, processing
     - ``reset_copy.sv``, ``reset_control.sv``
     - ``regbus_reset_sync.sv``
     - reset synchronizer
     - none
   * - receive FIFO length write pointer
     - RGMII receive
     - RGMII transmit
     - ``eth_rx_fifo.sv``
     - ``eth_bit_sync.sv``
     - Gray pointer
     - 7.2 ns delay
   * - receive FIFO byte and length read pointers
     - RGMII transmit
     - RGMII receive
     - ``eth_rx_fifo.sv``
     - ``eth_bit_sync.sv``
     - Gray pointer
     - 7.2 ns delay
   * - receive FIFO bytes
     - RGMII receive
     - RGMII transmit
     - ``u_mac.u_fifo.bytes*``
     - ``u_mac.u_fifo.bytes*``
     - dual-clock block RAM
     - none
   * - receive FIFO lengths
     - RGMII receive
     - RGMII transmit
     - ``u_mac.u_fifo.lengths*``
     - ``eth_rx_fifo.sv``
     - distributed RAM
     - 16 ns delay
   * - receive event counts, intact test frames, frames dropped behind the receive gate
     - RGMII receive
     - RGMII transmit
     - ``eth_mac.sv``
     - ``eth_bit_sync.sv``
     - Gray pointer
     - 7.2 ns delay
   * - receive gate, pairing and drop counting
     - RGMII transmit
     - RGMII receive
     - ``eth_rgmii_calibration.sv``
     - ``eth_bit_sync.sv``
     - two-flop level
     - none
   * - receive delay end flag (CFLAG)
     - asynchronous
     - RGMII transmit
     - ``eth_rx_ctl*``, ``eth_rxd*``
     - ``eth_bit_sync.sv``
     - two-flop level
     - none
   * - receive delay controls (LOADN, MOVE, DIRECTION)
     - RGMII transmit
     - RGMII receive
     - ``eth_rgmii_calibration.sv``
     - ``eth_rx_ctl*``, ``eth_rxd*``
     - clock control
     - none
   * - in-band link status
     - RGMII receive
     - RGMII transmit
     - ``eth_rx.sv``
     - ``eth_bit_sync.sv``
     - two-flop level
     - none
   * - MAC crossing resets
     - RGMII transmit, RGMII receive
     - RGMII receive, RGMII transmit
     - ``reset_control.sv``
     - ``eth_reset_sync.sv``
     - reset synchronizer
     - none
