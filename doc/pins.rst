Pins and banks
==============

The image uses 108 of the 205 user pins of the CABGA381 package. The camera
and the command link sit on the left and right banks at 2.5 V, because only
the A pads of those banks have true LVDS output drivers and edge clocks. SDRAM
takes the two top banks, RGMII and the board oscillator take bank 6, and the
status pins take bank 3, all at 3.3 V. The configuration bank 8 carries no
user signal.

=====  ======  ===========  ==============================================
Bank   VCCIO   Pins used    Contents
=====  ======  ===========  ==============================================
0      3.3 V   25 of 27     SDRAM DQ 15:0, DQM 1:0, A 6:0
1      3.3 V   32 of 33     SDRAM DQ 31:16, DQM 3:2, A 12:7, BA, clock, control
2      2.5 V   8 of 34      command link, four LVDS pairs
3      3.3 V   5 of 33      LEDs, loop-open
6      3.3 V   16 of 33     RGMII, MDC, MDIO, PHY reset, oscillator
7      2.5 V   22 of 32     Camera Link, eleven LVDS pairs
8      3.3 V   0 of 13      configuration only
=====  ======  ===========  ==============================================

Every LVDS signal takes a pair (15 pairs, 30 pins) and every other signal one
pin (78 pins), so the routed design has 93 I/O cells. The count of 108 is below
the requirements' estimate of about 119 and close to the plan's 110. The free
pins of the top banks are A6, B6 and A19. The dedicated inputs of PLL_UR and PLL_LR (C18/D17, U16/T17) and the VREF
pins are left free.

Pin table
---------

The table below and the pin block of the LPF are produced by
``tools/pinplan.py`` from the Trellis database of the LFE5U-85F. The script
also checks the plan. An LVDS signal must have its true side on an A or C pad
and its complement free, a true LVDS output must sit on an A pad of a left or
right bank at 2.5 V, an IDDR71B input must sit on an A or C pad, no pin may be
used twice, and the clock inputs must be on the pads whose function the plan
names. LVDS pairs are given as true/complement.

===============  =====  ===============================================================  ====  =====  ========  =============================
Port             Dir    Pins, low bit first                                              Bank  VCCIO  IO_TYPE   Cell
===============  =====  ===============================================================  ====  =====  ========  =============================
osc_clk          in     P3                                                               6     3.3    LVCMOS33  PLL_LL CLKI and global buffer
cl_xclk          in     A4/A5                                                            7     2.5    LVDS      PLL_UL CLKI
cl_x[3:0]        in     B5/C5 A3/B3 C3/D3 E5/F5                                          7     2.5    LVDS      DELAYF, IDDR71B
cl_sertfg        in     D2/E1                                                            7     2.5    LVDS      input buffer
cl_cc[3:0]       out    A2/B1 C1/D1 H4/G5 G3/F3                                          7     2.5    LVDS      true LVDS output
cl_sertc         out    C4/B4                                                            7     2.5    LVDS      true LVDS output
cmd_clk          out    D18/E17                                                          2     2.5    LVDS      ODDRX2F
cmd_data[2:0]    out    F17/G18 H18/H17 K16/K17                                          2     2.5    LVDS      ODDRX2F
sdram_clk        out    B13                                                              1     3.3    LVCMOS33  ODDRX1F
sdram_cke        out    C13                                                              1     3.3    LVCMOS33  OFS1P3DX
sdram_cs_n       out    D13                                                              1     3.3    LVCMOS33  OFS1P3BX
sdram_ras_n      out    E13                                                              1     3.3    LVCMOS33  OFS1P3BX
sdram_cas_n      out    A14                                                              1     3.3    LVCMOS33  OFS1P3BX
sdram_we_n       out    C14                                                              1     3.3    LVCMOS33  OFS1P3BX
sdram_ba[1:0]    out    A12 A13                                                          1     3.3    LVCMOS33  OFS1P3DX
sdram_a[6:0]     out    C10 A9 B10 A10 A11 B11 C11                                       0     3.3    LVCMOS33  OFS1P3DX
sdram_a[12:7]    out    D11 E11 B12 C12 D12 E12                                          1     3.3    LVCMOS33  OFS1P3DX
sdram_dqm[1:0]   out    C8 B9                                                            0     3.3    LVCMOS33  OFS1P3BX
sdram_dqm[3:2]   out    D14 C16                                                          1     3.3    LVCMOS33  OFS1P3BX
sdram_dq[15:0]   inout  E6 D6 E7 D7 C6 C7 E8 D8 B8 A7 A8 D9 E9 C9 D10 E10                0     3.3    LVCMOS33  BB
sdram_dq[31:16]  inout  E14 A15 B15 C15 D15 E15 A16 B16 D16 B17 C17 A17 B18 A18 B19 B20  1     3.3    LVCMOS33  BB
eth_txc          out    M4                                                               6     3.3    LVCMOS33  ODDRX1F
eth_tx_ctl       out    N5                                                               6     3.3    LVCMOS33  ODDRX1F
eth_txd[3:0]     out    N4 P5 N3 M3                                                      6     3.3    LVCMOS33  ODDRX1F
eth_rxc          in     G2                                                               6     3.3    LVCMOS33  primary clock
eth_rx_ctl       in     J5                                                               6     3.3    LVCMOS33  DELAYF, IDDRX1F
eth_rxd[3:0]     in     K3 K2 J1 H1                                                      6     3.3    LVCMOS33  DELAYF, IDDRX1F
eth_mdc          out    L3                                                               6     3.3    LVCMOS33  output buffer
eth_mdio         inout  L2                                                               6     3.3    LVCMOS33  BB
eth_rst_n        out    N2                                                               6     3.3    LVCMOS33  output buffer
led[3:0]         out    N19 N20 P19 P18                                                  3     3.3    LVCMOS33  output buffer
loop_open        out    P20                                                              3     3.3    LVCMOS33  output buffer
===============  =====  ===============================================================  ====  =====  ========  =============================

