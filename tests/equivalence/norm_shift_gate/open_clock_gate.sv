// The clock gate as the normalizer proofs take it: open in every cycle, so
// that each step of a proof is one clock cycle. The control's one gate, for
// the registers that carry the shifts, changes no value of the control, as
// make norm-shift-gate proves with the cell's behaviour; that makes this
// model sound for the control.
module demod_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
