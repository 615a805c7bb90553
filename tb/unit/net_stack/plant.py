#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# test, file, original text, planted text
PLANTS = [
    ("arp", "net_transmit.sv",
     "16'h0800, 8'd6, 8'd4, 16'h0002,", "16'h0800, 8'd6, 8'd4, 16'h0001,"),
    ("icmp", "net_receive.sv",
     ": ~(icmp_sum + {15'd0, icmp_carry});", ": (icmp_sum + {15'd0, icmp_carry});"),
    ("drops", "net_receive.sv",
     "fragment         <= fragment_field != '0;", "fragment         <= fragment_field[12:0] != '0;"),
    ("register", "net_transmit.sv",
     "else if (response_wait && !tx_busy) begin", "else if (response_wait) begin"),
    ("apply", "net_registers.sv",
     "tag_request <= response_first && response_control;", "tag_request <= response_first;"),
    ("telemetry", "net_telemetry_builder.sv",
     "fill_half < 8'(FLAT_HALF) ? flag_read[31:16] : flag_read[15:0];",
     "fill_half < 8'(FLAT_HALF) ? flag_read[15:0] : flag_read[31:16];"),
    ("telemetry_full", "net_telemetry_fifo.sv",
     "write_bin - read_bin_write != 2'd2;", "write_bin - read_bin_write != 2'd3;"),
    ("telemetry_off_waiting", "net_transmit.sv",
     "assign telemetry_present   = telemetry_valid && !telemetry_release;",
     "assign telemetry_present   = telemetry_valid;"),
    ("telemetry_reset", "net_telemetry_fifo.sv",
     "u_read_reset (.clk(clk), .reset_in(both_reset)", "u_read_reset (.clk(clk), .reset_in(rst)"),
    ("priority", "net_transmit.sv",
     "        else if (icmp_pending)\n            grant = SOURCE_ICMP;\n"
     "        else if (telemetry_full && telemetry_on)\n            grant = SOURCE_TELEMETRY;",
     "        else if (telemetry_full && telemetry_on)\n            grant = SOURCE_TELEMETRY;\n"
     "        else if (icmp_pending)\n            grant = SOURCE_ICMP;"),
    ("readout_records", "net_transmit.sv",
     "copy_state <= copy_words < 7'(READOUT_WORDS - 1) ? COPY_FILL : COPY_IDLE;",
     "copy_state <= COPY_IDLE;"),
    ("reset", "net_receive.sv",
     "            rx_ready       <= 1'b0;\n            position       <= '0;\n",
     "            rx_ready       <= 1'b0;\n"),
    ("proc_reset", "net_telemetry_builder.sv",
     "            building       <= 1'b0;\n            filling        <= 1'b0;\n",
     "            building       <= 1'b0;\n"),
    ("registers", "net_registers.sv",
     "held_error   <= counter_access ? in_write : !known;", "held_error   <= counter_access ? 1'b0 : !known;"),
    ("record_cut", "net_telemetry_fifo.sv",
     "if (write_commit && record_open) begin", "if (write_commit) begin"),
    ("staged", "net_registers.sv",
     "assign apply_telemetry  = telemetry_apply && transmit_idle;", "assign apply_telemetry  = 1'b1;"),
    ("keep", "net_registers.sv",
     "    always_ff @(posedge clk) begin\n        if (apply_own) begin\n",
     "    always_ff @(posedge clk or posedge rst) begin\n        if (rst)\n            active_ip <= DEFAULT_IP;\n"
     "        else if (apply_own) begin\n"),
    ("announce", "net_transmit.sv",
     "            announce_pending <= 1'b1;\n            announce_ready   <= 1'b1;\n",
     "            announce_pending <= 1'b0;\n            announce_ready   <= 1'b1;\n"),
    ("drop_order", "net_receive.sv",
     "(check_slot && (check_echo || write_ok))", "(check_slot && write_ok)"),
    ("readout_none", "net_transmit.sv",
     "            readout_none      <= telemetry_ip_none;", "            readout_none      <= 1'b0;"),
    ("readout_numbers", "net_transmit.sv",
     "7'd2:    readout_word = {number_low, readout_data[31:16]};",
     "7'd2:    readout_word = {readout_data[31:16], number_low};"),
    ("readout_numbers", "net_transmit.sv",
     "                            line_zero  <= readout_data[15:0] == '0;\n"
     "                            number_low <= '0;\n",
     "                            line_zero  <= readout_data[15:0] == '0;\n"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build/stack/plant"))
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    missed = 0
    for number, (test, name, original, planted) in enumerate(PLANTS):
        if args.only and test not in args.only:
            continue
        folder = os.path.join(args.build, f"{number:02d}_{test}")
        rtl = os.path.join(folder, "rtl")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl/net"), rtl)
        path = os.path.join(rtl, name)
        text = open(path).read()
        if text.count(original) != 1:
            print(f"MISSED {test}: plant site not found exactly once in {name}")
            missed += 1
            continue
        open(path, "w").write(text.replace(original, planted))
        build = subprocess.run(["make", "-C", HERE, f"BUILD={folder}/tb", f"RTL={rtl}",
                                f"{folder}/tb/Vnet_stack"], capture_output=True, text=True)
        if build.returncode != 0:
            print(f"MISSED {test}: planted copy does not build")
            missed += 1
            continue
        run = subprocess.run([sys.executable, os.path.join(HERE, "run.py"), "--binary",
                              f"{folder}/tb/Vnet_stack", "--build", f"{folder}/run", test],
                             capture_output=True, text=True)
        caught = run.returncode != 0 and f"FAIL {test}" in run.stdout
        first = next((line.strip() for line in run.stdout.splitlines() if line.startswith("     ")), "")
        print(f"{'caught' if caught else 'MISSED'} {test}: {name} ({first})")
        missed += not caught
    print(f"{missed} plants missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
