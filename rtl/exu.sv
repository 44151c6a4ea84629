// Execute cluster top level

module exu
  import exu_pkg::*;
#(
  parameter int RF_DEPTH = 18
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AXI4 slave
  input  logic [3:0]  s_axi_awid,
  input  logic [15:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [3:0]  s_axi_bid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [3:0]  s_axi_arid,
  input  logic [15:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [3:0]  s_axi_rid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Sample streams
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_din,
  output logic [7:0]  ring_dout,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset

  logic core_mem_rst_n;
  logic core_reset_n;

  exu_reset_sync #(
    .SYNC_ASSERT (1)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .early_n   (core_mem_rst_n),
    .rst_n     (core_reset_n)
  );

  // Ring

  logic       ctrl_valid;
  logic       ctrl_run;
  logic       ctrl_clear;
  logic [8:0] ctrl_start;
  logic [3:0] ctrl_spare;
  logic       status_halted;
  logic       status_collide;
  logic       status_wport;
  logic       status_in_empty;
  logic       status_out_full;
  logic       status_run_pending;
  logic [8:0] status_pc;
  logic [3:0] sat_flag_q;

  exu_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_din           (ring_din),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .ring_dout          (ring_dout),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .ctrl_valid         (ctrl_valid),
    .ctrl_run           (ctrl_run),
    .ctrl_clear         (ctrl_clear),
    .ctrl_start         (ctrl_start),
    .ctrl_spare         (ctrl_spare),
    .status_halted      (status_halted),
    .status_collide     (status_collide),
    .status_wport       (status_wport),
    .status_in_empty    (status_in_empty),
    .status_out_full    (status_out_full),
    .status_run_pending (status_run_pending),
    .status_pc          (status_pc),
    .status_spare       (sat_flag_q)
  );

  // Fetch

  logic         core_running;
  logic         imem_hold;
  logic         axi_imem_busy;
  logic         fetch_en;
  logic         fetch_read;
  logic [8:0]   fetch_addr;
  logic [127:0] fetch_bundle;
  logic [127:0] bundle;
  logic         issue;
  logic         cancel;
  logic         branch_taken;
  logic [8:0]   branch_target;
  logic         halt;
  logic         loop_write;
  logic         loop_level;
  logic [15:0]  loop_count;
  logic [8:0]   loop_end;
  logic [8:0]   loop_start;
  logic [3:0]   collide;
  logic         port_overflow;
  logic         in_empty_event;
  logic         out_full_event;

  exu_fetch u_fetch (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .mem_rst_n          (core_mem_rst_n),
    .scan_en            (scan_en),
    .ctrl_valid         (ctrl_valid),
    .ctrl_run           (ctrl_run),
    .ctrl_clear         (ctrl_clear),
    .ctrl_start         (ctrl_start),
    .status_halted      (status_halted),
    .status_collide     (status_collide),
    .status_wport       (status_wport),
    .status_in_empty    (status_in_empty),
    .status_out_full    (status_out_full),
    .status_run_pending (status_run_pending),
    .status_pc          (status_pc),
    .axi_imem_busy      (axi_imem_busy),
    .core_running       (core_running),
    .imem_hold          (imem_hold),
    .fetch_en           (fetch_en),
    .fetch_read         (fetch_read),
    .fetch_addr         (fetch_addr),
    .fetch_bundle       (fetch_bundle),
    .bundle             (bundle),
    .issue              (issue),
    .cancel             (cancel),
    .branch_taken       (branch_taken),
    .branch_target      (branch_target),
    .halt               (halt),
    .loop_write         (loop_write),
    .loop_level         (loop_level),
    .loop_count         (loop_count),
    .loop_end           (loop_end),
    .loop_start         (loop_start),
    .collide_event      (|collide),
    .wport_event        (port_overflow),
    .in_empty_event     (in_empty_event),
    .out_full_event     (out_full_event)
  );

  // Decode and register file

  logic [5:0]        read_enable;
  logic [5:0][4:0]   read_row;
  logic [5:0][31:0]  read_data;
  slot_op_t   [3:0]  slot_op;
  slot_data_t [3:0]  slot_data;

  exu_decode #(
    .RF_DEPTH (RF_DEPTH)
  ) u_decode (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bundle      (bundle),
    .issue       (issue),
    .cancel      (cancel),
    .read_enable (read_enable),
    .read_row    (read_row),
    .slot_op     (slot_op),
    .slot_data   (slot_data)
  );

  logic [3:0]        write_live;
  logic [3:0][4:0]   write_row;
  logic [7:0][31:0]  bypass;

  exu_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (read_data),
    .write_live    (write_live),
    .write_row     (write_row),
    .write_data    ({bypass[6], bypass[4], bypass[2], bypass[0]}),
    .port_overflow (port_overflow)
  );

  // Bypass registers

  logic [3:0]        result_valid;
  logic [3:0][31:0]  result_data;
  logic [3:0]        result_live;
  logic [3:0][4:0]   result_row;
  logic [3:0]        sat_event;

  exu_bypass u_bypass (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_live  (result_live),
    .result_row   (result_row),
    .bypass       (bypass),
    .write_live   (write_live),
    .write_row    (write_row)
  );

  // MAC slots 0 and 1

  for (genvar s = 0; s < 2; s++) begin : g_mac
    exu_mac_slot u_slot (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .op           (slot_op[s]),
      .data         (slot_data[s]),
      .bypass       (bypass),
      .file_a       (read_data[2*s]),
      .file_b       (read_data[2*s + 1]),
      .result_valid (result_valid[s]),
      .result_data  (result_data[s]),
      .result_live  (result_live[s]),
      .result_row   (result_row[s]),
      .collide      (collide[s]),
      .sat_event    (sat_event[s])
    );
  end

  // Load/store slot 2 on X

  logic        x_en;
  logic        x_we;
  logic [10:0] x_addr;
  logic [31:0] x_wdata;
  logic [31:0] x_rdata;

  exu_ls_slot #(
    .CONTROL (0)
  ) u_slot2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .op             (slot_op[2]),
    .data           (slot_data[2]),
    .bypass         (bypass),
    .file_a         (read_data[4]),
    .core_en        (x_en),
    .core_we        (x_we),
    .core_addr      (x_addr),
    .core_wdata     (x_wdata),
    .core_rdata     (x_rdata),
    .in_pop         (),
    .in_head_data   (32'd0),
    .in_head_last   (1'b0),
    .in_empty       (1'b1),
    .out_push       (),
    .out_data       (),
    .out_last       (),
    .out_full       (1'b0),
    .branch_taken   (),
    .branch_target  (),
    .halt           (),
    .loop_write     (),
    .loop_level     (),
    .loop_count     (),
    .loop_end       (),
    .loop_start     (),
    .result_valid   (result_valid[2]),
    .result_data    (result_data[2]),
    .result_live    (result_live[2]),
    .result_row     (result_row[2]),
    .collide        (collide[2]),
    .in_empty_event (),
    .out_full_event (),
    .sat_event      (sat_event[2])
  );

  // Load/store slot 3 on Y, with streams, branches and loops

  logic        y_en;
  logic        y_we;
  logic [10:0] y_addr;
  logic [31:0] y_wdata;
  logic [31:0] y_rdata;
  logic        in_pop;
  logic [31:0] in_head_data;
  logic        in_head_last;
  logic        in_empty;
  logic        out_push;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_full;

  exu_ls_slot #(
    .CONTROL (1)
  ) u_slot3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .op             (slot_op[3]),
    .data           (slot_data[3]),
    .bypass         (bypass),
    .file_a         (read_data[5]),
    .core_en        (y_en),
    .core_we        (y_we),
    .core_addr      (y_addr),
    .core_wdata     (y_wdata),
    .core_rdata     (y_rdata),
    .in_pop         (in_pop),
    .in_head_data   (in_head_data),
    .in_head_last   (in_head_last),
    .in_empty       (in_empty),
    .out_push       (out_push),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_full       (out_full),
    .branch_taken   (branch_taken),
    .branch_target  (branch_target),
    .halt           (halt),
    .loop_write     (loop_write),
    .loop_level     (loop_level),
    .loop_count     (loop_count),
    .loop_end       (loop_end),
    .loop_start     (loop_start),
    .result_valid   (result_valid[3]),
    .result_data    (result_data[3]),
    .result_live    (result_live[3]),
    .result_row     (result_row[3]),
    .collide        (collide[3]),
    .in_empty_event (in_empty_event),
    .out_full_event (out_full_event),
    .sat_event      (sat_event[3])
  );

  // Saturation flags

  logic [3:0] sat_clear;

  assign sat_clear = {4{ctrl_valid}} & ctrl_spare;

  // Hold each flag until the ring clears it, an event beating a clear
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sat_flag_q <= '0;
    end else begin
      sat_flag_q <= (sat_flag_q & ~sat_clear) | sat_event;
    end
  end

  // AXI slave

  logic        imem_req;
  logic        xmem_req;
  logic        ymem_req;
  logic        mem_updated;
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_strb;
  logic        imem_ack;
  logic        xmem_ack;
  logic        ymem_ack;
  logic        imem_rvalid;
  logic        xmem_rvalid;
  logic        ymem_rvalid;
  logic [31:0] imem_rdata_low;
  logic [31:0] imem_rdata_high;
  logic [31:0] xmem_rdata_low;
  logic [31:0] xmem_rdata_high;
  logic [31:0] ymem_rdata_low;
  logic [31:0] ymem_rdata_high;
  logic [31:0] mem_rdata;

  // Merge AXI read data on each side of the IMEM stack before it crosses.
  // The lower bank pairs and IMEM macro 1 sit south of it, the upper pairs
  // and IMEM macro 0 north of it, near the AXI slave.
  (* keep *) logic [31:0] mem_rdata_south;
  (* keep *) logic [31:0] mem_rdata_north;

  assign mem_rdata_south = xmem_rdata_low | ymem_rdata_low | imem_rdata_high;
  assign mem_rdata_north = xmem_rdata_high | ymem_rdata_high | imem_rdata_low;
  assign mem_rdata       = mem_rdata_south | mem_rdata_north;

  exu_axi_slave u_axi (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_running  (core_running),
    .imem_hold     (imem_hold),
    .axi_imem_busy (axi_imem_busy),
    .imem_req      (imem_req),
    .xmem_req      (xmem_req),
    .ymem_req      (ymem_req),
    .mem_updated   (mem_updated),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_strb      (mem_strb),
    .imem_ack      (imem_ack),
    .xmem_ack      (xmem_ack),
    .ymem_ack      (ymem_ack),
    .imem_rvalid   (imem_rvalid),
    .xmem_rvalid   (xmem_rvalid),
    .ymem_rvalid   (ymem_rvalid),
    .mem_rdata     (mem_rdata)
  );

  // Memories

  exu_imem u_imem (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .mem_rst_n      (core_mem_rst_n),
    .scan_en        (scan_en),
    .fetch_en       (fetch_en),
    .fetch_read     (fetch_read),
    .fetch_addr     (fetch_addr),
    .fetch_bundle   (fetch_bundle),
    .axi_req        (imem_req),
    .axi_updated    (mem_updated),
    .axi_we         (mem_we),
    .axi_addr       (mem_addr),
    .axi_wdata      (mem_wdata),
    .axi_strb       (mem_strb),
    .axi_ack        (imem_ack),
    .axi_rvalid     (imem_rvalid),
    .axi_rdata_low  (imem_rdata_low),
    .axi_rdata_high (imem_rdata_high)
  );

  exu_dmem u_xmem (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .mem_rst_n      (core_mem_rst_n),
    .scan_en        (scan_en),
    .core_en        (x_en),
    .core_we        (x_we),
    .core_addr      (x_addr),
    .core_wdata     (x_wdata),
    .core_rdata     (x_rdata),
    .axi_req        (xmem_req),
    .axi_updated    (mem_updated),
    .axi_we         (mem_we),
    .axi_addr       (mem_addr),
    .axi_wdata      (mem_wdata),
    .axi_strb       (mem_strb),
    .axi_ack        (xmem_ack),
    .axi_rvalid     (xmem_rvalid),
    .axi_rdata_low  (xmem_rdata_low),
    .axi_rdata_high (xmem_rdata_high)
  );

  exu_dmem u_ymem (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .mem_rst_n      (core_mem_rst_n),
    .scan_en        (scan_en),
    .core_en        (y_en),
    .core_we        (y_we),
    .core_addr      (y_addr),
    .core_wdata     (y_wdata),
    .core_rdata     (y_rdata),
    .axi_req        (ymem_req),
    .axi_updated    (mem_updated),
    .axi_we         (mem_we),
    .axi_addr       (mem_addr),
    .axi_wdata      (mem_wdata),
    .axi_strb       (mem_strb),
    .axi_ack        (ymem_ack),
    .axi_rvalid     (ymem_rvalid),
    .axi_rdata_low  (ymem_rdata_low),
    .axi_rdata_high (ymem_rdata_high)
  );

  // Streams

  exu_stream_in u_stream_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .pop           (in_pop),
    .head_data     (in_head_data),
    .head_last     (in_head_last),
    .empty         (in_empty)
  );

  exu_stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .push          (out_push),
    .push_data     (out_data),
    .push_last     (out_last),
    .full          (out_full),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
