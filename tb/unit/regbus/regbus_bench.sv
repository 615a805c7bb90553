/* verilator lint_off UNUSEDSIGNAL */
module regbus_bench (
    input  logic        clk_osc,
    input  logic        clk_tx,
    input  logic        clk_proc,

    input  logic        command_lock,
    input  logic        rgmii_lock,

    output logic        rst_tx,
    output logic        rst_rx,
    output logic        rst_proc,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [31:0] request_data,
    input  logic        request_last,
    input  logic [10:0] request_bytes,
    input  logic [47:0] request_mac,
    input  logic [31:0] request_ip,
    input  logic [15:0] request_port,

    output logic        response_valid,
    input  logic        response_ready,
    output logic [31:0] response_data,
    output logic        response_last,
    output logic [8:0]  response_words,
    output logic [47:0] response_mac,
    output logic [31:0] response_ip,
    output logic [15:0] response_port,
    output logic        response_control,
    input  logic        response_sent,

    output logic        net_valid,
    input  logic        net_ready,
    output logic        net_write,
    output logic [15:0] net_addr,
    output logic [31:0] net_wdata,
    input  logic [31:0] net_rdata,
    input  logic        net_error,

    output logic        mac_valid,
    input  logic        mac_ready,
    output logic        mac_write,
    output logic [15:0] mac_addr,
    output logic [31:0] mac_wdata,
    input  logic [31:0] mac_rdata,
    input  logic        mac_error,

    output logic        reg_valid,
    input  logic        reg_ready,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,

    output logic        processing_reset_pulse,
    output logic        pixel_reset_pulse,
    output logic        sdram_reset_pulse,
    output logic        ethernet_reset_pulse,

    output logic        probe_access_start,
    output logic        probe_execute_valid,
    output logic        probe_request,
    output logic        probe_master_in_reset,
    output logic        probe_reset_busy,
    output logic [6:0]  probe_registered_stale
);
    // the pixel, sdram and rgmii receive domains only need a clock to leave reset
    logic       rst_pixel;
    logic       rst_sdram;
    logic [3:0] gear_unused;

    reset_control #(
        .POWER_ON_CYCLES (64),
        .LOCK_CYCLES     (16),
        .GEAR_CYCLES     (4)
    ) u_resets (
        .clk_osc                (clk_osc),
        .camera_lock            (1'b1),
        .command_lock           (command_lock),
        .rgmii_lock             (rgmii_lock),
        .sdram_lock             (1'b1),
        .processing_reset_pulse (processing_reset_pulse),
        .pixel_reset_pulse      (pixel_reset_pulse),
        .sdram_reset_pulse      (sdram_reset_pulse),
        .ethernet_reset_pulse   (ethernet_reset_pulse),
        .camera_eclk_stop       (gear_unused[0]),
        .camera_gear_reset      (gear_unused[1]),
        .command_eclk_stop      (gear_unused[2]),
        .command_gear_reset     (gear_unused[3]),
        .clk_pixel              (clk_proc),
        .clk_proc               (clk_proc),
        .clk_rgmii_tx           (clk_tx),
        .clk_rgmii_rx           (clk_tx),
        .clk_sdram              (clk_tx),
        .rst_pixel              (rst_pixel),
        .rst_proc               (rst_proc),
        .rst_rgmii_tx           (rst_tx),
        .rst_rgmii_rx           (rst_rx),
        .rst_sdram              (rst_sdram)
    );

    regbus u_regbus (
        .clk                    (clk_tx),
        .rst                    (rst_tx),
        .request_valid          (request_valid),
        .request_ready          (request_ready),
        .request_data           (request_data),
        .request_last           (request_last),
        .request_bytes          (request_bytes),
        .request_mac            (request_mac),
        .request_ip             (request_ip),
        .request_port           (request_port),
        .response_valid         (response_valid),
        .response_ready         (response_ready),
        .response_data          (response_data),
        .response_last          (response_last),
        .response_words         (response_words),
        .response_mac           (response_mac),
        .response_ip            (response_ip),
        .response_port          (response_port),
        .response_control       (response_control),
        .response_sent          (response_sent),
        .net_valid              (net_valid),
        .net_ready              (net_ready),
        .net_write              (net_write),
        .net_addr               (net_addr),
        .net_wdata              (net_wdata),
        .net_rdata              (net_rdata),
        .net_error              (net_error),
        .mac_valid              (mac_valid),
        .mac_ready              (mac_ready),
        .mac_write              (mac_write),
        .mac_addr               (mac_addr),
        .mac_wdata              (mac_wdata),
        .mac_rdata              (mac_rdata),
        .mac_error              (mac_error),
        .clk_proc               (clk_proc),
        .rst_proc               (rst_proc),
        .reg_valid              (reg_valid),
        .reg_ready              (reg_ready),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_rdata              (reg_rdata),
        .reg_error              (reg_error),
        .processing_reset_pulse (processing_reset_pulse),
        .pixel_reset_pulse      (pixel_reset_pulse),
        .sdram_reset_pulse      (sdram_reset_pulse),
        .ethernet_reset_pulse   (ethernet_reset_pulse)
    );

    // internal points for placement and timing checks
    assign probe_access_start    = u_regbus.access_start;
    assign probe_execute_valid   = u_regbus.execute_valid;
    assign probe_request         = u_regbus.u_crossing.request;
    assign probe_master_in_reset = u_regbus.u_crossing.master_in_reset;
    assign probe_reset_busy      = u_regbus.reset_busy;

    // registered decisions against the logic they replace: the header stage
    // decision where it is acted on, the reset stall, the address decode of
    // the bus master where an access starts, the build buffer stall, the
    // execute stage's busy flag, the copy of the protocol state that the
    // header stage classifies against, and the room check of the receive
    // fifo, measured again when a datagram's first word is taken
    logic [31:0] address_before;

    always_ff @(posedge clk_tx)
        address_before <= u_regbus.access_address;

    assign probe_registered_stale[0] = u_regbus.header_valid && u_regbus.settled &&
                                       {u_regbus.decided_drop, u_regbus.decided_execute,
                                        u_regbus.decided_replay, u_regbus.decided_answer} !=
                                       {u_regbus.decision == u_regbus.DROP, u_regbus.decision == u_regbus.EXECUTE,
                                        u_regbus.decision == u_regbus.REPLAY, u_regbus.decision == u_regbus.ANSWER};
    assign probe_registered_stale[1] = u_regbus.reset_busy !=
                                       (u_regbus.armed != 4'd0 || u_regbus.ethernet_due || u_regbus.ethernet_request);
    assign probe_registered_stale[2] = u_regbus.access_start && u_regbus.access_address != address_before;
    assign probe_registered_stale[3] = u_regbus.build_free ==
                                       (u_regbus.transmit_busy && u_regbus.transmit_from_buffer &&
                                        u_regbus.transmit_buffer == u_regbus.build_buffer);
    assign probe_registered_stale[4] = u_regbus.execute_valid != (u_regbus.execute_state != u_regbus.X_IDLE);
    assign probe_registered_stale[5] = u_regbus.header_valid && u_regbus.settled &&
                                       (u_regbus.header_sync != u_regbus.view_sync ||
                                        u_regbus.header_expected != u_regbus.view_expected ||
                                        u_regbus.header_previous != u_regbus.view_previous ||
                                        u_regbus.header_kept != u_regbus.view_kept);

    logic [8:0] oldest_start;

    assign oldest_start = u_regbus.in_use ? u_regbus.in_use_start
                        : u_regbus.packet_valid ? u_regbus.packet_start : u_regbus.u_receive.write_pointer;
    // a datagram that fails the length check is dropped and needs no room
    logic [9:0] first_words;

    assign first_words = request_bytes[1:0] == 2'd0 && request_bytes <= 11'(4 * 368) ? 10'(request_bytes[10:2]) : 10'd0;
    assign probe_registered_stale[6] = u_regbus.u_receive.accept && !u_regbus.u_receive.open &&
                                       (u_regbus.u_receive.list_full ||
                                        10'(9'(u_regbus.u_receive.write_pointer - oldest_start)) + first_words > 10'd511);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
