package wpq_pkg;

  localparam int ADDR_BITS = 34;
  localparam int LINE_BITS = 512;
  localparam int MASK_BITS = 64;
  localparam int SLOT_BITS = 10;
  localparam int ROW_BITS = 8;
  localparam int BUCKET_BITS = 9;
  localparam int COUNT_BITS = 4;
  localparam int SEQ_BITS = 32;
  localparam int SEQ_LOW_BITS = 19;
  localparam int BUCKET_LIMIT = 8;

  // metadata word, 128 bits
  typedef struct packed {
    logic [ADDR_BITS-1:0]    tag;
    logic [MASK_BITS-1:0]    mask;
    logic [SLOT_BITS-1:0]    prev;
    logic                    poison;
    logic [SEQ_LOW_BITS-1:0] seq;
  } meta_t;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [ADDR_BITS-1:0] addr);
    logic [BUCKET_BITS-1:0] fold;
    fold = addr[8:0] ^ addr[17:9] ^ addr[26:18] ^ {2'b00, addr[33:27]};
    return fold;
  endfunction

  // reflected crc-32, polynomial 04c11db7, message bits taken from bit 0 up
  localparam logic [31:0] CRC_POLY = 32'hedb88320;
  localparam int RECORD_BITS = 648;
  localparam int RECORD_HALF = 324;
  localparam int CHECKPOINT_BITS = 96;

  // the crc is linear, so each output bit is the parity of a fixed set of message bits
  function automatic logic [31:0] crc_shift(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? CRC_POLY : 32'd0);
  endfunction

  function automatic logic [31:0][RECORD_BITS-1:0] crc_record_masks();
    logic [31:0][RECORD_BITS-1:0] masks;
    logic [31:0]                  column;
    column = CRC_POLY;
    for (int k = RECORD_BITS - 1; k >= 0; k--) begin
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
      column = crc_shift(column);
    end
    return masks;
  endfunction

  function automatic logic [31:0][CHECKPOINT_BITS-1:0] crc_checkpoint_masks();
    logic [31:0][CHECKPOINT_BITS-1:0] masks;
    logic [31:0]                      column;
    column = CRC_POLY;
    for (int k = CHECKPOINT_BITS - 1; k >= 0; k--) begin
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
      column = crc_shift(column);
    end
    return masks;
  endfunction

  // initial value carried through the message length, final inversion included
  function automatic logic [31:0] crc_offset(input int length);
    logic [31:0] value;
    value = 32'hffffffff;
    for (int k = 0; k < length; k++) begin
      value = crc_shift(value);
    end
    return ~value;
  endfunction

  localparam logic [31:0][RECORD_BITS-1:0] RECORD_MASKS = crc_record_masks();
  localparam logic [31:0] RECORD_OFFSET = crc_offset(RECORD_BITS);
  localparam logic [31:0][CHECKPOINT_BITS-1:0] CHECKPOINT_MASKS = crc_checkpoint_masks();
  localparam logic [31:0] CHECKPOINT_OFFSET = crc_offset(CHECKPOINT_BITS);

  // checkpoint crc over bytes 0 to 11
  function automatic logic [31:0] crc_checkpoint(input logic [CHECKPOINT_BITS-1:0] bits);
    logic [31:0] parity;
    for (int j = 0; j < 32; j++) begin
      parity[j] = ^(bits & CHECKPOINT_MASKS[j]);
    end
    return parity ^ CHECKPOINT_OFFSET;
  endfunction

  localparam logic [15:0] HEADER_MAGIC = 16'h5750;
  localparam logic [15:0] CHECKPOINT_MAGIC = 16'h434b;

endpackage
