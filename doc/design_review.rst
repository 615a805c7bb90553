=============
Design review
=============

The plan was reviewed before design work by passes that had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements, and
more were found while the units were built and model-checked. Rows R22 to
R34 come from a review of the host-side plan and R35 to R38 from a review of
the correlator's input control, each by a pass that had only the requirements
and the changed plan. R40 to R42 were found by test and place-and-route runs. Every case that
held is listed with the fix taken in the specification and the test or run
that covers it. A row whose test does not exist yet says so.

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
       ``ethernet_reset_mid_access``; scenario
       ``r_reset_processing_by_register``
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
     - not built; no test yet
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
     - Murphi message model (planted fault); case
       ``retry_after_ethernet_reset``, not run
   * - R16
     - A repeated status request still in flight resynchronizes a target
       reset later, and an old retry runs twice.
     - high
     - The host waits a second quiet time after the status reply.
     - Murphi message model (planted fault); case
       ``stale_status_after_reset``, not run
   * - R17
     - The header stage reads only committed state and drops the next ID
       while the previous packet commits.
     - medium
     - Bypass from the execute and commit stages.
     - Murphi pipeline model (planted fault); case
       ``next_during_execution``, not run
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
     - Its packet leaves with the commands of the first 240 lines and the
       malformed-frame counter grows. Not changed yet.
     - no test yet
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
       number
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
