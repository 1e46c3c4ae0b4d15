// Scan shift through every chain of the stitched netlist, at the lengths that the flow's chain list gives.
// The interface specification (Scan) requires scan_en to be stable for at least SCAN_EN_STABLE clock cycles
// before an edge that uses its new value; the bench raises it +scan_en_lead=N cycles ahead of the first shift
// and fails if its own stimulus breaks that rule.
`timescale 1ps / 1ps
module kv_slice_scan_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_PS = 10000;
  localparam int EXTRA_CYCLES = 64;
  localparam int MOST_CYCLES = 8192;
  localparam int SCAN_EN_STABLE = 6;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          scan_en = 1'b0;
  logic          shifting = 1'b0;
  int            scan_en_lead = SCAN_EN_STABLE;
  int            edges_since_scan_en = 0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [1023:0] stream_out_data;
  logic          stream_out_valid;
  logic [7:0]    stream_out_tag;
  int            length [CHAINS];
  int            longest = 0;
  int            failures = 0;
  int            checked = 0;
  bit            pattern [CHAINS][MOST_CYCLES];

  kv_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .stream_in_data  ('0),
    .stream_in_valid (1'b0),
    .stream_in_tag   ('0),
    .stream_out_data (stream_out_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_tag  (stream_out_tag),
    .instr_word      ('0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  // Clock edges since scan_en last changed, counting the edge that uses the new value as the first.
  always @(scan_en) edges_since_scan_en = 0;
  always @(posedge clk) begin
    edges_since_scan_en++;
    if (shifting && edges_since_scan_en < SCAN_EN_STABLE) begin
      failures++;
      $display("SCAN FAIL scan_en changed %0d cycles before a shift edge, under the %0d that the interface requires",
               edges_since_scan_en, SCAN_EN_STABLE);
    end
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int given;
      key = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(key, given)) begin
        length[chain] = given;
      end else begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + EXTRA_CYCLES > MOST_CYCLES) begin
      $display("SCAN FAIL chains longer than the bench holds");
      $finish;
    end
    void'($value$plusargs("scan_en_lead=%d", scan_en_lead));

    // scan_en rises between edges, and the first edge that the bench relies on is the lead-th after it.
    repeat (2) @(posedge clk);
    #(PERIOD_PS / 4);
    scan_en = 1'b1;
    repeat (scan_en_lead - 1) @(posedge clk);
    #(PERIOD_PS / 4);
    shifting = 1'b1;

    // A bit shifted in at cycle c leaves at cycle c + length, inverted once per stage, since SDFH has only QN.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom_range(1);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_PS / 4);
      @(posedge clk);
      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - length[chain];
        if (source >= 0) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][source] ^ (length[chain] % 2))) begin
            failures++;
            if (failures <= 8) $display("SCAN FAIL chain %0d cycle %0d: got %b, shifted in %b", chain, cycle, scan_out[chain], pattern[chain][source]);
          end
        end
      end
    end

    if (failures == 0 && checked > 0) $display("SCAN PASS %0d bits through %0d chains", checked, CHAINS);
    else $display("SCAN FAIL %0d of %0d bits", failures, checked);
    $finish;
  end

endmodule
