module bpu_axi
  import bpu_pkg::*;
(
  input  logic                          axi_clk,
  input  logic                          reset_n,

  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [7:0]                    axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [7:0]                    axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,

  input  logic                          core_in_reset,
  input  logic                          clear_running,
  input  logic                          recovery_running,
  input  logic [COUNTERS-1:0][31:0]     counter,
  input  logic [TABLES-1:0][31:0]       perr,
  input  logic [GHR_W-1:0]              snapshot,
  input  logic                          pinj_sent,

  output logic                          pred_enable,
  output logic                          train_enable,
  output logic                          pinj_armed,
  output logic [SLOT_W-1:0]             pinj_table,
  output logic                          command,
  output logic [COUNTERS+1:0]           command_select
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] PINJ = 8'h08;
  localparam logic [7:0] PERR0 = 8'h10;
  localparam logic [7:0] COUNT0 = 8'h30;
  localparam logic [7:0] GHR0 = 8'h50;
  localparam int CLEAR_BIT = COUNTERS;
  localparam int SNAP_BIT = COUNTERS + 1;

  logic                  write_ready_q;
  logic                  read_ready_q;
  logic                  bvalid_q;
  logic                  bresp_q;
  logic                  rvalid_q;
  logic [31:0]           rdata_q;
  logic                  rresp_q;
  logic                  busy;
  logic                  write;
  logic                  read;
  logic [COUNTERS-1:0]   write_counter;
  logic                  write_known;
  logic                  write_error;
  logic [COUNTERS+1:0]   write_select;
  logic [31:0]           read_data;
  logic                  read_error;
  logic                  pred_enable_q;
  logic                  train_enable_q;
  logic                  pinj_armed_q;
  logic [SLOT_W-1:0]     pinj_table_q;
  logic                  command_q;
  logic [COUNTERS+1:0]   command_select_q;

  // one transfer at a time, a write first
  assign busy = write_ready_q | read_ready_q | bvalid_q | rvalid_q;
  assign write = write_ready_q & axi_awvalid & axi_wvalid;
  assign read = read_ready_q & axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= ~busy & axi_awvalid & axi_wvalid;
      read_ready_q <= ~busy & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
    end
  end

  // write decode; read-only and unmapped addresses answer with an error
  for (genvar i = 0; i < COUNTERS; i++) begin : g_write_counter
    assign write_counter[i] = axi_awaddr == COUNT0 + 8'(4 * i);
  end

  // counters live in the core domain and refuse writes while it is in reset
  assign write_known = (axi_awaddr == CTRL) | (axi_awaddr == PINJ) | ((|write_counter) & ~core_in_reset);
  assign write_error = ~write_known;
  assign write_select[COUNTERS-1:0] = write_counter & {COUNTERS{~core_in_reset}};
  assign write_select[CLEAR_BIT] = (axi_awaddr == CTRL) & axi_wdata[2];
  assign write_select[SNAP_BIT] = (axi_awaddr == CTRL) & axi_wdata[3];

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= 1'b0;
      pred_enable_q <= 1'b1;
      train_enable_q <= 1'b1;
      pinj_armed_q <= 1'b0;
      pinj_table_q <= '0;
      command_q <= 1'b0;
      command_select_q <= '0;
    end else begin
      if (write) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_error;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (write & (axi_awaddr == CTRL)) begin
        pred_enable_q <= axi_wdata[0];
        train_enable_q <= axi_wdata[1];
      end
      if (write & (axi_awaddr == PINJ)) begin
        pinj_armed_q <= axi_wdata[31];
        pinj_table_q <= axi_wdata[SLOT_W-1:0];
      end else if (pinj_sent) begin
        pinj_armed_q <= 1'b0;
      end
      command_q <= write & (|write_select);
      if (write) begin
        command_select_q <= write_select;
      end
    end
  end

  // read mux; core-domain registers read 0 with an error while the core domain is in reset
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (axi_araddr)
      CTRL: read_data = {28'b0, 1'b0, clear_running, train_enable_q, pred_enable_q};
      STATUS: read_data = {29'b0, recovery_running, clear_running, core_in_reset};
      PINJ: read_data = {pinj_armed_q, 28'b0, pinj_table_q};
      GHR0: read_data = snapshot[31:0];
      GHR0 + 8'h04: read_data = snapshot[63:32];
      GHR0 + 8'h08: read_data = snapshot[95:64];
      GHR0 + 8'h0C: read_data = snapshot[127:96];
      default: read_error = 1'b1;
    endcase
    for (int j = 0; j < TABLES; j++) begin
      if (axi_araddr == PERR0 + 8'(4 * j)) begin
        read_data = core_in_reset ? '0 : perr[j];
        read_error = core_in_reset;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (axi_araddr == COUNT0 + 8'(4 * i)) begin
        read_data = core_in_reset ? '0 : counter[i];
        read_error = core_in_reset;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= 1'b0;
    end else begin
      if (read) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_data;
        rresp_q <= read_error;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q ? SLVERR : OKAY;
  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q ? SLVERR : OKAY;
  assign pred_enable = pred_enable_q;
  assign train_enable = train_enable_q;
  assign pinj_armed = pinj_armed_q;
  assign pinj_table = pinj_table_q;
  assign command = command_q;
  assign command_select = command_select_q;

endmodule
