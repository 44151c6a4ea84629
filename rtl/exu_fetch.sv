// Fetch and run control

module exu_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_en,

  // Ring control and status
  input  logic         ctrl_valid,
  input  logic         ctrl_run,
  input  logic         ctrl_clear,
  input  logic [8:0]   ctrl_start,
  output logic         status_halted,
  output logic         status_collide,
  output logic         status_wport,
  output logic         status_in_empty,
  output logic         status_out_full,
  output logic         status_run_pending,
  output logic [8:0]   status_pc,

  // AXI slave
  input  logic         axi_imem_busy,
  output logic         core_running,
  output logic         imem_hold,

  // Instruction memory
  output logic         fetch_en,
  output logic         fetch_read,
  output logic [8:0]   fetch_addr,
  input  logic [127:0] fetch_bundle,

  // Decode
  output logic [127:0] bundle,
  output logic         issue,
  output logic         cancel,

  // Slot 3 in E1
  input  logic         branch_taken,
  input  logic [8:0]   branch_target,
  input  logic         halt,
  input  logic         loop_write,
  input  logic         loop_level,
  input  logic [15:0]  loop_count,
  input  logic [8:0]   loop_end,
  input  logic [8:0]   loop_start,

  // Sticky events
  input  logic         collide_event,
  input  logic         wport_event,
  input  logic         in_empty_event,
  input  logic         out_full_event
);

  // Run requests from the ring

  logic stop_request;
  logic start_request;
  logic start;
  logic running;
  logic run_pending;
  logic redirect;

  assign stop_request  = ctrl_valid && !ctrl_run;
  assign start_request = ctrl_valid && ctrl_run && !running;

  // Start once no IMEM burst is open. Hold AXI off IMEM in the request cycle
  // too, so that a burst accepted in that cycle cannot meet the first fetch.
  assign start     = (start_request || run_pending) && !stop_request && !axi_imem_busy;
  assign imem_hold = start_request || run_pending;

  // Cancel BR and HALT in the three bundles behind a taken branch or a HALT
  assign redirect = branch_taken || halt;

  // Pipeline state

  logic         fetch_en_q;
  logic         fetch_read_q;
  logic [8:0]   fetch_addr_q;
  logic         f1_valid;
  logic         f1_cancel;
  logic [8:0]   f1_pc;
  logic         d_valid;
  logic         d_cancel;
  logic [8:0]   d_pc;
  logic [8:0]   e1_pc;
  logic [127:0] bundle_q;
  logic         fetch_next;
  logic         f1_next;
  logic         d_next;

  assign fetch_next = start || (fetch_en_q && !stop_request && !halt);
  assign f1_next    = fetch_en_q && !stop_request;
  assign d_next     = f1_valid && !stop_request;

  // Loop levels, 1 is the inner level

  logic [1:0]       loop_active;
  logic [1:0][8:0]  loop_start_q;
  logic [1:0][8:0]  loop_end_q;
  logic [1:0][15:0] loop_count_q;
  logic [1:0]       loop_hit;
  logic [1:0]       loop_repeat;
  logic [1:0]       loop_outside;
  logic [8:0]       next_addr;

  // Compare the fetch address with the inner level first, then the outer
  assign loop_hit[1]    = fetch_en_q && loop_active[1] && (fetch_addr_q == loop_end_q[1]);
  assign loop_repeat[1] = loop_hit[1] && (loop_count_q[1] > 16'd1);
  assign loop_hit[0]    = fetch_en_q && loop_active[0] && (fetch_addr_q == loop_end_q[0]) && !loop_repeat[1];
  assign loop_repeat[0] = loop_hit[0] && (loop_count_q[0] > 16'd1);

  // Leave a level when a branch target lies outside its body
  for (genvar lv = 0; lv < 2; lv++) begin : g_outside
    assign loop_outside[lv] = (branch_target < loop_start_q[lv]) || (branch_target > loop_end_q[lv]);
  end

  // Pick the next fetch address, a branch before either loop level
  always_comb begin
    if (start) begin
      next_addr = ctrl_start;
    end else if (branch_taken) begin
      next_addr = branch_target;
    end else if (loop_repeat[1]) begin
      next_addr = loop_start_q[1];
    end else if (loop_repeat[0]) begin
      next_addr = loop_start_q[0];
    end else if (fetch_en_q) begin
      next_addr = fetch_addr_q + 9'd1;
    end else begin
      next_addr = fetch_addr_q;
    end
  end

  // Read IMEM on the first fetch after a start and whenever the address
  // moves. A fetch at the previous address takes the word that the macro
  // holds, which is safe because AXI reaches IMEM only while fetch is idle.
  logic next_read;

  always_comb begin
    if (start) begin
      next_read = 1'b1;
    end else if (branch_taken) begin
      next_read = (branch_target != fetch_addr_q);
    end else if (loop_repeat[1]) begin
      next_read = (loop_start_q[1] != fetch_addr_q);
    end else if (loop_repeat[0]) begin
      next_read = (loop_start_q[0] != fetch_addr_q);
    end else begin
      next_read = 1'b1;
    end
  end

  // Drive the IMEM pins from registers. The enables are cleared by the early
  // reset, two edges before the rest of the core.
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      fetch_en_q   <= 1'b0;
      fetch_read_q <= 1'b0;
    end else begin
      fetch_en_q   <= fetch_next;
      fetch_read_q <= fetch_next && next_read;
    end
  end

  // Move the fetch address only on a start, a branch or a fetch
  logic address_enable;
  logic address_clk;

  assign address_enable = start || branch_taken || fetch_en_q;

  exu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    fetch_addr_q <= next_addr;
  end

  assign fetch_en   = fetch_en_q;
  assign fetch_read = fetch_read_q;
  assign fetch_addr = fetch_addr_q;

  // Capture the bundle at the end of F1. It loads in every cycle, with no hold
  // mux, because the macro's access time leaves little of F1.
  always_ff @(posedge clk) begin
    bundle_q <= fetch_bundle;
  end

  // Advance F1, D and E1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid    <= 1'b0;
      f1_cancel   <= 1'b0;
      f1_pc       <= '0;
      d_valid     <= 1'b0;
      d_cancel    <= 1'b0;
      d_pc        <= '0;
      running     <= 1'b0;
      run_pending <= 1'b0;
    end else begin
      f1_valid    <= f1_next;
      f1_cancel   <= redirect;
      f1_pc       <= fetch_addr_q;
      d_valid     <= d_next;
      d_cancel    <= f1_cancel || redirect;
      d_pc        <= f1_pc;
      running     <= fetch_next || f1_next || d_next;
      run_pending <= (start_request || run_pending) && !stop_request && axi_imem_busy;
    end
  end

  // Keep the address of the last bundle issued
  logic issue_clk;

  exu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_pc <= '0;
    end else begin
      e1_pc <= d_pc;
    end
  end

  assign bundle = bundle_q;
  assign issue  = d_valid && !stop_request;
  assign cancel = d_cancel || redirect;

  // Clock the loop levels only when a start, a loop operation, a branch or a
  // loop end can change them
  logic loop_enable;
  logic loop_clk;

  assign loop_enable = start || loop_write || branch_taken || (|loop_hit);

  exu_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // Update the loop levels
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active  <= '0;
      loop_start_q <= '0;
      loop_end_q   <= '0;
      loop_count_q <= '0;
    end else if (start) begin
      loop_active <= '0;
    end else begin
      for (int lv = 0; lv < 2; lv++) begin
        if (loop_write && (loop_level == lv[0])) begin
          loop_active[lv]  <= 1'b1;
          loop_start_q[lv] <= loop_start;
          loop_end_q[lv]   <= loop_end;
          loop_count_q[lv] <= loop_count;
        end else if (branch_taken) begin
          if (loop_outside[lv]) begin
            loop_active[lv] <= 1'b0;
          end
        end else if (loop_repeat[lv]) begin
          loop_count_q[lv] <= loop_count_q[lv] - 16'd1;
        end else if (loop_hit[lv]) begin
          loop_active[lv] <= 1'b0;
        end
      end
    end
  end

  // Collect the sticky status bits, an event beating a clear in the same cycle
  logic clear;
  logic collide_q;
  logic wport_q;
  logic in_empty_q;
  logic out_full_q;

  assign clear = ctrl_valid && ctrl_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collide_q  <= 1'b0;
      wport_q    <= 1'b0;
      in_empty_q <= 1'b0;
      out_full_q <= 1'b0;
    end else begin
      collide_q  <= (collide_q && !clear) || collide_event;
      wport_q    <= (wport_q && !clear) || wport_event;
      in_empty_q <= (in_empty_q && !clear) || in_empty_event;
      out_full_q <= (out_full_q && !clear) || out_full_event;
    end
  end

  assign core_running       = running;
  assign status_halted      = !running;
  assign status_collide     = collide_q;
  assign status_wport       = wport_q;
  assign status_in_empty    = in_empty_q;
  assign status_out_full    = out_full_q;
  assign status_run_pending = run_pending;
  assign status_pc          = e1_pc;

endmodule
