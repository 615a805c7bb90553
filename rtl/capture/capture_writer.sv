module capture_writer (
    input  logic        clk_pixel,
    input  logic        write_reset,
    input  logic        capture_valid,
    input  logic [23:0] capture_data,
    input  logic        capture_sof,
    input  logic        capture_last,
    input  logic        capture_abort,
    input  logic [7:0]  capture_tag,
    input  logic        enable_sdram,
    input  logic        generation_sdram,

    input  logic        write_open,
    input  logic        full,
    output logic        write_enable,
    output logic [35:0] write_data
);
    logic enable, generation;

    capture_bit_sync #(.WIDTH(2)) u_enable (
        .clk(clk_pixel), .rst(write_reset),
        .d({enable_sdram, generation_sdram}), .q({enable, generation}));

    // entry: generation, abort, last, sof, {4'b0, x even, 4'b0, x odd}
    // A sof entry carries the frame tag in the word's zero bits.
    logic        frame_open, abort_owed, room;
    logic        take_sof, take_word, take_abort, write_abort;
    logic [31:0] word;

    assign room        = write_open && !full;
    assign take_sof    = capture_valid && capture_sof && enable && !abort_owed;
    assign take_word   = capture_valid && !capture_sof && enable && frame_open;
    assign take_abort  = capture_abort && enable && frame_open;
    assign write_abort = enable && (abort_owed || take_abort) && room;
    assign word        = capture_sof ? {capture_tag[7:4], capture_data[11:0], capture_tag[3:0], capture_data[23:12]}
                                     : {4'b0, capture_data[11:0], 4'b0, capture_data[23:12]};

    always_comb begin
        write_enable = room && (write_abort || take_sof || take_word);
        if (write_abort)
            write_data = {generation, 3'b100, 32'd0};
        else
            write_data = {generation, 1'b0, capture_last, capture_sof, word};
    end

    // A word that finds the fifo full ends the frame, and its abort marker
    // follows as soon as there is room.
    always_ff @(posedge clk_pixel or posedge write_reset)
        if (write_reset) begin
            frame_open <= 1'b0;
            abort_owed <= 1'b0;
        end else if (!enable) begin
            frame_open <= 1'b0;
            abort_owed <= 1'b0;
        end else begin
            if (write_abort)
                abort_owed <= 1'b0;
            if (take_sof)
                frame_open <= room && !capture_last;
            else if (take_word && !room) begin
                frame_open <= 1'b0;
                abort_owed <= write_open;
            end else if (take_word && capture_last)
                frame_open <= 1'b0;
            else if (take_abort) begin
                frame_open <= 1'b0;
                abort_owed <= !room && write_open;
            end
        end
endmodule
