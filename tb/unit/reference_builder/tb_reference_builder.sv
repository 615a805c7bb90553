// register file, frame control and the builder wired as in wfs_core; the
// bench plays the pixel stream, the correlator's reference buffer and the
// integrators' frame outcome
module tb_reference_builder;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int unsigned cycle = 0;
  int errors = 0;
  int protocol_errors = 0;
  int dump_file;
  int builds_dumped = 0;

  always #4 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  localparam int WORDS = 28800;
  localparam int WORDS_PER_LINE = 120;

  localparam logic [15:0] A_WATCHDOG      = 16'h0105;
  localparam logic [15:0] A_REF_ADDR      = 16'h0400;
  localparam logic [15:0] A_REF_DATA      = 16'h0401;
  localparam logic [15:0] A_REF_CONTROL   = 16'h0402;
  localparam logic [15:0] A_REF_STATUS    = 16'h0403;
  localparam logic [15:0] A_REF_BUILD     = 16'h0404;
  localparam logic [15:0] A_STATUS_STICKY = 16'h0900;

  // pixel stream as the correlator takes it
  logic        pix_valid = 1'b0;
  logic        pix_ready = 1'b1;
  logic [23:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_last = 1'b0;
  logic        pix_abort = 1'b0;
  logic        frame_start;
  logic        frame_last;
  logic        frame_abort;
  int          ready_percent = 90;

  wire take = pix_valid && pix_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_last <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      frame_start <= take && !pix_abort && pix_sof;
      frame_last <= take && !pix_abort && pix_last;
      frame_abort <= take && pix_abort;
    end
  end

  always @(negedge clk)
    pix_ready = rst ? 1'b0 : $urandom_range(99) < ready_percent;

  // frame outcome from the integrators
  logic        frame_done = 1'b0;
  logic        frame_done_good = 1'b0;
  logic [15:0] done_number = '0;

  // camera
  logic cam_pll_lock = 1'b1;
  logic pixel_toggle = 1'b0;
  always @(posedge clk) pixel_toggle <= ~pixel_toggle;

  // reconstructor masks
  logic [143:0] mask_set0 = '1;
  logic [143:0] mask_set1 = '1;
  logic         active_set = 1'b0;

  // register port
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // design
  logic [34:0]  context_in;
  logic         cal_write;
  logic [15:0]  cal_addr;
  logic [17:0]  cal_data;
  logic [15:0]  watchdog_time;
  logic [17:0]  slope_scale;
  logic         loop_close, loop_open_request, integrator_reset;
  logic [7:0]   sticky_clear, sticky;
  logic         refused_write;
  logic         pll_locked, pixel_active, camera_lost, loop_closed;
  logic [31:0]  good_frames;
  logic [15:0]  aborted_frames;
  logic         host_ref_write, build_ref_write, ref_write;
  logic [7:0]   host_ref_addr, build_ref_addr, ref_addr;
  logic [13:0]  host_ref_data, build_ref_data, ref_data;
  logic         host_ref_swap, build_ref_swap, ref_swap;
  logic         ref_pending = 1'b0;
  logic         ref_active = 1'b0;
  logic         build_start;
  logic [7:0]   build_subap;
  logic [3:0]   build_log;
  logic         build_busy, build_done, build_failed;

  /* verilator lint_off PINCONNECTEMPTY */
  frame_control u_frame_control (
    .clk_proc(clk), .rst_proc(rst),
    .cam_pll_lock, .pixel_toggle, .cam_aligned(1'b1), .cam_frame_errors(16'd0), .cam_fifo_overflow(1'b0),
    .frame_start, .frame_last, .frame_abort, .overrun(1'b0), .cal_write,
    .next_set(1'b0), .slope_scale, .watchdog_time, .context_in,
    .loop_close, .loop_open_request,
    .frame_done, .frame_done_good, .closed_number(), .closed_good(), .commit_open(), .update_enable(),
    .link_busy(1'b0), .launch_late(1'b0), .launch(), .watchdog_launch(), .last_launched(),
    .refused_write, .refused_set(1'b0), .sticky_clear, .sticky,
    .pll_locked, .pixel_active, .camera_lost, .loop_closed, .good_frames, .aborted_frames,
    .loop_open(), .led()
  );

  wfs_regs u_regs (
    .clk_proc(clk), .rst_proc(rst),
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .reg_error,
    .cam_trim(), .cam_realign(), .cal_write, .cal_addr, .cal_data, .watchdog_time,
    .pll_locked, .cam_aligned(1'b1), .pixel_active, .camera_lost, .good_frames,
    .frame_errors(16'd0), .aborted_frames,
    .ref_write(host_ref_write), .ref_addr(host_ref_addr), .ref_data(host_ref_data),
    .ref_swap(host_ref_swap), .ref_pending, .ref_active,
    .build_start, .build_subap, .build_log, .build_busy, .build_done, .build_failed,
    .mask_set0, .mask_set1,
    .coef_write(), .coef_addr(), .coef_data(), .mask_write(), .mask_word(), .mask_data(),
    .swap_request(), .swap_pending(1'b0), .swap_refused(1'b0), .write_refused(1'b0),
    .active_set, .enabled_count(8'd0), .idle_mask(144'd0),
    .loop_close, .loop_open_request, .integrator_reset, .slope_scale, .loop_closed,
    .table_strobe(), .table_write(), .table_gain(), .table_index(), .table_wdata(),
    .table_rdata(18'd0), .table_ready(1'b1),
    .sticky, .last_launched(16'd0), .sticky_clear, .refused_write
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reference_builder dut (
    .clk_proc(clk), .rst_proc(rst),
    .pix_valid, .pix_ready, .pix_data, .pix_sof, .pix_last, .pix_abort,
    .frame_number(context_in[15:0]),
    .frame_done, .frame_done_good, .done_number, .camera_lost,
    .build_start, .build_subap, .build_log,
    .ref_write(build_ref_write), .ref_addr(build_ref_addr), .ref_data(build_ref_data),
    .ref_swap(build_ref_swap), .ref_pending,
    .busy(build_busy), .done(build_done), .failed(build_failed)
  );

  assign ref_write = host_ref_write || build_ref_write;
  assign ref_addr = build_busy ? build_ref_addr : host_ref_addr;
  assign ref_data = build_busy ? build_ref_data : host_ref_data;
  assign ref_swap = host_ref_swap || build_ref_swap;

  // reference buffer of the correlator, swapped when the next frame begins
  logic [13:0] bank [2][144];
  int builder_writes = 0;
  int builder_swaps = 0;
  int unsigned swap_cycle;
  int unsigned outcome_cycle;
  int unsigned write_cycle;
  int unsigned done_cycle;
  bit done_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      ref_pending <= 1'b0;
      ref_active <= 1'b0;
    end else begin
      if (ref_write && !ref_pending) begin
        if (ref_addr >= 8'd144)
          fail($sformatf("reference write to address %0d", ref_addr));
        else
          bank[!ref_active][ref_addr] <= ref_data;
      end
      if (take && pix_sof && !pix_abort && ref_pending) begin
        ref_pending <= 1'b0;
        ref_active <= !ref_active;
      end else if (ref_swap) begin
        ref_pending <= 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (host_ref_write && build_ref_write)
      fail("host and builder write the reference in one cycle");
    if (build_ref_write) begin
      builder_writes++;
      if (ref_pending)
        fail("builder write while a swap is pending");
    end
    if (build_ref_swap) begin
      builder_swaps++;
      swap_cycle = cycle;
    end
    if (frame_done && frame_done_good)
      outcome_cycle = cycle;
    if (build_ref_write)
      write_cycle = cycle;
    if (build_done && !done_seen)
      done_cycle = cycle;
    done_seen = build_done;
    if (reg_ready && !reg_valid) begin
      protocol_errors++;
      $display("ERROR cycle %0d: reg_ready without a request", cycle);
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic expect_equal(input longint seen, input longint wanted, input string what);
    if (seen != wanted)
      fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // register access
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int waited;
    waited = 0;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_ready && waited <= 64);
    if (!reg_ready)
      $fatal(1, "FAIL: no answer within 64 cycles at 0x%04h", address);
    rdata = reg_rdata;
    error = reg_error;
    @(negedge clk);
    reg_valid = 1'b0;
  endtask

  task automatic reg_write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h answered with an error", data, address));
  endtask

  // a refused write answers with an error and sets the refused-write flag
  task automatic reg_write_refused(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    reg_write_ok(A_STATUS_STICKY, 32'h10);
    reg_access(1'b1, address, data, rdata, error);
    if (!error)
      fail($sformatf("%s: write of 0x%08h to 0x%04h was not refused", what, data, address));
    reg_access(1'b0, A_STATUS_STICKY, '0, rdata, error);
    if (!rdata[4])
      fail($sformatf("%s: refused-write flag not set", what));
    reg_write_ok(A_STATUS_STICKY, 32'h10);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    reg_access(1'b0, address, '0, rdata, error);
    if (error)
      fail($sformatf("read of 0x%04h answered with an error", address));
  endtask

  task automatic expect_status(input logic [4:0] wanted, input string what);
    logic [31:0] value;
    // the register file registers the builder's status before it reads it
    // (specification, Timing closure), so a read waits out those cycles
    idle(2);
    reg_read(A_REF_STATUS, value);
    if (value !== {27'd0, wanted})
      fail($sformatf("%s: REF_STATUS 0x%0h, expected 0x%0h", what, value, wanted));
  endtask

  // pixel values, the same function as run.py. Seeds from 0xFFFE0000 give a
  // checkerboard of v and 4095 - v, with v the low 12 bits.
  function automatic logic [11:0] pixel(input int unsigned seed, input int unsigned x, input int unsigned y);
    int unsigned h;
    if (seed >= 32'hFFFE_0000)
      return ((x + y) & 1) != 0 ? 12'd4095 - seed[11:0] : seed[11:0];
    h = seed * 32'h9E37_79B1 + x * 32'h85EB_CA77 + y * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[11:0];
  endfunction

  // frames
  typedef enum int {GOOD, BAD, ABORT, EARLY_LAST, NO_LAST, CUT, LOST} kind_t;

  typedef struct {
    int unsigned seed;
    kind_t       kind;
    int          stop;
    int          gap;
  } frame_t;

  typedef struct {
    int unsigned seed;
    kind_t       kind;
    int unsigned sof_cycle;
  } sent_t;

  frame_t frames[$];
  sent_t sent[$];
  int gap_percent = 10;
  bit streaming = 1'b0;

  task automatic send_word(input logic [23:0] data, input bit sof, input bit last, input bit abort);
    while ($urandom_range(99) < gap_percent)
      @(negedge clk);
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_last = last;
    pix_abort = abort;
    do begin
      #1;
      if (pix_ready) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end while (1);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_last = 1'b0;
    pix_abort = 1'b0;
  endtask

  task automatic outcome(input logic [15:0] number, input bit good, input int delay);
    fork
      begin
        repeat (delay) @(negedge clk);
        frame_done = 1'b1;
        frame_done_good = good;
        done_number = number;
        @(negedge clk);
        frame_done = 1'b0;
        frame_done_good = 1'b0;
      end
    join_none
  endtask

  task automatic send_frame(input frame_t frame);
    int words;
    logic [15:0] number;
    sent_t record;
    words = frame.kind inside {ABORT, EARLY_LAST, CUT} ? frame.stop + 1 : WORDS;
    number = context_in[15:0];
    for (int n = 0; n < words; n++) begin
      int unsigned y;
      int unsigned w;
      bit last;
      y = n / WORDS_PER_LINE;
      w = n % WORDS_PER_LINE;
      last = frame.kind == EARLY_LAST ? n == frame.stop : (frame.kind != NO_LAST && n == WORDS - 1);
      if (n == 0) begin
        record.seed = frame.seed;
        record.kind = frame.kind;
        record.sof_cycle = cycle;
        number = context_in[15:0];
      end
      send_word({pixel(frame.seed, 2 * w + 1, y), pixel(frame.seed, 2 * w, y)}, n == 0, last, 1'b0);
      if (n == 0) begin
        // the sof word was taken in the cycle before this negedge
        record.sof_cycle = cycle - 1;
        sent.push_back(record);
      end
    end
    if (frame.kind == ABORT)
      send_word('0, 1'b0, 1'b0, 1'b1);
    if (frame.kind inside {GOOD, BAD})
      outcome(number, frame.kind == GOOD, $urandom_range(1500, 200));
    repeat (frame.gap) @(negedge clk);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      while (frames.size() != 0) begin
        streaming = 1'b1;
        send_frame(frames.pop_front());
      end
      streaming = 1'b0;
    end
  end

  task automatic wait_stream();
    @(negedge clk);
    while (frames.size() != 0 || streaming)
      @(negedge clk);
  endtask

  int unsigned next_seed = 1;

  function automatic frame_t make_frame(input kind_t kind, input int unsigned seed = 0);
    frame_t frame;
    frame.seed = seed;
    if (seed == 0) begin
      frame.seed = next_seed;
      next_seed++;
    end
    frame.kind = kind;
    frame.stop = $urandom_range(WORDS - 2, 1);
    frame.gap = $urandom_range(99) < 40 ? 0 : $urandom_range(3000);
    return frame;
  endfunction

  function automatic kind_t random_kind(input int good_percent);
    int pick;
    if ($urandom_range(99) < good_percent)
      return GOOD;
    pick = $urandom_range(5);
    case (pick)
      0: return BAD;
      1: return ABORT;
      2: return EARLY_LAST;
      3: return NO_LAST;
      4: return CUT;
      default: return LOST;
    endcase
  endfunction

  // start cycle of the accepted build, from the strobe
  int unsigned start_cycle;
  always @(negedge clk)
    if (build_start)
      start_cycle = cycle;

  task automatic start_build(input int subap, input int log_frames);
    logic [31:0] value;
    reg_write_ok(A_REF_BUILD, {20'd0, 4'(log_frames), 8'(subap)});
    reg_write_ok(A_REF_CONTROL, 32'h2);
    reg_read(A_REF_STATUS, value);
    if (value[4:2] != 3'b001)
      fail($sformatf("REF_STATUS 0x%0h after an accepted build start", value));
  endtask

  // dump of a finished build for run.py: the good frames that the
  // specification selects and the reference the builder wrote
  task automatic dump_build(input int subap, input int log_frames, input string what);
    int taken;
    int unsigned seeds[$];
    taken = 0;
    foreach (sent[i])
      if (sent[i].sof_cycle > start_cycle && sent[i].kind == GOOD && taken < (1 << log_frames)) begin
        seeds.push_back(sent[i].seed);
        taken++;
      end
    if (taken != (1 << log_frames))
      fail($sformatf("%s: only %0d good frames after the start", what, taken));
    $display("%s: last write, swap request and done %0d, %0d and %0d cycles after the last good outcome",
             what, write_cycle - outcome_cycle, swap_cycle - outcome_cycle, done_cycle - outcome_cycle);
    $fwrite(dump_file, "build %s %0d %0d", what, subap, log_frames);
    foreach (seeds[i])
      $fwrite(dump_file, " %0d", seeds[i]);
    $fwrite(dump_file, "\nreference");
    for (int a = 0; a < 144; a++)
      $fwrite(dump_file, " %0d", $signed(bank[!ref_active][a]));
    $fwrite(dump_file, "\n");
    builds_dumped++;
  endtask

  // one build to the end, with frames of the given mix
  task automatic build(input int subap, input int log_frames, input int good_percent, input string what,
                       input int unsigned constant = 0, input bit start_in_frame = 1'b1,
                       input bit alternate = 1'b0);
    logic [31:0] value;
    int swaps;
    int writes;
    swaps = builder_swaps;
    writes = builder_writes;
    sent.delete();
    if (start_in_frame) begin
      frames.push_back(make_frame(GOOD, constant));
      idle(2000);
    end
    start_build(subap, log_frames);
    while (build_busy) begin
      if (frames.size() == 0) begin
        frame_t frame;
        frame = make_frame(random_kind(good_percent), constant);
        if (alternate && $urandom_range(1))
          frame.seed = constant + 1;
        frames.push_back(frame);
      end
      @(negedge clk);
    end
    expect_status({3'b010, 1'b1, ref_active}, {what, ": status when done"});
    expect_equal(builder_writes - writes, 144, {what, ": builder writes"});
    expect_equal(builder_swaps - swaps, 1, {what, ": builder swaps"});
    dump_build(subap, log_frames, what);
    wait_stream();
    frames.push_back(make_frame(BAD));
    wait_stream();
    reg_read(A_REF_STATUS, value);
    if (value[1] != 1'b0)
      fail({what, ": swap still pending after a frame start"});
  endtask

  function automatic bit banks_equal(input logic [13:0] copy [2][144]);
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 144; a++)
        if (copy[b][a] !== bank[b][a])
          return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] value;
    logic [13:0] copy [2][144];
    int writes;
    int subaps [9] = '{0, 143, 11, 132, 77, 5, 66, 100, 24};
    string path;

    if (!$value$plusargs("dump=%s", path))
      path = "builds.txt";
    dump_file = $fopen(path, "w");
    if (dump_file == 0)
      $fatal(1, "FAIL: cannot open %s", path);
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 144; a++)
        bank[b][a] = 14'(a + 1000 * b);

    idle(4);
    rst = 1'b0;
    expect_status(5'b00000, "after reset");
    reg_write_ok(A_WATCHDOG, 32'd65535);

    // every L, frames that are skipped in between
    for (int l = 0; l <= 8; l++)
      build(subaps[l], l, l >= 6 ? 85 : 60, $sformatf("L%0d", l));

    // widths and rounding at the ends of the pixel range
    build(40, 8, 100, "saturated", 32'hFFFE_0000, 1'b0);
    build(41, 1, 50, "rounding", 32'hFFFE_0001, 1'b0, 1'b1);
    build(42, 0, 100, "flat", 32'hFFFE_0800, 1'b0);

    // every skipped kind in a row before the good frames, with no gaps
    sent.delete();
    start_build(13, 2);
    for (int k = 1; k <= 6; k++) begin
      frame_t frame;
      frame = make_frame(kind_t'(k));
      frame.gap = 0;
      frame.stop = 3300;
      frames.push_back(frame);
    end
    for (int f = 0; f < 4; f++) begin
      frame_t frame;
      frame = make_frame(GOOD);
      frame.gap = 0;
      frames.push_back(frame);
    end
    while (build_busy)
      @(negedge clk);
    expect_status({3'b010, 1'b1, ref_active}, "skipped kinds: done");
    dump_build(13, 2, "skipped");
    wait_stream();
    frames.push_back(make_frame(BAD));
    wait_stream();

    // refusals
    reg_write_refused(A_REF_CONTROL, 32'h3, "swap and build start in one write");
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd0, 8'd144});
    reg_write_refused(A_REF_CONTROL, 32'h2, "subaperture 144");
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd0, 8'd255});
    reg_write_refused(A_REF_CONTROL, 32'h2, "subaperture 255");
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd9, 8'd3});
    reg_write_refused(A_REF_CONTROL, 32'h2, "L of 9");
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd15, 8'd3});
    reg_write_refused(A_REF_CONTROL, 32'h2, "L of 15");
    mask_set0[37] = 1'b0;
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd0, 8'd37});
    reg_write_refused(A_REF_CONTROL, 32'h2, "subaperture not in the active mask");
    mask_set1 = '0;
    mask_set1[37] = 1'b1;
    active_set = 1'b1;
    idle(3);
    expect_status({3'b010, 1'b0, ref_active}, "nothing changed by the refusals");
    build(37, 0, 100, "set1_mask", 0, 1'b0);
    mask_set1[37] = 1'b0;
    idle(3);
    reg_write_refused(A_REF_CONTROL, 32'h2, "subaperture not in the mask of set 1");
    active_set = 1'b0;
    mask_set0[37] = 1'b1;
    mask_set1 = '1;

    // build start while a swap is pending
    reg_write_ok(A_REF_CONTROL, 32'h1);
    idle(20);
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd1, 8'd50});
    reg_write_refused(A_REF_CONTROL, 32'h2, "build start while a swap is pending");
    expect_status({3'b010, 1'b1, ref_active}, "swap still pending, no build");
    frames.push_back(make_frame(BAD));
    wait_stream();

    // build start, reference write and swap while a build runs
    sent.delete();
    start_build(50, 1);
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd0, 8'd51});
    reg_write_refused(A_REF_CONTROL, 32'h2, "build start while a build runs");
    reg_write_refused(A_REF_CONTROL, 32'h1, "swap request while a build runs");
    reg_write_ok(A_REF_ADDR, 32'd7);
    reg_write_refused(A_REF_DATA, 32'h15, "reference write while a build runs");
    reg_read(A_REF_ADDR, value);
    expect_equal(value, 7, "REF_ADDR after a refused write");
    expect_status({3'b001, 1'b0, ref_active}, "build goes on");
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd1, 8'd50});
    for (int f = 0; f < 3; f++)
      frames.push_back(make_frame(f == 1 ? BAD : GOOD));
    while (build_busy)
      @(negedge clk);
    expect_status({3'b010, 1'b1, ref_active}, "refused requests: done");
    dump_build(50, 1, "meeting");
    wait_stream();
    frames.push_back(make_frame(BAD));
    wait_stream();

    // camera lost during a build
    copy = bank;
    writes = builder_writes;
    sent.delete();
    start_build(90, 3);
    for (int f = 0; f < 3; f++)
      frames.push_back(make_frame(GOOD));
    wait_stream();
    idle(2000);
    cam_pll_lock = 1'b0;
    idle(10);
    expect_status({3'b100, 1'b0, ref_active}, "camera lost: build failed");
    cam_pll_lock = 1'b1;
    idle(10);
    frames.push_back(make_frame(GOOD));
    frames.push_back(make_frame(GOOD));
    wait_stream();
    idle(2000);
    expect_equal(builder_writes, writes, "no builder write after a loss");
    if (!banks_equal(copy))
      fail("reference buffers changed by a failed build");
    expect_status({3'b100, 1'b0, ref_active}, "failed holds");

    // build start while the camera is lost fails at once; a later start clears
    // the flag
    cam_pll_lock = 1'b0;
    idle(10);
    reg_write_ok(A_REF_BUILD, {20'd0, 4'd0, 8'd90});
    reg_write_ok(A_REF_CONTROL, 32'h2);
    expect_status({3'b100, 1'b0, ref_active}, "build on a lost camera");
    cam_pll_lock = 1'b1;
    idle(10);
    build(90, 0, 100, "after_loss", 0, 1'b0);

    // processing reset during a build
    copy = bank;
    writes = builder_writes;
    sent.delete();
    start_build(91, 2);
    frames.push_back(make_frame(GOOD));
    frames.push_back(make_frame(GOOD));
    wait_stream();
    idle(1000);
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    expect_status(5'b00000, "processing reset during a build");
    reg_write_ok(A_WATCHDOG, 32'd65535);
    frames.push_back(make_frame(GOOD));
    frames.push_back(make_frame(GOOD));
    frames.push_back(make_frame(GOOD));
    wait_stream();
    idle(2000);
    expect_equal(builder_writes, writes, "no builder write after a reset");
    if (!banks_equal(copy))
      fail("reference buffers changed after a reset during a build");
    expect_status(5'b00000, "still idle after the reset");
    build(91, 2, 70, "after_reset");

    $fclose(dump_file);
    if (errors == 0 && protocol_errors == 0) begin
      $display("PASS reference_builder: %0d builds dumped", builds_dumped);
      $finish;
    end else begin
      $fatal(1, "FAIL reference_builder: %0d check errors, %0d protocol errors", errors, protocol_errors);
    end
  end

  initial begin
    #2s;
    $fatal(1, "FAIL reference_builder: timed out");
  end

endmodule