The camera inputs use the on-chip 100 ohm differential termination
(DIFFRESISTOR=100), so the board needs none. SDRAM and RGMII outputs are set
to 8 mA with fast slew, the status pins to 4 mA with slow slew. These drive
settings are assumed figures until the board is known.

TXC leaves with TX_CTL and TXD, so the PHY's transmit delay must be on. The
board straps it on, or the build names the PHY register and value that turn it
on (``PHY_TX_DELAY_REGISTER`` and ``PHY_TX_DELAY_VALUE`` of ``wfs_top``), and
the MAC writes them over MDIO after every PHY reset. The image as built assumes
the strap.

XCLK is on the dedicated input pair of PLL_UL and feeds nothing else. The four
data pairs X0 to X3 are on C pads, which carry IDDR71B gearing, and leave the
A/B pairs free for the five camera outputs. Every data pair passes a DELAYF in
USER_DEFINED mode before its IDDR71B, so each lane has its own delay trim
driven by the receiver.

Notes on the tools
------------------

nextpnr 0.11 ignores two kinds of constraint without a message. ``BANK n
VCCIO`` lines in the LPF have no effect, because the bank voltage is derived
from the I/O standards placed in the bank. ``LOCATE`` in the LPF and ``LOC``
attributes have no effect on cells other than I/O. The PLLs are therefore
pinned by ``BEL`` attributes in ``wfs_top``. After routing,
``tools/pinplan.py --config --routed`` checks the bank voltages in the
configuration and the site of every port's I/O cell against this plan.

nextpnr packs a DELAYF in front of an IDDR71B when the DELAYF input comes
straight from a top-level port and nothing else loads that port. It stops with
"IDDR71B 'x' D input must be connected only to a top level input" when the pad
also feeds other logic, such as XCLK feeding a PLL, and with "DELAYF 'x' must
be connected directly to top level input or output" when the port also feeds
fabric. An IDDR71B on a B or D pad stops with "IDDR71B 'x' can only be used at
'A' or 'C' locations".

Clocks
======

The oscillator (25 MHz, an assumed board figure) enters on P3, the dedicated
input of PLL_LL, which it reaches over the dedicated path. The same pad also
drives a global buffer (DCCA ``osc_global_buffer``) through the fabric, and
that net, ``clk_osc``, feeds PLL_UR, PLL_LR and the reset controller. The
camera clock XCLK feeds PLL_UL alone. The PHY receive clock enters on G2, the
primary clock pin PCLKT6_1.

