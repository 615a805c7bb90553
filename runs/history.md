# Run history

The README keeps the figures of the latest runs. This file keeps the seed
results of every netlist before them and the time of every CI run, as the
README gave them when each was made. Each run's record, with its paths and
causes, is under `runs/pnr/`, `runs/timing/` and `runs/sim/`.

## Place and route of every netlist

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
| `eeff80a` | yes | 1 (committed) | **103.76** | 111.07 | 154.04 | 167.39 | 28 min |
| `eeff80a` | yes | 2 | **102.75** | 101.81 | 141.14 | 148.99 | 27 min |
| `eeff80a` | yes | 3 | **98.76** | 104.95 | 141.36 | 140.39 | 27 min |
| `eeff80a` | yes | 4 | **99.69** | 115.59 | 132.91 | 157.98 | 27 min |
| `eeff80a` | yes | 5 (extra) | **101.47** | 108.60 | 133.58 | 141.26 | 26 min |
| `eeff80a` | yes | 6 (extra) | **101.71** | 128.65 | 133.89 | 141.62 | 27 min |
| `eeff80a` | yes | 7 (extra) | **105.46** | 111.93 | 136.82 | 144.91 | 30 min |
| `eeff80a` | yes | 8 (extra) | **106.17** | 111.06 | 131.46 | 139.82 | 27 min |
| `2d6c044` | yes | 1 (committed) | 126.50 | 118.32 | 137.40 | 157.38 | 36 min |
| `2d6c044` | yes | 2 | 125.79 | 116.92 | 157.58 | 159.72 | 37 min |
| `2d6c044` | yes | 3 | **112.76** | 119.20 | 141.82 | 148.13 | 34 min |
| `2d6c044` | yes | 4 | 130.87 | 104.91 | 142.76 | **127.08** | 33 min |
| `2d6c044` | yes | 5 (extra) | 125.33 | 105.41 | 153.07 | 147.43 | 32 min |
| `2d6c044` | yes | 6 (extra) | **117.18** | 110.64 | 145.77 | 159.72 | 33 min |
| `2d6c044` | yes | 7 (extra) | 123.06 | 106.15 | 145.58 | 159.72 | 34 min |
| `2d6c044` | yes | 8 (extra) | **115.82** | 115.15 | 144.93 | 159.57 | 36 min |
| `5e9b0f3` | yes | 1 (committed) | 130.50 | 104.47 | 140.13 | 149.41 | 27 min |
| `5e9b0f3` | yes | 2 | 125.60 | 106.11 | 142.98 | 153.89 | 26 min |
| `5e9b0f3` | yes | 3 | **118.82** | 106.66 | 133.58 | 139.63 | 26 min |
| `5e9b0f3` | yes | 4 | 130.21 | 108.80 | 153.19 | 162.68 | 26 min |
| `5e9b0f3` | yes | 5 (extra) | 122.41 | 104.66 | 143.45 | 158.50 | 26 min |
| `5e9b0f3` | yes | 6 (extra) | 127.16 | 118.16 | 139.43 | 158.23 | 28 min |
| `5e9b0f3` | yes | 7 (extra) | 127.45 | 107.50 | 140.10 | 162.39 | 24 min |
| `5e9b0f3` | yes | 8 (extra) | 123.37 | 103.38 | 138.56 | 150.56 | 28 min |
| `22b1115` | yes | 1 | **113.06** | 118.65 | 128.39 | 139.35 | 22 min |
| `22b1115` | yes | 2 | 121.57 | 109.60 | 128.37 | 146.18 | 24 min |
| `22b1115` | yes | 3 | **111.89** | 107.45 | **124.39** | 153.14 | 25 min |
| `22b1115` | yes | 4 | 128.12 | 105.65 | 135.34 | 148.04 | 25 min |
| `22b1115` | yes | 5 | **116.88** | 106.84 | 137.59 | 149.59 | 24 min |
| `22b1115` | yes | 6 | 131.16 | 102.50 | **124.27** | 159.24 | 24 min |
| `22b1115` | yes | 7 | 120.51 | 105.51 | 126.66 | 144.09 | 29 min |
| `22b1115` | yes | 8 | 120.70 | 112.59 | **124.38** | 151.33 | 28 min |
| `fc33341` | yes | 1 | 121.79 | 115.55 | 132.87 | **109.08** | 22 min |
| `fc33341` | yes | 2 | **118.26** | 113.33 | 136.30 | **124.66** | 24 min |
| `fc33341` | yes | 3 | 123.62 | 109.75 | 134.59 | **115.75** | 24 min |
| `fc33341` | yes | 4 | **113.40** | 108.40 | 136.54 | **130.17** | 23 min |
| `fc33341` | yes | 5 | 124.72 | 114.92 | 135.39 | **120.96** | 25 min |
| `fc33341` | yes | 6 | 124.22 | 112.69 | 136.61 | **124.12** | 37 min |
| `fc33341` | yes | 7 | **115.83** | 103.04 | 136.69 | **113.70** | 24 min |
| `fc33341` | yes | 8 | 126.50 | 114.48 | 131.10 | **123.02** | 23 min |
| `a36dd1e` | yes | 1 | **115.74** | 113.51 | 125.00 | 140.71 | 31 min |
| `a36dd1e` | yes | 2 (committed) | 124.16 | 115.94 | 135.94 | 144.30 | 26 min |
| `a36dd1e` | yes | 3 | **118.98** | 118.53 | 138.12 | 139.82 | 28 min |
| `a36dd1e` | yes | 4 | 126.63 | 109.09 | 126.82 | 148.46 | 28 min |
| `a36dd1e` | yes | 5 | 120.71 | 107.70 | 137.38 | 153.26 | 28 min |
| `a36dd1e` | yes | 6 | 120.35 | 106.88 | 129.00 | 145.48 | 27 min |
| `a36dd1e` | yes | 7 | 130.72 | 110.08 | 128.39 | **126.98** | 30 min |
| `a36dd1e` | yes | 8 | 123.35 | 108.75 | **119.25** | 147.36 | 28 min |

