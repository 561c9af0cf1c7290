// APB unit test
`timescale 1ps / 1ps
module tb_apb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        c_rst_port;
  logic        c_rst;
  logic        c_rst_x;
  logic        p_rst_port;
  logic        p_rst;
  logic        p_rst_x;
  logic        p_core_rst;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        cfg_take = 1'b0;
  logic        cfg_avail;
  logic        cfg_enable;
  logic        cfg_mod;
  logic [23:0] cfg_freq;
  logic [23:0] cfg_phase0;
  logic [9:0]  cfg_mu;
  logic [31:0] cfg_dfloor;
  logic [15:0] cfg_diag_load;
  logic [3:0][11:0]  cfg_hb;
  logic [3:0][11:0]  cfg_hv;
  logic [15:0][11:0] cfg_pulse_h;
  logic [15:0][11:0] cfg_pulse_hd;
  logic [7:0]  cfg_seq;
  logic [7:0]  st_frames_done = '0;
  logic [7:0]  st_seq_used = '0;
  logic        st_busy = 1'b0;
  logic [15:0] st_clamp = '0;
  logic        st_frame_done = 1'b0;
  logic [27:0] st_stream = '0;
  logic        st_drop = 1'b0;
  logic        creg_req;
  logic [5:0]  creg_addr;
  logic [31:0] creg_data;

  always #520 clk = ~clk;

  initial begin
    #2100;
    forever #5000 pclk = ~pclk;
  end

  pcc_resets u_resets (.*);

  pcc_apb u_dut (.*);

  // answer core-side reads from a registered mux, two cycles after the request
  logic [31:0] creg_stage;
  int          creg_requests = 0;

  always @(posedge clk) begin
    creg_stage <= {26'h2a5_c3e0, creg_addr} ^ {32{creg_addr[0]}};
    creg_data <= creg_stage;
    if (creg_req) begin
      creg_requests += 1;
    end
  end

  // take a commit when allowed
  logic take_allowed = 1'b0;

  always @(posedge clk) begin
    cfg_take <= take_allowed && cfg_avail && !cfg_take;
  end

  logic bad_expect;
  int   failures = 0;
  int   checks = 0;

  task automatic expect_equal(string what, longint got, longint expected);
    checks += 1;
    if (bad_expect && checks == 5) begin
      expected = expected + 1;
    end
    if (got != expected) begin
      failures += 1;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
    end else begin
      $display("%s: 0x%0h", what, got);
    end
  endtask

  // one APB access, driven and sampled on the falling edge, time-out after 100 cycles
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error, output int waits);
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    #1;
    while (!apb_pready && waits < 100) begin
      @(negedge pclk);
      #1;
      waits += 1;
    end
    if (!apb_pready) begin
      $display("FAIL time-out on APB access to 0x%03h", addr);
      $display("FAIL tb_apb");
      $finish;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_expect(string what, logic [11:0] addr, logic [31:0] data, logic error_expected);
    logic [31:0] rdata;
    logic error;
    int waits;
    access(1'b1, addr, data, rdata, error, waits);
    expect_equal({what, " pslverr"}, error, error_expected);
  endtask

  task automatic read_expect(string what, logic [11:0] addr, logic [31:0] expected, logic error_expected);
    logic [31:0] rdata;
    logic error;
    int waits;
    access(1'b0, addr, '0, rdata, error, waits);
    expect_equal(what, rdata, expected);
    expect_equal({what, " pslverr"}, error, error_expected);
  endtask

  initial begin
    bad_expect = $test$plusargs("bad_expect");

    #200000;
    presetn = 1'b1;
    rst_n = 1'b1;
    #100000;
    @(posedge pclk);

    $display("defaults");
    read_expect("CTRL", 12'h000, 32'h0, 1'b0);
    read_expect("DFLOOR", 12'h010, 32'h1, 1'b0);
    read_expect("HB[0]", 12'h040, 32'h02dd_04c9, 1'b0);
    read_expect("COMMIT", 12'h100, 32'h0, 1'b0);
    read_expect("unlisted 0x018", 12'h018, 32'h0, 1'b1);

    $display("write the pending set");
    write_expect("FREQ", 12'h004, 32'hff12_3456, 1'b0);
    write_expect("MU", 12'h00C, 32'h0000_0155, 1'b0);
    write_expect("PULSE[1][7]", 12'h0BC, 32'h0123_0456, 1'b0);
    write_expect("CTRL", 12'h000, 32'h3, 1'b0);
    read_expect("FREQ", 12'h004, 32'h0012_3456, 1'b0);
    read_expect("PULSE[1][7]", 12'h0BC, 32'h0123_0456, 1'b0);

    $display("commit while the core does not take it");
    write_expect("COMMIT", 12'h100, 32'h1, 1'b0);
    read_expect("COMMIT seq and waiting", 12'h100, 32'h101, 1'b0);
    expect_equal("cfg_avail", cfg_avail, 1);
    write_expect("FREQ", 12'h004, 32'h0000_0777, 1'b0);
    write_expect("second COMMIT refused", 12'h100, 32'h1, 1'b1);
    read_expect("COMMIT unchanged", 12'h100, 32'h101, 1'b0);

    $display("core takes the commit");
    take_allowed = 1'b1;
    repeat (6) @(posedge pclk);
    expect_equal("cfg_freq", cfg_freq, 24'h12_3456);
    expect_equal("cfg_mu", cfg_mu, 10'h155);
    expect_equal("cfg_pulse_h[15]", cfg_pulse_h[15], 12'h456);
    expect_equal("cfg_pulse_hd[15]", cfg_pulse_hd[15], 12'h123);
    expect_equal("cfg_enable and cfg_mod", {cfg_mod, cfg_enable}, 2'b11);
    expect_equal("cfg_seq", cfg_seq, 1);
    expect_equal("cfg_avail", cfg_avail, 0);
    read_expect("COMMIT after take", 12'h100, 32'h001, 1'b0);
    write_expect("COMMIT again", 12'h100, 32'h1, 1'b0);
    repeat (6) @(posedge pclk);
    expect_equal("cfg_freq after the second commit", cfg_freq, 24'h777);
    expect_equal("cfg_seq", cfg_seq, 2);

    $display("core-side reads");
    begin
      logic [31:0] rdata;
      logic error;
      int waits;
      access(1'b0, 12'h284, '0, rdata, error, waits);
      expect_equal("GAIN_Q word 33", rdata, 32'h568f_07de);
      expect_equal("GAIN_Q pslverr", error, 0);
      $display("GAIN_Q: %0d wait cycles", waits);
      read_expect("TAP_I[0]", 12'h200, 32'ha970_f800, 1'b0);
      read_expect("TAP_Q beyond TAPS", 12'h200 + 12'(8 * pcc_pkg::TAPS + 4), 32'h0, 1'b1);
      write_expect("write to GAIN_I", 12'h280, 32'h1, 1'b1);
    end

    $display("stream status and drop interrupt");
    write_expect("IRQ_ENABLE drop only", 12'h110, 32'h4, 1'b0);
    read_expect("IRQ_ENABLE", 12'h110, 32'h4, 1'b0);
    @(posedge clk);
    st_stream <= {4'd7, 8'd3, 8'd2, 8'd1};
    st_drop <= 1'b1;
    @(posedge clk);
    st_drop <= 1'b0;
    repeat (8) @(posedge pclk);
    read_expect("STREAM", 12'h114, 32'h0703_0201, 1'b0);
    read_expect("IRQ_STATUS drop", 12'h10C, 32'h4, 1'b0);
    expect_equal("irq on drop", irq, 1);
    write_expect("IRQ_STATUS clear", 12'h10C, 32'h4, 1'b0);
    repeat (2) @(posedge pclk);
    expect_equal("irq after clear", irq, 0);
    @(posedge clk);
    st_stream <= {4'd8, 8'd3, 8'd2, 8'd1};
    repeat (8) @(posedge pclk);
    read_expect("STREAM after a new frame number", 12'h114, 32'h0803_0201, 1'b0);
    read_expect("IRQ_STATUS without a drop", 12'h10C, 32'h0, 1'b0);
    write_expect("write to STREAM ignored", 12'h114, 32'hffff_ffff, 1'b0);
    write_expect("IRQ_ENABLE off", 12'h110, 32'h0, 1'b0);

    $display("core-side read meets a core reset while it waits");
    begin
      logic [31:0] rdata;
      logic error;
      int waits;
      int requests_before;
      requests_before = creg_requests;
      fork
        access(1'b0, 12'h280, '0, rdata, error, waits);
        begin
          @(posedge pclk);
          #100;
          rst_n = 1'b0;
        end
      join
      expect_equal("pslverr", error, 1);
      expect_equal("requests served", creg_requests - requests_before, 0);
      $display("read ended after %0d wait cycles", waits);
    end

    $display("accesses during the core reset");
    read_expect("GAIN_I during reset", 12'h280, 32'h0, 1'b1);
    write_expect("COMMIT during reset", 12'h100, 32'h1, 1'b1);
    read_expect("STATUS during reset", 12'h104, 32'h2_0000, 1'b0);
    read_expect("STREAM during reset", 12'h114, 32'h0, 1'b0);
    read_expect("IRQ_STATUS", 12'h10C, 32'h2, 1'b0);
    expect_equal("cfg_freq default", cfg_freq, 0);
    expect_equal("cfg_seq default", cfg_seq, 0);
    read_expect("FREQ kept", 12'h004, 32'h0000_0777, 1'b0);
    #40000;
    rst_n = 1'b1;
    #40000;
    @(posedge pclk);

    $display("after the core reset");
    read_expect("GAIN_I", 12'h280, 32'ha970_f820, 1'b0);
    write_expect("IRQ_STATUS clear", 12'h10C, 32'h2, 1'b0);
    read_expect("IRQ_STATUS", 12'h10C, 32'h0, 1'b0);
    write_expect("COMMIT", 12'h100, 32'h1, 1'b0);
    repeat (6) @(posedge pclk);
    read_expect("STATUS need commit cleared", 12'h104, 32'h0, 1'b0);
    expect_equal("cfg_seq", cfg_seq, 3);

    $display("status and frame interrupt");
    write_expect("IRQ_ENABLE", 12'h110, 32'h1, 1'b0);
    @(posedge clk);
    st_frames_done <= 8'h05;
    st_seq_used <= 8'h03;
    st_clamp <= 16'h8001;
    st_frame_done <= 1'b1;
    @(posedge clk);
    st_frame_done <= 1'b0;
    repeat (8) @(posedge pclk);
    read_expect("STATUS", 12'h104, 32'h4_0305, 1'b0);
    read_expect("CLAMP", 12'h108, 32'h8001, 1'b0);
    read_expect("IRQ_STATUS", 12'h10C, 32'h1, 1'b0);
    expect_equal("irq", irq, 1);
    write_expect("IRQ_STATUS clear", 12'h10C, 32'h1, 1'b0);
    repeat (2) @(posedge pclk);
    expect_equal("irq after clear", irq, 0);

    $display("APB reset alone keeps the core copy");
    presetn = 1'b0;
    #40000;
    presetn = 1'b1;
    #40000;
    @(posedge pclk);
    read_expect("FREQ default", 12'h004, 32'h0, 1'b0);
    read_expect("COMMIT", 12'h100, 32'h0, 1'b0);
    expect_equal("cfg_freq kept", cfg_freq, 24'h777);
    expect_equal("cfg_seq kept", cfg_seq, 3);
    read_expect("STREAM brought up to date", 12'h114, 32'h0803_0201, 1'b0);

    $display("%0d checks", checks);
    if (failures == 0) begin
      $display("PASS tb_apb");
    end else begin
      $display("FAIL tb_apb: %0d problems", failures);
    end
    $finish;
  end

endmodule
