# Line coverage of the top-level scenarios

`make sim-coverage TB_JOBS=4` at `aceafff`, the RTL of `a36dd1e` (2026-12-24,
21:28 to 22:52 UTC beside two place and route runs, the netlist simulation and
a CI run): 39 of 40 scenarios passed, latency 11,962.076 to 11,966.898 ns over
234 frames of 21 runs. `z_capture_582` was stopped by the runner's 3,600 s
limit; it passed in 2,888 s without coverage in `make sim-full`. The target
failed, at 88.1%:

```
rtl line coverage 6784/7703 = 88.1% (target 90%) from 39 runs, 186 lines partly reached
rtl/receiver/rx_eye_scan.sv                     110/  318   34.6%
rtl/net/eth_rgmii_calibration.sv                153/  411   37.2%
rtl/net/eth_rx_test.sv                           27/   60   45.0%
rtl/core/stream_slice.sv                          9/   15   60.0%
rtl/net/eth_mac.sv                               15/   25   60.0%
rtl/net/eth_mac_registers.sv                     82/  125   65.6%
rtl/net/eth_rx.sv                                70/  100   70.0%
rtl/capture/sdram_calibration.sv                291/  347   83.9%
```

The bench builds the image with `CAMERA_AUTO_SCAN` 0 and `RGMII_CALIBRATE` 0,
so the eye scan and the RGMII calibration run only in their unit benches. The
three files at the top of the list hold 499 of the 919 missed lines; the other
67 files reach 6,494 of 6,914 lines (93.9%).

`make sim-coverage` at `7155807` (2026-12-22, `TB_JOBS=3`, started 17:52 and
finished 19:05 UTC beside four place and route runs and a CI run). It builds
the top-level testbench with `verilator --coverage-line`, runs every scenario
at full length (as `make sim-full`, the 582-frame capture included), merges the
33 coverage files and reports the lines of `rtl/` with `tb/top/coverage.py`.
The scenarios passed 33 of 33 with the same latency as `make sim-full`
(773 frames, maximum 11,966.906 ns, spread 4.996 ns).

Only line coverage was measured, of the top-level scenarios alone; the unit
benches were not run with coverage, so a line missed here may be reached by a
unit bench. No toggle, branch or expression coverage was measured.

```
$ make sim-coverage TB_JOBS=3     # 7155807, files below 95 %
rtl/capture/capture_writer.sv                    15/   25   60.0%  missed 38, 39, 54, 55, 58, 59, 60, 63, 64, 65
rtl/core/stream_slice.sv                          9/   15   60.0%  missed 34, 35, 41, 42, 43, 44
rtl/net/eth_mac_registers.sv                     70/   89   78.7%  missed 125, 129, 130, 133, 137, 138, 139, 150, 153, 154, 171, 172 ...
rtl/net/eth_rx.sv                                64/   81   79.0%  missed 101, 102, 103, 104, 105, 106, 107, 113, 114, 119, 120, 127 ...
rtl/regbus/regbus_ram.sv                          5/    6   83.3%  missed 21
rtl/core/camera_control.sv                      140/  161   87.0%  missed 143, 144, 148, 151, 152, 154, 155, 156, 157, 158, 270, 271 ...
rtl/regbus/regbus_crossing.sv                    69/   79   87.3%  missed 129, 130, 131, 132, 133, 139, 140, 141, 142, 143
rtl/core/integrators.sv                         128/  143   89.5%  missed 87, 88, 89, 92, 93, 99, 100, 178, 179, 271, 272, 273 ...
rtl/net/eth_rx_fifo.sv                           90/   99   90.9%  missed 92, 184, 185, 192, 193, 194, 195, 196, 197
rtl/receiver/rx_pixel_fifo.sv                    91/  100   91.0%  missed 98, 99, 103, 104, 105, 106, 107, 108, 153
rtl/receiver/rx_correct.sv                       11/   12   91.7%  missed 57
rtl/net/net_transmit.sv                         354/  384   92.2%  missed 139, 152, 158, 159, 160, 161, 162, 163, 252, 253, 280, 281 ...
rtl/net/eth_tx.sv                                77/   83   92.8%  missed 89, 102, 103, 104, 142, 143
rtl/core/wfs_regs.sv                            296/  318   93.1%  missed 254, 269, 367, 525, 526, 527, 528, 529, 536, 537, 538, 539 ...
rtl/regbus/regbus_master.sv                      68/   73   93.2%  missed 115, 116, 117, 118, 122
rtl/core/reference_builder.sv                   255/  273   93.4%  missed 245, 246, 247, 248, 250, 288, 294, 295, 296, 299, 304, 306 ...
rtl/regbus/regbus_ethernet_pulse.sv              16/   17   94.1%  missed 36
rtl/regbus/regbus_receive.sv                     83/   88   94.3%  missed 203, 208, 215, 216, 217
rtl/receiver/rx_control_sync.sv                  35/   37   94.6%  missed 59, 60
rtl/receiver/rx_delay_step.sv                    35/   37   94.6%  missed 62, 63
rtl/receiver/rx_framer.sv                       145/  153   94.8%  missed 105, 106, 149, 150, 151, 152, 196, 197
rtl line coverage 5782/6063 = 95.4% (target 90%) from 33 runs, 96 lines partly reached
```

