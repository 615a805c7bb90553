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
with a chapter per unit), `doc/interface.rst` (registers, camera link, command
link, pins, the register protocol and the datagram formats),
`doc/design_review.rst` (the review table) and `doc/verification.rst` (the
top-level testbench). Run records are under `runs/`.

## Building and testing

The test command is

    make ci

which `.ci/run` runs step by step after installing what it needs, with the
synthesis beside the simulation steps, the unit benches four at a time and the
top-level scenarios four at a time. It lints all
RTL with `verilator --lint-only -Wall`, parses the documents, checks the
constraints against the specification's clock table and the pin plan, runs
the model tests (pytest), the unit testbenches, the top-level testbench
(`sim-ci`), synthesizes the whole top level with `synth_ecp5`, packs it with
nextpnr, and runs the planted-fault table (`tests/cases/plants/table.csv`). It
needs Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, Verilator 5.046 and
Python 3 with numpy, pytest and docutils.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route on the committed seed, with the timing summary and the bank check |
| `make pnr-seeds` | the committed seed and three others side by side, each stopped after 4,500 s |
| `make ooc-units` | every processing-domain unit placed and routed alone at 160 MHz, with the logic depth report |
| `make crossings` | the deepest path between each pair of unit instances of the synthesized image (fails above three levels) |
| `make sim-plants` | the planted errors of the top-level testbench |
| `make utilization` | utilization per unit against the requirements' estimates |
| `make bitstream` | `ecppack` of the routed design |
| `make sim-full` | every top-level scenario at full length, the 582-frame capture included |
| `make sim-coverage` | the same with line coverage of `rtl/` |
| `make model` | the Murphi models of the register protocol (needs `rumur`) |
| `make release` | `pnr-seeds`, `bitstream` and `sim-full` |

`build/` holds every product and is not committed.

## Status

Each figure names the run and commit it comes from.

Full-device runs of the whole image (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
static placer, router1, `runs/pnr/integration.md`, 2026-12-22 and 2026-12-23; seeds 5 to 8 of `83b1936`, `a7bfe6a`, `a1a5fd9`, `0773817`, `6245344` and `07bc6f7` and seeds 5 and 6 of `8f63fda` are extra runs outside the target rule). Frequencies
in MHz; every clock not listed (oscillator, RGMII receive) passed in every
finished run, and no finished run had a hold violation.

