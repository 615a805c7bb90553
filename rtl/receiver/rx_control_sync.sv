module rx_control_sync (
    input  logic            clk_proc,
    input  logic            rst_proc,
    input  logic            read_reset,
    input  logic [3:0][6:0] trim,
    input  logic            realign,

    input  logic            clk_pixel,
    input  logic            rst_pixel,
    input  logic            write_reset,
    output logic [3:0][6:0] trim_pixel,
    output logic            realign_pixel
);
    // request and acknowledge toggles
    logic            request, acknowledge, acknowledge_proc, request_pixel, request_seen;
    logic            sent, held_realign, realign_pending;
    logic [3:0][6:0] held_trim;
    logic            alive, idle, launch;

    // The trim compare is registered, because the trims come from the register
    // file placed apart. They are quasi-static, and the compare of the cycle
    // after a launch, still against the old held trims, meets a request that
    // is not yet acknowledged.
    logic trim_changed;

    always_ff @(posedge clk_proc)
        trim_changed <= trim != held_trim;

    assign idle   = request == acknowledge_proc;
    assign launch = alive && idle && (!sent || trim_changed || realign_pending || realign);

    rx_bit_sync u_acknowledge (.clk(clk_proc), .rst(read_reset), .d(acknowledge), .q(acknowledge_proc));

    always_ff @(posedge clk_proc or posedge read_reset)
        if (read_reset) begin
            alive        <= 1'b0;
            request      <= 1'b0;
            sent         <= 1'b0;
            held_trim    <= '0;
            held_realign <= 1'b0;
        end else begin
            alive <= 1'b1;
            if (launch) begin
                request      <= !request;
                sent         <= 1'b1;
                held_trim    <= trim;
                held_realign <= realign_pending || realign;
            end
        end

    // Reset by rst_proc alone, because read_reset ends two cycles later and a
    // pulse in the first cycle after rst_proc must be kept.
    always_ff @(posedge clk_proc or posedge rst_proc)
        if (rst_proc)
            realign_pending <= 1'b0;
        else if (launch)
            realign_pending <= 1'b0;
        else if (realign)
            realign_pending <= 1'b1;

    rx_bit_sync u_request (.clk(clk_pixel), .rst(write_reset), .d(request), .q(request_pixel));

    always_ff @(posedge clk_pixel or posedge write_reset)
        if (write_reset) begin
            request_seen  <= 1'b0;
            acknowledge   <= 1'b0;
            realign_pixel <= 1'b0;
        end else begin
            request_seen  <= request_pixel;
            acknowledge   <= request_pixel;
            realign_pixel <= request_pixel != request_seen && held_realign;
        end

    always_ff @(posedge clk_pixel or posedge rst_pixel)
        if (rst_pixel)
            trim_pixel <= '0;
        else if (request_pixel != request_seen)
            trim_pixel <= held_trim;
endmodule