PLLs
----

Every PLL takes its feedback from CLKOP, so the output is the phase detector
frequency times CLKFB_DIV, and the VCO runs at the output times CLKOP_DIV. All
four phase detector frequencies are at least 3.125 MHz and all VCOs lie within
400 to 800 MHz.

======  ==================  =====================  ========  =========  =========  =========  ===============================
PLL     BEL                 Input                  CLKI_DIV  PFD        CLKFB_DIV  VCO        Outputs
======  ==================  =====================  ========  =========  =========  =========  ===============================
UL      X1/Y4/EHXPLL_UL     cl_xclk, 80 MHz        2         40 MHz     7          560 MHz    CLKOP /2, 280 MHz
UR      X125/Y4/EHXPLL_UR   clk_osc, 25 MHz        5         5 MHz      48         720 MHz    CLKOP /3, 240 MHz
LL      X2/Y94/EHXPLL_LL    osc_clk, 25 MHz        1         25 MHz     5          625 MHz    CLKOP /5, 125 MHz
LR      X124/Y94/EHXPLL_LR  clk_osc, 25 MHz        3         8.33 MHz   16         666.7 MHz  CLKOP /5, 133.33 MHz; CLKOS /5, 133.33 MHz, 0.75 ns later
======  ==================  =====================  ========  =========  =========  =========  ===============================

PLL_LL drives only CLKOP, from which TXC, TX_CTL and TXD leave. CLKOS of
PLL_LR trails its CLKOP by half a VCO period, 0.75 ns (CLKOP_CPHASE 4,
CLKOS_CPHASE 4, CLKOS_FPHASE 4). The PLLs run with
their RST inputs tied low and re-acquire by themselves after their input
returns. Their LOCK outputs go to the reset controller, and the PLL_UL lock also
goes to the core as ``cam_pll_lock``.

Clock nets
----------

==================  ==========  ================================  =================  ===============================================
Net                 Frequency   Source                            Network            Loads
==================  ==========  ================================  =================  ===============================================
clk_osc             25 MHz      DCCA from osc_clk                 global             reset controller, PLL_UR, PLL_LR
clk_camera_edge     280 MHz     PLL_UL, ECLKSYNCB of bank 7       bank 7 edge clock  IDDR71B ECLK, CLKDIVF
clk_pixel           80 MHz      CLKDIVF /3.5, bank 7              global             receiver pixel side, IDDR71B SCLK
clk_command_edge    240 MHz     PLL_UR, ECLKSYNCB of bank 2       bank 2 edge clock  ODDRX2F ECLK, CLKDIVF
clk_proc            120 MHz     CLKDIVF /2, bank 2                global             core, receiver processing side, ODDRX2F SCLK
clk_rgmii_tx        125 MHz     PLL_LL CLKOP                      global             TXC, TX_CTL and TXD ODDRX1F
eth_rxc             125 MHz     PHY, pin G2, timed at 138.89 MHz  global             RX_CTL and RXD IDDRX1F, receive register
clk_sdram           133.33 MHz  PLL_LR CLKOP                      global             SDRAM I/O registers
clk_sdram_forward   133.33 MHz  PLL_LR CLKOS, 0.75 ns later       global             sdram_clk ODDRX1F
==================  ==========  ================================  =================  ===============================================

Seven global buffers are used. Every net of the table carries a FREQUENCY
constraint in the LPF, and the board inputs osc_clk, cl_xclk and eth_rxc carry
it on the port.

The SDRAM clock leaves through an ODDRX1F on ``clk_sdram_forward`` with D0 = 0
and D1 = 1, so the pin carries the inverse of that clock. Because
``clk_sdram_forward`` trails ``clk_sdram`` by 0.75 ns, the rising edge at the
pin follows the ``clk_sdram`` edge that changes the command pins by
3.75 + 0.75 = 4.50 ns, plus the difference of the two output delays. The
budget of this setting is in the section "I/O timing" below.

