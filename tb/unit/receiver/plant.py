#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl" / "receiver"

# name, file, text to replace, replacement, checks that must report it. Rows
# with the same name form one plant.
PLANTS = [
    ("rounding", "rx_correct.sv", "21'd128", "21'd127", {"pixel"}),
    ("bank select", "rx_cal_table.sv", "addr_1[0] == 1'(bank)", "addr_1[0] != 1'(bank)", {"pixel"}),
    ("start position", "rx_framer.sv",
     "end else if (restart) begin\n            prev_line <= 1'b1;",
     "end else if (restart) begin\n            prev_line <= 1'b0;", {"slip"}),
    ("slip pulse", "rx_framer.sv", "            align_word <= 1'b0;\n            timer", "            timer", {"slip"}),
    ("short line", "rx_framer.sv", "error_line  = line_bad && !long_now;", "error_line  = line_bad && long_now;",
     {"length"}),
    ("long line", "rx_framer.sv", "words_before == 7'(LINE_WORDS);", "words_before == 7'(LINE_WORDS + 1);",
     {"length", "abort"}),
    ("239 lines", "rx_framer.sv", "error_frame = frame_end && lines_after != 9'(FRAME_LINES);",
     "error_frame = frame_end && lines_after > 9'(FRAME_LINES);", {"length"}),
    ("241 lines", "rx_framer.sv", "lines_now == 8'(FRAME_LINES) || long_now",
     "lines_now == 8'(FRAME_LINES + 1) || long_now", {"sequence"}),
    ("last marker", "rx_framer.sv", "words_before == 7'(LINE_WORDS - 1)", "words_before == 7'(LINE_WORDS - 2)",
     {"marker"}),
    ("before alignment", "rx_framer.sv", "frame_start && aligned && !leaving", "frame_start && !leaving",
     {"alignment"}),
    ("pixel reset abort", "rx_pixel_fifo.sv", "if (reset_seen && frame_open)", "if (reset_seen && frame_open && 1'b0)",
     {"sequence"}),
    # the framer and the writer both drop a frame cut by a processing reset,
    # so the plant removes both
    ("processing reset drop", "rx_pixel_fifo.sv", "            dropping       <= 1'b1;",
     "            dropping       <= 1'b0;", {"abort", "sequence"}),
    ("processing reset drop", "rx_framer.sv", "if ((!accept || error_any) && fval)", "if (error_any && fval)", set()),
    ("processing reset drop", "rx_framer.sv", "else if (!accept || error_any || complete)", "else if (error_any || complete)",
     set()),
    ("processing reset drop", "rx_framer.sv", "!error_word && !leaving && accept;", "!error_word && !leaving;", set()),
    ("valid in reset", "rx_pixel_fifo.sv", "            stage_valid    <= 1'b0;\n            pix_valid      <= 1'b0;",
     "            stage_valid    <= 1'b0;", {"reset"}),
    ("overflow", "rx_pixel_fifo.sv", "assign full   = write_bin == {~read_bin_pixel[ADDR], read_bin_pixel[ADDR-1:0]};",
     "assign full   = 1'b0;", {"overflow"}),
    ("first-cycle realign", "rx_control_sync.sv",
     "    always_ff @(posedge clk_proc or posedge rst_proc)\n        if (rst_proc)\n            realign_pending",
     "    always_ff @(posedge clk_proc or posedge read_reset)\n        if (read_reset)\n            realign_pending",
     {"alignment"}),
    ("first-cycle table write", "cl_receiver.sv", ".rst_proc   (rst_proc),", ".rst_proc   (read_reset),",
     {"pixel"}),
    ("delay decrease", "rx_delay_step.sv", "if (target < position) begin", "if (1'b0) begin", {"delay"}),
    ("error count", "rx_status_sync.sv", "count_gray <= (count + 16'd1) ^ ((count + 16'd1) >> 1);",
     "count_gray <= count + 16'd1;", {"errors"}),
    ("toggle", "cl_receiver.sv", "pixel_toggle <= !pixel_toggle;", "pixel_toggle <= 1'b1;", {"toggle"}),
    ("capture sof", "cl_receiver.sv", "capture_sof   <= item_valid && item_sof;",
     "capture_sof   <= item_valid && item_last;", {"capture"}),
    ("capture raw", "cl_receiver.sv", "capture_data <= {item_tap2, item_tap1};",
     "capture_data <= {item_tap1, item_tap2};", {"capture"}),
    ("capture last", "cl_receiver.sv", "capture_last  <= item_valid && item_last;",
     "capture_last  <= item_valid && item_sof;", {"capture-marker"}),
    ("capture abort", "cl_receiver.sv", "capture_abort <= item_valid && item_abort;",
     "capture_abort <= 1'b0;", {"capture-marker"}),
    ("last toggle", "rx_pixel_fifo.sv", "last_toggle <= !last_toggle;", "last_toggle <= 1'b1;", {"last-toggle"}),
    ("table latency", "rx_correct.sv", "localparam int WAIT_STAGES = 5;", "localparam int WAIT_STAGES = 4;", {"pixel"}),
    ("capture tag at the last pair", "cl_receiver.sv", "if (item_valid && item_sof && !item_abort)\n                capture_count",
     "if (item_valid && item_last && !item_abort)\n                capture_count", {"capture-tag"}),
]


def run(build, rtl, log):
    make = ["make", "-s", "-C", str(HERE), f"BUILD={build}", f"RTL={rtl}", "WARNINGS=-Wall -Wno-fatal"]
    with open(log, "w") as out:
        process = subprocess.Popen(make + ["test"], stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=900)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = -1
    text = pathlib.Path(log).read_text()
    return code, set(re.findall(r"^FAIL (\S+):", text, re.M)), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", help="run the plant with this name alone")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    code, fired, _ = run(build / "clean", RTL, build / "clean.log")
    if code != 0 or fired:
        print(f"the unplanted design fails ({sorted(fired)}), see {build / 'clean.log'}")
        return 1
    print("unplanted design passes")

    plants = {}
    for name, file, old, new, expected in PLANTS:
        edits, checks = plants.setdefault(name, ([], set()))
        edits.append((file, old, new))
        checks |= expected

    missed = 0
    for name, (edits, expected) in plants.items():
        if args.only and name != args.only:
            continue
        slug = name.replace(" ", "_")
        copy = build / slug / "rtl"
        shutil.rmtree(build / slug, ignore_errors=True)
        shutil.copytree(RTL, copy)
        applied = True
        for file, old, new in edits:
            source = (copy / file).read_text()
            if source.count(old) != 1:
                print(f"{name:24s} NOT APPLIED: the text to replace occurs {source.count(old)} times in {file}")
                applied = False
                break
            (copy / file).write_text(source.replace(old, new))
        if not applied:
            missed += 1
            continue
        code, fired, _ = run(build / slug / "tb", copy, build / slug / "run.log")
        if not (build / slug / "tb" / "Vcl_receiver").exists():
            print(f"{name:24s} DID NOT BUILD, see {build / slug / 'run.log'}")
            missed += 1
            continue
        caught = code != 0 and bool(fired & expected)
        missed += not caught
        print(f"{name:24s} {'caught' if caught else 'MISSED'} by {', '.join(sorted(fired)) or 'nothing'}"
              f" (expected {', '.join(sorted(expected))})")
    print("every plant caught" if missed == 0 else f"{missed} plants missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
