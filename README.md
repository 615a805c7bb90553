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
| `make pnr` | place and route on the committed seed, with the timing summary and the bank check |
| `make pnr-seeds` | the committed seed and three others side by side, each stopped after 4,500 s (`OTHER_SEEDS="2 3 4 5 6 7 8" SEED_JOBS=8` for all eight) |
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
ran. The release run (a clean checkout running `make release`,
`sim-coverage` and `sim-gates` on the final commit) has not been made,
because the head does not yet close timing on its seeds (known issue 2), so
these figures come from the separate runs named.

| Requirement | Bar | Figure | Run | Commit |
|---|---|---|---|---|
| Latency, last pixel to last command bit | at most 25 us | 11.967 us maximum: 11,966.897 ns over 818 frames of 22 runs of the full set; 11,966.882 ns over 108 frames of the CI set | `make sim-full` (39 of 39); `make sim-ci` in CI (20 of 20) | `4c12967`, `849664c` |
| Latency spread | one 120 MHz cycle, 8.33 ns | 4.748 ns measured over the full set, 4.496 ns over the CI set; derived bound 6.77 ns | the same runs; bound in the specification, "Command launch" | |
| Camera loss to open loop with its flag, recovery with no reload | the loop opens and flags it, and frames are bit exact again without a reload | `e_camera_loss` passes; lane trims now survive the loss and a processing reset | `make sim-ci`, `make sim-full` | `849664c`, `4c12967` |
| Slopes, commands and telemetry against the model | bit exact | 20 of 20 CI scenarios; 39 of 39 full-length scenarios | `make sim-ci` in CI, `make sim-full` | `849664c`, `4c12967` |
| Every clock, hold included | committed seed and at least two of three others, six of eight seeds, all routed | not met on the calibrated netlist: seeds 2, 4 and 7 meet every clock; the committed seed 1 misses the processing clock (113.06 MHz), seeds 3 and 5 too (111.89, 116.88), and seeds 3, 6 and 8 miss the RGMII transmit clock by 0.5% (124.27 to 124.39 MHz); every seed routed in 22 to 29 min; no hold violation (known issue 2) | `make pnr-seeds` with all eight seeds (`runs/pnr/calibrations.md`) | `22b1115` |
| Clock crossings in the routed delays | every crossing listed and within its bound | met on all eight seeds: 792 crossing paths and 65 dual-clock block RAMs in 62 rows; the last-word samplers' skew 0.00 to 0.19 ns against 0.5 ns, placed by BEL | `make crossing-check` with the table of `4ff27f4` | `22b1115` |
| External I/O timing | positive worst-corner margin or a start-up measurement | start-up measurements built: SDRAM read calibration per byte lane, camera lane eye scan, RGMII receive calibration; SDRAM command +0.60 ns with the forwarded clock 0.75 ns behind, RGMII transmit from `clk_rgmii_tx` with the PHY's delay; margins after calibration rest on assumed figures (known issue 1) | interface chapter, "I/O timing"; specification, "Start-up measurements"; unit benches below | `4c12967` |
| Start-up calibrations in their benches | every case of the specification's bench tables | SDRAM 16 of 16 cases and 9 cell runs, 5 plants caught; camera 11 of 11 cases, 8 plants caught; RGMII 12 of 12 runs, 3 plants caught | `make test-units` in CI | `849664c` |
| Utilization | the requirements' estimates | 48,191 LUTs (estimate 49,700), 52,511 flip-flops, 151 block RAMs (151), 86 multipliers (88), 41 DELAYF; per unit below | `make utilization` | `22b1115` |
| Capture at minimum blanking | the camera's rate | 582 frames stored at minimum blanking with the capture FIFO at most 4 of 512 entries, write bursts carrying 282.5 MB/s from the first write to the last, refresh overhead 1.09% | `make sim-full`, `z_capture_582` | `4c12967` |
| Readout rate | what telemetry leaves | 110.2 MB/s of UDP payload, 108.3 to 109.0 MB/s beside telemetry | `make sim-full`, `z_capture_582` | `4c12967` |
| Telemetry | one datagram per frame at 2,000 frames/s, none dropped during a readout | `l_telemetry_readout` passes | `make sim-ci`, `make sim-full` | `849664c`, `4c12967` |
| Line coverage of `rtl/` | 90% | 95.5%, 5,972 of 6,254 lines, before the calibrations; not run since | `make sim-coverage` (`runs/sim/coverage.md`) | `8f63fda` |
| Netlist smoke test | the synthesized netlist passes | 3 of 3 (`a_frames`, `b_set_swap`, `i_capture`) on a netlist synthesized with the bench's three parameters, latency 11,962.821 to 11,966.599 ns, 27 to 41 min a scenario | `make sim-gates` (verification chapter, "Netlist simulation") | RTL of `22b1115`, run at `d2bc0f7` |
| Four-state run after reset | no unknown control output | 98,000 pin changes over 100 us after reset, none unknown; a planted unreset pin caught | `make sim-fourstate` (verification chapter, "Four-state run") | RTL of `849664c` |
| Random start | no difference from the normal run | seeds 1, 2 and 3 each passed 20 of 20 CI scenarios, the plant caught | `make sim-xstart` (seed 1 alone, then seeds 2 and 3; verification chapter, "Start-up state") | `849664c` |
| Host package | the register protocol's host rules, table loading, telemetry, capture files | 258 of 258 tests in 33 s, eight planted package faults caught earlier | `make test-host` in CI | `849664c` |
| Register round trip at the pins | none set | 1.635 us the shortest round trip of any scenario, 78.183 us the longest setup packet | `make sim-full`, every scenario | `4c12967` |
| Planted faults | every one caught | 6 of 6 in CI, and each calibration group's plants in its bench | CI | `849664c` |
| CI | about 20 minutes | 10 of 10 steps passed in 1,252 s (21 min), at the lowest priority beside the netlist simulation; `sim-ci` 623 s, unit benches 387 s, synthesis 321 s beside them | `.ci/run`, clean clone, empty HOME | `849664c` |