Every SDRAM DQ pin holds its output register, its output enable register, a
DELAYF and an IDDRX1F on ``clk_sdram`` in its own IOLOGIC, and the DELAYF acts
on read data only. The delays of a byte lane share one control group, which
the read calibration sets (chapter "Start-up measurements"). The RGMII
receive inputs RX_CTL and RXD each pass a DELAYF of one common control group
before their IDDRX1F, set by the RGMII receive calibration.

The camera runs seven bits a clock on each pair, 560 Mb/s or 1.79 ns a bit.
The IDDR71B samples both edges of the 280 MHz edge clock, and CLKDIVF divides
it by 3.5 to the 80 MHz pixel clock, so one pixel clock carries one seven-bit
word. The receiver slips CLKDIVF with ALIGNWD to find the word boundary. The
IDDR71B ALIGNWD inputs are tied low.

The command link sends four bits a processing cycle on each pair. ODDRX2F
takes them on the 120 MHz processing clock and sends them on both edges of the
240 MHz edge clock, 480 Mb/s or 2.08 ns a bit. D0 leaves first, so bit 3 of
each nibble from the core goes to D0 and bit 0 to D3. The clock pair carries
the core's constant pattern 1010, which gives a 240 MHz clock whose edges
coincide with the data transitions.

Edge clock start-up
-------------------

Both edge clock banks start in the same way so that every CLKDIVF, IDDR71B and
ODDRX2F of a bank leaves reset on the same edge clock edge. The reset
controller holds CLKDIVF and the gearing cells in reset until the bank's PLL
has been locked for 256 oscillator cycles. It then stops the ECLKSYNCB for
five oscillator cycles, releases the gearing reset with the edge clock stopped,
and restarts the edge clock five cycles later. A loss of lock returns the bank
to the start of this sequence. The pixel and processing clocks therefore stop
while their PLL is unlocked and for about 10.6 us after it locks again.

Resets
======

The reset controller (``u_resets``) runs on ``clk_osc``, which is independent
of every PLL. Each domain has its own reset, asserted asynchronously and
released on the third rising edge of the domain's own clock after its
oscillator-domain hold has fallen. A PLL losing lock and a register reset
pulse assert their domains' resets at once, without waiting for the
oscillator domain.

=============  ==================  ==========================================  ==================================
Reset          Clock               Asserted by                                 RESET_REQUEST bit
=============  ==================  ==========================================  ==================================
rst_pixel      clk_pixel           power-on, PLL_UL unlocked, bank 7 start-up  bit 1
rst_proc       clk_proc            power-on, PLL_UR unlocked, bank 2 start-up  bit 0
rst_rgmii_tx   clk_rgmii_tx        power-on, PLL_LL unlocked                   bit 3
rst_rgmii_rx   eth_rxc             power-on, PLL_LL unlocked                   bit 3
rst_sdram      clk_sdram           power-on, PLL_LR unlocked                   bit 2
=============  ==================  ==========================================  ==================================

=================================  ==============================  ======================
Timing                             Cycles                          Time
=================================  ==============================  ======================
power-on hold after configuration  4,096 of clk_osc                163.8 us
PLL lock before release            256 of clk_osc after lock seen  10.2 us
register reset pulse, bits 0 to 2  16 of clk_rgmii_tx              128 ns
register reset pulse, bit 3        16 of clk_proc                  133 ns
release after a pulse              3 of the domain clock           at most 37.5 ns
edge clock stop, reset release     5 of clk_osc each               0.2 us each
=================================  ==============================  ======================

The oscillator-domain registers start from their configuration values, so the
power-on hold needs no reset input.

The register resets come from the register protocol unit (``regbus``), which
holds RESET_REQUEST. The pulses of bits 0 to 2 (``processing_reset_pulse``,
``pixel_reset_pulse``, ``sdram_reset_pulse``) are made by registers of the
RGMII transmit domain. The pulse of bit 3 (``ethernet_reset_pulse``) is made
by a register of the processing domain and resets both RGMII domains. Each
pulse asserts its domains' resets asynchronously, like an unlocked PLL, and
each domain leaves reset on the third edge of its own clock after the pulse
ends. Every pulse comes straight from a register, so it cannot glitch. The
protocol unit starts the pulses only after the response of the packet that
requested them has left, and the register protocol describes that order. An
unlocked PLL_LL resets both RGMII domains as well.

