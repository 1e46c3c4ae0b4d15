`timescale 1ns/1ps

package kv_slice_model_pkg;

  // SIZES
`ifdef KV_NUM_BANKS
  localparam int NUM_BANKS = `KV_NUM_BANKS;
`else
  localparam int NUM_BANKS = 16;
`endif
  localparam int WORD_BITS = 1024;
  localparam int ROWS = 128;
  localparam int BLOCK_ROWS = 16;
  localparam int HEADS = 4;
  localparam int CHUNK_BITS = WORD_BITS / NUM_BANKS;
  localparam int CHUNK_ELEMENTS = CHUNK_BITS / 8;

  // LATENCIES
  localparam int SLOT_DELAY = 2;        // instruction to its slot at the west pins
  localparam int STREAM_LATENCY = 3;
  localparam int READ_LATENCY = SLOT_DELAY + STREAM_LATENCY;
  localparam int RESET_DELAY = 2;       // rst_n to internal reset

  localparam int READ_NONE = 0;
  localparam int READ_ROW = 1;
  localparam int READ_WINDOW = 2;
  localparam int READ_DROP = 3;

  typedef bit [WORD_BITS-1:0] word_t;

  typedef struct packed {
    bit [2:0] base;
    bit [3:0] length;
    bit [6:0] pointer;
  } head_t;

  typedef struct packed {
    bit       present;          // survived the reset up to decode
    bit       append;           // append to an enabled head
    bit [1:0] append_head;
    bit [6:0] append_row;
    bit       append_dropped;   // head loaded on the same edge
    bit [1:0] read_op;          // READ_NONE when the head is disabled
    bit       drop;
    head_t    read_regs;
    bit [6:0] read_offset;
    bit [3:0] read_chunk;
    bit [6:0] read_tag;
  } decoded_t;

  typedef struct packed {
    bit       dropped;
    bit       valid;
    bit [7:0] tag;
    bit       new_data;
    bit       is_read;
    bit       is_packet;
    word_t    data;
    word_t    known;
  } result_t;

  typedef struct packed {
    bit       judge;            // outputs are defined by the reset history
    bit       valid;
    bit [7:0] tag;
    bit       is_read;
    bit       is_packet;        // forwarded configuration packet
    word_t    data;
    word_t    known;            // data bits that must match
  } prediction_t;

  // FIELD HELPERS
  function automatic bit [31:0] make_instr(bit append_enable, int append_head, int read_op,
                                           int read_head, int offset, int chunk, int read_tag);
    bit [31:0] word;
    word = '0;
    word[31] = append_enable;
    word[30:29] = append_head[1:0];
    word[28:27] = read_op[1:0];
    word[26:25] = read_head[1:0];
    word[24:18] = offset[6:0];
    word[17:14] = chunk[3:0];
    word[13:7] = read_tag[6:0];
    return word;
  endfunction

  function automatic word_t set_config(word_t data, int head, int base, int length, int pointer);
    word_t result;
    result = data;
    result[64*head +: 15] = {pointer[6:0], length[3:0], base[2:0], 1'b1};
    return result;
  endfunction

  function automatic word_t clear_config(word_t data, int head);
    word_t result;
    result = data;
    result[64*head] = 1'b0;
    return result;
  endfunction

  function automatic bit head_enabled(head_t head);
    return head.length >= 1 && head.length <= 8;
  endfunction

  function automatic int region_rows(head_t head);
    return BLOCK_ROWS * int'(head.length);
  endfunction

  function automatic int memory_row(head_t head, int region_row);
    return (BLOCK_ROWS * int'(head.base) + region_row) % ROWS;
  endfunction

  function automatic head_t reset_head(int index);
    head_t head;
    head.base = 3'(2 * index);
    head.length = 4'd2;
    head.pointer = 7'd0;
    return head;
  endfunction

  function automatic head_t load_head(bit [15:0] field);
    head_t head;
    head.base = field[3:1];
    head.length = field[7:4];
    head.pointer = field[14:8];
    if (!head_enabled(head) || int'(head.pointer) >= region_rows(head))
      head.pointer = '0;
    return head;
  endfunction

  // MODEL OF ONE SLICE
  class kv_slice_model;

    string name;
    head_t heads [HEADS];
    word_t memory_data [ROWS];
    word_t memory_known [ROWS];

    int cycle;
    int first_reset;
    bit reset_low [16];           // rst_n low, by cycle mod 16
    bit [31:0] instr_reg;         // presented in the cycle before
    decoded_t decoded [8];        // by owned slot cycle mod 8
    result_t results [8];         // by east cycle mod 8
    word_t out_data;
    word_t out_known;
    bit previous_write;
    int previous_write_row;

    // observations of the last step
    prediction_t pred;
    bit west_packet;
    bit west_taken;
    bit slot_written;

    // counters
    int packets_taken;
    int packets_forwarded;
    int appends_written;
    int reads_done;
    int drops_done;
    int words_dropped;
    int errors;

    function new(string name);
      this.name = name;
      for (int h = 0; h < HEADS; h++) heads[h] = reset_head(h);
      for (int r = 0; r < ROWS; r++) begin
        memory_data[r] = '0;
        memory_known[r] = '0;
      end
      for (int i = 0; i < 16; i++) reset_low[i] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        decoded[i] = '0;
        results[i] = '0;
        results[i].dropped = 1'b1;
      end
      cycle = 0;
      first_reset = -1;
      instr_reg = '0;
      out_data = '0;
      out_known = '0;
      previous_write = 1'b0;
      previous_write_row = 0;
      pred = '0;
      west_packet = 1'b0;
      west_taken = 1'b0;
      slot_written = 1'b0;
      packets_taken = 0;
      packets_forwarded = 0;
      appends_written = 0;
      reads_done = 0;
      drops_done = 0;
      words_dropped = 0;
      errors = 0;
    endfunction

    // Cycles before the first step count as reset, since nothing is known about them.
    function bit rst_low_at(int c);
      if (c < 0) return 1'b1;
      return reset_low[c % 16];
    endfunction

    function bit internal_reset(int c);
      return rst_low_at(c - RESET_DELAY);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 5) $display("%s: model check failed at cycle %0d: %s", name, cycle, message);
    endfunction

    // One rising edge. Inputs are those presented in the current cycle, and pred
    // holds the outputs that the slice must show in this cycle.
    function void step(bit rst_n, bit [31:0] instr, bit in_valid, bit [7:0] in_tag, word_t in_data);
      int c;
      c = cycle;
      reset_low[c % 16] = !rst_n;
      if (!rst_n && first_reset < 0) first_reset = c;

      predict(c);
      process_slot(c, in_valid, in_tag, in_data);
      decode(c);
      end_of_cycle(c, in_valid, in_tag, in_data);

      instr_reg = instr;
      cycle++;
    endfunction

    // EAST PORT
    function void predict(int v);
      result_t r;
      r = results[v % 8];
      pred = '0;
      if (r.dropped) begin
        out_known = '0;
      end else begin
        pred.valid = r.valid;
        pred.tag = r.tag;
        pred.is_read = r.is_read;
        pred.is_packet = r.is_packet;
        if (r.new_data) begin
          out_data = r.data;
          out_known = r.known;
        end
      end
      if (rst_low_at(v - 1) || rst_low_at(v - 2)) out_known = '0;
      pred.data = out_data;
      pred.known = out_known;
      pred.judge = first_reset >= 0 && v >= first_reset + RESET_DELAY + 1;
    endfunction

    // READS
    function void read_memory(decoded_t d, output word_t data, output word_t known);
      int span;
      int row;
      int chunk;
      span = region_rows(d.read_regs);
      data = '0;
      known = '0;
      if (int'(d.read_op) == READ_ROW) begin
        row = memory_row(d.read_regs, int'(d.read_offset) % span);
        data = memory_data[row];
        known = memory_known[row];
        if (previous_write && previous_write_row == row) known = '0;
      end else begin
        chunk = int'(d.read_chunk) % NUM_BANKS;
        for (int k = 0; k < NUM_BANKS; k++) begin
          row = memory_row(d.read_regs, (int'(d.read_offset) + k) % span);
          for (int e = 0; e < CHUNK_ELEMENTS; e++) begin
            data[8 * (NUM_BANKS * e + k) +: 8] = memory_data[row][chunk * CHUNK_BITS + 8 * e +: 8];
            if (!(previous_write && previous_write_row == row))
              known[8 * (NUM_BANKS * e + k) +: 8] = memory_known[row][chunk * CHUNK_BITS + 8 * e +: 8];
          end
        end
      end
    endfunction

    // SLOT AT THE WEST PINS
    function void process_slot(int c, bit in_valid, bit [7:0] in_tag, word_t in_data);
      decoded_t d;
      result_t r;
      bit passed;
      bit effective;
      bit do_read;
      bit do_append;
      bit do_drop;
      bit packet;
      bit hop_zero;
      word_t read_data;
      word_t read_known;

      d = decoded[c % 8];
      passed = !internal_reset(c) && !internal_reset(c + 1) && !internal_reset(c + 2);
      effective = passed && d.present;
      do_read = effective && int'(d.read_op) != READ_NONE;
      do_append = effective && d.append && !d.append_dropped;
      do_drop = effective && d.drop;
      packet = in_valid && in_tag[7];
      hop_zero = packet && in_tag[6:0] == 7'd0;
      west_packet = packet;
      west_taken = hop_zero;

      if (do_read) read_memory(d, read_data, read_known);

      slot_written = do_append && in_valid;
      if (slot_written) begin
        memory_data[d.append_row] = in_data;
        memory_known[d.append_row] = '1;
        appends_written++;
      end

      // A reset that meets the slot between the two bank segments leaves the row half written.
      if (d.present && d.append && !d.append_dropped && in_valid &&
          !internal_reset(c) && !internal_reset(c + 1) && internal_reset(c + 2))
        memory_known[d.append_row] = '0;

      previous_write = slot_written;
      previous_write_row = int'(d.append_row);

      r = '0;
      if (!passed) begin
        r.dropped = 1'b1;
      end else if (do_read) begin
        r.valid = 1'b1;
        r.tag = {1'b0, d.read_tag};
        r.new_data = 1'b1;
        r.is_read = 1'b1;
        r.data = read_data;
        r.known = read_known;
        reads_done++;
      end else begin
        r.new_data = in_valid;
        r.data = in_data;
        r.known = '1;
        if (do_drop) begin
          drops_done++;
          if (in_valid) words_dropped++;
        end
        if (do_append || do_drop || hop_zero) begin
          r.valid = 1'b0;
          r.tag = '0;
        end else if (packet) begin
          r.valid = 1'b1;
          r.tag = {1'b1, in_tag[6:0] - 7'd1};
          r.is_packet = 1'b1;
          packets_forwarded++;
        end else begin
          r.valid = in_valid;
          r.tag = in_valid ? in_tag : 8'd0;
        end
      end
      results[(c + STREAM_LATENCY) % 8] = r;
    endfunction

    // DECODE
    function void decode(int c);
      decoded_t d;
      bit [31:0] word;
      head_t append_regs;
      head_t read_regs;
      int read_op;

      word = instr_reg;
      d = '0;
      d.present = !internal_reset(c - 1) && !internal_reset(c);
      if (d.present) begin
        append_regs = heads[word[30:29]];
        if (word[31] && head_enabled(append_regs)) begin
          d.append = 1'b1;
          d.append_head = word[30:29];
          d.append_row = 7'(memory_row(append_regs, int'(append_regs.pointer)));
        end
        read_op = int'(word[28:27]);
        d.drop = read_op == READ_DROP;
        read_regs = heads[word[26:25]];
        if ((read_op == READ_ROW || read_op == READ_WINDOW) && head_enabled(read_regs)) begin
          d.read_op = 2'(read_op);
          d.read_regs = read_regs;
          d.read_offset = word[24:18];
          d.read_chunk = word[17:14];
          d.read_tag = word[13:7];
        end
      end
      decoded[(c + 1) % 8] = d;
    endfunction

    // HEAD REGISTERS
    function void end_of_cycle(int c, bit in_valid, bit [7:0] in_tag, word_t in_data);
      decoded_t d;
      head_t head;
      int next_pointer;

      if (internal_reset(c)) begin
        for (int h = 0; h < HEADS; h++) heads[h] = reset_head(h);
        return;
      end

      d = decoded[(c + 1) % 8];
      if (d.append) begin
        head = heads[d.append_head];
        next_pointer = int'(head.pointer) + 1;
        if (next_pointer >= region_rows(head)) next_pointer = 0;
        head.pointer = 7'(next_pointer);
        heads[d.append_head] = head;
      end

      // The load wins over the advance, and the append that raced it is dropped.
      if (in_valid && in_tag[7] && in_tag[6:0] == 7'd0) begin
        packets_taken++;
        for (int h = 0; h < HEADS; h++) begin
          if (in_data[64 * h]) begin
            heads[h] = load_head(in_data[64 * h +: 16]);
            if (d.append && int'(d.append_head) == h) decoded[(c + 1) % 8].append_dropped = 1'b1;
          end
        end
      end

      for (int h = 0; h < HEADS; h++) begin
        if (head_enabled(heads[h]) ? int'(heads[h].pointer) >= region_rows(heads[h]) : heads[h].pointer != 0)
          fail($sformatf("write pointer of head %0d left its region (length %0d, pointer %0d)",
                         h, heads[h].length, heads[h].pointer));
      end
    endfunction

    // BENCH QUERIES
    function head_t head_state(int h);
      return heads[h];
    endfunction

    function bit row_known(int row);
      return memory_known[row] == '1;
    endfunction

  endclass

endpackage
