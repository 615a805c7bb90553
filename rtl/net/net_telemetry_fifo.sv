module net_telemetry_fifo (
    input  logic        clk_proc,
    input  logic        rst_proc,
    output logic        write_room,
    input  logic        write_start,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        write_commit,
    input  logic        write_drop,
    output logic        telemetry_on_proc,

    input  logic        clk,
    input  logic        rst,
    input  logic        telemetry_on,
    output logic        read_valid,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        read_release,
    output logic        dropped
);
    function automatic logic [1:0] to_gray(input logic [1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [1:0] from_gray(input logic [1:0] value);
        return {value[1], value[1] ^ value[0]};
    endfunction

    // reset from both sides
    logic both_reset, write_reset, read_reset;

    assign both_reset = rst || rst_proc;

    net_reset_sync u_write_reset (.clk(clk_proc), .reset_in(both_reset), .reset_out(write_reset));
    net_reset_sync u_read_reset (.clk(clk), .reset_in(both_reset), .reset_out(read_reset));

    logic write_alive, read_alive, write_alive_read, read_alive_write;

    always_ff @(posedge clk_proc or posedge write_reset)
        if (write_reset)
            write_alive <= 1'b0;
        else
            write_alive <= 1'b1;

    always_ff @(posedge clk or posedge read_reset)
        if (read_reset)
            read_alive <= 1'b0;
        else
            read_alive <= 1'b1;

    net_bit_sync u_read_alive (.clk(clk_proc), .rst(write_reset), .d(read_alive), .q(read_alive_write));
    net_bit_sync u_write_alive (.clk(clk), .rst(read_reset), .d(write_alive), .q(write_alive_read));

    net_bit_sync u_enable (.clk(clk_proc), .rst(rst_proc), .d(telemetry_on), .q(telemetry_on_proc));

    // two datagram slots of 256 words
    logic [31:0] memory [512];
    logic [1:0]  write_bin, write_gray, read_gray_write, read_bin_write;
    logic [1:0]  read_bin, read_gray, write_gray_read, write_bin_read;
    logic        drop_toggle, drop_toggle_read, drop_seen, record_open;

    net_bit_sync #(.WIDTH(2)) u_read_pointer (
        .clk(clk_proc), .rst(write_reset), .d(read_gray), .q(read_gray_write));
    net_bit_sync #(.WIDTH(2)) u_write_pointer (
        .clk(clk), .rst(read_reset), .d(write_gray), .q(write_gray_read));
    net_bit_sync u_drop (.clk(clk), .rst(read_reset), .d(drop_toggle), .q(drop_toggle_read));

    assign read_bin_write = from_gray(read_gray_write);
    assign write_room     = write_alive && read_alive_write && write_bin - read_bin_write != 2'd2;

    // A datagram counts only if it was started after the last reset of either
    // side, so the builder can run on through an Ethernet reset and its cut
    // datagram is never committed.
    always_ff @(posedge clk_proc or posedge write_reset)
        if (write_reset) begin
            write_bin   <= '0;
            write_gray  <= '0;
            drop_toggle <= 1'b0;
            record_open <= 1'b0;
        end else begin
            if (write_start)
                record_open <= write_room;
            else if (write_commit)
                record_open <= 1'b0;
            if (write_commit && record_open) begin
                write_bin  <= write_bin + 1'b1;
                write_gray <= to_gray(write_bin + 1'b1);
            end
            if (write_drop)
                drop_toggle <= !drop_toggle;
        end

    always_ff @(posedge clk_proc)
        if (write_enable && record_open)
            memory[{write_bin[0], write_addr}] <= write_data;

    // read side
    // The valid flag is a register, set from the pointer after this cycle's
    // release and the write pointer as synchronized up to now, so the release
    // of the transmitter and the flag it reads form no loop within a cycle. A
    // slot becomes valid one cycle later than from the current pointers and
    // never earlier; a released slot is never valid again.
    logic [1:0] read_bin_next;

    assign write_bin_read = from_gray(write_gray_read);
    assign read_bin_next  = read_release ? read_bin + 1'b1 : read_bin;

    always_ff @(posedge clk or posedge read_reset)
        if (read_reset) begin
            read_bin   <= '0;
            read_gray  <= '0;
            read_valid <= 1'b0;
            drop_seen  <= 1'b0;
            dropped    <= 1'b0;
        end else begin
            read_valid <= read_alive && write_alive_read && read_bin_next != write_bin_read;
            if (read_release) begin
                read_bin  <= read_bin_next;
                read_gray <= to_gray(read_bin_next);
            end
            drop_seen <= drop_toggle_read;
            dropped   <= drop_seen != drop_toggle_read;
        end

    always_ff @(posedge clk)
        read_data <= memory[{read_bin[0], read_addr}];
endmodule
