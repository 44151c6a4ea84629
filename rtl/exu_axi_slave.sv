// AXI4 slave for IMEM, X and Y

module exu_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  s_axi_awid,
  input  logic [15:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,

  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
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

  input  logic        core_running,
  input  logic        imem_hold,
  output logic        axi_imem_busy,

  output logic        imem_req,
  output logic        xmem_req,
  output logic        ymem_req,
  output logic        mem_updated,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_strb,
  input  logic        imem_ack,
  input  logic        xmem_ack,
  input  logic        ymem_ack,
  input  logic        imem_rvalid,
  input  logic        xmem_rvalid,
  input  logic        ymem_rvalid,
  input  logic [31:0] mem_rdata
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;
  localparam logic [1:0] BURST_RSVD  = 2'b11;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ADDR,
    WDATA,
    WRESP,
    RDATA
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic        last_write_q;
  logic        chosen_imem_q;
  logic        imem_open_q;
  logic        awready_q;
  logic        arready_q;

  logic        aw_imem;
  logic        ar_imem;
  logic        aw_eligible;
  logic        ar_eligible;
  logic        pick_write;
  logic        pick_read;

  logic [3:0]  addr_id;
  logic [15:0] addr_byte;
  logic [7:0]  addr_len;
  logic [2:0]  addr_size;
  logic [1:0]  addr_burst;
  logic        wrap_len_ok;
  logic        bad_request;
  logic        decode_error;
  logic        imem_locked;
  logic [1:0]  addr_resp;
  logic [5:0]  wrap_mask;

  logic [3:0]  id_q;
  logic [1:0]  resp_q;
  logic [2:0]  target_q;
  logic [12:0] offset_q;
  logic [1:0]  size_q;
  logic [1:0]  burst_q;
  logic [5:0]  wrap_mask_q;
  logic [7:0]  count_q;
  logic        issue_done_q;

  logic [2:0]  beat_bytes;
  logic [12:0] aligned;
  logic [12:0] incremented;
  logic [12:0] next_offset;

  logic        wready_q;
  logic        bvalid_q;
  logic        w_fire;
  logic        mem_ack;
  logic        req_busy;
  logic        req_load;
  logic [2:0]  req_q;

  logic        r_fire;
  logic [1:0]  credit_q;
  logic        read_issue;
  logic        error_return_q;
  logic        return_valid;
  logic [31:0] return_data;
  logic        return_last;
  logic [7:0]  return_left_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        rlast_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        out_free;

  // Choose the next burst, alternating when both wait
  assign aw_imem     = s_axi_awaddr[15:13] == 3'd0;
  assign ar_imem     = s_axi_araddr[15:13] == 3'd0;
  assign aw_eligible = s_axi_awvalid && !(aw_imem && imem_hold);
  assign ar_eligible = s_axi_arvalid && !(ar_imem && imem_hold);
  assign pick_write  = aw_eligible && (!ar_eligible || !last_write_q);
  assign pick_read   = ar_eligible && !pick_write;

  // Select the accepted address channel
  assign addr_id    = write_q ? s_axi_awid    : s_axi_arid;
  assign addr_byte  = write_q ? s_axi_awaddr  : s_axi_araddr;
  assign addr_len   = write_q ? s_axi_awlen   : s_axi_arlen;
  assign addr_size  = write_q ? s_axi_awsize  : s_axi_arsize;
  assign addr_burst = write_q ? s_axi_awburst : s_axi_arburst;

  // Decide the response once for the burst
  assign wrap_len_ok  = (addr_len == 8'd1) || (addr_len == 8'd3) || (addr_len == 8'd7) || (addr_len == 8'd15);
  assign bad_request  = (addr_size > 3'd2) || (addr_burst == BURST_RSVD) || ((addr_burst == BURST_WRAP) && !wrap_len_ok);
  assign decode_error = addr_byte[15:13] > 3'd2;
  assign imem_locked  = (addr_byte[15:13] == 3'd0) && core_running;

  always_comb begin
    if (decode_error) begin
      addr_resp = RESP_DECERR;
    end else if (bad_request || imem_locked) begin
      addr_resp = RESP_SLVERR;
    end else begin
      addr_resp = RESP_OKAY;
    end
  end

  // Mask the offset bits that wrap
  assign wrap_mask = ({2'b00, addr_len[3:0]} << addr_size[1:0]) | ((6'd1 << addr_size[1:0]) - 6'd1);

  // Hold off a start from the cycle an IMEM burst is accepted
  assign axi_imem_busy = imem_open_q || ((state_q == ADDR) && chosen_imem_q);

  // Step the burst address
  assign beat_bytes  = 3'd1 << size_q;
  assign aligned     = offset_q & ~13'(beat_bytes - 3'd1);
  assign incremented = aligned + 13'(beat_bytes);

  always_comb begin
    if (burst_q == BURST_FIXED) begin
      next_offset = offset_q;
    end else if (burst_q == BURST_WRAP) begin
      next_offset = {offset_q[12:6], (offset_q[5:0] & ~wrap_mask_q) | (incremented[5:0] & wrap_mask_q)};
    end else begin
      next_offset = incremented;
    end
  end

  // Handshakes
  assign w_fire   = s_axi_wvalid && wready_q;
  assign r_fire   = rvalid_q && s_axi_rready;
  assign mem_ack  = imem_ack || xmem_ack || ymem_ack;
  assign req_busy = (req_q != 3'b000) && !mem_ack;
  assign out_free = !rvalid_q || r_fire;

  // Issue a read while a buffer place is free for its data. The free place is
  // judged from registers alone, to keep s_axi_rready off the address step.
  assign read_issue = (state_q == RDATA) && !issue_done_q && (credit_q != 2'd2) && !((resp_q == RESP_OKAY) && req_busy);

  assign req_load = (resp_q == RESP_OKAY) && (((state_q == WDATA) && w_fire) || read_issue);

  // Burst control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      write_q       <= 1'b0;
      chosen_imem_q <= 1'b0;
      imem_open_q   <= 1'b0;
      awready_q     <= 1'b0;
      arready_q     <= 1'b0;
      wready_q      <= 1'b0;
      bvalid_q      <= 1'b0;
    end else begin
      case (state_q)

        IDLE: begin
          if (pick_write || pick_read) begin
            state_q       <= ADDR;
            write_q       <= pick_write;
            awready_q     <= pick_write;
            arready_q     <= pick_read;
            chosen_imem_q <= pick_write ? aw_imem : ar_imem;
          end
        end

        // The valid was seen a cycle earlier, so the handshake completes here.
        ADDR: begin
          awready_q   <= 1'b0;
          arready_q   <= 1'b0;
          imem_open_q <= chosen_imem_q;
          if (write_q) begin
            state_q  <= WDATA;
            wready_q <= 1'b1;
          end else begin
            state_q  <= RDATA;
          end
        end

        WDATA: begin
          if (w_fire) begin
            if (resp_q == RESP_OKAY) begin
              wready_q <= 1'b0;
            end else if (count_q == 8'd0) begin
              wready_q <= 1'b0;
              bvalid_q <= 1'b1;
              state_q  <= WRESP;
            end
          end else if (mem_ack) begin
            if (issue_done_q) begin
              bvalid_q <= 1'b1;
              state_q  <= WRESP;
            end else begin
              wready_q <= 1'b1;
            end
          end
        end

        WRESP: begin
          if (s_axi_bready) begin
            bvalid_q    <= 1'b0;
            imem_open_q <= 1'b0;
            state_q     <= IDLE;
          end
        end

        RDATA: begin
          if (r_fire && rlast_q) begin
            imem_open_q <= 1'b0;
            state_q     <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end

      endcase
    end
  end

  // Take the burst's fields once, as its address is accepted
  logic burst_load;
  logic burst_clk;

  assign burst_load = state_q == ADDR;

  exu_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_q <= 1'b0;
      id_q         <= '0;
      resp_q       <= RESP_OKAY;
      target_q     <= '0;
      size_q       <= '0;
      burst_q      <= '0;
      wrap_mask_q  <= '0;
    end else begin
      last_write_q <= write_q;
      id_q         <= addr_id;
      resp_q       <= addr_resp;
      size_q       <= addr_size[1:0];
      burst_q      <= addr_burst;
      wrap_mask_q  <= wrap_mask;
      target_q     <= '0;
      if (addr_resp == RESP_OKAY) begin
        target_q <= {addr_byte[14], addr_byte[13], !addr_byte[14] && !addr_byte[13]};
      end
    end
  end

  // Step the beat address and count at each accepted beat
  logic beat_step;
  logic beat_enable;
  logic beat_clk;

  assign beat_step   = ((state_q == WDATA) && w_fire) || read_issue;
  assign beat_enable = burst_load || beat_step;

  exu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q     <= '0;
      count_q      <= '0;
      issue_done_q <= 1'b0;
    end else if (burst_load) begin
      offset_q     <= addr_byte[12:0];
      count_q      <= addr_len;
      issue_done_q <= 1'b0;
    end else begin
      offset_q     <= next_offset;
      count_q      <= count_q - 8'd1;
      issue_done_q <= count_q == 8'd0;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bid     = id_q;
  assign s_axi_bresp   = resp_q;
  assign s_axi_rid     = id_q;
  assign s_axi_rresp   = resp_q;

  // Memory request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= '0;
    end else if (req_load) begin
      req_q <= target_q;
    end else if (mem_ack) begin
      req_q <= '0;
    end
  end

  logic request_clk;

  exu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mem_we    <= state_q == WDATA;
    mem_addr  <= offset_q[12:2];
    mem_wdata <= s_axi_wdata;
    mem_strb  <= s_axi_wstrb;
  end

  // Tell the memories that the request moved. It is set through reset, so
  // that their pin registers take the request at least once.
  logic updated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_q <= 1'b1;
    end else begin
      updated_q <= req_load;
    end
  end

  assign mem_updated = updated_q;

  assign imem_req = req_q[0];
  assign xmem_req = req_q[1];
  assign ymem_req = req_q[2];

  // Count reads that still need a buffer place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q       <= '0;
      error_return_q <= 1'b0;
      return_left_q  <= '0;
    end else begin
      credit_q       <= credit_q + 2'(read_issue) - 2'(r_fire);
      error_return_q <= read_issue && (resp_q != RESP_OKAY);
      if (state_q == ADDR) begin
        return_left_q <= addr_len;
      end else if (return_valid) begin
        return_left_q <= return_left_q - 8'd1;
      end
    end
  end

  // Collect read data in order
  assign return_valid = imem_rvalid || xmem_rvalid || ymem_rvalid || error_return_q;
  assign return_last  = return_left_q == 8'd0;

  // Take the memories' read data, which is zero unless a memory returns a
  // word, and zero on an error return.
  assign return_data = mem_rdata;

  // R output register with one skid place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q     <= 1'b0;
      rlast_q      <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        rvalid_q     <= 1'b1;
        rlast_q      <= skid_last_q;
        skid_valid_q <= return_valid;
      end else begin
        rvalid_q     <= return_valid;
        rlast_q      <= return_last;
      end
    end else if (return_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  // Clock the read data whenever the output stage is free, its load cycle
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = out_free;

  exu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (skid_valid_q) begin
      rdata_q <= skid_data_q;
    end else begin
      rdata_q <= return_data;
    end
  end

  logic skid_clk;

  exu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= return_data;
    skid_last_q <= return_last;
  end

  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata  = rdata_q;
  assign s_axi_rlast  = rlast_q;

endmodule
