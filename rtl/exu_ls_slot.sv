// Load/store slot

module exu_ls_slot
  import exu_pkg::*;
#(
  parameter bit CONTROL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  slot_op_t         op,
  input  slot_data_t       data,
  input  logic [7:0][31:0] bypass,
  input  logic [31:0]      file_a,

  // Data memory port
  output logic             core_en,
  output logic             core_we,
  output logic [10:0]      core_addr,
  output logic [31:0]      core_wdata,
  input  logic [31:0]      core_rdata,

  // Streams
  output logic             in_pop,
  input  logic [31:0]      in_head_data,
  input  logic             in_head_last,
  input  logic             in_empty,
  output logic             out_push,
  output logic [31:0]      out_data,
  output logic             out_last,
  input  logic             out_full,

  // Fetch control
  output logic             branch_taken,
  output logic [8:0]       branch_target,
  output logic             halt,
  output logic             loop_write,
  output logic             loop_level,
  output logic [15:0]      loop_count,
  output logic [8:0]       loop_end,
  output logic [8:0]       loop_start,

  // Result and events
  output logic             result_valid,
  output logic [31:0]      result_data,
  output logic             result_live,
  output logic [4:0]       result_row,
  output logic             collide,
  output logic             in_empty_event,
  output logic             out_full_event,
  output logic             sat_event
);

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_result;
  logic        alu_saturated;

  // Select operands, B from a bypass register or the immediate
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
    .file_data (32'd0),
    .immediate (data.imm),
    .operand   (operand_b)
  );

  // Pointers

  logic [3:0][10:0] pointer_address;
  logic [3:0][10:0] pointer_base;
  logic [3:0][11:0] pointer_length;
  logic [1:0]       select;
  logic [10:0]      address;
  logic [10:0]      base;
  logic [11:0]      length;
  logic [13:0]      stepped;
  logic [13:0]      limit;
  logic [13:0]      wrapped;
  logic             step;

  assign select  = data.field[9:8];
  assign address = pointer_address[select];
  assign base    = pointer_base[select];
  assign length  = pointer_length[select];
  assign step    = op.ld || op.st;

  // Step the address and wrap it into the region
  assign stepped = {3'd0, address} + {{6{data.field[7]}}, data.field[7:0]};
  assign limit   = {3'd0, base} + {2'd0, length};

  always_comb begin
    if (length == 12'd0) begin
      wrapped = stepped;
    end else if ($signed(stepped) >= $signed(limit)) begin
      wrapped = stepped - {2'd0, length};
    end else if ($signed(stepped) < $signed({3'd0, base})) begin
      wrapped = stepped + {2'd0, length};
    end else begin
      wrapped = stepped;
    end
  end

  // Update the selected pointer for the next bundle
  for (genvar p = 0; p < 4; p++) begin : g_pointer
    logic        hit;
    logic        pointer_clk;
    logic [10:0] address_q;
    logic [10:0] base_q;
    logic [11:0] length_q;

    assign hit = (select == 2'(p)) && (step || op.setp || op.setb || op.setl);

    exu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= '0;
        base_q    <= '0;
        length_q  <= '0;
      end else begin
        if (step) begin
          address_q <= wrapped[10:0];
        end
        if (op.setp) begin
          address_q <= operand_a[10:0];
        end
        if (op.setb) begin
          base_q <= operand_a[10:0];
        end
        if (op.setl) begin
          length_q <= operand_a[11:0];
        end
      end
    end

    assign pointer_address[p] = address_q;
    assign pointer_base[p]    = base_q;
    assign pointer_length[p]  = length_q;
  end

  // ALU, with GETP through the auxiliary input
  exu_alu u_alu (
    .ctrl      (data.alu),
    .a         (operand_a),
    .b         (operand_b),
    .aux       ({21'd0, address}),
    .result    (alu_result),
    .saturated (alu_saturated)
  );

  // Drive the memory port in E1
  assign core_en    = op.ld || op.st;
  assign core_we    = op.st;
  assign core_addr  = address;
  assign core_wdata = operand_a;

  // Stream, branch and loop operations

  logic [31:0] in_word;

  if (CONTROL) begin : g_control

    logic condition;

    // Take the input head, or 0 from an empty FIFO
    assign in_pop         = op.in;
    assign in_word        = in_empty ? 32'd0 : in_head_data;
    assign in_empty_event = op.in && in_empty;

    // Push A with tlast from the operation
    assign out_push       = op.out;
    assign out_data       = operand_a;
    assign out_last       = data.field[0];
    assign out_full_event = op.out && out_full;

    // Resolve the branch condition
    always_comb begin
      unique case (data.field[13:10])
        COND_ALWAYS:       condition = 1'b1;
        COND_ZERO:         condition = (operand_a == 32'd0);
        COND_NONZERO:      condition = (operand_a != 32'd0);
        COND_NEGATIVE:     condition = operand_a[31];
        COND_NOT_NEGATIVE: condition = !operand_a[31];
        COND_IN_EMPTY:     condition = in_empty;
        COND_IN_READY:     condition = !in_empty;
        COND_IN_LAST:      condition = !in_empty && in_head_last;
        COND_IN_NOT_LAST:  condition = !in_empty && !in_head_last;
        COND_OUT_FULL:     condition = out_full;
        COND_OUT_READY:    condition = !out_full;
        default:           condition = 1'b0;
      endcase
    end

    assign branch_taken  = op.br && condition;
    assign branch_target = data.field[8:0];
    assign halt          = op.halt;

    // Set up a loop level. The start is worked out here in E1 and stored, so
    // that the next-address mux in fetch selects a register, not a subtract.
    assign loop_write = op.loop;
    assign loop_level = data.field[9];
    assign loop_end   = data.field[8:0];
    assign loop_start = data.field[8:0] - 9'(data.field[14:10]);
    assign loop_count = data.loop_immediate ? data.imm[15:0] : operand_a[15:0];

  end else begin : g_no_control

    assign in_pop         = 1'b0;
    assign in_word        = 32'd0;
    assign in_empty_event = 1'b0;
    assign out_push       = 1'b0;
    assign out_data       = 32'd0;
    assign out_last       = 1'b0;
    assign out_full_event = 1'b0;
    assign branch_taken   = 1'b0;
    assign branch_target  = 9'd0;
    assign halt           = 1'b0;
    assign loop_write     = 1'b0;
    assign loop_level     = 1'b0;
    assign loop_end       = 9'd0;
    assign loop_start     = 9'd0;
    assign loop_count     = 16'd0;

  end

  // Carry loads and stream input to E4

  logic        long_op;
  logic [3:0]  long_valid;
  logic [3:0]  long_load;
  logic [3:0]  long_live;
  logic [3:0][4:0]  long_row;
  logic [3:1][31:0] in_pipe;
  logic [3:1]       stage_clk;

  assign long_op       = op.ld || op.in;
  assign long_valid[0] = long_op;
  assign long_load[0]  = op.ld;
  assign long_live[0]  = data.live;
  assign long_row[0]   = data.row;

  for (genvar e = 1; e < 4; e++) begin : g_stage
    exu_clock_gate u_gate (
      .clk         (clk),
      .enable      (long_valid[e - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[e])
    );

    always_ff @(posedge stage_clk[e]) begin
      long_load[e] <= long_load[e - 1];
      long_live[e] <= long_live[e - 1];
      long_row[e]  <= long_row[e - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        long_valid[e] <= 1'b0;
      end else begin
        long_valid[e] <= long_valid[e - 1];
      end
    end
  end

  // Hold the stream word only in the slot that reads the input FIFO
  if (CONTROL) begin : g_in_pipe
    always_ff @(posedge stage_clk[1]) begin
      in_pipe[1] <= in_word;
    end

    always_ff @(posedge stage_clk[2]) begin
      in_pipe[2] <= in_pipe[1];
    end

    always_ff @(posedge stage_clk[3]) begin
      in_pipe[3] <= in_pipe[2];
    end
  end else begin : g_no_in_pipe
    assign in_pipe = '0;
  end

  // Complete one result, the 4-cycle one first
  assign result_valid = long_valid[3] || op.alu;
  assign result_data  = long_valid[3] ? (long_load[3] ? core_rdata : in_pipe[3]) : alu_result;
  assign result_live  = long_valid[3] ? long_live[3] : data.live;
  assign result_row   = long_valid[3] ? long_row[3] : data.row;
  assign collide      = long_valid[3] && op.alu;

  // Flag saturation of the result that enters B(s,0)
  assign sat_event = op.alu && !long_valid[3] && alu_saturated;

endmodule
