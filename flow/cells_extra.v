// Cells that the synthesis tool's black-box library of the device leaves out,
// read as black boxes beside it, so that the front end knows their parameters.
// LUT4: four-input look-up table, INIT its sixteen table bits.
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule
