// Sizes, instruction fields and pipeline records shared by the slice's units.
package kv_pkg;

  // SIZING
`ifdef KV_NUM_BANKS
  localparam int NUM_BANKS = `KV_NUM_BANKS;
`else
  localparam int NUM_BANKS = 16;
`endif
  localparam int WORD_BITS = 1024;
  localparam int LANE_BITS = WORD_BITS / NUM_BANKS;
  localparam int LANE_BYTES = LANE_BITS / 8;
  localparam int MACRO_BITS = 64;
  localparam int MACROS_PER_BANK = LANE_BITS / MACRO_BITS;
  localparam int ROWS = 128;
  localparam int ADDR_BITS = $clog2(ROWS);
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SEGMENT_BANKS = NUM_BANKS / 2;
  localparam int BLOCK_ROWS = 16;
  localparam int BLOCK_BITS = $clog2(BLOCK_ROWS);
  localparam int HEADS = 4;
  localparam int HEAD_BITS = $clog2(HEADS);
  localparam int TAG_BITS = 8;
  localparam int READ_TAG_BITS = 7;
  localparam int INSTR_BITS = 32;
  localparam int SCAN_CHAINS = 8;

  // HEAD REGISTERS
  localparam int BASE_BITS = 3;
  localparam int LENGTH_BITS = 4;
  localparam int POINTER_BITS = 7;
  localparam int MAX_LENGTH = 8;

  // A group is NUM_BANKS consecutive rows, one in each bank.
  localparam int GROUP_BITS = ADDR_BITS - BANK_BITS;
  localparam int REGION_GROUP_BITS = LENGTH_BITS + BLOCK_BITS - BANK_BITS;

  // CLOCK GATE GROUPS
  localparam int GATE_GROUP_BITS = 64;
  localparam int GATE_GROUPS = WORD_BITS / GATE_GROUP_BITS;
  localparam int GATE_LANE_BITS = GATE_GROUP_BITS / NUM_BANKS;

  // INSTRUCTION FIELDS
  localparam int APPEND_ENABLE_BIT = 31;
  localparam int APPEND_HEAD_LSB = 29;
  localparam int READ_OP_LSB = 27;
  localparam int READ_HEAD_LSB = 25;
  localparam int READ_OFFSET_LSB = 18;
  localparam int READ_CHUNK_LSB = 14;
  localparam int READ_TAG_LSB = 7;

  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_ROW = 2'd1,
    READ_WINDOW = 2'd2,
    READ_DROP = 2'd3
  } read_op_t;

  // CONFIGURATION FIELDS
  // Head h is at bit 64h for both bank counts, which is lane h only with 16 banks.
  localparam int CONFIG_HEAD_STRIDE = 64;
  localparam int CONFIG_FIELD_BITS = 16;
  localparam int CONFIG_UPDATE_BIT = 0;
  localparam int CONFIG_BASE_LSB = 1;
  localparam int CONFIG_LENGTH_LSB = 4;
  localparam int CONFIG_POINTER_LSB = 8;

  // PIPELINE RECORDS
  typedef struct packed {
    logic                     append_enable;
    logic [HEAD_BITS-1:0]     append_head;
    read_op_t                 read_op;
    logic [HEAD_BITS-1:0]     read_head;
    logic [ADDR_BITS-1:0]     read_offset;
    logic [BANK_BITS-1:0]     read_chunk;
    logic [READ_TAG_BITS-1:0] read_tag;
  } instruction_t;

  typedef struct packed {
    logic                  read;
    logic                  window;
    logic [GROUP_BITS-1:0] read_group;       // group holding offset o
    logic [GROUP_BITS-1:0] read_next_group;  // following group, wrapped in the region
    logic [BANK_BITS-1:0]  read_offset;      // o mod NUM_BANKS
    logic [BANK_BITS-1:0]  read_chunk;       // c mod NUM_BANKS
    logic [BANK_BITS-1:0]  read_rotation;
    logic [BANK_BITS-1:0]  append_rotation;
    logic [ADDR_BITS-1:0]  append_address;
  } bank_command_t;

  // drop is the most significant field, so that the earlier fields keep their bit numbers.
  typedef struct packed {
    logic                     drop;
    bank_command_t            bank;
    logic                     append;
    logic [BANK_BITS-1:0]     entry_rotation;
    logic [READ_TAG_BITS-1:0] read_tag;
  } decode_t;

endpackage
