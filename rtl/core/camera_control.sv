module camera_control (
  input  logic        clk_proc,
  input  logic        rst_proc,

  input  logic        camctl_valid,
  output logic        camctl_ready,
  input  logic        camctl_write,
  input  logic [15:0] camctl_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] camctl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] camctl_rdata,
  output logic        camctl_error,
  output logic        refused,

  output logic [3:0]  cc,
  output logic        sertc,
  input  logic        sertfg
);

  localparam logic [15:0] CAM_CC       = 16'h0110;
  localparam logic [15:0] UART_DIVISOR = 16'h0111;
  localparam logic [15:0] UART_TX      = 16'h0112;
  localparam logic [15:0] UART_RX      = 16'h0113;
  localparam logic [15:0] UART_STATUS  = 16'h0114;

  localparam logic [15:0] DIVISOR_DEFAULT = 16'd12500;
  localparam logic [15:0] DIVISOR_MIN = 16'd16;

  typedef enum logic [1:0] {IDLE, EXECUTE, ANSWER} state_t;

  state_t      state;
  logic        write_q;
  logic [15:0] address;
  logic [17:0] wdata;
  logic [15:0] divisor;
  logic        framing_error;
  logic        overflow;

  // transmit FIFO
  logic [7:0] tx_fifo [16];
  logic [4:0] tx_write;
  logic [4:0] tx_read;
  logic [4:0] tx_level;
  logic [4:0] tx_count;
  logic       tx_push;
  logic       tx_pop;

  // tx_count is the FIFO's level as a counter of its own, so the full test
  // that refuses a write is one register bit (16 is the only level with bit 4)
  // and not a subtraction of the two pointers.
  assign tx_level = tx_write - tx_read;

  always_ff @(posedge clk_proc)
    if (tx_push)
      tx_fifo[tx_write[3:0]] <= wdata[7:0];

  // receive FIFO
  logic [7:0] rx_fifo [16];
  logic [4:0] rx_write;
  logic [4:0] rx_read;
  logic [4:0] rx_level;
  logic       rx_push;
  logic       rx_pop;
  logic [7:0] rx_byte;

  assign rx_level = rx_write - rx_read;

  always_ff @(posedge clk_proc)
    if (rx_push)
      rx_fifo[rx_write[3:0]] <= rx_byte;

  // register slave. The address is decoded and the divisor range-checked
  // when the access is taken, into registers, so the execute cycle starts
  // from one flag per register.
  logic is_cc, is_divisor, is_tx, is_rx, is_status, divisor_low;
  logic known;
  logic writable;
  logic refuse;

  assign known    = is_cc || is_divisor || is_tx || is_rx || is_status;
  assign writable = !is_rx;
  assign refuse   = (is_divisor && divisor_low) || (is_tx && tx_count[4]);

  assign tx_push = state == EXECUTE && write_q && is_tx && !tx_count[4];
  assign rx_pop = state == EXECUTE && !write_q && is_rx && rx_level != 5'd0;

  logic framing_event;
  logic overflow_event;
  logic clear_framing;
  logic clear_overflow;

  assign clear_framing = state == EXECUTE && write_q && address == UART_STATUS && wdata[16];
  assign clear_overflow = state == EXECUTE && write_q && address == UART_STATUS && wdata[17];

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      state <= IDLE;
      write_q <= 1'b0;
      address <= '0;
      wdata <= '0;
      is_cc <= 1'b0;
      is_divisor <= 1'b0;
      is_tx <= 1'b0;
      is_rx <= 1'b0;
      is_status <= 1'b0;
      divisor_low <= 1'b0;
      camctl_ready <= 1'b0;
      camctl_rdata <= '0;
      camctl_error <= 1'b0;
      refused <= 1'b0;
      cc <= '0;
      divisor <= DIVISOR_DEFAULT;
      tx_write <= '0;
      tx_count <= '0;
      rx_read <= '0;
      framing_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      camctl_ready <= 1'b0;
      refused <= 1'b0;

      if (tx_push)
        tx_write <= tx_write + 5'd1;
      if (tx_push && !tx_pop)
        tx_count <= tx_count + 5'd1;
      else if (tx_pop && !tx_push)
        tx_count <= tx_count - 5'd1;
      if (rx_pop)
        rx_read <= rx_read + 5'd1;

      // a flag event in the cycle of its clear keeps the flag set
      framing_error <= framing_event || (framing_error && !clear_framing);
      overflow <= overflow_event || (overflow && !clear_overflow);

      case (state)
        IDLE: begin
          if (camctl_valid) begin
            write_q <= camctl_write;
            address <= camctl_addr;
            wdata <= camctl_write ? camctl_wdata[17:0] : 18'd0;
            is_cc <= camctl_addr == CAM_CC;
            is_divisor <= camctl_addr == UART_DIVISOR;
            is_tx <= camctl_addr == UART_TX;
            is_rx <= camctl_addr == UART_RX;
            is_status <= camctl_addr == UART_STATUS;
            divisor_low <= camctl_wdata[15:0] < DIVISOR_MIN;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          state <= ANSWER;
          camctl_ready <= 1'b1;
          camctl_rdata <= '0;
          camctl_error <= 1'b0;
          if (!known) begin
            camctl_error <= 1'b1;
          end else if (!write_q) begin
            case (address)
              CAM_CC:       camctl_rdata <= {28'd0, cc};
              UART_DIVISOR: camctl_rdata <= {16'd0, divisor};
              UART_RX:      if (rx_level != 5'd0)
                              camctl_rdata <= {23'd0, 1'b1, rx_fifo[rx_read[3:0]]};
              UART_STATUS:  camctl_rdata <= {14'd0, overflow, framing_error, 3'd0, rx_level, 3'd0, tx_level};
              default: ;
            endcase
          end else if (!writable) begin
            camctl_error <= 1'b1;
          end else if (refuse) begin
            camctl_error <= 1'b1;
            refused <= 1'b1;
          end else begin
            if (is_cc)
              cc <= wdata[3:0];
            if (is_divisor)
              divisor <= wdata[15:0];
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // transmitter, 8N1, least significant bit first
  logic [8:0]  tx_shift;
  logic [3:0]  tx_bits;
  logic [15:0] tx_divisor;
  logic [15:0] tx_timer;
  logic        tx_busy;

  assign tx_pop = !tx_busy && tx_count != 5'd0;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      tx_read <= '0;
      tx_shift <= '1;
      tx_bits <= '0;
      tx_divisor <= DIVISOR_DEFAULT;
      tx_timer <= '0;
      tx_busy <= 1'b0;
      sertc <= 1'b1;
    end else begin
      if (tx_pop) begin
        tx_read <= tx_read + 5'd1;
        tx_shift <= {1'b1, tx_fifo[tx_read[3:0]]};
        tx_bits <= 4'd9;
        tx_divisor <= divisor;
        tx_timer <= divisor - 16'd1;
        tx_busy <= 1'b1;
        sertc <= 1'b0;
      end else if (tx_busy) begin
        if (tx_timer != 16'd0) begin
          tx_timer <= tx_timer - 16'd1;
        end else if (tx_bits != 4'd0) begin
          tx_shift <= {1'b1, tx_shift[8:1]};
          sertc <= tx_shift[0];
          tx_bits <= tx_bits - 4'd1;
          tx_timer <= tx_divisor - 16'd1;
        end else begin
          tx_busy <= 1'b0;
          sertc <= 1'b1;
        end
      end
    end
  end

  // receiver, sampled in the middle of every bit
  (* async_reg = "true" *) logic [1:0] rx_sync;
  logic        rx_line;

  typedef enum logic [2:0] {RX_IDLE, RX_START, RX_DATA, RX_STOP, RX_BREAK} rx_state_t;

  rx_state_t   rx_state;
  logic [3:0]  rx_bits;
  logic [15:0] rx_divisor;
  logic [15:0] rx_timer;

  assign rx_line = rx_sync[1];

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc)
      rx_sync <= 2'b11;
    else
      rx_sync <= {rx_sync[0], sertfg};
  end

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      rx_state <= RX_IDLE;
      rx_bits <= '0;
      rx_divisor <= DIVISOR_DEFAULT;
      rx_timer <= '0;
      rx_byte <= '0;
      rx_write <= '0;
      rx_push <= 1'b0;
      framing_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      rx_push <= 1'b0;
      framing_event <= 1'b0;
      overflow_event <= 1'b0;

      if (rx_push)
        rx_write <= rx_write + 5'd1;

      if (rx_timer != 16'd0)
        rx_timer <= rx_timer - 16'd1;

      case (rx_state)
        RX_IDLE: begin
          if (!rx_line) begin
            rx_state <= RX_START;
            rx_divisor <= divisor;
            rx_timer <= (divisor >> 1) - 16'd1;
          end
        end

        // a start bit that is gone at its middle was a glitch
        RX_START: begin
          if (rx_timer == 16'd0) begin
            if (rx_line) begin
              rx_state <= RX_IDLE;
            end else begin
              rx_state <= RX_DATA;
              rx_bits <= 4'd8;
              rx_timer <= rx_divisor - 16'd1;
            end
          end
        end

        RX_DATA: begin
          if (rx_timer == 16'd0) begin
            rx_byte <= {rx_line, rx_byte[7:1]};
            rx_bits <= rx_bits - 4'd1;
            rx_timer <= rx_divisor - 16'd1;
            if (rx_bits == 4'd1)
              rx_state <= RX_STOP;
          end
        end

        // the stop bit is checked at its middle and the receiver is ready
        // for the next start edge from there
        RX_STOP: begin
          if (rx_timer == 16'd0) begin
            if (!rx_line) begin
              framing_event <= 1'b1;
              rx_state <= RX_BREAK;
            end else begin
              rx_state <= RX_IDLE;
              if (rx_level == 5'd16)
                overflow_event <= 1'b1;
              else
                rx_push <= 1'b1;
            end
          end
        end

        // after a framing error the line must return to mark before the
        // next start bit, so a held break counts once
        RX_BREAK: begin
          if (rx_line)
            rx_state <= RX_IDLE;
        end

        default: rx_state <= RX_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_proc)
    assert (tx_count == tx_level)
      else $error("the transmit FIFO's level counter differs from its pointers");
`endif

endmodule
