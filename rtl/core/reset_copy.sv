module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // A unit's own registered copy of its domain reset, placed by the unit it
  // serves. The copy follows the reset at once, also while the clock is still
  // stopped, and ends one clock after it. Every unit of a domain takes a copy
  // of the same depth, so they leave reset in the same cycle. keep stops
  // synthesis from merging the copies back into one register with one net
  // across the die.
  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in)
      rst_out <= 1'b1;
    else
      rst_out <= 1'b0;

endmodule
