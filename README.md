# gapan-wfs

The shipping image of a solar adaptive-optics wavefront sensor on an ECP5
LFE5U-85F, grade 8, CABGA381. A Camera Link Base camera (two 12-bit taps,
80 MHz) sends a 240x240 window. The receiver corrects every pixel for dark and
flat, twelve correlator lanes compare each of the 144 subimages with a 12x12
reference over shifts of up to 4 pixels, a parabolic fit gives the x and y
slopes of up to 112 enabled subapertures, a double-buffered 224x96
reconstructor and leaky integrators give 96 mirror commands, and a four-pair
LVDS command link sends them at a fixed time after the last pixel. The host
reaches the image only over Gigabit Ethernet (RGMII MAC, ARP, ICMP, UDP, the
register protocol, one telemetry datagram per frame), and a 512 Mb SDRAM
stores up to 582 raw frames for readout over UDP.

The design is described in `doc/specification.rst` (the reference manual,
with a chapter per unit, the clock and reset plan with the crossing table,
and the start-up calibrations of the SDRAM read capture, the camera lanes and
the RGMII receive pins) and
`doc/interface.rst` (registers, camera link, command link, pins and banks,
the I/O timing budgets, the register protocol and the datagram formats).
`doc/bringup.rst` walks through bringing the image up with the host package
in `host/`. `doc/design_review.rst` is the review table and
`doc/verification.rst` describes the testbenches. Run records are under
`runs/`, and `runs/history.md` keeps the seed and CI results of every earlier
netlist.

## Building and testing

The test command is

    make ci

which `.ci/run` runs step by step after installing what it needs, with the
synthesis beside the simulation steps, the unit benches four at a time and the
top-level scenarios four at a time. It lints all RTL with `verilator
--lint-only -Wall`, parses the documents, checks the constraints against the
specification's clock table and the pin plan, runs the model tests and the
host package's tests (pytest), the unit testbenches, the crossing check's
self-test on a small routed design, the top-level testbench (`sim-ci`),
synthesizes the whole top level with `synth_ecp5`, packs it with nextpnr, and
runs the planted-fault table (`tests/cases/plants/table.csv`). It needs Yosys
0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046 and Python 3 with
numpy, pytest and docutils.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route on the committed seed (2), with the timing summary and the bank check |
| `make pnr-seeds` | the committed seed and three others (3, 4 and 5) side by side, each stopped after 4,500 s (`OTHER_SEEDS="1 3 4 5 6 7 8" SEED_JOBS=8` for all eight) |
| `make crossing-check` | every clock crossing of the routed seeds against the crossing table of the clock and reset chapter (`make crossings` runs it too) |
| `make ooc-units` | every processing-domain unit placed and routed alone at 160 MHz, with the logic depth report |
| `make sim-plants` | the planted errors of the top-level testbench |
| `make utilization` | utilization per unit against the requirements' estimates |
| `make bitstream` | `ecppack` of the routed design |
| `make sim-full` | every top-level scenario at full length, the 582-frame capture included |
| `make sim-coverage` | the same with line coverage of `rtl/` |
| `make sim-gates` | the top-level testbench on the synthesized netlist (three scenarios), with `sim-gates-plant` and `memory-check` |
| `make sim-xstart` | the CI scenarios with random initial values, three seeds |
| `make sim-fourstate` | a four-state (Icarus) run of `wfs_top` that checks the control pins after reset |
| `make test-host-full` | the host package's tests with the slow ones |
| `make model` | the Murphi models of the register protocol (needs `rumur`) |
| `make release` | every release bar: `pnr-seeds`, `crossing-check`, `bitstream`, `sim-full`, `sim-coverage`, `sim-gates` with `sim-gates-plant` and `memory-check`, and `sim-fourstate` |

`build/` holds every product and is not committed. The host package installs
with `pip install ./host` or runs from `host/` on `PYTHONPATH`; its command is
`wfshost`.

## Status

Figures of the latest runs, each with the run and the commit whose code it
ran. The RTL of the release candidate is that of `a36dd1e`, and no later
commit changes it (the scenarios generated at `194d6c2`, after the model's
last change, are byte for byte those of `aceafff`). Every release bar was run on
that RTL, but one at a time rather than as one `make -k release` from a clean
checkout, which has not been made (known issue 17).

