# Processing clock closure attempts

Since `6245344` the processing clock and every other clock meet their
targets on the committed seed and the three other seeds of `make pnr-seeds`
(121.43 to 135.69 MHz for the processing clock; `integration.md`). The
sections below are the record of the earlier attempts, written while the
clock was not met; their figures belong to the netlists they name.

The processing clock (120 MHz) had not been met on the full device when
this record was begun. Three different attempts were made, each on the
worst paths that the previous runs reported.

## Flow options

Synthesis and placer and router settings were compared on one netlist (the
options record). The spread between seeds was larger than between options,
and the best finished run reached 97.68 MHz (`-nowidelut`, static placer,
router1, seed 1). The flow keeps those settings.

## Pipelining the reported paths

Each full-device run named one worst path, and each was given a register
where the route was long:

| Run | Netlist | Worst path of clk_proc | clk_proc |
|---|---|---|---|
| router2, seed 1 | first integration | fit: 144-bit mask lookup from the correlator's record register, 9 LUT levels | 84.15 MHz |
| router2, seed 1 | fit lookup in three steps, pixel word slice | lane 6: row-queue read into the load buffer, 6.6 ns route | 92.59 MHz |
| router2, seeds 1 and 2 | the same with the power-up table | lane 9 to lane 11: merged broadcast register into a queue read | 86.93, 80.17 MHz |
| router1, seed 1 (top route record) | the same options as the flow | reconstructor: 32-bit mask population count from the register file | 106.75 MHz |
| router1, seed 1, 1,440 s | commit `4f27e55`: lane queue read registered, mask count from the stored word | correlator: input decode from the event count through the stall logic to the slot count, 27 cells | 111.37 MHz |
| router1, seed 2, 1,728 s | the same netlist | register file: CAL_ADDR range check and increment from the write data, 35 cells | 115.22 MHz |

The fixes moved the worst path from unit to unit (fit, correlator lane,
reconstructor set control, correlator input decode), and the figure rose from
84 to 111 MHz. The last run, on the committed seed, ended with:

```
clk_pixel               80.00    108.75  pass
clk_proc               120.00    111.37  FAIL
clk_rgmii_tx           125.00    611.25  pass
eth_rxc                125.00    728.33  pass
clk_sdram              133.33    211.95  pass
worst path of clk_proc:
  8.98 ns, 2.56 logic and setup, 6.42 routing, 27 steps
  from u_core.u_correlator.event_count_TRELLIS_FF_Q_2
  to   u_core.u_correlator.slots_used_TRELLIS_FF_Q_2
```

Its utilization was 32,116 logic cells, 40,545 flip-flops, 134 DP16KD,
86 MULT18X18D and 4 PLLs, and the bank and pin check of the routed design
passed. No hold violation was reported. The
remaining paths seen in the net timings are the lanes' clock-enable fan-out
of the minimum tracker (up to 10 ns of routing on one net), and `rst_proc`
used as a synchronous input of wide logic (7 ns of routing from one
register).

## Floorplan of the lanes

A pre-place script gave each lane a rectangle around its six multipliers and
the block RAM row beside them, six lanes over each of the two lower
multiplier rows. The heap placer could not legalize lane 9 in three versions
of the regions (narrower, taller, overlapping and clear of the centre
columns, and with the lane's emit register left free): "Unable to find legal
placement for cell 'u_core.u_correlator.lanes[9].lane.emit_out_TRELLIS_FF_Q_DI_LUT4_Z'".
The static placer with the same regions did not finish its strict legalizing
in 25 minutes and was stopped. The regions are not part of the flow.

## What limits it

The correlator is 51,564 of the placed cells and fills two thirds of the
device (see the placement picture). Its lanes spread between the multiplier
rows (y 10, 34, 58) and the block RAM rows (y 22, 46, 70, 82), so control
nets inside one lane cross much of the device. The next steps are a lane
floorplan that the legalizer accepts (regions sized from each lane's slice
and control-set count), local reset registers per unit instead of the single
`rst_proc` in logic cones, and duplicated clock-enable registers in the lane's
minimum tracker.

## Structural attempt

The units were then restructured as a whole rather than path by path: every
processing unit was timed alone and brought within eight logic levels
(`runs/timing/README.md`), each unit registers its own reset copy, the lanes'
enables were split, and the lanes' and calibration table's hard blocks were
fixed by a floorplan (`runs/pnr/floorplan.md`). On the integrated image with
the Ethernet stack, the capture path and the register bus
(`runs/pnr/integration.md`) one seed of commit `a527a04` met every clock
(121.76 MHz), and the other runs reached 96.95 to 113.82 MHz, with the worst
path between units each time.
