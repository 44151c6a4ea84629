// Test sequences of the exu testbench

    // Common pieces

    int sink_mark = 0;

    function void mark_output();
      sink_mark = sink_words.size();
    endfunction

    typedef bit [32:0] stream_words_t[$];

    // Output words since the mark, without the start marker
    function stream_words_t outputs_since_mark();
      stream_words_t words;
      for (int i = sink_mark + 1; i < sink_words.size(); i++) words.push_back(sink_words[i]);
      return words;
    endfunction

    task run_and_halt(int start, int limit_ring = 2000);
      mark_output();
      run_program(start);
      wait_halted(limit_ring);
      drain_output();
    endtask

    // Independent reference for the MAC writeback
    function bit [31:0] reference_round(longint acc);
      longint value;
      value = (acc + 4194304) >>> 23;
      if (value > 8388607) value = 8388607;
      if (value < -8388608) value = -8388608;
      return value[31:0];
    endfunction

    function longint reference_product(bit [31:0] a, bit [31:0] b);
      return longint'($signed(a[23:0])) * longint'($signed(b[23:0]));
    endfunction

    // Put a value into B(slot,0) over two bundles
    function void two_bundle_constant(program_image image, int slot, bit [31:0] value, int rd = 0, bit dead = 1);
      bit [31:0] ops[4];
      ops = '{default: 0};
      ops[slot] = movhi(0, value, 1);
      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      ops[slot] = alui(OP_ORI, rd, bp(slot, 0), value[14:0], dead);
      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
    endfunction

    // Set base, length and address of a pointer of slot 2 or 3, using slot 0 or 1 for the values
    function void set_pointer(program_image image, int slot, int ptr, int base, int len, int addr);
      int partner;
      partner = slot - 2;
      void'(image.put(partner == 0 ? movi(0, base, 1) : 0, partner == 1 ? movi(0, base, 1) : 0));
      void'(image.put(partner == 0 ? movi(0, len, 1) : 0, partner == 1 ? movi(0, len, 1) : 0,
                      slot == 2 ? ptrop(OP_SETB, ptr, bp(partner, 0)) : 0, slot == 3 ? ptrop(OP_SETB, ptr, bp(partner, 0)) : 0));
      void'(image.put(partner == 0 ? movi(0, addr, 1) : 0, partner == 1 ? movi(0, addr, 1) : 0,
                      slot == 2 ? ptrop(OP_SETL, ptr, bp(partner, 0)) : 0, slot == 3 ? ptrop(OP_SETL, ptr, bp(partner, 0)) : 0));
      void'(image.put(0, 0, slot == 2 ? ptrop(OP_SETP, ptr, bp(partner, 0)) : 0, slot == 3 ? ptrop(OP_SETP, ptr, bp(partner, 0)) : 0));
    endfunction

    // Title of a case, whose random numbers come from the seed and this title
    function void begin_case(string title);
      $display("[%0t] %s", $time, title);
      seed_case(title);
    endfunction

    task cancel_pending_start();
      model_sync();
      if (start_pending && find_rise(start_entry) < 0) start_pending = 0;
      model_sync();
    endtask

    // Latencies, bypass registers and dead writes

    localparam int KIND_ALU = 0;
    localparam int KIND_MAC = 1;
    localparam int KIND_LD = 2;
    localparam int KIND_IN = 3;
    localparam int KIND_GETP = 4;

    typedef struct {
      int        slot;
      int        kind;
      bit        dead;
      bit [31:0] prior;
      bit [31:0] old;
      bit [31:0] value;
      bit        value_known;
    } experiment_t;

    experiment_t experiments[$];

    // One producer and seven captures around its result, output afterwards
    function void latency_experiment(program_image image, int slot, int kind, bit dead, int rd, bit [31:0] value);
      experiment_t e;
      int id, x, y, latency, c;
      bit [31:0] ops[4];
      id = experiments.size();
      x = (slot + 1) % 4;
      y = (slot + 2) % 4;
      latency = (kind == KIND_ALU || kind == KIND_GETP) ? 1 : 4;
      e.slot = slot;
      e.kind = kind;
      e.dead = dead || rd >= RF_DEPTH;
      e.prior = 32'h2000 + id;
      e.old = 32'h1000 + id;
      e.value = value;
      e.value_known = kind != KIND_MAC;

      // Preset r12, the pointer and B(slot,0)
      ops = '{default: 0};
      ops[y] = movi(12, e.old);
      if (kind == KIND_LD || kind == KIND_GETP) ops[slot] = movi(0, value, 1);
      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      ops = '{default: 0};
      if (kind == KIND_LD) ops[slot] = ptrop(OP_SETP, 1, bp(slot, 0));
      if (kind == KIND_GETP) ops[slot] = ptrop(OP_SETP, 2, bp(slot, 0));
      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      ops = '{default: 0};
      ops[slot] = movi(0, e.prior, 1);
      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      void'(image.put());

      // Producer, then captures at t+L-1 to t+L+3
      c = image.here;
      for (int t = 0; t <= latency + 3; t++) begin
        ops = '{default: 0};
        if (t == 0)
          case (kind)
            KIND_ALU:  ops[slot] = movi(rd, value, dead);
            KIND_MAC:  ops[slot] = mac(OP_MPY, rd, r(13), r(14), id % 4, dead);
            KIND_LD:   ops[slot] = ld(rd, 1, 1, dead);
            KIND_IN:   ops[slot] = in_word(rd, dead);
            KIND_GETP: ops[slot] = getp(rd, 2, dead);
          endcase
        if (t == latency - 1) ops[x] = alui(OP_ORI, 1, bp(slot, 0), 0);
        if (t == latency) ops[x] = alui(OP_ORI, 2, bp(slot, 0), 0);
        if (t == latency + 1) begin
          ops[x] = alui(OP_ORI, 3, bp(slot, 1), 0);
          ops[y] = alui(OP_ORI, 4, r(12), 0);
        end
        if (t == latency + 2) ops[x] = alui(OP_ORI, 5, r(12), 0);
        if (t == latency + 3) begin
          ops[x] = alui(OP_ORI, 6, bp(slot, 0), 0);
          ops[y] = alui(OP_ORI, 7, bp(slot, 1), 0);
        end
        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
      end
      image.fill(2);
      for (int i = 1; i <= 7; i++) void'(image.put(0, 0, 0, out_word(r(i))));
      experiments.push_back(e);
    endfunction

    // Check the seven words of every experiment against each other
    task check_experiments(int first);
      stream_words_t words;
      words = outputs_since_mark();
      if (words.size() < 7 * (experiments.size() - first)) begin
        fail($sformatf("latency program gave %0d words, expected %0d", words.size(), 7 * (experiments.size() - first)));
        return;
      end
      for (int n = first; n < experiments.size(); n++) begin
        experiment_t e;
        bit [31:0] w[7];
        string name;
        e = experiments[n];
        for (int i = 0; i < 7; i++) w[i] = words[7 * (n - first) + i][31:0];
        name = $sformatf("slot %0d kind %0d dead %0d", e.slot, e.kind, e.dead);
        expect_equal({name, ": B(s,0) one cycle before the result"}, w[0], e.prior);
        if (e.value_known) expect_equal({name, ": B(s,0) at t+L"}, w[1], e.value);
        expect_equal({name, ": B(s,1) at t+L+1"}, w[2], w[1]);
        expect_equal({name, ": file at t+L+1"}, w[3], e.old);
        expect_equal({name, ": file at t+L+2"}, w[4], e.dead ? e.old : w[1]);
        expect_equal({name, ": B(s,0) held at t+L+3"}, w[5], w[1]);
        expect_equal({name, ": B(s,1) at t+L+3"}, w[6], w[1]);
        checks++;
        if (w[1] == e.old || w[1] == e.prior) fail({name, ": the result cannot be told from the old values"});
      end
    endtask

    task test_latency();
      program_image image;
      int first;
      bit [31:0] data;

      begin_case("latency: loading X and Y words for the loads");
      fill_memory(MEM_X, 0, 64);
      fill_memory(MEM_Y, 0, 64);

      // Slots 0 and 1
      begin_case("latency: ALU and MAC results of slots 0 and 1");
      image = new(0);
      program_start(image);
      two_bundle_constant(image, 0, 32'h0040_0000, 13, 0);
      two_bundle_constant(image, 1, 32'h0024_68ac, 14, 0);
      image.fill(2);
      first = experiments.size();
      for (int s = 0; s < 2; s++) begin
        latency_experiment(image, s, KIND_ALU, 0, 12, 32'h3000 + 16 * s);
        latency_experiment(image, s, KIND_ALU, 1, 12, 32'h3100 + 16 * s);
        latency_experiment(image, s, KIND_MAC, 0, 12, 0);
        latency_experiment(image, s, KIND_MAC, 1, 12, 0);
      end
      latency_experiment(image, 0, KIND_ALU, 0, 28, 32'h3200);

      // Specifiers that name no register, and operand B of a load/store slot
      void'(image.put(movi(5, 32'h5a5a)));
      image.fill(2);
      void'(image.put(alu(OP_ADD, 1, r(5), 26), 0, alu(OP_ADD, 2, r(5), r(5))));
      image.fill(2);
      void'(image.put(0, 0, 0, out_word(r(1))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      program_end(image);
      load_program(image);
      read_check(0, 4 * 220);
      run_and_halt(0);
      check_experiments(first);
      begin
        stream_words_t words;
        words = outputs_since_mark();
        expect_equal("code 26 reads 0 in slot 0", words[words.size() - 2][31:0], 32'h5a5a);
        expect_equal("operand B of slot 2 from the file reads 0", words[words.size() - 1][31:0], 32'h5a5a);
      end

      // Slots 2 and 3, started at a higher bundle
      begin_case("latency: ALU, load, GETP and IN results of slots 2 and 3");
      image = new(256);
      program_start(image);
      first = experiments.size();
      for (int s = 2; s < 4; s++) begin
        int addr;
        addr = 5 + 7 * s;
        latency_experiment(image, s, KIND_ALU, 0, 12, 32'h3300 + 16 * s);
        latency_experiment(image, s, KIND_ALU, 1, 12, 32'h3400 + 16 * s);
        latency_experiment(image, s, KIND_LD, 0, 12, addr);
        experiments[$].value = model.mem_v[s == 2 ? MEM_X : MEM_Y][addr];
        latency_experiment(image, s, KIND_LD, 1, 12, addr + 1);
        experiments[$].value = model.mem_v[s == 2 ? MEM_X : MEM_Y][addr + 1];
        latency_experiment(image, s, KIND_GETP, 0, 12, 100 + s);
      end
      latency_experiment(image, 3, KIND_IN, 0, 12, 32'hc0de_0001);
      latency_experiment(image, 3, KIND_IN, 1, 12, 32'hc0de_0002);
      program_end(image);
      load_program(image);
      source_words.push_back({1'b0, 32'hc0de_0001});
      source_words.push_back({1'b1, 32'hc0de_0002});
      run_and_halt(256);
      check_experiments(first);

      // SETB and SETL with a step field, and a base that leaves the address outside the region
      begin_case("latency: pointer writes that must not move the address");
      image = new(0);
      program_start(image);
      begin
        bit [31:0] wanted[$];
        for (int s = 2; s < 4; s++)
          for (int p = 0; p < 4; p++)
            for (int variant = 0; variant < 2; variant++) begin
              bit [31:0] ops[4];
              int addr;
              addr = 1000 + 100 * (s - 2) + 10 * p + variant;
              ops = '{default: 0};
              ops[0] = movi(0, addr, 1);
              void'(image.put(ops[0], ops[1], ops[2], ops[3]));
              ops[0] = movi(0, 16, 1);
              ops[s] = ptrop(OP_SETP, p, bp(0, 0));
              void'(image.put(ops[0], ops[1], ops[2], ops[3]));
              ops[0] = movi(0, 100, 1);
              ops[s] = ptrop(OP_SETL, p, bp(0, 0)) | (variant ? 0 : 32'h05);
              void'(image.put(ops[0], ops[1], ops[2], ops[3]));
              ops[0] = 0;
              ops[s] = ptrop(OP_SETB, p, bp(0, 0)) | (variant ? 0 : 32'hfd);
              void'(image.put(ops[0], ops[1], ops[2], ops[3]));
              ops[s] = getp(0, p, 1);
              void'(image.put(ops[0], ops[1], ops[2], ops[3]));
              void'(image.put(0, 0, 0, out_word(bp(s, 0))));
              wanted.push_back(addr);
            end
        program_end(image);
        load_program(image);
        run_and_halt(0);
        expect_words("address after SETP, SETL and SETB", wanted);
      end
    endtask

    // Conflicts on one slot and on the file write ports

    task expect_words(string what, bit [31:0] wanted[$]);
      stream_words_t words;
      words = outputs_since_mark();
      expect_equal({what, ": number of output words"}, words.size(), wanted.size());
      foreach (wanted[i])
        if (i < words.size()) expect_equal($sformatf("%s: word %0d", what, i), words[i][31:0], wanted[i]);
    endtask

    // Capture registers into the output stream, two bundles apart from their last write
    function void output_registers(program_image image, int regs[$]);
      image.fill(2);
      foreach (regs[i]) void'(image.put(0, 0, 0, out_word(r(regs[i]))));
    endfunction

    task test_conflicts();
      program_image image;
      bit [31:0] wanted[$];

      fill_memory(MEM_X, 0, 16);
      fill_memory(MEM_Y, 0, 16);

      // Dead writes and writes past the file do not take a port
      begin_case("conflicts: three live writes and a dead one");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 11), movi(2, 12), movi(3, 13), movi(4, 14, 1)));
      void'(image.put(movi(5, 21), movi(6, 22), movi(7, 23), movi(20, 24)));
      void'(image.put(movi(8, 31, 1), movi(8, 32), movi(9, 33), movi(10, 34)));
      output_registers(image, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10});
      program_end(image);
      load_program(image);
      run_and_halt(0);
      wanted = '{11, 12, 13, 0, 21, 22, 23, 32, 33, 34};
      expect_words("dead writes", wanted);

      // Port limit and the same-entry rule
      begin_case("conflicts: four live writes and writes to one entry");
      image = new(0);
      program_start(image);
      void'(image.put(movi(4, 99)));
      image.fill(2);
      void'(image.put(movi(1, 41), movi(2, 42), movi(3, 43), movi(4, 44)));
      void'(image.put(movi(5, 51), movi(6, 52), movi(5, 53), movi(7, 54, 1)));
      void'(image.put(movi(9, 61), movi(9, 62), movi(9, 63)));
      void'(image.put(0, movi(10, 71), 0, movi(10, 72)));
      output_registers(image, '{1, 2, 3, 4, 5, 6, 9, 10});
      // Four live writes with slots 0 and 3 on r5, and with slots 2 and 3 on r11
      void'(image.put(movi(5, 81), movi(6, 82), movi(8, 83), movi(5, 84)));
      void'(image.put(movi(1, 91), movi(2, 92), movi(11, 93), movi(11, 94)));
      output_registers(image, '{5, 6, 8, 1, 2, 11});
      // A 4-cycle result and three 1-cycle results written in one cycle
      void'(image.put(movi(4, 7)));
      image.fill(2);
      void'(image.put(mac(OP_MPY, 1, ZERO, ZERO, 0)));
      image.fill(2);
      void'(image.put(0, movi(2, 102), movi(3, 103), movi(4, 104)));
      output_registers(image, '{1, 2, 3, 4});
      program_end(image);
      load_program(image);
      run_and_halt(0);
      wanted = '{41, 42, 43, 99, 53, 52, 63, 72, 81, 82, 83, 91, 92, 93, 0, 102, 103, 7};
      expect_words("write ports", wanted);
      clear_sticky_bits();
      check_status("after CLEAR");

      // A 4-cycle and a 1-cycle result completing in one slot
      begin_case("conflicts: collisions in every slot");
      image = new(128);
      program_start(image);
      set_pointer(image, 2, 0, 0, 0, 3);
      set_pointer(image, 3, 0, 0, 0, 4);
      void'(image.put(0, 0, movi(10, 1000), movi(11, 1001)));
      void'(image.put(movi(12, 32'h40000), movi(13, 32'h30000)));
      image.fill(2);
      for (int s = 0; s < 4; s++) begin
        bit [31:0] ops[4];
        for (int kind = 0; kind < (s == 3 ? 2 : 1); kind++) begin
          void'(image.put(movi(10, 500 + s)));
          void'(image.put(0, movi(11, 600 + s)));
          image.fill(2);
          ops = '{default: 0};
          if (s < 2) ops[s] = mac(OP_MPY, 10, r(12), r(13), 1);
          else if (kind == 0) ops[s] = ld(10, 0, 1);
          else ops[s] = in_word(10);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          image.fill(2);
          ops = '{default: 0};
          ops[s] = movi(11, 700 + s);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          ops = '{default: 0};
          ops[(s + 1) % 4] = alui(OP_ORI, 1, bp(s, 0), 0);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          output_registers(image, '{1, 10, 11});
        end
      end
      program_end(image);
      load_program(image);
      source_words.push_back({1'b0, 32'h0bad_cafe});
      run_and_halt(128);
      begin
        stream_words_t words;
        words = outputs_since_mark();
        expect_equal("collision words", words.size(), 15);
        for (int n = 0; n < 5 && 3 * n + 2 < words.size(); n++) begin
          expect_equal($sformatf("collision %0d: B(s,0) holds the 4-cycle result", n), words[3 * n][31:0], words[3 * n + 1][31:0]);
          expect_equal($sformatf("collision %0d: 1-cycle result discarded", n), words[3 * n + 2][31:0], 600 + (n < 4 ? n : 3));
        end
        if (words.size() == 15) begin
          expect_equal("collision: MAC result", words[1][31:0], reference_round(reference_product(32'h40000, 32'h30000)));
          expect_equal("collision: X word 3", words[7][31:0], model.mem_v[MEM_X][3]);
          expect_equal("collision: Y word 4", words[10][31:0], model.mem_v[MEM_Y][4]);
          expect_equal("collision: IN word", words[13][31:0], 32'h0bad_cafe);
        end
      end
      clear_sticky_bits();
      check_status("after the second CLEAR");
    endtask

    // ALU and MAC arithmetic, directed and random

    typedef struct {
      bit [5:0]  op;
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] result;
    } vector_t;

    function vector_t vec(bit [5:0] op, bit [31:0] a, bit [31:0] b, bit [31:0] result);
      vector_t v;
      v.op = op;
      v.a = a;
      v.b = b;
      v.result = result;
      return v;
    endfunction

    // Random operation for a slot, with operands from every source
    function bit [31:0] random_op(int slot, bit allow_stream);
      int pick, rd, a, b;
      bit dead;
      bit [5:0] op;
      pick = rand_range(0, 99);
      rd = chance(90) ? rand_range(0, 15) : rand_range(16, 31);
      dead = chance(20);
      a = chance(50) ? rand_range(0, 7) : (chance(85) ? r(rand_range(0, 15)) : rand_range(24, 31));
      b = chance(50) ? rand_range(0, 7) : (chance(85) ? r(rand_range(0, 15)) : rand_range(24, 31));
      if (slot >= 2 && chance(80)) b = rand_range(0, 7);
      if (slot < 2 && pick < 30) return mac(6'h20 + rand_range(0, 3), rd, a, b, rand_range(0, 3), dead);
      if (slot >= 2 && pick < 25) return ld(rd, rand_range(0, 3), 0, dead);
      if (slot >= 2 && pick < 40) return st(a, rand_range(0, 3), 0);
      if (slot >= 2 && pick < 45) return getp(rd, rand_range(0, 3), dead);
      if (slot == 3 && allow_stream && pick < 70) return out_word(a, chance(30));
      if (slot == 3 && allow_stream && pick < 74) return in_word(rd, dead);
      if (pick > 94) return 0;
      op = rand_range(1, 31);
      if (op == OP_MOVI) return movi(rd, rand32(), dead);
      if (op == OP_MOVHI) return movhi(rd, rand32(), dead);
      if (op >= OP_ADDI) return alui(op, rd, a, rand32(), dead);
      return alu(op, rd, a, b, dead);
    endfunction

    // Step of a load or store that keeps each pointer exact inside its region
    function bit [31:0] with_step(bit [31:0] word, int len);
      int limit;
      if (!(word[31:26] inside {OP_LD, OP_ST})) return word;
      limit = len == 0 ? 3 : (len < 8 ? len : 8);
      word[7:0] = rand_range(len == 0 ? 0 : -limit, limit);
      return word;
    endfunction

    task test_alu();
      program_image image;
      vector_t vectors[$];
      bit [31:0] wanted[$];
      int lengths[4] = '{0, 16, 5, 1};
      int bases[4] = '{256, 64, 100, 200};

      vectors.push_back(vec(OP_ADD, 32'h7fffffff, 1, 32'h80000000));
      vectors.push_back(vec(OP_SUB, 0, 1, 32'hffffffff));
      vectors.push_back(vec(OP_ADDS, 32'h7fffffff, 1, 32'h7fffffff));
      vectors.push_back(vec(OP_ADDS, 32'h80000000, 32'hffffffff, 32'h80000000));
      vectors.push_back(vec(OP_SUBS, 32'h80000000, 1, 32'h80000000));
      vectors.push_back(vec(OP_SUBS, 32'h7fffffff, 32'hffffffff, 32'h7fffffff));
      vectors.push_back(vec(OP_SUBS, 5, 7, 32'hfffffffe));
      vectors.push_back(vec(OP_AND, 32'hf0f0f0f0, 32'h3c3c3c3c, 32'h30303030));
      vectors.push_back(vec(OP_OR, 32'hf0f0f0f0, 32'h3c3c3c3c, 32'hfcfcfcfc));
      vectors.push_back(vec(OP_XOR, 32'hf0f0f0f0, 32'h3c3c3c3c, 32'hcccccccc));
      vectors.push_back(vec(OP_SHL, 32'h80000001, 31, 32'h80000000));
      vectors.push_back(vec(OP_SHL, 32'h80000001, 33, 32'h00000002));
      vectors.push_back(vec(OP_SHR, 32'h80000000, 31, 1));
      vectors.push_back(vec(OP_SRA, 32'h80000000, 31, 32'hffffffff));
      vectors.push_back(vec(OP_SRA, 32'h40000000, 36, 32'h04000000));
      vectors.push_back(vec(OP_SLT, 32'hffffffff, 1, 1));
      vectors.push_back(vec(OP_SLTU, 32'hffffffff, 1, 0));
      vectors.push_back(vec(OP_MIN, 32'hffffffff, 1, 32'hffffffff));
      vectors.push_back(vec(OP_MAX, 32'hffffffff, 1, 1));
      vectors.push_back(vec(OP_SAT24, 32'h00800000, 0, 32'h007fffff));
      vectors.push_back(vec(OP_SAT24, 32'hff7fffff, 0, 32'hff800000));
      vectors.push_back(vec(OP_SAT24, 32'h00123456, 0, 32'h00123456));
      vectors.push_back(vec(OP_SAT24, 32'h80000000, 0, 32'hff800000));
      vectors.push_back(vec(OP_ADDI, 5, 32'h7fff, 4));
      vectors.push_back(vec(OP_ANDI, 32'hffffffff, 32'h7fff, 32'h00007fff));
      vectors.push_back(vec(OP_ORI, 0, 32'h4000, 32'h00004000));
      vectors.push_back(vec(OP_XORI, 32'hffffffff, 32'h7fff, 32'hffff8000));
      vectors.push_back(vec(OP_SUBI, 0, 32'h4000, 32'h00004000));
      vectors.push_back(vec(OP_SHLI, 1, 32'h7fff, 32'h80000000));
      vectors.push_back(vec(OP_SLTI, 32'hffffffff, 0, 1));
      vectors.push_back(vec(OP_SLTUI, 5, 32'h7fff, 1));
      vectors.push_back(vec(OP_MINI, 3, 32'h7ffe, 32'hfffffffe));
      vectors.push_back(vec(OP_MAXI, 3, 32'h7ffe, 3));
      vectors.push_back(vec(OP_ADDSI, 32'h7fffffff, 1, 32'h7fffffff));
      vectors.push_back(vec(OP_SUBSI, 32'h80000000, 1, 32'h80000000));
      vectors.push_back(vec(OP_SRAI, 32'h80000000, 4, 32'hf8000000));
      vectors.push_back(vec(OP_SHRI, 32'h80000000, 4, 32'h08000000));
      vectors.push_back(vec(OP_SLTUI, 32'hffffffff, 0, 0));

      // Directed ALU vectors, rotating over the four slots
      begin_case($sformatf("alu: %0d directed vectors", vectors.size()));
      image = new(0);
      program_start(image);
      foreach (vectors[i]) begin
        vector_t v;
        bit [31:0] ops[4];
        int s;
        v = vectors[i];
        s = i % 4;
        two_bundle_constant(image, 0, v.a);
        if (v.op >= OP_ADDI) void'(image.put());
        else two_bundle_constant(image, 1, v.b);
        ops = '{default: 0};
        if (v.op >= OP_ADDI) ops[s] = alui(v.op, 0, bp(0, v.op >= OP_ADDI ? 1 : 0), v.b[14:0], 1);
        else ops[s] = alu(v.op, 0, bp(0, 1), bp(1, 0), 1);
        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
        void'(image.put(0, 0, 0, out_word(bp(s, 0))));
        wanted.push_back(v.result);
      end

      // Constants by MOVHI and ORI, MOVI and MOVHI alone
      two_bundle_constant(image, 2, 32'hdeadbeef);
      void'(image.put(0, 0, 0, out_word(bp(2, 0))));
      wanted.push_back(32'hdeadbeef);
      void'(image.put(movi(0, 32'h80000, 1)));
      void'(image.put(0, 0, 0, out_word(bp(0, 0))));
      wanted.push_back(32'hfff80000);
      void'(image.put(0, movhi(0, 32'h12345 << 15, 1)));
      void'(image.put(0, 0, 0, out_word(bp(1, 0))));
      wanted.push_back(32'h91a28000);
      program_end(image);
      load_program(image);
      run_and_halt(0);
      expect_words("directed ALU vectors", wanted);

      // Directed MAC sequences in both MAC slots
      begin_case("alu: rounding, saturation and back-to-back accumulation");
      wanted.delete();
      image = new(0);
      program_start(image);
      for (int s = 0; s < 2; s++) begin
        longint acc;
        bit [31:0] pairs[$];
        pairs = '{32'h800, 32'h800, 3, 32'h155555, 32'hfff800, 32'h800, 32'hfffffffb, 32'h0ccccd,
                  32'h800000, 32'h800000, 32'hab400000, 32'h00400000, 32'h7fffff, 32'h7fffff};
        for (int p = 0; p < pairs.size(); p += 2) begin
          bit [31:0] ops[4];
          two_bundle_constant(image, 0, pairs[p], 1, 0);
          two_bundle_constant(image, 1, pairs[p + 1], 2, 0);
          image.fill(2);
          ops = '{default: 0};
          ops[s] = mac(OP_MPY, 0, r(1), r(2), 2, 1);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          image.fill(3);
          void'(image.put(0, 0, 0, out_word(bp(s, 0))));
          acc = reference_product(pairs[p], pairs[p + 1]);
          wanted.push_back(reference_round(acc));
        end
        // MAC three times in a row, MSU, then MOVA, all on accumulator 3
        begin
          bit [31:0] ops[4];
          longint total;
          two_bundle_constant(image, 0, 32'h00600000, 1, 0);
          two_bundle_constant(image, 1, 32'h00500000, 2, 0);
          image.fill(2);
          ops = '{default: 0};
          ops[s] = mac(OP_MPY, 0, r(1), r(2), 3, 1);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          ops[s] = mac(OP_MAC, 0, r(1), r(2), 3, 1);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          ops[s] = mac(OP_MSU, 0, r(2), r(2), 3, 1);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          ops[s] = mac(OP_MOVA, 0, 0, 0, 3, 1);
          ops[3] = out_word(bp(s, 0));
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          for (int k = 0; k < 4; k++) void'(image.put(0, 0, 0, out_word(bp(s, 0))));
          total = reference_product(32'h600000, 32'h500000);
          wanted.push_back(reference_round(total));
          total += reference_product(32'h600000, 32'h500000);
          wanted.push_back(reference_round(total));
          total += reference_product(32'h600000, 32'h500000);
          wanted.push_back(reference_round(total));
          total -= reference_product(32'h500000, 32'h500000);
          wanted.push_back(reference_round(total));
          wanted.push_back(reference_round(total));
        end
      end
      program_end(image);
      load_program(image);
      run_and_halt(0);
      expect_words("directed MAC sequences", wanted);
      clear_sticky_bits();

      // Random programs against the model
      begin_case("alu: random programs");
      fill_memory(MEM_X, 0, 1024);
      fill_memory(MEM_Y, 0, 1024);
      for (int n = 0; n < 3; n++) begin
        begin_case($sformatf("alu: random program %0d", n));
        image = new(n * 160);
        program_start(image);
        for (int s = 2; s < 4; s++)
          for (int p = 0; p < 4; p++) set_pointer(image, s, p, bases[p], lengths[p], bases[p] + (lengths[p] ? lengths[p] / 2 : 0));
        image.fill(2);
        repeat (100) begin
          bit [31:0] ops[4];
          for (int s = 0; s < 4; s++) ops[s] = random_op(s, 1);
          ops[2] = with_step(ops[2], lengths[ops[2][9:8]]);
          ops[3] = with_step(ops[3], lengths[ops[3][9:8]]);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
        end
        program_end(image);
        load_program(image);
        repeat (6) source_words.push_back({chance(50), rand32()});
        sink_percent = 60;
        source_percent = 50;
        run_and_halt(n * 160);
        sink_percent = 100;
        source_percent = 100;
        read_check(16'h2000, 640);
        read_check(16'h4000, 640);
        clear_sticky_bits();
        source_words.delete();
        core_cycles(20);
        resync_inputs();
      end
    endtask

    // Drop input words that a program left in the FIFO, by reading them out
    task resync_inputs();
      program_image image;
      model_sync();
      if (model.in_fifo.size() == 0) return;
      image = new(480);
      program_start(image);
      repeat (4) void'(image.put(0, 0, 0, in_word(0, 1)));
      program_end(image);
      load_program(image);
      run_and_halt(480);
      clear_sticky_bits();
    endtask

    // Branches, delay slots, cancellation and halt

    // Wait cases. A sample offered draw cycles after the first output word can be read one cycle later,
    // and the wait bundle first issues start = wait_at - first - 1 cycles after that word, first being
    // the bundle that the run starts at. A wait of four bundles a pass then counts
    // (draw - start + 4) / 4 + 1 passes, and a one-bundle loop draw - start + 5, with the three passes
    // behind the taken one. Each threshold is the count at the lowest draw less 2 passes, and stays above
    // the count of a loop that does not wait (1 and 4). A read point that sees the first word late
    // only raises the counts.
    localparam int WAIT_LOWEST_DRAW = 24;
    localparam int WAIT_HIGHEST_DRAW = 104;
    localparam int WAIT_MARGIN = 2;

    // Offer an input word in the given cycle after the program's first output word. That word fixes
    // the issue cycle, so the offer does not move with the ring's phase as a wait from the ring write would.
    task offer_after_start(int cycles, bit [32:0] word);
      int start;
      start = last_rise;
      if (trace.size() > start + cycles) fail($sformatf("input word due %0d cycles after the start, already passed", cycles));
      while (trace.size() < start + cycles) begin
        @(posedge core_clk);
        #(DRIVE + 0.5);
      end
      source_words.push_back(word);
    endtask

    task test_branch();
      program_image image;
      bit [31:0] wanted[$];
      int target, halt_pc, wait_at, exit_at, draw, start, threshold;

      fill_memory(MEM_X, 0, 16);

      // Delay slots and register conditions
      begin_case("branch: delay slots and register conditions");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 32'h101), movi(2, 32'h102), movi(3, 32'h103)));
      void'(image.put(movi(4, 32'h104), movi(5, 32'h105), movi(6, 32'h106)));
      void'(image.put(movi(7, 32'h107), movi(8, 32'h108), movi(9, 0)));
      void'(image.put(movi(10, -5), movi(11, 7)));
      image.fill(2);
      // Taken always: three slots run, the fourth bundle does not
      void'(image.put(0, 0, 0, br(C_ALWAYS, image.here + 5)));
      void'(image.put(0, 0, 0, out_word(r(1))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      void'(image.put(0, 0, 0, out_word(r(3))));
      void'(image.put(0, 0, 0, out_word(r(4))));
      void'(image.put(0, 0, 0, out_word(r(5))));
      wanted = '{32'h101, 32'h102, 32'h103, 32'h105};
      // Zero from the file, taken
      void'(image.put(0, 0, 0, br(C_ZERO, image.here + 5, r(9))));
      void'(image.put(0, 0, 0, out_word(r(6))));
      void'(image.put(0, 0, 0, out_word(r(7))));
      void'(image.put(0, 0, 0, out_word(r(8))));
      void'(image.put(0, 0, 0, out_word(r(1))));
      wanted = {wanted, 32'h106, 32'h107, 32'h108};
      // Not taken, then taken on a negative value: no cancellation after a branch that is not taken
      void'(image.put(0, 0, 0, br(C_NONZERO, 500, r(9))));
      void'(image.put(0, 0, 0, br(C_NEG, image.here + 4, r(10))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      void'(image.put(0, 0, 0, out_word(r(3))));
      void'(image.put(0, 0, 0, out_word(r(4))));
      wanted = {wanted, 32'h102, 32'h103, 32'h104};
      // Conditions on a bypass register
      void'(image.put(movi(0, 7, 1), 0, 0, br(C_NONNEG, 500, r(10))));
      void'(image.put(0, 0, 0, br(C_NONNEG, image.here + 5, bp(0, 0))));
      void'(image.put(0, 0, 0, out_word(r(5))));
      void'(image.put(0, 0, 0, out_word(r(6))));
      void'(image.put(0, 0, 0, out_word(r(7))));
      void'(image.put(0, 0, 0, out_word(r(8))));
      wanted = {wanted, 32'h105, 32'h106, 32'h107};
      void'(image.put(0, 0, 0, br(C_NEG, 500, r(11))));
      void'(image.put(0, 0, 0, br(12, 500)));
      void'(image.put(0, 0, 0, br(15, 500)));
      void'(image.put(0, 0, 0, out_word(r(1))));
      wanted = {wanted, 32'h101};
      // Branches and halts behind a taken branch are cancelled, other operations run
      target = image.here + 5;
      void'(image.put(0, 0, 0, br(C_ALWAYS, target)));
      void'(image.put(movi(12, 32'h201), 0, 0, br(C_ALWAYS, 500)));
      void'(image.put(movi(13, 32'h202), 0, 0, halt()));
      void'(image.put(movi(14, 32'h203), 0, 0, br(C_ALWAYS, 500)));
      void'(image.put(0, 0, 0, out_word(r(1))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      output_registers(image, '{12, 13, 14});
      wanted = {wanted, 32'h102, 32'h201, 32'h202, 32'h203};
      // A branch taken in the delay slot of a branch that is not taken
      void'(image.put(0, 0, 0, br(C_NEVER, 500)));
      void'(image.put(0, 0, 0, br(C_ALWAYS, image.here + 5)));
      void'(image.put(0, 0, 0, out_word(r(3))));
      void'(image.put(0, 0, 0, out_word(r(4))));
      void'(image.put(0, 0, 0, out_word(r(5))));
      void'(image.put(0, 0, 0, out_word(r(6))));
      void'(image.put(0, 0, 0, out_word(r(7))));
      wanted = {wanted, 32'h103, 32'h104, 32'h105, 32'h107};
      // Halt: its three followers issue, a branch among them is cancelled
      void'(image.put(0, 0, 0, halt()));
      void'(image.put(0, 0, 0, out_word(r(8))));
      void'(image.put(0, 0, 0, br(C_ALWAYS, 0)));
      void'(image.put(0, 0, 0, out_word(r(1))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      wanted = {wanted, 32'h108, 32'h101};
      halt_pc = image.here - 2;
      load_program(image);
      run_and_halt(0);
      expect_words("branch program", wanted);
      expect_equal("PC after the halt", model.last_pc, halt_pc);

      // Operations in the three bundles behind a halt complete, and the next run sees their results
      begin_case("branch: results of operations issued behind a halt");
      image = new(440);
      program_start(image);
      set_pointer(image, 2, 0, 0, 0, 7);
      two_bundle_constant(image, 0, 32'h400000, 1, 0);
      two_bundle_constant(image, 1, 32'h300000, 2, 0);
      image.fill(2);
      void'(image.put(0, 0, 0, halt()));
      void'(image.put(mac(OP_MPY, 5, r(1), r(2), 0), 0, ld(6, 0, 0)));
      void'(image.put(0, mac(OP_MPY, 7, r(1), r(1), 1)));
      void'(image.put(0, 0, alui(OP_ADDI, 8, r(1), 5)));
      load_program(image);
      run_and_halt(440);
      image = new(480);
      void'(image.put(0, 0, 0, out_word(ZERO)));
      for (int i = 5; i <= 8; i++) void'(image.put(0, 0, 0, out_word(r(i))));
      program_end(image);
      load_program(image);
      run_and_halt(480);
      wanted = '{reference_round(reference_product(32'h400000, 32'h300000)), model.mem_v[MEM_X][7],
                 reference_round(reference_product(32'h400000, 32'h400000)), 32'h400005};
      expect_words("results of the bundles behind a halt", wanted);

      // Stream conditions
      begin_case("branch: stream conditions");
      image = new(300);
      program_start(image);
      void'(image.put(movi(1, 32'h301), movi(2, 32'h302), movi(3, 32'h303)));
      image.fill(2);
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, 500)));
      void'(image.put(0, 0, 0, br(C_IN_READY, image.here + 4)));
      image.fill(3);
      void'(image.put(0, 0, 0, br(C_IN_LAST, 500)));
      void'(image.put(0, 0, 0, br(C_IN_NOLAST, image.here + 4)));
      image.fill(3);
      void'(image.put(0, 0, 0, in_word(4)));
      void'(image.put(0, 0, 0, br(C_IN_LAST, image.here + 4)));
      image.fill(3);
      void'(image.put(0, 0, 0, in_word(5)));
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, image.here + 4)));
      image.fill(3);
      void'(image.put(0, 0, 0, br(C_IN_READY, 500)));
      void'(image.put(0, 0, 0, br(C_IN_LAST, 500)));
      void'(image.put(0, 0, 0, br(C_IN_NOLAST, 500)));
      void'(image.put(0, 0, 0, out_word(r(1))));
      void'(image.put(0, 0, 0, out_word(r(2))));
      void'(image.put(0, 0, 0, out_word(r(3))));
      void'(image.put(0, 0, 0, br(C_OUT_FULL, image.here + 4)));
      image.fill(3);
      void'(image.put(0, 0, 0, br(C_OUT_ROOM, 500)));
      void'(image.put(0, 0, 0, out_word(r(4))));
      void'(image.put(0, 0, 0, br(C_OUT_ROOM, 500)));
      program_end(image);
      load_program(image);
      source_words.push_back({1'b0, 32'h0111});
      source_words.push_back({1'b1, 32'h0222});
      core_cycles(10);
      sink_percent = 0;
      mark_output();
      run_program(300);
      wait_halted();
      sink_percent = 100;
      drain_output();
      wanted = '{32'h301, 32'h302, 32'h303};
      expect_words("stream conditions", wanted);
      clear_sticky_bits();

      // Branch to itself while waiting: its delay slots run each pass, the bundle after them once
      begin_case("branch: branch to itself waiting for a sample");
      image = new(400);
      program_start(image);
      image.fill(1);
      wait_at = image.here;
      exit_at = wait_at + 12;
      void'(image.put(alui(OP_ADDI, 1, r(1), 1), 0, 0, br(C_IN_EMPTY, wait_at)));
      void'(image.put(alui(OP_ADDI, 2, r(2), 1), 0, 0, br(C_ALWAYS, exit_at)));
      void'(image.put(alui(OP_ADDI, 3, r(3), 1)));
      void'(image.put(alui(OP_ADDI, 4, r(4), 1)));
      void'(image.put(alui(OP_ADDI, 5, r(5), 1)));
      void'(image.put(alui(OP_ADDI, 6, r(6), 1)));
      image.org(exit_at);
      void'(image.put(0, 0, 0, in_word(7)));
      output_registers(image, '{1, 2, 3, 4, 5, 6, 7});
      program_end(image);
      load_program(image);
      mark_output();
      start = wait_at - 400 - 1;
      threshold = (WAIT_LOWEST_DRAW - start + 4) / 4 + 1 - WAIT_MARGIN;
      draw = rand_range(WAIT_LOWEST_DRAW, WAIT_HIGHEST_DRAW);
      run_program(400);
      offer_after_start(draw, {1'b0, 32'h5eed});
      wait_halted();
      drain_output();
      begin
        stream_words_t words;
        words = outputs_since_mark();
        $display("[%0t] note: wait loop draw %0d count %0d threshold %0d", $time, draw, words.size() == 7 ? int'(words[0][31:0]) : -1,
                 threshold);
        if (words.size() == 7) begin
          expect_equal("wait loop: exit bundle issued once", words[4][31:0], 1);
          expect_equal("wait loop: bundle after the exit never issued", words[5][31:0], 0);
          expect_equal("wait loop: the sample", words[6][31:0], 32'h5eed);
          expect_equal("wait loop: waits and delay slots agree", words[1][31:0], words[0][31:0]);
          if (words[0][31:0] < threshold) fail("wait loop: the program did not wait");
        end else fail($sformatf("wait loop: %0d words", words.size()));
      end

      // One-bundle loop around a branch that waits for a sample: the target issues once
      begin_case("branch: one-bundle loop waiting for a sample");
      image = new(300);
      program_start(image);
      wait_at = image.here + 4;
      exit_at = wait_at + 8;
      void'(image.put(movi(0, 0, 1), 0, 0, loop_imm(0, wait_at, 0, 2047)));
      image.fill(3);
      void'(image.put(alui(OP_ADDI, 1, bp(0, 0), 1), 0, 0, br(C_IN_READY, exit_at)));
      void'(image.put(0, 0, 0, halt()));
      image.fill(3);
      image.org(exit_at);
      void'(image.put(0, alui(OP_ADDI, 2, r(2), 1), 0, in_word(7)));
      void'(image.put(0, alui(OP_ADDI, 3, r(3), 1)));
      output_registers(image, '{1, 2, 3, 7});
      program_end(image);
      load_program(image);
      mark_output();
      start = wait_at - 300 - 1;
      threshold = WAIT_LOWEST_DRAW - start + 5 - WAIT_MARGIN;
      draw = rand_range(WAIT_LOWEST_DRAW, WAIT_HIGHEST_DRAW);
      run_program(300);
      offer_after_start(draw, {1'b1, 32'h5eee});
      wait_halted();
      drain_output();
      begin
        stream_words_t words;
        words = outputs_since_mark();
        $display("[%0t] note: loop wait draw %0d count %0d threshold %0d", $time, draw, words.size() == 4 ? int'(words[0][31:0]) : -1,
                 threshold);
        if (words.size() == 4) begin
          expect_equal("loop wait: the target issued once", words[1][31:0], 1);
          expect_equal("loop wait: the bundle after the target issued once", words[2][31:0], 1);
          expect_equal("loop wait: the sample", words[3][31:0], 32'h5eee);
          if (words[0][31:0] < threshold) fail("loop wait: the program did not wait");
        end else fail($sformatf("loop wait: %0d words", words.size()));
      end
    endtask

    // Zero-overhead loops

    // Loop with a counter in r1 and a marker word per iteration, output r1 afterwards
    function void counted_loop(program_image image, int level, int count, bit by_register, int body = 4);
      int p;
      p = image.here;
      if (by_register) void'(image.put(0, 0, 0, loop_reg(level, p + body, body - 1, r(2))));
      else void'(image.put(0, 0, 0, loop_imm(level, p + body, body - 1, count)));
      void'(image.put(alui(OP_ADDI, 1, r(1), 1)));
      void'(image.put(0, 0, 0, out_word(bp(0, 0))));
      image.fill(body - 2);
    endfunction

    // One-bundle loop that counts its passes in B(0,0) and r1, after three bundles that run once
    function void one_bundle_loop(program_image image, int level, int count, bit by_register);
      int p;
      p = image.here;
      if (by_register) void'(image.put(movi(0, 0, 1), 0, 0, loop_reg(level, p + 4, 0, r(2))));
      else void'(image.put(movi(0, 0, 1), 0, 0, loop_imm(level, p + 4, 0, count)));
      void'(image.put(0, alui(OP_ADDI, 3, r(3), 1)));
      image.fill(2);
      void'(image.put(alui(OP_ADDI, 1, bp(0, 0), 1)));
    endfunction

    task test_loops();
      program_image image;
      int p, e, q;
      bit [31:0] wanted[$];
      int big;

      big = 65535;

      begin_case("loops: shortest loops, counts 0, 1, 3 and 2047, counts from a register");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, 32'h10005), movi(3, 0)));
      image.fill(2);
      counted_loop(image, 1, 3, 0);
      output_registers(image, '{1});
      void'(image.put(movi(1, 0)));
      image.fill(2);
      counted_loop(image, 0, 1, 0);
      output_registers(image, '{1});
      void'(image.put(movi(1, 0)));
      image.fill(2);
      counted_loop(image, 1, 0, 0, 6);
      output_registers(image, '{1});
      void'(image.put(movi(1, 0)));
      image.fill(2);
      counted_loop(image, 0, 0, 1);
      output_registers(image, '{1});
      one_bundle_loop(image, 1, 5, 0);
      output_registers(image, '{1});
      one_bundle_loop(image, 0, 1, 0);
      output_registers(image, '{1});
      one_bundle_loop(image, 1, 2047, 0);
      output_registers(image, '{1, 3});
      program_end(image);
      load_program(image);
      run_and_halt(0);
      begin
        stream_words_t words;
        words = outputs_since_mark();
        wanted = '{1, 2, 3, 3, 1, 1, 1, 1, 1, 2, 3, 4, 5, 5, 5, 1, 2047, 3};
        expect_equal("loop words", words.size(), wanted.size());
        foreach (wanted[i]) if (i < words.size()) expect_equal($sformatf("loop word %0d", i), words[i][31:0], wanted[i]);
      end

      // Largest count from a register
      begin_case($sformatf("loops: count %0d from a register", big));
      image = new(100);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, big), movi(3, 0)));
      image.fill(2);
      one_bundle_loop(image, 0, 0, 1);
      output_registers(image, '{1});
      program_end(image);
      load_program(image);
      run_and_halt(100, 80000);
      wanted = '{big};
      expect_words("largest loop count", wanted);

      // Nested loops that end on one bundle
      begin_case("loops: nested loops ending together");
      image = new(200);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, 0), movi(3, 0)));
      image.fill(2);
      p = image.here;
      e = p + 7;
      void'(image.put(0, 0, 0, loop_imm(0, e, 6, 3)));
      void'(image.put(alui(OP_ADDI, 1, r(1), 1)));
      void'(image.put(0, 0, 0, loop_imm(1, e, 4, 4)));
      void'(image.put(0, alui(OP_ADDI, 2, r(2), 1)));
      void'(image.put(0, 0, 0, out_word(bp(1, 0))));
      image.fill(2);
      void'(image.put(0, 0, alui(OP_ADDI, 3, r(3), 1)));
      output_registers(image, '{1, 2, 3});
      program_end(image);
      load_program(image);
      run_and_halt(200);
      begin
        stream_words_t words;
        words = outputs_since_mark();
        if (words.size() >= 3) begin
          expect_equal("nested: outer iterations", words[words.size() - 3][31:0], 3);
          expect_equal("nested: inner iterations", words[words.size() - 2][31:0], 12);
          expect_equal("nested: shared end bundle", words[words.size() - 1][31:0], 12);
        end else fail("nested loops gave too few words");
      end

      // Branches in the last bundles of a loop body, inside and outside it
      begin_case("loops: branches near the loop end");
      for (int at = 0; at < 4; at++)
        for (int outside = 0; outside < 2; outside++) begin
          int start, out_target;
          image = new(300);
          program_start(image);
          void'(image.put(movi(1, 0), movi(2, 0), movi(3, 0)));
          void'(image.put(0, 0, movi(4, 3)));
          image.fill(2);
          p = image.here;
          start = p + 1;
          e = p + 4;
          out_target = e + 10;
          void'(image.put(0, 0, 0, loop_imm(1, e, 3, 5)));
          for (int b = 0; b < 4; b++) begin
            bit [31:0] ops[4];
            ops = '{default: 0};
            if (b == 0) ops[0] = alui(OP_ADDI, 1, r(1), 1);
            if (b == 1) ops[1] = alui(OP_ADDI, 2, r(2), 1);
            if (b == at) begin
              ops[2] = alui(OP_SUBI, 4, r(4), 1);
              ops[3] = br(C_ZERO, outside ? out_target : start, bp(2, 0));
            end
            void'(image.put(ops[0], ops[1], ops[2], ops[3]));
          end
          image.fill(3);
          void'(image.put(0, 0, alui(OP_ADDI, 3, r(3), 1)));
          void'(image.put(0, 0, 0, br(C_ALWAYS, out_target + 6)));
          image.fill(3);
          image.org(out_target);
          void'(image.put(0, 0, alui(OP_ADDI, 3, r(3), 16)));
          void'(image.put(0, 0, 0, br(C_ALWAYS, start)));
          image.fill(3);
          image.org(out_target + 6);
          image.fill(1);
          output_registers(image, '{1, 2, 3});
          program_end(image);
          load_program(image);
          run_and_halt(300);
        end

      // A loop operation replaces its level while that level runs
      begin_case("loops: replacing an active level");
      image = new(400);
      program_start(image);
      void'(image.put(movi(1, 0)));
      image.fill(2);
      p = image.here;
      void'(image.put(0, 0, 0, loop_imm(1, p + 4, 3, 7)));
      void'(image.put(alui(OP_ADDI, 1, r(1), 1)));
      void'(image.put(0, 0, 0, loop_imm(1, p + 8, 5, 2)));
      image.fill(2);
      void'(image.put(alui(OP_ADDI, 1, r(1), 256)));
      image.fill(3);
      output_registers(image, '{1});
      program_end(image);
      load_program(image);
      run_and_halt(400);
    endtask

    // AXI slave

    function axi_burst random_burst(bit write, int mem, int max_beats = 32, int lowest_word = 0);
      axi_burst b;
      int kind, size, beats, addr, bytes, wrap_bytes;
      kind = rand_range(0, 2);
      size = rand_range(0, 2);
      bytes = 1 << size;
      if (kind == BURST_WRAP) beats = 2 << rand_range(0, 3);
      else beats = rand_range(1, max_beats);
      addr = 16'h2000 * mem + rand_range(4 * lowest_word, 16'h1fff - 4 * beats);
      addr = (addr / bytes) * bytes;
      if (addr % 4096 + bytes * beats > 4096) addr = addr - addr % 4096 + 4096 - bytes * beats;
      b = new(write, addr, beats, size, kind);
      b.id = rand32() % 16;
      if (write)
        for (int i = 0; i < beats; i++) begin
          bit [3:0] lanes;
          lanes = beat_lanes(b, i);
          b.data.push_back(rand32());
          b.strobe.push_back(chance(80) ? lanes : lanes & 4'(rand32()));
        end
      return b;
    endfunction

    task test_axi();
      axi_burst b, c;
      bit [31:0] words[$];
      program_image image;

      axi_idle_noise = 1;
      begin_case("axi: INCR bursts to IMEM, X and Y");
      fill_memory(MEM_X, 0, 2048);
      fill_memory(MEM_Y, 0, 2048);
      fill_memory(MEM_IMEM, 0, 2048);
      read_check(16'h0000, 2048);
      read_check(16'h2000, 2048);
      read_check(16'h4000, 2048);

      begin_case("axi: FIXED, WRAP and narrow bursts");
      words = '{32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444};
      b = write_burst(16'h2100, words, BURST_FIXED);
      axi_run(b);
      b = read_burst(16'h2100, 3, BURST_FIXED);
      axi_run(b);
      foreach (b.rdata[i]) expect_equal("FIXED read", b.rdata[i], 32'h44444444);
      for (int beats = 2; beats <= 16; beats *= 2) begin
        words.delete();
        for (int i = 0; i < beats; i++) words.push_back(rand32());
        b = write_burst(16'h4000 + 4 * beats * 3 + 4 * (beats / 2 + 1) - (beats == 2 ? 4 : 0), words, BURST_WRAP);
        axi_run(b);
        b = read_burst(16'h4000 + 4 * beats * 3, beats, BURST_WRAP);
        axi_run(b);
        b = read_burst(16'h4000 + 4 * beats * 3 + 4 * (beats - 1), beats, BURST_WRAP);
        axi_run(b);
      end
      for (int mem = 0; mem < 3; mem++)
        for (int size = 0; size < 2; size++) begin
          b = new(1, 16'h2000 * mem + 16'h0141, 7, size, BURST_INCR);
          b.addr = (b.addr >> size) << size;
          for (int i = 0; i < 7; i++) begin
            b.data.push_back(rand32());
            b.strobe.push_back(beat_lanes(b, i));
          end
          axi_run(b);
          b = new(0, 16'h2000 * mem + 16'h0140, 4, size, BURST_INCR);
          axi_run(b);
          read_check(16'h2000 * mem + 16'h0140, 4);
        end

      begin_case("axi: DECERR and SLVERR");
      words = '{1, 2, 3, 4};
      b = write_burst(16'h6000, words);
      axi_run(b);
      b = write_burst(16'hfff0, words);
      axi_run(b);
      b = read_burst(16'h8000, 4);
      axi_run(b);
      b = read_burst(16'hfffc, 1);
      axi_run(b);
      b = new(1, 16'h2200, 2, 3, BURST_INCR);
      b.data = '{32'hdead0001, 32'hdead0002};
      b.strobe = '{4'hf, 4'hf};
      axi_run(b);
      b = new(0, 16'h2200, 2, 3, BURST_INCR);
      axi_run(b);
      words = '{5, 6, 7};
      b = write_burst(16'h2300, words, BURST_WRAP);
      axi_run(b);
      b = read_burst(16'h2300, 3, BURST_WRAP);
      axi_run(b);
      b = new(1, 16'h2200, 2, 2, 3);
      b.data = '{32'hdead0003, 32'hdead0004};
      b.strobe = '{4'hf, 4'hf};
      axi_run(b);
      b = new(0, 16'h2200, 2, 2, 3);
      axi_run(b);
      b = new(0, 16'h6000, 2, 3, BURST_INCR);
      axi_run(b);
      b = new(0, 16'h7000, 3, 2, BURST_WRAP);
      axi_run(b);
      read_check(16'h2200, 4);
      read_check(16'h2300, 4);

      // Write beats are counted from AWLEN, whatever WLAST says
      begin_case("axi: write bursts with a wrong WLAST");
      for (int kind = 0; kind < 2; kind++) begin
        words = '{rand32(), rand32(), rand32(), rand32()};
        b = write_burst(16'h2500 + 16 * kind, words);
        b.wrong_last = kind + 1;
        axi_run(b);
        read_check(16'h2500 + 16 * kind, 4);
      end

      begin_case("axi: write and read bursts waiting together");
      for (int i = 0; i < 3; i++) begin
        axi_burst both[4];
        for (int n = 0; n < 2; n++) begin
          words.delete();
          for (int k = 0; k < 8; k++) words.push_back(rand32());
          both[2 * n] = write_burst(16'h2400 + 128 * i + 64 * n, words);
          both[2 * n + 1] = read_burst(16'h4400 + 128 * i + 64 * n, 8);
        end
        foreach (both[n]) axi_run(both[n], 0);
        foreach (both[n]) axi_wait(both[n]);
        // Order the bursts by their first data beat, then check that they alternate and do not overlap
        both.sort(x) with (x.first_cycle);
        for (int n = 1; n < 4; n++) begin
          checks++;
          if (both[n].write == both[n - 1].write) fail("AXI read and write bursts waiting together were not served alternately");
          if (both[n].first_cycle <= both[n - 1].end_cycle)
            fail($sformatf("AXI bursts served at once: cycles %0d to %0d and %0d to %0d", both[n - 1].first_cycle,
                           both[n - 1].end_cycle, both[n].first_cycle, both[n].end_cycle));
        end
      end

      begin_case("axi: random bursts with back-pressure");
      axi_valid_percent = 60;
      axi_ready_percent = 60;
      for (int i = 0; i < 40; i++) begin
        b = random_burst(chance(50), rand_range(1, 2));
        axi_run(b);
      end
      axi_valid_percent = 100;
      axi_ready_percent = 100;
      read_check(16'h2000, 2048);
      read_check(16'h4000, 2048);

      // The core and AXI on one data word: either order, each access whole
      begin_case("axi: the core and AXI storing to one word");
      image = new(0);
      program_start(image);
      set_pointer(image, 2, 0, 100, 1, 100);
      void'(image.put(0, 0, 0, loop_imm(0, image.here + 4, 3, 150)));
      repeat (4) void'(image.put(alui(OP_ADDI, 0, bp(0, 0), 1, 1), 0, st(bp(0, 0), 0, 1)));
      program_end(image);
      load_program(image);
      run_program(0);
      words.delete();
      for (int k = 0; k < 4; k++) begin
        words = '{32'hace0_0000 + k};
        b = write_burst(16'h2000 + 4 * 100, words);
        axi_run(b);
        core_cycles(rand_range(20, 120));
      end
      wait_halted();
      for (int k = 0; k < 4; k++) model.mem_alt[MEM_X * 2048 + 100].push_back(32'hace0_0000 + k);
      read_check(16'h2000 + 4 * 99, 3);

      // IMEM while the core runs
      begin_case("axi: SLVERR for IMEM while the core runs");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, 2000)));
      image.fill(2);
      void'(image.put(0, 0, 0, loop_reg(0, image.here + 4, 3, r(2))));
      void'(image.put(alui(OP_ADDI, 1, r(1), 1)));
      image.fill(3);
      output_registers(image, '{1});
      program_end(image);
      load_program(image);
      mark_output();
      run_program(0);
      words = '{32'hbad0_0001, 32'hbad0_0002, 32'hbad0_0003};
      b = write_burst(16'h0100, words);
      b.expect_resp = RESP_SLVERR;
      axi_run(b);
      b = read_burst(16'h0100, 3);
      b.expect_resp = RESP_SLVERR;
      axi_run(b);
      words = '{32'h5afe_0001, 32'h5afe_0002};
      b = write_burst(16'h2800, words);
      axi_run(b);
      wait_halted();
      drain_output();
      read_check(16'h0100, 3);
      read_check(16'h2800, 2);

      // Run requested at the first, a middle and the last beat of an IMEM burst
      for (int at = 0; at < 3; at++) begin
        int hold;
        bit [7:0] status[4];
        hold = at == 0 ? 0 : (at == 1 ? 8 : 15);
        begin_case($sformatf("axi: run requested at beat %0d of an IMEM burst", hold));
        for (int version = 0; version < 2; version++) begin
          image = new(64);
          program_start(image);
          void'(image.put(movi(1, (version ? 32'h700 : 32'h600) + at)));
          void'(image.put(0, 0, 0, loop_imm(0, image.here + 4, 3, 50)));
          image.fill(4);
          output_registers(image, '{1});
          program_end(image);
          // Keep bundles 74 to 77 of the second version for one burst
          if (version) begin
            words.delete();
            for (int n = 74; n < 78; n++) for (int s = 0; s < 4; s++) words.push_back(image.words[n][32*s +: 32]);
            for (int n = 74; n < 78; n++) image.words.delete(n);
          end
          load_program(image);
        end
        b = write_burst(16 * 74, words);
        b.hold_at_beat = hold;
        model_sync();
        axi_run(b, 0);
        begin
          int waited;
          waited = 0;
          while ((!b.address_sent || b.beats_sent < hold) && waited < 2000) begin
            @(posedge core_clk);
            waited++;
          end
          if (waited >= 2000) fail("the IMEM burst did not reach the beat at which the run is requested");
        end
        mark_output();
        ring_write(1, 0, 64);
        imem_running = 1;
        ring_idle(12);
        ring_read(status);
        expect_equal("RUN_PENDING during the IMEM burst", status[2][2], 1);
        expect_equal("HALTED during the IMEM burst", status[0][0], 1);
        c = read_burst(16'h0000, 2);
        c.expect_resp = RESP_SLVERR;
        axi_run(c, 0);
        core_cycles(30);
        expect_equal("IMEM read accepted while a run waits", c.address_sent, 0);
        b.hold_at_beat = -1;
        axi_wait(b);
        expect_equal("response of the IMEM burst before the run", b.resp, RESP_OKAY);
        axi_wait(c);
        wait_halted();
        drain_output();
        begin
          stream_words_t out;
          out = outputs_since_mark();
          expect_equal("output of the rewritten program", out.size() == 1 ? out[0][31:0] : 0, 32'h700 + at);
        end
      end
      read_check(16 * 64, 4 * 26);
    endtask

    // Streams

    task test_streams();
      program_image image;
      stream_words_t words;

      // Empty input and full output
      begin_case("streams: IN on an empty FIFO and OUT on a full one");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 32'h1234), 0, 0, in_word(2)));
      image.fill(4);
      for (int i = 0; i < 6; i++) void'(image.put(0, 0, 0, out_word(r(i == 5 ? 2 : 1))));
      program_end(image);
      load_program(image);
      sink_percent = 0;
      mark_output();
      run_program(0);
      wait_halted();
      sink_percent = 100;
      drain_output();
      words = outputs_since_mark();
      expect_equal("words kept by a full output FIFO", words.size(), 3);
      clear_sticky_bits();
      check_status("after CLEAR");

      // Back-pressure on both streams
      begin_case("streams: back-pressure on both streams");
      image = new(0);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, 40)));
      image.fill(2);
      begin
        int p;
        p = image.here;
        void'(image.put(0, 0, 0, loop_reg(0, p + 12, 11, r(2))));
        void'(image.put(0, 0, 0, br(C_IN_EMPTY, p + 1)));
        image.fill(3);
        void'(image.put(0, 0, 0, in_word(3)));
        void'(image.put(0, 0, 0, br(C_OUT_FULL, p + 6)));
        image.fill(3);
        void'(image.put(0, 0, 0, out_word(bp(3, 0))));
        image.fill(2);
      end
      program_end(image);
      load_program(image);
      for (int i = 0; i < 40; i++) source_words.push_back({chance(30), rand32()});
      source_percent = 40;
      sink_percent = 30;
      run_and_halt(0, 6000);
      source_percent = 100;
      sink_percent = 100;

      // Stereo input aligned on tlast from several start phases
      for (int phase = 0; phase < 4; phase++) begin
        int frames, first_frame;
        begin_case($sformatf("streams: stereo alignment, start phase %0d", phase));
        image = new(100);
        program_start(image);
        void'(image.put(movi(1, 0), movi(2, 6), movi(6, -2)));
        image.fill(2);
        stereo_program(image);
        program_end(image);
        load_program(image);
        first_frame = 10 * phase;
        source_percent = 70;
        if (phase == 1 || phase == 3) source_words.push_back({1'b1, (first_frame - 1) << 8 | 32'h20});
        for (int f = first_frame; f < first_frame + 8; f++) begin
          source_words.push_back({1'b0, f << 8 | 32'h10});
          source_words.push_back({1'b1, f << 8 | 32'h20});
        end
        if (phase >= 2) core_cycles(30);
        run_and_halt(100, 6000);
        words = outputs_since_mark();
        expect_equal("stereo words", words.size(), 12);
        for (int i = 0; i + 1 < words.size(); i += 2) begin
          expect_equal("stereo: left tlast", words[i][32], 0);
          expect_equal("stereo: right tlast", words[i + 1][32], 1);
          expect_equal("stereo: left channel", words[i][7:0], 8'h10);
          expect_equal("stereo: right channel", words[i + 1][7:0], 8'h21);
          expect_equal("stereo: both words from one frame", words[i][31:8], words[i + 1][31:8]);
        end
        source_percent = 100;
        source_words.delete();
        core_cycles(10);
        resync_inputs();
        clear_sticky_bits();
      end
    endtask

    // Align on tlast, then read and write six frames of two channels
    function void stereo_program(program_image image);
      int align, drop, frame;
      align = image.here;
      drop = align + 12;
      frame = align + 24;
      void'(image.put(0, 0, 0, br(C_IN_LAST, align + 20)));
      image.fill(3);
      void'(image.put(0, 0, 0, br(C_IN_NOLAST, drop)));
      image.fill(3);
      void'(image.put(0, 0, 0, br(C_ALWAYS, align)));
      image.fill(3);
      image.org(drop);
      void'(image.put(0, 0, 0, in_word(0, 1)));
      void'(image.put(0, 0, 0, br(C_ALWAYS, align)));
      image.fill(3);
      image.org(align + 20);
      void'(image.put(0, 0, 0, in_word(0, 1)));
      image.fill(3);
      image.org(frame);
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, frame)));
      image.fill(3);
      void'(image.put(0, 0, 0, in_word(3)));
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, frame + 5)));
      image.fill(3);
      void'(image.put(0, 0, 0, in_word(4)));
      image.fill(2);
      void'(image.put(alu(OP_AND, 3, bp(3, 1), r(6)), alui(OP_ADDI, 1, r(1), 1)));
      void'(image.put(0, alui(OP_ORI, 4, bp(3, 0), 1), 0, out_word(bp(0, 0))));
      void'(image.put(0, alu(OP_SUB, 5, r(2), bp(1, 1))));
      void'(image.put(0, 0, 0, out_word(bp(1, 1), 1)));
      void'(image.put(0, 0, 0, br(C_NONZERO, frame, bp(1, 1))));
      image.fill(3);
    endfunction

    // Register ring

    // A program that outputs one constant and halts
    function program_image marker_program(int at, bit [31:0] value, int pad = 0);
      program_image image;
      image = new(at);
      program_start(image);
      void'(image.put(movi(1, value)));
      image.fill(pad);
      output_registers(image, '{1});
      program_end(image);
      return image;
    endfunction

    // A program that runs for about count x 4 cycles and outputs a counter every iteration
    function program_image long_program(int at, int count, bit streams = 0);
      program_image image;
      int p;
      image = new(at);
      program_start(image);
      void'(image.put(movi(1, 0), movi(2, count)));
      image.fill(2);
      p = image.here;
      void'(image.put(0, 0, 0, loop_reg(0, p + 4, 3, r(2))));
      void'(image.put(alui(OP_ADDI, 1, r(1), 1)));
      void'(image.put(0, 0, 0, out_word(bp(0, 0))));
      void'(image.put(0, 0, 0, streams ? in_word(3) : 0));
      void'(image.put(0, 0, 0, streams ? out_word(bp(3, 0)) : 0));
      output_registers(image, '{1});
      program_end(image);
      return image;
    endfunction

    task expect_single(string what, bit [31:0] value);
      stream_words_t words;
      words = outputs_since_mark();
      expect_equal({what, ": words"}, words.size(), 1);
      if (words.size() != 0) expect_equal(what, words[0][31:0], value);
    endtask

    task test_ring();
      bit [7:0] status[4];
      bit [7:0] dout;
      program_image image;

      // Fill the instruction memory with halts, so that a start at a wrong bundle shows
      begin
        program_image filler;
        filler = new(0);
        repeat (512) void'(filler.put(0, 0, 0, halt()));
        load_program(filler);
      end

      begin_case("ring: status after reset");
      @(negedge ring_clk);
      expect_equal("ring_dout after reset", ring_dout, 0);
      check_status("after reset");
      load_program(marker_program(0, 32'h0a));
      load_program(marker_program(40, 32'h0b));
      load_program(marker_program(80, 32'h0c));

      begin_case("ring: capture, shift and update in one cycle");
      run_and_halt(0);
      mark_output();
      for (int i = 3; i >= 0; i--) ring_tick(i == 0 ? 8'h01 : (i == 1 ? 8'd40 : 8'h00), 1, 0, 0, dout);
      ring_tick(8'ha5, 1, 1, 1, dout);
      ring_tick(0, 1, 0, 0, status[3]);
      ring_tick(0, 1, 0, 0, status[2]);
      ring_tick(0, 1, 0, 0, status[1]);
      @(negedge ring_clk);
      status[0] = ring_dout;
      expect_equal("captured C0 while the update travels", status[0], 8'h01);
      expect_equal("captured PC", status[1], model.last_pc & 255);
      expect_equal("captured C2", status[2], 0);
      expect_equal("captured C3", status[3], 0);
      begin
        int waited;
        waited = 0;
        while (last_rise <= updates[$].entry && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (last_rise <= updates[$].entry)
          fail("an update with capture and shift in the same cycle did not start bundle 40 from the chain before the edge");
      end
      imem_running = 1;
      wait_halted();
      drain_output();
      expect_single("program started by the combined cycle", 32'h0b);

      begin_case("ring: two updates with core_clk stopped");
      @(negedge core_clk);
      core_stopped = 1;
      ring_write(0, 0, 0);
      ring_write(1, 0, 80);
      ring_idle(6);
      mark_output();
      core_stopped = 0;
      core_cycles(100);
      imem_running = 1;
      wait_halted();
      drain_output();
      expect_single("run after two updates with the clock stopped", 32'h0c);

      begin_case("ring: three updates with core_clk stopped, the last one wins");
      @(negedge core_clk);
      core_stopped = 1;
      ring_write(0, 1, 0);
      ring_write(1, 0, 40);
      ring_write(1, 0, 0);
      ring_idle(6);
      mark_output();
      core_stopped = 0;
      core_cycles(100);
      imem_running = 1;
      wait_halted();
      drain_output();
      expect_single("run after three updates with the clock stopped", 32'h0a);

      // The merged word is the one written, whatever the chain holds when it leaves
      begin_case("ring: an update behind a word in transit, then the chain shifted");
      image = new(160);
      program_start(image);
      void'(image.put(0, 0, 0, in_word(0, 1)));
      program_end(image);
      load_program(image);
      run_and_halt(160);
      @(negedge core_clk);
      core_stopped = 1;
      ring_write(0, 0, 0);
      ring_write(0, 0, 0);
      repeat (4) ring_tick(8'h02, 1, 0, 0, dout);
      ring_idle(6);
      core_stopped = 0;
      core_cycles(100);
      ring_idle(10);
      check_status("after a word with CLEAR = 0 waited behind another, then CLEAR bits were shifted in");
      clear_sticky_bits();

      begin_case("ring: updates with a slow core_clk");
      @(negedge core_clk);
      core_period = 97.3;
      ring_write(0, 1, 0);
      ring_write(0, 0, 0);
      ring_write(1, 0, 40);
      mark_output();
      core_cycles(60);
      imem_running = 1;
      ring_idle(40);
      wait_halted();
      drain_output();
      expect_single("run with a slow core clock", 32'h0b);
      @(negedge core_clk);
      core_period = 8.68;
      if ($value$plusargs("period_ns=%f", core_period)) ;
      core_cycles(4);

      begin_case("ring: RUN = 0 halts a running core");
      load_program(long_program(120, 3000));
      mark_output();
      run_program(120);
      core_cycles(200);
      mark_loose(1);
      ring_write(0, 0, 0);
      ring_idle(10);
      drain_output();
      core_cycles(10);
      ring_read(status);
      expect_equal("HALTED after RUN = 0", status[0][0], 1);
      mark_loose(0);
      resync_model();
      imem_running = 0;
      clear_sticky_bits();
      run_and_halt(0);
      expect_single("run after a halt by the ring", 32'h0a);

      // Ring reset next to a core_clk edge, after an odd and an even number of words
      for (int n = 0; n < 4; n++) begin
        begin_case($sformatf("ring: ring reset %s a core_clk edge after %s number of words",
                             n % 2 ? "just after" : "just before", n < 2 ? "an odd" : "an even"));
        load_program(long_program(120, 200));
        if ((ring_updates % 2 == 1) == (n < 2)) begin
          ring_write(0, 0, 0);
          ring_idle(6);
        end
        mark_output();
        run_program(120);
        core_cycles(100);
        @(negedge core_clk);
        #(core_period / 2.0 + (n % 2 ? 0.1 : -0.1));
        ring_rst_n = 0;
        -> ports_written;
        chain = '{0, 0, 0, 0};
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
        -> ports_written;
        repeat (7) @(posedge ring_clk);
        wait_halted(4000);
        drain_output();
        begin
          stream_words_t words;
          words = outputs_since_mark();
          expect_equal("counter words of a run that a ring reset must not disturb", words.size(), 201);
        end
      end

      // Between them the two start bundles set every bit of START. A bit that START loses or gains
      // moves the start onto a halt of the filler or into the middle of a program.
      begin_case("ring: runs at bundles 335 and 432, which set every bit of START");
      load_program(marker_program(335, 32'h0d));
      load_program(marker_program(432, 32'h0e));
      run_and_halt(335);
      expect_single("run at bundle 335", 32'h0d);
      run_and_halt(432);
      expect_single("run at bundle 432", 32'h0e);
    endtask

    // Resets

    // Offer an AXI write, an AXI read and a stream word in the first cycle after a core reset
    task first_cycle_access();
      axi_burst b, c;
      bit [31:0] words[$];
      @(posedge core_rst_n);
      words = '{rand32(), rand32()};
      b = write_burst(16'h2f00, words);
      c = read_burst(16'h4f00, 2);
      write_queue.push_back(b);
      read_queue.push_back(c);
      source_words.push_back({1'b0, 32'hf1f1});
      axi_wait(b);
      axi_wait(c);
    endtask

    task expect_stays_halted(string what);
      bit [7:0] status[4];
      core_cycles(150);
      ring_read(status);
      model_sync();
      expect_equal({what, ": HALTED"}, status[0][0], 1);
      expect_equal({what, ": sticky bits"}, {status[0][3:1], status[2][1]}, 0);
      if (model.fetching()) fail({what, ": the model runs"});
    endtask

    task test_reset_core();
      program_image image;
      bit [7:0] status[4];
      bit [7:0] dout;
      int store_start;
      int count_start;

      fill_memory(MEM_IMEM, 0, 2048);
      fill_memory(MEM_X, 0, 2048);
      fill_memory(MEM_Y, 0, 2048);
      load_program(long_program(0, 3000, 1));
      load_program(marker_program(100, 32'h77));

      // Core reset in mid-traffic, with a distinctive chain
      begin_case("reset_core: core reset during streams, AXI and a run");
      for (int i = 0; i < 60; i++) source_words.push_back({1'b0, rand32()});
      source_percent = 70;
      sink_percent = 70;
      run_program(0);
      for (int i = 0; i < 4; i++) ring_tick(8'h5a, 1, 0, 0, dout);
      update_maybe = 0;
      begin
        axi_burst b;
        bit [31:0] words[$];
        for (int i = 0; i < 64; i++) words.push_back(rand32());
        b = write_burst(16'h3000, words);
        b.expect_resp = RESP_OKAY;
        axi_run(b, 0);
        core_cycles(rand_range(10, 40));
        fork
          core_reset_pulse(8);
          first_cycle_access();
        join
      end
      source_words.delete();
      source_percent = 100;
      sink_percent = 100;
      @(negedge ring_clk);
      expect_equal("ring chain kept through a core reset", ring_dout, 8'h5a);
      expect_stays_halted("after a core reset in mid-traffic");
      run_and_halt(100);
      expect_single("run after the core reset", 32'h77);

      // Core reset in each core cycle after a ring update
      for (int k = 0; k < 14; k++) begin
        begin_case($sformatf("reset_core: core reset %0d cycles after a ring update", k));
        update_maybe = 1;
        mark_output();
        ring_write(1, 0, 100);
        update_maybe = 0;
        core_cycles(k);
        core_reset_pulse(8);
        core_cycles(6);
        cancel_pending_start();
        drain_output();
        expect_stays_halted("after a reset during a transfer to the core");
        run_and_halt(100);
      end

      // An update written while the core is in reset is not sent
      begin_case("reset_core: an update during a core reset");
      fork
        core_reset_pulse(60);
        begin
          core_cycles(8);
          ring_write(1, 0, 100);
        end
      join
      expect_stays_halted("after an update during a core reset");

      // Core reset in each ring cycle of a status transfer
      for (int k = 0; k < 10; k++) begin
        begin_case($sformatf("reset_core: core reset %0d core cycles after a capture", k));
        load_program(marker_program(100, 32'h80 + k));
        run_and_halt(100);
        ring_tick(0, 0, 1, 0, dout);
        core_cycles(k);
        core_reset_pulse(8);
        ring_idle(12);
        ring_read(status);
        expect_equal("HALTED after a reset during a status transfer", status[0][0], 1);
        expect_equal("sticky bits after a reset during a status transfer", {status[0][3:1], status[2][1]}, 0);
      end

      // Odd and even numbers of updates, then a core reset
      for (int n = 1; n <= 3; n++) begin
        begin_case($sformatf("reset_core: core reset after %0d updates", n));
        load_program(long_program(0, 3000));
        run_program(0);
        for (int u = 1; u < n; u++) ring_write(1, 0, 0);
        core_cycles(50);
        core_reset_pulse(8);
        expect_stays_halted($sformatf("after %0d updates and a core reset", n));
      end

      // A program that counts in B(0,0), outputs the count and loads X word 1024 + count in every cycle
      fill_memory(MEM_X, 1024, 512, 0, 32'h5000_0400);
      image = new(300);
      program_start(image);
      set_pointer(image, 2, 0, 0, 0, 1024);
      void'(image.put(movi(0, 0, 1)));
      count_start = image.here;
      void'(image.put(0, 0, 0, loop_imm(0, count_start + 4, 0, 2047)));
      image.fill(3);
      void'(image.put(alui(OP_ADDI, 0, bp(0, 0), 1, 1), 0, ld(0, 0, 1, 1), out_word(bp(0, 0))));
      program_end(image);
      load_program(image);

      // Store B(0,0) to X word 0 and B(2,0) to Y word 0 after the reset
      image = new(440);
      void'(image.put(0, 0, st(bp(0, 0), 0, 0), out_word(ZERO)));
      void'(image.put(0, 0, 0, st(bp(2, 0), 0, 0)));
      program_end(image);
      load_program(image);

      // The core runs up to the fourth core_clk edge after core_rst_n falls. The last word out was issued
      // two cycles before that edge, and the load issued in the cycle of assertion lands in B(2,0) at it.
      for (int round = 0; round < 3; round++) begin
        stream_words_t words;
        axi_burst b, c;
        int fall, last;
        begin_case($sformatf("reset_core: last bundles issued before a core reset, round %0d", round));
        mark_output();
        run_program(300);
        core_cycles(rand_range(20, 300));
        core_reset_pulse(8);
        fall = reset_fall;
        core_cycles(8);
        words = outputs_since_mark();
        foreach (words[i]) expect_equal("counter word before the core reset", words[i][31:0], i);
        expect_equal("cycle of the last word before the core reset", sink_cycles[$], fall + 3);
        run_and_halt(440);
        b = read_burst(16'h2000, 1);
        axi_run(b);
        c = read_burst(16'h4000, 1);
        axi_run(c);
        if (words.size() >= 2 && b.rdata.size() == 1 && c.rdata.size() == 1) begin
          last = words[$][31:0];
          expect_equal("B(0,0) after a core reset", b.rdata[0], last + 2);
          expect_equal("B(2,0) after a core reset", c.rdata[0], 32'h5000_0400 + last - 2);
        end else fail("too few counter words or no read data around the core reset");
      end

      // Core reset at random phases around memory writes, then every word checked
      begin_case("reset_core: core resets around memory writes");
      image = new(200);
      program_start(image);
      set_pointer(image, 2, 0, 0, 1024, 0);
      set_pointer(image, 3, 0, 1024, 1024, 1024);
      image.fill(1);
      store_start = image.here;
      void'(image.put(0, 0, 0, loop_imm(0, store_start + 4, 3, 1000)));
      repeat (4) void'(image.put(alui(OP_ADDI, 0, bp(0, 0), 1, 1), 0, st(bp(0, 0), 0, 1), st(bp(0, 1), 0, 1)));
      program_end(image);
      load_program(image);
      for (int i = 0; i < 6; i++) begin
        axi_burst b;
        bit [31:0] words[$];
        for (int k = 0; k < 32; k++) words.push_back(rand32());
        if (i % 3 == 2) begin
          b = write_burst(16'h0000 + 16 * 300 + 128 * i, words);
          axi_run(b, 0);
        end else begin
          run_program(200);
          b = write_burst(16'h2000 * (1 + i % 2) + 16'h1800 + 128 * i, words);
          axi_run(b, 0);
          core_cycles(rand_range(20, 200));
        end
        core_cycles(rand_range(2, 20));
        @(posedge core_clk);
        #(rand_range(0, 860) / 100.0);
        core_rst_n = 0;
        -> ports_written;
        repeat (rand_range(8, 12)) @(posedge core_clk);
        #(rand_range(0, 860) / 100.0);
        core_rst_n = 1;
        -> ports_written;
        imem_running = 0;
        core_cycles(8);
        model_sync();
      end
      begin_case("reset_core: reading every memory word");
      read_check(16'h0000, 2048);
      read_check(16'h2000, 2048);
      read_check(16'h4000, 2048);
    endtask

    task test_reset_ring();
      bit [7:0] status[4];
      bit [7:0] dout;

      load_program(long_program(0, 600, 1));
      load_program(marker_program(100, 32'h55));

      // Ring reset in mid-traffic, while a word is shifted in
      begin_case("reset_ring: ring reset while shifting, the core runs on");
      for (int i = 0; i < 600; i++) source_words.push_back({1'b0, rand32()});
      source_percent = 80;
      sink_percent = 80;
      mark_output();
      run_program(0);
      core_cycles(100);
      fork
        begin
          ring_tick(8'h00, 1, 0, 0, dout);
          ring_tick(8'h00, 1, 0, 0, dout);
        end
        begin
          @(posedge ring_clk);
          #3;
          ring_rst_n = 0;
          -> ports_written;
        end
      join
      chain = '{0, 0, 0, 0};
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      -> ports_written;
      expect_equal("ring_dout right after a ring reset", ring_dout, 0);
      repeat (7) @(posedge ring_clk);
      ring_read(status);
      expect_equal("HALTED read in the first command after a ring reset", status[0][0], 0);
      expect_equal("status C3 after a ring reset", status[3], 0);
      wait_halted(8000);
      drain_output();
      source_words.delete();
      source_percent = 100;
      sink_percent = 100;
      core_cycles(10);
      resync_inputs();

      // Ring reset in each ring cycle after an update
      for (int k = 0; k < 6; k++) begin
        begin_case($sformatf("reset_ring: ring reset %0d ring cycles after an update", k));
        mark_output();
        update_maybe = 1;
        ring_write(1, 0, 100);
        update_maybe = 0;
        imem_running = 1;
        if (k > 0) ring_idle(k);
        ring_reset_pulse(3);
        core_cycles(60);
        model_sync();
        if (start_pending && find_rise(start_entry) < 0) begin
          cancel_pending_start();
          ring_write(1, 0, 100);
        end
        wait_halted();
        drain_output();
        expect_single("run after a ring reset during a transfer", 32'h55);
      end

      // Ring reset in each ring cycle of a status transfer
      for (int k = 0; k < 6; k++) begin
        begin_case($sformatf("reset_ring: ring reset %0d ring cycles after a capture", k));
        ring_tick(0, 0, 1, 0, dout);
        if (k > 0) ring_idle(k);
        ring_reset_pulse(3);
        ring_idle(8);
        check_status("after a ring reset during a status transfer");
      end

      // Odd and even numbers of updates, then a ring reset: the core runs on
      for (int n = 1; n <= 4; n++) begin
        begin_case($sformatf("reset_ring: ring reset after %0d updates", n));
        load_program(long_program(0, 300));
        mark_output();
        run_program(0);
        for (int u = 1; u < n; u++) ring_write(1, 0, 0);
        core_cycles(40);
        ring_reset_pulse(3);
        wait_halted(4000);
        drain_output();
        begin
          stream_words_t words;
          words = outputs_since_mark();
          expect_equal("counter words after a ring reset", words.size(), 301);
        end
      end

      // In scan mode the ring reset clears the core end of the link straight from the port, even with
      // core_clk stopped. One word is sent first, so that a core end left set would deliver it again.
      begin_case("reset_ring: ring reset in scan mode with core_clk stopped");
      ring_reset_pulse(3);
      run_and_halt(100);
      expect_single("run before the scan-mode ring reset", 32'h55);
      scan_mode = 1;
      -> ports_written;
      @(negedge core_clk);
      core_stopped = 1;
      mark_output();
      ring_reset_pulse(3);
      core_stopped = 0;
      core_cycles(150);
      ring_idle(4);
      check_status("after a ring reset in scan mode with core_clk stopped");
      expect_equal("output words after a ring reset in scan mode", sink_words.size() - sink_mark, 0);
      scan_mode = 0;
      -> ports_written;
      core_cycles(4);
      run_and_halt(100);
      expect_single("run after the scan-mode ring reset", 32'h55);
    endtask

    task test_reset_both();
      bit [7:0] dout;
      program_image image;

      load_program(marker_program(400, 32'h99));
      fill_memory(MEM_X, 0, 512);
      fill_memory(MEM_Y, 0, 512);
      for (int round = 0; round < 6; round++) begin
        int mode;
        mode = round % 3;
        begin_case($sformatf("reset_both: round %0d, %s at minimum length", round,
                             mode == 0 ? "both resets" : (mode == 1 ? "core reset alone" : "ring reset alone")));

        // Random activity: a random program, AXI traffic, streams and a shift in progress
        image = new(0);
        program_start(image);
        for (int s = 2; s < 4; s++)
          for (int p = 0; p < 4; p++) set_pointer(image, s, p, 64 * p, 0, 64 * p + 8);
        repeat (60) begin
          bit [31:0] ops[4];
          for (int s = 0; s < 4; s++) ops[s] = random_op(s, 1);
          ops[2] = with_step(ops[2], 0);
          ops[3] = with_step(ops[3], 0);
          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
        end
        program_end(image);
        load_program(image);
        for (int i = 0; i < 20; i++) source_words.push_back({chance(50), rand32()});
        source_percent = 60;
        sink_percent = 60;
        mark_output();
        run_program(0);
        for (int i = 0; i < 3; i++) axi_run(random_burst(chance(50), rand_range(1, 2), 16, 1024), 0);
        core_cycles(rand_range(5, 60));
        ring_tick(8'h3c, 1, 0, 0, dout);
        if (mode != 1) begin
          @(posedge ring_clk);
          #(rand_range(0, 3900) / 100.0);
        end
        fork
          if (mode != 2) begin
            core_rst_n = 0;
            -> ports_written;
            repeat (mode == 0 ? 14 : 8) @(posedge core_clk);
            #(DRIVE - 0.5);
            core_rst_n = 1;
            -> ports_written;
            imem_running = 0;
          end
          if (mode != 1) begin
            ring_rst_n = 0;
            -> ports_written;
            chain = '{0, 0, 0, 0};
            repeat (3) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_rst_n = 1;
            -> ports_written;
            repeat (7) @(posedge ring_clk);
          end
          if (mode != 2) first_cycle_access();
        join
        source_words.delete();
        source_percent = 100;
        sink_percent = 100;
        if (mode == 2) wait_halted(4000);
        core_cycles(10);
        drain_output();
        model_sync();
        clear_sticky_bits();
        resync_inputs();
        check_status("after the resets");
        run_and_halt(400);
        expect_single("run after the resets", 32'h99);
        read_check(16'h2000, 512);
        read_check(16'h4000, 512);
      end
    endtask

    // Sustained workload: dual-output FIR

    // One pass reads two samples, runs the taps and writes two outputs
    function void fir_program(program_image image, int taps, int passes, int x_base, int y_base);
      int body, p, x0;
      body = taps + 5;
      program_start(image);
      void'(image.put(0, 0, movi(15, passes)));

      // Pointers: X read and write in one region of body + 2 words, Y over the coefficients
      void'(image.put(movi(0, x_base, 1), movi(0, y_base, 1)));
      void'(image.put(movi(0, body + 2, 1), movi(0, body, 1), ptrop(OP_SETB, 0, bp(0, 0)), ptrop(OP_SETB, 0, bp(1, 0))));
      void'(image.put(movi(0, x_base + 1, 1), movi(0, y_base, 1), ptrop(OP_SETL, 0, bp(0, 0)), ptrop(OP_SETL, 0, bp(1, 0))));
      void'(image.put(movi(0, x_base, 1), 0, ptrop(OP_SETP, 0, bp(0, 0)), ptrop(OP_SETP, 0, bp(1, 0))));
      void'(image.put(movi(0, body + 2, 1), 0, ptrop(OP_SETB, 1, bp(0, 0))));
      void'(image.put(movi(0, x_base, 1), 0, ptrop(OP_SETL, 1, bp(0, 0))));
      void'(image.put(0, 0, ptrop(OP_SETP, 1, bp(0, 0))));
      image.fill(1);

      // Wait for two samples and store them
      p = image.here;
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, p)));
      image.fill(3);
      void'(image.put(0, 0, 0, in_word(0, 1)));
      void'(image.put(0, 0, 0, br(C_IN_EMPTY, p + 5)));
      image.fill(3);
      void'(image.put(0, 0, st(bp(3, 0), 1, 1), in_word(0, 1)));
      image.fill(2);
      x0 = image.here + 4;
      void'(image.put(0, 0, 0, loop_imm(1, x0, 0, body)));
      void'(image.put(0, 0, st(bp(3, 0), 1, 1), movi(0, 0, 1)));
      void'(image.put(mac(OP_MPY, 0, ZERO, ZERO, 0, 1), mac(OP_MPY, 0, ZERO, ZERO, 0, 1), alui(OP_SUBI, 15, r(15), 1)));
      image.fill(1);

      // Body: one bundle
      void'(image.put(mac(OP_MAC, 0, bp(2, 0), bp(3, 0), 0, 1), mac(OP_MAC, 0, bp(2, 1), bp(3, 0), 0, 1),
                      ld(0, 0, -1, 1), ld(0, 0, 1, 1)));

      // Drain the MACs, output both results and loop over the passes
      image.fill(1);
      void'(image.put(0, 0, 0, br(C_NONZERO, p, r(15))));
      image.fill(1);
      void'(image.put(0, 0, 0, out_word(bp(0, 0))));
      void'(image.put(0, 0, 0, out_word(bp(1, 1))));
      program_end(image);
    endfunction

    // Cycles per pass, measured between output words of the second and the last pass
    function int pass_cycles(int first_word, int passes);
      int a, b;
      a = sink_cycles[first_word + 2];
      b = sink_cycles[first_word + 2 * (passes - 1)];
      return (b - a) / (passes - 2);
    endfunction

    task test_workload();
      int taps[2] = '{15, 63};
      int cycles[2];
      int macs[2];
      int passes, x_base, y_base, idle_cycles, busy_cycles;
      axi_burst b;
      bit [31:0] words[$];

      passes = 12;
      x_base = 256;
      y_base = 512;

      // AXI write into Y with the core halted, as the reference time
      for (int k = 0; k < 16; k++) words.push_back(rand32());
      b = write_burst(16'h4000 + 4 * 1500, words);
      axi_run(b);
      idle_cycles = b.end_cycle - b.addr_cycle;

      for (int t = 0; t < 2; t++) begin
        program_image image;
        bit [31:0] coefficients[$];
        int first_word;
        begin_case($sformatf("workload: %0d taps, %0d passes", taps[t], passes));
        fill_memory(MEM_X, x_base, taps[t] + 7, 0, 0);
        coefficients.push_back(0);
        for (int k = 0; k < taps[t]; k++) coefficients.push_back(rand_range(-32'sh200000, 32'sh1fffff));
        repeat (4) coefficients.push_back(0);
        write_words(16'h4000 + 4 * y_base, coefficients);
        image = new(0);
        fir_program(image, taps[t], passes, x_base, y_base);
        load_program(image);
        for (int i = 0; i < 2 * passes; i++) source_words.push_back({1'b0, rand32()});
        mark_output();
        first_word = sink_words.size() + 1;
        run_program(0);

        // An AXI burst into Y while the kernel reads Y every cycle
        if (t == 1) begin
          core_cycles(40);
          b = write_burst(16'h4000 + 4 * 1600, words);
          axi_run(b);
          busy_cycles = b.end_cycle - b.addr_cycle;
          $display("[%0t] workload: AXI burst of 16 beats into Y took %0d cycles halted and %0d while the kernel runs",
                   $time, idle_cycles, busy_cycles);
          checks++;
          if (busy_cycles > idle_cycles + 3 * 16) fail($sformatf("AXI burst into Y took %0d cycles, bound %0d", busy_cycles, idle_cycles + 48));
          b = read_burst(16'h4000 + 4 * y_base, 16);
          axi_run(b);
        end

        wait_halted(8000);
        drain_output();
        expect_equal("workload output words", sink_words.size() - first_word, 2 * passes);
        if (sink_words.size() - first_word >= 2 * passes) cycles[t] = pass_cycles(first_word, passes);
        macs[t] = 2 * taps[t];
        $display("[%0t] workload: %0d taps take %0d cycles per pass", $time, taps[t], cycles[t]);
      end
      read_check(16'h4000 + 4 * 1600, 16);

      if (cycles[1] > cycles[0]) begin
        int figure;
        figure = 2400 * (macs[1] - macs[0]) / (cycles[1] - cycles[0]);
        $display("FIGURE macs_per_sample %0d", figure);
        checks++;
        if (figure < 4800) fail($sformatf("%0d multiply-accumulates per sample, below 4800", figure));
      end else fail("workload cycle counts do not grow with the taps");
    endtask
