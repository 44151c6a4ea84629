// Bypass registers

module exu_bypass (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       result_valid,
  input  logic [3:0][31:0] result_data,
  input  logic [3:0]       result_live,
  input  logic [3:0][4:0]  result_row,
  output logic [7:0][31:0] bypass,
  output logic [3:0]       write_live,
  output logic [3:0][4:0]  write_row
);

  for (genvar s = 0; s < 4; s++) begin : g_slot

    logic        stage0_clk;
    logic [31:0] stage0;
    logic [31:0] stage1;
    logic [4:0]  row;

    // Gate B(s,0) rather than muxing its hold path, to keep the ALU loop one
    // mux shorter.
    exu_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage0_clk)
    );

    // Load B(s,0) and the write that travels with it
    always_ff @(posedge stage0_clk) begin
      stage0 <= result_data[s];
      row    <= result_row[s];
    end

    // Age into B(s,1) in the cycle after B(s,0) loads, since B(s,1) already
    // holds B(s,0) in any other cycle. The flag is set through reset, so that
    // B(s,1) copies B(s,0) there as it does on the free clock.
    logic moved_q;
    logic stage1_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moved_q <= 1'b1;
      end else begin
        moved_q <= result_valid[s];
      end
    end

    exu_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (moved_q),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1 <= stage0;
    end

    // Mark a live write for the file
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_live[s] <= 1'b0;
      end else begin
        write_live[s] <= result_valid[s] && result_live[s];
      end
    end

    assign bypass[2*s]     = stage0;
    assign bypass[2*s + 1] = stage1;
    assign write_row[s]    = row;

  end

endmodule
