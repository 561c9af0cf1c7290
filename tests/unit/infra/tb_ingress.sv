// Ingress test
module tb_ingress;

  localparam int STALE = 7;
  localparam int SAMPLES = 8192;
  localparam int SYM_BEATS = 1030;
  localparam int SYMBOLS = 4096;

  // sample frames: 9 (load 1), 0 (load 2), 2 dropped and 3 (load 3), 11 dropped and 3 (load 4), 4 (load 5)
  localparam int SMP_F1 = STALE;
  localparam int SMP_F2 = SMP_F1 + SAMPLES;
  localparam int SMP_F3 = SMP_F2 + SAMPLES;
  localparam int SMP_F4 = SMP_F3 + SAMPLES;
  localparam int SMP_F5 = SMP_F4 + SAMPLES;
  localparam int SMP_F6 = SMP_F5 + SAMPLES;
  localparam int SMP_F7 = SMP_F6 + SAMPLES;
  localparam int SMP_TOTAL = SMP_F7 + SAMPLES + 3;

  // own-symbol frames: 9 (load 1), 15 dropped after it closed and 0 (load 2), 3 (load 3), 3 (load 4),
  // 13 dropped and 4 (load 5)
  localparam int SYM_G1 = STALE;
  localparam int SYM_G2 = SYM_G1 + SYM_BEATS;
  localparam int SYM_G3 = SYM_G2 + SYM_BEATS;
  localparam int SYM_G4 = SYM_G3 + SYM_BEATS;
  localparam int SYM_G5 = SYM_G4 + SYM_BEATS;
  localparam int SYM_G6 = SYM_G5 + SYM_BEATS;
  localparam int SYM_G7 = SYM_G6 + SYM_BEATS;
  localparam int SYM_TOTAL = SYM_G7 + SYM_BEATS + 3;

  // transfers: full rate, cut by a core reset, wrong pass, kept
  localparam int EXT_T0 = 0;
  localparam int EXT_T1 = SYMBOLS;
  localparam int EXT_T2 = 2 * SYMBOLS;
  localparam int EXT_T3 = 3 * SYMBOLS;
  localparam int EXT_TOTAL = 4 * SYMBOLS + 2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_port = 1'b1;
  logic        test_en = 1'b0;
  logic        smp_valid;
  logic        smp_ready;
  logic        smp_first;
  logic [23:0] smp_data;
  logic [3:0]  smp_frame;
  logic        sym_valid;
  logic        sym_ready;
  logic        sym_first;
  logic [15:0] sym_data;
  logic [3:0]  sym_frame;
  logic        ext_valid;
  logic        ext_ready;
  logic        ext_first;
  logic [47:0] ext_data;
  logic [3:0]  ext_frame;
  logic [1:0]  ext_pass;
  logic        load_start = 1'b0;
  logic        load_done;
  logic        xfer_start = 1'b0;
  logic [1:0]  xfer_pass = 2'd1;
  logic        xfer_done;
  logic [3:0]  frame_number;
  logic [7:0]  smp_drops;
  logic [7:0]  sym_drops;
  logic [7:0]  ext_drops;
  logic        stream_drop;
  logic        xin_valid;
  logic [15:0] xin_llr0;
  logic [15:0] xin_llr1;
  logic [15:0] xin_llr2;
  logic        frd_valid = 1'b0;
  logic [11:0] frd_j = '0;
  logic        r_valid;
  logic signed [11:0] r0_i;
  logic signed [11:0] r0_q;
  logic signed [11:0] r1_i;
  logic signed [11:0] r1_q;
  logic        osym_wreq;
  logic [7:0]  osym_waddr;
  logic [63:0] osym_wdata;
  logic [95:0] edge_sym;

  pcc_ingress u_dut (.*);

  always #5 clk = ~clk;

  logic        bad_expect;
  int          failures = 0;
  int          cycle = 0;
  logic        smp_gaps = 1'b1;
  logic        ext_gaps = 1'b0;
  logic        smp_enable = 1'b1;
  logic        sym_enable = 1'b1;
  int          drop_pulses = 0;

  // Source streams: first bit in bit 54, frame number (and pass on the extrinsic stream) in 53:48.
  // Numbers on beats without a first bit are random, because the ports must not read them.
  logic [54:0] smp_beats [SMP_TOTAL];
  logic [54:0] sym_beats [SYM_TOTAL];
  logic [54:0] ext_beats [EXT_TOTAL];
  int          smp_sent = 0;
  int          sym_sent = 0;
  int          ext_sent = 0;
  logic [63:0] osym_words [256];
  int          osym_writes = 0;
  int          xin_seen = 0;
  int          xin_errors = 0;
  int          xin_base = 0;
  int          xin_run = 0;
  int          xin_longest = 0;

  function automatic logic [54:0] random_beat();
    return {1'b0, 6'($urandom), 16'($urandom), 32'($urandom)};
  endfunction

  // mark a first beat and give it its number
  function automatic logic [54:0] first_beat(logic [54:0] beat, logic [5:0] number);
    return {1'b1, number, beat[47:0]};
  endfunction

  // build the streams
  initial begin
    for (int i = 0; i < SMP_TOTAL; i++) begin
      smp_beats[i] = random_beat();
    end
    smp_beats[SMP_F1] = first_beat(smp_beats[SMP_F1], 6'd9);
    smp_beats[SMP_F2] = first_beat(smp_beats[SMP_F2], 6'd0);
    smp_beats[SMP_F3] = first_beat(smp_beats[SMP_F3], 6'd2);
    smp_beats[SMP_F4] = first_beat(smp_beats[SMP_F4], 6'd3);
    smp_beats[SMP_F5] = first_beat(smp_beats[SMP_F5], 6'd11);
    smp_beats[SMP_F6] = first_beat(smp_beats[SMP_F6], 6'd3);
    smp_beats[SMP_F7] = first_beat(smp_beats[SMP_F7], 6'd4);
    smp_beats[SMP_F7 + SAMPLES] = first_beat(smp_beats[SMP_F7 + SAMPLES], 6'd5);
    for (int i = 0; i < SYM_TOTAL; i++) begin
      sym_beats[i] = random_beat();
    end
    sym_beats[SYM_G1] = first_beat(sym_beats[SYM_G1], 6'd9);
    sym_beats[SYM_G2] = first_beat(sym_beats[SYM_G2], 6'd15);
    sym_beats[SYM_G3] = first_beat(sym_beats[SYM_G3], 6'd0);
    sym_beats[SYM_G4] = first_beat(sym_beats[SYM_G4], 6'd3);
    sym_beats[SYM_G5] = first_beat(sym_beats[SYM_G5], 6'd3);
    sym_beats[SYM_G6] = first_beat(sym_beats[SYM_G6], 6'd13);
    sym_beats[SYM_G7] = first_beat(sym_beats[SYM_G7], 6'd4);
    sym_beats[SYM_G7 + SYM_BEATS] = first_beat(sym_beats[SYM_G7 + SYM_BEATS], 6'd5);
    for (int i = 0; i < EXT_TOTAL; i++) begin
      ext_beats[i] = random_beat();
    end
    ext_beats[EXT_T0] = first_beat(ext_beats[EXT_T0], {4'd9, 2'd1});
    ext_beats[EXT_T1] = first_beat(ext_beats[EXT_T1], {4'd4, 2'd2});
    ext_beats[EXT_T2] = first_beat(ext_beats[EXT_T2], {4'd0, 2'd1});
    ext_beats[EXT_T3] = first_beat(ext_beats[EXT_T3], {4'd0, 2'd2});
    ext_beats[EXT_T3 + 100][54] = 1'b1;
  end

  // drive the sources, one beat held until taken
  assign {smp_first, smp_frame} = {smp_beats[smp_sent][54], smp_beats[smp_sent][51:48]};
  assign smp_data = smp_beats[smp_sent][23:0];
  assign {sym_first, sym_frame} = {sym_beats[sym_sent][54], sym_beats[sym_sent][51:48]};
  assign sym_data = sym_beats[sym_sent][15:0];
  assign {ext_first, ext_frame, ext_pass} = ext_beats[ext_sent][54:48];
  assign ext_data = ext_beats[ext_sent][47:0];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid && smp_ready) begin
      smp_sent <= smp_sent + 1;
    end
    if (sym_valid && sym_ready) begin
      sym_sent <= sym_sent + 1;
    end
    if (ext_valid && ext_ready) begin
      ext_sent <= ext_sent + 1;
    end
    smp_valid <= (smp_sent + 1 < SMP_TOTAL) && smp_enable && (!smp_gaps || $urandom % 5 != 0);
    sym_valid <= (sym_sent + 1 < SYM_TOTAL) && sym_enable && ($urandom % 3 != 0);
    ext_valid <= (ext_sent + 1 < EXT_TOTAL) && (!ext_gaps || $urandom % 4 != 0);
    if (stream_drop) begin
      drop_pulses <= drop_pulses + 1;
    end
    if (rst && (smp_ready || sym_ready || ext_ready)) begin
      failures += 1;
      $display("FAIL cycle %0d: a ready is high during reset (%b%b%b, rst_port %b)", cycle, smp_ready, sym_ready, ext_ready, rst_port);
    end
  end

  // collect own-symbol writes
  always @(posedge clk) begin
    if (osym_wreq) begin
      osym_words[osym_waddr] <= osym_wdata;
      osym_writes <= osym_writes + 1;
    end
  end

  // check extrinsics against the stream from xin_base on
  always @(posedge clk) begin
    if (xin_valid) begin
      automatic logic [47:0] expected = ext_beats[xin_base + xin_seen][47:0];
      if ({xin_llr2, xin_llr1, xin_llr0} !== expected) begin
        xin_errors += 1;
        if (xin_errors < 4) begin
          $display("FAIL extrinsic %0d: got %h, expected %h", xin_seen, {xin_llr2, xin_llr1, xin_llr0}, expected);
        end
      end
      xin_seen <= xin_seen + 1;
      xin_run <= xin_run + 1;
      if (xin_run + 1 > xin_longest) begin
        xin_longest <= xin_run + 1;
      end
    end else begin
      xin_run <= 0;
    end
  end

  task automatic expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      failures += 1;
      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
    end else begin
      $display("%s: %0d", what, got);
    end
  endtask

  // wait for a level with a time-out, which counts as a failure
  task automatic wait_level(string what, ref logic signal, input int limit);
    int waited = 0;
    while (signal !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited += 1;
    end
    if (signal !== 1'b1) begin
      failures += 1;
      $display("FAIL time-out waiting for %s (smp %0d, sym %0d, ext %0d taken, drops %0d %0d %0d)", what, smp_sent, sym_sent, ext_sent, smp_drops, sym_drops, ext_drops);
      $display("FAIL tb_ingress");
      $finish;
    end
  endtask

  // read every pair of the frame that starts at smp_base and check it FRAME_LAT cycles later
  logic [11:0] read_order [4096];
  int          read_checked = 0;
  int          read_errors = 0;
  int          smp_base = SMP_F1;
  logic [7:0]  read_history = '0;

  always @(posedge clk) begin
    read_history <= {read_history[6:0], frd_valid};
    if (r_valid && !read_history[pcc_pkg::FRAME_LAT - 1]) begin
      read_errors += 1;
      $display("FAIL r_valid without a read FRAME_LAT cycles before");
    end
    if (r_valid) begin
      automatic int j = read_order[read_checked];
      automatic logic [23:0] even = smp_beats[smp_base + 2 * j][23:0];
      automatic logic [23:0] odd = smp_beats[smp_base + 2 * j + 1][23:0];
      if (bad_expect && read_checked == 100) begin
        even = ~even;
      end
      if ({r0_q, r0_i} !== even || {r1_q, r1_i} !== odd) begin
        read_errors += 1;
        if (read_errors < 4) begin
          $display("FAIL read j %0d: got %h %h, expected %h %h", j, {r0_q, r0_i}, {r1_q, r1_i}, even, odd);
        end
      end
      read_checked <= read_checked + 1;
    end
  end

  task automatic read_frame(input int base);
    smp_base = base;
    read_checked = 0;
    read_errors = 0;
    for (int j = 0; j < 4096; j++) begin
      read_order[j] = 12'(j);
    end
    for (int j = 4095; j > 0; j--) begin
      automatic int k = $urandom % (j + 1);
      automatic logic [11:0] swap = read_order[j];
      read_order[j] = read_order[k];
      read_order[k] = swap;
    end
    for (int i = 0; i < 4096; i++) begin
      frd_valid <= 1'b1;
      frd_j <= read_order[i];
      @(posedge clk);
      if (i % 3 == 2) begin
        frd_valid <= 1'b0;
        @(posedge clk);
      end
    end
    frd_valid <= 1'b0;
    repeat (10) @(posedge clk);
    expect_equal("pairs read", read_checked, 4096);
    expect_equal("frame read errors", read_errors, 0);
    failures += read_errors;
  endtask

  // check the drop counts and the frame that a load kept, then read it back
  task automatic check_load(int smp_dropped, int sym_dropped, int number, int smp_base, int sym_base);
    expect_equal("sample frames dropped", smp_drops, smp_dropped);
    expect_equal("own-symbol frames dropped", sym_drops, sym_dropped);
    expect_equal("drop pulses", drop_pulses, smp_dropped + sym_dropped);
    expect_equal("frame number", frame_number, number);
    expect_equal("samples taken", smp_sent, smp_base + SAMPLES);
    expect_equal("symbol beats taken", sym_sent, sym_base + SYM_BEATS);
    check_symbols(sym_base);
    read_frame(smp_base);
  endtask

  // start a load and wait for its end
  task automatic wait_load();
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    wait_level("load_done", load_done, 40000);
    repeat (20) @(posedge clk);
  endtask

  // compare the own-symbol words and the edge register with the frame that starts at base
  task automatic check_symbols(input int base);
    int errors = 0;
    logic [95:0] expected_edge;
    for (int w = 0; w < 256; w++) begin
      automatic logic [63:0] expected;
      for (int k = 0; k < 4; k++) begin
        expected[16 * k +: 16] = sym_beats[base + 4 + 4 * w + k][15:0];
      end
      if (osym_words[w] !== expected) begin
        errors += 1;
      end
    end
    expect_equal("own-symbol word errors", errors, 0);
    failures += errors;
    for (int b = 0; b < 4; b++) begin
      expected_edge[16 * b +: 16] = sym_beats[base + b][15:0];
    end
    for (int b = 0; b < 2; b++) begin
      expected_edge[64 + 16 * b +: 16] = sym_beats[base + 1028 + b][15:0];
    end
    expect_equal("edge register mismatches", (edge_sym !== expected_edge) ? 1 : 0, 0);
  endtask

  // note the edge at which a sample frame's first beat moves and the edge at which sym_ready rises
  int  first_move_cycle = -1;
  int  sym_reopen_cycle = -1;
  logic sym_ready_before = 1'b0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready && smp_first) begin
      first_move_cycle <= cycle;
    end
    if (sym_ready && !sym_ready_before) begin
      sym_reopen_cycle <= cycle - 1;
    end
    sym_ready_before <= sym_ready;
  end

  initial begin
    bad_expect = $test$plusargs("bad_expect");

    // reset with the port stage one cycle ahead
    repeat (3) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_port <= 1'b0;
    repeat (20) @(posedge clk);

    $display("idle: no beat taken before a load");
    expect_equal("samples taken while idle", smp_sent, 0);

    // load a frame behind stale beats, both streams numbered 9
    $display("load: %0d stale beats, then frame 9 on both streams, then the next frame waiting", STALE);
    wait_load();
    expect_equal("own-symbol words written", osym_writes, 256);
    expect_equal("smp_ready after the load", smp_ready, 0);
    $display("frame read: 4096 pairs in random order");
    check_load(0, 0, 9, SMP_F1, SYM_G1);

    // a full-rate transfer tagged frame 9, pass 1
    $display("transfer: 4096 extrinsics at full rate, tag 9/1");
    xfer_pass <= 2'd1;
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    wait_level("xfer_done", xfer_done, 20000);
    repeat (10) @(posedge clk);
    expect_equal("extrinsics out", xin_seen, 4096);
    expect_equal("longest run of consecutive extrinsics", xin_longest, 4096);
    expect_equal("extrinsic beats taken", ext_sent, EXT_T1);
    expect_equal("ext_ready after the transfer", ext_ready, 0);
    expect_equal("transfers dropped", ext_drops, 0);

    // The own-symbol port closes on frame 15 before the first sample of frame 0 arrives. Frame 15 is
    // the older, so the own-symbol port opens again at the third edge after that first sample moved.
    $display("load: own-symbol frame 15 complete before sample frame 0, numbers wrap");
    smp_enable <= 1'b0;
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    while (sym_sent < SYM_G3) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    expect_equal("sym_ready after frame 15", sym_ready, 0);
    smp_enable <= 1'b1;
    wait_level("load_done", load_done, 30000);
    repeat (20) @(posedge clk);
    expect_equal("edges from the first sample to sym_ready", sym_reopen_cycle - first_move_cycle, 3);
    check_load(0, 1, 0, SMP_F2, SYM_G3);

    // The sample port is 100 samples into frame 2 when own-symbol frame 3 arrives, so it drops the rest
    // of frame 2 and keeps frame 3.
    $display("load: sample frame 2 cut off by own-symbol frame 3");
    sym_enable <= 1'b0;
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    while (smp_sent < SMP_F3 + 100) begin
      @(posedge clk);
    end
    sym_enable <= 1'b1;
    wait_level("load_done", load_done, 30000);
    repeat (20) @(posedge clk);
    check_load(1, 1, 3, SMP_F4, SYM_G4);

    // Gaps of 8 and 9 are the edges of the order: the sample frame is the older at 8, the own-symbol
    // frame at 9.
    $display("load: sample frame 11 against own-symbol frame 3, a gap of 8");
    wait_load();
    check_load(2, 1, 3, SMP_F6, SYM_G5);

    $display("load: sample frame 4 against own-symbol frame 13, a gap of 9");
    wait_load();
    check_load(2, 2, 4, SMP_F7, SYM_G7);

    // core reset 1000 beats into a transfer tagged 4/2
    $display("transfer with a core reset after 1000 beats, gaps in the source");
    ext_gaps <= 1'b1;
    xin_seen <= 0;
    xin_base <= EXT_T1;
    xfer_pass <= 2'd2;
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    while (ext_sent < EXT_T1 + 1000) begin
      @(posedge clk);
    end
    rst_port <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_port <= 1'b0;
    repeat (2) @(posedge clk);
    expect_equal("frame number after the reset", frame_number, 0);
    expect_equal("drop counts after the reset", smp_drops + sym_drops + ext_drops, 0);
    xin_seen <= 0;
    xin_base <= EXT_T3;
    drop_pulses <= 0;
    repeat (10) @(posedge clk);
    $display("after reset: %0d beats were taken before it", ext_sent - EXT_T1);

    // The rest of the cut transfer has no first bit, the next carries pass 1 and is dropped by its tag,
    // and the one after is kept, with a first bit at beat 100 taken as data.
    $display("transfer for frame 0, pass 2: rest of the cut transfer, a pass 1 transfer, then the match");
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    wait_level("xfer_done", xfer_done, 40000);
    repeat (10) @(posedge clk);
    expect_equal("extrinsics after the reset", xin_seen, 4096);
    expect_equal("extrinsic beats taken in all", ext_sent, EXT_T3 + SYMBOLS);
    expect_equal("transfers dropped", ext_drops, 1);
    expect_equal("drop pulses", drop_pulses, 1);
    expect_equal("extrinsic errors", xin_errors, 0);
    failures += xin_errors;

    if (failures == 0) begin
      $display("PASS tb_ingress");
    end else begin
      $display("FAIL tb_ingress: %0d problems", failures);
    end
    $finish;
  end

endmodule
