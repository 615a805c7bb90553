module command_link #(
  parameter bit CHECK_READY = 1'b1
) (
  input  logic               clk_proc,
  input  logic               rst_proc,

  input  logic               launch,
  input  logic               launch_early,
  input  logic [15:0]        launch_number,
  input  logic               launch_good,
  input  logic               watchdog_launch,
  input  logic [15:0]        watchdog_number,
  input  logic               camera_lost,
  input  logic               update_enable,

  input  logic               done_valid,
  input  logic [15:0]        done_number,
  input  logic               done_good,
  input  logic               done_updated,
  input  logic               done_loop_open,

  output logic               command_latch,
  output logic               command_read,
  output logic [6:0]         command_index,
  input  logic signed [15:0] command_data,

  output logic               busy,
  output logic               launch_late,

  output logic [3:0]         cmd_clock_bits,
  output logic [2:0][3:0]    cmd_lane_bits,
  output logic [2:0][3:0]    cmd_lane_pins
);

  localparam logic [15:0] SYNC_WORD = 16'hA5C3;
  localparam int PACKET_CYCLES = 136;
  localparam int LAST_READ = 127;
  localparam int LAST_LOAD = 132;
  localparam int CRC_WORD = 98;

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    next = crc;
    for (int b = 15; b >= 0; b--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[b]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  assign cmd_clock_bits = 4'b1010;
  assign command_latch = launch || watchdog_launch;

  // header of the next packet
  logic ready;
  logic [5:0] frame_flags;
  logic [5:0] watchdog_flags;

  assign ready = done_valid && done_number == launch_number;
  assign frame_flags = {1'b0,
                        !ready,
                        ready ? !done_good : !launch_good,
                        camera_lost,
                        ready ? done_loop_open : !update_enable,
                        !(ready && done_updated)};
  assign watchdog_flags = {1'b1, 1'b0, 1'b0, 1'b1, !update_enable, 1'b1};

`ifndef SYNTHESIS
  always @(posedge clk_proc) begin
    if (CHECK_READY && launch)
      assert (ready) else $error("commands of frame %0d not ready at its launch", launch_number);
  end
`endif

  // packet sequencer
  // the sequencer starts one cycle before the sync word leaves, because a
  // command read takes three cycles and the first command goes out in the
  // third cycle of the packet. count is the packet cycle plus one.
  logic [7:0] count;
  logic [6:0] word;
  logic [15:0] number;
  logic [15:0] flags;
  logic [15:0] crc;
  logic [15:0] stage [0:2];
  logic [15:0] shift [0:2];
  logic [1:0] lane;
  logic [15:0] arriving;
  logic [7:0] next_count;

  // The word's kind is kept in registers beside the word count, so the
  // command from the integrators meets one multiplexer before the CRC.
  logic word_number, word_flags, word_crc, word_data, word_open;
  logic [15:0] header;

  assign lane = count[1:0] - 2'd1;
  assign next_count = count + 8'd1;
  assign header = word_number ? number : word_flags ? flags : crc;
  assign arriving = word_data ? command_data : header;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      busy <= 1'b0;
      count <= '0;
      word <= '0;
      word_number <= 1'b1;
      word_flags <= 1'b0;
      word_crc <= 1'b0;
      word_data <= 1'b0;
      word_open <= 1'b1;
      number <= '0;
      flags <= '0;
      crc <= 16'hFFFF;
      command_read <= 1'b0;
      command_index <= '0;
      launch_late <= 1'b0;
      for (int l = 0; l < 3; l++) begin
        stage[l] <= '0;
        shift[l] <= '0;
      end
    end else begin
      launch_late <= launch && !ready;

      if (launch || watchdog_launch) begin
        busy <= 1'b1;
        count <= '0;
        word <= '0;
        word_number <= 1'b1;
        word_flags <= 1'b0;
        word_crc <= 1'b0;
        word_data <= 1'b0;
        word_open <= 1'b1;
        number <= launch ? launch_number : watchdog_number;
        flags <= {10'd0, launch ? frame_flags : watchdog_flags};
        crc <= 16'hFFFF;
        command_read <= 1'b1;
        command_index <= '0;
      end else if (busy) begin
        count <= next_count;
        if (count == 8'(PACKET_CYCLES))
          busy <= 1'b0;

        // reads leave three cycles ahead of the cycle where their word is taken
        command_read <= next_count <= 8'(LAST_READ) && next_count[1:0] != 2'd1;
        if (command_read)
          command_index <= command_index + 7'd1;

        if (count != 0 && lane != 2'd3 && word_open) begin
          stage[lane] <= arriving;
          word <= word + 7'd1;
          word_number <= 1'b0;
          word_flags <= word_number;
          word_crc <= word == 7'(CRC_WORD - 1);
          word_data <= word >= 7'd1 && word < 7'(CRC_WORD - 1);
          word_open <= word < 7'(CRC_WORD);
          if (!word_crc)
            crc <= crc_word(crc, arriving);
        end
      end else begin
        command_read <= 1'b0;
      end

      for (int l = 0; l < 3; l++) begin
        if (busy && count == 0)
          shift[l] <= SYNC_WORD;
        else if (busy && lane == 2'd3 && count >= 8'd4 && count <= 8'(LAST_LOAD))
          shift[l] <= stage[l];
        else
          shift[l] <= {shift[l][11:0], 4'd0};
      end
    end
  end

  // half-cycle placement
  // A packet without launch_early leaves two bits late. The lanes then carry
  // the low half of the previous nibble ahead of the high half of the current
  // one. The mode changes only at a launch, which never comes before the
  // cycle that sends the held half of the last packet's final nibble.
  logic delay_half;
  logic [2:0][1:0] held;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      delay_half <= 1'b1;
      held <= '0;
    end else begin
      if (launch)
        delay_half <= !launch_early;
      else if (watchdog_launch)
        delay_half <= 1'b1;
      for (int l = 0; l < 3; l++)
        held[l] <= shift[l][13:12];
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      cmd_lane_bits[l] = shift[l][15:12];
      cmd_lane_pins[l] = delay_half ? {held[l], shift[l][15:14]} : shift[l][15:12];
    end
  end

endmodule
