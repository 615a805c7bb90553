module readout_fifo #(
    parameter int SLOT_BITS = 2,
    parameter int RECORD_WORDS = 123
) (
    input  logic        clk_sdram,
    input  logic        write_reset,
    input  logic        write_enable,
    input  logic [31:0] write_data,
    input  logic        write_last,
    output logic        write_open,
    output logic        write_room,
    output logic [9:0]  records_taken,

    input  logic        clk_tx,
    input  logic        read_reset,
    output logic        readout_valid,
    input  logic        readout_ready,
    output logic [31:0] readout_data,
    output logic        readout_last,
    output logic        readout_record
);
    localparam int SLOTS = 2**SLOT_BITS;
    localparam int COUNT = SLOT_BITS + 1;

    function automatic logic [COUNT-1:0] to_gray(input logic [COUNT-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [COUNT-1:0] from_gray(input logic [COUNT-1:0] value);
        logic [COUNT-1:0] result;
        for (int i = 0; i < COUNT; i++)
            result[i] = ^(value >> i);
        return result;
    endfunction

    // one slot of 128 words per record
    logic [31:0] mem [SLOTS * 128];

    // alive flags
    logic write_alive, read_alive, write_alive_read, read_alive_write;

    always_ff @(posedge clk_sdram or posedge write_reset)
        if (write_reset)
            write_alive <= 1'b0;
        else
            write_alive <= 1'b1;

    always_ff @(posedge clk_tx or posedge read_reset)
        if (read_reset)
            read_alive <= 1'b0;
        else
            read_alive <= 1'b1;

    capture_bit_sync u_read_alive (.clk(clk_sdram), .rst(write_reset), .d(read_alive), .q(read_alive_write));
    capture_bit_sync u_write_alive (.clk(clk_tx), .rst(read_reset), .d(write_alive), .q(write_alive_read));

    // write side, records counted in gray code
    logic [COUNT-1:0] written, written_gray, taken_gray_write, taken_write;
    logic [COUNT-1:0] taken, taken_gray, fetch_record, written_gray_read, written_read;
    logic [6:0]       write_offset;
    logic [9:0]       taken_total_gray_write;

    assign write_open = write_alive && read_alive_write;
    // registered, so the store's header decision starts from a flip-flop
    always_ff @(posedge clk_sdram or posedge write_reset)
        if (write_reset) write_room <= 1'b0;
        else             write_room <= write_open && (written - taken_write) != COUNT'(SLOTS);

    capture_bit_sync #(.WIDTH(COUNT)) u_taken (
        .clk(clk_sdram), .rst(write_reset), .d(taken_gray), .q(taken_gray_write));

    always_ff @(posedge clk_sdram or posedge write_reset)
        if (write_reset) begin
            written      <= '0;
            written_gray <= '0;
            write_offset <= '0;
            taken_write  <= '0;
        end else begin
            taken_write <= from_gray(taken_gray_write);
            if (write_enable && write_open) begin
                write_offset <= write_last ? 7'd0 : write_offset + 7'd1;
                if (write_last) begin
                    written      <= written + 1'b1;
                    written_gray <= to_gray(written + 1'b1);
                end
            end
        end

    always_ff @(posedge clk_sdram)
        if (write_enable && write_open)
            mem[{written[SLOT_BITS-1:0], write_offset}] <= write_data;

    // records handed to the sender, for the line count
    logic [9:0] taken_total, taken_total_gray;

    capture_bit_sync #(.WIDTH(10)) u_taken_total (
        .clk(clk_sdram), .rst(write_reset), .d(taken_total_gray), .q(taken_total_gray_write));

    always_ff @(posedge clk_sdram or posedge write_reset)
        if (write_reset)
            records_taken <= '0;
        else
            for (int i = 0; i < 10; i++)
                records_taken[i] <= ^(taken_total_gray_write >> i);

    // read side
    logic [6:0]       fetch_offset;
    logic             read_open, fetch, fetch_last, ram_valid, ram_last, port_take, ram_take;
    logic [31:0]      ram_q;

    assign read_open  = read_alive && write_alive_read;
    assign fetch_last = fetch_offset == 7'(RECORD_WORDS - 1);
    assign port_take  = ram_valid && (!readout_valid || readout_ready);
    assign ram_take   = port_take;
    assign fetch      = read_open && fetch_record != written_read && (!ram_valid || ram_take);

    capture_bit_sync #(.WIDTH(COUNT)) u_written (
        .clk(clk_tx), .rst(read_reset), .d(written_gray), .q(written_gray_read));

    always_ff @(posedge clk_tx or posedge read_reset)
        if (read_reset) begin
            written_read     <= '0;
            fetch_record     <= '0;
            fetch_offset     <= '0;
            taken            <= '0;
            taken_gray       <= '0;
            taken_total      <= '0;
            taken_total_gray <= '0;
            ram_valid        <= 1'b0;
            ram_last         <= 1'b0;
            readout_valid    <= 1'b0;
            readout_last     <= 1'b0;
        end else begin
            written_read <= from_gray(written_gray_read);
            if (fetch) begin
                fetch_offset <= fetch_last ? 7'd0 : fetch_offset + 7'd1;
                if (fetch_last)
                    fetch_record <= fetch_record + 1'b1;
            end
            ram_valid <= fetch || (ram_valid && !ram_take);
            if (fetch)
                ram_last <= fetch_last;
            if (port_take) begin
                readout_valid <= 1'b1;
                readout_last  <= ram_last;
            end else if (readout_ready)
                readout_valid <= 1'b0;
            if (readout_valid && readout_ready && readout_last) begin
                taken            <= taken + 1'b1;
                taken_gray       <= to_gray(taken + 1'b1);
                taken_total      <= taken_total + 10'd1;
                taken_total_gray <= (taken_total + 10'd1) ^ ((taken_total + 10'd1) >> 1);
            end
        end

    always_ff @(posedge clk_tx)
        if (fetch)
            ram_q <= mem[{fetch_record[SLOT_BITS-1:0], fetch_offset}];

    always_ff @(posedge clk_tx)
        if (port_take)
            readout_data <= ram_q;

    assign readout_record = read_open && written_read != taken;
endmodule
