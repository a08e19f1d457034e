module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // both edges of the pin are sampled, because no flop on the scan chains can clear asynchronously
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
