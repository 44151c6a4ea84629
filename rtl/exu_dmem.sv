// Data memory, four banks

module exu_dmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,

  input  logic        core_en,
  input  logic        core_we,
  input  logic [10:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic [31:0] core_rdata,

  input  logic        axi_req,
  input  logic        axi_updated,
  input  logic        axi_we,
  input  logic [10:0] axi_addr,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_strb,
  output logic        axi_ack,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata_low,
  output logic [31:0] axi_rdata_high
);

  logic [3:0]  core_hit;
  logic [3:0]  axi_hit;
  logic        axi_accept;
  logic        ack_q;

  logic [3:0]  pin_en_q;
  logic [3:0]  pin_we_q;
  logic [8:0]  pin_addr_q  [4];
  logic [31:0] pin_wdata_q [4];
  logic [3:0]  pin_strb_q  [4];

  logic [31:0] bank_dout   [4];
  logic [3:0]  capture_en_q;
  logic [3:0]  capture_clk;
  logic [31:0] capture     [4];

  logic [1:0]  core_bank_e2_q;
  logic [1:0]  core_bank_e3_q;
  logic [1:0]  core_bank_e4_q;

  logic [2:0]  axi_read_q;
  logic [1:0]  axi_bank_q  [3];

  // Give the core priority on its bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      core_hit[b] = core_en && (core_addr[1:0] == 2'(b));
    end
  end

  // Hide the request in the cycle after its accept, because the slave only
  // sees the registered acknowledge and still holds the old request then.
  assign axi_accept = axi_req && !ack_q && !core_hit[axi_addr[1:0]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      axi_hit[b] = axi_accept && (axi_addr[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= axi_accept;
    end
  end

  assign axi_ack = ack_q;

  // Load bank pin enables
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pin_en_q[b] <= mem_rst_n && (core_hit[b] || axi_hit[b]);
    end
  end

  // Remember the core's banks for one cycle
  logic [3:0] core_hit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hit_q <= '0;
    end else begin
      core_hit_q <= core_hit;
    end
  end

  // Clock the bank pin registers only where their value can change. Between
  // accesses they follow the AXI request, so the clock runs on a core access,
  // in the cycle after one, and after the slave loads a new request.
  logic pin_enable;
  logic pin_clk;

  assign pin_enable = (|core_hit) || (|core_hit_q) || axi_updated;

  exu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  // Load bank pin registers
  always_ff @(posedge pin_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (core_hit[b]) begin
        pin_we_q[b]    <= core_we;
        pin_addr_q[b]  <= core_addr[10:2];
        pin_wdata_q[b] <= core_wdata;
        pin_strb_q[b]  <= 4'hF;
      end else begin
        pin_we_q[b]    <= axi_we;
        pin_addr_q[b]  <= axi_addr[10:2];
        pin_wdata_q[b] <= axi_wdata;
        pin_strb_q[b]  <= axi_strb;
      end
    end
  end

  // Banks with capture registers
  for (genvar b = 0; b < 4; b++) begin : g_bank

    exu_sram_512x32 u_sram (
      .clk          (clk),
      .chip_enable  (pin_en_q[b]),
      .write_enable (pin_we_q[b]),
      .address      (pin_addr_q[b]),
      .write_data   (pin_wdata_q[b]),
      .byte_enable  (pin_strb_q[b]),
      .read_data    (bank_dout[b])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_en_q[b] <= 1'b0;
      end else begin
        capture_en_q[b] <= pin_en_q[b] && !pin_we_q[b];
      end
    end

    exu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_en_q[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    logic [31:0] capture_q;

    always_ff @(posedge capture_clk[b]) begin
      capture_q <= bank_dout[b];
    end

    assign capture[b] = capture_q;

  end

  // Pipeline core bank select to E4
  always_ff @(posedge clk) begin
    core_bank_e2_q <= core_addr[1:0];
    core_bank_e3_q <= core_bank_e2_q;
    core_bank_e4_q <= core_bank_e3_q;
  end

  // Select within each bank pair first, so that each pair's choice stays in
  // the channel between its two banks and one word crosses to the core.
  (* keep *) logic [31:0] core_rdata_low;
  (* keep *) logic [31:0] core_rdata_high;

  assign core_rdata_low  = core_bank_e4_q[0] ? capture[1] : capture[0];
  assign core_rdata_high = core_bank_e4_q[0] ? capture[3] : capture[2];
  assign core_rdata      = core_bank_e4_q[1] ? core_rdata_high : core_rdata_low;

  // Track AXI reads to their capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_read_q <= '0;
    end else begin
      axi_read_q <= {axi_read_q[1:0], axi_accept && !axi_we};
    end
  end

  always_ff @(posedge clk) begin
    axi_bank_q[0] <= axi_addr[1:0];
    axi_bank_q[1] <= axi_bank_q[0];
    axi_bank_q[2] <= axi_bank_q[1];
  end

  assign axi_rvalid = axi_read_q[2];

  // Return AXI data from each bank pair, and zero from a pair that has none,
  // so that the top merges the pairs of all memories with an OR.
  logic axi_return_low;
  logic axi_return_high;

  assign axi_return_low  = axi_read_q[2] && !axi_bank_q[2][1];
  assign axi_return_high = axi_read_q[2] && axi_bank_q[2][1];
  assign axi_rdata_low   = axi_return_low ? (axi_bank_q[2][0] ? capture[1] : capture[0]) : '0;
  assign axi_rdata_high  = axi_return_high ? (axi_bank_q[2][0] ? capture[3] : capture[2]) : '0;

endmodule