Synthesis reports these paths as a logic loop: the Ethernet pulse register of
the processing domain asserts the RGMII transmit reset, which clears the
transmit-domain pulse registers, whose processing pulse asserts the
processing reset, which (through the register unit's reset copy) clears the
Ethernet pulse register. Every arc of the loop is an asynchronous set or
clear that only drives its register towards its reset value, and each domain
holds its reset in the set stages of the reset controller until the third
edge of its clock, so the loop settles at once and cannot oscillate. The
warning is expected in every synthesis log.

What a reset of one domain alone does at the top level:

* Pixel. The receiver's pixel side is reset. The bank 7 edge clock, CLKDIVF and
  the IDDR71B cells are not reset, so the pixel clock keeps running. The
  receiver's behaviour is specified with the receiver.
* Processing. The core and the receiver's processing side are reset. The
  processing clock and the ODDRX2F serializers keep running and send what the
  core drives during reset, the clock pattern on the clock pair.
* RGMII. TX_CTL and TXD are held low by the reset of their ODDRX1F cells. TXC
  keeps running. The receive IDDRX1F cells and the receive register are
  cleared, and they leave reset only on RXC edges, which a PHY held in reset
  need not deliver.
* SDRAM. The controller clears CKE, sets DQM, drives NOP and releases DQ as
  soon as the reset is asserted, so these reach the pins on the next
  ``clk_sdram`` edge. The pin registers take their reset values one edge
  later, two edges after the reset is asserted, because their set and clear
  come from the domain reset through two flip-flops of that clock, so the
  pins change only just after a clock edge. That edge sets CS_n high and BA
  and A to 0. The SDRAM therefore sees CKE low with a NOP, which enters
  power-down (or suspends a burst under way, with DQM high), and the
  initialization leaves it by raising CKE and then precharging every bank.
  The SDRAM clock keeps running.

Pin states in reset
===================

Every external interface is driven by its controller in the image. While a
domain is in reset, and until its controller starts, its pins hold these
states. The SDRAM pins reach them on the second ``clk_sdram`` edge after the
reset is asserted.

================================  ==============================================  ==========================================
Pins                              State                                           Cell
================================  ==============================================  ==========================================
sdram_clk                         133.33 MHz, through every reset                 ODDRX1F on clk_sdram_forward, D0 = 0,
                                                                                  D1 = 1
sdram_cke                         low, high from the first cycles after the       OFS1P3DX, cleared by rst_sdram
                                  reset
sdram_cs_n, ras_n, cas_n, we_n    high, no command, then NOP through the 200 us   OFS1P3BX, set by rst_sdram
                                  power-up wait
sdram_dqm[3:0]                    high until the initialization is done           OFS1P3BX, set by rst_sdram
sdram_ba, sdram_a                 low                                             OFS1P3DX, cleared by rst_sdram
sdram_dq[31:0]                    released, the input cells are cleared, the      BB, output enable off, DELAYF and
                                  delays keep their taps until the calibration    IDDRX1F on clk_sdram, reset by
                                  loads them                                      rst_sdram
eth_txc                           125 MHz, edges with the TXD edges, through      ODDRX1F on clk_rgmii_tx, D0 = 1,
                                  every reset                                     D1 = 0
eth_tx_ctl, eth_txd[3:0]          low                                             ODDRX1F on clk_rgmii_tx, reset by
                                                                                  rst_rgmii_tx
eth_rx_ctl, eth_rxd[3:0]          not sampled, the cells are cleared, the delay   DELAYF and IDDRX1F on eth_rxc, reset by
                                  keeps its tap until the MAC loads it            rst_rgmii_rx
eth_mdc                           low                                             MDIO master
eth_mdio                          released                                        BB, output enable off
eth_rst_n                         low, PHY held in reset, and for 10 ms after     output buffer
                                  an Ethernet reset ends
cl_cc[3:0]                        0 (CAM_CC default)                              LVDS output
cl_sertc                          1, mark                                         LVDS output
================================  ==============================================  ==========================================

The timing of the SDRAM, RGMII, camera and command link pins is budgeted in
the section "I/O timing" below.

.. include:: io_timing.rst