| Commit | Floorplan | Seed | proc 120 | pixel 80 | RGMII tx 125 | SDRAM 133.33 | Runtime |
|---|---|---|---|---|---|---|---|
| `a527a04` | no | 1 | 98.36 | 116.92 | 140.90 | 144.70 | 42 min |
| `a527a04` | no | 2 | **121.76** | 106.16 | 132.80 | 149.41 | 30 min |
| `a527a04` | no | 3 | stalled in router1, stopped | | | | |
| `a527a04` | no | 4 | 113.82 | 117.18 | 147.91 | 116.24 | 47 min |
| `f7762de` | no | 1, 2 | stalled in router1, stopped | | | | |
| `f7762de` | no | 3 | 103.64 | 130.94 | 145.22 | 161.94 | 30 min |
| `f7762de` | no | 4 | 113.53 | 120.21 | 132.15 | 143.68 | 42 min |
| `f7762de` | yes | 2 | 100.74 | 124.75 | 137.19 | 131.82 | 30 min |
| `f7762de` | yes | 3 | 101.28 | 124.27 | 139.08 | 149.75 | 37 min |
| `4ec1cfb` | yes | 1 | stalled in router1 (14,099 arcs left after 1,859 s of routing), stopped at 2,903 s | | | | |
| `4ec1cfb` | yes | 2 | 102.76 | 108.65 | 134.99 | 141.74 | 32 min |
| `4ec1cfb` | yes | 3 | 91.19 | 110.41 | 146.01 | 108.35 | 32 min |
| `4ec1cfb` | yes | 4 | 96.95 | 117.14 | 143.08 | 136.91 | 29 min |
| `ff898ee` | yes | 1 | 105.51 | 125.11 | 118.64 | 148.68 | 32 min |
| `ff898ee` | yes | 2 | router1 at 552 arcs left after 1,617 s of routing, batches of 77 s, when this table was written | | | | |
| `ff898ee` | yes | 3 | 98.36 | 106.78 | 133.78 | 122.90 | 40 min |
| `ff898ee` | yes | 4 | 85.87 | 111.47 | 146.33 | 111.76 | 33 min |
| `1c76843` | yes | 1 | 101.32 | 115.62 | 156.54 | 134.70 | 44 min |
| `1c76843` | yes | 2 | stalled in router1 (141 arcs left, batches of 953 s), stopped at about 48 min | | | | |
| `1c76843` | yes | 3 | 98.97 | 112.50 | 152.88 | 144.11 | 37 min |
| `1c76843` | yes | 4 | 102.53 | 120.63 | 140.31 | 119.66 | 60 min |
| `98780df` | yes | 1 | 106.30 | 116.62 | 144.22 | 152.79 | 44 min |
| `98780df` | yes | 2 | 106.16 | 125.02 | 145.88 | 116.67 | 43 min |
| `98780df` | yes | 3 | 107.85 | 105.02 | 136.00 | 112.36 | 64 min |
| `98780df` | yes | 4 | 99.61 | 111.97 | 125.68 | 117.69 | 63 min |
| `2663c7e` | yes | 1 | router1 at 96 arcs left, batches of 972 s, stopped at about 67 min | | | | |
| `2663c7e` | yes | 2 | 113.51 | 126.07 | 146.54 | 136.15 | 52 min |
| `2663c7e` | yes | 3 | 110.16 | 112.96 | 148.35 | 126.06 | 48 min |
| `2663c7e` | yes | 4 | 112.96 | 118.09 | 148.46 | 149.25 | 33 min |
| `a5db53e` | yes | 1 | 110.62 | 115.39 | 132.75 | 147.23 | 31 min |
| `a5db53e` | yes | 2 | 106.06 | 122.77 | 144.05 | 144.86 | 36 min |
| `a5db53e` | yes | 3 | 117.00 | 108.86 | 139.35 | 142.03 | 28 min |
| `a5db53e` | yes | 4 | 111.56 | 103.21 | 141.10 | 136.87 | 29 min |
| `9c19e09` | yes | 1 | 103.10 | 115.05 | 143.62 | 166.33 | 48 min |
| `9c19e09` | yes | 2 | 99.55 | 107.91 | 146.99 | 141.38 | 48 min |
| `9c19e09` | yes | 3 | 111.59 | 108.78 | 142.05 | 152.67 | 61 min |
| `9c19e09` | yes | 4 | 112.91 | 116.62 | 137.74 | 159.16 | 38 min |
| `f9dc3e3` | yes | 1 | router1 at 374 arcs left, stopped at about 100 min | | | | |
| `f9dc3e3` | yes | 2 | router1 at 96 arcs left, batches of 1,307 s, stopped at about 100 min | | | | |
| `f9dc3e3` | yes | 3 | 111.41 | 104.37 | 127.34 | 143.72 | 51 min |
| `f9dc3e3` | yes | 4 | 117.26 | 101.82 | **118.05** | **122.73** | 60 min |
| `77b1113` | yes | 1 (committed) | **112.45** | 118.57 | 133.10 | 144.91 | 20 min |
| `77b1113` | yes | 2 | 120.53 | 105.76 | 125.08 | **111.97** | 27 min |
| `77b1113` | yes | 3 | **120.29** | 99.44 | 140.67 | 151.91 | 30 min |
| `77b1113` | yes | 4 | **122.58** | 111.92 | 141.18 | 149.21 | 21 min |
| `7155807` | yes | 1 (committed) | **111.16** | 108.57 | 136.57 | 146.09 | 28 min |
| `7155807` | yes | 2 | **112.76** | 95.15 | **120.80** | 139.80 | 30 min |
| `7155807` | yes | 3 | **118.34** | 113.84 | 142.49 | 140.08 | 46 min |
| `7155807` | yes | 4 | **114.56** | 108.77 | 156.10 | 155.96 | 30 min |
| `f61f923` | yes | 1 (committed) | **113.12** | 120.29 | 131.91 | 157.33 | 32 min |
| `f61f923` | yes | 2 | stalled in router1 (41 arcs left after 2,769 s of routing), stopped at 4,500 s | | | | |
| `f61f923` | yes | 3 | **108.35** | 118.16 | 131.67 | **130.96** | 29 min |
| `f61f923` | yes | 4 | **101.10** | 125.27 | 138.08 | 149.28 | 30 min |
| `255d45c` | yes | 1 (committed) | **110.49** | 108.38 | 141.68 | 135.80 | 32 min |
| `255d45c` | yes | 2 | **113.77** | 112.11 | 135.19 | 147.69 | 35 min |
| `255d45c` | yes | 3 | stalled in router1 (87 arcs left after 1,851 s of routing), stopped at 4,500 s | | | | |
| `255d45c` | yes | 4 | **116.02** | 114.00 | 136.97 | 135.72 | 39 min |
| `38aad8c` | yes | 1 (committed) | **121.55** | 111.81 | 142.11 | 149.01 | 41 min |
| `38aad8c` | yes | 2 | 119.27 | 117.73 | 149.05 | **130.92** | 35 min |
| `38aad8c` | yes | 3 | 119.89 | 121.29 | 149.84 | 142.09 | 29 min |
| `38aad8c` | yes | 4 | **123.37** | 118.75 | **116.54** | **126.18** | 36 min |
| `d39f630` | yes | 1 (committed) | 119.33 | 117.18 | 130.92 | 161.16 | 31 min |
| `d39f630` | yes | 2 | 117.18 | 112.03 | 138.47 | 147.60 | 32 min |
| `d39f630` | yes | 3 | 115.26 | 118.82 | 144.51 | 150.47 | 33 min |
| `d39f630` | yes | 4 | **121.79** | 115.93 | 155.96 | 133.82 | 30 min |
| `83b1936` | yes | 1 (committed) | 119.30 | 113.93 | 146.58 | 157.83 | 31 min |
| `83b1936` | yes | 2 | 128.98 | 124.30 | 146.26 | 115.47 | 33 min |
| `83b1936` | yes | 3 | **120.98** | 113.88 | 137.78 | 144.05 | 36 min |
| `83b1936` | yes | 4 | 109.49 | 117.81 | 128.30 | 117.91 | 35 min |
| `83b1936` | yes | 5 (extra) | 129.20 | 108.27 | 137.44 | 167.70 | 33 min |
| `83b1936` | yes | 6 (extra) | 123.44 | 115.75 | 143.31 | 138.79 | 32 min |
| `83b1936` | yes | 7 (extra) | 122.17 | 114.67 | 137.85 | 130.28 | 30 min |
| `83b1936` | yes | 8 (extra) | 132.64 | 110.11 | 136.87 | 102.81 | 31 min |
| `a7bfe6a` | yes | 1 (committed) | **122.49** | 111.72 | 139.90 | 154.18 | 48 min |
| `a7bfe6a` | yes | 2 | stalled in router1 (94 arcs left, batches of 1,070 s), stopped at 4,500 s | | | | |
| `a7bfe6a` | yes | 3 | **122.85** | 108.47 | 128.27 | 139.57 | 31 min |
| `a7bfe6a` | yes | 4 | **124.41** | 110.80 | 130.16 | 139.45 | 31 min |
| `a7bfe6a` | yes | 5 (extra) | stalled in router1 (17 arcs left), stopped at 4,500 s | | | | |
| `a7bfe6a` | yes | 6 (extra) | 118.88 | 118.82 | 146.09 | 144.95 | 34 min |
| `a7bfe6a` | yes | 7 (extra) | stalled in router1 (77 arcs left), stopped at 4,500 s | | | | |
| `a7bfe6a` | yes | 8 (extra) | 121.14 | 114.46 | 138.95 | 137.82 | 58 min |
| `a1a5fd9` | yes | 1 (committed) | 122.04 | 118.27 | 135.21 | **130.11** | 28 min |
| `a1a5fd9` | yes | 2 | **123.41** | 115.81 | 133.80 | 150.60 | 33 min |
| `a1a5fd9` | yes | 3 | **123.27** | 104.52 | 128.77 | 153.28 | 46 min |
| `a1a5fd9` | yes | 4 | router1 at 69 arcs left after 2,171 s of routing, batches of 1,058 s; stopped before its 4,500 s limit, when every run on the machine was stopped | | | | |
| `a1a5fd9` | yes | 5 (extra) | 128.97 | 117.76 | 128.65 | 118.46 | 32 min |
| `a1a5fd9` | yes | 6 (extra) | router1 at 169 arcs left after 3,427 s of routing; stopped with the same runs | | | | |
| `a1a5fd9` | yes | 7 (extra) | 124.91 | 119.30 | 130.80 | 149.84 | 32 min |
| `a1a5fd9` | yes | 8 (extra) | 129.10 | 104.47 | 141.96 | **128.07** | 73 min (last 1,000 arcs 2,111 s) |
| `0773817` | yes | 1 (committed) | **119.15** | 112.99 | **123.44** | 159.13 | 43 min |
| `0773817` | yes | 2 | 124.41 | 114.72 | 137.40 | **132.12** | 35 min |
| `0773817` | yes | 3 | 125.14 | 113.71 | 125.14 | **124.33** | 35 min |
| `0773817` | yes | 4 | **117.56** | 111.64 | 137.36 | **128.21** | 34 min |
| `0773817` | yes | 5 (extra) | 139.06 | 107.32 | 130.40 | **114.71** | 31 min |
| `0773817` | yes | 6 (extra) | 124.60 | 120.98 | 148.43 | 147.89 | 36 min |
| `0773817` | yes | 7 (extra) | 131.46 | 113.64 | 128.85 | 159.16 | 33 min |
| `0773817` | yes | 8 (extra) | 129.58 | 120.26 | 136.05 | 161.34 | 35 min |
| `6245344` | yes | 1 (committed) | **121.43** | 126.90 | 150.85 | 147.25 | 38 min |
| `6245344` | yes | 2 | **135.69** | 122.29 | 136.54 | 164.69 | 32 min |
| `6245344` | yes | 3 | **132.17** | 112.64 | 144.95 | 158.53 | 34 min |
| `6245344` | yes | 4 | **125.22** | 119.43 | 138.77 | 155.50 | 35 min |
| `6245344` | yes | 5 (extra) | 120.95 | 111.06 | 142.92 | 169.23 | 34 min |
| `6245344` | yes | 6 (extra) | **114.97** | 116.90 | 134.34 | 155.42 | 36 min |
| `6245344` | yes | 7 (extra) | 135.24 | 120.22 | 142.25 | 153.19 | 34 min |
| `6245344` | yes | 8 (extra) | 128.44 | 110.00 | 142.31 | 166.28 | 33 min |
| working tree before `07bc6f7` | yes | 1 (committed) | 120.34 | 112.60 | 133.28 | 142.57 | 34 min |
| working tree before `07bc6f7` | yes | 2 | 122.12 | 101.49 | 141.96 | **131.51** | 35 min |
| working tree before `07bc6f7` | yes | 3 | 122.14 | 106.19 | 137.10 | 153.75 | 35 min |
| working tree before `07bc6f7` | yes | 4 | 130.87 | 102.53 | 135.32 | **132.31** | 34 min |
| `07bc6f7` | yes | 1 (committed) | 132.08 | 103.48 | 140.35 | 148.19 | 35 min |
| `07bc6f7` | yes | 2 | 125.99 | 103.21 | 144.91 | 155.01 | 36 min |
| `07bc6f7` | yes | 3 | **104.96** | 98.42 | 147.75 | 148.50 | 36 min |
| `07bc6f7` | yes | 4 | 130.43 | 108.11 | 133.58 | 168.89 | 38 min |
| `07bc6f7` | yes | 5 (extra) | 124.69 | 112.35 | **115.55** | 150.31 | 34 min |
| `07bc6f7` | yes | 6 (extra) | 124.50 | 115.26 | 129.85 | 158.30 | 34 min |
| `07bc6f7` | yes | 7 (extra) | 126.92 | 106.41 | 139.16 | 142.45 | 34 min |
| `07bc6f7` | yes | 8 (extra) | 120.53 | 119.67 | 143.18 | 147.36 | 36 min |
| `8f63fda` | yes | 1 (committed) | 126.02 | 122.00 | 144.03 | 151.70 | 39 min |
| `8f63fda` | yes | 2 | **107.98** | 113.30 | 144.28 | 158.53 | 33 min |
| `8f63fda` | yes | 3 | **111.51** | 105.23 | 145.79 | **122.61** | 34 min |
| `8f63fda` | yes | 4 | 128.42 | 105.62 | 147.73 | 158.68 | 34 min |
| `8f63fda` | yes | 5 (extra) | 125.09 | 105.73 | 144.74 | 138.41 | 39 min |
| `8f63fda` | yes | 6 (extra) | 121.30 | 116.60 | 141.36 | 148.19 | 37 min |