Lines read from the list, not every one: the capture writer's lines for a
word that finds the capture FIFO full and the abort marker that follows it
(no top-level scenario fills the FIFO; the fill peaked at 7 of 512), the
spare register of `stream_slice` (its consumer is never stalled while a word
arrives in these scenarios), the MAC receiver's preamble branches for a
non-gigabit link, a preamble cut short and a preamble byte other than 0x55,
the MAC registers' MDIO command refusals, and the camera control's error
answers, its register reads and a false start bit on the serial receive line. These cases
are listed in the README's known issues as not reached at the top level.
The line numbers refer to `7155807`.

`tb/top/coverage.py` was seen to fail on the same data with a target of 99%
(`0 passed, 1 failed`, exit status 1) and on a folder without coverage data
(`FAIL no coverage data found`).

## `abaec4b`, the code of `6245344`

`make sim-coverage TB_JOBS=6` at `abaec4b` (2026-12-23, 3,705 s, beside the
correlator's plant run and the synthesis of `make utilization`). The scenarios passed 33 of 33 with the
same latency as `make sim-full` (773 frames, maximum 11,966.906 ns, spread
4.996 ns). The same 21 files stay below 95% as at `7155807`; the lines of
`rtl/` grew from 6,063 to 6,187 with the changes since, and the missed lines
moved with their files' edits (camera control 147 of 168, the register file
314 of 335, the reference builder 260 of 278, the transmitter 362 of 392).

```
$ make sim-coverage TB_JOBS=6     # abaec4b, files below 95 %
rtl/capture/capture_writer.sv                    15/   25   60.0%  missed 38, 39, 54, 55, 58, 59, 60, 63, 64, 65
rtl/core/stream_slice.sv                          9/   15   60.0%  missed 34, 35, 41, 42, 43, 44
rtl/net/eth_mac_registers.sv                     70/   89   78.7%  missed 125, 129, 130, 133, 137, 138, 139, 150, 153, 154, 171, 172 ...
rtl/net/eth_rx.sv                                64/   81   79.0%  missed 101, 102, 103, 104, 105, 106, 107, 113, 114, 119, 120, 127 ...
rtl/regbus/regbus_ram.sv                          5/    6   83.3%  missed 21
rtl/regbus/regbus_crossing.sv                    69/   79   87.3%  missed 129, 130, 131, 132, 133, 139, 140, 141, 142, 143
rtl/core/camera_control.sv                      147/  168   87.5%  missed 158, 159, 163, 166, 167, 169, 170, 171, 172, 173, 284, 285 ...
rtl/core/integrators.sv                         128/  143   89.5%  missed 87, 88, 89, 92, 93, 99, 100, 178, 179, 271, 272, 273 ...
rtl/net/eth_rx_fifo.sv                           90/   99   90.9%  missed 92, 184, 185, 192, 193, 194, 195, 196, 197
rtl/receiver/rx_pixel_fifo.sv                    91/  100   91.0%  missed 98, 99, 103, 104, 105, 106, 107, 108, 153
rtl/receiver/rx_correct.sv                       11/   12   91.7%  missed 57
rtl/net/net_transmit.sv                         362/  392   92.3%  missed 139, 152, 158, 159, 160, 161, 162, 163, 267, 268, 295, 296 ...
rtl/net/eth_tx.sv                                77/   83   92.8%  missed 89, 102, 103, 104, 142, 143
rtl/regbus/regbus_master.sv                      68/   73   93.2%  missed 115, 116, 117, 118, 122
rtl/core/reference_builder.sv                   260/  278   93.5%  missed 259, 260, 261, 262, 264, 304, 310, 311, 312, 315, 320, 322 ...
rtl/core/wfs_regs.sv                            314/  335   93.7%  missed 271, 384, 558, 559, 560, 561, 562, 569, 570, 571, 572, 589 ...
rtl/regbus/regbus_ethernet_pulse.sv              16/   17   94.1%  missed 36
rtl/regbus/regbus_receive.sv                     83/   88   94.3%  missed 203, 208, 215, 216, 217
rtl/receiver/rx_control_sync.sv                  35/   37   94.6%  missed 59, 60
rtl/receiver/rx_delay_step.sv                    35/   37   94.6%  missed 62, 63
rtl/receiver/rx_framer.sv                       145/  153   94.8%  missed 105, 106, 149, 150, 151, 152, 196, 197
rtl line coverage 5908/6187 = 95.5% (target 90%) from 33 runs, 95 lines partly reached
```

