// Multiply-accumulate slot

module exu_mac_slot
  import exu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  slot_op_t         op,
  input  slot_data_t       data,
  input  logic [7:0][31:0] bypass,
  input  logic [31:0]      file_a,
  input  logic [31:0]      file_b,
  output logic             result_valid,
  output logic [31:0]      result_data,
  output logic             result_live,
  output logic [4:0]       result_row,
  output logic             collide,
  output logic             sat_event
);

  localparam int WIDTH  = 56;
  localparam int DIGITS = 12;

  // Each Booth row carries its sign bit inverted. This constant, minus the sum
  // of 2^(2i+24) over the twelve rows, then replaces every sign extension.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = 56'hFF_AAAA_AB00_0000;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_result;
  logic        alu_saturated;

  // Reduce three rows to two
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Select operands
  exu_operand_mux u_mux_a (
    .select    (data.sel_a),
    .bypass    (bypass),
    .file_data (file_a),
    .immediate (data.imm),
    .operand   (operand_a)
  );

  exu_operand_mux u_mux_b (
    .select    (data.sel_b),
    .bypass    (bypass),
    .file_data (file_b),
    .immediate (data.imm),
    .operand   (operand_b)
  );

  exu_alu u_alu (
    .ctrl      (data.alu),
    .a         (operand_a),
    .b         (operand_b),
    .aux       (32'd0),
    .result    (alu_result),
    .saturated (alu_saturated)
  );

  // Form the Booth rows in E1

  logic [WIDTH-1:0] partial [DIGITS + 1];
  logic [24:0]      multiplicand;
  logic [24:0]      multiplier;

  assign multiplicand = {operand_a[23], operand_a[23:0]};
  assign multiplier   = {operand_b[23:0], 1'b0};

  always_comb begin
    logic [WIDTH-1:0] correction;
    correction = SIGN_OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic        negative;
      logic [24:0] magnitude;
      logic [24:0] row;

      // Recode one radix-4 digit, zero for MOVA and sign-flipped for MSU
      triple   = multiplier[2*i +: 3];
      one      = data.mac_multiply && (triple[1] ^ triple[0]);
      two      = data.mac_multiply && ((triple == 3'b100) || (triple == 3'b011));
      negative = data.mac_multiply && (triple[2] ^ data.mac_negate);

      // Form the row and invert its sign bit
      magnitude     = one ? multiplicand : (two ? {multiplicand[23:0], 1'b0} : 25'd0);
      row           = magnitude ^ {25{negative}};
      partial[i]    = WIDTH'({~row[24], row[23:0]}) << (2 * i);
      correction[2*i] = negative;
    end
    partial[DIGITS] = correction;
  end

  // Compress thirteen rows to three in four levels

  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign {level1[2*g + 1], level1[2*g]} = compress(partial[3*g], partial[3*g + 1], partial[3*g + 2]);
  end
  assign level1[8] = partial[DIGITS];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign {level2[2*g + 1], level2[2*g]} = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign {level3[2*g + 1], level3[2*g]} = compress(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
  end

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Register three rows into E2

  logic             e2_clk;
  logic             e2_valid;
  logic [WIDTH-1:0] e2_rows [3];
  logic [1:0]       e2_acc;
  logic             e2_accumulate;
  logic             e2_write;
  logic             e2_live;
  logic [4:0]       e2_row;

  exu_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (op.mac),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_rows       <= level4;
    e2_acc        <= data.field[1:0];
    e2_accumulate <= data.mac_accumulate;
    e2_write      <= data.mac_multiply;
    e2_live       <= data.live;
    e2_row        <= data.row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= op.mac;
    end
  end

  // Add the accumulator as the fourth row in E2

  logic [3:0][WIDTH-1:0] accumulator;
  logic [WIDTH-1:0]      acc_in;
  logic [WIDTH-1:0]      acc_next;

  assign acc_in   = e2_accumulate ? accumulator[e2_acc] : '0;
  assign acc_next = e2_rows[0] + e2_rows[1] + e2_rows[2] + acc_in;

  // Write the accumulator inside E2, so the next operation reads it
  for (genvar n = 0; n < 4; n++) begin : g_acc
    logic             acc_clk;
    logic [WIDTH-1:0] acc_q;

    exu_clock_gate u_gate (
      .clk         (clk),
      .enable      (e2_valid && e2_write && (e2_acc == 2'(n))),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_q <= acc_next;
    end

    assign accumulator[n] = acc_q;
  end

  // Register the sum into E3

  logic             e3_clk;
  logic             e3_valid;
  logic [WIDTH-1:0] e3_acc;
  logic             e3_live;
  logic [4:0]       e3_row;

  exu_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_acc  <= acc_next;
    e3_live <= e2_live;
    e3_row  <= e2_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  // Round half to even at bit 23 in E3

  logic [21:0] round_sticky_in;
  logic        round_lsb;
  logic        round_carry;
  logic [33:0] rounded;

  assign round_sticky_in = e3_acc[21:0];
  assign round_lsb       = e3_acc[23];
  assign round_carry     = e3_acc[22] && (round_lsb || |round_sticky_in);
  assign rounded         = {e3_acc[WIDTH-1], e3_acc[WIDTH-1:23]} + 34'(round_carry);

  // Register the rounded value into E4

  logic        e4_clk;
  logic        e4_valid;
  logic [33:0] e4_rounded;
  logic        e4_live;
  logic [4:0]  e4_row;

  exu_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_rounded <= rounded;
    e4_live    <= e3_live;
    e4_row     <= e3_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  // Saturate to 24 bits in E4

  logic        wb_saturated;
  logic [23:0] wb_value;
  logic [31:0] mac_result;

  assign wb_saturated = (e4_rounded[33:23] != {11{e4_rounded[33]}});
  assign wb_value     = wb_saturated ? (e4_rounded[33] ? 24'h80_0000 : 24'h7F_FFFF) : e4_rounded[23:0];
  assign mac_result   = {{8{wb_value[23]}}, wb_value};

  // Complete one result, the 4-cycle one first
  assign result_valid = e4_valid || op.alu;
  assign result_data  = e4_valid ? mac_result : alu_result;
  assign result_live  = e4_valid ? e4_live : data.live;
  assign result_row   = e4_valid ? e4_row : data.row;
  assign collide      = e4_valid && op.alu;

  // Flag saturation of the result that enters B(s,0)
  assign sat_event = e4_valid ? wb_saturated : (op.alu && alu_saturated);

endmodule
