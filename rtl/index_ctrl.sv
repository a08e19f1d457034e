module index_ctrl
  import wpq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,

  // lookup read, result in the following cycle
  input  logic                   lookup_read,
  input  logic [BUCKET_BITS-1:0] lookup_bucket,
  output logic                   lookup_block,
  output logic [SLOT_BITS-1:0]   lookup_newest,
  output logic [COUNT_BITS-1:0]  lookup_count,

  // append read of the head's bucket, then allocation
  input  logic                   append_read,
  input  logic [BUCKET_BITS-1:0] append_bucket,
  output logic                   append_room,
  output logic                   append_word_ready,
  output logic [SLOT_BITS-1:0]   append_prev,
  output logic                   append_block,
  input  logic                   append_alloc,
  input  logic [SLOT_BITS-1:0]   append_slot,

  // retirement
  input  logic                   retire_valid,
  input  logic [BUCKET_BITS-1:0] retire_bucket
);

  logic                   reset;
  logic                   init_active;
  logic [7:0]             init_addr;

  logic                   append_reading;
  logic                   held_valid;
  logic [BUCKET_BITS-1:0] held_bucket;
  logic [19:0]            held_word;
  logic [19:0]            append_word;
  logic [19:0]            update_word;

  logic                   pending_valid;
  logic [7:0]             pending_addr;
  logic [19:0]            pending_word;
  logic [BUCKET_BITS-1:0] lookup_bucket_q;
  logic [19:0]            lookup_word;

  logic                   index0_ce;
  logic                   index0_we;
  logic [7:0]             index0_addr;
  logic [31:0]            index0_wdata;
  logic [31:0]            index0_rdata;
  logic                   index1_ce;
  logic                   index1_we;
  logic [7:0]             index1_addr;
  logic [31:0]            index1_wdata;
  logic [31:0]            index1_rdata;

  logic [COUNT_BITS-1:0]  count [512];

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // clear both macros after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hff) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // append side
  assign append_word = append_reading ? index0_rdata[19:0] : held_word;
  assign append_word_ready = append_reading | held_valid;
  assign append_prev = held_bucket[0] ? append_word[19:10] : append_word[9:0];
  assign append_block = pending_valid;

  always_comb begin
    update_word = append_word;
    if (held_bucket[0]) begin
      update_word[19:10] = append_slot;
    end else begin
      update_word[9:0] = append_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      append_reading <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      append_reading <= append_read;
      if (append_alloc || append_read) begin
        held_valid <= 1'b0;
      end else if (append_reading) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_bucket <= '0;
    end else if (append_read) begin
      held_bucket <= append_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (append_reading) begin
      held_word <= index0_rdata[19:0];
    end
  end

  // room in the head's bucket, registered off the allocation path
  always_ff @(posedge clk) begin
    if (reset) begin
      append_room <= 1'b0;
    end else begin
      append_room <= count[append_bucket] < COUNT_BITS'(BUCKET_LIMIT);
    end
  end

  // append macro with append reads, append writes and the clear
  assign index0_ce = init_active | append_read | append_alloc;
  assign index0_we = init_active | append_alloc;
  assign index0_addr = init_active ? init_addr : (append_alloc ? held_bucket[8:1] : append_bucket[8:1]);
  assign index0_wdata = init_active ? 32'd0 : {12'd0, update_word};

  sram_256x32 u_index0 (
    .clk   (clk),
    .ce    (index0_ce),
    .we    (index0_we),
    .addr  (index0_addr),
    .wdata (index0_wdata),
    .rdata (index0_rdata)
  );

  // lookup macro, where a lookup read comes first and an allocation that meets one waits a cycle
  assign index1_ce = init_active | lookup_read | pending_valid | append_alloc;
  assign index1_we = init_active | (~lookup_read & (pending_valid | append_alloc));

  always_comb begin
    if (init_active) begin
      index1_addr = init_addr;
      index1_wdata = 32'd0;
    end else if (lookup_read) begin
      index1_addr = lookup_bucket[8:1];
      index1_wdata = {12'd0, pending_word};
    end else if (pending_valid) begin
      index1_addr = pending_addr;
      index1_wdata = {12'd0, pending_word};
    end else begin
      index1_addr = held_bucket[8:1];
      index1_wdata = {12'd0, update_word};
    end
  end

  sram_256x32 u_index1 (
    .clk   (clk),
    .ce    (index1_ce),
    .we    (index1_we),
    .addr  (index1_addr),
    .wdata (index1_wdata),
    .rdata (index1_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      pending_valid <= 1'b0;
      lookup_block <= 1'b0;
    end else begin
      if (append_alloc && lookup_read) begin
        pending_valid <= 1'b1;
      end else if (pending_valid && !lookup_read) begin
        pending_valid <= 1'b0;
      end
      lookup_block <= append_alloc & lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_addr <= '0;
    end else if (append_alloc && lookup_read) begin
      pending_addr <= held_bucket[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (append_alloc && lookup_read) begin
      pending_word <= update_word;
    end
  end

  // lookup result with the waiting write forwarded
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_bucket_q <= '0;
    end else if (lookup_read) begin
      lookup_bucket_q <= lookup_bucket;
    end
  end

  assign lookup_word = (pending_valid && pending_addr == lookup_bucket_q[8:1]) ? pending_word : index1_rdata[19:0];
  assign lookup_newest = lookup_bucket_q[0] ? lookup_word[19:10] : lookup_word[9:0];
  assign lookup_count = count[lookup_bucket_q];

  // live counts
  for (genvar i = 0; i < 512; i++) begin : g_count
    logic increment;
    logic decrement;

    assign increment = append_alloc & (held_bucket == i[8:0]);
    assign decrement = retire_valid & (retire_bucket == i[8:0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[i] <= '0;
      end else if (increment != decrement) begin
        count[i] <= increment ? count[i] + 4'd1 : count[i] - 4'd1;
      end
    end
  end

  logic unused;
  assign unused = ^{index0_rdata[31:20], index1_rdata[31:20]};

endmodule
