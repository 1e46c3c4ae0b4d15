// Instruction register, head registers and the decode stage that feeds the banks.
module kv_decoder
  import kv_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [INSTR_BITS-1:0]                   instr_word,
  input  logic                                    config_take,
  input  logic [HEADS-1:0][CONFIG_FIELD_BITS-1:0] config_fields,
  output decode_t                                 decode
);

  // INSTRUCTION REGISTER
  instruction_t instruction;

  always_ff @(posedge clk) begin
    if (reset) begin
      instruction <= '0;
    end else begin
      instruction.append_enable <= instr_word[APPEND_ENABLE_BIT];
      instruction.append_head <= instr_word[APPEND_HEAD_LSB +: HEAD_BITS];
      instruction.read_op <= read_op_t'(instr_word[READ_OP_LSB +: 2]);
      instruction.read_head <= instr_word[READ_HEAD_LSB +: HEAD_BITS];
      instruction.read_offset <= instr_word[READ_OFFSET_LSB +: ADDR_BITS];
      instruction.read_chunk <= instr_word[READ_CHUNK_LSB +: BANK_BITS];
      instruction.read_tag <= instr_word[READ_TAG_LSB +: READ_TAG_BITS];
    end
  end

  // HEAD REGISTERS
  logic [BASE_BITS-1:0]    head_base    [HEADS];
  logic [LENGTH_BITS-1:0]  head_length  [HEADS];
  logic [POINTER_BITS-1:0] head_pointer [HEADS];

  // CONFIGURATION FIELDS
  logic [HEADS-1:0]        config_update;
  logic [BASE_BITS-1:0]    config_base    [HEADS];
  logic [LENGTH_BITS-1:0]  config_length  [HEADS];
  logic [POINTER_BITS-1:0] config_pointer [HEADS];
  logic [HEADS-1:0]        config_pointer_kept;

  for (genvar head = 0; head < HEADS; head++) begin : g_config
    assign config_update[head] = config_fields[head][CONFIG_UPDATE_BIT];
    assign config_base[head] = config_fields[head][CONFIG_BASE_LSB +: BASE_BITS];
    assign config_length[head] = config_fields[head][CONFIG_LENGTH_LSB +: LENGTH_BITS];
    assign config_pointer[head] = config_fields[head][CONFIG_POINTER_LSB +: POINTER_BITS];

    // A pointer outside the loaded region, or on a disabled head, loads as 0.
    assign config_pointer_kept[head] = (config_length[head] != '0) && (config_length[head] <= LENGTH_BITS'(MAX_LENGTH)) && ({1'b0, config_pointer[head]} < {config_length[head], BLOCK_BITS'(0)});
  end

  // APPEND DECODE
  logic [BASE_BITS-1:0]    append_base;
  logic [LENGTH_BITS-1:0]  append_length;
  logic [POINTER_BITS-1:0] append_pointer;
  logic                    append_head_enabled;
  logic [POINTER_BITS:0]   append_pointer_plus_one;
  logic [POINTER_BITS-1:0] append_pointer_next;
  logic                    append_advance;
  logic                    append_dropped;
  logic                    append_accepted;
  logic [ADDR_BITS-1:0]    append_address;
  logic [BANK_BITS-1:0]    append_rotation;

  assign append_base = head_base[instruction.append_head];
  assign append_length = head_length[instruction.append_head];
  assign append_pointer = head_pointer[instruction.append_head];
  assign append_head_enabled = (append_length != '0) && (append_length <= LENGTH_BITS'(MAX_LENGTH));

  assign append_pointer_plus_one = {1'b0, append_pointer} + 1'b1;
  assign append_pointer_next = (append_pointer_plus_one >= {append_length, BLOCK_BITS'(0)}) ? '0 : append_pointer_plus_one[POINTER_BITS-1:0];

  // A packet at the west pins in this cycle reloads its heads, and an append to one of them is dropped.
  // Only the append flag sees the drop, to keep the late packet detection off the pointer and rotation
  // paths. The load wins over the advance anyway, and a dropped append writes nothing.
  assign append_advance = instruction.append_enable & append_head_enabled;
  assign append_dropped = config_take & config_update[instruction.append_head];
  assign append_accepted = append_advance & ~append_dropped;

  assign append_address = {append_base, BLOCK_BITS'(0)} + append_pointer;
  assign append_rotation = append_pointer[BANK_BITS-1:0];

  // GROUP MODULO
  // A table of x mod n over the few region sizes, since a divider would take most of the cycle.
  // A head of length 0 gets 0, and its read is void anyway.
  function automatic logic [GROUP_BITS-1:0] group_modulo(
    input logic [REGION_GROUP_BITS-1:0] group,
    input logic [REGION_GROUP_BITS-1:0] groups
  );
    group_modulo = '0;
    for (int size = 1; size < 2 ** REGION_GROUP_BITS; size++) begin
      if (groups == REGION_GROUP_BITS'(size)) begin
        group_modulo = GROUP_BITS'(group % REGION_GROUP_BITS'(size));
      end
    end
  endfunction

  // READ DECODE
  logic [BASE_BITS-1:0]         read_base;
  logic [LENGTH_BITS-1:0]       read_length;
  logic                         read_head_enabled;
  logic                         read_accepted;
  logic                         read_window;
  logic [REGION_GROUP_BITS-1:0] region_groups;
  logic [GROUP_BITS-1:0]        base_group;
  logic [GROUP_BITS-1:0]        offset_group;
  logic [GROUP_BITS-1:0]        first_group;
  logic [REGION_GROUP_BITS-1:0] offset_group_plus_one;
  logic [GROUP_BITS-1:0]        second_group;
  logic [BANK_BITS-1:0]         read_offset_low;
  logic [BANK_BITS-1:0]         read_rotation;
  logic [BANK_BITS-1:0]         entry_rotation;

  assign read_base = head_base[instruction.read_head];
  assign read_length = head_length[instruction.read_head];
  assign read_head_enabled = (read_length != '0) && (read_length <= LENGTH_BITS'(MAX_LENGTH));
  assign read_window = instruction.read_op == READ_WINDOW;
  assign read_accepted = read_head_enabled & ((instruction.read_op == READ_ROW) | read_window);

  // Group numbers count NUM_BANKS rows, so a block holds 16 / NUM_BANKS groups.
  assign region_groups = REGION_GROUP_BITS'(read_length) << (BLOCK_BITS - BANK_BITS);
  assign base_group = GROUP_BITS'(read_base) << (BLOCK_BITS - BANK_BITS);
  assign offset_group = instruction.read_offset[ADDR_BITS-1:BANK_BITS];

  // Both groups come from the table at once, rather than one after the other, to keep the decode stage short.
  assign offset_group_plus_one = REGION_GROUP_BITS'(offset_group) + 1'b1;
  assign first_group = group_modulo(REGION_GROUP_BITS'(offset_group), region_groups);
  assign second_group = group_modulo(offset_group_plus_one, region_groups);

  assign read_offset_low = instruction.read_offset[BANK_BITS-1:0];
  assign read_rotation = read_window ? read_offset_low + instruction.read_chunk : read_offset_low;

  // Only a slot that is both appended and read needs its lanes turned before entry.
  assign entry_rotation = (append_advance & read_accepted) ? read_rotation - append_rotation : '0;

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      decode <= '0;
    end else begin
      decode.drop <= instruction.read_op == READ_DROP;
      decode.bank.read <= read_accepted;
      decode.bank.window <= read_accepted & read_window;
      decode.bank.read_group <= base_group + first_group;
      decode.bank.read_next_group <= base_group + second_group;
      decode.bank.read_offset <= read_offset_low;
      decode.bank.read_chunk <= instruction.read_chunk;
      decode.bank.read_rotation <= read_rotation;
      decode.bank.append_rotation <= append_rotation;
      decode.bank.append_address <= append_address;
      decode.append <= append_accepted;
      decode.entry_rotation <= entry_rotation;
      decode.read_tag <= instruction.read_tag;
    end
  end

  // HEAD UPDATE
  // A load takes priority over a pointer advance on the same edge.
  for (genvar head = 0; head < HEADS; head++) begin : g_head
    always_ff @(posedge clk) begin
      if (reset) begin
        head_base[head] <= BASE_BITS'(2 * head);
        head_length[head] <= LENGTH_BITS'(2);
        head_pointer[head] <= '0;
      end else if (config_take & config_update[head]) begin
        head_base[head] <= config_base[head];
        head_length[head] <= config_length[head];
        head_pointer[head] <= config_pointer_kept[head] ? config_pointer[head] : '0;
      end else if (append_advance && (instruction.append_head == HEAD_BITS'(head))) begin
        head_pointer[head] <= append_pointer_next;
      end
    end
  end

endmodule