| Requirement | Bar | Figure | Run | Commit |
|---|---|---|---|---|
| Latency, last pixel to last command bit | at most 25 us | 11.967 us maximum: 11,966.908 ns over 818 frames of 22 runs of the full set; 11,966.898 ns over 108 frames of the CI set | `make sim-full`, 40 of 40; `make sim-ci` in CI, 21 of 21 | `aceafff` (RTL of `a36dd1e`), `88fc264` |
| Latency spread | one 120 MHz cycle, 8.33 ns | 4.832 ns over the full set; derived bound 6.77 ns | the same run; bound in the specification, "Command launch" | `aceafff` |
| Camera loss to open loop with its flag, recovery with no reload | the loop opens and flags it, and frames are bit exact again without a reload | `e_camera_loss` and `o_tail_loss` pass | `make sim-full` | `aceafff` |
| Slopes, commands and telemetry against the model | bit exact | 40 of 40 full-length scenarios | `make sim-full` | `aceafff` |
| Every clock, hold included | committed seed and at least one of three others, all four reported | met: committed seed 2 meets every clock (processing 124.16 MHz, SDRAM 144.30, RGMII transmit 135.94, RGMII receive 165.40 against 138.89), and of seeds 3, 4 and 5, seeds 4 and 5 do; of all eight seeds, 2, 4, 5 and 6 pass; seed 2 was made the committed seed after this run, because seed 1 missed (known issue 2) | `make pnr-seeds` with eight seeds, and `make bitstream` on seed 2 (`runs/pnr/release-candidate.md`) | `a36dd1e` |
| Clock crossings in the routed delays | every crossing listed and within its bound | met on all eight seeds: 792 crossing paths and 65 dual-clock block RAMs in 61 rows; last-word samplers' skew 0.00 to 0.20 ns against 0.5 ns; Gray pointers between the RGMII clocks within 7.2 ns | `make crossing-check` with the table of `7f6a58a` | `a36dd1e` |
| Bitstream | packs | `ecppack --compress` of seed 2, 1,575,605 bytes, SHA-256 `7790db2948d32168ece0d9b216c524ddd726b6264f919b5d75d3e59627a58cc3`; pin plan 93 signals on 108 of 205 pins, no rule broken | `make bitstream SEED=2` | `a36dd1e` |
| External I/O timing | positive worst-corner margin or a start-up measurement | start-up measurements built: SDRAM read calibration, camera lane eye scan, RGMII receive calibration; RGMII receive budgeted at the 7.2 ns minimum period and 45% duty (0.40 ns after calibration, tap 97 default 0.11 ns without loopback); margins after calibration rest on assumed figures (known issue 1) | interface chapter, "I/O timing"; specification, "Start-up measurements" | `48809a9` |
| Start-up calibrations in their benches | every case of the specification's bench tables | SDRAM 16 of 16 cases and 9 cell runs, 5 plants caught (`a36dd1e`); RGMII 12 of 12 runs, 3 plants caught, with tap 97 (`48809a9`); camera 11 of 11 cases, 8 plants caught (`849664c`) | unit benches, in CI | as given |
| Register protocol behind a long packet | a status request during an execution answered at once | `r_status_behind_long_packet`: status reply 2.2 us after the request, the 260-word packet's response 55.4 us after it; fails on the receive FIFO before `fc33341` | `make sim-full`, CI | `aceafff` |
| Utilization | the requirements' estimates | 48,158 LUTs (estimate 49,700), 52,521 flip-flops, 151 block RAMs (151), 86 multipliers (88), 41 DELAYF; per unit below | `make utilization` | `a36dd1e` |
| Capture at minimum blanking | the camera's rate | 582 frames stored at minimum blanking with the capture FIFO at most 4 of 512 entries, write bursts carrying 282.5 MB/s from the first write to the last, refresh overhead 1.09% | `make sim-full`, `z_capture_582` | `aceafff` |
| Readout rate | what telemetry leaves | 110.2 MB/s of UDP payload, 108.3 to 109.0 MB/s beside telemetry | `make sim-full` | `aceafff` |
| Telemetry | one datagram per frame at 2,000 frames/s, none dropped during a readout | `l_telemetry_readout` passes | `make sim-full` | `aceafff` |
| Line coverage of `rtl/` | 90% | **not met**: 88.1%, 6,784 of 7,703 lines, from 39 of 40 scenarios (`z_capture_582` reached the 3,600 s limit under coverage beside other runs); the eye scan (34.6%), the RGMII calibration (37.2%) and its test-frame checker (45.0%), which the bench's build parameters turn off, hold 499 of the 919 missed lines, and the other 67 files reach 93.9% (known issue 18) | `make sim-coverage` (`runs/sim/coverage.md`) | `aceafff` |
| Netlist smoke test | the synthesized netlist passes | 3 of 3 (`a_frames`, `b_set_swap`, `i_capture`) on a netlist synthesized with the bench's three parameters, latency 11,962.808 to 11,966.305 ns, 31 to 48 min a scenario; with one LUT4 table of the register bus response inverted, `r_next_during_execution` failed the `register` check 24 times, so the plant is caught; memory check 200,000 samples, none differ | `make sim-gates`, `sim-gates-plant`, `memory-check` | `a36dd1e` |
| Four-state run after reset | no unknown control output | 98,000 pin changes over 100 us after reset, none unknown; a planted unreset pin caught | `make sim-fourstate` | `a36dd1e` |
| Random start | no difference from the normal run | seeds 1, 2 and 3 each passed 21 of 21 CI scenarios, the plant caught | `make sim-xstart` | `aceafff` (RTL of `a36dd1e`) |
| Host package | the register protocol's host rules, table loading, telemetry, capture files | 259 of 259 tests | `make test-host` | `194d6c2` |
| Register round trip at the pins | none set | 1.667 us the shortest round trip of any scenario, 78.223 us the longest setup packet | `make sim-full`, every scenario | `aceafff` |
| Planted faults | every one caught | 6 of 6 in CI and each calibration group's plants in its bench; the register bus's own list catches 9 of 10 (known issue 16) | CI, `make -C tb/unit/regbus plant` | `fc33341` for the register bus |
| CI | about 20 minutes | 10 of 10 steps passed in 1,812 s (30 min, above the aim) at lower priority beside the coverage run, the netlist plant simulation and a place and route run; `sim-ci` 21 of 21 in 891 s, latency max 11,966.898 ns and spread 4.846 ns over 108 frames; unit benches 614 s, synthesis 446 s beside them | `.ci/run`, clean clone, empty HOME | `88fc264` |

