// Reset synchronizer of one clock domain, bypassed in scan test.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stage;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge reset_n_in)
    if (!reset_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};

  // SCAN BYPASS
  // In scan test the stage flops are on a chain, so the domain reset comes from the port, which the tester holds inactive.
  assign reset_n_out = test_mode ? reset_n_in : stage[1];

endmodule
