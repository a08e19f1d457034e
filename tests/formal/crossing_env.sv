module csr_write_zero #(
  parameter logic WRITE = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                access,
  input  logic                access_we,
  input  logic [7:0]          access_addr,
  input  logic [31:0]         access_wdata,
  input  logic [2:0]          startup_state,
  input  logic                failed,
  input  logic                fail_done,
  input  logic                checkpoint_taken,
  input  logic [31:0]         next_seq,
  input  logic [31:0]         oldest_seq,
  input  logic [10:0]         live_count,
  input  logic [31:0]         replay_count,
  input  logic [1:0]          replay_stop
);

  logic [31:0] access_rdata;

  csr u_csr (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .access           (access),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .startup_state    (startup_state),
    .failed           (failed),
    .fail_done        (fail_done),
    .checkpoint_taken (checkpoint_taken),
    .next_seq         (next_seq),
    .oldest_seq       (oldest_seq),
    .live_count       (live_count),
    .replay_count     (replay_count),
    .replay_stop      (replay_stop),
    .ring_base        (),
    .first_seq        (),
    .start_empty      (),
    .start_replay     ()
  );

  always_comb begin
    if (access_we == WRITE) begin
      write_data_zero: assert (access_rdata == '0);
    end
  end

endmodule

module startup_closed #(
  parameter int INIT_CYCLES = 256
) (
  input  logic clk,
  input  logic rst_n
);

  logic       init_done;
  logic [2:0] startup_state;

  index_ctrl u_index (
    .clk       (clk),
    .rst_n     (rst_n),
    .init_done (init_done)
  );

  replay_engine u_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .init_done   (init_done),
    .state       (startup_state)
  );

  // clk edges since the reset was last applied, counted from the first edge on so that both
  // reset flops hold a sample of the pin
  logic                              started = 1'b0;
  logic [$clog2(INIT_CYCLES+1)-1:0] init_count = INIT_CYCLES;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && u_replay.reset) begin
      init_count <= '0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1'b1;
    end
  end

  always_comb begin
    if (init_count < INIT_CYCLES) begin
      init_closed: assert (startup_state == 3'd0);
    end
  end

  // The clearing of the 256 index rows runs beside init_count, which makes the check
  // inductive.
  always_comb begin
    if (started) begin
      reset_flops: assert (u_index.reset == u_replay.reset);
    end
    if (init_count < 256) begin
      init_running: assert (u_index.init_active && !init_done && u_index.init_addr == init_count[7:0]);
    end
  end

endmodule

module window_ratio #(
  parameter int CLOCK_LEAST = 2,
  parameter int CLOCK_MOST = 127,
  parameter int INIT_CYCLES = 256,
  parameter int CLOCK_WINDOW = 255
) (
  input logic clk,
  input logic reg_clk,
  input logic core_reset
);

  // init_count of reg_mutant, with the core reset free
  logic [$clog2(INIT_CYCLES+1)-1:0] init_count = '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_count <= '0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1'b1;
    end
  end

  logic [7:0] ratio_count;
  logic [1:0] window_count;

  clock_ratio u_clock_ratio (
    .fast  (clk),
    .slow  (reg_clk),
    .least (8'(CLOCK_LEAST)),
    .most  (8'(CLOCK_MOST)),
    .count (ratio_count)
  );

  clock_window u_clock_window (
    .slow  (reg_clk),
    .open  (init_count != 0),
    .due   (init_count >= CLOCK_WINDOW),
    .claim (1'b1),
    .count (window_count)
  );

  // two_edges is inductive only with these bounds on the clk edges since the window opened,
  // and pdr does not find them in reasonable time
  always_comb begin
    if (init_count != 0 && window_count == 2'd0) begin
      first_period: assert (init_count <= ratio_count);
    end
    if (init_count != 0 && window_count == 2'd1) begin
      second_period: assert (init_count <= ratio_count + CLOCK_MOST);
    end
  end

endmodule

// index memory macro, whose read data the start-up check leaves free
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule
