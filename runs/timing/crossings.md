# Paths between units of the whole image

`make crossings` runs `tools/logic_depth.py --between-units 2 --between-bound 3`
on the synthesized whole image (`build/top/wfs_top.json`). For every register
it takes the unit from the RTL file of the register's always block, found on
the instance path of its name, and it reports, for each pair of unit
instances (two levels of hierarchy, for example `u_core.u_regs`), the most
logic levels on a path from a register of one to a register of the other.
Levels are counted as in `runs/timing/README.md`. The target fails while any
pair is above three levels. It is not a CI step. Names of LUTs in the verbose
path listing come from synthesis and can name another unit; the start and end
registers are reliable.

The check was seen to fail on every netlist below. Each netlist was
synthesized by `make synth` of its commit on 2026-12-22.

| Netlist | Pairs joined | Deepest | Pairs above 3 | Of them within the core |
|---|---|---|---|---|
| `1c76843` | 277 | 9.00 | 91 | 26 |
| `98780df` | 324 | 9.00 | 83 | 22 |
| `2663c7e` | 330 | 8.00 | 82 | 22 |
| `a5db53e` | 327 | 9.00 | 88 | 25 |
| `77b1113` | 320 | 8.00 | 81 | not counted |
| `7155807` | 324 | 8.00 | 78 | not counted |
| `f61f923` | 337 | 8.00 | 87 | not counted |
| `255d45c` | 316 | 8.00 | 77 | not counted |

More pairs are joined from `98780df` on because every reset copy and the new
slice count as units of their own. The counts move with each synthesis by a
few pairs, so they show the structure, not a trend.

At `255d45c` the capture report to the capture registers, nine levels at
`a5db53e` and eight at `7155807`, is at seven; the deepest pairs are the
pixel slice and the correlator's input reset copy into the correlator's input
decode and the reconstructor's reset copy into its set control (8.00). The
netlist of `38aad8c` was not run through `make crossings`.

The pairs that the full-device runs named as worst paths fell below their
earlier depth:

| Pair | `1c76843` | `a5db53e` | Change |
|---|---|---|---|
| frame control to integrators (frame verdict into the commit) | 9.00 | 6.00 | verdict compared a stage early, commit window a register |
| reconstructor to register file (set state into the write decision) | 9.00 | 5.00 | status inputs registered in the register file |
| result buffer to correlator (buffer flags into the result queue) | 8.12 | 5.12 | flags registered |
| correlator, register file to reconstructor (the integrators' ready into the set control) | 8.00 | 5.00 | value slice between reconstructor and integrators |
| `rst_proc` to reconstructor and correlator | 8.00 | 8.00 from the units' own copies | one copy per unit, placed with its unit |

Open pairs of the processing domain at `a5db53e` (levels): capture report to
capture registers 9.00 (the access decision of the capture register group),
pixel slice and correlator reset copy to correlator 8.00 (the correlator's
input decode), reconstructor reset copy to reconstructor 8.00, fit to result
buffer 7.00 (the fit's ready), register demultiplexer to capture registers
7.00, receiver status to frame control 7.00.

```
$ make crossings        # a5db53e
unit wfs_top: 327 pairs of units joined by a path, deepest 9.00 levels, 88 above the bound of 3
    9.00  u_capture.u_report -> u_capture.u_regs
    8.00  u_core -> u_core.u_correlator
    8.00  u_core.u_reset_correlator -> u_core.u_correlator
    8.00  u_core.u_reset_reconstructor -> u_core.u_reconstructor
```
