// Four-input look-up table. The image instantiates it only with the tables
// 16'h0000 and 16'hFFFF, as a constant driver, whose output does not depend on
// which input selects which bit; the model takes D as the most significant
// select, an order that no document read here confirms.
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule
