// AXI4-Lite clock, clk divided by two at a clock gate
module bshe_cfg_clock (
  input  logic clk,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase_q;

  // The gate holds back the pulse that follows each cycle with cfg_phase registered high, so cfg_clk rises
  // at the end of the cycles in which cfg_phase is high, on the chip's AXI4-Lite edges. No reset, so that
  // neither reset moves the phase.
  always_ff @(posedge clk) begin
    phase_q <= cfg_phase;
  end

  bshe_clock_gate u_gate (
    .clk         (clk),
    .enable      (~phase_q),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
