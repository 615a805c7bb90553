#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl" / "capture"

EQUIVALENT = "equivalent"

# name, file, text to replace, replacement, the check that must report it
PLANTS = [
    ("pixel order", "capture_writer.sv", ": {4'b0, capture_data[11:0], 4'b0, capture_data[23:12]};",
     ": {4'b0, capture_data[23:12], 4'b0, capture_data[11:0]};", "data"),
    ("frame count", "capture_store.sv", "count <= count + 10'd1;", "count <= count + 10'd2;", "count"),
    ("record header", "capture_store.sv", "out_data    <= {6'd0, count, header_number[15:0]};",
     "out_data    <= {6'd0, read_frame, header_number[15:0]};", "readout"),
    ("arm during readout", "capture_regs.sv", "|| (arm && (capturing || reading || !ready))",
     "|| (arm && (capturing || !ready))", "refusal"),
    ("refused pulse", "capture_regs.sv", "refused   <= known && is_write && !read_only && refuse_now;",
     "refused   <= 1'b0;", "refusal"),
    ("several commands in one write", "capture_regs.sv", "refuse = several || (!current",
     "refuse = (!current", "refusal"),
    ("loss flag", "capture_store.sv", "            if (request_loss)\n                ended_by_loss <= 1'b1;",
     "            if (request_loss)\n                ended_by_loss <= 1'b0;", "status"),
    ("pair count not restarted at a sof", "capture_store.sv",
     "word_index <= entry_sof ? 15'd1 : word_index + 15'd1;", "word_index <= word_index + 15'd1;", "count"),
    ("store reset by the processing reset", "capture.sv", ".rst           (rst_sdram),\n        .request ",
     ".rst           (control_reset_sdram),\n        .request ", "reset"),
    ("no flag for an sdram reset", "capture_regs.sv", "ended_by_reset <= 1'b1;", "ended_by_reset <= 1'b0;",
     "status"),
    ("count cleared by an sdram reset", "capture_store.sv",
     "    always_ff @(posedge clk)\n        if (final_age[WRITE_DONE-1])",
     "    always_ff @(posedge clk or posedge rst)\n        if (rst)\n            count <= '0;\n"
     "        else if (final_age[WRITE_DONE-1])", "count"),
    ("record committed early", "readout_fifo.sv", "                if (write_last) begin",
     "                if (write_offset == 7'd60) begin", "data"),
    ("readout restarted at the cut line", "capture_store.sv", "line       <= lines;", "line       <= line;",
     "readout"),
    ("line fetched without room", "capture_store.sv", "if (out_room && !out_write && !out_write_before) begin",
     "if (!out_write && !out_write_before) begin", "data"),
    ("lines recounted after a transmit reset", "capture_store.sv",
     "taken_base  <= taken_base + taken_delta;", "taken_base  <= '0;", "readout"),
    ("fifo full flag", "capture_fifo.sv",
     "assign full = write_bin == {~read_bin_write[ADDR], read_bin_write[ADDR-1:0]};", "assign full = 1'b0;", "fifo peak"),
    # The command pipeline spaces commands by three cycles and serves a request
    # only once its row compare is registered, so tRCD and tRP of 2 leave the
    # command stream as it is. Both stay listed, and the test must pass.
    ("tRCD", "sdram_controller.sv", "localparam int T_RCD = 3;", "localparam int T_RCD = 2;", EQUIVALENT),
    ("tRP", "sdram_controller.sv", "localparam int T_RP  = 3;", "localparam int T_RP  = 2;", EQUIVALENT),
    ("burst spacing 7", "sdram_controller.sv", "wait_burst <= gap(BURST);\n                    burst_ok   <= 1'b0;\n"
     "                    wait_write", "wait_burst <= gap(BURST - 1);\n                    burst_ok   <= 1'b0;\n"
     "                    wait_write", "burst cut"),
    ("tRFC", "sdram_controller.sv", "localparam int T_RFC = 9;", "localparam int T_RFC = 8;", "tRFC"),
    ("tWR", "sdram_controller.sv", "localparam int T_WR  = 2;", "localparam int T_WR  = 1;", "tWR"),
    ("CAS latency", "sdram_controller.sv", "localparam logic [12:0] MODE = 13'h0033;",
     "localparam logic [12:0] MODE = 13'h0023;", "CL"),
    ("read latency one early", "capture.sv", "parameter int READ_LATENCY    = 7,", "parameter int READ_LATENCY    = 6,",
     "data"),
    ("read latency one late", "capture.sv", "parameter int READ_LATENCY    = 7,", "parameter int READ_LATENCY    = 8,",
     "data"),
    ("refresh interval", "capture.sv", "parameter int REFRESH_CYCLES  = 1000,",
     "parameter int REFRESH_CYCLES  = 1100,", "refresh interval"),
    ("power-up wait", "capture.sv", "parameter int POWER_UP_CYCLES = 26667,",
     "parameter int POWER_UP_CYCLES = 20000,", "power-up"),
    ("tag bit 7 not compared", "capture_store.sv", "number_held[20:16] == done_tag[7:3]",
     "number_held[19:16] == done_tag[6:3]", "number"),
]


def run_plant(plant, build):
    name, file, old, new, check = plant
    folder = build / re.sub(r"\W+", "_", name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(RTL, rtl)
    path = rtl / file
    text = path.read_text()
    if text.count(old) != 1:
        return name, check, False, f"text found {text.count(old)} times in {file}"
    path.write_text(text.replace(old, new))
    log = folder / "log.txt"
    command = ["make", "-s", "-C", str(HERE), f"BUILD={folder}", f"RTL={rtl}", "VJOBS=3", "test"]
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=1200)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = -1
    if not log.exists():
        return name, check, False, "log removed during the run"
    reported = set(re.findall(r"^FAIL (.+?): ", log.read_text(), re.M))
    if check == EQUIVALENT:
        return name, check, code == 0, f"exit {code}, reported: {', '.join(sorted(reported)) or 'nothing'}"
    caught = code != 0 and check in reported
    return name, check, caught, f"exit {code}, reported: {', '.join(sorted(reported)) or 'nothing'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    args.build = args.build.resolve()
    plants = [p for p in PLANTS if args.only in p[0]]
    args.build.mkdir(parents=True, exist_ok=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, check, caught, detail in pool.map(lambda p: run_plant(p, args.build), plants):
            verdict = ("passes" if caught else "FAILED") if check == EQUIVALENT else ("caught" if caught else "MISSED")
            print(f"{verdict}  {name:38s} {check:18s} {detail}", flush=True)
            missed += not caught
    print(f"{len(plants) - missed} of {len(plants)} plants as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
