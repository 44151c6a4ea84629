// IMEM read count

`timescale 1ns / 1ps

module exu_imem_reads_tb;

  import exu_isa_pkg::*;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam int  POLL_READS = 40;
  localparam int  LOOP_BASE = 0;
  localparam int  LINE_START = 64;
  localparam int  LINE_HALT = 92;
  localparam int  R9_START = 110;
  localparam int  R9_HALT = 117;
  localparam int  R9_LAST = 120;
  localparam int  R9_SECOND_HALT = 122;
  localparam int  R9_OTHER = 106;
  localparam int  TAG = 'h5a000;
  localparam int  NEW_TAG = 'h6b000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  s_axi_awid = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic [7:0]  s_axi_awlen = '0;
  logic [2:0]  s_axi_awsize = '0;
  logic [1:0]  s_axi_awburst = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wlast = 1'b0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [3:0]  s_axi_bid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [3:0]  s_axi_arid = '0;
  logic [15:0] s_axi_araddr = '0;
  logic [7:0]  s_axi_arlen = '0;
  logic [2:0]  s_axi_arsize = '0;
  logic [1:0]  s_axi_arburst = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [3:0]  s_axi_rid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rlast;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_din = '0;
  logic [7:0]  ring_dout;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  exu dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #13;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Count reads at each IMEM macro's pins
  int macro_reads [2];

  always @(posedge dut.u_imem.g_macro[0].u_sram.u_macro.A_CLK) begin
    if (dut.u_imem.g_macro[0].u_sram.u_macro.A_MEN === 1'b1 && dut.u_imem.g_macro[0].u_sram.u_macro.A_WEN === 1'b0
        && dut.u_imem.g_macro[0].u_sram.u_macro.A_REN === 1'b1) macro_reads[0]++;
  end

  always @(posedge dut.u_imem.g_macro[1].u_sram.u_macro.A_CLK) begin
    if (dut.u_imem.g_macro[1].u_sram.u_macro.A_MEN === 1'b1 && dut.u_imem.g_macro[1].u_sram.u_macro.A_WEN === 1'b0
        && dut.u_imem.g_macro[1].u_sram.u_macro.A_REN === 1'b1) macro_reads[1]++;
  end

  // Stream words out
  logic [31:0] words_out [$];

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) words_out.push_back(m_axis_tdata);
  end

  // Results
  int    checks;
  int    errors;
  string first_error;

  function automatic void expect_that(bit ok, string what);
    checks++;
    if (ok) return;
    errors++;
    if (errors == 1) first_error = what;
    $display("imem-reads: MISMATCH at %t: %s", $realtime, what);
  endfunction

  // AXI write burst
  task automatic axi_write(logic [15:0] address, logic [31:0] words [$]);
    @(negedge core_clk);
    s_axi_awid = 4'd1;
    s_axi_awaddr = address;
    s_axi_awlen = 8'(words.size() - 1);
    s_axi_awsize = 3'd2;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    do @(posedge core_clk); while (s_axi_awready !== 1'b1);
    @(negedge core_clk) s_axi_awvalid = 1'b0;
    foreach (words[index]) begin
      s_axi_wdata = words[index];
      s_axi_wstrb = 4'hf;
      s_axi_wlast = index == words.size() - 1;
      s_axi_wvalid = 1'b1;
      do @(posedge core_clk); while (s_axi_wready !== 1'b1);
      @(negedge core_clk);
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
    do @(posedge core_clk); while (s_axi_bvalid !== 1'b1);
    expect_that(s_axi_bresp === 2'b00, $sformatf("AXI write at 0x%04h answered %b", address, s_axi_bresp));
  endtask

  // AXI read burst
  task automatic axi_read(logic [15:0] address, int count, output logic [31:0] words [$]);
    words = {};
    @(negedge core_clk);
    s_axi_arid = 4'd2;
    s_axi_araddr = address;
    s_axi_arlen = 8'(count - 1);
    s_axi_arsize = 3'd2;
    s_axi_arburst = 2'd1;
    s_axi_arvalid = 1'b1;
    do @(posedge core_clk); while (s_axi_arready !== 1'b1);
    @(negedge core_clk) s_axi_arvalid = 1'b0;
    while (words.size() < count) begin
      @(posedge core_clk);
      if (s_axi_rvalid === 1'b1) begin
        expect_that(s_axi_rresp === 2'b00, $sformatf("AXI read at 0x%04h answered %b", address, s_axi_rresp));
        words.push_back(s_axi_rdata);
      end
    end
  endtask

  // Ring commands
  task automatic ring_command(logic [7:0] din, logic shift, logic capture, logic update);
    @(negedge ring_clk);
    ring_din = din;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  // Shift in C3 first, then update
  task automatic ring_write(logic run, int start);
    logic [7:0] bytes [4];
    bytes = '{{7'd0, run}, 8'(start), {7'd0, 1'(start >> 8)}, 8'd0};
    for (int index = 3; index >= 0; index--) ring_command(bytes[index], 1'b1, 1'b0, 1'b0);
    ring_command(8'd0, 1'b0, 1'b0, 1'b1);
  endtask

  // Capture at the next ring edge, then read C3 and shift C2, C1 and C0 out
  task automatic ring_read(output logic [31:0] word);
    logic [7:0] bytes [4];
    @(negedge ring_clk) ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    bytes[3] = ring_dout;
    for (int index = 2; index >= 0; index--) begin
      @(negedge ring_clk) bytes[index] = ring_dout;
    end
    ring_shift = 1'b0;
    word = {bytes[3], bytes[2], bytes[1], bytes[0]};
    expect_that(^word !== 1'bx, $sformatf("status read 0x%08h has unknown bits", word));
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $error("imem-reads: watchdog expired at %t", $realtime);
    $display("IMEM-READS FAIL (watchdog expired at %0t, %0d of %0d checks failed)", $realtime, errors, checks);
    $finish;
  end

  // Program: every bundle sets B(0,0) to its tag, and most send the tag of the bundle issued before them
  program_image image;
  int           loop_counts [] = '{1, 2, 5, 100};

  // Tag that a bundle's MOVI in slot 0 sets
  function automatic logic [31:0] tag_of(int address);
    return 32'(signed'(image.words[address][19:0]));
  endfunction

  function automatic void put_tagged(int address, logic [31:0] slot3);
    image.org(address);
    void'(image.put(movi(0, TAG | address, 1'b1), nop(), nop(), slot3));
  endfunction

  function automatic void build_program();
    image = new(0);

    // One-bundle loops, one for each count
    foreach (loop_counts[index]) begin
      int base;
      base = LOOP_BASE + 16 * index;
      put_tagged(base, loop_imm(0, base + 5, 0, loop_counts[index]));
      for (int address = base + 1; address <= base + 9; address++) begin
        put_tagged(address, address == base + 6 ? halt() : out_word(bp(0, 0)));
      end
    end

    // Straight line
    for (int address = LINE_START; address < LINE_HALT + 4; address++) begin
      put_tagged(address, address == LINE_START ? nop() : address == LINE_HALT ? halt() : out_word(bp(0, 0)));
    end

    // R9-2's bundles
    put_tagged(R9_OTHER, out_word(bp(0, 0)));
    for (int address = R9_START; address <= R9_SECOND_HALT + 3; address++) begin
      logic [31:0] slot3;
      slot3 = out_word(bp(0, 0));
      if (address == R9_START || address == R9_LAST) slot3 = nop();
      if (address == R9_HALT || address == R9_SECOND_HALT) slot3 = halt();
      put_tagged(address, slot3);
    end
  endfunction

  task automatic load_program();
    logic [31:0] words [$];
    int          first;
    int          last;
    first = -1;
    for (int address = 0; address < 512; address++) begin
      if (!image.words.exists(address)) continue;
      if (first < 0) first = address;
      last = address;
    end
    for (int address = first; address <= last; address++) begin
      bit [127:0] bundle_bits;
      bundle_bits = image.words.exists(address) ? image.words[address] : '0;
      for (int slot = 0; slot < 4; slot++) words.push_back(bundle_bits[32 * slot +: 32]);
    end
    $display("imem-reads: loading bundles %0d to %0d", first, last);

    // Write in bursts of 64 bundles, the longest that AWLEN allows
    for (int offset = 0; offset < words.size(); offset += 256) begin
      logic [31:0] burst [$];
      burst = words[offset : (offset + 255 < words.size() ? offset + 255 : words.size() - 1)];
      axi_write(16'(16 * first + 4 * offset), burst);
    end
  endtask

  // Stream words that a sequence of issued bundles sends
  function automatic void expected_words(int issued [$], output logic [31:0] words [$]);
    words = {};
    for (int index = 1; index < issued.size(); index++) begin
      if (image.words[issued[index]][127:122] == OP_OUT) words.push_back(tag_of(issued[index - 1]));
    end
  endfunction

  function automatic string text_of(logic [31:0] words [$]);
    string text;
    foreach (words[index]) text = {text, index ? " " : "", $sformatf("%0h", words[index])};
    return text;
  endfunction

  // Start at one bundle, wait for the halt, and check the reads and the stream
  task automatic run_case(string name, int start, int issued [$]);
    logic [31:0] expected [$];
    logic [31:0] status;
    int          wanted_reads;
    int          distinct;

    expected_words(issued, expected);
    distinct = 1;
    for (int index = 1; index < issued.size(); index++) begin
      if (issued[index] != issued[index - 1]) distinct++;
    end
    wanted_reads = distinct;

    $display("imem-reads: %s: start at %0d, %0d bundles to issue, %0d IMEM reads expected", name, start,
             issued.size(), wanted_reads);
    words_out = {};
    macro_reads = '{0, 0};
    ring_write(1'b1, start);

    for (int cycle = 0; cycle < 200 + issued.size() && words_out.size() < expected.size(); cycle++) @(negedge ring_clk);
    ring_idle(12);
    for (int poll = 0; poll < POLL_READS; poll++) begin
      ring_read(status);
      if (status[0] === 1'b1 && status[16:8] === 9'(issued[issued.size() - 1])) break;
    end
    expect_that(status[0] === 1'b1 && status[16:8] === 9'(issued[issued.size() - 1]),
                $sformatf("%s: status 0x%08h, not halted at bundle %0d", name, status, issued[issued.size() - 1]));
    expect_that(words_out == expected, $sformatf("%s: stream words %s, expected %s", name, text_of(words_out),
                                                 text_of(expected)));
    for (int macro = 0; macro < 2; macro++) begin
      expect_that(macro_reads[macro] == wanted_reads,
                  $sformatf("%s: IMEM%0d read %0d times, expected %0d", name, macro, macro_reads[macro], wanted_reads));
    end
    $display("imem-reads: %s: IMEM0 %0d reads, IMEM1 %0d reads, %0d stream words", name, macro_reads[0],
             macro_reads[1], words_out.size());
  endtask

  function automatic void range_of(int first, int last, ref int issued [$]);
    for (int address = first; address <= last; address++) issued.push_back(address);
  endfunction

  initial begin
    int          issued [$];
    logic [31:0] words [$];
    logic [31:0] slot_words [$];
    bit [127:0]  other;

    $timeformat(-9, 3, " ns", 0);
    build_program();

    // Reset both domains after time zero
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    load_program();

    // One-bundle loops: the body is read once, whatever the count
    foreach (loop_counts[index]) begin
      int base;
      base = LOOP_BASE + 16 * index;
      issued = {};
      range_of(base, base + 4, issued);
      repeat (loop_counts[index]) issued.push_back(base + 5);
      range_of(base + 6, base + 9, issued);
      run_case($sformatf("one-bundle loop of %0d", loop_counts[index]), base, issued);
    end

    // Straight line: one read a bundle
    issued = {};
    range_of(LINE_START, LINE_HALT + 3, issued);
    run_case("straight line", LINE_START, issued);

    // Run again at the last fetched bundle with nothing in between
    issued = {};
    range_of(R9_START, R9_LAST, issued);
    run_case("run to the halt at bundle 120", R9_START, issued);
    issued = {};
    range_of(R9_LAST, R9_SECOND_HALT + 3, issued);
    run_case("run again at bundle 120", R9_LAST, issued);

    // R9-2: halt at 120, read 106 over AXI while halted, run at 120
    issued = {};
    range_of(R9_START, R9_LAST, issued);
    run_case("run to the halt at bundle 120 before an AXI read", R9_START, issued);
    axi_read(16'(16 * R9_OTHER), 4, words);
    other = image.words[R9_OTHER];
    expect_that(words == '{other[31:0], other[63:32], other[95:64], other[127:96]},
                $sformatf("AXI read of bundle %0d gave %s", R9_OTHER, text_of(words)));
    issued = {};
    range_of(R9_LAST, R9_SECOND_HALT + 3, issued);
    run_case("run at bundle 120 after an AXI read of bundle 106", R9_LAST, issued);

    // The same with an AXI write to bundle 120 while halted, which must execute
    issued = {};
    range_of(R9_START, R9_LAST, issued);
    run_case("run to the halt at bundle 120 before an AXI write", R9_START, issued);
    image.words[R9_LAST][31:0] = movi(0, NEW_TAG | R9_LAST, 1'b1);
    slot_words = '{image.words[R9_LAST][31:0]};
    axi_write(16'(16 * R9_LAST), slot_words);
    issued = {};
    range_of(R9_LAST, R9_SECOND_HALT + 3, issued);
    run_case("run at bundle 120 after an AXI write to it", R9_LAST, issued);
    expect_that(words_out.size() > 0 && words_out[0] == 32'(NEW_TAG | R9_LAST),
                $sformatf("the first stream word after the write is %0h, not the new bundle's %0h",
                          words_out.size() ? words_out[0] : 0, NEW_TAG | R9_LAST));

    if (errors != 0) begin
      $error("imem-reads: %0d of %0d checks failed", errors, checks);
      $display("IMEM-READS FAIL (%0d of %0d checks failed, first: %s)", errors, checks, first_error);
    end else begin
      $display("IMEM-READS PASS (%0d checks)", checks);
    end
    $finish;
  end

endmodule
