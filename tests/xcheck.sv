`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 1.041667;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 2000;
  localparam int IDLE_CYCLES = 300;
  localparam int REQUESTS = 12;
  localparam int DRAIN_CYCLES = 40;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [41:0] req_addr = '0;
  logic [5:0] req_id = '0;
  logic req_wrap = 1'b0;
  logic [7:0] req_mask = '0;

  logic pred_valid;
  logic [5:0] pred_id;
  logic pred_wrap;
  logic [7:0] pred_dir;
  logic pred_taken;
  logic [2:0] pred_slot;
  logic [3:0] pred_count;
  logic [23:0] pred_provider;

  logic upd_ready;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [7:0] scan_out;

  bpu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_id        (req_id),
    .req_wrap      (req_wrap),
    .req_mask      (req_mask),
    .pred_valid    (pred_valid),
    .pred_id       (pred_id),
    .pred_wrap     (pred_wrap),
    .pred_dir      (pred_dir),
    .pred_taken    (pred_taken),
    .pred_slot     (pred_slot),
    .pred_count    (pred_count),
    .pred_provider (pred_provider),
    .upd_valid     (1'b0),
    .upd_ready     (upd_ready),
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
    .axi_awready   (axi_awready),
    .axi_awaddr    (8'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (8'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // clocks, axi_clk rising with every other rising edge of clk
  always begin
    #(CLK_PERIOD / 2.0);
    if (!clk) begin
      axi_clk = !axi_clk;
    end
    clk = !clk;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + CLEAR_LIMIT + IDLE_CYCLES + REQUESTS + DRAIN_CYCLES + 100));
    $fatal(1, "XCHECK FAIL: watchdog expired");
  end

  int cycle = 0;
  bit checking = 1'b0;
  int unknown_count = 0;
  int predictions = 0;
  int checked = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("xcheck: %s is %s in cycle %0d", name, value, cycle);
    end
  endtask

  // control outputs at every edge from the first after both resets end, where the readys must be low
  bit first_cycle = 1'b1;

  always @(posedge clk) begin
    cycle++;
    if (checking && first_cycle) begin
      first_cycle = 1'b0;
      if (req_ready !== 1'b0 || upd_ready !== 1'b0) begin
        $error("xcheck: req_ready %b and upd_ready %b in the first cycle after reset, expected 0", req_ready, upd_ready);
        unknown_count++;
      end
    end
    if (checking) begin
      checked++;
      if ($isunknown(req_ready)) report_unknown("req_ready", $sformatf("%b", req_ready));
      if ($isunknown(upd_ready)) report_unknown("upd_ready", $sformatf("%b", upd_ready));
      if ($isunknown(pred_valid)) report_unknown("pred_valid", $sformatf("%b", pred_valid));
      if ($isunknown(axi_awready)) report_unknown("axi_awready", $sformatf("%b", axi_awready));
      if ($isunknown(axi_wready)) report_unknown("axi_wready", $sformatf("%b", axi_wready));
      if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", $sformatf("%b", axi_bvalid));
      if ($isunknown(axi_arready)) report_unknown("axi_arready", $sformatf("%b", axi_arready));
      if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", $sformatf("%b", axi_rvalid));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (pred_valid === 1'b1) begin
        predictions++;
        if ($isunknown(pred_id)) report_unknown("pred_id", $sformatf("%b", pred_id));
        if ($isunknown(pred_wrap)) report_unknown("pred_wrap", $sformatf("%b", pred_wrap));
        if ($isunknown(pred_dir)) report_unknown("pred_dir", $sformatf("%b", pred_dir));
        if ($isunknown(pred_taken)) report_unknown("pred_taken", $sformatf("%b", pred_taken));
        if ($isunknown(pred_slot)) report_unknown("pred_slot", $sformatf("%b", pred_slot));
        if ($isunknown(pred_count)) report_unknown("pred_count", $sformatf("%b", pred_count));
        if ($isunknown(pred_provider)) report_unknown("pred_provider", $sformatf("%b", pred_provider));
      end
    end
  end

  initial begin
    int clear_cycles;
    int accepted;

    // both resets at their minimum length, from an unknown state
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;

    // table clear, then idle
    clear_cycles = 0;
    while (req_ready !== 1'b1 && clear_cycles < CLEAR_LIMIT) begin
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      clear_cycles++;
    end
    if (req_ready !== 1'b1) begin
      $fatal(1, "XCHECK FAIL: req_ready did not rise within %0d cycles of reset", CLEAR_LIMIT);
    end
    $display("xcheck: req_ready rose %0d cycles after reset", clear_cycles);
    repeat (IDLE_CYCLES) @(posedge clk);

    // a few requests, driven after the edge and taken at the next one where ready is high
    accepted = 0;
    while (accepted < REQUESTS) begin
      #(CLK_PERIOD / 4.0);
      req_valid = 1'b1;
      req_addr = 42'h2a5_1234_5678 + 42'(accepted * 37);
      req_id = 6'(accepted);
      req_wrap = 1'b0;
      req_mask = 8'(8'hff >> (accepted % 8));
      @(posedge clk);
      if (req_ready === 1'b1) begin
        accepted++;
      end
    end
    #(CLK_PERIOD / 4.0);
    req_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (predictions != REQUESTS) begin
      $error("xcheck: %0d predictions for %0d requests", predictions, REQUESTS);
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("xcheck: %0d cycles checked, %0d predictions", checked, predictions);
      $display("XCHECK PASS");
      $finish;
    end else begin
      $fatal(1, "XCHECK FAIL: %0d unknown or wrong values", unknown_count);
    end
  end

endmodule
