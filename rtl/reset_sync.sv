module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // both edges of the pin are sampled, because no flop on the scan chains can clear asynchronously
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // test bypass from kit cells, because synthesis otherwise adds a consensus term that lets
  // the pin reach the reset flops in functional mode
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
