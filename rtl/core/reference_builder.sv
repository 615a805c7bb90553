module reference_builder (
  input  logic              clk_proc,
  input  logic              rst_proc,

  input  logic              pix_valid,
  input  logic              pix_ready,
  input  logic [23:0]       pix_data,
  input  logic              pix_sof,
  input  logic              pix_last,
  input  logic              pix_abort,
  input  logic [15:0]       frame_number,

  input  logic              frame_done,
  input  logic              frame_done_good,
  input  logic [15:0]       done_number,
  input  logic              camera_lost,

  input  logic              build_start,
  input  logic [7:0]        build_subap,
  input  logic [3:0]        build_log,

  output logic              ref_write,
  output logic [7:0]        ref_addr,
  output logic [13:0]       ref_data,
  output logic              ref_swap,
  input  logic              ref_pending,

  output logic              busy,
  output logic              done,
  output logic              failed
);

  localparam int WINDOW = 144;
  localparam int WINDOW_PAIRS = 72;

  typedef enum logic [2:0] {IDLE, COLLECT, MEAN, DIVIDE, WRITE, SWAP, SETTLE} phase_t;
  typedef enum logic [1:0] {FREE, FILL, WAIT, GOOD} slot_t;

  phase_t phase;
  logic [3:0] log_frames;
  logic [3:0] target_row;
  logic [3:0] target_column;
  logic [8:0] accepted;
  logic [8:0] frames_wanted;

  // pixel words taken by the correlator, registered once because the
  // correlator's ready comes late in the cycle
  logic        word_taken;
  logic [23:0] word_data;
  logic        word_sof;
  logic        word_last;
  logic        word_abort;
  logic [15:0] word_number;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      word_taken <= 1'b0;
      word_data <= '0;
      word_sof <= 1'b0;
      word_last <= 1'b0;
      word_abort <= 1'b0;
      word_number <= '0;
    end else begin
      word_taken <= pix_valid && pix_ready;
      word_data <= pix_data;
      word_sof <= pix_sof;
      word_last <= pix_last;
      word_abort <= pix_abort;
      word_number <= frame_number;
    end
  end

  // position in the frame, as the correlator counts it
  logic       in_frame;
  logic [3:0] lane_index;
  logic [3:0] lane_word;
  logic [4:0] subrow;
  logic [3:0] band;

  wire take_abort = word_taken && word_abort;
  wire take_pixel = word_taken && !word_abort;
  wire take_sof = take_pixel && word_sof;
  wire write_word = take_pixel && (in_frame || word_sof);

  // The position is used only for a word that is written, and such a word is
  // a taken sof exactly when its sof bit is set, so the registered bit selects
  // the restart and the take stays off the front of the position compares.
  wire [3:0] position_lane = word_sof ? 4'd0 : lane_index;
  wire [3:0] position_word = word_sof ? 4'd0 : lane_word;
  wire [4:0] position_subrow = word_sof ? 5'd0 : subrow;
  wire [3:0] position_band = word_sof ? 4'd0 : band;

  wire line_end = position_lane == 4'd11 && position_word == 4'd9;
  wire frame_end_word = line_end && position_subrow == 5'd19 && position_band == 4'd11;
  wire last_bad = write_word && !word_sof && (word_last != frame_end_word);
  wire last_good = write_word && !word_sof && word_last && frame_end_word;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      in_frame <= 1'b0;
      lane_index <= '0;
      lane_word <= '0;
      subrow <= '0;
      band <= '0;
    end else if (write_word && !last_good && !last_bad) begin
      in_frame <= 1'b1;
      lane_word <= position_word == 4'd9 ? 4'd0 : position_word + 4'd1;
      if (position_word == 4'd9) begin
        lane_index <= position_lane == 4'd11 ? 4'd0 : position_lane + 4'd1;
        if (position_lane == 4'd11) begin
          subrow <= position_subrow == 5'd19 ? 5'd0 : position_subrow + 5'd1;
          if (position_subrow == 5'd19)
            band <= position_band + 4'd1;
        end else begin
          subrow <= position_subrow;
          band <= position_band;
        end
      end else begin
        lane_index <= position_lane;
        subrow <= position_subrow;
        band <= position_band;
      end
    end else if (write_word || take_abort) begin
      in_frame <= 1'b0;
      lane_word <= '0;
      lane_index <= '0;
      subrow <= '0;
      band <= '0;
    end
  end

  // row and column of the subaperture by repeated subtraction, done within
  // 12 cycles, long before the window's first row can arrive
  logic [7:0] locate_rest;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      target_row <= '0;
      locate_rest <= '0;
    end else if (build_start && phase == IDLE) begin
      target_row <= '0;
      locate_rest <= build_subap;
    end else if (locate_rest >= 8'd12) begin
      target_row <= target_row + 4'd1;
      locate_rest <= locate_rest - 8'd12;
    end
  end

  assign target_column = 4'(locate_rest);

  // central window of the chosen subaperture, words 2 to 7 of rows 4 to 15
  wire in_window = position_band == target_row && position_lane == target_column
                && position_subrow >= 5'd4 && position_subrow <= 5'd15
                && position_word >= 4'd2 && position_word <= 4'd7;

  // frame events of the word, registered for the slot logic
  logic        event_sof;
  logic        event_end;
  logic        event_broken;
  logic        event_window;
  logic [23:0] event_data;
  logic [15:0] event_number;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      event_sof <= 1'b0;
      event_end <= 1'b0;
      event_broken <= 1'b0;
      event_window <= 1'b0;
      event_data <= '0;
      event_number <= '0;
    end else begin
      event_sof <= take_sof;
      event_end <= last_good;
      event_broken <= last_bad || take_abort;
      event_window <= write_word && in_window && !last_bad;
      event_data <= word_data;
      event_number <= word_number;
    end
  end

  // two frame slots
  // a frame is held until the integrators judge it, which can happen after
  // the next frame has started, so one slot fills while the other waits.
  slot_t [1:0]      slot_state;
  logic [1:0][15:0] slot_number;
  logic             older;
  logic             filling;
  logic             fill_slot;
  logic [6:0]       fill_count;

  // a sof word taken in the cycle of the start strobe arrives here in the
  // second collecting cycle and belongs to a frame before the request
  logic [1:0] start_delay;
  logic       start_cycle;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc)
      start_delay <= '0;
    else
      start_delay <= {start_delay[0], phase == IDLE && build_start};

  assign start_cycle = start_delay != 2'b00;

  // Whether all wanted frames are accepted is registered with the count, so
  // the slot logic starts from a flip-flop and not from the count's compare.
  logic reached;

  wire collecting = phase == COLLECT && !reached;

`ifndef SYNTHESIS
  always @(posedge clk_proc)
    if (phase == COLLECT)
      assert (reached == (accepted == frames_wanted))
        else $error("the registered end of the collection differs from the count");
`endif
  wire [1:0] slot_free = {slot_state[1] == FREE, slot_state[0] == FREE};
  wire [1:0] slot_wait = {slot_state[1] == WAIT, slot_state[0] == WAIT};
  wire [1:0] slot_good = {slot_state[1] == GOOD, slot_state[0] == GOOD};
  logic       done_seen;
  logic       done_good;
  logic [1:0] number_match;

  // the outcome is compared a cycle after it arrives. A slot that was taken
  // over in between is no longer waiting and ignores it.
  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      done_seen <= 1'b0;
      done_good <= 1'b0;
      number_match <= '0;
    end else begin
      done_seen <= frame_done;
      done_good <= frame_done_good;
      number_match <= {slot_number[1] == done_number, slot_number[0] == done_number};
    end
  end

  wire done_match0 = done_seen && slot_wait[0] && number_match[0];
  wire done_match1 = done_seen && slot_wait[1] && number_match[1];

  logic new_slot;
  logic new_slot_ok;
  logic [1:0] slot_judged;

  // a waiting slot is taken over only when both are busy, and never in the
  // cycle in which its outcome arrives
  assign slot_judged = {done_match1, done_match0};

  always_comb begin
    new_slot_ok = 1'b1;
    new_slot = 1'b0;
    if (filling)
      new_slot = fill_slot;
    else if (slot_free[0])
      new_slot = 1'b0;
    else if (slot_free[1])
      new_slot = 1'b1;
    else if (slot_wait[older] && !slot_judged[older])
      new_slot = older;
    else if (slot_wait[!older] && !slot_judged[!older])
      new_slot = !older;
    else
      new_slot_ok = 1'b0;
  end

  wire hold_write = filling && event_window;

  // accumulation
  logic       accumulating;
  logic       accumulate_slot;
  logic       accumulate_first;
  logic [7:0] index;
  wire        accumulate_end = accumulating && index == 8'(WINDOW - 1);
  wire        accumulate_begin = phase == COLLECT && !accumulating && slot_good != 2'b00;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      slot_state <= {FREE, FREE};
      slot_number <= '0;
      older <= 1'b0;
      filling <= 1'b0;
      fill_slot <= 1'b0;
      fill_count <= '0;
      accepted <= '0;
      reached <= 1'b0;
    end else if (phase != COLLECT) begin
      slot_state <= {FREE, FREE};
      filling <= 1'b0;
      accepted <= '0;
      reached <= 1'b0;
    end else begin
      if (hold_write)
        fill_count <= fill_count + 7'd1;

      if (!collecting) begin
        filling <= 1'b0;
        for (int s = 0; s < 2; s++)
          if (slot_state[s] != GOOD)
            slot_state[s] <= FREE;
      end else if (event_sof) begin
        filling <= new_slot_ok && !start_cycle;
        fill_count <= '0;
        if (new_slot_ok && !start_cycle) begin
          fill_slot <= new_slot;
          slot_state[new_slot] <= FILL;
          slot_number[new_slot] <= event_number;
          older <= !new_slot;
        end
      end else if (filling && event_broken) begin
        filling <= 1'b0;
        slot_state[fill_slot] <= FREE;
      end else if (filling && event_end) begin
        filling <= 1'b0;
        slot_state[fill_slot] <= fill_count == 7'(WINDOW_PAIRS) ? WAIT : FREE;
      end

      if (collecting) begin
        if (done_match0)
          slot_state[0] <= done_good ? GOOD : FREE;
        if (done_match1)
          slot_state[1] <= done_good ? GOOD : FREE;
        if ((done_match0 || done_match1) && done_good) begin
          accepted <= accepted + 9'd1;
          reached <= accepted + 9'd1 == frames_wanted;
        end
      end

      if (accumulate_end)
        slot_state[accumulate_slot] <= FREE;
    end
  end

  // memories
  (* ram_style = "block" *) logic [23:0] hold_memory [256];
  (* ram_style = "block" *) logic [19:0] sum_memory [256];
  logic [23:0] hold_read;
  logic [19:0] sum_read;
  logic [7:0]  hold_address;
  logic        sum_write;
  logic [7:0]  sum_write_address;
  logic [19:0] sum_write_data;

  always_ff @(posedge clk_proc)
    if (hold_write)
      hold_memory[{fill_slot, fill_count}] <= event_data;

  assign hold_address = {accumulate_slot, index[7:1]};

  always_ff @(posedge clk_proc)
    hold_read <= hold_memory[hold_address];

  always_ff @(posedge clk_proc)
    if (sum_write)
      sum_memory[sum_write_address] <= sum_write_data;

  always_ff @(posedge clk_proc)
    sum_read <= sum_memory[index];

  // The block RAM outputs are unregistered and take about 4 ns, so both reads
  // pass a fabric register before any adder.
  logic [23:0] hold_held;
  logic [19:0] sum_held;

  // sequencer
  logic [3:0]  stage_valid;
  logic [7:0]  stage_index [4];
  logic [1:0]  stage_odd;
  logic [1:0]  stage_first;
  logic [20:0] rounded;
  logic [11:0] average;
  logic [19:0] average_sum;
  logic [19:0] remainder;
  logic [11:0] quotient;
  logic [3:0]  divide_step;
  logic        sweeping;

  wire [8:0]  frames_half = frames_wanted >> 1;
  wire [19:0] divide_trial = 20'(20'd144 << divide_step);
  wire        sweep_end = sweeping && index == 8'(WINDOW - 1);
  wire        pipeline_idle = stage_valid == 4'd0 && !sweeping;

  always_ff @(posedge clk_proc) begin
    hold_held <= hold_read;
    sum_held <= sum_read;
  end

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      phase <= IDLE;
      log_frames <= '0;
      frames_wanted <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      accumulating <= 1'b0;
      accumulate_slot <= 1'b0;
      accumulate_first <= 1'b0;
      sweeping <= 1'b0;
      index <= '0;
      stage_valid <= '0;
      stage_odd <= '0;
      stage_first <= '0;
      for (int s = 0; s < 4; s++)
        stage_index[s] <= '0;
      sum_write <= 1'b0;
      sum_write_address <= '0;
      sum_write_data <= '0;
      rounded <= '0;
      average <= '0;
      average_sum <= '0;
      remainder <= '0;
      quotient <= '0;
      divide_step <= '0;
      ref_write <= 1'b0;
      ref_addr <= '0;
      ref_data <= '0;
      ref_swap <= 1'b0;
    end else begin
      sum_write <= 1'b0;
      ref_write <= 1'b0;
      ref_swap <= 1'b0;

      // accumulation of a good frame, one pixel a cycle
      if (accumulate_begin) begin
        accumulating <= 1'b1;
        accumulate_slot <= slot_good[0] ? 1'b0 : 1'b1;
        index <= '0;
      end else if (accumulating || sweeping) begin
        index <= index + 8'd1;
        if (accumulate_end) begin
          accumulating <= 1'b0;
          accumulate_first <= 1'b0;
        end
        if (sweep_end)
          sweeping <= 1'b0;
      end

      stage_valid <= {stage_valid[2:0], accumulating || sweeping};
      stage_index[0] <= index;
      stage_index[1] <= stage_index[0];
      stage_index[2] <= stage_index[1];
      stage_index[3] <= stage_index[2];
      stage_odd <= {stage_odd[0], index[0]};
      stage_first <= {stage_first[0], accumulate_first};

      if (phase == COLLECT && stage_valid[1]) begin
        sum_write <= 1'b1;
        sum_write_address <= stage_index[1];
        sum_write_data <= (stage_first[1] ? 20'd0 : sum_held)
                        + 20'(stage_odd[1] ? hold_held[23:12] : hold_held[11:0]);
      end

      // b = (a + N / 2) >> L over two stages, then the sum or the write
      rounded <= 21'(sum_held) + 21'(frames_half);
      average <= 12'(rounded >> log_frames);

      if (phase == MEAN && stage_valid[3])
        average_sum <= average_sum + 20'(average);

      if (phase == WRITE && stage_valid[3]) begin
        ref_write <= 1'b1;
        ref_addr <= stage_index[3];
        ref_data <= 14'($signed({2'b00, average}) - $signed({2'b00, quotient}));
      end

      case (phase)
        IDLE: begin
          if (build_start) begin
            phase <= COLLECT;
            busy <= 1'b1;
            done <= 1'b0;
            failed <= 1'b0;
            log_frames <= build_log;
            frames_wanted <= 9'd1 << build_log;
            accumulate_first <= 1'b1;
          end
        end

        COLLECT: begin
          if (camera_lost) begin
            phase <= IDLE;
            busy <= 1'b0;
            failed <= 1'b1;
            accumulating <= 1'b0;
          end else if (reached && !accumulating && !accumulate_begin
                       && stage_valid == 4'd0) begin
            phase <= MEAN;
            sweeping <= 1'b1;
            index <= '0;
            average_sum <= '0;
          end
        end

        MEAN: begin
          if (pipeline_idle) begin
            phase <= DIVIDE;
            remainder <= average_sum + 20'd72;
            quotient <= '0;
            divide_step <= 4'd11;
          end
        end

        DIVIDE: begin
          if (remainder >= divide_trial) begin
            remainder <= remainder - divide_trial;
            quotient[divide_step] <= 1'b1;
          end
          if (divide_step == 4'd0) begin
            phase <= WRITE;
            sweeping <= 1'b1;
            index <= '0;
          end else begin
            divide_step <= divide_step - 4'd1;
          end
        end

        WRITE: begin
          if (pipeline_idle && !ref_write) begin
            phase <= SWAP;
            ref_swap <= 1'b1;
          end
        end

        SWAP: begin
          phase <= SETTLE;
        end

        SETTLE: begin
          if (ref_pending) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

endmodule
