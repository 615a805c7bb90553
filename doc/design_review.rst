=============
Design review
=============

The plan was reviewed before design work by passes that had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements, and
more were found while the units were built and model-checked. Rows R22 to
R34 come from a review of the host-side plan and R35 to R38 from a review of
the correlator's input control, each by a pass that had only the requirements
and the changed plan. R40 to R42 were found by test and place-and-route runs.
R43 to R68 come from a review of the plan for start-up measurements of the
external interfaces, by a pass that had only the requirements and the changed
plan and worked concrete cases through it. R69 was found by a case at the
pins, R70 by the interface budgets at the RGMII clock's minimum period and
R71 by place and route. Every case that held is listed with
the fix taken in the specification and the test or run that covers it. A row whose test does not exist yet says so.

Top-level scenarios are named by their files in ``tests/cases/top``. The
register-bus cases are in ``tests/cases/regbus``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - XCLK on the PLL_UL input also feeding an IDDR71B: nextpnr stops with
       "IDDR71B D input must be connected only to a top level input".
     - high
     - Four IDDR71B on X0 to X3 only, each behind its DELAYF. XCLK drives
       PLL_UL alone. The word boundary comes from LVAL, FVAL and DVAL.
     - CI pack of the real top level; the DELAYF probe in the run records;
       scenario ``d_alignment``
   * - R2
     - Word alignment by IDDR71B or fabric rotation leaves the pixel clock
       at one of seven phases after each relock, moving the latency by up
       to 19 ns.
     - high
     - The boundary is set only by CLKDIVF ALIGNWD slips.
     - scenario ``d_alignment``: latency spread over all seven start
       positions (2.72 ns against 8.33 ns, ``make sim-ci``, 2026-12-21)
   * - R3
     - The host retries an ID after a target reset, or restarts at ID 1, and
       the target drops every packet until a power cycle.
     - high
     - A status packet is always answered with the next expected ID. ID 0
       skips the replay check. After a reset no numbered packet runs until a
       status request has been answered.
     - Murphi models of the register protocol; every case of
       ``tests/cases/regbus`` in the register unit's testbench (seeds 1 to
       3) and at the pins in the ``r_*`` scenarios
   * - R4
     - Mask and matrix swapped apart put 142 slope columns on wrong
       coefficients for a closed-loop frame.
     - medium
     - Mask and matrix form one double-buffered set, switched by one request
       at one frame start. Idle-set writes are refused while a swap pends.
     - scenario ``b_set_swap``; reconstructor unit test
   * - R5
     - Capture armed during a readout overtakes it without a flag.
     - medium
     - Arming is refused during a readout and readout during a capture.
     - capture unit tests of a readout while capturing and an arm while
       reading out; model tests of the capture outcome table; scenario
       ``i_capture``
   * - R6
     - A flat, saturated or black subimage resolves to (-4, -4) and winds
       up the integrators.
     - medium
     - Ties go to the shift nearest the centre. Edge and flat subapertures
       give zero slopes and a flag.
     - model tests; correlator and fit unit tests; scenario ``c_content``
   * - R7
     - The upgrade needs the surface contrast, but the lanes hand over only
       the minimum and neighbours.
     - medium
     - Lanes hand over the surface maximum from the first image on.
     - correlator unit test of the maximum. The upgrade is not built, so
       utilization before and after it is not recorded.
   * - R8
     - round(sum / 400) rounds ties differently in Python and RTL.
     - medium
     - m = (sum + 200) // 400 in the model and the RTL.
     - model tests; exhaustive divider check in the correlator unit test;
       scenario ``c_content``
   * - R9
     - A 16-bit integrator state loses small errors.
     - medium
     - 34-bit state with 17 fractional bits.
     - model and integrator unit tests
   * - R10
     - The integrator state wraps after seven frames of a steady large
       error, and the command jumps from +32,767 to -32,768.
     - high
     - The state is clamped to the command range after every update.
     - integrator unit test and model test of a constant error of each sign
       and its reversal
   * - R11
     - A register write that resets the processing domain clears the slave
       before its acknowledge crosses, and the master waits for ever.
     - high
     - Every register reset is a timed pulse, generated outside the domain
       and started after the answer. The bridge ends an access in a reset
       with a bus error.
     - register file unit test; scenario ``f_resets``; Murphi pipeline
       model; register unit cases ``reset_bits`` and
       ``ethernet_reset_mid_access``; scenarios
       ``r_reset_processing_by_register`` and ``v_bridge_reset`` (a write
       block that meets the reset, its re-send and the status reply)
   * - R12
     - Frames of 230 lines keep FVAL toggling, so a watchdog on frame ends
       never expires.
     - high
     - Only a complete frame (240 lines of 120 words) restarts the watchdog.
       Malformed frames are aborted before the integrators.
     - frame control unit test; scenario ``e_camera_loss``
   * - R13
     - A capture interrupted by camera loss never ends.
     - medium
     - Capture ends on loss or an abort bit and keeps the count of complete
       frames.
     - capture unit bench, a capture of 10 cut by ``camera_lost`` in frame
       3; scenario ``j_capture_cut``
   * - R14
     - A calibration table write during active video can meet the
       receiver's read of the same word on the other clock.
     - medium
     - A frame with a table write from 64 cycles before its start to its
       last pixel is not good.
     - scenario ``g_calibration``
   * - R15
     - A retry of a packet executed before an Ethernet reset carries the ID
       expected after it and runs twice.
     - high
     - The target stays unsynchronized after a reset until it answers a
       status request.
     - Murphi message model (planted fault); scenario
       ``r_retry_after_ethernet_reset`` in ``make sim-full``
   * - R16
     - A repeated status request still in flight resynchronizes a target
       reset later, and an old retry runs twice.
     - high
     - The host waits a second quiet time after the status reply.
     - Murphi message model (planted fault); scenario
       ``r_stale_status_after_reset`` in ``make sim-full``
   * - R17
     - The header stage reads only committed state and drops the next ID
       while the previous packet commits.
     - medium
     - Bypass from the execute and commit stages.
     - Murphi pipeline model (planted fault); scenario
       ``r_next_during_execution``
   * - R18
     - A complete frame spoiled by a table write opened the loop at the
       default watchdog time, because only good frames restarted it.
     - medium
     - Every complete frame restarts the watchdog. Only good frames update
       the integrators.
     - frame control unit test (fails on the old rule)
   * - R19
     - The single-cycle 144-bit mask lookup in the fit was the worst path
       of the processing clock in the full device (84 MHz).
     - medium
     - The lookup takes three registered steps.
     - fit unit test; full-device run record
   * - R20
     - The power-up calibration table was zero, so every corrected pixel was
       0 until a table was loaded.
     - medium
     - The table comes up at offset 0 and gain 1.0.
     - scenario ``h_power_up``
   * - R21
     - A 241-line frame is aborted only after its last word, so the launch
       of its first 240 lines has already started.
     - low
     - Not changed. The frame has ended when its abort marker arrives, so
       its packet leaves with the commands of its first 240 lines, the marker
       counts as a malformed and an aborted frame and sets STATUS_STICKY bit
       6, the receiver stays aligned, and a capture keeps the frame.
     - scenario ``p_frame_241_lines``
   * - R22
     - A reset of the processing or SDRAM domain in mid-record leaves half a
       telemetry datagram or readout line in its FIFO, and the sender passes
       a cut frame to the MAC.
     - high
     - The record FIFOs commit whole records only, a record cut by a reset
       is never committed, and the senders copy a whole record into their
       own buffer before they ask the transmit arbiter.
     - stack unit tests ``record_cut``, ``telemetry_reset`` and ``readout_records``; capture unit test of an SDRAM reset in mid-record
   * - R23
     - A processing reset ends a running capture and clears its count, so
       the frames already stored cannot be read back.
     - high
     - The capture state and the count of complete frames live in the
       SDRAM domain, and the register group only mirrors them.
     - capture unit tests of a processing reset during a capture and during a readout; model tests; scenario ``s_capture_resets``
   * - R24
     - A telemetry datagram built while the host rewrites the destination
       leaves with the new MAC address and the old IP address.
     - medium
     - The telemetry settings are staged and become active at the next
       datagram after NET_APPLY bit 1.
     - stack unit test ``staged``; model tests of the telemetry apply
   * - R25
     - An Ethernet reset returns the image to its default addresses, so a
       host that set others loses it.
     - medium
     - An Ethernet reset keeps every address, the telemetry destination and
       TLM_CONTROL. Only configuration sets the defaults.
     - stack unit test ``keep``; model test of the Ethernet reset; scenario ``q_ethernet_reset``
   * - R26
     - After its own addresses change, hosts keep sending to the old MAC
       address from their ARP caches until the entries age out.
     - low
     - A gratuitous ARP request follows every apply and every Ethernet reset.
     - stack unit test ``announce``; model tests of the gratuitous ARP
   * - R27
     - A readout datagram names the stored frame index, not the camera's
       frame number, so the host cannot match a read-back frame with its
       telemetry.
     - medium
     - The header carries the frame number as well, with a flag that says
       whether it is known. Both receiver ports count frame starts as a tag,
       the processing domain records the number of each tag at its frame
       start, and the store keeps the number of every stored frame
       (capture path, "Frame numbers").
     - capture unit bench, check ``number`` (known, a flipped tag bit, a
       skipped frame); receiver unit bench, checks ``capture-tag`` and
       ``pix-tag``; stack unit test ``readout_numbers``; every readout line
       of the top-level scenarios compared with its frame's command packet
       number; scenario ``t_unknown_number`` (a start that the pixel FIFO
       dropped under a bench stall, read back with the number unknown);
       scenario ``t_unknown_early`` (a dropped start among the first eight
       frames after configuration), which failed until the table's entries
       gained a written flag, because an entry never written matched tag 0
       and the frame read back as known with the number 0
   * - R28
     - A CAP_CONTROL write with arm and readout bits both set has no defined
       outcome.
     - low
     - A write with more than one command bit is refused.
     - capture unit test of control words 3, 5, 6 and 7; model test of more than one command bit
   * - R29
     - Several capture cases (arm during a capture, abort during a readout,
       readout before the SDRAM is ready) have no outcome in the
       specification.
     - medium
     - Each has a row in the capture outcome table.
     - capture unit tests of each outcome row; model tests of the capture outcome table
   * - R30
     - An SDRAM reset ends a capture without any flag, and the host reads a
       short capture as complete.
     - medium
     - The capture or readout ends with CAP_STATUS bit 6 and the count of
       complete frames is kept.
     - capture unit tests of an SDRAM reset during a capture and during a readout; model tests; scenario ``k_sdram_reset``
   * - R31
     - Receive drop counters overlap, so a frame that breaks two rules is
       counted twice and the counts do not add up.
     - low
     - Each dropped frame is counted once, by the first rule of the drop
       table that it breaks.
     - stack unit test ``drop_order``; model tests of the drop table; scenario ``n_network``
   * - R32
     - An Ethernet reset requested by register cuts its own response in the
       MAC, and the host retries into a reset target.
     - high
     - The reset pulse starts only after the response has left the MAC.
     - stack unit test ``register``; scenario ``r_reset_ethernet_by_register``
   * - R33
     - A pixel-domain reset would stop the calibration table from being
       loaded.
     - low
     - The table is written on the processing clock, so it can be loaded
       while the pixel domain is in reset.
     - no test yet
   * - R34
     - A readout with no destination set sends 240 datagrams to address 0.
     - low
     - They are dropped and counted in READOUT_DROPPED.
     - stack unit test ``readout_none``; model test of a readout without destination
   * - R35
     - A start-of-frame word in mid-line with no free slot is taken, and
       row 0 of the next frame is corrupted.
     - high
     - The word is held, the frame in progress is aborted, and the line
       opens in the next cycle with a new band sum.
     - correlator unit test ``sof_full``
   * - R36
     - A wait on a start-of-frame word marks the aborted frame, not the new
       one.
     - medium
     - The waiting word marks the frame that it starts.
     - correlator unit test ``sof_wait``
   * - R37
     - A wait on a full event queue sets no flag.
     - medium
     - The RTL already flagged the wait with ``overrun`` and a bad frame, and the correlator chapter left it out. The chapter now says so.
     - correlator unit test ``events_full`` and its planted error
   * - R38
     - The correlator chapter gave 164 cycles for the tail while the unit
       test measured 161 and 163.
     - low
     - One cycle was counted twice. The tail is 163 cycles to the last result and 165 to the frame end record, in a cycle-by-cycle table of the chapter.
     - correlator unit test
   * - R39
     - The last-pixel event crosses into the processing domain through one
       two-flop synchronizer, so the launch moves by one processing period
       plus the sampling window and the clocks' jitter, up to 10.43 ns
       against the limit of 8.33 ns.
     - high
     - The pixel FIFO toggles a last-word flag that is sampled on both edges
       of the processing clock, and the packet is placed to two serializer
       bits. The derived bound is 6.77 ns.
     - command link unit test of six toggle phases; scenario ``d_alignment``
       and the spread check of every top-level scenario
   * - R40
     - A unit's registered copy of its domain reset that only samples the
       reset stays low until the first clock edge, so where the clock starts
       after the reset the unit runs its first edge out of reset: the camera
       serial line sent a byte and the register unit counted a processing
       reset at power-up.
     - high
     - The copy (``reset_copy``) asserts with the domain reset at once and
       releases one clock after it.
     - every top-level CI scenario (``h_power_up`` first), which failed on
       the serial byte and the status word before the fix
   * - R41
     - Synthesis merges identical registered reset copies, so the central
       copies of the correlator and the reconstructor were driven from a
       lane's and a bank's copy placed far away, and a long reset net came
       back into the control logic.
     - medium
     - Every reset copy carries keep.
     - no automated check; the loads of each copy were counted once on the
       ``98780df`` netlist (``runs/pnr/integration.md``)
   * - R42
     - The top-level scenario generator awaited the gratuitous ARP only after
       the reset steps of a register case, not after an Ethernet reset that a
       packet of the case requests, so a correct announcement failed the run.
     - low
     - The register case model marks the Ethernet pulses it issues, and the
       generator awaits one announcement after the first of them.
     - ``r_stale_status_after_reset`` in ``make sim-full``
   * - R43
     - SDRAM read on a board in the middle of the budget (clock out 4.5 ns,
       back 0.5 ns, tAC 6.0 ns) with the forwarded clock 0.75 ns behind:
       word 0 lies at the pins from 30.50 to 34.50 ns, between the samples of
       read latencies 7 and 8, no tap passes at any phase offset, and every
       arm is refused.
     - high
     - A third read point on the falling edge (7.5), taken by an IDDRX1F on
       every DQ input, and a read point per byte lane. A one-pin design packed
       the DELAYF, the IDDRX1F and the DQ output and enable registers into one
       IOLOGIC. Point 7.5 serves every board of the budget with at least
       0.40 ns of read margin, so the dynamic phase is dropped (start-up
       measurements, "SDRAM read calibration").
     - ``nominal`` and ``nominal_166`` of the capture unit bench's
       ``calibration`` group
   * - R44
     - SDRAM reset after a calibration that ended two lag steps out, or in the
       middle of a phase step: the PLL keeps its dynamic phase, the next
       calibration adds to it, and the command hold falls to -0.15 ns or
       about -3.15 ns while the status shows offset 0.
     - high
     - The PLL's dynamic phase is not used. The forwarded clock's lag is a
       static PLL setting, so a reset cannot leave it elsewhere.
     - every case of the ``calibration`` group checks that the SDRAM clock
       rises 4.5 ns after ``clk_sdram``, ``sdram_reset`` also after an SDRAM
       reset in the sweep
   * - R45
     - Camera scan of all four lanes at once with X0 0.40 ns later than the
       framing lane: where the framing lane samples outside its eye, FVAL is
       garbage, X0's run shrinks from taps 78 to 100 to 78 to 84, and the
       wait and measure states lose their frame pacing.
     - high
     - X2 is scanned alone first and parked at its setting. X0, X1 and X3 are
       then scanned together, framed by the parked X2.
     - built in ``rx_eye_scan``; ``skew`` of the camera eye-scan group
       (verification, "Camera eye-scan group") and its planted run
   * - R46
     - Automatic scan with the framing lane's eye at taps -9 to 12: that lane
       is moved by a bit and the aligner slips, while the pixel lanes stay at
       CAM_TRIM, so their words are rotated by one bit and the slopes are
       wrong with the receiver aligned.
     - high
     - The word boundary is common to all lanes. The automatic scan never
       moves a lane by a bit and sets X2 to the open end with "window cut". In
       a requested scan all four lanes move together.
     - built in ``rx_eye_scan``; ``end_low_20``, ``end_low_30``,
       ``end_high_20``, ``end_high_30`` and ``move`` of the camera eye-scan
       group
   * - R47
     - The plan put LVAL, FVAL and DVAL on X3. In the Channel Link serial
       order they are on X2, so the automatic scan would sweep a lane of
       pixel bits, judge it by framing from a lane that does not move, pass
       every tap, and never trim X2.
     - high
     - The receiver decodes the corrected order, with bits 24 to 26 on X2 and
       the two high bits of each port on X3 (interface, "Camera Link"), and
       the start-up measurements judge X2 by framing. The order is marked
       assumed, because the transmitter's data sheet could not be read.
     - receiver unit bench and every top-level scenario, whose camera models
       send the corrected order
   * - R48
     - RGMII with the PHY's receive delay off and a PHY without loopback: the
       delays stay at tap 0 and pairing 0, where nothing is received, so the
       register bus is unreachable until a reload. The same follows any "no
       window", and with the delay on tap 0 lies outside the passing taps 17
       to 63 at the slow corner.
     - high
     - Two build parameters give each board its default receive tap and
       pairing (tap 40 at pairing 0 with the PHY delay on, tap 97 at pairing
       1 with it off), used after configuration and whenever no window is
       found.
     - planted runs ``loopback`` and ``pairing1`` of the RGMII calibration
       group, which must end with "no window" and tap 97 at pairing 1
   * - R49
     - Ethernet reset during the test frames with the PHY in loopback
       (register 0 at 0x4140): the kept value is the loopback word or is never
       written back, the PHY stays in loopback and the link never comes up.
     - high
     - Every Ethernet reset holds the PHY reset pin low, as built, so every
       calibration starts from the PHY's reset state. RESTORE clears bit 14
       and sets autonegotiation enable and restart whatever value was kept.
     - ``reset_during_send`` of the RGMII calibration group
   * - R50
     - SDRAM bench expectations: with 30 ps taps the slow corner goes on to
       offset -2, the nominal case has no run, and a byte lane 1 ns later
       needs a lower tap and has no run at a latency shared with the others.
     - medium
     - Every expectation is worked from the rules with the bench's register
       window. The read point is set per byte lane, and the later lane takes
       tap 16 against 56.
     - the cells runs of the ``calibration`` group, which compare every
       expected run with the window that the pin cells give, and its cases
       ``slow_25``, ``slow_30``, ``fast_25``, ``fast_20`` and ``late_lane``
   * - R51
     - Calibration decisions that the rules did not cover: every tap passing
       (tAC 5.4 ns), byte lanes cut at opposite ends, no run at offset 0, and
       a return to an earlier offset.
     - medium
     - Each byte lane is decided alone by one table, which covers closed runs,
       runs cut at either end and runs over all 128 taps. No phase direction
       is needed.
     - ``nominal_166``, ``fast_166`` and ``late_lane`` of the ``calibration``
       group
   * - R52
     - Host applies a setting with offset -3 (command hold -0.15 ns), or
       applies one after "no window": the field takes it, apply has no state
       path, the arm stays refused, and one tap for all bytes cannot restore
       a calibration made per byte.
     - medium
     - No phase offset exists. The setting is a tap and a read point per byte
       lane, and read point 3 is refused. Apply runs CAL_SET and CAL_VERIFY,
       sets bit 4 and clears bit 2, and arming is allowed with bit 4 set.
     - ``apply``, ``apply_refused`` and ``manual`` of the ``calibration``
       group
   * - R53
     - CAL_VERIFY finds an error, or a readout follows "no window": no status
       bit shows it, the readout is not refused, and frames read back with a
       bad setting are corrupted without a flag.
     - medium
     - SDRAM_CAL_STATUS bit 5 shows a failed verify. Arm and readout are
       refused while bit 2 or 5 is set, unless a manual setting is in use.
     - ``drift`` and ``no_window`` of the ``calibration`` group
   * - R54
     - Arm written in the cycle after an accepted calibrate, a write with both
       command bits, or a calibrate while one runs: the arm still sees the
       SDRAM ready, and two requests meet in one request word.
     - medium
     - The processing copy of CAP_STATUS bit 5 falls in the cycle in which the
       calibrate is accepted. Calibrate and apply are refused while a
       calibration runs and when written together.
     - ``consecutive`` of the ``calibration`` group
   * - R55
     - A reset of one domain alone: after a processing reset the copy of the
       SDRAM results loses "no window" and an arm is accepted, the scan's
       abort by a processing reset has no listed crossing, and a reset of the
       RGMII engine loses its tap count while the cells keep their taps.
     - medium
     - Each side sends its held word again when the other side's reset ends,
       and requests are refused until it has arrived. The reset crossings are
       listed. A pixel reset reloads the lane delays, as built, and the RGMII
       engine drives LOADN and steps to the stored tap after its reset.
     - ``no_window`` of the capture unit bench's ``calibration`` group for
       the SDRAM results; ``aborts`` of the camera eye-scan group;
       ``registers`` of the RGMII calibration group, an Ethernet reset in the
       middle of a host move, after which every receive DELAYF must reach the
       stored tap
   * - R56
     - Camera lane whose eye is narrower than a tap, or a tap that passes by
       luck over four frames: a run of one tap is centred and reported as
       done, and the no-window bits have no definition.
     - medium
     - A camera run shorter than 8 taps is not used. Such a lane, and one
       with no run within 36 taps of X2's centre, keeps its trim and is
       reported in CAM_SCAN_STATUS bits 7:4.
     - built in ``rx_eye_scan``; ``skew`` of the camera eye-scan group (X3)
   * - R57
     - Open camera pair or flat test pattern: the CRC is the same at every
       tap, so the lane shows a run of 0 to 127 and a window.
     - medium
     - A tap passes only when the lane shows at least 1,024 bit transitions
       in every frame. Lanes with too few are reported in bits 19:16.
     - built in ``rx_eye_scan``; ``open_pair`` of the camera eye-scan group
   * - R58
     - End of a scan: the lanes step from tap 127 to their trims while the
       aligner is already released and slips on the taps passed, and with
       apply clear after a one-bit move the old trims are a bit off the held
       boundary.
     - medium
     - The pixel side steps the lanes itself and releases the aligner when
       every lane has arrived. With apply clear the aligner searches again and
       finds the old boundary.
     - built in ``rx_eye_scan``; ``move_clear`` and ``move`` of the camera
       eye-scan group
   * - R59
     - Loop close written during the automatic scan, and a capture running
       when a scan starts: the close is accepted and the camera loss opens
       the loop again with a flag, and the capture stores a gap and frames of
       the test pattern.
     - medium
     - Loop close and arm are refused while a scan runs, and a scan is
       refused while a capture is armed or storing.
     - built for the camera in ``wfs_regs`` (loop close, ``scan_busy`` to the
       capture unit) and covered by ``tb_regs`` for the loop close; ``retry``
       and ``aborts`` of the camera eye-scan group for the loop close, the
       scan refused with a capture armed and ``scan_busy`` during every scan,
       but not for the arm inside the capture unit
   * - R60
     - Scan time given as 6 ms, or 16 ms with the retry, against 0.32 s to
       0.64 s. A camera slower than 100 frames/s aborts at every tap, and the
       camera-lost flag is set at every start-up.
     - medium
     - The times are 0.32 s for the automatic scan and 0.64 s or 0.96 s for a
       requested one. The camera must send at least 100 frames/s during a
       scan, and CAM_SCAN_STATUS bit 21 shows that a loss came from the scan.
     - built in ``rx_eye_scan`` and ``wfs_regs``; no bench case of a slow
       camera. ``aborts`` of the camera eye-scan group checks the 10 ms limit
       and bit 21
   * - R61
     - Host writes RGMII_RX_DELAY from tap 0 to 106 while frames arrive: the
       move takes 6.8 us, frames at the taps passed fail, and a correct write
       from a host that then stays quiet is reverted after 1 s.
     - medium
     - The receiver is gated during the move and the dropped frames are
       counted. The host must send a frame within 1 s, and the revert timer
       runs only while the link is up at 1000 Mb/s.
     - ``host`` of the RGMII calibration group, with the revert time cut to
       200 us by the engine's build parameter
   * - R62
     - RGMII calibration requested while the loop runs: the link is down for
       seconds, telemetry and responses are lost, telemetry would return in
       loopback among the test frames, and the owner of the transmit path is
       not stated.
     - medium
     - The engine owns the transmit path during a calibration, telemetry is
       dropped and counted in TLM_DROPPED, and the link loss is stated.
     - ``telemetry`` of the RGMII calibration group for the MAC's part
       (``transmit_hold`` while the PHY is in loopback, no frame of the stack
       among the test frames); the count in TLM_DROPPED has no test
   * - R63
     - PHY transmit delay left at its default (off) with TXC edge-aligned: the
       PHY samples on transitions, every tap fails in loopback, and the result
       reads as "no receive window".
     - medium
     - The board straps the delay on, or gives an MDIO register and value as
       build parameters, which the engine writes after every PHY reset.
     - no bench case. The PHY model of the RGMII calibration group takes the
       transmit pins 2.0 ns after TXC, but no run builds the engine with a
       transmit delay register
   * - R64
     - Register fields: a setting called 15 bits that holds 12, a 7-bit field
       for a run of 128 taps, an offset of unstated sign, bit 1 with bit 3
       undefined, K of 0 and 1 accepted, and a camera error field that is
       always 0.
     - low
     - Every width and combination is defined, no offset exists, the run field
       has 8 bits, K below 2 is refused, and the camera error field is
       dropped.
     - every case of the ``calibration`` group for the SDRAM fields, a run of
       128 taps in ``nominal_166``; ``aborts`` and ``retry`` of the camera
       eye-scan group for CAM_SCAN_CONTROL and K; no bench case for the other
       fields
   * - R65
     - DELAYF and PLL controls taken from no document: LOADN loads DEL_VALUE,
       DIRECTION 0 is assumed to add delay, and the PHASEDIR, PHASESEL and
       pulse rules are unread.
     - low
     - DEL_VALUE 0 is stated and the PLL's dynamic phase is no longer used.
       The DIRECTION polarity and the LOADN and MOVE pulse widths remain open
       until the DELAYF section of the *ECP5 and ECP5-5G High-Speed I/O
       Interface* note can be read.
     - open; no test
   * - R66
     - RGMII pairing 1 pairs the nibbles differently, but RX_CTL changes
       meaning as well (RX_DV from the falling sample, RX_DV XOR RX_ER from
       the next rising one), which the plan did not state.
     - low
     - The RX_CTL decode is swapped together with the nibble pairing.
     - ``error_pairing1`` of the RGMII calibration group
   * - R67
     - Link negotiated at 100 Mb/s after a calibration at 1000 Mb/s: the
       result applies only at 1000 Mb/s and a host delay write is reverted
       after 1 s.
     - low
     - The MAC works at 1000 Mb/s only, as built, LINK_STATUS shows the
       speed, and the revert timer runs only at 1000 Mb/s.
     - ``host`` of the RGMII calibration group, a quiet host write kept while
       the PHY reports 100 Mb/s
   * - R68
     - Second scan of the framing lane still outside taps 36 to 91 when the
       real tap is not 25 ps, and a host CAM_TRIM write in the cycle of the
       scan's own write: the repeats have no bound and the collision no
       outcome.
     - low
     - One move at most, after which X2 takes the end of its run nearest the
       middle with "window cut". The scan's write is made and the host write
       is refused.
     - built in ``rx_eye_scan`` and ``wfs_regs``; ``move`` of the camera
       eye-scan group for the collision, a host write at every cycle from 8
       before to 8 after the scan's end; no case of a second scan still
       outside taps 36 to 91
   * - R69
     - Status request 10 us after a control packet of 260 words: the receive
       FIFO takes a datagram only when a largest one (368 words) fits beside
       the words in use, so the request waits for the packet's response and
       the stack drops the datagrams behind it.
     - medium
     - A datagram is taken when its own length fits, the occupied words and
       its own at most 511, so a status request fits beside any packet.
     - ``r_status_behind_long_packet`` in CI and the case
       ``status_behind_long_packet`` in the register-bus bench, both seen to
       fail on the old receive FIFO; ``store_full`` of the unit cases
   * - R70
     - RXC at the 7.2 ns minimum period and 45% duty: the PHY-delay-off
       sample of tap 106 for a board without loopback fails setup by 0.16 ns
       at the slow corner, and ``eth_rxc`` is timed at 8 ns.
     - medium
     - The build default for such a board is tap 97 (0.11 ns at the slow
       corner, assumed figures), ``eth_rxc`` is constrained at 138.89 MHz and
       the Gray pointers between the RGMII clocks are bounded at 7.2 ns.
     - interface, "I/O timing"; ``make pnr-seeds`` and ``make crossing-check``
       on the routed seeds; no bench case runs RXC at 7.2 ns
   * - R71
     - SDRAM read calibration selecting its lane's pass flag by the index
       ``lane * 3 + point``: synthesis maps the index to a multiplier block
       and ``clk_sdram`` misses 133.33 MHz on every seed.
     - high
     - The lane's three flags are picked by a case on the lane.
     - ``make pnr-seeds``; the capture calibration group
