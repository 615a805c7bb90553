module frame_control #(
  parameter int CTX_W = 35,
  parameter int LAUNCH_CYCLES = 1280,
  parameter int CYCLES_PER_US = 120,
  parameter int ACTIVITY_CYCLES = 1200,
  parameter int EVENT_WINDOW = 1024
) (
  input  logic              clk_proc,
  input  logic              rst_proc,

  input  logic              cam_pll_lock,
  input  logic              pixel_toggle,
  input  logic              last_toggle,
  input  logic              cam_aligned,
  input  logic [15:0]       cam_frame_errors,
  input  logic              cam_fifo_overflow,

  input  logic              frame_start,
  input  logic              frame_last,
  input  logic              frame_abort,
  input  logic              overrun,
  input  logic              cal_write,

  input  logic              next_set,
  input  logic [17:0]       slope_scale,
  input  logic [15:0]       watchdog_time,
  output logic [CTX_W-1:0]  context_in,

  input  logic              loop_close,
  input  logic              loop_open_request,

  input  logic              frame_done,
  input  logic              frame_done_good,
  output logic [15:0]       closed_number,
  output logic              closed_good,
  output logic              commit_open,
  output logic              update_enable,

  input  logic              link_busy,
  input  logic              launch_late,
  output logic              launch,
  output logic              launch_early,
  output logic              watchdog_launch,
  output logic [15:0]       last_launched,

  input  logic              refused_write,
  input  logic              refused_set,
  input  logic [7:0]        sticky_clear,
  output logic [7:0]        sticky,

  output logic              pll_locked,
  output logic              pixel_active,
  output logic              camera_lost,
  output logic              loop_closed,
  output logic [31:0]       good_frames,
  output logic [15:0]       aborted_frames,

  output logic              loop_open,
  output logic [3:0]        led
);

  localparam int LAUNCH_WIDTH = $clog2(LAUNCH_CYCLES);
  localparam int IDLE_WIDTH = $clog2(ACTIVITY_CYCLES + 1);
  // the launch pulse leads the first bit by two cycles, the lead of the
  // command link sequencer.
  localparam logic [LAUNCH_WIDTH-1:0] LAUNCH_AT = LAUNCH_WIDTH'(LAUNCH_CYCLES - 3);
  localparam logic [IDLE_WIDTH-1:0] IDLE_LIMIT = IDLE_WIDTH'(ACTIVITY_CYCLES);
  localparam logic [LAUNCH_WIDTH-1:0] EVENT_STALE = LAUNCH_WIDTH'(EVENT_WINDOW);

  // asynchronous inputs
  (* async_reg = "true" *) logic [1:0] lock_sync;
  (* async_reg = "true" *) logic [1:0] toggle_sync;
  logic lock_held;
  logic toggle_last;
  logic toggle_edge;

  // The lock passes one more register after its synchronizer, so that the
  // synchronizer may sit by the PLL's pin and the register by this unit.
  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      lock_sync <= 2'b11;
      lock_held <= 1'b1;
      toggle_sync <= 2'b00;
      toggle_last <= 1'b0;
    end else begin
      lock_sync <= {lock_sync[0], cam_pll_lock};
      lock_held <= lock_sync[1];
      toggle_sync <= {toggle_sync[0], pixel_toggle};
      toggle_last <= toggle_sync[1];
    end
  end

  assign pll_locked = lock_held;
  assign toggle_edge = toggle_sync[1] ^ toggle_last;

  // last-word event, sampled on both clock edges
  // The falling-edge pair is retimed to the rising edge. When it already shows
  // the new level in the cycle that the rising pair sees it, the toggle arrived
  // in the first half of an earlier cycle, and the packet leaves half a cycle
  // earlier than otherwise.
  (* async_reg = "true" *) logic [1:0] last_rise;
  (* async_reg = "true" *) logic [1:0] last_fall;
  logic last_fall_retimed;
  logic last_seen;
  logic last_event;
  logic event_early;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      last_rise <= 2'b00;
      last_fall_retimed <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      last_rise <= {last_rise[0], last_toggle};
      last_fall_retimed <= last_fall[1];
      last_seen <= last_rise[1];
    end
  end

  // The falling-edge pair has no reset: a reset reaching it would be a path of
  // half a cycle from the unit's reset copy. It shows the toggle's level two
  // falling edges after any reset, before the rising pair, which is reset, can
  // report an event, so every event is judged as with a reset pair.
  always_ff @(negedge clk_proc)
    last_fall <= {last_fall[0], last_toggle};

  assign last_event = last_rise[1] ^ last_seen;
  assign event_early = last_fall_retimed == last_rise[1];

  // pixel clock activity
  logic [IDLE_WIDTH-1:0] idle_cycles;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc)
      idle_cycles <= '0;
    else if (toggle_edge)
      idle_cycles <= '0;
    else if (idle_cycles != IDLE_LIMIT)
      idle_cycles <= idle_cycles + 1'b1;
  end

  // the activity and watchdog decisions are registered, because the loss
  // they form reaches units all over the device; a cycle of delay is nothing
  // against the 10 us idle limit and the watchdog time
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) pixel_active <= 1'b1;
    else          pixel_active <= idle_cycles != IDLE_LIMIT;

  // camera watchdog, restarted by a complete frame
  // a complete frame that is not good (overrun, table write) still shows a
  // working camera, so it restarts the watchdog but does not update the
  // integrators.
  logic [6:0] watchdog_prescale;
  logic [15:0] watchdog_us;
  logic good_frame;
  logic watchdog_expired;

  assign good_frame = frame_done && frame_done_good;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      watchdog_prescale <= '0;
      watchdog_us <= '0;
    end else if (frame_done) begin
      watchdog_prescale <= '0;
      watchdog_us <= '0;
    end else if (watchdog_prescale == 7'(CYCLES_PER_US - 1)) begin
      watchdog_prescale <= '0;
      if (watchdog_us != 16'hFFFF)
        watchdog_us <= watchdog_us + 16'd1;
    end else begin
      watchdog_prescale <= watchdog_prescale + 7'd1;
    end
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) watchdog_expired <= 1'b0;
    else          watchdog_expired <= watchdog_us >= watchdog_time && !frame_done;

  // camera loss
  logic lost_now;
  logic loss_onset;

  // The output flag reaches units across the die. The unit's own logic reads
  // a second register, which holds the inverse so that synthesis does not
  // merge the two, and which is therefore placed with this unit.
  logic camera_present;
  logic lost;

  assign lost_now = !pll_locked || !pixel_active || watchdog_expired;
  assign lost = !camera_present;
  assign loss_onset = lost_now && !lost;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      camera_lost <= 1'b0;
      camera_present <= 1'b1;
    end else begin
      camera_lost <= lost_now;
      camera_present <= !lost_now;
    end
  end

  // frames
  logic [15:0] next_number;
  logic [15:0] current_number;
  logic in_frame;
  logic current_good;
  logic [6:0] cal_age;
  logic taint;
  logic launch_pending;
  logic [LAUNCH_WIDTH-1:0] launch_count;
  logic [LAUNCH_WIDTH-1:0] event_age;
  logic event_age_early;
  logic [LAUNCH_WIDTH-1:0] launch_start;
  logic launch_start_early;

  assign context_in = CTX_W'({slope_scale, next_set, next_number});
  // only the start of a loss spoils the frame in progress. A frame that
  // starts while the watchdog has expired must stay good, or it could never
  // end the loss.
  assign taint = cal_write || !pll_locked || !pixel_active || loss_onset;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc)
      cal_age <= 7'd64;
    else if (cal_write)
      cal_age <= '0;
    else if (cal_age != 7'd64)
      cal_age <= cal_age + 7'd1;
  end

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      next_number <= '0;
      current_number <= '0;
      in_frame <= 1'b0;
      current_good <= 1'b0;
      closed_number <= '0;
      closed_good <= 1'b0;
      aborted_frames <= '0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        current_number <= next_number;
        next_number <= next_number + 16'd1;
        current_good <= cal_age == 7'd64 && !taint;
      end else if (frame_abort) begin
        in_frame <= 1'b0;
      end else if (frame_last && in_frame) begin
        in_frame <= 1'b0;
        closed_number <= current_number;
        closed_good <= current_good && !taint;
      end else if (taint) begin
        current_good <= 1'b0;
      end

      if (frame_abort)
        aborted_frames <= aborted_frames + 16'd1;
    end
  end

  // age of the last-word event
  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      event_age <= EVENT_STALE;
      event_age_early <= 1'b0;
    end else if (last_event) begin
      event_age <= LAUNCH_WIDTH'(1);
      event_age_early <= event_early;
    end else if (event_age != EVENT_STALE) begin
      event_age <= event_age + 1'b1;
    end
  end

  // the counter starts at the event's age, or from frame_last without a recent event
  always_comb begin
    if (last_event) begin
      launch_start = '0;
      launch_start_early = event_early;
    end else if (event_age != EVENT_STALE) begin
      launch_start = event_age;
      launch_start_early = event_age_early;
    end else begin
      launch_start = '0;
      launch_start_early = 1'b0;
    end
  end

  // launch counter
  // launch is launch_pending && launch_count == LAUNCH_AT and commit_open is
  // launch_pending && launch_count < LAUNCH_AT, both kept as registers from
  // the counter's next value, so that the command link and the integrators'
  // commit and latch start at flip-flops.

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      launch_pending <= 1'b0;
      launch_count <= '0;
      launch_early <= 1'b0;
      commit_open <= 1'b0;
      launch <= 1'b0;
      last_launched <= '0;
    end else begin
      if (frame_last && in_frame && !frame_start && !frame_abort) begin
        launch_pending <= 1'b1;
        launch_count <= launch_start;
        launch_early <= launch_start_early;
        commit_open <= launch_start < LAUNCH_AT;
        launch <= launch_start == LAUNCH_AT;
      end else if (launch) begin
        launch_pending <= 1'b0;
        commit_open <= 1'b0;
        launch <= 1'b0;
      end else if (launch_pending) begin
        launch_count <= launch_count + 1'b1;
        commit_open <= launch_count + 1'b1 < LAUNCH_AT;
        launch <= launch_count + 1'b1 == LAUNCH_AT;
      end

      if (launch)
        last_launched <= closed_number;
    end
  end

  // watchdog packets while the camera is lost
  logic [6:0] packet_prescale;
  logic [15:0] packet_us;
  logic packet_due;

  // The watchdog launch leaves a register one cycle after its condition, so
  // the command link's busy flag and the loss flag end here rather than
  // running on to the command latch. The condition itself restarts the
  // spacing count and clears packet_due, so the spacing is unchanged and the
  // condition cannot hold again in the cycle of the launch.
  // The command link's busy flag is registered here as well, because the
  // command link is placed apart; busy rises only after a launch, which
  // clears packet_due for at least a microsecond, so the copy is never late
  // where it counts, and a due packet waits one cycle longer after a packet.
  logic watchdog_fire;
  logic link_busy_r;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      link_busy_r <= 1'b0;
    else
      link_busy_r <= link_busy;

  assign watchdog_fire = lost && packet_due && !launch_pending && !link_busy_r;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      watchdog_launch <= 1'b0;
    else
      watchdog_launch <= watchdog_fire;

  // The spacing count restarts from a register a cycle after its cause, at
  // the count that it would have reached by then, so the wide enable of the
  // two counters starts at a flip-flop. In that cycle the old count is still
  // there and must not make a packet due; a packet after a restart falls due
  // only at the end of at least one microsecond (WATCHDOG is 1 or more).
  logic packet_restart;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      packet_restart <= 1'b0;
    else
      packet_restart <= loss_onset || launch || watchdog_fire;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      packet_prescale <= '0;
      packet_us <= '0;
      packet_due <= 1'b0;
    end else begin
      if (packet_restart) begin
        packet_prescale <= 7'd1;
        packet_us <= '0;
      end else if (packet_prescale == 7'(CYCLES_PER_US - 1)) begin
        packet_prescale <= '0;
        if (packet_us != 16'hFFFF)
          packet_us <= packet_us + 16'd1;
      end else begin
        packet_prescale <= packet_prescale + 7'd1;
      end

      if (loss_onset)
        packet_due <= 1'b1;
      else if (!lost || launch || watchdog_fire)
        packet_due <= 1'b0;
      else if (packet_us >= watchdog_time && !packet_restart)
        packet_due <= 1'b1;
    end
  end

  // loop state
  logic loop_closed_next;

  always_comb begin
    if (lost || loop_open_request)
      loop_closed_next = 1'b0;
    else if (loop_close)
      loop_closed_next = 1'b1;
    else
      loop_closed_next = loop_closed;
  end

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      loop_closed <= 1'b0;
      loop_open <= 1'b1;
    end else begin
      loop_closed <= loop_closed_next;
      loop_open <= !loop_closed_next;
    end
  end

  assign update_enable = loop_closed && !lost;

  // status
  logic errors_primed;
  logic [15:0] errors_last;
  logic overflow_last;
  logic [7:0] events;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      errors_primed <= 1'b0;
      errors_last <= '0;
      overflow_last <= 1'b0;
    end else begin
      errors_primed <= 1'b1;
      errors_last <= cam_frame_errors;
      overflow_last <= cam_fifo_overflow;
    end
  end

  assign events = {cam_fifo_overflow && !overflow_last,
                   frame_abort || (errors_primed && cam_frame_errors != errors_last),
                   refused_set,
                   refused_write,
                   launch_late,
                   overrun,
                   lost && loop_closed,
                   lost};

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      sticky <= '0;
      good_frames <= '0;
      led <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | events;
      if (good_frame)
        good_frames <= good_frames + 32'd1;
      led <= {good_frames[8] && !lost, lost, loop_closed, cam_aligned};
    end
  end

endmodule