At `a36dd1e`, the release candidate, seeds 2, 4, 5 and 6 meet every clock, hold
included, and seed 2 became the committed seed after the run, with seeds 3, 4
and 5 as the three others; seed 1 misses the processing clock on the register
file's refusal decode into the reference builder. `fc33341`, the first routing
of the RTL in its Icarus-compatible forms, missed the SDRAM clock on every seed
through a multiplier made of the SDRAM calibration's flag index, removed in
`a36dd1e`. Both time `eth_rxc` at 138.89 MHz. `runs/pnr/release-candidate.md`
has the paths.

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

## CI runs

`.ci/run` on a clean clone with an empty HOME, aim about 20 minutes:
8 of 8 steps passed in 1,204 s (20.1 min) at `e658f2b` (the code of `04e1c07`) with nothing else running (test-units 371 s, sim-ci 595 s, synth 521 s beside them, plant-check 194 s, 6 of 6 plants caught); 8 of 8 in 1,197 s (20.0 min) at `04e1c07` (the code of `8f63fda`) beside `make sim-coverage` (test-units 336 s, sim-ci 607 s, synth 476 s beside them, plant-check 208 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); at `8f63fda` 7 of 8 in 1,251 s, test-units failed: the reference builder's core bench stopped on the fit's new assertion before its first reset (fixed in `04e1c07`); 8 of 8 in 1,531 s (25.5 min, above the aim) at `07bc6f7` beside eight place and route runs, `make sim-full` and the capture unit's plant list (test-units 481 s, sim-ci 755 s, synth 705 s beside them, plant-check 257 s); 8 of 8 steps passed in 1,356 s (22.6 min) at `91aec6a` with nothing else running (test-units 408 s, sim-ci 662 s, synth 546 s beside them, plant-check 237 s, 6 of 6 plants caught); 8 of 8 in 1,488 s (24.8 min, above the aim) at `0e91439` (the code of `6245344`) beside a full-length simulation of six scenarios at a time and the planted-fault simulations (test-units 415 s, sim-ci 744 s, synth 578 s beside them, plant-check 274 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); at `6ce3655` 7 of 8 in 1,507 s, the docs step failed on a table cell of the stack document (fixed in `0e91439`); 8 of 8 in 1,380 s at `0773817` beside eight place and route runs; 8 of 8 steps passed in 1,230 s (20.5 min) at `92aae5e` (the code of `a1a5fd9`) beside four place and route runs (test-units 337 s, sim-ci 632 s, synth 462 s beside them, plant-check 216 s); 8 of 8 in 1,240 s (20.7 min) at `ed2422d` (the code of `a7bfe6a`) beside eight place and route runs (test-units 341 s, sim-ci 633 s, synth 459 s beside them, plant-check 223 s, 6 of 6 plants caught, latency 11,966.879 ns maximum and 4.238 ns spread over 73 frames); 8 of 8 in 1,215 s (20.3 min) at `6861382` beside four place and route runs (test-units 356 s, sim-ci 597 s, synth 511 s beside them, plant-check 221 s); 8 of 8 in 1,455 s (24.3 min, above the aim) at `ef650dd` (the code of the head) on this session's machine with nothing else running: test-units 421 s, sim-ci 764 s, synth 578 s beside them, plant-check 216 s; the same machine took 1,163 s (19.4 min) at `38aad8c` beside four place and route runs: test-units 315 s, sim-ci 579 s, synth 415 s beside them, plant-check 226 s; 8 of 8 in 1,154 s at `7155807` and 1,315 s at `f61f923`; at `255d45c` 7 of 8, plant-check failed on a planted row whose anchor line the fit's change had rewritten (fixed in `6f9df4c`). 8 of 8 steps passed in 560 s (9.3 min) at `77b1113` beside four place and route runs and two simulations: test-units 162 s, sim-ci 278 s, synth 229 s beside them, plant-check 97 s. 8 of 8 in 1,093 s (18.2 min) at `f9dc3e3` on a machine shared with eight place and route runs and two simulations (load about 15 on 15 cores): test-units 345 s, sim-ci 527 s, synth 465 s beside them, plant-check 189 s. At `2663c7e` 1,585 s and at `98780df` 2,575 s before the unit benches, scenarios and plants ran side by side; 10 of 10 steps passed in 3,621 s at `15a02d5` beside eight place and route runs, two full-length simulations and the netlist simulation (lint 14 s, docs 3 s, test-model 23 s, test-host 50 s, test-units 598 s, crossing-check-test 15 s, sim-ci 2,353 s with 20 scenarios, synth 722 s beside them, pack 19 s, plant-check 542 s).

At `4ff27f4` (the calibrations), 10 of 10 steps passed in 1,444 s beside eight place and route runs (test-units 494 s, sim-ci 691 s); at `849664c`, 10 of 10 in 1,252 s at the lowest priority beside the netlist simulation (test-units 387 s, sim-ci 623 s, synth 321 s).
