module tb_rgmii_calibration;
  timeunit 1ps;
  timeprecision 1fs;

  localparam int PERIOD           = 8000;
  localparam int PHY_RESET_CYCLES = 300;
  localparam int PHY_DELAY_CYCLES = 40;
  localparam int MDC_HALF_CYCLES  = 25;
  localparam int START_CYCLES     = 2500;
  localparam int SETTLE_CYCLES    = 1250;
  localparam int REVERT_CYCLES    = 25_000;
  localparam int DEFAULT_TAP      = 97;
  localparam bit DEFAULT_PAIRING  = 1'b1;
  localparam int MIN_RUN          = 24;
  localparam int TEST_FRAMES      = 16;

  localparam logic [15:0] LINK_STATUS  = 16'h0C01;
  localparam logic [15:0] MDIO_COMMAND = 16'h0C02;
  localparam logic [15:0] CAL_CONTROL  = 16'h0C04;
  localparam logic [15:0] CAL_STATUS   = 16'h0C05;
  localparam logic [15:0] RX_DELAY     = 16'h0C06;
  localparam logic [15:0] RX_WINDOW    = 16'h0C07;
  localparam logic [15:0] COUNTER_BASE = 16'h0C10;

  localparam int GOOD = 0, FCS_ERROR = 1;

  typedef byte unsigned bytes_t[$];

  int errors = 0;

  function automatic void fail(string check, string message);
    $display("FAIL %s: %s (at %0t ps)", check, message, $time);
    errors++;
  endfunction

  // settings of the run
  int    tap_ps = 25, insertion_ps = 800, setup_ps = 0, hold_ps = 0;
  string case_name = "delays", plant = "", spoil = "";
  int    only = -1;

  initial begin
    void'($value$plusargs("delayf_tap_ps=%d", tap_ps));
    void'($value$plusargs("iddrx1f_clock_ps=%d", insertion_ps));
    void'($value$plusargs("iddrx1f_setup_ps=%d", setup_ps));
    void'($value$plusargs("iddrx1f_hold_ps=%d", hold_ps));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("spoil=%s", spoil));
    void'($value$plusargs("only=%d", only));
  end

  // the stack is told to drop telemetry while the engine owns the path
  int hold_missing = 0;

  always @(posedge clk_tx)
    if (phy.loopback && phy_reset_n && !rst_tx && !transmit_hold) begin
      if (hold_missing == 0) fail("telemetry", "PHY in loopback without transmit_hold");
      hold_missing++;
    end

  // a bench that hangs fails
  int limit_ms = 60;
  initial begin
    void'($value$plusargs("limit_ms=%d", limit_ms));
    #(limit_ms * 1ms);
    $display("FAIL timeout: bench did not finish within %0d ms", limit_ms);
    $fatal(1);
  end

  logic clk_tx = 1'b0;
  always #(PERIOD / 2) clk_tx = ~clk_tx;

  // device
  logic       rst_rx = 1'b1, rst_tx = 1'b1;
  logic       clk_rx;
  logic [4:0] rx_rise, rx_fall, tx_first, tx_second;
  logic       rx_valid, rx_ready = 1'b1, rx_last;
  logic [7:0] rx_data;
  logic       tx_valid = 1'b0, tx_ready, tx_last = 1'b0, tx_busy, link_up;
  logic [7:0] tx_data = '0;
  logic       mdc, mdio_out, mdio_enable, mdio_in, phy_reset_n;
  logic       mac_valid = 1'b0, mac_ready, mac_write = 1'b0, mac_error;
  logic [15:0] mac_addr = '0;
  logic [31:0] mac_wdata = '0, mac_rdata;
  logic       delay_loadn, delay_move, delay_direction, delay_cflag, transmit_hold;

  eth_mac #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_DELAY_CYCLES (PHY_DELAY_CYCLES),
    .MDC_HALF_CYCLES  (MDC_HALF_CYCLES),
    .PHY_START_CYCLES       (START_CYCLES),
    .LOOPBACK_SETTLE_CYCLES (SETTLE_CYCLES),
    .REVERT_CYCLES          (REVERT_CYCLES),
    .RX_DEFAULT_TAP         (7'(DEFAULT_TAP)),
    .RX_DEFAULT_PAIRING     (DEFAULT_PAIRING)
  ) dut (
    .clk_rx, .rst_rx, .rx_rise, .rx_fall,
    .clk_tx, .rst_tx, .tx_first, .tx_second,
    .rx_valid, .rx_ready, .rx_data, .rx_last,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_busy, .link_up, .transmit_hold,
    .mdc, .mdio_out, .mdio_enable, .mdio_in, .phy_reset_n,
    .mac_valid, .mac_ready, .mac_write, .mac_addr, .mac_wdata, .mac_rdata, .mac_error,
    .rx_delay_loadn (delay_loadn),
    .rx_delay_move (delay_move),
    .rx_delay_direction (delay_direction),
    .rx_delay_cflag (delay_cflag)
  );

  // PHY
  logic       rxc, phy_rx_ctl, txc;
  logic [3:0] phy_rxd;
  logic [4:0] rx_pins, tx_pins, rx_delayed, cflags;
  logic       phy_drive, phy_bit, mdio_line;

  assign mdio_line = mdio_enable ? mdio_out : (phy_drive ? phy_bit : 1'b1);
  assign mdio_in   = mdio_line;

  always @(mdio_enable or phy_drive)
    if (mdio_enable && phy_drive) fail("mdio", "MAC and PHY drive MDIO together");

  initial
    if (spoil == "contention") begin
      wait (mdio_enable);
      #(1us);
      phy.mdio_drive = 1'b1;
      #(100ns);
      phy.mdio_drive = 1'b0;
    end

  tb_rgmii_calibration_phy phy (
    .reset_n (phy_reset_n),
    .txc, .tx_ctl (tx_pins[4]), .txd (tx_pins[3:0]),
    .rxc, .rx_ctl (phy_rx_ctl), .rxd (phy_rxd),
    .mdc, .mdio (mdio_line), .mdio_drive (phy_drive), .mdio_bit (phy_bit)
  );

  assign rx_pins = {phy_rx_ctl, phy_rxd};

  // I/O cells as in the top level, TXC launched like its data
  ODDRX1F txc_cell (.SCLK(clk_tx), .RST(rst_tx), .D0(1'b1), .D1(1'b0), .Q(txc));

  for (genvar i = 0; i < 5; i++) begin : g_cells
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) rx_delay (
      .A(rx_pins[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(rx_delayed[i]), .CFLAG(cflags[i]));
    IDDRX1F rx_cell (.D(rx_delayed[i]), .SCLK(rxc), .RST(rst_rx), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    ODDRX1F tx_cell (.SCLK(clk_tx), .RST(rst_tx), .D0(tx_first[i]), .D1(tx_second[i]), .Q(tx_pins[i]));
  end

  assign delay_cflag = cflags[4];

  int cell_taps [5];

  for (genvar i = 0; i < 5; i++) begin : g_taps
    assign cell_taps[i] = g_cells[i].rx_delay.taps;
  end

  // the fabric clock leads the cells by 50 ps, so the MAC takes their outputs
  // one clock after they are presented, as in the device
  always @(rxc) clk_rx <= #(insertion_ps - 50) rxc;
  initial clk_rx = 1'b0;

  // frames
  function automatic logic [31:0] crc_byte(logic [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
    return crc;
  endfunction

  function automatic bytes_t with_fcs(bytes_t data);
    logic [31:0] crc = '1;
    bytes_t frame = data;
    foreach (data[i]) crc = crc_byte(crc, data[i]);
    crc = ~crc;
    for (int k = 0; k < 4; k++)
      frame.push_back(crc[8*k +: 8]);
    return frame;
  endfunction

  function automatic bytes_t payload(int length);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'($urandom));
    data[0] = 8'h02;
    data[12] = 8'h08;
    data[13] = 8'h00;
    return data;
  endfunction

  // stack side
  bytes_t rx_seen[$], rx_partial;
  bit     calibrating = 1'b0;

  always @(posedge clk_tx) begin
    if (rst_tx)
      rx_partial = {};
    else if (rx_valid && rx_ready) begin
      if (calibrating) fail("test_frames", "a frame reached the stack during a calibration");
      rx_partial.push_back(rx_data);
      if (rx_last) begin
        rx_seen.push_back(rx_partial);
        rx_partial = {};
      end
    end
  end

  bytes_t tx_pending[$], tx_current;
  int     tx_position = 0;
  bit     tx_active = 1'b0;

  always @(posedge clk_tx) begin
    if (rst_tx) begin
      tx_active = 1'b0;
    end else begin
      if (tx_valid && tx_ready) begin
        tx_position++;
        if (tx_last) tx_active = 1'b0;
      end
      if (!tx_active && tx_pending.size() > 0) begin
        tx_current = tx_pending.pop_front();
        tx_position = 0;
        tx_active = 1'b1;
      end
    end
    tx_valid <= tx_active;
    tx_data  <= tx_active ? tx_current[tx_position] : 8'd0;
    tx_last  <= tx_active && tx_position == tx_current.size() - 1;
  end

  // register port
  task automatic mac_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input string check);
    int cycles = 0;
    @(negedge clk_tx);
    mac_valid = 1'b1;
    mac_write = write;
    mac_addr  = address;
    mac_wdata = wdata;
    do begin
      @(negedge clk_tx);
      cycles++;
    end while (!mac_ready && cycles < 200);
    if (!mac_ready) fail(check, $sformatf("no answer from 0x%04h", address));
    rdata = mac_rdata;
    error = mac_error;
    mac_valid = 1'b0;
  endtask

  task automatic mac_read(input logic [15:0] address, output logic [31:0] rdata, input string check);
    bit error;
    mac_access(1'b0, address, '0, rdata, error, check);
    if (error) fail(check, $sformatf("read of 0x%04h gave an error", address));
  endtask

  task automatic mac_write_ok(input logic [15:0] address, input logic [31:0] wdata, input string check);
    logic [31:0] rdata;
    bit error;
    mac_access(1'b1, address, wdata, rdata, error, check);
    if (error) fail(check, $sformatf("write of 0x%04h gave an error", address));
  endtask

  int unsigned expected_count [6];

  task automatic check_counters(string check);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      mac_read(COUNTER_BASE + 16'(i), value, check);
      if (value != expected_count[i])
        fail(check, $sformatf("counter 0x%04h is %0d, %0d expected", COUNTER_BASE + 16'(i), value, expected_count[i]));
    end
  endtask

  // the window that the model's timing gives
  typedef struct {
    int first;
    int last;
    int length;
  } run_t;

  function automatic run_t model_run(bit pairing);
    run_t run = '{first: -1, last: -1, length: 0};
    int sample = phy.clock_delay_ps + insertion_ps;
    int half = PERIOD * (phy.duty_percent < 50 ? phy.duty_percent : 100 - phy.duty_percent) / 100;
    int low, high;
    if (!pairing) begin
      low  = sample + hold_ps + phy.output_skew_ps - half;
      high = sample - setup_ps - phy.output_skew_ps;
    end else begin
      low  = sample + hold_ps + phy.output_skew_ps;
      high = sample - setup_ps - phy.output_skew_ps + half;
    end
    for (int tap = 0; tap < 128; tap++)
      if (tap * tap_ps >= low && tap * tap_ps <= high) begin
        if (run.first < 0) run.first = tap;
        run.last = tap;
        run.length++;
      end
    return run;
  endfunction

  function automatic bit near(int value, int wanted);
    return value >= wanted - 2 && value <= wanted + 2;
  endfunction

  // result of the last calibration
  int result_tap, result_pairing, window_first, window_last, window_centre, window_pairing;
  logic [31:0] result_status;

  task automatic read_result(string check);
    logic [31:0] value;
    mac_read(CAL_STATUS, result_status, check);
    mac_read(RX_DELAY, value, check);
    result_tap = value[6:0];
    result_pairing = value[8];
    mac_read(RX_WINDOW, value, check);
    window_first = value[6:0];
    window_last = value[14:8];
    window_centre = value[22:16];
    window_pairing = value[24];
  endtask

  task automatic check_window(string check);
    run_t runs [2];
    bit   either;
    int   pairing;
    runs[0] = model_run(1'b0);
    runs[1] = model_run(1'b1);
    either = runs[0].length - runs[1].length <= 2 && runs[1].length - runs[0].length <= 2;
    pairing = either ? window_pairing : runs[1].length > runs[0].length;
    if (spoil == "window") pairing ^= 1;
    $display("%s: clock delay %0d ps, tap %0d ps, insertion %0d ps: model pairing 0 taps %0d to %0d, pairing 1 taps %0d to %0d; found pairing %0d taps %0d to %0d centre %0d, set %0d at pairing %0d, status 0x%0h",
             check, phy.clock_delay_ps, tap_ps, insertion_ps, runs[0].first, runs[0].last, runs[1].first, runs[1].last,
             window_pairing, window_first, window_last, window_centre, result_tap, result_pairing, result_status);
    if (runs[pairing].length < MIN_RUN) begin
      fail(check, $sformatf("the model gives no run of %0d taps at pairing %0d", MIN_RUN, pairing));
      return;
    end
    if (result_status[3:0] != 4'b0010)
      fail(check, $sformatf("status 0x%0h, a setting from a window expected", result_status));
    if (window_pairing != pairing)
      fail(check, $sformatf("pairing %0d, %0d expected", window_pairing, pairing));
    if (!near(window_centre, (runs[pairing].first + runs[pairing].last) / 2))
      fail(check, $sformatf("centre %0d, %0d expected", window_centre, (runs[pairing].first + runs[pairing].last) / 2));
    if (!near(window_first, runs[pairing].first) || !near(window_last, runs[pairing].last))
      fail(check, $sformatf("window %0d to %0d, %0d to %0d expected", window_first, window_last,
                            runs[pairing].first, runs[pairing].last));
    if (result_tap != window_centre || result_pairing != window_pairing)
      fail(check, $sformatf("setting %0d at pairing %0d, not the window's centre", result_tap, result_pairing));
    if (model_run_end(pairing) >= 129 * tap_ps && !result_status[4])
      fail(check, "window cut not set");
    if (runs[pairing].last <= 124 && result_status[4])
      fail(check, "window cut set for a closed run");
  endtask

  // the unclipped end of a run, in ps
  function automatic int model_run_end(bit pairing);
    int sample = phy.clock_delay_ps + insertion_ps;
    int half = PERIOD * (phy.duty_percent < 50 ? phy.duty_percent : 100 - phy.duty_percent) / 100;
    return pairing ? sample - setup_ps - phy.output_skew_ps + half : sample - setup_ps - phy.output_skew_ps;
  endfunction

  // test frames seen on the transmit pins
  function automatic bit prbs15(bytes_t data, int from, int till);
    bit bits_msb[$], bits_lsb[$];
    bit fibonacci_msb = 1'b1, fibonacci_lsb = 1'b1, mirror_msb = 1'b1, mirror_lsb = 1'b1;
    for (int i = from; i <= till; i++)
      for (int b = 0; b < 8; b++) begin
        bits_msb.push_back(data[i][7 - b]);
        bits_lsb.push_back(data[i][b]);
      end
    for (int n = 15; n < bits_msb.size(); n++) begin
      if (bits_msb[n] != (bits_msb[n - 15] ^ bits_msb[n - 14])) fibonacci_msb = 1'b0;
      if (bits_lsb[n] != (bits_lsb[n - 15] ^ bits_lsb[n - 14])) fibonacci_lsb = 1'b0;
      if (bits_msb[n] != (bits_msb[n - 15] ^ bits_msb[n - 1])) mirror_msb = 1'b0;
      if (bits_lsb[n] != (bits_lsb[n - 15] ^ bits_lsb[n - 1])) mirror_lsb = 1'b0;
    end
    return fibonacci_msb || fibonacci_lsb || mirror_msb || mirror_lsb;
  endfunction

  task automatic check_test_frames(string check, int sweeps = 1);
    int per_tap [128];
    int count = 0, bad = 0, sizes = 0, order = 0, others = 0, random = 0, last_tap = 0;
    foreach (per_tap[i]) per_tap[i] = 0;
    foreach (phy.transmitted[i]) begin
      automatic bytes_t data = phy.transmitted[i].data;
      if (spoil == "prbs" && i == 0 && data.size() > 40) data[40] ^= 8'h10;
      if (data.size() >= 15 && data[12] == 8'h88 && data[13] == 8'hB5) begin
        automatic int tap = data[14];
        count++;
        if (!phy.transmitted[i].good) bad++;
        if (data.size() != 128) sizes++;
        if (tap > 127) tap = 127;
        if (tap < last_tap && !(tap == 0 && last_tap == 127)) order++;
        if (data.size() > 30 && !prbs15(data, 15, data.size() - 5)) random++;
        last_tap = tap;
        per_tap[tap]++;
      end else if (phy.transmitted[i].loopback)
        others++;
    end
    phy.transmitted.delete();
    if (spoil == "test_frames") count++;
    if (count != 128 * TEST_FRAMES * sweeps)
      fail(check, $sformatf("%0d test frames, %0d expected", count, 128 * TEST_FRAMES * sweeps));
    foreach (per_tap[i])
      if (per_tap[i] != TEST_FRAMES * sweeps) begin
        fail(check, $sformatf("%0d test frames at tap %0d", per_tap[i], i));
        break;
      end
    if (bad != 0) fail(check, $sformatf("%0d test frames bad on the wire", bad));
    if (sizes != 0) fail(check, $sformatf("%0d test frames not of 128 bytes", sizes));
    if (order != 0) fail(check, $sformatf("taps out of order %0d times", order));
    if (random != 0) fail(check, $sformatf("%0d test frames without a PRBS-15 payload", random));
    if (others != 0) fail("telemetry", $sformatf("%0d other frames sent while the PHY was in loopback", others));
  endtask

  // calibration from its start to the end of its RESTORE write
  task automatic calibration_wait(string check, int limit_us = 9000);
    logic [31:0] value;
    bit busy_seen = 1'b0;
    int waited = 0;
    calibrating = 1'b1;
    forever begin
      mac_read(CAL_STATUS, value, check);
      if (value[0])
        busy_seen = 1'b1;
      else if (busy_seen)
        break;
      repeat (250) @(posedge clk_tx);
      waited += 2;
      if (waited > limit_us) begin
        fail(check, busy_seen ? "calibration did not end" : "no calibration started");
        break;
      end
    end
    calibrating = 1'b0;
    if (phy.early_frames != 0) fail("mdio", $sformatf("%0d MDIO frames before the PHY had started", phy.early_frames));
    read_result(check);
  endtask

  task automatic check_restore(string check, logic [15:0] kept);
    logic [15:0] wanted = (kept & 16'hBFFF) | 16'h1200;
    logic [20:0] last = phy.writes.size() > 0 ? phy.writes[$] : '1;
    bit loopback_written = 1'b0;
    foreach (phy.writes[i])
      if (phy.writes[i] == {5'd0, 16'h4140}) loopback_written = 1'b1;
    if (!loopback_written && phy.loopback_offered)
      fail(check, "register 0 was never written with 0x4140");
    if (last != {5'd0, wanted})
      fail(check, $sformatf("last MDIO write register %0d value 0x%04h, register 0 value 0x%04h expected",
                            last[20:16], last[15:0], wanted));
    if (phy.loopback) fail(check, "PHY left in loopback");
    phy.writes.delete();
  endtask

  // every cell at the tap that RGMII_RX_DELAY reports
  task automatic check_cells(string check);
    logic [31:0] value;
    mac_read(RX_DELAY, value, check);
    foreach (cell_taps[i])
      if (cell_taps[i] != value[6:0]) begin
        fail(check, $sformatf("cell %0d at tap %0d, RGMII_RX_DELAY tap %0d", i, cell_taps[i], value[6:0]));
        break;
      end
  endtask

  task automatic link_wait(string check);
    logic [31:0] value;
    int waited = 0;
    do begin
      repeat (125) @(posedge clk_tx);
      mac_read(LINK_STATUS, value, check);
      waited++;
    end while (value[3:0] != 4'hD && waited < 1000);
    if (value[3:0] != 4'hD) fail(check, $sformatf("LINK_STATUS 0x%0h after the calibration", value));
  endtask

  // frames from the link partner, all of them expected at the stack
  task automatic receive_frames(string check, int count, int error_at = -1);
    bytes_t sent[$];
    int waited = 0;
    rx_seen = {};
    for (int i = 0; i < count; i++) begin
      automatic bytes_t data = payload(60 + $urandom % 400);
      if (i == count / 2 && error_at >= 0) begin
        phy.send(with_fcs(data), spoil == check ? -1 : error_at);
        expected_count[FCS_ERROR]++;
      end else begin
        phy.send(with_fcs(data));
        sent.push_back(data);
        expected_count[GOOD]++;
      end
    end
    while ((phy.line.size() > 0 || rx_seen.size() < sent.size()) && waited < 100000) begin
      @(posedge clk_tx);
      waited++;
    end
    repeat (200) @(posedge clk_tx);
    if (rx_seen.size() != sent.size())
      fail(check, $sformatf("%0d frames delivered, %0d sent", rx_seen.size(), sent.size()));
    else
      foreach (sent[i])
        if (rx_seen[i] != sent[i]) fail(check, $sformatf("frame %0d differs", i));
    rx_seen = {};
    check_counters(check);
  endtask

  task automatic ethernet_reset();
    rst_tx = 1'b1;
    rst_rx = 1'b1;
    repeat (20) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx = 1'b0;
    rst_rx = 1'b0;
    foreach (expected_count[i]) expected_count[i] = 0;
  endtask

  // one calibration at the model's present setting, its result and the
  // frames after it
  task automatic calibrate_and_check(string check, bit requested, logic [4:0] address = 5'd1);
    phy.writes.delete();
    phy.transmitted.delete();
    if (requested) mac_write_ok(CAL_CONTROL, {15'd0, 1'b0, 3'd0, address, 7'd0, 1'b1}, check);
    calibration_wait(check);
    check_window(check);
    check_test_frames("test_frames");
    check_restore("restore", 16'h1140);
    link_wait(check);
    check_cells(check);
    receive_frames(check, 12);
  endtask

  // clock delays of the cases, on with TskewR of RGMII version 2.0, off at 0 and +-500 ps
  int delays_on [3] = '{1000, 1800, 2600};
  int delays_off [3] = '{-500, 0, 500};

  // the DELAYF model loses edges when a delay exceeds the time between two
  // edges of its input, so the short half bit is kept above the longest delay
  task automatic set_delay(bit on, int clock_delay);
    phy.clock_delay_ps = clock_delay;
    phy.duty_percent = on || PERIOD * 45 / 100 <= 127 * tap_ps ? 50 : 45;
  endtask

  task automatic power_on();
    repeat (10) @(posedge clk_tx);
    @(negedge clk_tx);
    rst_tx = 1'b0;
    rst_rx = 1'b0;
  endtask

  // planted faults and their outcomes
  task automatic check_plant();
    int centre;
    run_t run;
    if (plant == "loopback") begin
      if (!result_status[3] || !result_status[2] || result_status[1])
        fail("plant_outcome", $sformatf("status 0x%0h, no frame back and no window expected", result_status));
      if (result_tap != DEFAULT_TAP || result_pairing != DEFAULT_PAIRING)
        fail("plant_outcome", "build default not in use");
    end else if (plant == "pairing1") begin
      if (!result_status[2] || result_status[1])
        fail("plant_outcome", $sformatf("status 0x%0h, no window expected", result_status));
      if (result_tap != DEFAULT_TAP || result_pairing != DEFAULT_PAIRING)
        fail("plant_outcome", "build default not in use");
    end else if (plant == "lost_frame") begin
      run = model_run(model_run(1'b1).length > model_run(1'b0).length);
      centre = phy.corrupt_tap;
      if (phy.corrupted != 1)
        fail("plant_outcome", $sformatf("%0d test frames corrupted by the model", phy.corrupted));
      if (!(near(window_first, run.first) && near(window_last, centre - 1)) &&
          !(near(window_first, centre + 1) && near(window_last, run.last)))
        fail("plant_outcome", $sformatf("window %0d to %0d is not a part of %0d to %0d split at %0d",
                                        window_first, window_last, run.first, run.last, centre));
    end
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int seed = 1;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    phy.start_ps = START_CYCLES * PERIOD * (spoil == "mdio" ? 20 : 8) / 10;
    if (insertion_ps < 100) fail("case", "clock insertion under 100 ps, which the fabric clock cannot lead");
    if (plant == "loopback") phy.loopback_offered = 1'b0;
    #1;
    $display("case %s, tap %0d ps, insertion %0d ps, setup %0d ps, hold %0d ps%s%s", case_name, tap_ps, insertion_ps,
             setup_ps, hold_ps, plant != "" ? ", planted " : "", plant);

    case (case_name)
      "delays": begin
        for (int i = 0; i < 6; i++) begin
          if (only >= 0 && only != i) continue;
          set_delay(i < 3, i < 3 ? delays_on[i] : delays_off[i - 3]);
          if (plant == "lost_frame") begin
            automatic run_t run = model_run(model_run(1'b1).length > model_run(1'b0).length);
            phy.corrupt_tap = (run.first + run.last) / 2;
          end
          if (rst_tx) begin
            power_on();
            calibrate_and_check("delays", 1'b0);
          end else
            calibrate_and_check("delays", 1'b1);
          if (plant != "") check_plant();
        end
      end

      "error_pairing1": begin
        set_delay(1'b0, 0);
        power_on();
        calibrate_and_check("delays", 1'b0);
        if (window_pairing != 1) fail("error_pairing1", "the calibration did not choose pairing 1");
        receive_frames("error_pairing1", 5, 40);
      end

      "reset_during_send": begin
        logic [31:0] kept_delay;
        int resets;
        set_delay(1'b1, 1800);
        power_on();
        calibrate_and_check("delays", 1'b0);
        mac_read(RX_DELAY, kept_delay, "reset_during_send");
        phy.writes.delete();
        phy.transmitted.delete();
        mac_write_ok(CAL_CONTROL, 32'h0000_0101, "reset_during_send");
        while (phy.transmitted.size() < 40 * TEST_FRAMES) @(posedge clk_tx);
        resets = phy.resets;
        calibrating = 1'b1;
        if (spoil != "reset_during_send") ethernet_reset();
        repeat (5) @(posedge clk_tx);
        if (phy.resets != resets + 1 || phy.loopback || phy_reset_n)
          fail("reset_during_send", "PHY reset pin not pulsed by the Ethernet reset");
        mac_read(RX_DELAY, value, "reset_during_send");
        if (value != kept_delay)
          fail("reset_during_send", $sformatf("RGMII_RX_DELAY 0x%0h after the reset, 0x%0h before", value, kept_delay));
        phy.transmitted.delete();
        phy.writes.delete();
        calibration_wait("reset_during_send");
        check_window("reset_during_send");
        check_test_frames("test_frames");
        check_restore("reset_during_send", 16'h1140);
        if (phy.registers[0][14]) fail("reset_during_send", "register 0 left with loopback");
        link_wait("reset_during_send");
        receive_frames("reset_during_send", 8);
      end

      "host": begin
        run_t run;
        int dropped, sent, target, previous;
        set_delay(1'b1, 2600);
        power_on();
        calibrate_and_check("delays", 1'b0);
        run = model_run(window_pairing);

        // frames during a host move across the window
        mac_read(CAL_STATUS, value, "host_move");
        dropped = value[15:8];
        target = result_tap < 64 ? run.last - 3 : run.first + 3;
        rx_seen = {};
        sent = 60;
        for (int i = 0; i < sent; i++) begin
          automatic bytes_t data = payload(60);
          phy.send(with_fcs(data));
        end
        if (spoil == "host_move") while (phy.line.size() > 0) @(posedge clk_tx);
        repeat (800) @(posedge clk_tx);
        mac_write_ok(RX_DELAY, {23'd0, 1'(window_pairing), 1'b0, 7'(target)}, "host_move");
        while (phy.line.size() > 0) @(posedge clk_tx);
        repeat (2000) @(posedge clk_tx);
        mac_read(CAL_STATUS, value, "host_move");
        dropped = value[15:8] >= dropped ? value[15:8] - dropped : value[15:8];
        $display("host_move: tap %0d to %0d, %0d frames delivered, %0d counted as dropped of %0d",
                 result_tap, target, rx_seen.size(), dropped, sent);
        if (dropped == 0) fail("host_move", "no frame counted as dropped during the move");
        if (rx_seen.size() + dropped != sent)
          fail("host_move", $sformatf("%0d delivered and %0d dropped of %0d sent", rx_seen.size(), dropped, sent));
        foreach (rx_seen[i])
          if (rx_seen[i].size() != 60) fail("host_move", "a delivered frame differs");
        expected_count[GOOD] += rx_seen.size();
        rx_seen = {};
        mac_read(RX_DELAY, value, "host_move");
        if (value[6:0] != target) fail("host_move", $sformatf("RGMII_RX_DELAY tap %0d after the move", value[6:0]));
        check_cells("host_move");

        // a frame within the revert time keeps the setting
        previous = target;
        target = (run.first + run.last) / 2 + 2;
        mac_write_ok(RX_DELAY, {23'd0, 1'(window_pairing), 1'b0, 7'(target)}, "host_read");
        repeat (2000) @(posedge clk_tx);
        if (spoil != "host_read") receive_frames("host_read", 1);
        repeat (REVERT_CYCLES + 2000) @(posedge clk_tx);
        mac_read(RX_DELAY, value, "host_read");
        if (value[6:0] != target || value[8] != window_pairing)
          fail("host_read", $sformatf("RGMII_RX_DELAY 0x%0h, tap %0d kept expected", value, target));
        mac_read(CAL_STATUS, value, "host_read");
        if (value[5]) fail("host_read", "reverted bit set");

        // no frame within the revert time brings the previous setting back
        previous = target;
        target = run.first + 4;
        mac_write_ok(RX_DELAY, {23'd0, 1'(window_pairing), 1'b0, 7'(target)}, "host_quiet");
        if (spoil == "host_quiet") begin
          repeat (2000) @(posedge clk_tx);
          receive_frames("host_quiet", 1);
        end
        repeat (REVERT_CYCLES + 3000) @(posedge clk_tx);
        mac_read(RX_DELAY, value, "host_quiet");
        if (value[6:0] != previous || value[8] != window_pairing)
          fail("host_quiet", $sformatf("RGMII_RX_DELAY 0x%0h, tap %0d back expected", value, previous));
        mac_read(CAL_STATUS, value, "host_quiet");
        if (!value[5]) fail("host_quiet", "reverted bit not set");
        check_cells("host_quiet");
        receive_frames("host_quiet", 4);

        // the revert time runs only while the link is at 1000 Mb/s
        if (spoil != "host_speed") phy.status = 4'hB;
        repeat (500) @(posedge clk_tx);
        target = run.first + 6;
        mac_write_ok(RX_DELAY, {23'd0, 1'(window_pairing), 1'b0, 7'(target)}, "host_speed");
        repeat (REVERT_CYCLES + 3000) @(posedge clk_tx);
        mac_read(RX_DELAY, value, "host_speed");
        if (value[6:0] != target || value[8] != window_pairing)
          fail("host_speed", $sformatf("RGMII_RX_DELAY 0x%0h at 100 Mb/s, tap %0d kept expected", value, target));
        mac_read(CAL_STATUS, value, "host_speed");
        if (value[5]) fail("host_speed", "reverted bit set at 100 Mb/s");
        phy.status = 4'hD;
        link_wait("host_speed");
        receive_frames("host_speed", 2);
        mac_read(RX_DELAY, value, "host_speed");
        if (value[6:0] != target) fail("host_speed", "setting not kept after a frame at 1000 Mb/s");
      end

      "telemetry": begin
        int offered, waited;
        bytes_t frame;
        set_delay(1'b0, 500);
        power_on();
        calibrate_and_check("delays", 1'b0);
        phy.writes.delete();
        phy.transmitted.delete();
        mac_write_ok(CAL_CONTROL, 32'h0000_0101, "telemetry");
        calibrating = 1'b1;
        repeat (PHY_DELAY_CYCLES + 200) @(posedge clk_tx);
        mac_access(1'b1, MDIO_COMMAND, {2'd2, 4'd0, 5'd1, 5'd2, 16'h0}, value, error, "mdio");
        if (!error) fail("mdio", "MDIO_COMMAND accepted during a calibration");

        // the stack offers frames throughout, and the MAC must hold them
        offered = 0;
        while (phy.transmitted.size() < 100 * TEST_FRAMES) begin
          if (tx_pending.size() == 0 && !tx_active) begin
            frame = payload(712);
            frame[14] = 8'hAA;
            frame[15] = 8'(offered);
            tx_pending.push_back(frame);
            offered++;
          end
          repeat (2000) @(posedge clk_tx);
        end
        calibration_wait("telemetry");
        check_window("telemetry");

        // the held frame is released after the calibration, and the stack's
        // frames leave once the link is back
        waited = 0;
        while (tx_active && waited < 20000) begin
          @(posedge clk_tx);
          waited++;
        end
        if (tx_active) fail("telemetry", "the stack's frame still held 20,000 cycles after the calibration");
        link_wait("telemetry");
        for (int i = 0; i < 2; i++) begin
          frame = payload(300);
          frame[14] = 8'hBB;
          tx_pending.push_back(frame);
        end
        repeat (4000) @(posedge clk_tx);
        begin
          automatic int held = 0, after = 0;
          foreach (phy.transmitted[i])
            if (!phy.transmitted[i].loopback && phy.transmitted[i].data.size() > 15) begin
              if (phy.transmitted[i].data[14] == 8'hAA && phy.transmitted[i].good) held++;
              if (phy.transmitted[i].data[14] == 8'hBB && phy.transmitted[i].good) after++;
            end
          $display("telemetry: %0d frames offered during the calibration, %0d of them sent after it", offered, held);
          if (after != 2) fail("telemetry", $sformatf("%0d of 2 frames sent after the link came back", after));
        end
        check_test_frames("telemetry");
        check_restore("telemetry", 16'h1140);
        receive_frames("telemetry", 4);
      end

      "registers": begin
        logic [31:0] kept, window;
        set_delay(1'b1, 1800);
        repeat (10) @(posedge clk_tx);
        @(negedge clk_tx);
        rst_tx = 1'b0;
        rst_rx = 1'b0;
        mac_read(CAL_CONTROL, value, "registers");
        if (value != (spoil == "registers" ? 32'h0000_0200 : 32'h0000_0100))
          fail("registers", $sformatf("RGMII_CAL_CONTROL 0x%0h after configuration", value));
        mac_read(RX_DELAY, value, "registers");
        if (value != {23'd0, DEFAULT_PAIRING, 1'b0, 7'(DEFAULT_TAP)})
          fail("registers", $sformatf("RGMII_RX_DELAY 0x%0h after configuration", value));
        calibrate_and_check("delays", 1'b0);

        // PHY at another address
        phy.address = 5'd3;
        set_delay(1'b1, 1000);
        calibrate_and_check("registers", 1'b1, 5'd3);

        // read-only registers keep their values
        mac_read(RX_DELAY, kept, "registers");
        mac_read(RX_WINDOW, window, "registers");
        mac_access(1'b1, RX_WINDOW, 32'h0, value, error, "registers");
        mac_access(1'b1, CAL_STATUS, 32'hFFFF_FFFF, value, error, "registers");
        mac_read(RX_WINDOW, value, "registers");
        if (value != window) fail("registers", "a write changed RGMII_RX_WINDOW");

        // skip after an Ethernet reset, settings kept through it
        mac_write_ok(CAL_CONTROL, 32'h0001_0300, "registers");
        mac_read(CAL_CONTROL, value, "registers");
        if (value != 32'h0001_0300) fail("registers", $sformatf("RGMII_CAL_CONTROL 0x%0h after a write of 0x10300", value));
        phy.writes.delete();

        // the reset lands in the middle of a host move, and the engine must
        // bring the cells to the stored tap afterwards
        kept = {kept[31:7], 7'(kept[6:0] + 16)};
        mac_write_ok(RX_DELAY, kept, "registers");
        repeat (60) @(posedge clk_tx);
        if (cell_taps[0] == kept[6:0] || cell_taps[0] == kept[6:0] - 16)
          fail("registers", $sformatf("cells at tap %0d, not in the middle of the move", cell_taps[0]));
        ethernet_reset();
        mac_read(CAL_CONTROL, value, "registers");
        if (value != 32'h0001_0300) fail("registers", $sformatf("RGMII_CAL_CONTROL 0x%0h after an Ethernet reset", value));
        mac_read(RX_DELAY, value, "registers");
        if (value != kept) fail("registers", $sformatf("RGMII_RX_DELAY 0x%0h after an Ethernet reset, 0x%0h before", value, kept));
        mac_read(RX_WINDOW, value, "registers");
        if (value != window) fail("registers", "RGMII_RX_WINDOW changed by an Ethernet reset");
        repeat (PHY_RESET_CYCLES + START_CYCLES + SETTLE_CYCLES + 20 * TEST_FRAMES * 150) begin
          @(posedge clk_tx);
          if (phy.loopback) begin
            fail("registers", "calibration after an Ethernet reset with the skip bit set");
            break;
          end
        end
        mac_read(CAL_STATUS, value, "registers");
        if (value[0]) fail("registers", "busy with the skip bit set");
        link_wait("registers");
        check_cells("registers");
        receive_frames("registers", 6);
      end

      default: fail("case", $sformatf("unknown case %s", case_name));
    endcase

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: RGMII calibration, case %s", case_name);
    $finish;
  end
endmodule
