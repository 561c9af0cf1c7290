// Four-state check after reset
`timescale 1ns / 1fs
module pcc_x_tb;

  localparam realtime CLK_HALF = 0.51975;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_START = 3.3;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int CHECK_CYCLES = 2000;
  localparam int SINGLE_CONTROLS = 9;
  localparam int CONTROLS = SINGLE_CONTROLS + 3;

  // Drive rst_n to X instead of low so that the check is seen to fail.
`ifdef FAULT_RST_N_X
  localparam logic CORE_RESET_LEVEL = 1'bx;
`else
  localparam logic CORE_RESET_LEVEL = 1'b0;
`endif

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = CORE_RESET_LEVEL;
  logic        presetn = 1'b0;

  logic        smp_ready;
  logic        sym_ready;
  logic        ext_ready;
  logic        res_valid;
  logic        res_first;
  logic        res_last;
  logic [23:0] res_data;
  logic [3:0]  res_frame;
  logic [1:0]  res_pass;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  bit          checking = 1'b0;
  int          samples = 0;
  int          failures = 0;
  int          res_data_unknown = 0;
  int          prdata_unknown = 0;
  bit          reported [CONTROLS];
  string       names [CONTROLS] = '{"smp_ready", "sym_ready", "ext_ready", "res_valid", "res_first",
                                    "res_last", "apb_pready", "apb_pslverr", "irq", "res_frame",
                                    "res_pass", "scan_out"};

  // Start pclk 3.3 ns late so that no pclk edge meets a clk edge within the run.
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // design, inputs idle
  pcc u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .res_ready   (1'b1),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_frame   (res_frame),
    .res_pass    (res_pass),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Keep the outputs in one vector, because $isunknown of a function result goes wrong in
  // Icarus 13 once a real value has been formatted.
  wire [30:0] controls = {scan_out, res_pass, res_frame, irq, apb_pslverr, apb_pready, res_last, res_first, res_valid,
                          ext_ready, sym_ready, smp_ready};

  // map a bit of the vector to its output, and to the bit within it
  function automatic int owner(int bit_index);
    if (bit_index < SINGLE_CONTROLS) return bit_index;
    if (bit_index < SINGLE_CONTROLS + 4) return SINGLE_CONTROLS;
    if (bit_index < SINGLE_CONTROLS + 6) return SINGLE_CONTROLS + 1;
    return SINGLE_CONTROLS + 2;
  endfunction

  function automatic int lowest(int output_index);
    if (output_index <= SINGLE_CONTROLS) return output_index;
    if (output_index == SINGLE_CONTROLS + 1) return SINGLE_CONTROLS + 4;
    return SINGLE_CONTROLS + 6;
  endfunction

  // print every control output
  task automatic show_controls(string label);
    string line;
    line = label;
    for (int index = 0; index < SINGLE_CONTROLS; index++) begin
      line = {line, $sformatf(" %s=%b", names[index], controls[index])};
    end
    $display("%s res_frame=%h res_pass=%h scan_out=%h", line, res_frame, res_pass, scan_out);
  endtask

  // count unknown control bits and data samples
  task automatic check_controls(string domain);
    samples += 1;
    for (int bit_index = 0; bit_index < $bits(controls); bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        failures += 1;
        if (!reported[owner(bit_index)]) begin
          reported[owner(bit_index)] = 1'b1;
          $display("  %0.3f ns: %s bit %0d is %b (%s sample)", $realtime, names[owner(bit_index)],
                   bit_index - lowest(owner(bit_index)), controls[bit_index], domain);
        end
      end
    end
    if ($isunknown(res_data)) res_data_unknown += 1;
    if ($isunknown(apb_prdata)) prdata_unknown += 1;
  endtask

  // sample away from the edges of both clocks
  always @(negedge clk) if (checking) check_controls("clk");
  always @(negedge pclk) if (checking) check_controls("pclk");

  initial begin
    $display("pcc_x_tb: rst_n at %b and presetn at 0 for %0.1f ns, other inputs idle", CORE_RESET_LEVEL, RESET_LENGTH);
    #(RESET_LENGTH);

    // release both resets and start checking
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    show_controls($sformatf("%0.3f ns: released,", $realtime));

    // run the check window
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 500 == 0) begin
        $display("%0.3f ns: %0d clk cycles after release, %0d unknown control bits", $realtime, cycle, failures);
      end
    end
    checking = 1'b0;
    show_controls($sformatf("%0.3f ns: end,", $realtime));

    // report the data outputs without failing on them
    $display("res_data unknown in %0d of %0d samples, now %h", res_data_unknown, samples, res_data);
    $display("apb_prdata unknown in %0d of %0d samples, now %h", prdata_unknown, samples, apb_prdata);

    if (failures == 0) begin
      $display("PASS pcc_x_tb: no control output unknown in %0d samples over %0d clk cycles", samples, CHECK_CYCLES);
      $finish;
    end
    $fatal(1, "FAIL pcc_x_tb: %0d unknown control bits in %0d samples", failures, samples);
  end

endmodule
