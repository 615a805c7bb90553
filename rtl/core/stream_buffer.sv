module stream_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // four words in distributed ram
  // The consumer's ready moves only the read pointer, and the words are read
  // from the ram, so a wide word never waits on a late ready. Both flags are
  // registers, set from the count that the transfers of the cycle leave, so
  // the producer's handshake starts at a flip-flop.
  logic [WIDTH-1:0] memory [4];
  logic [1:0]       write_pointer, read_pointer;
  logic [2:0]       count;
  logic             push, pop;
  logic [2:0]       count_next;

  assign push       = in_valid && in_ready;
  assign pop        = out_valid && out_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign out_data   = memory[read_pointer];

  always_ff @(posedge clk)
    if (push)
      memory[write_pointer] <= in_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count     <= count_next;
      // count_next != 4 and count_next != 0, with the consumer's late pop as
      // the last select: a pop always leaves room, and a push always leaves a word
      in_ready  <= pop || (push ? count != 3'd3 : count != 3'd4);
      out_valid <= push || (pop ? count != 3'd1 : count != 3'd0);
    end

endmodule
