module sdram_calibration (
    input  logic            clk,
    input  logic            rst,
    input  logic            initialized,
    output logic            ready,

    input  logic            calibrate,
    input  logic            apply,
    input  logic            manual,
    input  logic [3:0][8:0] settings,
    output logic [129:0]    results,

    output logic            request_valid,
    output logic            request_write,
    output logic [20:0]     request_address,
    input  logic            burst_taken,
    output logic            pattern,

    input  logic            read_valid,
    input  logic [31:0]     read_data,
    input  logic [31:0]     sample_early,
    input  logic [31:0]     sample_middle,
    input  logic [31:0]     sample_late,
    output logic [3:0][1:0] read_point,

    output logic [3:0]      delay_load_n,
    output logic [3:0]      delay_move,
    output logic [3:0]      delay_direction,
    input  logic [3:0]      delay_limit
);
    localparam logic [6:0] DEFAULT_TAP   = 7'd50;
    localparam logic [1:0] DEFAULT_POINT = 2'd1;
    localparam logic [7:0] MINIMUM_RUN   = 8'd24;
    localparam logic [6:0] CUT_OFFSET    = 7'd53;
    localparam logic [3:0] WRITE_RECOVERY = 4'd12;

    typedef enum logic [3:0] {
        INIT, CAL_WRITE, CAL_LOAD, CAL_READ, CAL_JUDGE, CAL_STEP, CAL_DECIDE, CAL_SET, CAL_VERIFY, READY
    } state_t;
    state_t state;

    logic [6:0] tap;
    logic [3:0] timer;
    logic [4:0] issued;
    logic [7:0] beats;
    logic       flush;

    // The pattern sits in the last eight bursts of the SDRAM, word addresses
    // 0xFFFFC0 to 0xFFFFFF, above every capture frame.
    assign request_address = {18'h3FFFF, issued[2:0]};

    // DIRECTION 0 is assumed to add delay, as the simulation model has it,
    // because the DELAYF section of the I/O note could not be read.
    assign delay_direction = '0;

    logic [3:0] limit_meta, limit_seen;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            {limit_seen, limit_meta} <= '0;
        else
            {limit_seen, limit_meta} <= {limit_meta, delay_limit};

    // expected word of every read word
    logic [31:0] expected;
    logic        reads_start;

    always_ff @(posedge clk)
        if (reads_start) begin
            beats    <= '0;
            expected <= 32'hAAAA_AAAA;
        end else if (read_valid) begin
            beats    <= beats + 8'd1;
            if (beats[4:0] == 5'd31)
                expected <= beats[5] ? 32'hAAAA_AAAA : 32'd1;
            else
                expected <= {expected[30:0], expected[31]};
        end

    // compare at the three points during the sweep, at the chosen ones in the verify
    // flat, lane * 3 + point, because Icarus takes no variable index into a
    // multi-dimensional packed array
    logic [11:0]     failed;
    logic            verify_error;

    always_ff @(posedge clk)
        if (reads_start) begin
            failed       <= '0;
            verify_error <= 1'b0;
        end else if (read_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (sample_early[8 * lane +: 8] != expected[8 * lane +: 8])
                    failed[3 * lane] <= 1'b1;
                if (sample_middle[8 * lane +: 8] != expected[8 * lane +: 8])
                    failed[3 * lane + 1] <= 1'b1;
                if (sample_late[8 * lane +: 8] != expected[8 * lane +: 8])
                    failed[3 * lane + 2] <= 1'b1;
            end
            if (read_data != expected)
                verify_error <= 1'b1;
        end

    // run trackers, one per byte lane and point, judged one per cycle
    // The trackers sit in distributed RAM, entry 3 lane + point, and an entry
    // is read and compared in one cycle and written back in the next. At tap 0
    // the stored entries are taken as clear. A flush after tap 127 judges
    // every point failed, so that a run that reaches the end of the range is
    // closed like any other.
    typedef struct packed {
        logic       in_run;
        logic [6:0] run_first;
        logic [7:0] run_length;
        logic [6:0] best_first;
        logic [6:0] best_last;
        logic [7:0] best_length;
    } tracker_t;

    tracker_t   trackers [16];
    tracker_t   entry, read_entry, judged;
    logic [3:0] entry_index, read_index;
    logic [1:0] entry_lane, entry_point;
    logic       read_valid_entry, read_passed, read_longer;
    logic [7:0] read_length_next;
    logic [6:0] read_tap, read_run_end;

    assign entry = trackers[entry_index];

    // the lane's three flags by a case, because an index of lane * 3 maps to a multiplier block
    logic [2:0] lane_failed;

    always_comb
        case (entry_lane)
            2'd0:    lane_failed = failed[2:0];
            2'd1:    lane_failed = failed[5:3];
            2'd2:    lane_failed = failed[8:6];
            default: lane_failed = failed[11:9];
        endcase

    always_ff @(posedge clk) begin
        read_valid_entry <= state == CAL_JUDGE;
        read_index       <= entry_index;
        read_entry       <= tap == 7'd0 && !flush ? '0 : entry;
        read_passed      <= !lane_failed[entry_point] && !flush;
        read_longer      <= tap != 7'd0 && entry.run_length > entry.best_length;
        read_length_next <= entry.run_length + 8'd1;
        read_tap         <= tap;
        read_run_end     <= flush ? tap : tap - 7'd1;
    end

    always_comb begin
        judged = read_entry;
        if (read_passed) begin
            judged.in_run = 1'b1;
            if (!read_entry.in_run) begin
                judged.run_first  = read_tap;
                judged.run_length = 8'd1;
            end else
                judged.run_length = read_length_next;
        end else begin
            judged.in_run = 1'b0;
            if (read_entry.in_run && read_longer) begin
                judged.best_first  = read_entry.run_first;
                judged.best_last   = read_run_end;
                judged.best_length = read_entry.run_length;
            end
        end
    end

    always_ff @(posedge clk)
        if (read_valid_entry)
            trackers[read_index] <= judged;

    // decision, one run every second cycle through four stages
    logic [4:0] decide_step;

    logic       a_valid;
    logic [1:0] a_lane, a_point;
    logic [6:0] a_first, a_last;
    logic [7:0] a_length;

    logic       b_valid, b_usable, b_closed, b_low, b_high;
    logic [1:0] b_lane, b_point;
    logic [6:0] b_first, b_last, b_tap;
    logic [7:0] b_length, b_score;

    // scores are doubled, so a closed run's half width stays whole
    logic [6:0] a_centre, a_room;

    assign a_centre = 7'((8'(a_first) + 8'(a_last)) >> 1);
    assign a_room   = ~a_first;

    always_ff @(posedge clk) begin
        a_valid  <= state == CAL_DECIDE && decide_step < 5'd24 && !decide_step[0];
        a_lane   <= entry_lane;
        a_point  <= entry_point;
        a_first  <= entry.best_first;
        a_last   <= entry.best_last;
        a_length <= entry.best_length;

        b_valid  <= a_valid;
        b_lane   <= a_lane;
        b_point  <= a_point;
        b_first  <= a_first;
        b_last   <= a_last;
        b_length <= a_length;
        b_usable <= a_length >= MINIMUM_RUN;
        b_low    <= a_first == 7'd0;
        b_high   <= a_last == 7'd127;
        b_closed <= a_first != 7'd0 && a_last != 7'd127;
        if (a_first == 7'd0 && a_last == 7'd127) begin
            b_tap   <= 7'd64;
            b_score <= 8'd128;
        end else if (a_first == 7'd0) begin
            b_tap   <= a_last > CUT_OFFSET ? a_last - CUT_OFFSET : 7'd0;
            b_score <= a_last > CUT_OFFSET ? 8'(2 * CUT_OFFSET) : {a_last, 1'b0};
        end else if (a_last == 7'd127) begin
            b_tap   <= a_room > CUT_OFFSET ? a_first + CUT_OFFSET : 7'd127;
            b_score <= a_room > CUT_OFFSET ? 8'(2 * CUT_OFFSET) : {a_room, 1'b0};
        end else begin
            b_tap   <= a_centre;
            b_score <= 8'(a_last - a_first);
        end
    end

    // choice per byte lane: the highest score, a tie to a closed run, then to
    // the earlier point. The lane under decision is kept in registers of its
    // own and copied to its lane once its last point is in, so the compare
    // needs no lane select. A run stays in stage B for two cycles, so the
    // compare is registered before the lane's registers take the run.
    logic       current_found, current_closed, current_low, current_high, better, lane_done;
    logic       c_valid, c_better;
    logic [7:0] current_score, current_length;
    logic [6:0] current_first, current_last, current_tap;
    logic [1:0] current_point, current_lane;

    assign better = b_usable && (b_point == 2'd0 || !current_found || b_score > current_score
                                 || (b_score == current_score && b_closed && !current_closed));

    always_ff @(posedge clk) begin
        c_valid   <= b_valid;
        c_better  <= better;
        lane_done <= c_valid && b_point == 2'd2;
        if (c_valid) begin
            current_lane <= b_lane;
            if (b_point == 2'd0)
                current_found <= b_usable;
            else if (b_usable)
                current_found <= 1'b1;
            if (c_better) begin
                current_closed <= b_closed;
                current_low    <= b_low;
                current_high   <= b_high;
                current_score  <= b_score;
                current_length <= b_length;
                current_first  <= b_first;
                current_last   <= b_last;
                current_tap    <= b_tap;
                current_point  <= b_point;
            end
        end
    end

    logic [3:0]      found, chosen_low, chosen_high;
    logic [3:0][7:0] chosen_length;
    logic [3:0][6:0] chosen_first, chosen_last, chosen_tap;
    logic [3:0][1:0] chosen_point;

    always_ff @(posedge clk)
        if (lane_done) begin
            found[current_lane]         <= current_found;
            chosen_low[current_lane]    <= current_low;
            chosen_high[current_lane]   <= current_high;
            chosen_length[current_lane] <= current_length;
            chosen_first[current_lane]  <= current_first;
            chosen_last[current_lane]   <= current_last;
            chosen_tap[current_lane]    <= current_tap;
            chosen_point[current_lane]  <= current_point;
        end

    // shortest run of the lanes, 0 for a lane without a window
    logic [3:0][7:0] lane_length;
    logic [7:0]      shorter_low, shorter_high;

    always_comb
        for (int lane = 0; lane < 4; lane++)
            lane_length[lane] = found[lane] ? chosen_length[lane] : 8'd0;

    always_ff @(posedge clk) begin
        shorter_low  <= lane_length[0] < lane_length[1] ? lane_length[0] : lane_length[1];
        shorter_high <= lane_length[2] < lane_length[3] ? lane_length[2] : lane_length[3];
    end

    // setting in use and the results
    logic [3:0][6:0] target_tap;
    logic [3:0][1:0] target_point;
    logic [3:0]      target_reached;
    logic            manual_in_use, verify_failed, window, no_window, window_cut;
    logic [7:0]      shortest;
    logic [3:0][6:0] window_first, window_last;
    logic [3:0]      window_low, window_high, window_missing;
    logic [3:0][28:0] lane_word;

    always_comb
        for (int lane = 0; lane < 4; lane++) begin
            lane_word[lane] = {window_missing[lane], window_high[lane], window_low[lane], read_point[lane], 1'b0,
                               target_tap[lane], 1'b0, window_last[lane], 1'b0, window_first[lane]};
        end

    always_ff @(posedge clk)
        for (int lane = 0; lane < 4; lane++)
            target_reached[lane] <= tap >= target_tap[lane];

    assign results = {lane_word, shortest, verify_failed, manual_in_use, window_cut, no_window, window, !ready};

    // bursts
    logic last_taken;

    assign last_taken = burst_taken && request_valid && issued == (state == CAL_VERIFY ? 5'd15 : 5'd7);

    // In CAL_SET the tap counts the steps made, and a group is stepped while
    // its count is below its target. A step takes 5 cycles, the compare with
    // the targets in the first and MOVE high in the second and third.
    logic set_loaded, set_done, load_settings, load_choice;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state          <= INIT;
            ready          <= 1'b0;
            tap            <= '0;
            timer          <= '0;
            issued         <= '0;
            flush          <= 1'b0;
            request_valid  <= 1'b0;
            request_write  <= 1'b0;
            pattern        <= 1'b0;
            reads_start    <= 1'b0;
            decide_step    <= '0;
            entry_index    <= '0;
            entry_lane     <= '0;
            entry_point    <= '0;
            set_loaded     <= 1'b0;
            set_done       <= 1'b0;
            delay_load_n   <= '1;
            delay_move     <= '0;
            read_point     <= {4{DEFAULT_POINT}};
            verify_failed  <= 1'b0;
            load_settings  <= 1'b0;
            load_choice    <= 1'b0;
        end else begin
            reads_start    <= 1'b0;
            load_settings  <= 1'b0;
            load_choice    <= state == CAL_DECIDE && decide_step == 5'd29;
            delay_load_n   <= '1;
            delay_move     <= '0;

            if (burst_taken && request_valid) begin
                issued <= issued + 5'd1;
                if (last_taken)
                    request_valid <= 1'b0;
            end

            case (state)
                INIT:
                    if (initialized) begin
                        issued <= '0;
                        if (manual) begin
                            state         <= CAL_SET;
                            load_settings <= 1'b1;
                            timer         <= '0;
                            set_loaded    <= 1'b0;
                            set_done      <= 1'b0;
                        end else begin
                            state         <= CAL_WRITE;
                            request_valid <= 1'b1;
                            request_write <= 1'b1;
                            pattern       <= 1'b1;
                            timer         <= '0;
                        end
                    end

                // write recovery counted from the last burst taken
                CAL_WRITE:
                    if (request_valid)
                        timer <= '0;
                    else if (timer != WRITE_RECOVERY)
                        timer <= timer + 4'd1;
                    else begin
                        state          <= CAL_LOAD;
                        pattern        <= 1'b0;
                        request_write  <= 1'b0;
                        timer          <= '0;
                    end

                CAL_LOAD: begin
                    timer <= timer + 4'd1;
                    if (timer < 4'd4)
                        delay_load_n <= '0;
                    if (timer == 4'd7) begin
                        state         <= CAL_READ;
                        tap           <= '0;
                        flush         <= 1'b0;
                        issued        <= '0;
                        request_valid <= 1'b1;
                        reads_start   <= 1'b1;
                    end
                end

                CAL_READ:
                    if (!reads_start && beats == 8'd64) begin
                        state       <= CAL_JUDGE;
                        entry_index <= '0;
                        entry_lane  <= '0;
                        entry_point <= '0;
                    end

                CAL_JUDGE: begin
                    entry_index <= entry_index + 4'd1;
                    if (entry_point == 2'd2) begin
                        entry_point <= '0;
                        entry_lane  <= entry_lane + 2'd1;
                    end else
                        entry_point <= entry_point + 2'd1;

                    if (entry_index == 4'd11) begin
                        entry_index <= '0;
                        entry_lane  <= '0;
                        entry_point <= '0;
                        if (tap == 7'd127 && !flush)
                            flush <= 1'b1;
                        else if (flush) begin
                            state       <= CAL_DECIDE;
                            decide_step <= '0;
                        end else begin
                            state <= CAL_STEP;
                            timer <= '0;
                        end
                    end
                end

                CAL_STEP: begin
                    timer <= timer + 4'd1;
                    if (timer < 4'd2)
                        delay_move <= ~limit_seen;
                    if (timer == 4'd7) begin
                        state         <= CAL_READ;
                        tap           <= tap + 7'd1;
                        issued        <= '0;
                        request_valid <= 1'b1;
                        reads_start   <= 1'b1;
                    end
                end

                CAL_DECIDE: begin
                    decide_step <= decide_step + 5'd1;
                    if (decide_step[0]) begin
                        entry_index <= entry_index + 4'd1;
                        if (entry_point == 2'd2) begin
                            entry_point <= '0;
                            entry_lane  <= entry_lane + 2'd1;
                        end else
                            entry_point <= entry_point + 2'd1;
                    end

                    // lanes chosen by step 27, the shortest run ready at step 28, the
                    // choice taken at step 30
                    if (load_choice) begin
                        state      <= CAL_SET;
                        timer      <= '0;
                        set_loaded <= 1'b0;
                        set_done   <= 1'b0;
                    end
                end

                // LOADN for 4 cycles and 4 to settle, then the steps
                CAL_SET: begin
                    timer      <= timer + 4'd1;
                    read_point <= target_point;
                    if (!set_loaded) begin
                        if (timer < 4'd4)
                            delay_load_n <= '0;
                        if (timer == 4'd7) begin
                            set_loaded <= 1'b1;
                            tap        <= '0;
                            timer      <= '0;
                        end
                    end else if (!set_done) begin
                        if (timer == 4'd1 && &target_reached) begin
                            set_done <= 1'b1;
                            timer    <= '0;
                        end else begin
                            if (timer == 4'd1 || timer == 4'd2)
                                delay_move <= ~target_reached & ~limit_seen;
                            if (timer == 4'd4) begin
                                timer <= '0;
                                tap   <= tap + 7'd1;
                            end
                        end
                    end else if (timer == 4'd3) begin
                        state         <= CAL_VERIFY;
                        issued        <= '0;
                        request_valid <= 1'b1;
                        reads_start   <= 1'b1;
                    end
                end

                CAL_VERIFY:
                    if (!reads_start && beats == 8'd128) begin
                        state         <= READY;
                        ready         <= 1'b1;
                        verify_failed <= verify_error;
                    end

                READY:
                    if (calibrate) begin
                        state         <= CAL_WRITE;
                        ready         <= 1'b0;
                        verify_failed <= 1'b0;
                        issued        <= '0;
                        request_valid <= 1'b1;
                        request_write <= 1'b1;
                        pattern       <= 1'b1;
                        timer         <= '0;
                    end else if (apply) begin
                        state         <= CAL_SET;
                        ready         <= 1'b0;
                        verify_failed <= 1'b0;
                        load_settings <= 1'b1;
                        timer         <= '0;
                        set_loaded    <= 1'b0;
                        set_done      <= 1'b0;
                    end

                default: ;
            endcase
        end

    // setting in use and the windows behind it, loaded a cycle after the
    // decision or the request, while CAL_SET still holds the cells at LOADN
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            target_tap     <= {4{DEFAULT_TAP}};
            target_point   <= {4{DEFAULT_POINT}};
            manual_in_use  <= 1'b0;
            window         <= 1'b0;
            no_window      <= 1'b0;
            window_cut     <= 1'b0;
            shortest       <= '0;
            window_first   <= '0;
            window_last    <= '0;
            window_low     <= '0;
            window_high    <= '0;
            window_missing <= '0;
        end else if (load_settings) begin
            manual_in_use  <= 1'b1;
            window         <= 1'b0;
            no_window      <= 1'b0;
            window_cut     <= 1'b0;
            shortest       <= '0;
            window_first   <= '0;
            window_last    <= '0;
            window_low     <= '0;
            window_high    <= '0;
            window_missing <= '0;
            for (int lane = 0; lane < 4; lane++)
                {target_point[lane], target_tap[lane]} <= settings[lane];
        end else if (load_choice) begin
            manual_in_use  <= 1'b0;
            window         <= &found;
            no_window      <= !(&found);
            window_cut     <= |(found & (chosen_low | chosen_high));
            shortest       <= shorter_low < shorter_high ? shorter_low : shorter_high;
            window_missing <= ~found;
            for (int lane = 0; lane < 4; lane++)
                if (found[lane]) begin
                    target_tap[lane]   <= chosen_tap[lane];
                    target_point[lane] <= chosen_point[lane];
                    window_first[lane] <= chosen_first[lane];
                    window_last[lane]  <= chosen_last[lane];
                    window_low[lane]   <= chosen_low[lane];
                    window_high[lane]  <= chosen_high[lane];
                end else begin
                    target_tap[lane]   <= DEFAULT_TAP;
                    target_point[lane] <= DEFAULT_POINT;
                    window_first[lane] <= '0;
                    window_last[lane]  <= '0;
                    window_low[lane]   <= 1'b0;
                    window_high[lane]  <= 1'b0;
                end
        end
endmodule
