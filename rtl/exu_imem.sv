// Instruction memory

module exu_imem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_en,

  input  logic         fetch_en,
  input  logic         fetch_read,
  input  logic [8:0]   fetch_addr,
  output logic [127:0] fetch_bundle,

  input  logic         axi_req,
  input  logic         axi_updated,
  input  logic         axi_we,
  input  logic [10:0]  axi_addr,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_strb,
  output logic         axi_ack,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata_low,
  output logic [31:0]  axi_rdata_high
);

  logic        axi_accept;
  logic        ack_q;

  logic [1:0]  pin_en_q;
  logic        pin_we_q;
  logic        pin_half_q;
  logic [8:0]  pin_addr_q;
  logic [31:0] pin_wdata_q;
  logic [3:0]  pin_strb_q;

  logic [1:0]  macro_enable;
  logic        macro_write;
  logic [8:0]  macro_addr;
  logic [7:0]  macro_bytes;
  logic [63:0] macro_dout  [2];

  logic [3:0]  capture_en_q;
  logic [3:0]  capture_lane_q;
  logic [3:0]  capture_clk;
  logic [31:0] capture     [4];

  // Accept AXI only while fetch is idle
  assign axi_accept = axi_req && !ack_q && !fetch_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= axi_accept;
    end
  end

  assign axi_ack = ack_q;

  // Load AXI pin registers
  always_ff @(posedge clk) begin
    pin_en_q[0] <= mem_rst_n && axi_accept && !axi_addr[1];
    pin_en_q[1] <= mem_rst_n && axi_accept && axi_addr[1];
  end

  // Follow the request only in the cycle after the slave loads a new one
  logic pin_clk;

  exu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (axi_updated),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_we_q    <= axi_we;
    pin_half_q  <= axi_addr[0];
    pin_addr_q  <= axi_addr[10:2];
    pin_wdata_q <= axi_wdata;
    pin_strb_q  <= axi_strb;
  end

  // Share macro pins with fetch
  assign macro_enable = {2{fetch_read}} | pin_en_q;
  assign macro_write  = pin_we_q && !fetch_en;
  assign macro_addr   = fetch_en ? fetch_addr : pin_addr_q;
  assign macro_bytes  = pin_half_q ? {pin_strb_q, 4'h0} : {4'h0, pin_strb_q};

  for (genvar m = 0; m < 2; m++) begin : g_macro

    exu_sram_512x64 u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable[m]),
      .write_enable (macro_write),
      .address      (macro_addr),
      .write_data   ({pin_wdata_q, pin_wdata_q}),
      .byte_enable  (macro_bytes),
      .read_data    (macro_dout[m])
    );

  end

  assign fetch_bundle = {macro_dout[1], macro_dout[0]};

  // Select the slot word lane to capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en_q   <= '0;
      capture_lane_q <= '0;
    end else begin
      capture_en_q[0] <= pin_en_q[0] && !pin_we_q && !pin_half_q;
      capture_en_q[1] <= pin_en_q[0] && !pin_we_q && pin_half_q;
      capture_en_q[2] <= pin_en_q[1] && !pin_we_q && !pin_half_q;
      capture_en_q[3] <= pin_en_q[1] && !pin_we_q && pin_half_q;
      capture_lane_q  <= capture_en_q;
    end
  end

  // Capture each slot word at the macro
  for (genvar w = 0; w < 4; w++) begin : g_capture

    logic [31:0] capture_q;

    exu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_en_q[w]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[w])
    );

    always_ff @(posedge capture_clk[w]) begin
      capture_q <= macro_dout[w / 2][32 * (w % 2) +: 32];
    end

    assign capture[w] = capture_q;

  end

  // Return AXI read data from each macro's words, and zero from a macro that
  // has none, so that the top merges them with the data memories' pairs.
  assign axi_rdata_low  = ({32{capture_lane_q[0]}} & capture[0]) | ({32{capture_lane_q[1]}} & capture[1]);
  assign axi_rdata_high = ({32{capture_lane_q[2]}} & capture[2]) | ({32{capture_lane_q[3]}} & capture[3]);

  assign axi_rvalid = |capture_lane_q;

endmodule
