// Top-level testbench of exu

module exu_tb;

  import exu_isa_pkg::*;
  import exu_model_pkg::*;

  // Drive and read point after each core_clk edge at the port, and the
  // core_rst_n edges 0.5 ns before it. A simulation with delays moves it with
  // +drive_ns past the clock tree's insertion delay.
  real DRIVE = 1.0;
  initial void'($value$plusargs("drive_ns=%f", DRIVE));
  localparam int BURST_FIXED = 0;
  localparam int BURST_INCR = 1;
  localparam int BURST_WRAP = 2;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_AUTO = -1;

  // Clocks, resets and ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  logic [3:0]  s_axi_awid = 0;
  logic [15:0] s_axi_awaddr = 0;
  logic [7:0]  s_axi_awlen = 0;
  logic [2:0]  s_axi_awsize = 0;
  logic [1:0]  s_axi_awburst = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wlast = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [3:0]  s_axi_bid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [3:0]  s_axi_arid = 0;
  logic [15:0] s_axi_araddr = 0;
  logic [7:0]  s_axi_arlen = 0;
  logic [2:0]  s_axi_arsize = 0;
  logic [1:0]  s_axi_arburst = 0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [3:0]  s_axi_rid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rlast;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;

  logic [31:0] s_axis_tdata = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 0;

  logic [7:0]  ring_din = 0;
  wire  [7:0]  ring_dout;
  logic        ring_shift = 0;
  logic        ring_capture = 0;
  logic        ring_update = 0;

  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  // Ports written from class methods reach the design through these copies,
  // because Verilator does not re-evaluate logic on writes made inside a class
  event ports_written;
  logic       core_rst_n_pin = 0;
  logic       ring_rst_n_pin = 0;
  logic [7:0] ring_din_pin = 0;
  logic       ring_shift_pin = 0;
  logic       ring_capture_pin = 0;
  logic       ring_update_pin = 0;
  logic       scan_mode_pin = 0;

  always @(ports_written) begin
    core_rst_n_pin = core_rst_n;
    ring_rst_n_pin = ring_rst_n;
    ring_din_pin = ring_din;
    ring_shift_pin = ring_shift;
    ring_capture_pin = ring_capture;
    ring_update_pin = ring_update;
    scan_mode_pin = scan_mode;
  end

  exu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_pin),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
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
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_pin),
    .ring_din      (ring_din_pin),
    .ring_dout     (ring_dout),
    .ring_shift    (ring_shift_pin),
    .ring_capture  (ring_capture_pin),
    .ring_update   (ring_update_pin),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode_pin),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name = "latency";
  int unsigned seed = 1;
  real core_period = 8.68;
  real ring_period = 40.0;
  int errors = 0;
  int checks = 0;
  bit verbose = 0;
  int max_errors = 20;

  // Pseudo-random numbers, independent of the simulator's generator. The tests draw from the state of
  // the case that runs and the engine from a state of its own, and both are seeded again from the seed
  // and the case's title at the start of every case. A case therefore draws the same numbers whatever
  // ran before it and wherever the drive point lies.
  int unsigned random_state = 1;
  int unsigned engine_state = 1;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rand32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic int unsigned engine_rand32();
    engine_state = xorshift(engine_state);
    return engine_state;
  endfunction

  function automatic bit engine_chance(int percent);
    return (engine_rand32() % 100) < percent;
  endfunction

  // State for a name and the seed: FNV-1a over the name, mixed with the seed, and a few warm-up steps
  function automatic int unsigned named_state(string name, int unsigned stream);
    int unsigned state;
    state = 32'h811c_9dc5 ^ stream;
    for (int i = 0; i < name.len(); i++) state = (state ^ name[i]) * 32'h0100_0193;
    state ^= seed * 32'h9e37_79b9;
    state ^= state >> 16;
    state *= 32'h85eb_ca6b;
    state ^= state >> 13;
    state *= 32'hc2b2_ae35;
    state ^= state >> 16;
    if (state == 0) state = 1;
    repeat (4) state = xorshift(state);
    return state;
  endfunction

  function automatic void seed_case(string name);
    random_state = named_state(name, 0);
    engine_state = named_state(name, 1);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR: %s", $time, text);
    if (errors == max_errors) begin
      $display("[%0t] too many errors, stopping", $time);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) fail($sformatf("%s: seen 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // Core clock, which a test can stop or slow down
  bit core_stopped = 0;
  int core_edges = 0;

  initial begin
    forever begin
      wait (!core_stopped);
      #(core_period / 2.0) core_clk = 1;
      core_edges++;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  // Ring clock at a random phase to the core clock
  realtime ring_phase = 0;

  initial begin
    wait (ring_phase > 0);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0) ring_clk = 1;
      #(ring_period / 2.0) ring_clk = 0;
    end
  end

  // Cycle trace, recorded at every core_clk edge

  typedef struct packed {
    bit        rst;
    bit        loose;
    bit        s_valid;
    bit        s_last;
    bit        s_ready;
    bit [31:0] s_data;
    bit        m_valid;
    bit        m_last;
    bit        m_ready;
    bit [31:0] m_data;
  } trace_t;

  typedef struct {
    int        entry;
    bit [31:0] word;
    bit        maybe;
  } update_t;

  trace_t  trace[$];
  update_t updates[$];
  int      resyncs[$];
  bit      loose_mode = 0;
  int      last_rise = -1;

  // Stream source and sink
  bit [32:0] source_words[$];
  int        source_percent = 100;
  bit        source_held = 0;
  int        sink_percent = 100;
  bit [32:0] sink_words[$];
  int        sink_cycles[$];

  // AXI bursts
  class axi_burst;
    bit        write;
    int        id;
    int        addr;
    int        len;
    int        size;
    int        kind;
    int        expect_resp;
    bit [31:0] data[$];
    bit [3:0]  strobe[$];
    bit [31:0] rdata[$];
    int        resp;
    bit        done;
    bit        aborted;
    bit        address_sent;
    int        beats_sent;
    int        beats_seen;
    int        hold_at_beat;
    int        wrong_last;
    int        addr_cycle;
    int        first_cycle;
    int        end_cycle;
    int        old_mem[$];
    int        old_word[$];
    bit [31:0] old_value[$];
    bit        old_known[$];

    function new(bit write, int addr, int beats, int size = 2, int kind = BURST_INCR);
      this.write = write;
      this.addr = addr;
      this.len = beats - 1;
      this.size = size;
      this.kind = kind;
      this.id = 0;
      this.expect_resp = RESP_AUTO;
      this.resp = -1;
      this.done = 0;
      this.aborted = 0;
      this.address_sent = 0;
      this.beats_sent = 0;
      this.beats_seen = 0;
      this.hold_at_beat = -1;
      this.wrong_last = 0;
      this.addr_cycle = -1;
      this.first_cycle = -1;
      this.end_cycle = -1;
    endfunction
  endclass

  axi_burst write_queue[$];
  axi_burst read_queue[$];
  axi_burst write_now = null;
  axi_burst read_now = null;
  int axi_valid_percent = 100;
  int axi_ready_percent = 100;
  bit axi_idle_noise = 0;
  bit imem_running = 0;

  exu_model model = new("model");
  int replay_position = 0;
  int update_position = 0;
  int resync_position = 0;

  // Byte address of beat i of a burst
  function automatic int beat_address(axi_burst b, int i);
    int bytes, aligned, wrap_bytes, lower;
    bytes = 1 << b.size;
    aligned = (b.addr / bytes) * bytes;
    case (b.kind)
      BURST_FIXED: return b.addr;
      BURST_WRAP: begin
        wrap_bytes = bytes * (b.len + 1);
        lower = (b.addr / wrap_bytes) * wrap_bytes;
        return lower + ((aligned - lower + i * bytes) % wrap_bytes);
      end
      default: return i == 0 ? b.addr : aligned + i * bytes;
    endcase
  endfunction

  function automatic bit [3:0] beat_lanes(axi_burst b, int i);
    int address, bytes, first, last;
    bit [3:0] lanes;
    address = beat_address(b, i);
    bytes = 1 << b.size;
    if (bytes > 4) return 4'hf;
    first = address % 4;
    last = ((address / bytes) * bytes) % 4 + bytes - 1;
    lanes = 0;
    for (int l = first; l <= last && l < 4; l++) lanes[l] = 1;
    return lanes;
  endfunction

  function automatic int memory_of(int address);
    if (address < 16'h2000) return MEM_IMEM;
    if (address < 16'h4000) return MEM_X;
    return MEM_Y;
  endfunction

  function automatic int word_of(int address);
    return (address % 16'h2000) / 4;
  endfunction

  function automatic int response_of(axi_burst b);
    if (b.expect_resp != RESP_AUTO) return b.expect_resp;
    if (b.addr >= 16'h6000) return RESP_DECERR;
    if (b.size > 2 || b.kind == 3) return RESP_SLVERR;
    if (b.kind == BURST_WRAP && !(b.len inside {1, 3, 7, 15})) return RESP_SLVERR;
    if (b.addr < 16'h2000 && imem_running) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // Per-cycle engine: commit last cycle's handshakes, sample, drive

  typedef struct packed {
    bit        awready;
    bit        wready;
    bit        bvalid;
    bit [3:0]  bid;
    bit [1:0]  bresp;
    bit        arready;
    bit        rvalid;
    bit [3:0]  rid;
    bit [31:0] rdata;
    bit [1:0]  rresp;
    bit        rlast;
  } axi_sample_t;

  trace_t      last_entry;
  axi_sample_t axi_seen;
  int     reset_fall = -1;
  int     reset_rise = -1;
  bit     aw_valid_held = 0;
  bit     w_valid_held = 0;
  bit     ar_valid_held = 0;

  function automatic bit in_reset_window(int entry);
    if (reset_fall >= 0 && reset_rise < reset_fall) return entry >= reset_fall + 5;
    if (reset_rise >= 0 && entry < reset_rise + 2 && reset_fall >= 0 && entry >= reset_fall + 5) return 1;
    return 0;
  endfunction

  task automatic engine_cycle();
    trace_t entry;
    int index;

    index = trace.size();

    // Commit the handshakes that the last edge took
    if (index > 0) begin
      if (last_entry.s_valid && last_entry.s_ready && source_words.size() != 0) begin
        void'(source_words.pop_front());
      end
      if (last_entry.m_valid && last_entry.m_ready) begin
        sink_words.push_back({last_entry.m_last, last_entry.m_data});
        sink_cycles.push_back(index - 1);
      end
      axi_commit(index - 1);
    end

    // Track the core reset as the engine sees it
    if (!core_rst_n && (reset_fall < 0 || reset_rise >= reset_fall)) begin
      reset_fall = index;
      axi_abort();
      source_words.delete();
    end
    if (core_rst_n && reset_fall >= 0 && reset_rise < reset_fall) reset_rise = index;

    // Sample the outputs of this cycle
    entry.rst = core_rst_n;
    entry.loose = loose_mode;
    entry.s_ready = s_axis_tready;
    entry.m_valid = m_axis_tvalid;
    entry.m_data = m_axis_tdata;
    entry.m_last = m_axis_tlast;
    if (entry.m_valid && index > 0 && !last_entry.m_valid) last_rise = index;
    axi_seen = '{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bid, s_axi_bresp, s_axi_arready,
                 s_axi_rvalid, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};

    if (in_reset_window(index)) begin
      if (s_axis_tready || m_axis_tvalid || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("cycle %0d: a port is active while the core is in reset (tready %b tvalid %b awready %b wready %b arready %b bvalid %b rvalid %b)",
                       index, s_axis_tready, m_axis_tvalid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    // Drive the stream source
    if (core_rst_n && !source_held && source_words.size() != 0 && (s_axis_tvalid || engine_chance(source_percent))) begin
      s_axis_tvalid = 1;
      s_axis_tdata = source_words[0][31:0];
      s_axis_tlast = source_words[0][32];
    end else begin
      s_axis_tvalid = 0;
      s_axis_tdata = 0;
      s_axis_tlast = 0;
    end
    entry.s_valid = s_axis_tvalid;
    entry.s_data = s_axis_tdata;
    entry.s_last = s_axis_tlast;

    // Drive the stream sink
    m_axis_tready = engine_chance(sink_percent);
    entry.m_ready = m_axis_tready;

    axi_drive();

    trace.push_back(entry);
    last_entry = entry;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      engine_cycle();
    end
  end

  // AXI master

  function automatic void axi_commit(int cycle);
    // write address
    if (write_now != null && s_axi_awvalid && axi_seen.awready) begin
      write_now.address_sent = 1;
      write_now.addr_cycle = cycle;
      write_now.expect_resp = response_of(write_now);
    end

    // write data
    if (write_now != null && s_axi_wvalid && axi_seen.wready) begin
      axi_burst b;
      int address, mem, word;
      b = write_now;
      address = beat_address(b, b.beats_sent);
      if (b.expect_resp == RESP_AUTO) b.expect_resp = response_of(b);
      if (b.first_cycle < 0) b.first_cycle = cycle;
      if (b.expect_resp == RESP_OKAY) begin
        mem = memory_of(address);
        word = word_of(address);
        b.old_mem.push_back(mem);
        b.old_word.push_back(word);
        b.old_value.push_back(model.mem_v[mem][word]);
        b.old_known.push_back(model.settled(mem, word));
        model.poke(mem, word, b.data[b.beats_sent], b.strobe[b.beats_sent]);
      end
      b.beats_sent++;
    end

    // write response
    if (axi_seen.bvalid && s_axi_bready) begin
      if (write_now == null || !write_now.address_sent) fail("BVALID without an open write burst");
      else begin
        expect_equal("BID", axi_seen.bid, write_now.id);
        expect_equal($sformatf("BRESP of the write burst at 0x%04h", write_now.addr), axi_seen.bresp, write_now.expect_resp);
        if (write_now.beats_sent != write_now.len + 1)
          fail($sformatf("BRESP after %0d of %0d data beats", write_now.beats_sent, write_now.len + 1));
        write_now.resp = axi_seen.bresp;
        write_now.done = 1;
        write_now.end_cycle = cycle;
        write_now = null;
      end
    end

    // read address
    if (read_now != null && s_axi_arvalid && axi_seen.arready) begin
      read_now.address_sent = 1;
      read_now.addr_cycle = cycle;
      read_now.expect_resp = response_of(read_now);
    end

    // read data
    if (axi_seen.rvalid && s_axi_rready) begin
      if (read_now == null || !read_now.address_sent) fail("RVALID without an open read burst");
      else begin
        axi_burst b;
        int address;
        bit [31:0] lanes;
        b = read_now;
        address = beat_address(b, b.beats_seen);
        if (b.first_cycle < 0) b.first_cycle = cycle;
        expect_equal("RID", axi_seen.rid, b.id);
        expect_equal($sformatf("RRESP of the read burst at 0x%04h", b.addr), axi_seen.rresp, b.expect_resp);
        expect_equal("RLAST", axi_seen.rlast, b.beats_seen == b.len);
        if (b.expect_resp == RESP_OKAY) begin
          lanes = '1;
          checks++;
          if (!model.accept_read(memory_of(address), word_of(address), axi_seen.rdata, lanes))
            fail($sformatf("read of 0x%04h: seen 0x%08h, expected 0x%08h", address, axi_seen.rdata,
                           model.mem_v[memory_of(address)][word_of(address)]));
        end else expect_equal($sformatf("error read data at 0x%04h", address), axi_seen.rdata, 0);
        b.rdata.push_back(axi_seen.rdata);
        b.beats_seen++;
        if (axi_seen.rlast || b.beats_seen > b.len) begin
          b.resp = axi_seen.rresp;
          b.done = 1;
          b.end_cycle = cycle;
          read_now = null;
        end
      end
    end
  endfunction

  // Give up the open bursts at a core reset, and let their accepted beats be either old or new
  function automatic void axi_abort();
    if (write_now != null) begin
      foreach (write_now.old_mem[i]) begin
        int key;
        key = write_now.old_mem[i] * 2048 + write_now.old_word[i];
        if (!write_now.old_known[i]) model.mem_k[write_now.old_mem[i]][write_now.old_word[i]] = 0;
        else model.mem_alt[key].push_back(write_now.old_value[i]);
      end
      write_now.aborted = 1;
      write_now.done = 1;
      write_now = null;
    end
    if (read_now != null) begin
      read_now.aborted = 1;
      read_now.done = 1;
      read_now = null;
    end
    foreach (write_queue[i]) begin
      write_queue[i].aborted = 1;
      write_queue[i].done = 1;
    end
    foreach (read_queue[i]) begin
      read_queue[i].aborted = 1;
      read_queue[i].done = 1;
    end
    write_queue.delete();
    read_queue.delete();
    aw_valid_held = 0;
    w_valid_held = 0;
    ar_valid_held = 0;
  endfunction

  function automatic void axi_drive();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    if (!core_rst_n) return;

    if (write_now == null && write_queue.size() != 0) begin
      write_now = write_queue.pop_front();
      aw_valid_held = 0;
      w_valid_held = 0;
    end
    if (read_now == null && read_queue.size() != 0) begin
      read_now = read_queue.pop_front();
      ar_valid_held = 0;
    end

    if (write_now != null) begin
      axi_burst b;
      b = write_now;
      if (!b.address_sent && (aw_valid_held || engine_chance(axi_valid_percent))) begin
        s_axi_awvalid = 1;
        s_axi_awid = b.id;
        s_axi_awaddr = b.addr;
        s_axi_awlen = b.len;
        s_axi_awsize = b.size;
        s_axi_awburst = b.kind;
      end
      aw_valid_held = s_axi_awvalid;
      if (b.beats_sent <= b.len && b.beats_sent != b.hold_at_beat && (w_valid_held || engine_chance(axi_valid_percent))) begin
        s_axi_wvalid = 1;
        s_axi_wdata = b.data[b.beats_sent];
        s_axi_wstrb = b.strobe[b.beats_sent];
        s_axi_wlast = b.beats_sent == b.len;
        if (b.wrong_last == 1) s_axi_wlast = 0;
        if (b.wrong_last == 2) s_axi_wlast = b.beats_sent == 0;
      end
      w_valid_held = s_axi_wvalid;
      s_axi_bready = engine_chance(axi_ready_percent);
    end

    if (read_now != null) begin
      axi_burst b;
      b = read_now;
      if (!b.address_sent && (ar_valid_held || engine_chance(axi_valid_percent))) begin
        s_axi_arvalid = 1;
        s_axi_arid = b.id;
        s_axi_araddr = b.addr;
        s_axi_arlen = b.len;
        s_axi_arsize = b.size;
        s_axi_arburst = b.kind;
      end
      ar_valid_held = s_axi_arvalid;
      s_axi_rready = engine_chance(axi_ready_percent);
    end

    // Change the payload of every channel whose valid is low, which the slave must ignore
    if (axi_idle_noise) begin
      if (!s_axi_awvalid) begin
        s_axi_awid = engine_rand32();
        s_axi_awaddr = engine_rand32();
        s_axi_awlen = engine_rand32();
        s_axi_awsize = engine_rand32();
        s_axi_awburst = engine_rand32();
      end
      if (!s_axi_wvalid) begin
        s_axi_wdata = engine_rand32();
        s_axi_wstrb = engine_rand32();
        s_axi_wlast = engine_rand32();
      end
      if (!s_axi_arvalid) begin
        s_axi_arid = engine_rand32();
        s_axi_araddr = engine_rand32();
        s_axi_arlen = engine_rand32();
        s_axi_arsize = engine_rand32();
        s_axi_arburst = engine_rand32();
      end
    end
  endfunction

  // Keep the tests and their helpers in a class. Verilator inlines module tasks into every
  // caller, which made the bench too large to compile.
  class bench;

    // Model replay against the trace

    bit start_pending = 0;
    int start_address = 0;
    int start_entry = 0;
    bit start_maybe = 0;
    int start_rise = -1;
    int model_reset_fall = -1;
    int model_reset_rise = -1;
    int compare_errors = 0;
    bit sticky_known = 1;

    function void handle_update(update_t u);
      bit run, clear;
      int start;
      run = u.word[0];
      clear = u.word[1];
      start = {u.word[16], u.word[15:8]};
      if (clear) begin
        model.clear_sticky();
        sticky_known = 1;
      end
      if (!run && start_pending) start_pending = 0;
      if (run && !model.fetching()) begin
        start_pending = 1;
        start_address = start;
        start_entry = u.entry;
        start_maybe = u.maybe;
        start_rise = -1;
      end else if (!run && model.fetching() && !loose_at(u.entry))
        fail($sformatf("entry %0d: a ring word halts the core outside a loose section", u.entry));
    endfunction

    function bit loose_at(int entry);
      return entry < trace.size() && trace[entry].loose;
    endfunction

    // First entry after from at which m_axis_tvalid rises, or -1
    function int find_rise(int from);
      for (int j = from + 1; j < trace.size(); j++)
        if (trace[j].m_valid && !trace[j - 1].m_valid) return j;
      return -1;
    endfunction

    function void compare(string what, int entry, longint seen, longint wanted);
      checks++;
      if (seen != wanted) begin
        compare_errors++;
        fail($sformatf("cycle %0d: %s is 0x%0h, the model gives 0x%0h", entry, what, seen, wanted));
      end
    endfunction

    // Replay every recorded cycle that the model can follow yet
    function void model_sync();
      while (replay_position < trace.size()) begin
        int k;
        trace_t e;
        bit ready, valid, last;
        bit [31:0] data;
        bit use_ready;
        k = replay_position;
        e = trace[k];

        // Take the ring words that reached the core, none while it is in reset
        while (update_position < updates.size() && updates[update_position].entry <= k) begin
          if (!e.rst || (model_reset_fall >= 0 && model_reset_rise < model_reset_fall)) ;
          else handle_update(updates[update_position]);
          update_position++;
        end

        while (resync_position < resyncs.size() && resyncs[resync_position] <= k) begin
          model.stop();
          for (int s = 0; s < 4; s++) begin
            model.long_results[s].delete();
            model.pending_write[s].valid = 0;
          end
          model.mac_e2[0].valid = 0;
          model.mac_e2[1].valid = 0;
          model.forget_registers();
          model.out_fifo.delete();
          sticky_known = 0;
          resync_position++;
        end

        // Core reset as the model sees it
        if (!e.rst && (model_reset_fall < 0 || model_reset_rise >= model_reset_fall)) begin
          model_reset_fall = k;
          start_pending = 0;
        end
        if (e.rst && model_reset_fall >= 0 && model_reset_rise < model_reset_fall) model_reset_rise = k;

        if (model_reset_fall >= 0 && model_reset_rise < model_reset_fall) begin
          // Let the core run two more cycles, then doubt its recent stores and reset it
          if (k < model_reset_fall + 2) model.step(0, 0, 0, 0, 0);
          else begin
            if (k == model_reset_fall + 2) begin
              model.doubt_stores_since(model.cycle - 6);
              model.core_reset();
              sticky_known = 1;
            end
            model.cycle++;
          end
          replay_position++;
          continue;
        end

        // Start the core where the trace shows its first output
        if (start_pending) begin
          int rise;
          if (start_rise < 0) start_rise = find_rise(start_entry);
          rise = start_rise;
          if (rise < 0) break;
          if (k == rise - 4) begin
            model.start(start_address);
            start_pending = 0;
          end else if (k > rise - 4) begin
            fail($sformatf("entry %0d: the core started before the model could follow (update at %0d)", rise, start_entry));
            start_pending = 0;
          end
        end

        model.outputs(ready, valid, data, last);
        use_ready = ready;
        if (model_reset_rise >= 0 && k >= model_reset_rise && k < model_reset_rise + 7) begin
          if (k < model_reset_rise + 2) compare("s_axis_tready after reset", k, e.s_ready, 0);
          use_ready = e.s_ready && ready;
        end else if (!e.loose) compare("s_axis_tready", k, e.s_ready, ready);

        if (!e.loose) begin
          compare("m_axis_tvalid", k, e.m_valid, valid);
          if (valid && e.m_valid) begin
            compare("m_axis_tdata", k, e.m_data, data);
            compare("m_axis_tlast", k, e.m_last, last);
          end
        end else if (e.m_valid && e.m_ready) begin
          if (!valid) fail($sformatf("cycle %0d: output word 0x%08h that the model never sent", k, e.m_data));
          else compare("m_axis_tdata in a loose section", k, e.m_data, data);
        end

        model.step(e.s_valid, e.s_data, e.s_last, use_ready, e.loose ? (e.m_valid && e.m_ready) : e.m_ready);
        if (model.errors != 0) begin
          errors += model.errors;
          model.errors = 0;
        end
        replay_position++;
      end
    endfunction

    // Register ring master

    bit [7:0] chain[4];
    int ring_updates = 0;
    bit update_maybe = 0;

    task ring_tick(input bit [7:0] din, input bit shift, input bit capture, input bit update, output bit [7:0] dout);
      @(negedge ring_clk);
      dout = ring_dout;
      ring_din = din;
      ring_shift = shift;
      ring_capture = capture;
      ring_update = update;
      -> ports_written;
      @(posedge ring_clk);
      if (ring_rst_n) begin
        if (update) begin
          update_t u;
          u.entry = trace.size();
          u.word = {chain[3], chain[2], chain[1], chain[0]};
          u.maybe = update_maybe;
          updates.push_back(u);
          ring_updates++;
        end
        if (capture) chain = '{0, 0, 0, 0};
        else if (shift) begin
          chain[3] = chain[2];
          chain[2] = chain[1];
          chain[1] = chain[0];
          chain[0] = din;
        end
      end
      #1;
      ring_din = 0;
      ring_shift = 0;
      ring_capture = 0;
      ring_update = 0;
      -> ports_written;
    endtask

    task ring_idle(int cycles);
      bit [7:0] dout;
      repeat (cycles) ring_tick(0, 0, 0, 0, dout);
    endtask

    // Shift in a control word, C3 first, and update
    task ring_write(bit run, bit clear = 0, int start = 0);
      bit [7:0] bytes[4];
      bit [7:0] dout;
      bytes[0] = {6'b0, clear, run};
      bytes[1] = start[7:0];
      bytes[2] = {7'b0, start[8]};
      bytes[3] = 0;
      for (int i = 3; i >= 0; i--) ring_tick(bytes[i], 1, 0, 0, dout);
      ring_tick(0, 0, 0, 1, dout);
    endtask

    // Capture status and shift it out, C3 first
    task ring_read(output bit [7:0] status[4]);
      bit [7:0] dout;
      ring_tick(0, 0, 1, 0, dout);
      ring_tick(0, 1, 0, 0, status[3]);
      ring_tick(0, 1, 0, 0, status[2]);
      ring_tick(0, 1, 0, 0, status[1]);
      @(negedge ring_clk);
      status[0] = ring_dout;
    endtask

    // Test helpers

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
      #(DRIVE + 0.5);
    endtask

    task axi_run(axi_burst b, bit wait_done = 1);
      if (b.write) write_queue.push_back(b);
      else read_queue.push_back(b);
      if (wait_done) axi_wait(b);
    endtask

    task axi_wait(axi_burst b, int limit = 20000);
      int start;
      start = core_edges;
      while (!b.done && core_edges - start < limit) @(posedge core_clk);

      // Stop at a stuck burst, because every later burst would wait behind it
      if (!b.done) begin
        fail($sformatf("AXI %s burst at 0x%04h did not finish", b.write ? "write" : "read", b.addr));
        $display("[%0t] the AXI master cannot go on, stopping", $time);
        $display("BENCH FAIL");
        $finish;
      end
      #(DRIVE + 0.5);
    endtask

    function axi_burst write_burst(int addr, bit [31:0] words[$], int kind = BURST_INCR);
      axi_burst b;
      b = new(1, addr, words.size(), 2, kind);
      b.id = rand32() % 16;
      foreach (words[i]) begin
        b.data.push_back(words[i]);
        b.strobe.push_back(4'hf);
      end
      return b;
    endfunction

    function axi_burst read_burst(int addr, int beats, int kind = BURST_INCR, int size = 2);
      axi_burst b;
      b = new(0, addr, beats, size, kind);
      b.id = rand32() % 16;
      return b;
    endfunction

    // Write words from a byte address in bursts of up to 256 beats
    task write_words(int addr, bit [31:0] words[$]);
      model_sync();
      while (words.size() != 0) begin
        bit [31:0] part[$];
        axi_burst b;
        while (words.size() != 0 && part.size() < 256) part.push_back(words.pop_front());
        b = write_burst(addr, part);
        axi_run(b);
        addr += 4 * part.size();
      end
    endtask

    task read_check(int addr, int count);
      model_sync();
      while (count > 0) begin
        axi_burst b;
        int beats;
        beats = count > 256 ? 256 : count;
        b = read_burst(addr, beats);
        axi_run(b);
        addr += 4 * beats;
        count -= beats;
      end
    endtask

    task load_program(program_image image);
      int addresses[$];
      model_sync();
      foreach (image.words[a]) addresses.push_back(a);
      addresses.sort();
      while (addresses.size() != 0) begin
        bit [31:0] words[$];
        int first, next;
        first = addresses.pop_front();
        next = first;
        do begin
          for (int s = 0; s < 4; s++) words.push_back(image.words[next][32*s +: 32]);
          next++;
          if (addresses.size() != 0 && addresses[0] == next && words.size() < 256) void'(addresses.pop_front());
          else break;
        end while (1);
        write_words(16 * first, words);
      end
    endtask

    task fill_memory(int mem, int first, int count, bit random_data = 1, bit [31:0] value = 0);
      bit [31:0] words[$];
      for (int i = 0; i < count; i++) words.push_back(random_data ? rand32() : value + i);
      write_words(16'h2000 * mem + 4 * first, words);
    endtask

    // Wait until the DUT's output FIFO is empty
    task drain_output(int limit = 2000);
      int start;
      start = core_edges;
      while ((m_axis_tvalid || last_entry.m_valid) && core_edges - start < limit) @(posedge core_clk);
      if (m_axis_tvalid) fail("the output stream did not drain");
      #(DRIVE + 0.5);
    endtask

    // Start a program with the ring and wait for its first output
    task run_program(int start, int limit = 4000);
      int update_entry, begin_edges;
      drain_output();
      model_sync();
      imem_running = 1;
      ring_write(1, 0, start);
      update_entry = updates[$].entry;
      begin_edges = core_edges;
      while (last_rise <= update_entry && core_edges - begin_edges < limit) @(posedge core_clk);
      if (last_rise <= update_entry) fail($sformatf("the core did not start at bundle %0d", start));
      #(DRIVE + 0.5);
    endtask

    // Wait until status shows the core halted, then check the whole status word
    task wait_halted(int limit_ring = 2000, bit check = 1);
      bit [7:0] status[4];
      int polls;
      ring_idle(10);
      polls = 0;
      do begin
        ring_read(status);
        if (verbose) $display("[%0t] status %02h %02h %02h %02h", $time, status[3], status[2], status[1], status[0]);
        polls++;
      end while (!status[0][0] && polls * 5 < limit_ring);
      if (!status[0][0]) fail("the core did not halt");
      imem_running = 0;
      ring_idle(10);
      if (check) check_status("after the program halted");
    endtask

    task check_status(string when, bit expect_halted = 1);
      bit [7:0] status[4];
      ring_read(status);
      model_sync();
      if (start_pending) fail($sformatf("%s: the model is still waiting for the core to start", when));
      if (expect_halted && model.fetching()) fail($sformatf("%s: the model has not halted", when));
      expect_equal({when, ": HALTED"}, status[0][0], expect_halted);
      if (sticky_known) begin
        expect_equal({when, ": COLLIDE"}, status[0][1], model.collide);
        expect_equal({when, ": WPORT"}, status[0][2], model.wport);
        expect_equal({when, ": IN_EMPTY"}, status[0][3], model.in_empty);
        expect_equal({when, ": OUT_FULL"}, status[2][1], model.out_full);
      end
      if (model.pc_known && expect_halted) expect_equal({when, ": PC"}, {status[2][0], status[1]}, model.last_pc);
      expect_equal({when, ": RUN_PENDING"}, status[2][2], 0);
      expect_equal({when, ": status C0 reserved bits"}, status[0][7:4], 0);
      expect_equal({when, ": status C2 reserved bits"}, status[2][7:3], 0);
      expect_equal({when, ": status C3"}, status[3], 0);
    endtask

    task clear_sticky_bits();
      ring_write(0, 1, 0);
      ring_idle(12);
    endtask

    // Marker and register set-up that every program starts with
    function void program_start(program_image image);
      int reg_index;
      reg_index = 0;
      for (int b = 0; b < 6; b++) begin
        bit [31:0] ops[4];
        for (int s = 0; s < 3; s++) begin
          ops[s] = reg_index < RF_DEPTH ? movi(reg_index, 0) : movi(0, 0, 1);
          reg_index++;
        end
        ops[3] = b == 0 ? out_word(ZERO) : movi(0, 0, 1);
        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      end
      for (int n = 0; n < 4; n++) void'(image.put(mac(OP_MPY, 0, ZERO, ZERO, n, 1), mac(OP_MPY, 0, ZERO, ZERO, n, 1)));
      image.fill(3);
    endfunction

    // Program end: halt and three empty bundles behind it
    function void program_end(program_image image);
      void'(image.put(0, 0, 0, halt()));
      image.fill(3);
    endfunction

    task mark_loose(bit on);
      @(posedge core_clk);
      #(DRIVE - 0.25);
      loose_mode = on;
    endtask

    task resync_model();
      model_sync();
      resyncs.push_back(trace.size());
      model_sync();
    endtask

    // Core reset at a given length in core cycles, aligned to the drive point
    task core_reset_pulse(int cycles);
      @(posedge core_clk);
      #(DRIVE - 0.5);
      core_rst_n = 0;
      -> ports_written;
      repeat (cycles) @(posedge core_clk);
      #(DRIVE - 0.5);
      core_rst_n = 1;
      -> ports_written;
      imem_running = 0;
    endtask

    task ring_reset_pulse(int cycles);
      @(negedge ring_clk);
      ring_rst_n = 0;
      -> ports_written;
      chain = '{0, 0, 0, 0};
      repeat (cycles) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      -> ports_written;
      chain = '{0, 0, 0, 0};
      repeat (7) @(posedge ring_clk);
    endtask

    `include "exu_tb_tests.svh"

  endclass

  bench tb = new;

  // Ring clock phase, drawn from the seed alone unless +ring_phase_ns gives it
  function automatic realtime ring_phase_for(int unsigned value);
    int unsigned state;
    real given;
    if ($value$plusargs("ring_phase_ns=%f", given)) begin
      if (given > 0 && given <= ring_period) return given;
      fail($sformatf("+ring_phase_ns=%0.3f is outside 0 to %0.1f ns, the drawn phase is used", given, ring_period));
    end
    state = 32'h9e37_79b9 ^ (value * 32'h85eb_ca6b);
    if (state == 0) state = 1;
    state = xorshift(xorshift(state));
    return 1.0 + (state % 3700) / 100.0;
  endfunction

  // Main sequence

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    ring_phase = ring_phase_for(seed);
    $display("[%0t] test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.2f ns", $time, test_name, seed,
             core_period, ring_period, ring_phase);

    // Hold both resets while both clocks run
    core_rst_n = 0;
    -> ports_written;
    ring_rst_n = 0;
    -> ports_written;
    repeat (12) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    fork
      begin
        @(posedge core_clk);
        #(DRIVE - 0.5);
        core_rst_n = 1;
        -> ports_written;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1;
        -> ports_written;
      end
    join
    repeat (8) @(posedge ring_clk);
    tb.core_cycles(4);

    seed_case(test_name);
    case (test_name)
      "latency":    tb.test_latency();
      "conflicts":  tb.test_conflicts();
      "alu":        tb.test_alu();
      "branch":     tb.test_branch();
      "loops":      tb.test_loops();
      "axi":        tb.test_axi();
      "streams":    tb.test_streams();
      "ring":       tb.test_ring();
      "reset_core": tb.test_reset_core();
      "reset_ring": tb.test_reset_ring();
      "reset_both": tb.test_reset_both();
      "workload":   tb.test_workload();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    tb.core_cycles(20);
    tb.model_sync();
    if (tb.start_pending && !tb.start_maybe) fail("a start that the bench asked for never happened");
    $display("[%0t] %0d checks, %0d errors, %0d core cycles traced", $time, checks, errors, trace.size());
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 20000;
    if ($value$plusargs("watchdog_us=%d", limit_us)) ;
    #(limit_us * 1000.0);
    $display("[%0t] watchdog: the test did not finish in %0d us", $time, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
