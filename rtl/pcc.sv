// Paired-carrier canceller
module pcc
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [23:0] smp_data,
  input  logic [3:0]  smp_frame,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_first,
  input  logic [15:0] sym_data,
  input  logic [3:0]  sym_frame,

  input  logic        ext_valid,
  output logic        ext_ready,
  input  logic        ext_first,
  input  logic [47:0] ext_data,
  input  logic [3:0]  ext_frame,
  input  logic [1:0]  ext_pass,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_first,
  output logic        res_last,
  output logic [23:0] res_data,
  output logic [3:0]  res_frame,
  output logic [1:0]  res_pass,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Stream alignment
  localparam int ALIGN_A = (REGEN_LAT > FRAME_LAT) ? REGEN_LAT : FRAME_LAT;
  localparam int ALIGN_B = (SMX_LAT > SMP_LAT) ? SMX_LAT : SMP_LAT;
  localparam int ALIGN = (ALIGN_A > ALIGN_B) ? ALIGN_A : ALIGN_B;
  localparam int REGEN_DELAY = ALIGN - REGEN_LAT;
  localparam int FRAME_DELAY = ALIGN - FRAME_LAT;
  localparam int SMP_DELAY = ALIGN - SMP_LAT;
  localparam int SMX_DELAY = ALIGN - SMX_LAT;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic c_rst_port;
  logic c_rst;
  logic c_rst_x;
  logic p_rst_port;
  logic p_rst;
  logic p_rst_x;
  logic p_core_rst;
  logic clk_aon;

  pcc_resets u_resets (
    .clk        (clk_aon),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .c_rst_port (c_rst_port),
    .c_rst      (c_rst),
    .c_rst_x    (c_rst_x),
    .p_rst_port (p_rst_port),
    .p_rst      (p_rst),
    .p_rst_x    (p_rst_x),
    .p_core_rst (p_core_rst)
  );

  // Clock gates: always-on branch through two levels
  logic clk_aon_root;
  logic root_en;
  logic regen_en;
  logic softmap_en;
  logic accum_en;
  logic replica_en;
  logic solver_en;
  logic clk_root;
  logic clk_regen;
  logic clk_softmap;
  logic clk_accum;
  logic clk_replica;
  logic clk_solver;

  pcc_icg u_icg_aon_root (.clk(clk), .en(1'b1), .test_en(scan_en), .gclk(clk_aon_root));
  pcc_icg u_icg_aon (.clk(clk_aon_root), .en(1'b1), .test_en(scan_en), .gclk(clk_aon));

  pcc_icg u_icg_root (.clk(clk), .en(root_en), .test_en(scan_en), .gclk(clk_root));
  pcc_icg u_icg_regen (.clk(clk_root), .en(regen_en), .test_en(scan_en), .gclk(clk_regen));
  pcc_icg u_icg_softmap (.clk(clk_root), .en(softmap_en), .test_en(scan_en), .gclk(clk_softmap));
  pcc_icg u_icg_accum (.clk(clk_root), .en(accum_en), .test_en(scan_en), .gclk(clk_accum));
  pcc_icg u_icg_replica (.clk(clk_root), .en(replica_en), .test_en(scan_en), .gclk(clk_replica));
  pcc_icg u_icg_solver (.clk(clk_root), .en(solver_en), .test_en(scan_en), .gclk(clk_solver));

  // Configuration and status
  logic                    cfg_enable;
  logic                    cfg_mod;
  logic [23:0]             cfg_freq;
  logic [23:0]             cfg_phase0;
  logic [9:0]              cfg_mu;
  logic [31:0]             cfg_dfloor;
  logic [15:0]             cfg_diag_load;
  logic [3:0][11:0]        cfg_hb;
  logic [3:0][11:0]        cfg_hv;
  logic [15:0][11:0]       cfg_pulse_h;
  logic [15:0][11:0]       cfg_pulse_hd;
  logic [7:0]              cfg_seq;
  logic                    cfg_avail;
  logic                    cfg_take;
  logic [7:0]              st_frames_done;
  logic [7:0]              st_seq_used;
  logic                    st_busy;
  logic [15:0]             st_clamp;
  logic                    st_frame_done;
  logic [27:0]             st_stream;
  logic                    st_drop;
  logic                    creg_req;
  logic [5:0]              creg_addr;
  logic [31:0]             creg_data;

  pcc_apb u_apb (
    .pclk           (pclk),
    .p_rst_port     (p_rst_port),
    .p_rst          (p_rst),
    .p_rst_x        (p_rst_x),
    .p_core_rst     (p_core_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk            (clk_aon),
    .c_rst          (c_rst),
    .c_rst_x        (c_rst_x),
    .cfg_enable     (cfg_enable),
    .cfg_mod        (cfg_mod),
    .cfg_freq       (cfg_freq),
    .cfg_phase0     (cfg_phase0),
    .cfg_mu         (cfg_mu),
    .cfg_dfloor     (cfg_dfloor),
    .cfg_diag_load  (cfg_diag_load),
    .cfg_hb         (cfg_hb),
    .cfg_hv         (cfg_hv),
    .cfg_pulse_h    (cfg_pulse_h),
    .cfg_pulse_hd   (cfg_pulse_hd),
    .cfg_seq        (cfg_seq),
    .cfg_avail      (cfg_avail),
    .cfg_take       (cfg_take),
    .st_frames_done (st_frames_done),
    .st_seq_used    (st_seq_used),
    .st_busy        (st_busy),
    .st_clamp       (st_clamp),
    .st_frame_done  (st_frame_done),
    .st_stream      (st_stream),
    .st_drop        (st_drop),
    .creg_req       (creg_req),
    .creg_addr      (creg_addr),
    .creg_data      (creg_data)
  );

  // Sequencer
  logic [1:0]         mode;
  logic [1:0]         pass_num;
  logic               sweep_start;
  logic               tok_valid;
  logic signed [13:0] tok_j;
  logic               b_zero;
  logic               load_start;
  logic               load_done;
  logic               xfer_start;
  logic               xfer_done;
  logic               xin_valid;
  logic [15:0]        xin_llr0;
  logic [15:0]        xin_llr1;
  logic [15:0]        xin_llr2;
  logic               flush_valid;
  logic               res_room;
  logic               pass_done;
  logic               nz_valid;
  logic [3:0]         nz_seg;
  logic [39:0]        nz_pwr;
  logic [23:0]        nz_var;
  logic               accum_done;
  logic               wt_start;
  logic               wt_ready;
  logic [3:0]         wt_seg;
  logic [15:0]        wt_mant;
  logic [5:0]         wt_shift;
  logic [15:0]        clamp;
  logic               solve_start;
  logic               g_off;
  logic               solve_done;
  logic [5:0]         phase_code;

  pcc_seq u_seq (
    .clk            (clk_aon),
    .rst            (c_rst),
    .cfg_enable     (cfg_enable),
    .cfg_avail      (cfg_avail),
    .cfg_seq        (cfg_seq),
    .cfg_take       (cfg_take),
    .load_start     (load_start),
    .load_done      (load_done),
    .xfer_start     (xfer_start),
    .xin_valid      (xin_valid),
    .flush_valid    (flush_valid),
    .mode           (mode),
    .pass_num       (pass_num),
    .sweep_start    (sweep_start),
    .tok_valid      (tok_valid),
    .tok_j          (tok_j),
    .b_zero         (b_zero),
    .res_room       (res_room),
    .pass_done      (pass_done),
    .nz_valid       (nz_valid),
    .nz_seg         (nz_seg),
    .accum_done     (accum_done),
    .wt_start       (wt_start),
    .wt_ready       (wt_ready),
    .clamp          (clamp),
    .solve_start    (solve_start),
    .g_off          (g_off),
    .solve_done     (solve_done),
    .root_en        (root_en),
    .regen_en       (regen_en),
    .softmap_en     (softmap_en),
    .accum_en       (accum_en),
    .replica_en     (replica_en),
    .solver_en      (solver_en),
    .st_frames_done (st_frames_done),
    .st_seq_used    (st_seq_used),
    .st_busy        (st_busy),
    .st_clamp       (st_clamp),
    .st_frame_done  (st_frame_done),
    .phase_code     (phase_code)
  );

  // Input ports and frame memory
  logic               frd_valid;
  logic [11:0]        frd_j;
  logic               r_valid;
  logic signed [11:0] r0_i;
  logic signed [11:0] r0_q;
  logic signed [11:0] r1_i;
  logic signed [11:0] r1_q;
  logic               osym_wreq;
  logic [7:0]         osym_waddr;
  logic [63:0]        osym_wdata;
  logic [95:0]        edge_sym;
  logic [3:0]         frame_number;
  logic [7:0]         smp_drops;
  logic [7:0]         sym_drops;
  logic [7:0]         ext_drops;

  pcc_ingress u_ingress (
    .clk          (clk_aon),
    .rst          (c_rst),
    .rst_port     (c_rst_port),
    .test_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .smp_frame    (smp_frame),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_first    (sym_first),
    .sym_data     (sym_data),
    .sym_frame    (sym_frame),
    .ext_valid    (ext_valid),
    .ext_ready    (ext_ready),
    .ext_first    (ext_first),
    .ext_data     (ext_data),
    .ext_frame    (ext_frame),
    .ext_pass     (ext_pass),
    .load_start   (load_start),
    .load_done    (load_done),
    .xfer_start   (xfer_start),
    .xfer_pass    (pass_num),
    .xfer_done    (xfer_done),
    .frame_number (frame_number),
    .smp_drops    (smp_drops),
    .sym_drops    (sym_drops),
    .ext_drops    (ext_drops),
    .stream_drop  (st_drop),
    .xin_valid    (xin_valid),
    .xin_llr0     (xin_llr0),
    .xin_llr1     (xin_llr1),
    .xin_llr2     (xin_llr2),
    .frd_valid    (frd_valid),
    .frd_j        (frd_j),
    .r_valid      (r_valid),
    .r0_i         (r0_i),
    .r0_q         (r0_q),
    .r1_i         (r1_i),
    .r1_q         (r1_q),
    .osym_wreq    (osym_wreq),
    .osym_waddr   (osym_waddr),
    .osym_wdata   (osym_wdata),
    .edge_sym     (edge_sym)
  );

  assign st_stream = {frame_number, ext_drops, sym_drops, smp_drops};

  // Own-symbol memory, written in the load and read in sweeps
  logic        osym_req;
  logic [7:0]  osym_addr;
  logic [63:0] osym_rdata;

  pcc_mem_ownsym u_ownsym (
    .clk     (clk_aon),
    .rst     (c_rst),
    .test_en (scan_en),
    .req     (osym_wreq | osym_req),
    .we      (osym_wreq),
    .addr    (osym_wreq ? osym_waddr : osym_addr),
    .wdata   (osym_wdata),
    .rdata   (osym_rdata)
  );

  // Reference regenerator
  logic               regen_tok_valid;
  logic signed [13:0] regen_tok_j;
  logic               a_valid;
  logic signed [13:0] a_j;
  logic signed [11:0] a0_i;
  logic signed [11:0] a0_q;
  logic signed [11:0] a1_i;
  logic signed [11:0] a1_q;

  pcc_delay #(.WIDTH(15), .DEPTH(REGEN_DELAY)) u_regen_tok_delay (
    .clk  (clk_aon),
    .rst  (c_rst),
    .din  ({tok_valid, tok_j}),
    .dout ({regen_tok_valid, regen_tok_j})
  );

  pcc_regen u_regen (
    .clk         (clk_regen),
    .rst         (c_rst),
    .freq        (cfg_freq),
    .phase0      (cfg_phase0),
    .mu          (cfg_mu),
    .pulse_h     (cfg_pulse_h),
    .pulse_hd    (cfg_pulse_hd),
    .edge_sym    (edge_sym),
    .sweep_start (sweep_start),
    .tok_valid   (regen_tok_valid),
    .tok_j       (regen_tok_j),
    .osym_req    (osym_req),
    .osym_addr   (osym_addr),
    .osym_rdata  (osym_rdata),
    .a_valid     (a_valid),
    .a_j         (a_j),
    .a0_i        (a0_i),
    .a0_q        (a0_q),
    .a1_i        (a1_i),
    .a1_q        (a1_q)
  );

  // Frame read, timed to meet the reference
  logic               frame_tok_valid;
  logic signed [13:0] frame_tok_j;

  pcc_delay #(.WIDTH(15), .DEPTH(FRAME_DELAY)) u_frame_tok_delay (
    .clk  (clk_aon),
    .rst  (c_rst),
    .din  ({tok_valid, tok_j}),
    .dout ({frame_tok_valid, frame_tok_j})
  );

  assign frd_valid = frame_tok_valid && frame_tok_j >= 0 && mode != MODE_IDLE;
  assign frd_j = frame_tok_j[11:0];

  // Soft mapper input: extrinsics or flush symbols
  logic               xin_q_valid;
  logic               xin_q_zero;
  logic [47:0]        xin_q_llr;
  logic               sm_xin_valid;
  logic               sm_xin_zero;
  logic [47:0]        sm_xin_llr;
  logic               sm_tok_valid;
  logic signed [13:0] sm_tok_j;

  always_ff @(posedge clk_aon) begin
    if (c_rst) begin
      xin_q_valid <= 1'b0;
      xin_q_zero <= 1'b0;
    end else begin
      xin_q_valid <= xin_valid;
      xin_q_zero <= 1'b0;
    end
  end

  always_ff @(posedge clk_aon) begin
    xin_q_llr <= {xin_llr2, xin_llr1, xin_llr0};
  end

  pcc_delay #(.WIDTH(50), .DEPTH(SMX_DELAY)) u_xin_delay (
    .clk  (clk_aon),
    .rst  (c_rst),
    .din  ({xin_q_valid | flush_valid, flush_valid, flush_valid ? 48'd0 : xin_q_llr}),
    .dout ({sm_xin_valid, sm_xin_zero, sm_xin_llr})
  );

  pcc_delay #(.WIDTH(15), .DEPTH(SMP_DELAY)) u_sm_tok_delay (
    .clk  (clk_aon),
    .rst  (c_rst),
    .din  ({tok_valid && mode == MODE_PASS, tok_j}),
    .dout ({sm_tok_valid, sm_tok_j})
  );

  logic               b_valid;
  logic signed [13:0] b_j;
  logic signed [11:0] b0_i;
  logic signed [11:0] b0_q;
  logic signed [11:0] b1_i;
  logic signed [11:0] b1_q;
  logic [11:0]        vb0;
  logic [11:0]        vb1;

  pcc_softmap u_softmap (
    .clk         (clk_softmap),
    .rst         (c_rst),
    .test_en     (scan_en),
    .mode        (mode),
    .sweep_start (sweep_start),
    .mod         (cfg_mod),
    .hb          (cfg_hb),
    .hv          (cfg_hv),
    .xin_valid   (sm_xin_valid),
    .xin_zero    (sm_xin_zero),
    .xin_llr0    (sm_xin_llr[15:0]),
    .xin_llr1    (sm_xin_llr[31:16]),
    .xin_llr2    (sm_xin_llr[47:32]),
    .tok_valid   (sm_tok_valid),
    .tok_j       (sm_tok_j),
    .b_valid     (b_valid),
    .b_j         (b_j),
    .b0_i        (b0_i),
    .b0_q        (b0_q),
    .b1_i        (b1_i),
    .b1_q        (b1_q),
    .vb0         (vb0),
    .vb1         (vb1)
  );

  // Aligned pair stream; no moments exist before the first transfer
  logic               p_valid;
  logic signed [13:0] p_j;
  logic signed [11:0] p_b0_i;
  logic signed [11:0] p_b0_q;
  logic signed [11:0] p_b1_i;
  logic signed [11:0] p_b1_q;
  logic [11:0]        p_vb0;
  logic [11:0]        p_vb1;
  logic               b_use;

  assign b_use = (mode == MODE_XFER || mode == MODE_PASS) && !b_zero;
  assign p_valid = a_valid;
  assign p_j = a_j;
  assign p_b0_i = b_use ? b0_i : 12'sd0;
  assign p_b0_q = b_use ? b0_q : 12'sd0;
  assign p_b1_i = b_use ? b1_i : 12'sd0;
  assign p_b1_q = b_use ? b1_q : 12'sd0;
  assign p_vb0 = b_use ? vb0 : 12'd0;
  assign p_vb1 = b_use ? vb1 : 12'd0;

  // Correlation accumulators
  logic               madd_valid;
  logic [3:0]         madd_row;
  logic [3:0]         madd_col;
  logic signed [47:0] madd_re;
  logic signed [47:0] madd_im;

  pcc_accum u_accum (
    .clk         (clk_accum),
    .rst         (c_rst),
    .test_en     (scan_en),
    .mode        (mode),
    .sweep_start (sweep_start),
    .p_valid     (p_valid),
    .p_j         (p_j),
    .a0_i        (a0_i),
    .a0_q        (a0_q),
    .a1_i        (a1_i),
    .a1_q        (a1_q),
    .r0_i        (r0_i),
    .r0_q        (r0_q),
    .r1_i        (r1_i),
    .r1_q        (r1_q),
    .b0_i        (p_b0_i),
    .b0_q        (p_b0_q),
    .b1_i        (p_b1_i),
    .b1_q        (p_b1_q),
    .vb0         (p_vb0),
    .vb1         (p_vb1),
    .wt_seg      (wt_seg),
    .wt_mant     (wt_mant),
    .wt_shift    (wt_shift),
    .wt_ready    (wt_ready),
    .madd_valid  (madd_valid),
    .madd_row    (madd_row),
    .madd_col    (madd_col),
    .madd_re     (madd_re),
    .madd_im     (madd_im),
    .accum_done  (accum_done)
  );

  // Solver
  logic [TAPS-1:0][17:0] tap_i;
  logic [TAPS-1:0][17:0] tap_q;
  logic [17:0]           gain_i;
  logic [17:0]           gain_q;
  logic [31:0]           fit_energy;

  pcc_solver u_solver (
    .clk         (clk_solver),
    .rst         (c_rst),
    .diag_load   (cfg_diag_load),
    .dfloor      (cfg_dfloor),
    .sweep_start (sweep_start),
    .mode        (mode),
    .madd_valid  (madd_valid),
    .madd_row    (madd_row),
    .madd_col    (madd_col),
    .madd_re     (madd_re),
    .madd_im     (madd_im),
    .nz_valid    (nz_valid),
    .nz_seg      (nz_seg),
    .nz_pwr      (nz_pwr),
    .nz_var      (nz_var),
    .wt_start    (wt_start),
    .wt_ready    (wt_ready),
    .wt_seg      (wt_seg),
    .wt_mant     (wt_mant),
    .wt_shift    (wt_shift),
    .clamp       (clamp),
    .solve_start (solve_start),
    .g_off       (g_off),
    .solve_done  (solve_done),
    .tap_i       (tap_i),
    .tap_q       (tap_q),
    .gain_i      (gain_i),
    .gain_q      (gain_q),
    .fit_energy  (fit_energy)
  );

  // Replica filter and canceller
  pcc_replica u_replica (
    .clk         (clk_replica),
    .rst         (c_rst),
    .rst_port    (c_rst_port),
    .mode        (mode),
    .sweep_start (sweep_start),
    .tok_valid   (tok_valid),
    .tok_j       (tok_j),
    .p_valid     (p_valid),
    .p_j         (p_j),
    .a0_i        (a0_i),
    .a0_q        (a0_q),
    .a1_i        (a1_i),
    .a1_q        (a1_q),
    .r0_i        (r0_i),
    .r0_q        (r0_q),
    .r1_i        (r1_i),
    .r1_q        (r1_q),
    .b0_i        (p_b0_i),
    .b0_q        (p_b0_q),
    .b1_i        (p_b1_i),
    .b1_q        (p_b1_q),
    .vb0         (p_vb0),
    .vb1         (p_vb1),
    .tap_i       (tap_i),
    .tap_q       (tap_q),
    .gain_i      (gain_i),
    .gain_q      (gain_q),
    .pass_frame  (frame_number),
    .pass_number (pass_num),
    .res_room    (res_room),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_frame   (res_frame),
    .res_pass    (res_pass),
    .pass_done   (pass_done),
    .nz_valid    (nz_valid),
    .nz_seg      (nz_seg),
    .nz_pwr      (nz_pwr),
    .nz_var      (nz_var)
  );

  // Core-side registers for APB reads
  logic [5:0]  creg_addr_q;
  logic [17:0] creg_tap;
  logic [31:0] creg_word;

  // Pick the tap with constant indices first, because Icarus cannot replicate the sign bit of a
  // variable-indexed tap.
  always_comb begin
    creg_tap = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (creg_addr_q[5:1] == 5'(k)) begin
        creg_tap = creg_addr_q[0] ? tap_q[k] : tap_i[k];
      end
    end
  end

  always_comb begin
    creg_word = '0;
    if (creg_addr_q < 6'(2 * TAPS)) begin
      creg_word = {{14{creg_tap[17]}}, creg_tap};
    end else if (creg_addr_q == 6'd32) begin
      creg_word = {{14{gain_i[17]}}, gain_i};
    end else if (creg_addr_q == 6'd33) begin
      creg_word = {{14{gain_q[17]}}, gain_q};
    end else if (creg_addr_q == 6'd34) begin
      creg_word = fit_energy;
    end else if (creg_addr_q == 6'd35) begin
      creg_word = {26'd0, phase_code};
    end
  end

  always_ff @(posedge clk_aon) begin
    creg_addr_q <= creg_addr;
    creg_data <= creg_word;
  end

endmodule
