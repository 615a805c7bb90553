module rx_pixel_fifo (
    input  logic        clk_pixel,
    input  logic        write_reset,
    input  logic        item_valid,
    input  logic        item_abort,
    input  logic        item_sof,
    input  logic        item_last,
    input  logic [23:0] item_data,
    input  logic [7:0]  item_tag,
    output logic        accept,
    output logic        overflow,
    output logic        last_toggle,

    input  logic        clk_proc,
    input  logic        rst_proc,
    input  logic        read_reset,
    output logic        pix_valid,
    input  logic        pix_ready,
    output logic [23:0] pix_data,
    output logic        pix_sof,
    output logic        pix_last,
    output logic        pix_abort,
    output logic [7:0]  pix_tag
);
    localparam int ADDR = 9;
    localparam int WORD = 35;

    function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
        logic [ADDR:0] result;
        for (int i = 0; i <= ADDR; i++)
            result[i] = ^(value >> i);
        return result;
    endfunction

    logic [WORD-1:0] mem [2**ADDR];

    // alive flags
    logic write_alive, read_alive, write_alive_proc, read_alive_pixel;

    always_ff @(posedge clk_pixel or posedge write_reset)
        if (write_reset)
            write_alive <= 1'b0;
        else
            write_alive <= 1'b1;

    always_ff @(posedge clk_proc or posedge read_reset)
        if (read_reset)
            read_alive <= 1'b0;
        else
            read_alive <= 1'b1;

    rx_bit_sync u_read_alive (.clk(clk_pixel), .rst(write_reset), .d(read_alive), .q(read_alive_pixel));
    rx_bit_sync u_write_alive (.clk(clk_proc), .rst(read_reset), .d(write_alive), .q(write_alive_proc));

    // write side
    logic [ADDR:0]   write_bin, write_gray, read_gray_pixel, read_bin_pixel;
    logic [ADDR:0]   read_bin, read_gray, write_gray_proc, write_bin_proc;
    logic            full, abort_pending, dropping, abort_now, abort_write, data_write;
    logic [WORD-1:0] write_word;

    assign accept = write_alive && read_alive_pixel;
    assign full   = write_bin == {~read_bin_pixel[ADDR], read_bin_pixel[ADDR-1:0]};

    always_comb begin
        abort_now   = item_valid && item_abort && !dropping;
        abort_write = (abort_pending || abort_now) && accept && !full;
        data_write  = item_valid && !item_abort && accept && !full && !abort_pending && (!dropping || item_sof);
        write_word  = abort_write ? {8'd0, 1'b1, 26'd0} : {item_tag, 1'b0, item_last, item_sof, item_data};
    end

    rx_bit_sync #(.WIDTH(ADDR + 1)) u_read_pointer (
        .clk(clk_pixel), .rst(write_reset), .d(read_gray), .q(read_gray_pixel));

    // After a reset the writer drops words until the next sof.
    always_ff @(posedge clk_pixel or posedge write_reset)
        if (write_reset) begin
            write_bin      <= '0;
            write_gray     <= '0;
            read_bin_pixel <= '0;
            abort_pending  <= 1'b0;
            dropping       <= 1'b1;
            overflow       <= 1'b0;
            last_toggle    <= 1'b0;
        end else begin
            read_bin_pixel <= from_gray(read_gray_pixel);
            if (data_write && item_last)
                last_toggle <= !last_toggle;
            if (abort_write || data_write) begin
                write_bin  <= write_bin + 1'b1;
                write_gray <= to_gray(write_bin + 1'b1);
            end
            if (abort_now) begin
                dropping      <= 1'b1;
                abort_pending <= !abort_write;
            end else if (abort_write)
                abort_pending <= 1'b0;
            if (item_valid && !item_abort) begin
                if (item_sof) begin
                    dropping <= !data_write;
                    if (accept && full)
                        overflow <= 1'b1;
                end else if (!dropping && !data_write) begin
                    abort_pending <= 1'b1;
                    dropping      <= 1'b1;
                    overflow      <= overflow || full;
                end
            end
        end

    always_ff @(posedge clk_pixel)
        if (abort_write || data_write)
            mem[write_bin[ADDR-1:0]] <= write_word;

    // read side
    // The block ram output feeds a plain register before the port, because its
    // clock-to-output delay leaves no room for routing and a mux at 160 MHz.
    logic [WORD-1:0] ram_q, stage_q;
    logic            ram_valid, stage_valid, read_accept, empty;
    logic            port_take, stage_take, fetch, inject;
    logic            frame_open, abort_owed;

    assign read_accept = read_alive && write_alive_proc;
    assign empty       = read_bin == write_bin_proc;
    assign port_take   = stage_valid && (!pix_valid || pix_ready);
    assign stage_take  = ram_valid && (!stage_valid || port_take);
    assign inject      = read_accept && abort_owed && !ram_valid && !stage_valid && (!pix_valid || pix_ready);
    assign fetch       = read_accept && !abort_owed && !empty && (!ram_valid || stage_take);

    rx_bit_sync #(.WIDTH(ADDR + 1)) u_write_pointer (
        .clk(clk_proc), .rst(read_reset), .d(write_gray), .q(write_gray_proc));

    always_ff @(posedge clk_proc or posedge read_reset)
        if (read_reset) begin
            read_bin       <= '0;
            read_gray      <= '0;
            write_bin_proc <= '0;
            ram_valid      <= 1'b0;
            stage_valid    <= 1'b0;
            pix_valid      <= 1'b0;
        end else begin
            write_bin_proc <= from_gray(write_gray_proc);
            if (fetch) begin
                read_bin  <= read_bin + 1'b1;
                read_gray <= to_gray(read_bin + 1'b1);
            end
            ram_valid   <= fetch || (ram_valid && !stage_take);
            stage_valid <= stage_take || (stage_valid && !port_take);
            if (port_take || inject)
                pix_valid <= 1'b1;
            else if (pix_ready)
                pix_valid <= 1'b0;
        end

    always_ff @(posedge clk_proc)
        if (fetch)
            ram_q <= mem[read_bin[ADDR-1:0]];

    always_ff @(posedge clk_proc) begin
        if (stage_take)
            stage_q <= ram_q;
        if (inject) begin
            pix_data <= '0;
            pix_tag  <= '0;
        end else if (port_take) begin
            pix_data <= stage_q[23:0];
            pix_tag  <= stage_q[34:27];
        end
    end

    always_ff @(posedge clk_proc or posedge read_reset)
        if (read_reset)
            {pix_abort, pix_last, pix_sof} <= '0;
        else if (inject)
            {pix_abort, pix_last, pix_sof} <= 3'b100;
        else if (port_take)
            {pix_abort, pix_last, pix_sof} <= stage_q[26:24];

    // abort owed after a pixel reset
    logic reset_seen;

    rx_bit_sync u_reset_seen (.clk(clk_proc), .rst(rst_proc), .d(read_reset), .q(reset_seen));

    always_ff @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
            frame_open <= 1'b0;
            abort_owed <= 1'b0;
        end else begin
            if (pix_valid && pix_ready)
                frame_open <= pix_sof || (frame_open && !pix_last && !pix_abort);
            if (reset_seen && frame_open)
                abort_owed <= 1'b1;
            else if (inject)
                abort_owed <= 1'b0;
        end
endmodule
