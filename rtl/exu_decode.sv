// Bundle decode

module exu_decode
  import exu_pkg::*;
#(
  parameter int RF_DEPTH = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [127:0]           bundle,
  input  logic                   issue,
  input  logic                   cancel,
  output logic [5:0]             read_enable,
  output logic [5:0][4:0]        read_row,
  output slot_op_t   [3:0]       slot_op,
  output slot_data_t [3:0]       slot_data
);

  logic [3:0]      file_a_read;
  logic [1:0]      file_b_read;
  logic [3:0][4:0] file_a_row;
  logic [1:0][4:0] file_b_row;

  for (genvar s = 0; s < 4; s++) begin : g_slot

    localparam bit MAC_SLOT     = (s < 2);
    localparam bit MEMORY_SLOT  = (s >= 2);
    localparam bit CONTROL_SLOT = (s == 3);

    logic [31:0] word;
    logic [5:0]  opcode;
    logic [4:0]  spec_a;
    logic [4:0]  spec_b;
    logic        uses_a;
    logic        uses_b;
    logic        immediate_b;
    logic        in_file_a;
    logic        in_file_b;
    slot_op_t    op_next;
    slot_data_t  data_next;

    assign word   = bundle[32*s +: 32];
    assign opcode = word[31:26];
    assign spec_a = word[19:15];
    assign spec_b = word[14:10];

    // Check the specifiers against the file depth
    assign in_file_a = (spec_a >= 5'd8) && (32'(spec_a) - 8 < RF_DEPTH);
    assign in_file_b = (spec_b >= 5'd8) && (32'(spec_b) - 8 < RF_DEPTH);

    // Decode the operation
    always_comb begin
      op_next     = '0;
      data_next   = '0;
      uses_a      = 1'b0;
      uses_b      = 1'b0;
      immediate_b = 1'b0;

      data_next.field = word[19:0];
      data_next.row   = word[25:21];
      data_next.live  = !word[20] && (32'(word[25:21]) < RF_DEPTH);

      unique case (opcode)
        OP_NOP: begin
        end

        OP_MOVHI: begin
          op_next.alu          = 1'b1;
          data_next.alu.sel_or = 1'b1;
          data_next.imm        = {word[16:0], 15'd0};
          immediate_b          = 1'b1;
        end

        OP_MOVI: begin
          op_next.alu          = 1'b1;
          data_next.alu.sel_or = 1'b1;
          data_next.imm        = {{12{word[19]}}, word[19:0]};
          immediate_b          = 1'b1;
        end

        OP_MAC, OP_MSU, OP_MPY, OP_MOVA: begin
          if (MAC_SLOT) begin
            op_next.mac              = 1'b1;
            data_next.mac_multiply   = (opcode != OP_MOVA);
            data_next.mac_negate     = (opcode == OP_MSU);
            data_next.mac_accumulate = (opcode != OP_MPY);
            uses_a                   = (opcode != OP_MOVA);
            uses_b                   = (opcode != OP_MOVA);
          end
        end

        OP_LD: begin
          op_next.ld = MEMORY_SLOT;
        end

        OP_ST: begin
          op_next.st = MEMORY_SLOT;
          uses_a     = MEMORY_SLOT;
        end

        OP_SETP: begin
          op_next.setp = MEMORY_SLOT;
          uses_a       = MEMORY_SLOT;
        end

        OP_SETB: begin
          op_next.setb = MEMORY_SLOT;
          uses_a       = MEMORY_SLOT;
        end

        OP_SETL: begin
          op_next.setl = MEMORY_SLOT;
          uses_a       = MEMORY_SLOT;
        end

        OP_GETP: begin
          op_next.alu           = MEMORY_SLOT;
          data_next.alu.sel_aux = MEMORY_SLOT;
        end

        OP_IN: begin
          op_next.in = CONTROL_SLOT;
        end

        OP_OUT: begin
          op_next.out = CONTROL_SLOT;
          uses_a      = CONTROL_SLOT;
        end

        OP_BR: begin
          op_next.br = CONTROL_SLOT && !cancel;
          uses_a     = CONTROL_SLOT;
        end

        OP_LOOP: begin
          op_next.loop = CONTROL_SLOT;
          uses_a       = CONTROL_SLOT;
        end

        OP_LOOPI: begin
          op_next.loop             = CONTROL_SLOT;
          data_next.loop_immediate = 1'b1;

          // Carry the count in the immediate, because bits 25:15 lie outside the field
          data_next.imm = {21'd0, word[25:15]};
        end

        OP_HALT: begin
          op_next.halt = CONTROL_SLOT && !cancel;
        end

        default: begin
          // Register and immediate ALU forms share the low opcode bits
          if (opcode <= OP_SAT24 || (opcode >= OP_ADDI && opcode <= OP_MAXI)) begin
            op_next.alu   = 1'b1;
            data_next.alu = alu_decode(opcode[3:0]);
            uses_a        = 1'b1;
            uses_b        = (opcode != OP_SAT24) && !opcode[4];
            immediate_b   = opcode[4];
            if (opcode == OP_ANDI || opcode == OP_ORI || opcode == OP_XORI) begin
              data_next.imm = {17'd0, word[14:0]};
            end else begin
              data_next.imm = {{17{word[14]}}, word[14:0]};
            end
          end
        end
      endcase

      // Select operand A
      if (uses_a) begin
        if (spec_a < 5'd8) begin
          data_next.sel_a[4'(spec_a[2:0])] = 1'b1;
        end else begin
          data_next.sel_a[SEL_FILE] = in_file_a;
        end
      end

      // Select operand B, never from the file in slots 2 and 3
      if (immediate_b) begin
        data_next.sel_b[SEL_IMM] = 1'b1;
      end else if (uses_b) begin
        if (spec_b < 5'd8) begin
          data_next.sel_b[4'(spec_b[2:0])] = 1'b1;
        end else begin
          data_next.sel_b[SEL_FILE] = MAC_SLOT && in_file_b;
        end
      end

      // Drop everything when nothing issues
      if (!issue) begin
        op_next         = '0;
        data_next.sel_a = '0;
        data_next.sel_b = '0;
      end
    end

    // Read the file only for operands that name it
    assign file_a_read[s] = data_next.sel_a[SEL_FILE];
    assign file_a_row[s]  = spec_a - 5'd8;

    if (MAC_SLOT) begin : g_file_b
      assign file_b_read[s] = data_next.sel_b[SEL_FILE];
      assign file_b_row[s]  = spec_b - 5'd8;
    end

    // Register into E1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_op[s] <= '0;
      end else begin
        slot_op[s] <= op_next;
      end
    end

    always_ff @(posedge clk) begin
      slot_data[s] <= data_next;
    end

  end

  // Map operands to the six read ports
  assign read_enable = {file_a_read[3], file_a_read[2], file_b_read[1], file_a_read[1], file_b_read[0], file_a_read[0]};
  assign read_row    = {file_a_row[3], file_a_row[2], file_b_row[1], file_a_row[1], file_b_row[0], file_a_row[0]};

endmodule
