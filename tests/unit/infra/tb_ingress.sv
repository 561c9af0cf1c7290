// Ingress test
module tb_ingress;

  localparam int STALE = 7;
  localparam int SMP_TOTAL = STALE + 8192 + 3;
  localparam int SYM_TOTAL = STALE + 1030 + 3;
  localparam int EXT_TOTAL = 3 * 4096 + 2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_port = 1'b1;
  logic        test_en = 1'b0;
  logic        smp_valid;
  logic        smp_ready;
  logic        smp_first;
  logic [23:0] smp_data;
  logic [3:0]  smp_frame = 4'd0;
  logic        sym_valid;
  logic        sym_ready;
  logic        sym_first;
  logic [15:0] sym_data;
  logic [3:0]  sym_frame = 4'd0;
  logic        ext_valid;
  logic        ext_ready;
  logic        ext_first;
  logic [47:0] ext_data;
  logic [3:0]  ext_frame = 4'd0;
  logic [1:0]  ext_pass = 2'd1;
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

  // source streams, first bit in bit 48
  logic [48:0] smp_beats [SMP_TOTAL];
  logic [48:0] sym_beats [SYM_TOTAL];
  logic [48:0] ext_beats [EXT_TOTAL];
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

  function automatic logic [47:0] random48();
    return {$urandom, $urandom} & 64'hffff_ffff_ffff;
  endfunction

  // build the streams
  initial begin
    for (int i = 0; i < SMP_TOTAL; i++) begin
      smp_beats[i] = {1'b0, random48()};
    end
    smp_beats[STALE][48] = 1'b1;
    smp_beats[STALE + 8192][48] = 1'b1;
    for (int i = 0; i < SYM_TOTAL; i++) begin
      sym_beats[i] = {1'b0, random48()};
    end
    sym_beats[STALE][48] = 1'b1;
    sym_beats[STALE + 1030][48] = 1'b1;
    for (int i = 0; i < EXT_TOTAL; i++) begin
      ext_beats[i] = {1'b0, random48()};
    end
    ext_beats[0][48] = 1'b1;
    ext_beats[4096][48] = 1'b1;
    ext_beats[8192][48] = 1'b1;
  end

  // drive the sources, one beat held until taken
  assign smp_first = smp_beats[smp_sent][48];
  assign smp_data = smp_beats[smp_sent][23:0];
  assign sym_first = sym_beats[sym_sent][48];
  assign sym_data = sym_beats[sym_sent][15:0];
  assign ext_first = ext_beats[ext_sent][48];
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
    smp_valid <= (smp_sent + 1 < SMP_TOTAL) && (!smp_gaps || $urandom % 5 != 0);
    sym_valid <= (sym_sent + 1 < SYM_TOTAL) && ($urandom % 3 != 0);
    ext_valid <= (ext_sent + 1 < EXT_TOTAL) && (!ext_gaps || $urandom % 4 != 0);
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
      $display("FAIL time-out waiting for %s (smp %0d, sym %0d, ext %0d taken)", what, smp_sent, sym_sent, ext_sent);
      $display("FAIL tb_ingress");
      $finish;
    end
  endtask

  // read every pair and check it FRAME_LAT cycles later
  logic [11:0] read_order [4096];
  int          read_checked = 0;
  int          read_errors = 0;
  logic [7:0]  read_history = '0;

  always @(posedge clk) begin
    read_history <= {read_history[6:0], frd_valid};
    if (r_valid && !read_history[pcc_pkg::FRAME_LAT - 1]) begin
      read_errors += 1;
      $display("FAIL r_valid without a read FRAME_LAT cycles before");
    end
    if (r_valid) begin
      automatic int j = read_order[read_checked];
      automatic logic [23:0] even = smp_beats[STALE + 2 * j][23:0];
      automatic logic [23:0] odd = smp_beats[STALE + 2 * j + 1][23:0];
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

  task automatic read_frame();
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

    // load a frame behind stale beats
    $display("load: %0d stale beats, then the frame, then the next frame waiting", STALE);
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    wait_level("load_done", load_done, 20000);
    repeat (20) @(posedge clk);
    expect_equal("samples taken", smp_sent, STALE + 8192);
    expect_equal("symbol beats taken", sym_sent, STALE + 1030);
    expect_equal("own-symbol words written", osym_writes, 256);
    expect_equal("smp_ready after the load", smp_ready, 0);
    begin
      int errors = 0;
      for (int w = 0; w < 256; w++) begin
        automatic logic [63:0] expected;
        for (int k = 0; k < 4; k++) begin
          expected[16 * k +: 16] = sym_beats[STALE + 4 + 4 * w + k][15:0];
        end
        if (osym_words[w] !== expected) begin
          errors += 1;
        end
      end
      expect_equal("own-symbol word errors", errors, 0);
      failures += errors;
    end
    begin
      automatic logic [95:0] expected;
      for (int b = 0; b < 4; b++) begin
        expected[16 * b +: 16] = sym_beats[STALE + b][15:0];
      end
      for (int b = 0; b < 2; b++) begin
        expected[64 + 16 * b +: 16] = sym_beats[STALE + 1028 + b][15:0];
      end
      expect_equal("edge register mismatches", (edge_sym !== expected) ? 1 : 0, 0);
    end

    $display("frame read: 4096 pairs in random order");
    read_frame();

    // a full-rate transfer
    $display("transfer: 4096 extrinsics at full rate");
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    wait_level("xfer_done", xfer_done, 20000);
    repeat (10) @(posedge clk);
    expect_equal("extrinsics out", xin_seen, 4096);
    expect_equal("longest run of consecutive extrinsics", xin_longest, 4096);
    expect_equal("extrinsic beats taken", ext_sent, 4096);
    expect_equal("ext_ready after the transfer", ext_ready, 0);

    // core reset 1000 beats into a transfer, then a clean one
    $display("transfer with a core reset after 1000 beats, gaps in the source");
    ext_gaps <= 1'b1;
    xin_seen <= 0;
    xin_base <= 4096;
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    while (ext_sent < 4096 + 1000) begin
      @(posedge clk);
    end
    rst_port <= 1'b1;
    @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_port <= 1'b0;
    xin_seen <= 0;
    xin_base <= 8192;
    repeat (10) @(posedge clk);
    begin
      int taken_before = ext_sent;
      $display("after reset: %0d beats were taken before it", taken_before - 4096);
    end
    xfer_start <= 1'b1;
    @(posedge clk);
    xfer_start <= 1'b0;
    wait_level("xfer_done", xfer_done, 20000);
    repeat (10) @(posedge clk);
    expect_equal("extrinsics after the reset", xin_seen, 4096);
    expect_equal("extrinsic beats taken in all", ext_sent, 3 * 4096);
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