At `8f63fda`, whose netlist is that of the head (`04e1c07` changed only
simulation code), **`make pnr-seeds` passes**: the committed seed 1 and seed
4 meet every clock, hold included (processing 126.02 and 128.42 MHz, pixel
122.00 and 105.62, RGMII transmit 144.03 and 147.73, SDRAM 151.70 and
158.68 MHz), as do the extra seeds 5 and 6, and all six routed in 33 to 39
minutes. Seeds 2 and 3 miss the processing clock inside the correlator's
input control (107.98 and 111.51 MHz), and seed 3 the SDRAM clock on the
frame number table's read (122.61 MHz). `8f63fda` adds the readout's frame
number (`07bc6f7`) and moves the fit's slot handshake off its worst paths:
the slot loads whenever it is empty and the operand muxes read a copy of the
phase. `07bc6f7` passed the rule as well (seeds 1, 2 and 4; seed 3 missed the
processing clock on the fit's phase loop). `runs/pnr/integration.md` has
each path, and the placement picture `runs/pnr/placement.png` is of
`8f63fda` seed 1.

At `6245344`, the netlist before the frame number, `make pnr-seeds` passed: the
committed seed 1 and seeds 2, 3 and 4 meet every clock, hold included
(processing 121.43, 135.69, 132.17 and 125.22 MHz, pixel 112.64 to 126.90,
RGMII transmit 136.54 to 150.85, SDRAM 147.25 to 164.69 MHz), and every seed
routed, in 32 to 38 minutes. Of the four extra seeds run beside them, three
meet every clock and seed 6 misses the processing clock (114.97 MHz, the fit's
slot handshake), so the processing clock's margin was thin (known issue 1).
The netlist before it, `0773817`, was the first on which all eight seeds
routed: each correlator multiplier takes its control and select pins from
constant look-up tables of its own instead of the one constant net, whose
arcs into those pins had stalled router1 (known issue 2). Its misses (camera
control's write path, the capture store's chain and the telemetry release)
were removed in `aa42a09` and `6245344`; `runs/pnr/integration.md` has each
path.

Before it, at `a7bfe6a`, the committed seed 1 and seeds 3 and 4 met every
clock (processing 122.49, 122.85 and 124.41 MHz), but seed 2 stalled in
router1 (94 arcs left, stopped at 4,500 s), as did the extra seeds 5 and 7, so
`make pnr-seeds` failed on its rule that every seed routes (checked since
`2885d17`). A debug rerun of seed 2 showed the constant-zero net's arcs into
the correlator multipliers' control pins as the arcs that router1 kept
ripping up. `a1a5fd9` left the nine of those pins that no register uses open;
on it seeds 2 and 3 met every clock, the committed seed missed the SDRAM
clock (130.11 MHz), and seeds 4 and 6 were still in router1 when they were
stopped with the machine's other runs. The netlists `d39f630` and `83b1936` before them met the processing
clock on one and six seeds but not on the committed seed.

At `38aad8c` all four seeds routed and the committed seed 1 met every
clock, hold included (processing 121.55 MHz), for the first time. No second
seed did: seeds 2 and 3 missed the processing clock by 0.61 and 0.11 MHz, and
seed 4 met it (123.37 MHz) but missed the RGMII transmit and SDRAM clocks, so
`make pnr-seeds` still failed. Before it, the processing clock was
not met on the committed seed. At `77b1113`
all four seeds routed and seeds 3 and 4 met every clock, hold included; the
committed seed 1 missed the processing clock (112.45 MHz, capture report into
the capture registers' access decision) and seed 2 the SDRAM clock
(111.97 MHz, a clock enable of the capture store), so `make pnr-seeds` failed.
The three netlists after it (`7155807`, `f61f923`, `255d45c`) each removed the
worst paths of the one before and missed the processing clock on every seed
(101.10 to 118.34 MHz), each seed on yet another path, and two seeds stalled
in router1. Before `77b1113`, one seed of `a527a04` met every clock and no
netlist between them did. The worst processing path of five of the six
routed seeds of `9c19e09` and `f9dc3e3` lay inside the reconstructor's set
control; `77b1113` stores an accepted mask word one cycle later from
registers, which removed it.

| Item | Target | Result | Run |
|---|---|---|---|
| Latency, last pixel to last command bit | at most 25 us | 11.967 us maximum (11,966.879 ns) over 73 frames of the CI set; 11.967 us (11,966.906 ns) over 773 frames of the full set | `make sim-ci` in the clean-clone CI runs at `07bc6f7` and `04e1c07` (the code of `8f63fda`), and before them at `f9dc3e3`, `77b1113`, `7155807`, `f61f923`, `38aad8c` and `0e91439` (the same figures); `make sim-full` at `8f63fda` (33 of 33 in 2,552 s) and `07bc6f7` (33 of 33 in 2,752 s), and before them at `f9dc3e3`, `77b1113`, `f61f923` and `4938b13` (the same figures) |
| Latency spread | at most one 120 MHz cycle, 8.33 ns | 4.238 ns measured (4.996 ns over the full set); derived bound 6.77 ns | the same runs; bound in the specification, "Command launch" |
| Slopes, commands and telemetry against the model | bit exact | 15 of 15 CI scenarios pass; 33 of 33 full scenarios pass | the same runs, and `make sim-coverage` (33 of 33) at `8f63fda` |
| Line coverage of `rtl/` by the top-level scenarios | 90% (`make sim-coverage`) | 95.5%, 5,972 of 6,254 lines (95.5%, 5,908 of 6,187, at `abaec4b`) | `make sim-coverage` at `8f63fda` (33 of 33 in 3,523 s) and `abaec4b`, `runs/sim/coverage.md` |
| Processing units alone | 160 MHz | all but the correlator (124.58 and 120.13 MHz) and the reconstructor (153.44 and 154.61 MHz) | `runs/timing/README.md`, `make ooc-units` at `23d2830` |
| Units of the other domains alone | a third above their clocks | all pass, the MAC, stack and register unit together 158.96 MHz against 166 | `runs/timing/other_domains.md` |
| Logic depth, processing domain | 8 levels | 8 levels at most (correlator 11 before) | `runs/timing/README.md` |
| Paths between units | at most 3 levels (`make crossings`) | not met: at `8f63fda` 76 of 324 pairs above 3, deepest 8 levels; 79 to 80 pairs above 3, deepest 9.00, at `07bc6f7` and the netlists from `d39f630` to `6245344`, 77 to 91 before | `make crossings` after `make pnr-seeds`, `runs/pnr/integration.md`; `runs/timing/crossings.md` for `1c76843` to `255d45c` |
| Capture at minimum blanking | the camera's rate | 317.3 MB/s over 582 frames, worst FIFO fill 4 of 512 (7 in `i_capture`), refresh overhead 1.09% | `make sim-full` at `8f63fda` and `07bc6f7`, and before them at `f9dc3e3`, `f61f923` and `4938b13` (the same figures), `z_capture_582` |
| Readout rate | what telemetry leaves | 110.2 MB/s of UDP payload (492-byte payloads with the frame number, 110.1 MB/s with 488 bytes before `07bc6f7`), 108.3 to 109.0 MB/s beside telemetry | `make sim-full` at `8f63fda`, `z_capture_582` and `l_telemetry_readout` |
| Telemetry | one datagram per frame at 2,000 frames/s, none dropped during a readout | every frame packet compared with the model, 5 frames inside 2 readouts, none without a datagram, spacing 497 to 500 us at 2,000 frames/s (and one gap of 1,000 us where the scenario turns telemetry off for a frame) | `make sim-full` at `8f63fda`, and before it at `f9dc3e3` and `4938b13`, `l_telemetry_readout` |
| Register round trip at the pins | none set | 1.627 us the shortest round trip of any scenario, 75.772 us the longest setup packet (2.099 us for one access at `f9dc3e3`) | `make sim-full` at `8f63fda` and `f61f923`, every scenario |
| Register protocol models | no error, no deadlock | 725,898 and 1,935,836 states, 54 s and 65 s | `make model`, 2026-12-21, `runs/murphi` |
| Model tests | every rule of the specification | 432 pass | `make test-model` in the CI runs at `07bc6f7` and `04e1c07` (426 before the frame number) |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 8 of 8 steps passed in 1,204 s (20.1 min) at `e658f2b` (the code of `04e1c07`) with nothing else running (test-units 371 s, sim-ci 595 s, synth 521 s beside them, plant-check 194 s, 6 of 6 plants caught); 8 of 8 in 1,197 s (20.0 min) at `04e1c07` (the code of `8f63fda`) beside `make sim-coverage` (test-units 336 s, sim-ci 607 s, synth 476 s beside them, plant-check 208 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); at `8f63fda` 7 of 8 in 1,251 s, test-units failed: the reference builder's core bench stopped on the fit's new assertion before its first reset (fixed in `04e1c07`); 8 of 8 in 1,531 s (25.5 min, above the aim) at `07bc6f7` beside eight place and route runs, `make sim-full` and the capture unit's plant list (test-units 481 s, sim-ci 755 s, synth 705 s beside them, plant-check 257 s); 8 of 8 steps passed in 1,356 s (22.6 min) at `91aec6a` with nothing else running (test-units 408 s, sim-ci 662 s, synth 546 s beside them, plant-check 237 s, 6 of 6 plants caught); 8 of 8 in 1,488 s (24.8 min, above the aim) at `0e91439` (the code of `6245344`) beside a full-length simulation of six scenarios at a time and the planted-fault simulations (test-units 415 s, sim-ci 744 s, synth 578 s beside them, plant-check 274 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); at `6ce3655` 7 of 8 in 1,507 s, the docs step failed on a table cell of the stack document (fixed in `0e91439`); 8 of 8 in 1,380 s at `0773817` beside eight place and route runs; 8 of 8 steps passed in 1,230 s (20.5 min) at `92aae5e` (the code of `a1a5fd9`) beside four place and route runs (test-units 337 s, sim-ci 632 s, synth 462 s beside them, plant-check 216 s); 8 of 8 in 1,240 s (20.7 min) at `ed2422d` (the code of `a7bfe6a`) beside eight place and route runs (test-units 341 s, sim-ci 633 s, synth 459 s beside them, plant-check 223 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); 8 of 8 in 1,215 s (20.3 min) at `6861382` beside four place and route runs (test-units 356 s, sim-ci 597 s, synth 511 s beside them, plant-check 221 s); 8 of 8 in 1,455 s (24.3 min, above the aim) at `ef650dd` (the code of the head) on this session's machine with nothing else running: test-units 421 s, sim-ci 764 s, synth 578 s beside them, plant-check 216 s; the same machine took 1,163 s (19.4 min) at `38aad8c` beside four place and route runs: test-units 315 s, sim-ci 579 s, synth 415 s beside them, plant-check 226 s; 8 of 8 in 1,154 s at `7155807` and 1,315 s at `f61f923`; at `255d45c` 7 of 8, plant-check failed on a planted row whose anchor line the fit's change had rewritten (fixed in `6f9df4c`). 8 of 8 steps passed in 560 s (9.3 min) at `77b1113` beside four place and route runs and two simulations: test-units 162 s, sim-ci 278 s, synth 229 s beside them, plant-check 97 s. 8 of 8 in 1,093 s (18.2 min) at `f9dc3e3` on a machine shared with eight place and route runs and two simulations (load about 15 on 15 cores): test-units 345 s, sim-ci 527 s, synth 465 s beside them, plant-check 189 s. At `2663c7e` 1,585 s and at `98780df` 2,575 s before the unit benches, scenarios and plants ran side by side | `.ci/run`, 2026-12-22 and 2026-12-23 |
| Planted faults | every one caught | 6 of 6 in CI at `04e1c07`, `07bc6f7`, `0e91439`, `38aad8c`, `77b1113` and `f9dc3e3`; 31 of 31 in `make sim-plants` | the CI runs; `make sim-plants` at `8f63fda` (1,319 s), `0e91439` (2,073 s), `f61f923`, `77b1113`, `f9dc3e3`, `a5db53e` and `98780df` |
| Slope noise, 1,000 e- a pixel, 10 e- read | none set | 0.126 px RMS | `runs/slope_noise` |

Utilization per unit from `make utilization` (synthesis with the unit
boundaries kept, 2026-12-23, at `07bc6f7`), against the requirements'
estimates. LUTs count a CCU2C as 2 and a distributed RAM as 6 LUT4 positions;
the correlator lanes' LUTs include the 144 constant look-up tables of their
multipliers. The frame number added a block RAM and 152 LUTs to the capture
path, receiver and top level against `abaec4b`.

| Unit | LUTs | Estimate | FFs | Block RAM | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|
| Camera Link receiver, dark/flat | 1,591 | 2,500 | 2,208 | 59 | 62 | 2 | 2 |
| Correlator lanes (12) | 21,941 | 31,200 | 25,752 | 24 | 24 | 72 | 72 |
| Correlator control | 1,589 | | 2,409 | 1 | | 0 | |
| Subpixel fit, slope scaling | 1,898 | 1,800 | 1,804 | 0 | 0 | 1 | 4 |
| Reference builder | 653 | 1,500 | 546 | 2 | 2 | 0 | 0 |
| Reconstructor | 4,112 | 2,500 | 5,243 | 48 | 48 | 8 | 8 |
| Integrators, command link, frame control | 1,068 | 1,500 | 1,194 | 2 | 1 | 3 | 2 |
| Register file, demultiplexer, camera control | 1,598 | | 1,076 | 0 | | 0 | |
| MAC, UDP/IP, register protocol | 7,243 | 6,000 | 6,511 | 11 | 8 | 0 | 0 |
| SDRAM controller, capture, readout | 1,760 | 2,700 | 2,210 | 4 | 6 | 0 | 0 |
| Top level, resets, core glue | 770 | | 600 | 0 | | 0 | |
| Image | 44,223 | 49,700 | 49,553 | 151 | 151 | 86 | 88 |

After place and route (`8f63fda`, seed 1, `runs/pnr/integration.md`) the image
takes 46,721 TRELLIS_COMB of 83,640 (55%), 49,181 flip-flops (58%), 874
distributed RAM write ports, 151 DP16KD of 208, 86 MULT18X18D of 156, 4
EHXPLLL of 4, 8 global buffers and 93 pins (at `6245344` 46,630
TRELLIS_COMB, 49,178 flip-flops and 150 DP16KD).

## Known issues

1. The processing clock meets 120 MHz on the committed seed with 5% margin,
   but not on every seed. At `8f63fda` (the head's netlist) `make pnr-seeds`
   passes with seeds 1 and 4 (126.02 and 128.42 MHz) and the extra seeds 5
   and 6 (125.09 and 121.30 MHz), while seeds 2 and 3 miss it (107.98 and
   111.51 MHz) inside the correlator's input control, the line start and
   prepared shift through the slot, take and job decisions. The fit's slot
   handshake, the worst path of several seeds of `6245344` and `07bc6f7`
   (104.96 to 114.97 MHz), no longer appears. Every netlist before
   `6245344` failed the rule (`runs/pnr/integration.md` and the table
   above). The cause of the spread is routing distance on a device whose
   middle the correlator fills (49,000 flip-flops, 58%); the attempts are
   recorded in `runs/pnr/closure.md`, `runs/timing/README.md`,
   `runs/pnr/floorplan.md` and `runs/pnr/integration.md`. Seed 3 of
   `8f63fda` also misses the SDRAM clock (122.61 MHz) on the frame number
   table's read, a block RAM without its output register, 3.89 ns of route
   from the register beside the store; a second register beside the block
   RAM is the next step, not built.
2. Router1 stalled on some seeds of every netlist until `a1a5fd9` (a seed
   stalled with 14 to 14,099 arcs left and was stopped at 4,500 s). A debug
   rerun put the constant-zero net's arcs into the correlator multipliers'
   control and select pins at the head of the arcs router1 kept ripping up,
   and the place and route tool ties no open clock, enable, reset, sign or
   select pin of a DSP block. Since `0773817` each multiplier takes those
   pins from two constant look-up tables of its own, and all sixteen seeds of
   `0773817` and `6245344` routed (31 to 43 min). The constant-one net still
   feeds 764 distributed RAM write enables (720 of them the correlator lanes'
   delay memories) and 1,239 of the last 3,000 arcs of `0773817` seed 1, whose
   router slowed to 199 s per thousand arcs at the end, were its arcs; it did
   not stall, but a local driver for those write enables is the next step if
   a seed does.
3. The correlator alone reaches 124.58 and 120.13 MHz against 160 MHz on two
   seeds: about a thousand endpoints miss, spread over its 28,000 flip-flops,
   with no single path to fix. The reconstructor alone reaches 153.44 and
   154.61 MHz, limited by block RAM outputs without their output register
   (the synthesis front end refuses REGMODE on an inferred DP16KD).
4. The paths between units do not meet the bound of three logic levels that
   `make crossings` checks: 76 of 324 pairs above it at `8f63fda`, deepest 8
   levels (79 to 91 pairs, deepest up to 9, on earlier netlists,
   `runs/timing/crossings.md`, `runs/pnr/integration.md`); the routed worst
   paths between units fell to 5 to 6 levels.
5. The SDRAM read and command margins at the assumed worst corners are 0.29
   and 0.31 ns, with the PLL phase error between CLKOS and CLKOP and the skew
   between their global networks not in the budget. The SDRAM timing figures
   other than the specification's and the ECP5 I/O figures are assumed, and
   the phase step arithmetic of the PLL could not be confirmed from the
   sysCLOCK guide.
6. The RGMII budget's IDDRX1F and ODDRX1F figures, the DELAYF step and the
   IDDR71B bit order (Q0 the earliest bit) could not be found in the vendor's
   documents that `search` holds; they are marked assumed. The RGMII receive
   margin is therefore not established.
7. The half-cycle launch bound (6.77 ns) uses assumed PLL jitter, flip-flop
   window and camera clock jitter, and the 0.5 ns skew bound between the two
   samplers is checked by hand on the routed design (0.11 and 0.15 ns), not by
   a tool.
8. Readout datagrams carry the camera's frame number of the stored frame
   since `07bc6f7` (design review R27, capture path "Frame numbers"), with
   three limits. A stored frame whose tag entry the processing domain did not
   write for 256 camera frame starts (128 ms at 2,000 frames/s, for example a
   processing reset held that long during a capture) can show a stale number
   as known. A record cut after its second word carries a number with its
   flag clear, which the capture path never sends because its FIFO commits
   whole records. No top-level scenario stores a frame that the processing
   domain never started, so the unknown number is tested in the capture unit
   bench, the stack bench and the model, not at the pins.
9. A 241-line frame is aborted only after its last word, so its packet leaves
   with the commands of its first 240 lines (design review R21). No scenario
   sends one.
10. The frame in progress at a processing reset is cut at the receiver's
    capture port without an abort and is not stored; a capture goes on with
    the next frame. A processing and an SDRAM reset together lose the count,
    and after an Ethernet reset one readout line may be sent twice. The
    reconstructor's set control counts a frame's end without the reset gate
    (`38aad8c`), which relies on a processing reset of at least two cycles.
    The reconstructor's unit bench now resets it while a record is held and
    the record memory is full, and its assertion that no record is held in
    the first cycle after a reset fails with a planted record register that
    keeps its record through the reset; the top-level reset scenarios
    (`f_resets`, `r_reset_processing_by_register`) still hold no record at a
    reset.
11. The stack's request buffer holds one register datagram, so a second one
    that arrives while the first is passed on is dropped and counted in
    NET_DROP_BUSY. The host retries it.
12. Network units together (MAC, stack, register unit) reach 158.96 MHz out of
    context against 166 MHz. On the whole device the RGMII transmit and SDRAM
    clocks met their targets on all eight seeds of `6245344` (RGMII transmit
    134.34 to 150.85 MHz, SDRAM 147.25 to 169.23 MHz). Before it they missed
    on some seed of most netlists: the RGMII transmit clock last on `0773817`
    seed 1 (123.44 MHz, the telemetry FIFO's valid flag and the transmitter's
    release in one cycle, now a registered release), the SDRAM clock on
    eleven routed seeds from `a527a04` to `38aad8c` and on four to five seeds
    each of `83b1936`, `a1a5fd9` and `0773817` (114.71 to 132.12 MHz), every
    time on the capture store's chain of advance conditions, which began at a
    gate that the placer set half way to the SDRAM controller because one of
    its inputs or its output also fed the controller. `6245344` gives the
    store an inverted copy of the request flag and loads B whenever it is
    free, so the chain's gates feed only the store (`doc/capture.rst`). The
    margins on eight seeds are 7% (RGMII transmit) and 10% (SDRAM) at least.
    The limiting paths of the two `f9dc3e3` seed 4 misses were not read
    before their machine was replaced.
13. The capture FIFO's true fill reached 7 entries in `i_capture` at
    `f9dc3e3`, the 7 derived in the capture chapter, far inside its 512.
14. Line coverage of the top-level scenarios (`make sim-coverage` at
    `8f63fda`, `runs/sim/coverage.md`) is 95.5% of the lines of `rtl/`
    (5,972 of 6,254, target 90%), with 33 of 33 scenarios passed. Not reached
    at the top level: a capture FIFO that fills (the capture writer's abort
    marker, 63% of its lines), the spare register of the register slice, the
    MAC receiver's non-gigabit and broken-preamble branches, MDIO command
    refusals, and the camera control's error answers and register reads. The
    unit benches were not run with coverage. `make sim-full` (33 of 33) ran
    at `8f63fda` and `07bc6f7`, and `make sim-plants` (31 of 31) at
    `8f63fda`, with the figures of the table above.
15. The CI run at `ef650dd` took 1,455 s (24.3 min) on an otherwise idle
    machine, above the aim of about twenty minutes; the scenarios (764 s) and
    the synthesis beside them (578 s) set it. The same machine took 1,163 s
    at `38aad8c` beside four place and route runs, and an earlier session's
    machine 560 s at `77b1113`; the cause of the spread was not established
    and the run time was not reduced. At `0e91439` it took 1,488 s beside a
    full-length simulation and the planted-fault simulations, at `07bc6f7`
    1,531 s beside eight place and route runs and a full-length simulation,
    and at `04e1c07` 1,197 s beside the coverage run.
16. Release runs not done: gate-level smoke test of the netlist, a four-state
    run of the whole top level, and a tool that compares the routed delay of
    every clock crossing with its bound. The bitstream packs: `ecppack
    --compress` (the `make bitstream` rule) on the routed `8f63fda` seed 1
    gave 1,507,747 bytes (`runs/pnr/integration.md`). For the four-state run,
    Icarus Verilog 13 did not elaborate the RTL (a loop variable inside a
    size cast in the reconstructor's set control, and a field of a struct
    array element in the integrators, stopped it with an error and an
    internal assertion), and the synthesis tool's cell library models DP16KD
    only as a black box, so neither an RTL nor a gate-level four-state run was
    built.
17. The field upgrade (confidence measure) is not built.
