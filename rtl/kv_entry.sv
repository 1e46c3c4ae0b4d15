// Entry station with the lane rotator, packet handling and the E0 register at the west edge.
module kv_entry
  import kv_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic [WORD_BITS-1:0] stream_in_data,
  input  logic                 stream_in_valid,
  input  logic [TAG_BITS-1:0]  stream_in_tag,
  input  decode_t              decode,
  output logic                 config_take,
  output logic                 write_request,
  output logic [WORD_BITS-1:0] word,
  output logic                 slot_valid,
  output logic                 read,
  output logic                 window,
  output logic                 write_enable,
  output logic                 out_valid,
  output logic [TAG_BITS-1:0]  out_tag
);

  // ENTRY ROTATOR
  // Lane j after the rotator holds input lane (j + entry_rotation) mod NUM_BANKS.
  logic [BANK_BITS:0][NUM_BANKS-1:0][LANE_BITS-1:0] rotate_level;

  assign rotate_level[0] = stream_in_data;

  for (genvar level = 0; level < BANK_BITS; level++) begin : g_level
    for (genvar lane = 0; lane < NUM_BANKS; lane++) begin : g_lane
      localparam int SOURCE_LANE = (lane + (1 << level)) % NUM_BANKS;

      assign rotate_level[level+1][lane] = decode.entry_rotation[level] ? rotate_level[level][SOURCE_LANE] : rotate_level[level][lane];
    end
  end

  // SLOT OWNERSHIP
  logic                     owned_read;
  logic                     owned_append;
  logic                     owned_drop;
  logic [READ_TAG_BITS-1:0] read_tag;

  assign owned_read = decode.bank.read;
  assign owned_append = decode.append;
  assign owned_drop = decode.drop;
  assign read_tag = decode.read_tag;

  // E0 DATA
  logic word_enable;

  assign word_enable = stream_in_valid | owned_read | reset;

  kv_word_register word_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (word_enable),
    .d      (rotate_level[BANK_BITS]),
    .q      (word)
  );

  // PACKET DETECTION
  logic                packet;
  logic [TAG_BITS-2:0] hop_count;

  assign packet = stream_in_valid & stream_in_tag[TAG_BITS-1];
  assign hop_count = stream_in_tag[TAG_BITS-2:0];
  assign config_take = packet & (hop_count == '0);

  // OUTGOING VALID AND TAG
  // An instruction that owns the slot overrides whatever the slot carried. A drop clears the slot as an
  // append does, and leaves the write and the packet's head load as they are.
  logic                passed;
  logic [TAG_BITS-1:0] passed_tag;
  logic                next_valid;
  logic [TAG_BITS-1:0] next_tag;

  assign passed = stream_in_valid & ~config_take & ~owned_append & ~owned_drop;
  assign passed_tag = stream_in_tag[TAG_BITS-1] ? {1'b1, hop_count - 1'b1} : stream_in_tag;
  assign next_valid = owned_read | passed;
  assign next_tag = owned_read ? {1'b0, read_tag} : (passed ? passed_tag : '0);

  assign write_request = owned_append & stream_in_valid;

  // E0 CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      read <= 1'b0;
      window <= 1'b0;
      write_enable <= 1'b0;
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      slot_valid <= stream_in_valid;
      read <= owned_read;
      window <= decode.bank.window;
      write_enable <= write_request;
      out_valid <= next_valid;
      out_tag <= next_tag;
    end
  end

endmodule