Utilization per unit from `make utilization` at `a36dd1e` (synthesis with
the unit boundaries kept), against the requirements' estimates. LUTs count a
CCU2C as 2 and a distributed RAM as 6 LUT4 positions.

| Unit | LUTs | Estimate | FFs | Block RAM | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|
| Camera Link receiver, dark/flat, eye scan | 3,084 | 2,500 | 3,203 | 59 | 62 | 2 | 2 |
| Correlator lanes (12) | 21,965 | 31,200 | 25,752 | 24 | 24 | 72 | 72 |
| Correlator control | 1,625 | | 2,427 | 1 | | 0 | |
| Subpixel fit, slope scaling | 1,890 | 1,800 | 1,810 | 0 | 0 | 1 | 4 |
| Reference builder | 657 | 1,500 | 546 | 2 | 2 | 0 | 0 |
| Reconstructor | 4,109 | 2,500 | 5,243 | 48 | 48 | 8 | 8 |
| Integrators, command link, frame control | 1,068 | 1,500 | 1,194 | 2 | 1 | 3 | 2 |
| Register file, demultiplexer, camera control | 1,825 | | 1,374 | 0 | | 0 | |
| MAC, UDP/IP, register protocol, RGMII calibration | 8,321 | 6,000 | 7,073 | 11 | 8 | 0 | 0 |
| SDRAM controller, capture, readout, read calibration | 2,846 | 2,700 | 3,298 | 4 | 6 | 0 | 0 |
| Top level, resets, core glue | 768 | | 601 | 0 | | 0 | |
| Image | 48,158 | 49,700 | 52,521 | 151 | 151 | 86 | 88 |

The full-device runs of the release candidate are recorded in `runs/pnr/release-candidate.md`, with each limiting path, those of the calibrated netlist in `runs/pnr/calibrations.md`, the earlier ones in `runs/pnr/integration.md`, and every earlier netlist's seeds and every CI run in `runs/history.md`. The placement picture `runs/pnr/placement.png` (`tools/placement_plot.py`) is of `a36dd1e` seed 2: the correlator (red) fills the middle and the right, the reconstructor (green) the left, the network units (purple, cyan, teal, brown) one corner, and the receiver, the register file, the fit and the capture unit the opposite edge.

## Known issues

