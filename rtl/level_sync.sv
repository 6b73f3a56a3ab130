// Two-flop synchronizer of a level from another clock domain or an asynchronous port.
module level_sync (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic [1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[0], level_in};

  assign level_out = stage[1];

endmodule
