`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'b1100_1010_0000_1111_0110_0011_1011_0001_1001_1110_1000_0101_0111_0010_1101_0100;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  int chains;
  int spares;
  int length [MAX_CHAINS];
  int longest;
  int gated;
  int failures;

  // shift clocks
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) axi_clk = ~axi_clk;

`ifdef SCAN_FLUSH_TOP
  bpu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_aresetn   (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_ready     (),
    .req_addr      (42'd0),
    .req_id        (6'd0),
    .req_wrap      (1'b0),
    .req_mask      (8'd0),
    .pred_valid    (),
    .pred_id       (),
    .pred_wrap     (),
    .pred_dir      (),
    .pred_taken    (),
    .pred_slot     (),
    .pred_count    (),
    .pred_provider (),
    .upd_valid     (1'b0),
    .upd_ready     (),
    .upd_addr      (42'd0),
    .upd_id        (6'd0),
    .upd_wrap      (1'b0),
    .upd_dir       (8'd0),
    .upd_mask      (8'd0),
    .upd_provider  (24'd0),
    .rdr_valid     (1'b0),
    .rdr_id        (6'd0),
    .rdr_wrap      (1'b0),
    .rdr_slot      (3'd0),
    .rdr_dir       (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (8'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (8'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     ()
  );
`else
  assign scan_out[MAX_CHAINS-1:1] = '0;

  bpu_table dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_untagged   (1'b0),
    .lk_valid       (1'b0),
    .lk_set         (9'd0),
    .lk_tag         (12'd0),
    .res_hit        (),
    .res_ctr        (),
    .res_way        (),
    .res_perr       (),
    .res_displaced  (),
    .res_ready      (),
    .uq_valid       (1'b0),
    .uq_set         (9'd0),
    .uq_way         (1'b0),
    .uq_tag         (12'd0),
    .uq_train       (8'd0),
    .uq_dir         (8'd0),
    .uq_alloc       (1'b0),
    .uq_alloc_slot  (3'd0),
    .uq_clear       (1'b0),
    .uq_perr_inject (1'b0),
    .uq_credit      (),
    .uq_perr        (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );
`endif

  // expected lengths, counted from the netlist's flops
  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "scan flush: +chains=N missing or out of range");
    end
    if (!$value$plusargs("spares=%d", spares) || spares < 0) begin
      $fatal(1, "scan flush: +spares=N missing");
    end
    if (spares == 1) begin
      $display("scan flush: 1 spare flop left out");
    end else begin
      $display("scan flush: %0d spare flops left out", spares);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan flush: +length%0d=N missing", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      name = $sformatf("gated%0d=%%d", chain);
      if ($value$plusargs(name, gated)) begin
        $display("scan flush: chain %0d holds %0d flops behind clock gates", chain, gated);
      end
    end
  end

  // shift the pattern in at the falling edge and record every chain's output there
  // The pattern enters ahead of the first rising edge, so after edge n a chain of length L shows bit n - L.
  logic [MAX_CHAINS-1:0] observed [$];

  initial begin
    #1;
    scan_in = {MAX_CHAINS{PATTERN[PATTERN_BITS-1]}};
    for (int shift = 1; shift < longest + 2 * PATTERN_BITS; shift++) begin
      @(negedge clk);
      observed.push_back(scan_out);
      scan_in = {MAX_CHAINS{shift < PATTERN_BITS ? PATTERN[PATTERN_BITS-1-shift] : 1'b0}};
    end

    // the pattern must come out whole, at exactly the chain's length, in one polarity
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int found;
      int polarity;
      found = -1;
      polarity = 0;
      for (int latency = 1; latency + PATTERN_BITS <= observed.size() + 1 && found < 0; latency++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
            if (observed[latency - 1 + bit_index][chain] !== (PATTERN[PATTERN_BITS-1-bit_index] ^ invert[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = latency;
            polarity = invert;
          end
        end
      end
      if (found == length[chain]) begin
        $display("scan flush: chain %0d passes, %0d flops, %0s", chain, found, polarity ? "inverting" : "non-inverting");
      end else if (found < 0) begin
        $display("scan flush: chain %0d FAILS, pattern never seen at scan_out (expected after %0d shifts)", chain, length[chain]);
        failures++;
      end else begin
        $display("scan flush: chain %0d FAILS, pattern seen after %0d shifts, expected %0d", chain, found, length[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
      $finish;
    end else begin
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, chains);
    end
  end

endmodule
