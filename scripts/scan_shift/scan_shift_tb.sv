// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 256;
  localparam int PROGRESS_CYCLES = 500;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         smp_ready;
  wire         sym_ready;
  wire         ext_ready;
  wire         res_valid;
  wire         res_first;
  wire         res_last;
  wire  [23:0] res_data;
  wire  [3:0]  res_frame;
  wire  [1:0]  res_pass;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  // Hold shift mode
  // scan_en and test_mode are tied rather than driven, so Verilator folds away the capture logic.
  pcc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_first   (1'b0),
    .smp_data    (24'd0),
    .smp_frame   (4'd0),
    .sym_valid   (1'b0),
    .sym_ready   (sym_ready),
    .sym_first   (1'b0),
    .sym_data    (16'd0),
    .sym_frame   (4'd0),
    .ext_valid   (1'b0),
    .ext_ready   (ext_ready),
    .ext_first   (1'b0),
    .ext_data    (48'd0),
    .ext_frame   (4'd0),
    .ext_pass    (2'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_frame   (res_frame),
    .res_pass    (res_pass),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run both clocks at 100 MHz
  // pclk trails clk by a quarter period. A chain that passed from clk flops to pclk flops would then lose
  // a stage and fail, where in-phase clocks would hide it.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic [15:0] history [];
  logic [63:0] state;
  longint      seed;
  int          cycles;
  int          longest;
  int          failed;

  // Draw the next 16 scan bits
  function automatic logic [15:0] next_bits();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:32];
  endfunction

  // Read the traced chain lengths and parities
  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_invert;
    int    seen;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    seen = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_invert) != 3 || chain < 0 || chain >= CHAINS ||
          chain_length < 1) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "%s holds %0d chains, %0d expected", path, seen, CHAINS);
    end
  endtask

  initial begin
    logic [15:0] entered;
    logic        expected;

    // Set up the run
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;
    history = new[cycles];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 64'h9e37_79b9_7f4a_7c15 * (seed + 1);
    repeat (8) void'(next_bits());
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
    $fflush();

    // Shift and compare on every falling edge
    // scan_out is sampled before scan_in changes, so it shows the bit that entered the chain length cycles ago.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          entered = history[cycle - length[chain]];
          expected = entered[chain] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      history[cycle] = next_bits();
      scan_in = history[cycle];
      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  %s  checked %5d  mismatches %5d  %s%s", chain, length[chain],
               invert[chain] ? "inverting    " : "non-inverting", checked[chain], mismatches[chain],
               mismatches[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL",
               mismatches[chain] == 0 ? "" : $sformatf(" (first at cycle %0d)", first_mismatch[chain]));
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan shift simulation: PASS");
    end else begin
      $display("scan shift simulation: FAIL (%0d of %0d chains)", failed, CHAINS);
    end
    $finish;
  end

endmodule