Utilization per unit from `make utilization` at `22b1115` (synthesis with
the unit boundaries kept), against the requirements' estimates. LUTs count a
CCU2C as 2 and a distributed RAM as 6 LUT4 positions.

| Unit | LUTs | Estimate | FFs | Block RAM | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|
| Camera Link receiver, dark/flat, eye scan | 3,094 | 2,500 | 3,203 | 59 | 62 | 2 | 2 |
| Correlator lanes (12) | 21,966 | 31,200 | 25,752 | 24 | 24 | 72 | 72 |
| Correlator control | 1,632 | | 2,427 | 1 | | 0 | |
| Subpixel fit, slope scaling | 1,890 | 1,800 | 1,810 | 0 | 0 | 1 | 4 |
| Reference builder | 657 | 1,500 | 546 | 2 | 2 | 0 | 0 |
| Reconstructor | 4,113 | 2,500 | 5,243 | 48 | 48 | 8 | 8 |
| Integrators, command link, frame control | 1,067 | 1,500 | 1,194 | 2 | 1 | 3 | 2 |
| Register file, demultiplexer, camera control | 1,810 | | 1,374 | 0 | | 0 | |
| MAC, UDP/IP, register protocol, RGMII calibration | 8,336 | 6,000 | 7,063 | 11 | 8 | 0 | 0 |
| SDRAM controller, capture, readout, read calibration | 2,858 | 2,700 | 3,298 | 4 | 6 | 0 | 0 |
| Top level, resets, core glue | 768 | | 601 | 0 | | 0 | |
| Image | 48,191 | 49,700 | 52,511 | 151 | 151 | 86 | 88 |

The full-device runs of the calibrated netlist are recorded in `runs/pnr/calibrations.md`, with each limiting path, the earlier ones in `runs/pnr/integration.md`, and every earlier netlist's seeds and every CI run in `runs/history.md`. The placement picture `runs/pnr/placement.png` (`tools/placement_plot.py`) is of `22b1115` seed 1: the correlator (red) fills the middle and the right, the reconstructor (green) the left middle, and the network and capture units the bottom left.

## Known issues

1. **The margins after calibration rest on assumed figures.** The fixed-sample
   budgets of the interface chapter's "I/O timing" section stay negative at
   the worst corner (SDRAM read -0.91 ns, RGMII receive hold -0.42 ns, camera
   -0.78 ns at trim 0), and the image now measures those interfaces at start-up
   instead. The margins after calibration (SDRAM read 0.68 ns at 25 ps taps,
   0.40 ns at 30 ps; RGMII receive 0.47 ns; camera 0.003 ns) and the static
   changes (SDRAM command 0.60 ns, RGMII transmit 0.30 ns) use assumed ECP5
   figures, because the family data sheet, the sysCLOCK guide and the DELAYF
   section of the high-speed I/O note were not among the documents that
   `search` holds. The DELAYF's DIRECTION polarity and pulse widths are
   assumed too (design review R65); a wrong polarity would show as no window
   in every calibration. The camera's pixel lanes are scanned only on request
   with the camera's test pattern; after configuration only X2 is scanned.
   Review rows R60, R63, R64 and R68 are covered in part only.
