module pfail_ctrl
  import wpq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [20:0]         ring_base,

  input  logic                pwr_fail,
  input  logic [2:0]          startup_state,

  // work still to finish
  input  logic                writes_waiting,
  input  logic                slot_waiting,
  input  logic                mirror_idle,
  input  logic                port_busy,
  input  logic                read_busy,

  input  logic [SEQ_BITS-1:0] oldest_seq,
  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic                periodic_request,
  input  logic                newer_load,
  input  logic                newer_value,

  output logic                failed,
  output logic                done,
  output logic                checkpoint_taken,
  output logic                drain_enable,
  output logic                drain_stopped,
  input  logic                home_frees,
  output logic                startup_halt,
  input  logic                checkpoint_owed,

  output logic                checkpoint_valid,
  output logic [ADDR_BITS-1:0] checkpoint_addr,
  output logic [LINE_BITS-1:0] checkpoint_line,
  input  logic                checkpoint_grant,
  input  logic                checkpoint_accepted,
  input  logic                checkpoint_dropped
);

  localparam logic [2:0] STATE_REPLAY = 3'd2;
  localparam logic [2:0] STATE_CLEAR = 3'd3;
  localparam logic [2:0] STATE_RUN = 3'd4;

  logic        reset;
  logic        loaded;
  logic        counting;
  logic        newer_slot;
  logic        periodic_pending;
  logic        final_pending;
  logic        in_flight;
  logic        in_flight_final;
  logic        write_slot;
  logic        periodic_ready;
  logic        final_ready;
  logic [95:0] checkpoint_fields;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // sequence state is loaded once the links have opened, and retirements count from replay on
  assign loaded = (startup_state == STATE_RUN);
  assign counting = (startup_state == STATE_REPLAY) | (startup_state == STATE_CLEAR) | loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      failed <= 1'b0;
      done <= 1'b0;
      checkpoint_taken <= 1'b0;
      periodic_pending <= 1'b0;
      final_pending <= 1'b0;
      in_flight <= 1'b0;
      in_flight_final <= 1'b0;
      newer_slot <= 1'b0;
    end else begin
      if (pwr_fail && !failed) begin
        failed <= 1'b1;
        final_pending <= loaded;
      end

      if (periodic_request && counting && (!failed || loaded)) begin
        periodic_pending <= 1'b1;
      end

      if (newer_load) begin
        newer_slot <= newer_value;
      end

      // one checkpoint at a time, and the final one also stands for a periodic one still due
      if (checkpoint_grant) begin
        in_flight <= 1'b1;
        in_flight_final <= final_ready;
        newer_slot <= write_slot;
        periodic_pending <= 1'b0;
        if (final_ready) begin
          final_pending <= 1'b0;
        end
      end else if (checkpoint_accepted || checkpoint_dropped) begin
        in_flight <= 1'b0;
        if (in_flight_final) begin
          checkpoint_taken <= 1'b1;
        end
      end

      if (failed && !done) begin
        if (checkpoint_accepted && in_flight_final) begin
          done <= 1'b1;
        end else if (!final_pending && !in_flight && !port_busy && !read_busy && !loaded) begin
          done <= 1'b1;
        end
      end
    end
  end

  // a power fail before sequence state is loaded writes nothing, so the old checkpoints stay
  assign write_slot = ~newer_slot;
  // After a power fail a periodic checkpoint goes out alone only while the drain runs for a waiting
  // write. The final one waits for a home write that has made a periodic one due.
  assign periodic_ready = periodic_pending & (~failed | (loaded & writes_waiting));
  assign final_ready = final_pending & failed & ~writes_waiting & mirror_idle & ~(checkpoint_owed & ~periodic_pending);
  assign checkpoint_valid = ~in_flight & (periodic_ready | final_ready);
  assign checkpoint_addr = {ring_base, 2'b11, 10'd0, write_slot};
  assign checkpoint_fields = {16'd0, CHECKPOINT_MAGIC, next_seq, oldest_seq};
  assign checkpoint_line = {384'd0, crc_checkpoint(checkpoint_fields), checkpoint_fields};

  // After a power fail the drain only runs to free a slot for an accepted write. It stops as soon as
  // a home write that frees the slot is granted, because the wait itself clears only a few cycles
  // after that home write is accepted.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_enable <= 1'b0;
      drain_stopped <= 1'b0;
    end else begin
      drain_enable <= ~(failed | pwr_fail) | (slot_waiting & loaded & ~home_frees);
      drain_stopped <= (failed | pwr_fail) & ~(slot_waiting & loaded);
    end
  end

  // a power fail in replay or clearing stops the start-up where it is
  assign startup_halt = failed & ~loaded;

endmodule
