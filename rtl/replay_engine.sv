module replay_engine
  import wpq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 init_done,
  input  logic [20:0]          ring_base,
  input  logic                 failed,

  // start commands
  input  logic                 start_empty,
  input  logic                 start_replay,
  input  logic [SEQ_BITS-1:0]  first_seq,
  output logic [2:0]           state,
  output logic                 links_open,

  // sequence state
  output logic                 seq_load,
  output logic [SEQ_BITS-1:0]  seq_load_value,
  output logic                 oldest_load,
  output logic [SEQ_BITS-1:0]  oldest_load_value,
  output logic                 newer_load,
  output logic                 newer_value,
  output logic [31:0]          replay_count,
  output logic [1:0]           replay_stop,

  // records into the log
  output logic                 replay_mode,
  output logic                 record_valid,
  output logic [ADDR_BITS-1:0] record_addr,
  output logic [BUCKET_BITS-1:0] record_bucket,
  output logic [LINE_BITS-1:0] record_data,
  output logic [MASK_BITS-1:0] record_mask,
  output logic                 record_poison,
  output logic [SEQ_BITS-1:0]  record_seq,
  input  logic                 record_pop,
  output logic                 record_check,
  input  logic                 check_valid,
  input  logic [31:0]          check_crc,

  // ring clearing
  output logic                 clear_valid,
  output logic [ADDR_BITS-1:0] clear_addr,
  output logic [LINE_BITS-1:0] clear_line,
  output logic [MASK_BITS-1:0] clear_be,
  input  logic                 clear_grant,
  input  logic                 clear_accepted,

  output logic                 read_busy,

  output logic                 dr_valid,
  input  logic                 dr_ready,
  output logic [ADDR_BITS-1:0] dr_addr,
  input  logic                 dr_rvalid,
  output logic                 dr_rready,
  input  logic [LINE_BITS-1:0] dr_rdata
);

  localparam logic [2:0] STATE_INIT = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_REPLAY = 3'd2;
  localparam logic [2:0] STATE_CLEAR = 3'd3;
  localparam logic [2:0] STATE_RUN = 3'd4;
  localparam logic [2:0] STATE_NO_CHECKPOINT = 3'd7;

  localparam logic [1:0] STOP_MAGIC = 2'd1;
  localparam logic [1:0] STOP_SEQ = 2'd2;
  localparam logic [1:0] STOP_CRC = 2'd3;

  logic                 reset;
  logic [2:0]           state_next;

  // read requests
  logic                 issue;
  logic                 issue_ok;
  logic [1:0]           issued_checkpoints;
  logic                 issue_data;
  logic [SEQ_BITS-1:0]  issue_seq;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [1:0]           reserved;

  // returned beats
  logic                 beat_in;
  logic [LINE_BITS-1:0] fifo [2];
  logic [1:0]           fifo_clk;
  logic                 fifo_write;
  logic                 fifo_read;
  logic [1:0]           fifo_count;
  logic                 fifo_pop;
  logic [LINE_BITS-1:0] head;

  // checkpoints
  logic [1:0]           parsed_checkpoints;
  logic                 decide;
  logic                 slot0_valid;
  logic [SEQ_BITS-1:0]  slot0_oldest;
  logic                 slot1_valid;
  logic [SEQ_BITS-1:0]  slot1_oldest;
  logic [SEQ_BITS-1:0]  chosen_oldest;
  logic                 head_valid_checkpoint;
  logic [SEQ_BITS-1:0]  head_oldest;
  // only the sign of the serial difference is used
  // verilator lint_off UNUSEDSIGNAL
  logic [SEQ_BITS-1:0]  oldest_difference;
  // verilator lint_on UNUSEDSIGNAL
  logic                 choose_slot1;
  logic                 records_phase;

  // record check
  logic [SEQ_BITS-1:0]  expected;
  // the zero fields of a header are not checked
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]         half;
  // verilator lint_on UNUSEDSIGNAL
  logic                 header_valid;
  logic                 header_load;
  logic                 header_clk;
  logic [SEQ_BITS-1:0]  header_crc;
  logic                 crc_started;
  logic                 stop;
  logic [1:0]           stop_code;

  // clearing
  logic [11:0]          clear_issued;
  logic [11:0]          clear_taken;
  logic [11:0]          clear_total;
  logic [10:0]          clear_header;
  logic                 clear_checkpoints;
  logic [10:0]          clear_first;
  logic                 clear_odd;
  logic [SEQ_BITS-1:0]  clear_seq;
  logic [95:0]          clear_fields;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign links_open = (state == STATE_RUN) & ~failed;

  // start-up states
  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if (init_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE, STATE_NO_CHECKPOINT: begin
        if (start_empty) begin
          state_next = STATE_CLEAR;
        end else if (start_replay) begin
          state_next = STATE_REPLAY;
        end
      end
      STATE_REPLAY: begin
        if (records_phase && stop) begin
          state_next = STATE_CLEAR;
        end else if (decide && !slot0_valid && !slot1_valid) begin
          state_next = STATE_NO_CHECKPOINT;
        end
      end
      STATE_CLEAR: begin
        if (clear_taken == clear_total) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
      end
    endcase
  end

  // replay mode steers the append sequencer's source, so it comes straight from a register
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_INIT;
      replay_mode <= 1'b0;
      replay_stop <= 2'd0;
    end else begin
      state <= state_next;
      replay_mode <= (state_next == STATE_REPLAY);
      if (state == STATE_REPLAY && state_next == STATE_CLEAR) begin
        replay_stop <= stop_code;
      end else if (state_next == STATE_REPLAY && state != STATE_REPLAY) begin
        replay_stop <= 2'd0;
      end
    end
  end

  // read requests for both checkpoint slots, then the header and data beat of each record
  assign issue_ok = replay_mode & ~failed & ~stop & (reserved != 2'd2)
                  & ((issued_checkpoints != 2'd2) | records_phase);
  assign issue = issue_ok & (~dr_valid | dr_ready);

  always_comb begin
    if (issued_checkpoints != 2'd2) begin
      issue_addr = {ring_base, 2'b11, 10'd0, issued_checkpoints[0]};
    end else if (issue_data) begin
      issue_addr = {ring_base, 1'b0, issue_seq[11:0]};
    end else begin
      issue_addr = {ring_base, 2'b10, issue_seq[11:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_valid <= 1'b0;
      dr_rready <= 1'b0;
      issued_checkpoints <= '0;
      issue_data <= 1'b0;
    end else begin
      dr_rready <= 1'b1;
      if (issue) begin
        dr_valid <= 1'b1;
      end else if (dr_ready) begin
        dr_valid <= 1'b0;
      end
      if (!replay_mode) begin
        issued_checkpoints <= '0;
        issue_data <= 1'b0;
      end else if (issue) begin
        if (issued_checkpoints != 2'd2) begin
          issued_checkpoints <= issued_checkpoints + 2'd1;
        end else begin
          issue_data <= ~issue_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dr_addr <= issue_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_seq <= '0;
    end else if (decide) begin
      issue_seq <= chosen_oldest;
    end else if (issue && issued_checkpoints == 2'd2 && issue_data) begin
      issue_seq <= issue_seq + 32'd1;
    end
  end

  assign read_busy = dr_valid;

  // returned beats are kept only while replay reads, and dropped otherwise
  assign beat_in = dr_rvalid & dr_rready & replay_mode & ~stop;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in & (fifo_write == e[0])),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[e])
    );

    logic [LINE_BITS-1:0] stored;

    always_ff @(posedge fifo_clk[e]) begin
      stored <= dr_rdata;
    end

    assign fifo[e] = stored;
  end

  assign head = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (reset || !replay_mode) begin
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      fifo_write <= fifo_write ^ beat_in;
      fifo_read <= fifo_read ^ fifo_pop;
      fifo_count <= fifo_count + {1'b0, beat_in} - {1'b0, fifo_pop};
      reserved <= reserved + {1'b0, issue} - {1'b0, fifo_pop};
    end
  end

  // checkpoint slots
  assign head_valid_checkpoint = (head[79:64] == CHECKPOINT_MAGIC) & (head[127:96] == crc_checkpoint(head[95:0]));
  assign head_oldest = head[31:0];

  always_ff @(posedge clk) begin
    if (reset || !replay_mode) begin
      parsed_checkpoints <= '0;
      records_phase <= 1'b0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else if (decide) begin
      records_phase <= slot0_valid | slot1_valid;
    end else if (!records_phase && parsed_checkpoints != 2'd2 && fifo_count != 2'd0) begin
      parsed_checkpoints <= parsed_checkpoints + 2'd1;
      if (parsed_checkpoints == 2'd0) begin
        slot0_valid <= head_valid_checkpoint;
      end else begin
        slot1_valid <= head_valid_checkpoint;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!records_phase && fifo_count != 2'd0 && parsed_checkpoints == 2'd0) begin
      slot0_oldest <= head_oldest;
    end
    if (!records_phase && fifo_count != 2'd0 && parsed_checkpoints == 2'd1) begin
      slot1_oldest <= head_oldest;
    end
  end

  // the newer of two valid slots by serial-number order, slot 1 on a tie
  assign decide = replay_mode & ~records_phase & (parsed_checkpoints == 2'd2);
  assign oldest_difference = slot1_oldest - slot0_oldest;
  assign choose_slot1 = slot1_valid & (~slot0_valid | ~oldest_difference[31]);
  assign chosen_oldest = choose_slot1 ? slot1_oldest : slot0_oldest;

  // records, the header half of the expected sequence number and then its data beat
  assign half = expected[0] ? head[511:256] : head[255:0];

  always_comb begin
    stop = 1'b0;
    stop_code = STOP_CRC;
    if (records_phase && fifo_count != 2'd0 && !header_valid) begin
      if (half[191:176] != HEADER_MAGIC) begin
        stop = 1'b1;
        stop_code = STOP_MAGIC;
      end else if (half[31:0] != expected) begin
        stop = 1'b1;
        stop_code = STOP_SEQ;
      end
    end else if (check_valid && check_crc != header_crc) begin
      stop = 1'b1;
    end
  end

  always_comb begin
    fifo_pop = 1'b0;
    if (!records_phase) begin
      fifo_pop = (fifo_count != 2'd0) & (parsed_checkpoints != 2'd2);
    end else if (!header_valid) begin
      fifo_pop = (fifo_count != 2'd0) & ~stop;
    end else begin
      fifo_pop = record_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !replay_mode) begin
      header_valid <= 1'b0;
      crc_started <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (records_phase && fifo_count != 2'd0 && !header_valid && !stop) begin
        header_valid <= 1'b1;
      end else if (record_pop) begin
        header_valid <= 1'b0;
      end
      if (record_pop) begin
        crc_started <= 1'b0;
      end else if (header_valid && fifo_count != 2'd0) begin
        crc_started <= 1'b1;
      end
      if (record_pop) begin
        record_valid <= 1'b0;
      end else if (check_valid && check_crc == header_crc) begin
        record_valid <= 1'b1;
      end
    end
  end

  assign header_load = records_phase & (fifo_count != 2'd0) & ~header_valid;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    record_mask <= half[127:64];
    record_addr <= half[161:128];
    record_bucket <= bucket_of(half[161:128]);
    record_poison <= half[162];
    header_crc <= half[63:32];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= '0;
      replay_count <= '0;
    end else if (decide) begin
      expected <= chosen_oldest;
    end else if (record_pop) begin
      expected <= expected + 32'd1;
      replay_count <= replay_count + 32'd1;
    end
  end

  assign record_data = head;
  assign record_seq = expected;

  // the crc of the record is computed by the append sequencer's unit
  assign record_check = header_valid & (fifo_count != 2'd0) & ~crc_started;


  // sequence state handed to the rest of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_load <= 1'b0;
      oldest_load <= 1'b0;
      newer_load <= 1'b0;
    end else begin
      seq_load <= ((state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT)) & start_empty
                | (replay_mode & records_phase & stop);
      oldest_load <= ((state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT)) & start_empty
                   | (decide & (slot0_valid | slot1_valid));
      newer_load <= ((state == STATE_IDLE) | (state == STATE_NO_CHECKPOINT)) & start_empty
                  | (decide & (slot0_valid | slot1_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (start_empty) begin
      seq_load_value <= first_seq;
      oldest_load_value <= first_seq;
      newer_value <= 1'b1;
    end else if (decide) begin
      oldest_load_value <= chosen_oldest;
      newer_value <= choose_slot1;
    end else begin
      seq_load_value <= expected;
    end
  end

  // Clearing. An empty start first zeroes both checkpoint slots, then invalidates every header beat,
  // then writes both slots, so a power loss part way leaves no valid checkpoint of the old session.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_issued <= '0;
      clear_taken <= '0;
      clear_checkpoints <= 1'b0;
      clear_first <= '0;
      clear_odd <= 1'b0;
    end else if (state != STATE_CLEAR) begin
      clear_issued <= '0;
      clear_taken <= '0;
      if (start_empty) begin
        clear_checkpoints <= 1'b1;
        clear_first <= '0;
        clear_odd <= 1'b0;
      end else begin
        clear_checkpoints <= 1'b0;
        clear_first <= expected[11:1];
        clear_odd <= expected[0];
      end
    end else begin
      if (clear_grant) begin
        clear_issued <= clear_issued + 12'd1;
      end
      if (clear_accepted) begin
        clear_taken <= clear_taken + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_empty) begin
      clear_seq <= first_seq;
    end
  end

  assign clear_total = clear_checkpoints ? 12'd2052 : (clear_odd ? 12'd1025 : 12'd1024);
  assign clear_valid = (state == STATE_CLEAR) & ~failed & (clear_issued != clear_total);
  assign clear_fields = {16'd0, CHECKPOINT_MAGIC, clear_seq, clear_seq};
  assign clear_header = clear_checkpoints ? clear_issued[10:0] - 11'd2 : clear_issued[10:0];

  always_comb begin
    if (clear_checkpoints && clear_issued < 12'd2) begin
      clear_addr = {ring_base, 2'b11, 10'd0, clear_issued[0]};
      clear_line = '0;
      clear_be = '1;
    end else if (clear_checkpoints && clear_issued >= 12'd2050) begin
      clear_addr = {ring_base, 2'b11, 10'd0, clear_issued[0]};
      clear_line = {384'd0, crc_checkpoint(clear_fields), clear_fields};
      clear_be = '1;
    end else begin
      clear_addr = {ring_base, 2'b10, clear_first + clear_header};
      clear_line = '0;
      clear_be = (clear_odd && clear_issued == 12'd0) ? {{32{1'b1}}, 32'd0} : '1;
    end
  end

endmodule