1. **The margins after calibration rest on assumed figures.** The fixed-sample
   budgets of the interface chapter's "I/O timing" section stay negative at
   the worst corner (SDRAM read -0.91 ns, RGMII receive hold -0.42 ns with the
   PHY's delay on and setup -0.34 ns with it off at the 7.2 ns minimum period,
   camera -0.78 ns at trim 0), and the image measures those interfaces at
   start-up instead. The margins after calibration (SDRAM read 0.68 ns at
   25 ps taps, 0.40 ns at 30 ps; RGMII receive 0.47 and 0.40 ns; camera
   0.003 ns), the static changes (SDRAM command 0.60 ns, RGMII transmit
   0.30 ns) and the 97-tap default for a board whose PHY neither delays RXC
   nor offers loopback (0.11 ns) use assumed ECP5 figures, because the family
   data sheet, the sysCLOCK guide and the DELAYF section of the high-speed I/O
   note were not among the documents that `search` holds. The DELAYF's
   DIRECTION polarity and pulse widths are assumed too (design review R65); a
   wrong polarity would show as no window in every calibration. The camera's
   pixel lanes are scanned only on request with the camera's test pattern;
   after configuration only X2 is scanned. Review rows R60, R63, R64 and R68
   are covered in part only. No bench runs RXC at 7.2 ns (review R70); the
   RGMII calibration bench runs it at 8 ns.
2. **Timing margin across seeds.** Of the eight seeds of `a36dd1e`, seeds 2, 4, 5 and 6 meet every clock, which meets the requirements' bar with seed 2 as the committed seed. Seed 2 was chosen after the run, because seed 1, committed until then, misses the processing clock (115.74 MHz); seed 3 misses it too (118.98), seed 7 the SDRAM clock (126.98) and seed 8 the RGMII transmit clock (119.25). Seeds 1 and 3 are limited by the same path, from the register file's scan flag through its refusal decode into the reference builder's `accumulate_begin` (6 LUTs, 8.64 and 8.41 ns), which no change has shortened yet. Seed 2's processing margin is 3.4%. The first routing of this RTL (`fc33341`) missed the SDRAM clock on every seed through a multiplier that synthesis made of a flag index, mended in `a36dd1e` (`runs/pnr/release-candidate.md`).
3. **Random start.** `make sim-xstart` passes at `aceafff` (seeds 1 to 3, 21 of 21 each), but only the CI scenario set runs under random start. Verilator draws the planted bit from the seed and the signal's name, so a renamed reset copy would make the plant report MISSED and fail the target.
4. **DP16KD behaviour is assumed.** The memory usage guide could not be read,
   so the DP16KD model (used by the RTL simulation for the capture store's
   number table and the reconstructor's 48 blocks, which read through the
   output register, and by the netlist simulation for all 151 blocks) follows
   the synthesis tool's mapping rules; OUTREG, chip select and the reset of
   the output register are assumed (`make sim-dp16kd`, 101 checks).
5. **Camera Link pair order is assumed.** The receiver takes the 28-bit
   Channel Link serializer's pair order (X2 carries LVAL, FVAL and DVAL, X3 the
   two high bits of each port) from a public receiver that quotes its data
   sheet; the data sheet itself was not found. The order was corrected in
   `8d35f73`; before it the receiver assumed bits 7n to 7n+6 on pair Xn and
   would not have aligned to a real camera.
6. **Frame numbers.** A stored frame whose tag entry the processing domain did
   not write for 256 camera frame starts (128 ms at 2,000 frames/s) can show
   a stale number as known, and a record cut after its second word would
   carry a number with its flag clear, which the capture path never sends.
7. **Cases reached only through bench stalls.** A stored frame without a
   number, a full capture FIFO and a full record memory at a processing reset
   cannot occur at the specification's rates; `t_unknown_number`,
   `u_capture_overflow` and `w_reset_record_held` reach them by forcing a
   read or ready signal inside the image. The capture writer's abort of a
   receiver abort that meets a full FIFO is still not reached. A processing
   and an SDRAM reset together lose the capture count, and after an Ethernet
   reset one readout line may be sent twice.
