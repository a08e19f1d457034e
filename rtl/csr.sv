module csr
  import wpq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // one access per strobe, read data in the same cycle
  input  logic                access,
  input  logic                access_we,
  input  logic [7:0]          access_addr,
  input  logic [31:0]         access_wdata,
  output logic [31:0]         access_rdata,

  input  logic [2:0]          startup_state,
  input  logic                failed,
  input  logic                fail_done,
  input  logic                checkpoint_taken,
  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic [SEQ_BITS-1:0] oldest_seq,
  input  logic [SLOT_BITS:0]  live_count,
  input  logic [31:0]         replay_count,
  input  logic [1:0]          replay_stop,

  output logic [20:0]         ring_base,
  output logic [SEQ_BITS-1:0] first_seq,
  output logic                start_empty,
  output logic                start_replay
);

  localparam logic [31:0] BLOCK_ID = 32'h57505101;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_RING_BASE = 8'h0c;
  localparam logic [7:0] ADDR_FIRST_SEQ = 8'h10;
  localparam logic [7:0] ADDR_NEXT_SEQ = 8'h14;
  localparam logic [7:0] ADDR_OLDEST_SEQ = 8'h18;
  localparam logic [7:0] ADDR_LIVE_COUNT = 8'h1c;
  localparam logic [7:0] ADDR_REPLAY_COUNT = 8'h20;
  localparam logic [7:0] ADDR_REPLAY_STOP = 8'h24;

  localparam logic [2:0] STATE_INIT = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_PFAIL = 3'd5;
  localparam logic [2:0] STATE_PFAIL_DONE = 3'd6;
  localparam logic [2:0] STATE_NO_CHECKPOINT = 3'd7;

  logic       reset;
  logic [2:0] state;
  logic       configurable;
  logic       write;
  logic       base_load;
  logic       first_load;
  logic       base_clk;
  logic       first_clk;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_comb begin
    if (fail_done) begin
      state = STATE_PFAIL_DONE;
    end else if (failed) begin
      state = STATE_PFAIL;
    end else begin
      state = startup_state;
    end
  end

  assign configurable = (state == STATE_INIT) | (state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT);
  assign write = access & access_we;

  // configuration
  assign base_load = reset | (write & configurable & (access_addr == ADDR_RING_BASE));
  assign first_load = reset | (write & configurable & (access_addr == ADDR_FIRST_SEQ));

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge base_clk) begin
    if (reset) begin
      ring_base <= '0;
    end else begin
      ring_base <= access_wdata[20:0];
    end
  end

  always_ff @(posedge first_clk) begin
    if (reset) begin
      first_seq <= '0;
    end else begin
      first_seq <= access_wdata;
    end
  end

  // start commands, empty start wins
  always_ff @(posedge clk) begin
    if (reset) begin
      start_empty <= 1'b0;
      start_replay <= 1'b0;
    end else begin
      start_empty <= write & (access_addr == ADDR_CONTROL) & ((state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT))
                   & access_wdata[0];
      start_replay <= write & (access_addr == ADDR_CONTROL) & ((state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT))
                    & ~access_wdata[0] & access_wdata[1];
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    if (!access_we) begin
      case (access_addr)
        ADDR_ID: access_rdata = BLOCK_ID;
        ADDR_STATUS: access_rdata = {22'd0, checkpoint_taken, failed, 5'd0, state};
        ADDR_RING_BASE: access_rdata = {11'd0, ring_base};
        ADDR_FIRST_SEQ: access_rdata = first_seq;
        ADDR_NEXT_SEQ: access_rdata = next_seq;
        ADDR_OLDEST_SEQ: access_rdata = oldest_seq;
        ADDR_LIVE_COUNT: access_rdata = {21'd0, live_count};
        ADDR_REPLAY_COUNT: access_rdata = replay_count;
        ADDR_REPLAY_STOP: access_rdata = {30'd0, replay_stop};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