## `8f63fda`, the frame number and the fit's phase copy

`make sim-coverage` at `8f63fda` (2026-12-23, 3,523 s, beside six place and
route runs, `make sim-plants` and a CI run). The scenarios passed 33 of 33.
The same 21 files stay below 95%. The frame number's new lines are reached:
the receiver and the capture unit's top 100%, the capture store 310 of 321
(96.6%). The lines of `rtl/`
grew from 6,187 to 6,254.

```
$ make sim-coverage     # 8f63fda, files below 95 %
rtl/core/stream_slice.sv                          9/   15   60.0%  missed 34, 35, 41, 42, 43, 44
rtl/capture/capture_writer.sv                    17/   27   63.0%  missed 41, 42, 57, 58, 61, 62, 63, 66, 67, 68
rtl/net/eth_mac_registers.sv                     70/   89   78.7%  missed 125, 129, 130, 133, 137, 138, 139, 150, 153, 154, 171, 172 ...
rtl/net/eth_rx.sv                                64/   81   79.0%  missed 101, 102, 103, 104, 105, 106, 107, 113, 114, 119, 120, 127 ...
rtl/regbus/regbus_ram.sv                          5/    6   83.3%  missed 21
rtl/regbus/regbus_crossing.sv                    69/   79   87.3%  missed 129, 130, 131, 132, 133, 139, 140, 141, 142, 143
rtl/core/camera_control.sv                      147/  168   87.5%  missed 158, 159, 163, 166, 167, 169, 170, 171, 172, 173, 284, 285 ...
rtl/core/integrators.sv                         128/  143   89.5%  missed 87, 88, 89, 92, 93, 99, 100, 178, 179, 271, 272, 273 ...
rtl/net/eth_rx_fifo.sv                           90/   99   90.9%  missed 92, 184, 185, 192, 193, 194, 195, 196, 197
rtl/receiver/rx_pixel_fifo.sv                    93/  102   91.2%  missed 100, 101, 105, 106, 107, 108, 109, 110, 155
rtl/receiver/rx_correct.sv                       11/   12   91.7%  missed 57
rtl/net/net_transmit.sv                         367/  400   91.8%  missed 139, 152, 158, 159, 160, 161, 162, 163, 269, 270, 297, 298 ...
rtl/net/eth_tx.sv                                77/   83   92.8%  missed 89, 102, 103, 104, 142, 143
rtl/regbus/regbus_master.sv                      68/   73   93.2%  missed 115, 116, 117, 118, 122
rtl/core/reference_builder.sv                   260/  278   93.5%  missed 259, 260, 261, 262, 264, 304, 310, 311, 312, 315, 320, 322 ...
rtl/core/wfs_regs.sv                            314/  335   93.7%  missed 271, 384, 558, 559, 560, 561, 562, 569, 570, 571, 572, 589 ...
rtl/regbus/regbus_ethernet_pulse.sv              16/   17   94.1%  missed 36
rtl/regbus/regbus_receive.sv                     83/   88   94.3%  missed 203, 208, 215, 216, 217
rtl/receiver/rx_control_sync.sv                  35/   37   94.6%  missed 59, 60
rtl/receiver/rx_delay_step.sv                    35/   37   94.6%  missed 62, 63
rtl/receiver/rx_framer.sv                       145/  153   94.8%  missed 105, 106, 149, 150, 151, 152, 196, 197
rtl line coverage 5972/6254 = 95.5% (target 90%) from 33 runs, 95 lines partly reached
```