8. **Netlist simulation is partial.** `make sim-gates` runs three scenarios on the synthesized netlist. The fit's raw fields, which synthesis removes, and the bench stalls are not checked on the netlist, and the Ethernet-reset scenarios were not run. The netlist is synthesized with the bench's three parameters (no automatic eye scan, no RGMII calibration, a short PHY start), so it is not bit for bit the image's. The routed netlist was not simulated, because its packed cells (TRELLIS_RAMW, IOLOGIC and others) have no simulation models.
9. **Out-of-context figures.** The correlator alone reaches 115.19 and 115.79 MHz against 160 MHz at `2d6c044`, on routes that the heap placer spreads without the floorplan, so the figure does not bound the full device. The reconstructor alone is limited by a block RAM output without its register (151.42 MHz; 177.53 MHz with the output registers, which did not place on the full device). Of the units added with the calibrations, at a third above their clocks: the eye scan 146.4 MHz against 107, the receiver 123.3 (pixel) and 160.9 (processing), the register file 178.3 against 160, the SDRAM calibration 229.5 to 230.3 against 178 and the capture unit 188.25, the RGMII calibration 188.32 and 191.79 against 167, and the MAC 166.81 and 167.08 against 167 on its transmit clock (seed 1 misses by 0.01 ns on the receive FIFO's block RAM output) and 192.79 and 198.41 MHz on its receive clock against 185. These runs predate `849664c` and were not repeated.
10. The stack's request buffer holds one register datagram, so a second one
    that arrives while the first is passed on is dropped and counted in
    NET_DROP_BUSY. The host retries it.
11. **The crossing check identifies a crossing's ends by RTL file and cell
    name,** because synthesis renames registers, so a new unsynchronized path
    between two files that already share a held-word row of the same clocks
    would be taken for that row; it takes the largest arrival at a register
    that its own clock also reaches, and it cannot time a distributed RAM's
    write to its output. A DELAYF is known only by the IOLOGIC cell of its pin.
    The SDRAM calibration results lost their instance name on the routed
    seeds of `a36dd1e`, so they now share the capture report word's row.
12. **Host package and model.** The host package has run only against the model behind a UDP socket, never against the image, and it has no names or calls for the calibration registers (0x0106 to 0x010B, 0x0806 to 0x080F, 0x0C04 to 0x0C07); the bring-up guide uses register reads and writes for them. The model (`model/`) has none of those registers and still clears the lane trims on a processing reset, which the image no longer does. A watchdog loss that begins after the last pixel of a frame that is not good is kept by the model and its chapter's table, while the image ends it when that frame completes; no scenario reaches that case. `f_resets` keeps six optional frames sized for trims that returned after a processing reset, so it checks less than it could. The package's own eye scan is kept for a camera slower than 100 frames/s or for error counts per trim.
13. CI took 1,812 s (30 min) at `88fc264` in a clean clone, at lower priority beside the coverage run, the netlist plant simulation and one place and route run, above the aim of about 20 minutes; no run of this head was made on an idle machine. The unit benches take 614 s of it and `sim-ci` 891 s with 21 scenarios.
14. **Unit estimates exceeded.** Against the requirements' estimates, the receiver with its eye scan takes 3,084 LUTs (2,500), the capture unit with the read calibration 2,846 (2,700), the network units with the RGMII calibration 8,321 (6,000) and the reconstructor 4,109 (2,500); the image as a whole stays under its 49,700 (48,158). The estimates are not a limit of the specification, so the units were neither padded nor cut.
15. The field upgrade (confidence measure) is not built.
16. **A register bus plant is missed.** `make -C tb/unit/regbus plant` catches nine of ten plants at `fc33341` and fails on the tenth, room-window (the room check forgetting a word taken three cycles before). Since the room check waits for a datagram offered for two cycles, the fault matters only for a datagram offered within two cycles of the previous one's last word, which no case offers and the stack's request buffer cannot (register bus chapter, "Testbench").
17. **No release run from a clean checkout.** `make -k release` now runs every bar, but the bars above were run one at a time on the RTL of `a36dd1e` and its tests, in separate checkouts, so the image reading ID_VERSION 1.0 is not yet released from one run.
18. **Line coverage under 90%.** `make sim-coverage` at `aceafff` reached 88.1% (6,784 of 7,703 lines of `rtl/`) from 39 of 40 scenarios: `z_capture_582` reached the runner's 3,600 s limit under coverage, beside place and route and CI runs, after passing in 2,888 s in `make sim-full`. The top-level bench builds the image without the automatic eye scan and without the RGMII calibration (0.33 s and 9 ms that would hold every scenario off), so `rx_eye_scan` (34.6%), `eth_rgmii_calibration` (37.2%) and `eth_rx_test` (45.0%) are reached only in their unit benches; those three files hold 499 of the 919 missed lines. Reaching 90% at the top level needs a scenario with each calibration running, which needs a loopback in the bench's PHY and a camera test pattern; neither is built. Before the calibrations the figure was 95.5% (`8f63fda`).
