`timescale 1ns/1ps

interface kv_slice_ports (input bit clk);
  logic          rst_n;
  logic [1023:0] stream_in_data;
  logic          stream_in_valid;
  logic [7:0]    stream_in_tag;
  logic [1023:0] stream_out_data;
  logic          stream_out_valid;
  logic [7:0]    stream_out_tag;
  logic [31:0]   instr_word;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
endinterface

package kv_slice_bench_pkg;

  import kv_slice_model_pkg::*;

  class kv_slice_bench;

    // BENCH STATE
    virtual kv_slice_ports ports;
    kv_slice_model model;
    kv_slice_model downstream;       // next slice on the ring, fed from the east port

    string test_name;
    int    cycle;
    int    mismatches;
    int    judged_cycles;
    int    read_checks;              // read slots with some known data
    int    ring_errors;
    int    trace_from;               // cycles printed in full
    int    trace_to;
    int    downstream_expected;
    string failure;

    bit [31:0] plan_instr [int];
    bit        plan_valid [int];
    bit [7:0]  plan_tag [int];
    word_t     plan_data [int];
    bit        plan_reset [int];

    int fill_valid_pct;              // unowned slots that carry a data word
    int fill_forward_pct;            // unowned slots that carry a passing packet
    int fill_config_pct;             // unowned slots that carry a packet for this slice

    // latency measurement
    bit        measure;
    int        read_issue [128];
    bit        read_pending [128];
    int        read_latency_min;
    int        read_latency_max;
    word_t     probe_data [16];
    int        probe_issue [16];
    bit        probe_pending [16];
    int        stream_latency_min;
    int        stream_latency_max;
    int        window_start;
    int        window_cycles;
    int        window_reads;
    int        window_appends;

    // STIMULUS HELPERS
    function word_t random_word();
      word_t word;
      for (int i = 0; i < WORD_BITS / 32; i++) word[32 * i +: 32] = $urandom;
      return word;
    endfunction

    function head_t make_head(int base, int length, int pointer);
      head_t head;
      head.base = 3'(base);
      head.length = 4'(length);
      head.pointer = 7'(pointer);
      return head;
    endfunction

    function head_t random_head(int disabled_pct);
      head_t head;
      head.base = 3'($urandom_range(7));
      if ($urandom_range(99) < disabled_pct)
        head.length = ($urandom_range(1) == 0) ? 4'd0 : 4'($urandom_range(15, 9));
      else
        head.length = 4'($urandom_range(8, 1));
      if ($urandom_range(99) < 70 && head.length >= 1 && head.length <= 8)
        head.pointer = 7'($urandom_range(16 * head.length - 1));
      else
        head.pointer = 7'($urandom_range(127));
      return head;
    endfunction

    function word_t config_word(bit [3:0] update, head_t head0, head_t head1, head_t head2, head_t head3);
      word_t word;
      head_t heads [HEADS];
      heads[0] = head0;
      heads[1] = head1;
      heads[2] = head2;
      heads[3] = head3;
      word = random_word();
      for (int h = 0; h < HEADS; h++) begin
        if (update[h])
          word = set_config(word, h, int'(heads[h].base), int'(heads[h].length), int'(heads[h].pointer));
        else
          word = clear_config(word, h);
      end
      return word;
    endfunction

    function word_t random_config_word();
      return config_word(4'($urandom_range(15)), random_head(15), random_head(15),
                         random_head(15), random_head(15));
    endfunction

    function bit [31:0] random_instr(int append_pct, int read_pct);
      int read_op;
      bit [31:0] instr;
      if ($urandom_range(99) < read_pct)
        read_op = ($urandom_range(9) == 0) ? READ_DROP : $urandom_range(READ_WINDOW, READ_ROW);
      else
        read_op = READ_NONE;
      instr = make_instr($urandom_range(99) < append_pct, $urandom_range(3), read_op, $urandom_range(3),
                         $urandom_range(127), $urandom_range(15), $urandom_range(127));
      instr[6:0] = 7'($urandom_range(127));
      return instr;
    endfunction

    function void plan_slot(int c, bit valid, bit [7:0] tag, word_t data);
      plan_valid[c] = valid;
      plan_tag[c] = tag;
      plan_data[c] = data;
    endfunction

    function void plan_reset_pulse(int start, int length);
      for (int i = 0; i < length; i++) plan_reset[start + i] = 1'b1;
    endfunction

    function void filler(output bit valid, output bit [7:0] tag, output word_t data);
      int pick;
      pick = $urandom_range(99);
      data = random_word();
      if (pick < fill_config_pct) begin
        valid = 1'b1;
        tag = 8'h80;
        data = random_config_word();
      end else if (pick < fill_config_pct + fill_forward_pct) begin
        valid = 1'b1;
        tag = {1'b1, 7'($urandom_range(127, 1))};
      end else if (pick < fill_config_pct + fill_forward_pct + fill_valid_pct) begin
        valid = 1'b1;
        tag = {1'b0, 7'($urandom_range(127))};
      end else begin
        valid = 1'b0;
        tag = 8'($urandom_range(255));
      end
    endfunction

    // CHECKS
    function void mismatch(string message);
      mismatches++;
      if (mismatches <= 8) $display("mismatch at cycle %0d: %s", cycle, message);
    endfunction

    function void check_east(prediction_t p, bit out_valid, bit [7:0] out_tag, word_t out_data);
      word_t difference;
      int bytes_wrong;
      int first_byte;
      string kind;

      if (!p.judge) return;
      judged_cycles++;

      if (out_valid !== p.valid)
        mismatch($sformatf("stream_out_valid expected %0b got %0b", p.valid, out_valid));
      if (out_tag !== p.tag)
        mismatch($sformatf("stream_out_tag expected %02h got %02h", p.tag, out_tag));

      difference = (out_data ^ p.data) & p.known;
      if (difference != '0) begin
        bytes_wrong = 0;
        first_byte = -1;
        for (int b = 0; b < WORD_BITS / 8; b++) begin
          if (difference[8 * b +: 8] != 8'h00) begin
            bytes_wrong++;
            if (first_byte < 0) first_byte = b;
          end
        end
        kind = "stream word";
        if (p.is_read) kind = "read data";
        mismatch($sformatf("stream_out_data %0d bytes wrong (%s), first byte %0d expected %02h got %02h",
                           bytes_wrong, kind, first_byte,
                           p.data[8 * first_byte +: 8], out_data[8 * first_byte +: 8]));
      end

      if (p.is_read && p.known != '0) read_checks++;
    endfunction

    // A read word must never look like a configuration packet to the next slice.
    function void check_ring(prediction_t p, bit out_valid, bit [7:0] out_tag, word_t out_data);
      bit feed_valid;
      feed_valid = p.judge && out_valid;
      downstream.step(1'b1, 32'h0, feed_valid, out_tag, out_data);
      if (downstream.west_packet && !p.is_packet) begin
        ring_errors++;
        if (ring_errors <= 4 && p.is_read)
          $display("ring error at cycle %0d: read data with tag %02h taken as a packet by the next slice",
                   cycle, out_tag);
        else if (ring_errors <= 4)
          $display("ring error at cycle %0d: word with tag %02h taken as a packet by the next slice",
                   cycle, out_tag);
      end
      if (p.judge && p.is_packet && p.tag[6:0] == 7'd0) downstream_expected++;
    endfunction

    function void observe(bit out_valid, bit [7:0] out_tag, word_t out_data);
      int latency;
      if (!measure) return;

      if (out_valid && !out_tag[7] && read_pending[out_tag[6:0]]) begin
        latency = cycle - read_issue[out_tag[6:0]];
        read_pending[out_tag[6:0]] = 1'b0;
        if (latency < read_latency_min) read_latency_min = latency;
        if (latency > read_latency_max) read_latency_max = latency;
      end

      for (int i = 0; i < 16; i++) begin
        if (probe_pending[i] && out_valid && out_data == probe_data[i]) begin
          latency = cycle - probe_issue[i];
          probe_pending[i] = 1'b0;
          if (latency < stream_latency_min) stream_latency_min = latency;
          if (latency > stream_latency_max) stream_latency_max = latency;
        end
      end

      if (cycle >= window_start + READ_LATENCY && cycle < window_start + READ_LATENCY + window_cycles &&
          out_valid && !out_tag[7])
        window_reads++;
    endfunction

    // ONE CYCLE
    task tick();
      bit        out_valid;
      bit [7:0]  out_tag;
      word_t     out_data;
      bit        reset;
      bit [31:0] instr;
      bit        valid;
      bit [7:0]  tag;
      word_t     data;

      @(negedge ports.clk);
      out_valid = ports.stream_out_valid;
      out_tag = ports.stream_out_tag;
      out_data = ports.stream_out_data;

      reset = plan_reset.exists(cycle);
      if (reset) plan_reset.delete(cycle);
      instr = 32'h0;
      if (plan_instr.exists(cycle)) begin
        instr = plan_instr[cycle];
        plan_instr.delete(cycle);
      end
      if (plan_valid.exists(cycle)) begin
        valid = plan_valid[cycle];
        tag = plan_tag[cycle];
        data = plan_data[cycle];
        plan_valid.delete(cycle);
        plan_tag.delete(cycle);
        plan_data.delete(cycle);
      end else begin
        filler(valid, tag, data);
      end

      ports.rst_n = !reset;
      ports.instr_word = instr;
      ports.stream_in_valid = valid;
      ports.stream_in_tag = tag;
      ports.stream_in_data = data;

      model.step(!reset, instr, valid, tag, data);
      check_east(model.pred, out_valid, out_tag, out_data);
      check_ring(model.pred, out_valid, out_tag, out_data);
      if (cycle >= trace_from && cycle <= trace_to)
        $display("cycle %0d: in rst_n %0b instr %08h valid %0b tag %02h data %04h | out valid %0b tag %02h data %04h | expected judge %0b valid %0b tag %02h data %04h known %0b read %0b",
                 cycle, !reset, instr, valid, tag, data[15:0], out_valid, out_tag, out_data[15:0],
                 model.pred.judge, model.pred.valid, model.pred.tag, model.pred.data[15:0],
                 model.pred.known[15:0] == 16'hffff, model.pred.is_read);
      observe(out_valid, out_tag, out_data);
      if (measure && model.slot_written &&
          cycle >= window_start + SLOT_DELAY && cycle < window_start + SLOT_DELAY + window_cycles)
        window_appends++;

      cycle++;
    endtask

    task idle(int cycles);
      repeat (cycles) tick();
    endtask

    task issue(bit [31:0] instr, bit valid, bit [7:0] tag, word_t data);
      plan_instr[cycle] = instr;
      plan_slot(cycle + SLOT_DELAY, valid, tag, data);
      tick();
    endtask

    // One row read into an empty slot.
    task read_row(int head, int row, int id);
      issue(make_instr(1'b0, 0, READ_ROW, head, row, 0, id), 1'b0, 8'h00, random_word());
    endtask

    task issue_random(int append_pct, int read_pct, int valid_pct);
      bit [31:0] instr;
      bit [7:0]  tag;
      instr = random_instr(append_pct, read_pct);
      tag = {1'b0, 7'($urandom_range(127))};
      if ($urandom_range(99) < 4) tag = {1'b1, 7'($urandom_range(127, 1))};
      if (plan_instr.exists(cycle)) begin
        tick();
      end else if (instr[31] || instr[28:27] != 2'd0) begin
        issue(instr, $urandom_range(99) < valid_pct, tag, random_word());
      end else begin
        plan_instr[cycle] = instr;
        tick();
      end
    endtask

    // Sends a packet for this slice in the current slot, which no instruction may own.
    task configure(bit [3:0] update, head_t head0, head_t head1, head_t head2, head_t head3);
      plan_slot(cycle, 1'b1, 8'h80, config_word(update, head0, head1, head2, head3));
      tick();
    endtask

    task start_reset(int length);
      plan_reset_pulse(cycle, length);
      idle(length + 6);
    endtask

    // Appends a known word to every row.
    task prefill();
      idle(2);
      configure(4'b0001, make_head(0, 8, 0), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0));
      for (int i = 0; i < ROWS; i++)
        issue(make_instr(1'b1, 0, READ_NONE, 0, 0, 0, 0), 1'b1, 8'($urandom_range(127)), random_word());
      idle(2);
    endtask

    // A reset, a known word in every row, then data words in a share of the unowned slots.
    task start_filled(int valid_pct);
      start_reset(4);
      prefill();
      fill_valid_pct = valid_pct;
    endtask

    // Row reads of the whole memory through one head.
    task dump_memory();
      idle(2);
      configure(4'b1000, make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 8, 0));
      for (int row = 0; row < ROWS; row++)
        read_row(3, row, row);
      idle(8);
    endtask

    // TEST: WORKLOAD
    task test_workload();
      int count;
      int read_head;
      int append_head;
      int read_op;

      start_reset(4);
      configure(4'b1111, make_head(0, 2, 3), make_head(2, 2, 17), make_head(4, 2, 0), make_head(6, 2, 30));
      idle(3);

      // stream latency probe
      measure = 1'b1;
      for (int i = 0; i < 16; i++) begin
        probe_data[i] = random_word();
        probe_issue[i] = cycle;
        probe_pending[i] = 1'b1;
        plan_slot(cycle, 1'b1, 8'(i), probe_data[i]);
        tick();
      end
      idle(6);

      // fill every region
      for (int i = 0; i < ROWS; i++)
        issue(make_instr(1'b1, i % 4, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h00, random_word());

      // The read head trails the append head by two, so no read meets the append of the cycle before.
      count = 2048;
      window_start = cycle;
      window_cycles = count;
      for (int i = 0; i < count; i++) begin
        append_head = i % 4;
        read_head = (i + 2) % 4;
        read_op = (i % 2 == 0) ? READ_WINDOW : READ_ROW;
        read_issue[i % 128] = cycle;
        read_pending[i % 128] = 1'b1;
        issue(make_instr(1'b1, append_head, read_op, read_head, $urandom_range(127), $urandom_range(15), i % 128),
              1'b1, 8'h00, random_word());
      end
      idle(10);
      measure = 1'b0;

      if (window_reads * WORD_BITS % window_cycles == 0)
        $display("FIGURE read_bits_per_cycle %0d", window_reads * WORD_BITS / window_cycles);
      else
        $display("FIGURE read_bits_per_cycle %0.2f", real'(window_reads) * WORD_BITS / window_cycles);
      if (window_appends * WORD_BITS % window_cycles == 0)
        $display("FIGURE append_bits_per_cycle %0d", window_appends * WORD_BITS / window_cycles);
      else
        $display("FIGURE append_bits_per_cycle %0.2f", real'(window_appends) * WORD_BITS / window_cycles);
      $display("FIGURE stream_latency_cycles %0d", stream_latency_max);
      $display("FIGURE read_latency_cycles %0d", read_latency_max);

      if (stream_latency_min != STREAM_LATENCY || stream_latency_max != STREAM_LATENCY)
        failure = $sformatf("stream latency %0d to %0d cycles", stream_latency_min, stream_latency_max);
      if (read_latency_min != READ_LATENCY || read_latency_max != READ_LATENCY)
        failure = $sformatf("read latency %0d to %0d cycles", read_latency_min, read_latency_max);
      if (window_reads != window_cycles || window_appends != window_cycles)
        failure = $sformatf("%0d reads and %0d appends in %0d cycles", window_reads, window_appends, window_cycles);
    endtask

    // TEST: RANDOM
    task test_random();
      start_reset(4);
      prefill();
      configure(4'b1111, random_head(0), random_head(0), random_head(0), random_head(0));
      fill_valid_pct = 40;
      fill_forward_pct = 8;
      fill_config_pct = 3;
      for (int i = 0; i < 2500; i++) begin
        if ($urandom_range(99) < 75)
          issue_random(55, 65, 85);
        else
          tick();
      end
      fill_config_pct = 0;
      idle(8);
    endtask

    // TEST: BOUNDARY
    task boundary_phase(int cycles);
      for (int i = 0; i < cycles; i++) issue_random(60, 60, 90);
      idle(4);
    endtask

    task test_boundary();
      start_filled(30);

      // wrap past block 7, length 1 and 8, overlaps
      configure(4'b1111, make_head(7, 2, 30), make_head(3, 1, 15), make_head(0, 8, 127), make_head(5, 8, 100));
      idle(2);
      boundary_phase(160);

      // disabled heads, pointer loads at or past the region end
      configure(4'b1111, make_head(1, 0, 5), make_head(2, 9, 3), make_head(3, 15, 9), make_head(6, 1, 72));
      idle(2);
      boundary_phase(120);
      configure(4'b1111, make_head(0, 1, 16), make_head(4, 8, 127), make_head(5, 12, 1), make_head(7, 1, 15));
      idle(2);
      boundary_phase(120);

      // heads left alone by update 0, then identical regions
      configure(4'b0101, make_head(2, 3, 47), make_head(0, 0, 0), make_head(6, 4, 64), make_head(0, 0, 0));
      idle(2);
      boundary_phase(120);
      configure(4'b0011, make_head(1, 1, 0), make_head(1, 1, 8), make_head(0, 0, 0), make_head(0, 0, 0));
      idle(2);
      boundary_phase(120);

      // pointer wrap in a one-block region
      configure(4'b1111, make_head(7, 1, 15), make_head(0, 1, 15), make_head(3, 8, 127), make_head(4, 2, 31));
      idle(2);
      for (int i = 0; i < 40; i++)
        issue(make_instr(1'b1, i % 4, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h00, random_word());
      for (int i = 0; i < 48; i++)
        read_row(i % 4, i + 100, i);
      for (int i = 0; i < 48; i++)
        issue(make_instr(1'b0, 0, READ_WINDOW, i % 4, 127 - i, i % 16, i), 1'b1, 8'h00, random_word());
      idle(4);

      dump_memory();
    endtask

    // TEST: HAZARD
    task test_hazard();
      int s;

      start_filled(30);
      configure(4'b1111, make_head(0, 1, 5), make_head(1, 2, 20), make_head(4, 1, 0), make_head(5, 2, 0));
      idle(2);

      // reads 0, 1 and 2 cycles after an append of row 5
      issue(make_instr(1'b1, 0, READ_ROW, 0, 5, 0, 1), 1'b1, 8'h00, random_word());
      issue(make_instr(1'b0, 0, READ_ROW, 0, 5, 0, 2), 1'b1, 8'h00, random_word());
      issue(make_instr(1'b0, 0, READ_ROW, 0, 5, 0, 3), 1'b1, 8'h00, random_word());
      issue(make_instr(1'b1, 0, READ_WINDOW, 0, 0, 3, 4), 1'b1, 8'h00, random_word());
      issue(make_instr(1'b0, 0, READ_WINDOW, 0, 0, 3, 5), 1'b0, 8'h00, random_word());
      issue(make_instr(1'b0, 0, READ_WINDOW, 0, 0, 3, 6), 1'b0, 8'h00, random_word());
      idle(6);

      // append and read in one instruction, on another row and on the same row
      issue(make_instr(1'b1, 2, READ_ROW, 3, 7, 0, 7), 1'b1, 8'h11, random_word());
      issue(make_instr(1'b1, 2, READ_ROW, 2, 1, 0, 8), 1'b1, 8'h12, random_word());
      idle(2);
      read_row(2, 1, 9);
      idle(6);

      // a read replaces a valid word
      issue(make_instr(1'b0, 0, READ_WINDOW, 3, 9, 5, 10), 1'b1, 8'h7f, random_word());
      issue(make_instr(1'b0, 0, READ_ROW, 3, 10, 0, 11), 1'b1, 8'h01, random_word());
      idle(6);

      // packet slots that are read or appended
      issue(make_instr(1'b0, 0, READ_ROW, 3, 3, 0, 12), 1'b1, 8'h85,
            config_word(4'b1111, make_head(7, 1, 0), make_head(7, 1, 0), make_head(7, 1, 0), make_head(7, 1, 0)));
      issue(make_instr(1'b1, 2, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h83, random_word());
      issue(make_instr(1'b1, 3, READ_ROW, 2, 0, 0, 13), 1'b1, 8'hc0, random_word());
      idle(6);
      issue(make_instr(1'b1, 2, READ_ROW, 3, 4, 0, 14), 1'b1, 8'h80,
            config_word(4'b0010, make_head(0, 0, 0), make_head(6, 1, 9), make_head(0, 0, 0), make_head(0, 0, 0)));
      idle(4);
      issue(make_instr(1'b1, 0, READ_ROW, 1, 0, 0, 15), 1'b1, 8'h80,
            config_word(4'b0001, make_head(3, 2, 0), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0)));
      idle(6);

      // packet in slot S, appends and reads of the updated head in slots S+1 to S+3
      configure(4'b0010, make_head(0, 0, 0), make_head(1, 2, 20), make_head(0, 0, 0), make_head(0, 0, 0));
      idle(4);
      s = cycle + 4;
      plan_slot(s, 1'b1, 8'h80,
                config_word(4'b0010, make_head(0, 0, 0), make_head(2, 1, 0), make_head(0, 0, 0), make_head(0, 0, 0)));
      for (int k = 1; k <= 3; k++) begin
        plan_instr[s + k - SLOT_DELAY] = make_instr(1'b1, 1, READ_ROW, 1, 20 + k, 0, 20 + k);
        plan_slot(s + k, 1'b1, 8'(k), random_word());
      end
      idle(12);
      for (int k = 0; k < 4; k++)
        read_row(1, k, 30 + k);
      idle(4);

      // the same with windows, other heads, and an invalid slot at S+1
      s = cycle + 4;
      plan_slot(s, 1'b1, 8'h80,
                config_word(4'b0110, make_head(0, 0, 0), make_head(5, 2, 31), make_head(6, 1, 14), make_head(0, 0, 0)));
      plan_instr[s - 1] = make_instr(1'b1, 2, READ_WINDOW, 1, 30, 2, 40);
      plan_slot(s + 1, 1'b0, 8'h00, random_word());
      plan_instr[s] = make_instr(1'b1, 2, READ_WINDOW, 2, 12, 1, 41);
      plan_slot(s + 2, 1'b1, 8'h00, random_word());
      plan_instr[s + 1] = make_instr(1'b1, 1, READ_ROW, 1, 0, 0, 42);
      plan_slot(s + 3, 1'b1, 8'h00, random_word());
      idle(10);
      s = cycle + 4;
      plan_slot(s, 1'b1, 8'h80,
                config_word(4'b0001, make_head(4, 1, 3), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0)));
      plan_instr[s - 1] = make_instr(1'b1, 3, READ_ROW, 0, 2, 0, 43);
      plan_slot(s + 1, 1'b1, 8'h00, random_word());
      plan_instr[s] = make_instr(1'b1, 0, READ_ROW, 3, 0, 0, 44);
      plan_slot(s + 2, 1'b1, 8'h00, random_word());
      idle(10);

      // an append whose slot is not valid still advances the pointer
      configure(4'b0001, make_head(0, 1, 9), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0));
      idle(2);
      issue(make_instr(1'b1, 0, READ_NONE, 0, 0, 0, 0), 1'b0, 8'h80, random_word());
      issue(make_instr(1'b1, 0, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h00, random_word());
      idle(2);
      for (int k = 8; k < 12; k++)
        read_row(0, k, 50 + k);
      idle(6);

      // dense traffic on small regions
      fill_forward_pct = 5;
      configure(4'b1111, make_head(0, 1, 0), make_head(0, 1, 8), make_head(1, 1, 0), make_head(2, 1, 4));
      for (int i = 0; i < 600; i++) begin
        if (i % 150 == 75) begin
          idle(2);
          configure(4'b1111, random_head(10), random_head(10), random_head(10), random_head(10));
        end else begin
          issue_random(70, 80, 90);
        end
      end
      fill_forward_pct = 0;

      dump_memory();
    endtask

    // TEST: TAGS
    task test_tags();
      start_filled(20);

      // every read tag, over words of every kind
      for (int t = 0; t < 128; t++) begin
        case (t % 4)
          0: issue(make_instr(1'b0, 0, READ_ROW, 0, $urandom_range(127), 0, t), 1'b1, 8'(t), random_word());
          1: issue(make_instr(1'b0, 0, READ_WINDOW, 0, $urandom_range(127), $urandom_range(15), t), 1'b0, 8'hff,
                   random_word());
          2: issue(make_instr(1'b0, 0, READ_ROW, 0, $urandom_range(127), 0, t), 1'b1, {1'b1, 7'(t | 1)},
                   random_word());
          default: issue(make_instr(1'b0, 0, READ_WINDOW, 0, $urandom_range(127), $urandom_range(15), t), 1'b1,
                         8'h80, config_word(4'b0000, make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0),
                                            make_head(0, 0, 0)));
        endcase
      end
      idle(6);

      // packets with every hop count, words with every tag, invalid slots that look like packets
      for (int hop = 0; hop < 128; hop++) begin
        if (hop == 0)
          plan_slot(cycle, 1'b1, 8'h80,
                    config_word(4'b0001, make_head(0, 8, 0), make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0)));
        else
          plan_slot(cycle, 1'b1, {1'b1, 7'(hop)}, random_word());
        tick();
        plan_slot(cycle, 1'b1, {1'b0, 7'(hop)}, random_word());
        tick();
        plan_slot(cycle, 1'b0, {1'b1, 7'($urandom_range(1))}, random_word());
        tick();
        if (hop % 8 == 0) begin
          plan_slot(cycle, 1'b1, 8'h80, config_word(4'b0000, make_head(0, 0, 0), make_head(0, 0, 0),
                                                   make_head(0, 0, 0), make_head(0, 0, 0)));
          tick();
        end
      end
      idle(6);

      // take-offs next to reads and forwarded packets
      for (int i = 0; i < 200; i++) begin
        case ($urandom_range(4))
          0: begin
            plan_slot(cycle, 1'b1, 8'h80, config_word(4'b0001, make_head(0, 8, $urandom_range(127)),
                                                     make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0)));
            tick();
          end
          1: begin
            plan_slot(cycle, 1'b1, {1'b1, 7'($urandom_range(2))}, random_word());
            tick();
          end
          2: issue(make_instr($urandom_range(1) == 1, 0, READ_ROW, 0, $urandom_range(127), 0, $urandom_range(127)),
                   1'b1, {1'b1, 7'($urandom_range(3))}, random_word());
          3: issue(make_instr(1'b0, 0, READ_WINDOW, 0, $urandom_range(127), $urandom_range(15),
                              127 - $urandom_range(3)), 1'b0, 8'h80, random_word());
          default: tick();
        endcase
      end
      idle(8);

      if (downstream.packets_taken != downstream_expected)
        failure = $sformatf("next slice took %0d packets, %0d expected", downstream.packets_taken,
                            downstream_expected);
      if (downstream_expected == 0)
        failure = "no packet reached the next slice";
      $display("next slice took %0d packets and passed %0d", downstream.packets_taken, downstream.packets_forwarded);
    endtask

    // TEST: RESET
    // An instruction and a pass-through word are placed in the first cycle that is accepted
    // after the reset, and the cycles around it carry traffic that the reset must drop.
    task reset_with_traffic(int start, int length);
      int first;
      first = start + length + RESET_DELAY;
      plan_reset_pulse(start, length);

      // Packets for this slice in the slots that meet the internal reset must load nothing.
      for (int c = start + RESET_DELAY; c < first; c++)
        plan_slot(c, 1'b1, 8'h80, random_config_word());

      for (int c = start - 2; c <= first + 1; c++) begin
        if (!plan_instr.exists(c))
          plan_instr[c] = make_instr(1'b1, $urandom_range(3), $urandom_range(READ_WINDOW, READ_ROW),
                                     $urandom_range(3), $urandom_range(127), $urandom_range(15),
                                     $urandom_range(127));
        if (!plan_valid.exists(c + SLOT_DELAY) && c + SLOT_DELAY != first)
          plan_slot(c + SLOT_DELAY, 1'b1, 8'($urandom_range(127)), random_word());
      end
      plan_slot(first, 1'b1, 8'($urandom_range(127)), random_word());
      if ($urandom_range(1) == 0) plan_slot(first - 1, 1'b1, 8'($urandom_range(127)), random_word());
    endtask

    task test_reset();
      int start;
      int length;
      int first;

      // minimum reset from the start state, with traffic right behind it
      plan_reset_pulse(cycle, 1);
      plan_instr[3] = make_instr(1'b1, 0, READ_ROW, 1, 0, 0, 5);
      plan_slot(3, 1'b1, 8'h2a, random_word());
      plan_slot(5, 1'b1, 8'h00, random_word());
      plan_instr[2] = make_instr(1'b1, 0, READ_ROW, 1, 0, 0, 4);
      plan_slot(2, 1'b1, 8'h15, random_word());
      plan_slot(4, 1'b1, 8'h00, random_word());
      idle(8);
      prefill();

      // a one-cycle reset in each cycle of an instruction's flight
      for (int k = -2; k <= 6; k++) begin
        start_reset(1);
        first = cycle + 6;
        start = first + k - RESET_DELAY;
        plan_instr[first] = make_instr(1'b1, 1, READ_ROW, 0, 0, 0, 1);
        plan_instr[first + 1] = make_instr(1'b1, 2, READ_WINDOW, 0, 3, 6, 2);
        plan_instr[first + 2] = make_instr(1'b0, 0, READ_ROW, 3, 1, 0, 3);
        for (int c = first + SLOT_DELAY; c <= first + SLOT_DELAY + 2; c++)
          plan_slot(c, 1'b1, 8'h00, random_word());
        plan_reset_pulse(start, 1);
        if (!plan_instr.exists(start + 3)) begin
          plan_instr[start + 3] = make_instr(1'b1, 1, READ_ROW, 1, 0, 0, 4);
          plan_slot(start + 3 + SLOT_DELAY, 1'b1, 8'h00, random_word());
        end
        if (!plan_valid.exists(start + 3)) plan_slot(start + 3, 1'b1, 8'h33, random_word());
        if (!plan_valid.exists(start + 2)) plan_slot(start + 2, 1'b1, 8'h44, random_word());
        while (cycle < first + 16) tick();
        for (int row = 0; row < 4; row++)
          read_row(1, row, row);
        issue(make_instr(1'b0, 0, READ_WINDOW, 2, 0, 0, 9), 1'b0, 8'h00, random_word());
        idle(6);
      end

      // resets of several lengths in random traffic
      fill_valid_pct = 40;
      fill_forward_pct = 5;
      for (int i = 0; i < 24; i++) begin
        length = (i % 6 == 5) ? 17 : ((i % 3 == 0) ? $urandom_range(4, 2) : 1);
        start = cycle + $urandom_range(40, 12);
        reset_with_traffic(start, length);
        while (cycle < start + length + 12) issue_random(60, 60, 85);
        if (i % 4 == 3) begin
          idle(2);
          configure(4'b1111, random_head(0), random_head(0), random_head(0), random_head(0));
        end
      end
      fill_forward_pct = 0;
      idle(4);

      dump_memory();
    endtask

    // TEST: DROP
    function bit [31:0] drop_instr(bit append_enable, int append_head);
      bit [31:0] instr;
      instr = make_instr(append_enable, append_head, READ_DROP, $urandom_range(3), $urandom_range(127),
                         $urandom_range(15), $urandom_range(127));
      instr[6:0] = 7'($urandom_range(127));
      return instr;
    endfunction

    task test_drop();
      int s;
      int start;
      int first;
      int pick;

      start_filled(30);
      configure(4'b1111, make_head(0, 2, 4), make_head(2, 2, 0), make_head(4, 1, 0), make_head(5, 0, 0));
      idle(2);

      // drops of words and of empty slots, whatever the read fields name
      for (int i = 0; i < 48; i++) begin
        case (i % 4)
          0: issue(drop_instr(1'b0, 0), 1'b1, 8'($urandom_range(127)), random_word());
          1: issue(drop_instr(1'b0, 0), 1'b0, 8'($urandom_range(255)), random_word());
          2: issue(make_instr(1'b0, 0, READ_DROP, 3, i, i % 16, i), 1'b1, 8'h7f, random_word());
          default: issue(make_instr(1'b0, 0, READ_DROP, i % 3, 127 - i, 15, 127), 1'b0, 8'h80, random_word());
        endcase
      end
      idle(4);

      // drops next to reads, so the east data must hold over empty dropped slots
      for (int i = 0; i < 32; i++) begin
        case (i % 4)
          0: issue(make_instr(1'b0, 0, (i % 8 == 0) ? READ_ROW : READ_WINDOW, i % 3, i, i % 16, i), 1'b0, 8'h00,
                   random_word());
          1: issue(drop_instr(1'b0, 0), 1'b0, 8'hff, random_word());
          2: issue(drop_instr(1'b0, 0), 1'b1, 8'h00, random_word());
          default: issue(drop_instr(1'b0, 0), 1'b0, 8'h00, random_word());
        endcase
      end
      idle(6);

      // drop with an append: the word is stored and the pointer advances, also for an empty slot
      for (int i = 0; i < 8; i++)
        issue(drop_instr(1'b1, 1), i != 3, 8'(i), random_word());
      issue(make_instr(1'b1, 1, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h08, random_word());
      idle(2);
      for (int k = 0; k < 10; k++)
        read_row(1, k, 60 + k);
      issue(make_instr(1'b0, 0, READ_WINDOW, 1, 0, 5, 70), 1'b1, 8'h00, random_word());
      idle(6);

      // drop with an append to a disabled head
      issue(drop_instr(1'b1, 3), 1'b1, 8'h31, random_word());
      issue(drop_instr(1'b1, 3), 1'b0, 8'h32, random_word());
      idle(6);

      // forwarded packets in dropped slots are removed, next to packets that pass
      for (int hop = 1; hop <= 8; hop++) begin
        issue(drop_instr(hop % 2 == 0, 2), 1'b1, {1'b1, 7'(hop)}, random_word());
        plan_slot(cycle, 1'b1, {1'b1, 7'(hop % 2 + 1)}, random_word());
        tick();
      end
      issue(drop_instr(1'b0, 0), 1'b1, 8'hff, random_word());
      idle(6);

      // a packet for this slice in a dropped slot still loads the heads
      issue(make_instr(1'b0, 0, READ_DROP, 2, 5, 0, 1), 1'b1, 8'h80,
            config_word(4'b0100, make_head(0, 0, 0), make_head(0, 0, 0), make_head(6, 1, 3), make_head(0, 0, 0)));
      idle(2);
      issue(make_instr(1'b1, 2, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h00, random_word());
      issue(make_instr(1'b1, 2, READ_DROP, 0, 0, 0, 0), 1'b1, 8'h80,
            config_word(4'b1000, make_head(0, 0, 0), make_head(0, 0, 0), make_head(0, 0, 0), make_head(7, 1, 9)));
      idle(2);
      issue(make_instr(1'b1, 3, READ_NONE, 0, 0, 0, 0), 1'b1, 8'h00, random_word());
      idle(2);
      for (int k = 2; k < 6; k++)
        read_row(2, k, 80 + k);
      for (int k = 8; k < 11; k++)
        read_row(3, k, 80 + k);
      idle(6);

      // drops in the slots after a packet that updates their head, alone and with an append to that head
      for (int variant = 0; variant < 2; variant++) begin
        s = cycle + 4;
        plan_slot(s, 1'b1, 8'h80,
                  config_word(4'b0010, make_head(0, 0, 0), make_head(3, 1, 5 + variant), make_head(0, 0, 0),
                              make_head(0, 0, 0)));
        for (int k = 1; k <= 3; k++) begin
          plan_instr[s + k - SLOT_DELAY] = make_instr(variant == 1, 1, READ_DROP, 1, 20 + k, k, 90 + k);
          plan_slot(s + k, 1'b1, 8'(k), random_word());
        end
        idle(10);
        for (int k = 4; k < 10; k++)
          read_row(1, k, 100 + k);
        idle(4);
      end

      // drops across a one-cycle reset, in each cycle of their flight
      for (int k = -2; k <= 6; k++) begin
        start_reset(1);
        first = cycle + 6;
        start = first + k - RESET_DELAY;
        for (int c = first - 3; c <= first + 3; c++) begin
          plan_instr[c] = drop_instr(c % 2 == 0, $urandom_range(2));
          plan_slot(c + SLOT_DELAY, 1'b1, 8'($urandom_range(127)), random_word());
        end
        plan_reset_pulse(start, 1);
        if (!plan_valid.exists(start + 2)) plan_slot(start + 2, 1'b1, 8'h44, random_word());
        if (!plan_valid.exists(start + 3)) plan_slot(start + 3, 1'b1, 8'h33, random_word());
        if (!plan_instr.exists(start + 3)) begin
          plan_instr[start + 3] = drop_instr(1'b1, 0);
          plan_slot(start + 3 + SLOT_DELAY, 1'b1, 8'h22, random_word());
        end
        while (cycle < first + 16) tick();
        for (int row = 0; row < 4; row++)
          read_row(row % 3, row, row);
        idle(6);
      end

      // dense drops in random traffic, with packets in unowned slots
      configure(4'b1111, make_head(0, 1, 0), make_head(1, 2, 8), make_head(3, 1, 0), make_head(4, 4, 60));
      fill_valid_pct = 40;
      fill_forward_pct = 8;
      fill_config_pct = 2;
      for (int i = 0; i < 600; i++) begin
        pick = $urandom_range(99);
        if (plan_instr.exists(cycle))
          tick();
        else if (pick < 35)
          issue(drop_instr($urandom_range(1), $urandom_range(3)), $urandom_range(99) < 80,
                ($urandom_range(9) == 0) ? {1'b1, 7'($urandom_range(3))} : 8'($urandom_range(127)), random_word());
        else if (pick < 80)
          issue_random(50, 70, 85);
        else
          tick();
      end
      fill_valid_pct = 0;
      fill_forward_pct = 0;
      fill_config_pct = 0;
      idle(8);

      dump_memory();

      if (model.words_dropped == 0)
        failure = "no valid word was dropped";
      if (downstream.packets_taken != downstream_expected)
        failure = $sformatf("next slice took %0d packets, %0d expected", downstream.packets_taken,
                            downstream_expected);
      $display("%0d drops, %0d of them valid words; next slice took %0d packets", model.drops_done,
               model.words_dropped, downstream.packets_taken);
    endtask

    // RUN
    function new(virtual kv_slice_ports ports);
      this.ports = ports;
      ports.rst_n = 1'b1;
      ports.stream_in_data = '0;
      ports.stream_in_valid = 1'b0;
      ports.stream_in_tag = '0;
      ports.instr_word = '0;
      ports.scan_en = 1'b0;
      ports.scan_in = '0;
      cycle = 0;
      mismatches = 0;
      judged_cycles = 0;
      read_checks = 0;
      ring_errors = 0;
      downstream_expected = 0;
      failure = "";
      fill_valid_pct = 0;
      fill_forward_pct = 0;
      fill_config_pct = 0;
      measure = 1'b0;
      for (int i = 0; i < 128; i++) begin
        read_issue[i] = 0;
        read_pending[i] = 1'b0;
      end
      for (int i = 0; i < 16; i++) begin
        probe_data[i] = '0;
        probe_issue[i] = 0;
        probe_pending[i] = 1'b0;
      end
      read_latency_min = 1000;
      read_latency_max = 0;
      stream_latency_min = 1000;
      stream_latency_max = 0;
      window_start = 0;
      window_cycles = 1;
      window_reads = 0;
      window_appends = 0;
      trace_from = 0;
      trace_to = -1;
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
      model = new("model");
      downstream = new("next slice");
    endfunction

    task run(string name);
      test_name = name;
      case (test_name)
        "workload": test_workload();
        "random":   test_random();
        "boundary": test_boundary();
        "hazard":   test_hazard();
        "tags":     test_tags();
        "reset":    test_reset();
        "drop":     test_drop();
        default:    failure = {"unknown test ", test_name};
      endcase

      $display("FIGURE cycles %0d", cycle);
      $display("%0d cycles judged, %0d reads with known data, %0d mismatches", judged_cycles, read_checks, mismatches);
      if (mismatches > 0) failure = $sformatf("%0d mismatches at the east port", mismatches);
      if (failure == "" && model.errors > 0) failure = "reference model check failed";
      if (failure == "" && ring_errors > 0) failure = $sformatf("%0d words taken as packets by the next slice", ring_errors);
      if (failure == "" && read_checks == 0) failure = "no read data was checked";
    endtask

  endclass

endpackage

module kv_slice_tb;

  import kv_slice_model_pkg::*;
  import kv_slice_bench_pkg::*;

  real           period_ns;
  bit            clk;
  bit            running;
  int            seed;
  string         test_name;
  kv_slice_bench bench;

  kv_slice_ports ports (.clk(clk));

  // DESIGN INPUTS
  // The class writes the interface, and a timed process copies it to plain variables that drive the design.
  // The simulator (release 5.046) does not always re-evaluate logic behind interface members written through
  // a virtual interface, which left a packet's take-off signal low while both of its inputs were high.
  logic          pin_rst_n;
  logic [1023:0] pin_stream_in_data;
  logic          pin_stream_in_valid;
  logic [7:0]    pin_stream_in_tag;
  logic [31:0]   pin_instr_word;
  logic          pin_scan_en;
  logic [7:0]    pin_scan_in;

  initial begin
    forever begin
      @(negedge clk);
      #0.1;
      pin_rst_n = ports.rst_n;
      pin_stream_in_data = ports.stream_in_data;
      pin_stream_in_valid = ports.stream_in_valid;
      pin_stream_in_tag = ports.stream_in_tag;
      pin_instr_word = ports.instr_word;
      pin_scan_en = ports.scan_en;
      pin_scan_in = ports.scan_in;
    end
  end

  kv_slice dut (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .stream_in_data   (pin_stream_in_data),
    .stream_in_valid  (pin_stream_in_valid),
    .stream_in_tag    (pin_stream_in_tag),
    .stream_out_data  (ports.stream_out_data),
    .stream_out_valid (ports.stream_out_valid),
    .stream_out_tag   (ports.stream_out_tag),
    .instr_word       (pin_instr_word),
    .scan_en          (pin_scan_en),
    .scan_in          (pin_scan_in),
    .scan_out         (ports.scan_out)
  );

  // CLOCK
  task automatic clock();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    while (running) begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // WATCHDOG
  task automatic watchdog();
    while (running) begin
      #(period_ns);
      if ($realtime > 20000 * period_ns) begin
        $display("BENCH FAIL: watchdog, test %s still running after 20000 cycles", test_name);
        $finish;
      end
    end
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    $display("test %s, seed %0d, %0d banks, clock %0.3f ns", test_name, seed, NUM_BANKS, period_ns);

    bench = new(ports);
    running = 1'b1;
    fork
      clock();
      watchdog();
    join_none

    bench.run(test_name);
    running = 1'b0;
    if (bench.failure == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", bench.failure);
      $finish;
    end
  end

endmodule