2. **Timing on the calibrated netlist.** Of the eight seeds of `22b1115`, seeds 2, 4 and 7 meet every clock; the committed seed 1 and seeds 3 and 5 miss the processing clock (113.06, 111.89, 116.88 MHz) and seeds 3, 6 and 8 the RGMII transmit clock by 0.5% (124.27 to 124.39 MHz), so `make pnr-seeds` fails. The calibrations took the flip-flops from 58% to 62% of the device, and each seed is limited by a different route across a unit's spread placement: the correlator's job pop, the capture register file's new setting decode, the reconstructor's input head, and the RGMII calibration engine. No fix was placed and routed after that run, and the head's RTL, rewritten afterwards in forms that Icarus elaborates with the same logic (`849664c`), was not placed and routed again. Before the calibrations seven of eight seeds of `5e9b0f3` met every clock; three attempts on that netlist failed and were taken back (`eeff80a`, a product mapped to a multiplier block; `34e5481`, the reconstructor's blocks instantiated with their output register, which the static placer did not converge on; `ccf3ea3`, a one-tile region for the last-word samplers that could not be legalised), as `runs/pnr/integration.md` records.
3. **Random start.** `make sim-xstart` passes on the head (seeds 1 to 3, 20 of 20 each), but only the CI scenario set runs under random start. Verilator draws the planted bit from the seed and the signal's name, so a renamed reset copy would make the plant report MISSED and fail the target.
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
8. **Netlist simulation is partial.** `make sim-gates` runs three scenarios on the synthesized netlist; its planted LUT (`sim-gates-plant`) and the memory check were not run again after the calibrations. The fit's raw fields, which synthesis removes, and the bench stalls are not checked on the netlist, and the Ethernet-reset scenarios were not run. The netlist is synthesized with the bench's three parameters (no automatic eye scan, no RGMII calibration, a short PHY start), so it is not bit for bit the image's. The routed netlist was not simulated, because its packed cells (TRELLIS_RAMW, IOLOGIC and others) have no simulation models.
9. **Out-of-context figures.** The correlator alone reaches 115.19 and 115.79 MHz against 160 MHz at `2d6c044`, on routes that the heap placer spreads without the floorplan, so the figure does not bound the full device. The reconstructor alone is limited by a block RAM output without its register (151.42 MHz; 177.53 MHz with the output registers, which did not place on the full device). Of the new units, at a third above their clocks: the eye scan 146.4 MHz against 107, the receiver 123.3 (pixel) and 160.9 (processing), the register file 178.3 against 160, the SDRAM calibration 229.5 to 230.3 against 178 and the capture unit 188.25, the RGMII calibration 188.32 and 191.79 against 167, and the MAC 166.81 and 167.08 against 167 (seed 1 misses by 0.01 ns on the receive FIFO's block RAM output, a path the calibration did not change).
10. The stack's request buffer holds one register datagram, so a second one
    that arrives while the first is passed on is dropped and counted in
    NET_DROP_BUSY. The host retries it.
11. **The crossing check identifies a crossing's ends by RTL file and cell
    name,** because synthesis renames registers, so a new unsynchronized path
    between two files that already share a held-word row of the same clocks
    would be taken for that row; it takes the largest arrival at a register
    that its own clock also reaches, and it cannot time a distributed RAM's
    write to its output. A DELAYF is known only by the IOLOGIC cell of its pin.
12. **Host package and model.** The host package has run only against the model behind a UDP socket, never against the image, and it has no names or calls for the calibration registers (0x0106 to 0x010B, 0x0806 to 0x080F, 0x0C04 to 0x0C07); the bring-up guide uses register reads and writes for them. The model (`model/`) has none of those registers and still clears the lane trims on a processing reset, which the image no longer does. `f_resets` keeps six optional frames sized for trims that returned after a processing reset, so it checks less than it could. The package's own eye scan is kept for a camera slower than 100 frames/s or for error counts per trim.
13. CI took 1,252 s (21 min) at `849664c` in a clean clone, at the lowest priority beside the netlist simulation, and 1,444 s at `4ff27f4` beside eight place and route runs; no run of this head was made on an idle machine. The unit benches grew by the three calibration groups (about four minutes each with two simulations at a time).
14. **Unit estimates exceeded.** Against the requirements' estimates, the receiver with its eye scan takes 3,094 LUTs (2,500), the capture unit with the read calibration 2,858 (2,700), the network units with the RGMII calibration 8,336 (6,000) and the reconstructor 4,113 (2,500); the image as a whole stays under its 49,700 (48,191). The estimates are not a limit of the specification, so the units were neither padded nor cut.
15. The field upgrade (confidence measure) is not built.
