// Correlation accumulators and reweighting
module pcc_accum
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic        [1:0]  mode,
  input  logic               sweep_start,
  input  logic               p_valid,
  input  logic signed [13:0] p_j,
  input  logic signed [11:0] a0_i,
  input  logic signed [11:0] a0_q,
  input  logic signed [11:0] a1_i,
  input  logic signed [11:0] a1_q,
  input  logic signed [11:0] r0_i,
  input  logic signed [11:0] r0_q,
  input  logic signed [11:0] r1_i,
  input  logic signed [11:0] r1_q,
  input  logic signed [11:0] b0_i,
  input  logic signed [11:0] b0_q,
  input  logic signed [11:0] b1_i,
  input  logic signed [11:0] b1_q,
  input  logic        [11:0] vb0,
  input  logic        [11:0] vb1,
  output logic        [3:0]  wt_seg,
  input  logic        [15:0] wt_mant,
  input  logic        [5:0]  wt_shift,
  input  logic               wt_ready,
  output logic               madd_valid,
  output logic        [3:0]  madd_row,
  output logic        [3:0]  madd_col,
  output logic signed [47:0] madd_re,
  output logic signed [47:0] madd_im,
  output logic               accum_done
);

  localparam int L = TAPS;
  localparam int STORED = L * (L + 1) / 2 + L + 1;
  localparam int XFER_ENTRIES = L + 2;
  localparam int COMPLEX_SUMS = L * (L + 1) / 2;
  localparam int REAL_SUMS = L + 1;
  localparam int COMPLEX_LANES = (COMPLEX_SUMS + 1) / 2 > 2 * L + 2 ? (COMPLEX_SUMS + 1) / 2 : 2 * L + 2;
  localparam int SPARE_SLOTS = 2 * COMPLEX_LANES - COMPLEX_SUMS;
  localparam int SQUARE_LANES = (REAL_SUMS - SPARE_SLOTS + 1) / 2 > 2 ? (REAL_SUMS - SPARE_SLOTS + 1) / 2 : 2;
  localparam int HIST = L + 1;
  localparam int SRC_R = HIST;
  localparam int SRC_B = HIST + 2;
  localparam int SRC_ZERO = HIST + 4;
  localparam int SOURCES = HIST + 5;
  localparam int USED_SLOTS = L * L + 2 * L + 1;
  localparam int LAST_WORD = (USED_SLOTS - 1) / 8;
  localparam logic [15:0] INIT_WT_MANT = 16'd32768;
  localparam logic [5:0] INIT_WT_SHIFT = 6'd8;

  // stored entry e as {kind, k, l}: kind 0 R_aa[k][l], 1 R_ar[k], 2 R_rr, 3 unused
  function automatic logic [9:0] stored_entry(int e);
    int index;
    index = 0;
    for (int k = 0; k < L; k++) begin
      for (int l = k; l < L; l++) begin
        if (index == e) return {2'd0, 4'(k), 4'(l)};
        index++;
      end
    end
    for (int k = 0; k < L; k++) begin
      if (index == e) return {2'd1, 4'(k), 4'd0};
      index++;
    end
    if (index == e) return {2'd2, 8'd0};
    return {2'd3, 8'd0};
  endfunction

  function automatic bit stored_complex(int e);
    logic [9:0] code;
    code = stored_entry(e);
    return (code[9:8] == 2'd0 && code[7:4] != code[3:0]) || code[9:8] == 2'd1;
  endfunction

  function automatic int stored_row(int e);
    logic [9:0] code;
    code = stored_entry(e);
    return code[9:8] == 2'd2 ? L + 1 : int'(code[7:4]);
  endfunction

  function automatic int stored_col(int e);
    logic [9:0] code;
    code = stored_entry(e);
    return code[9:8] == 2'd0 ? int'(code[3:0]) : L + 1;
  endfunction

  // slot t as {used, imaginary part, entry}
  function automatic logic [8:0] slot_source(int t);
    int slot;
    slot = 0;
    for (int e = 0; e < STORED; e++) begin
      if (slot == t) return {1'b1, 1'b0, 7'(e)};
      if (stored_complex(e) && slot + 1 == t) return {1'b1, 1'b1, 7'(e)};
      slot += stored_complex(e) ? 2 : 1;
    end
    return 9'd0;
  endfunction

  // x source of a complex lane in XFER, the history tap of its product or b
  function automatic int xfer_x(int lane);
    if (lane < 2 * L) return lane / 2 + 1 - lane % 2;
    if (lane < 2 * L + 2) return SRC_B + lane - 2 * L;
    return -1;
  endfunction

  // Place each INIT sum on a lane whose XFER x operand is the same history tap,
  // if need be as conj(a[n-l]) a[n-k] with im swapped back, so that most lanes
  // need no x mux. Field per sum: {square lane, swap, accumulator, lane}.
  function automatic logic [10*STORED-1:0] lane_plan();
    logic [10*STORED-1:0] plan;
    int used_complex [COMPLEX_LANES];
    int used_square [SQUARE_LANES];
    bit done [STORED];
    logic [9:0] code;
    int k;
    int l;
    bit placed;
    plan = '0;
    for (int c = 0; c < COMPLEX_LANES; c++) used_complex[c] = 0;
    for (int q = 0; q < SQUARE_LANES; q++) used_square[q] = 0;
    for (int e = 0; e < STORED; e++) done[e] = 1'b0;

    // match complex sums on their own tap, then on the conjugate tap
    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < STORED; e++) begin
        code = stored_entry(e);
        k = int'(code[7:4]);
        l = int'(code[3:0]);
        if (stored_complex(e) && (pass == 0) == (code[9:8] == 2'd1)) begin
          placed = 1'b0;
          for (int side = 0; side < 2 && !placed; side++) begin
            for (int c = 0; c < 2 * L && !placed; c++) begin
              if (xfer_x(c) == (side == 0 ? k : l) && used_complex[c] < 2 && !(side == 1 && code[9:8] == 2'd1)) begin
                plan[10 * e +: 10] = {1'b0, side == 1, 1'(used_complex[c]), 7'(c)};
                used_complex[c]++;
                placed = 1'b1;
              end
            end
          end
          done[e] = placed;
        end
      end
    end

    // the rest of the complex sums take any free lane
    for (int e = 0; e < STORED; e++) begin
      if (stored_complex(e) && !done[e]) begin
        placed = 1'b0;
        for (int c = 0; c < COMPLEX_LANES && !placed; c++) begin
          if (used_complex[c] < 2) begin
            plan[10 * e +: 10] = {1'b0, 1'b0, 1'(used_complex[c]), 7'(c)};
            used_complex[c]++;
            placed = 1'b1;
          end
        end
      end
    end

    // real sums fill the square lanes, then spare complex slots
    for (int e = 0; e < STORED; e++) begin
      if (!stored_complex(e) && stored_entry(e) != {2'd3, 8'd0}) begin
        placed = 1'b0;
        for (int q = 0; q < SQUARE_LANES && !placed; q++) begin
          if (used_square[q] < 2) begin
            plan[10 * e +: 10] = {1'b1, 1'b0, 1'(used_square[q]), 7'(q)};
            used_square[q]++;
            placed = 1'b1;
          end
        end
        for (int c = 0; c < COMPLEX_LANES && !placed; c++) begin
          if (used_complex[c] < 2) begin
            plan[10 * e +: 10] = {1'b0, 1'b0, 1'(used_complex[c]), 7'(c)};
            used_complex[c]++;
            placed = 1'b1;
          end
        end
      end
    end
    return plan;
  endfunction

  localparam logic [10*STORED-1:0] PLAN = lane_plan();

  function automatic logic [9:0] plan_of(int e);
    return PLAN[10 * e +: 10];
  endfunction

  // INIT operand sources of a sum, from the sample-serial history
  function automatic int init_x(int e);
    logic [9:0] code;
    logic [9:0] place;
    code = stored_entry(e);
    place = plan_of(e);
    if (code[9:8] == 2'd2) return SRC_R;
    return place[8] ? int'(code[3:0]) : int'(code[7:4]);
  endfunction

  function automatic int init_y(int e);
    logic [9:0] code;
    logic [9:0] place;
    code = stored_entry(e);
    place = plan_of(e);
    if (code[9:8] != 2'd0) return SRC_R;
    return place[8] ? int'(code[7:4]) : int'(code[3:0]);
  endfunction

  // sum held in accumulator slot of a lane, -1 when free
  function automatic int lane_sum(bit square, int lane, int slot);
    logic [9:0] place;
    for (int e = 0; e < STORED; e++) begin
      place = plan_of(e);
      if (place[9] == square && int'(place[6:0]) == lane && int'(place[7]) == slot) return e;
    end
    return -1;
  endfunction

  // INIT source of a lane slot, a free slot copies the other one
  function automatic int slot_x(bit square, int lane, int slot);
    int e;
    e = lane_sum(square, lane, slot);
    if (e < 0) e = lane_sum(square, lane, 1 - slot);
    return e < 0 ? SRC_ZERO : init_x(e);
  endfunction

  function automatic int slot_y(bit square, int lane, int slot);
    int e;
    e = lane_sum(square, lane, slot);
    if (e < 0) e = lane_sum(square, lane, 1 - slot);
    return e < 0 ? SRC_ZERO : init_y(e);
  endfunction

  function automatic bit slot_swap(int lane, int slot);
    int e;
    logic [9:0] place;
    e = lane_sum(1'b0, lane, slot);
    place = e >= 0 ? plan_of(e) : 10'd0;
    return place[8];
  endfunction

  logic init_mode;
  logic xfer_mode;
  assign init_mode = mode == MODE_INIT;
  assign xfer_mode = mode == MODE_XFER;

  // pair registers and reference history
  logic               pair_take;
  logic               pair_fresh;
  logic signed [13:0] pair_j;
  logic signed [11:0] hist_i [HIST];
  logic signed [11:0] hist_q [HIST];
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic signed [11:0] src_i [SOURCES];
  logic signed [11:0] src_q [SOURCES];
  logic signed [12:0] src_d [SOURCES];
  logic signed [12:0] src_s [SOURCES];
  logic        [11:0] vb_hold [2];

  assign pair_take = p_valid && (init_mode || xfer_mode);

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      pair_fresh <= 1'b0;
      pair_j <= -14'sd1;
    end else begin
      pair_fresh <= pair_take && xfer_mode;
      if (pair_take) pair_j <= p_j;
    end
  end

  // INIT phase counter, two sums and two samples per pair
  logic       phase_run;
  logic [1:0] phase;
  logic       mid_shift;
  logic       phase_clear;

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      phase_run <= 1'b0;
      phase <= 2'd0;
    end else if (pair_take && init_mode) begin
      phase_run <= 1'b1;
      phase <= 2'd0;
    end else if (phase_run) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) phase_run <= 1'b0;
    end
  end

  assign mid_shift = init_mode && phase_run && phase == 2'd1;
  assign phase_clear = rst || sweep_start || (pair_take && init_mode);

  // XFER shifts a pair at a time, INIT one sample at a time so that the
  // history always holds a[n-m] for the sample n being worked
  always_ff @(posedge clk) begin
    if (pair_take && xfer_mode) begin
      hist_i[0] <= a1_i;
      hist_q[0] <= a1_q;
      hist_i[1] <= a0_i;
      hist_q[1] <= a0_q;
      for (int m = 2; m < HIST; m++) begin
        hist_i[m] <= hist_i[m - 2];
        hist_q[m] <= hist_q[m - 2];
      end
    end else if (pair_take || mid_shift) begin
      hist_i[0] <= pair_take ? a0_i : held_i;
      hist_q[0] <= pair_take ? a0_q : held_q;
      for (int m = 1; m < HIST; m++) begin
        hist_i[m] <= hist_i[m - 1];
        hist_q[m] <= hist_q[m - 1];
      end
    end
  end

  // hold the odd sample for the second half of an INIT pair
  always_ff @(posedge clk) begin
    if (pair_take) begin
      held_i <= a1_i;
      held_q <= a1_q;
      src_i[SRC_R] <= r0_i;
      src_q[SRC_R] <= r0_q;
      src_i[SRC_R + 1] <= r1_i;
      src_q[SRC_R + 1] <= r1_q;
      src_i[SRC_B] <= b0_i;
      src_q[SRC_B] <= b0_q;
      src_i[SRC_B + 1] <= b1_i;
      src_q[SRC_B + 1] <= b1_q;
      vb_hold[0] <= vb0;
      vb_hold[1] <= vb1;
    end else if (mid_shift) begin
      src_i[SRC_R] <= src_i[SRC_R + 1];
      src_q[SRC_R] <= src_q[SRC_R + 1];
    end
  end

  for (genvar m = 0; m < HIST; m++) begin : g_hist_source
    assign src_i[m] = hist_i[m];
    assign src_q[m] = hist_q[m];
  end
  assign src_i[SRC_ZERO] = 12'sd0;
  assign src_q[SRC_ZERO] = 12'sd0;

  // form the sum and difference of every source once
  for (genvar source = 0; source < SOURCES; source++) begin : g_source_sums
    assign src_d[source] = 13'(src_i[source]) - 13'(src_q[source]);
    assign src_s[source] = 13'(src_i[source]) + 13'(src_q[source]);
  end

  // issue control
  logic       issue_valid;
  logic       issue_first;
  logic       issue_select;
  logic       issue_last;
  logic [3:0] issue_seg;

  always_comb begin
    issue_seg = pair_j[11:8];
    if (xfer_mode) begin
      issue_valid = pair_fresh && !pair_j[13];
      issue_first = pair_j[7:0] == 8'd0;
      issue_select = pair_j[8];
      issue_last = pair_j[7:0] == 8'd255;
    end else begin
      issue_valid = phase_run && !pair_j[13];
      issue_first = pair_j[7:0] == 8'd0 && !phase[1];
      issue_select = phase[0];
      issue_last = pair_j[7:0] == 8'd255 && phase == 2'd3;
    end
  end

  // align control with the accumulate stage
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_select;
  logic       stage1_last;
  logic [3:0] stage1_seg;
  logic       part_last;
  logic [3:0] part_seg;
  logic       acc_last;
  logic [3:0] acc_seg;
  logic       seg_done;
  logic [3:0] done_seg;

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      part_last <= 1'b0;
      acc_last <= 1'b0;
      seg_done <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_last <= issue_valid && issue_last;
      part_last <= stage1_last;
      acc_last <= part_last;
      seg_done <= acc_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= issue_first;
    stage1_select <= issue_select;
    stage1_seg <= issue_seg;
    part_seg <= stage1_seg;
    acc_seg <= part_seg;
    done_seg <= acc_seg;
  end

  // complex lanes
  logic signed [33:0] acc_re [COMPLEX_LANES][2];
  logic signed [33:0] acc_im [COMPLEX_LANES][2];

  for (genvar lane = 0; lane < COMPLEX_LANES; lane++) begin : g_lane
    localparam int INIT_X0 = slot_x(1'b0, lane, 0);
    localparam int INIT_X1 = slot_x(1'b0, lane, 1);
    localparam int INIT_Y0 = slot_y(1'b0, lane, 0);
    localparam int INIT_Y1 = slot_y(1'b0, lane, 1);
    localparam int XFER_X = xfer_x(lane) < 0 ? INIT_X0 : xfer_x(lane);
    localparam int XFER_Y = lane < 2 * L ? SRC_B + lane % 2 : (lane < 2 * L + 2 ? SRC_R + lane - 2 * L : INIT_Y0);
    int   x_source;
    int   y_source;
    logic x_xfer;
    logic x_odd;
    logic y_xfer;
    logic y_odd;

    // Copy the mode and the phase for each operand mux. The keep attribute
    // stops synthesis from merging the copies into one high-fanout flop.
    (* keep *)
    always_ff @(posedge clk) begin
      x_xfer <= xfer_mode;
      y_xfer <= xfer_mode;
      if (phase_clear) begin
        x_odd <= 1'b0;
        y_odd <= 1'b0;
      end else if (phase_run) begin
        x_odd <= !x_odd;
        y_odd <= !y_odd;
      end
    end

    always_comb begin
      if (x_xfer) x_source = XFER_X;
      else x_source = x_odd ? INIT_X1 : INIT_X0;
      if (y_xfer) y_source = XFER_Y;
      else y_source = y_odd ? INIT_Y1 : INIT_Y0;
    end

    pcc_accum_lane #(
      .SWAP0(slot_swap(lane, 0)),
      .SWAP1(slot_swap(lane, 1))
    ) u_lane (
      .clk       (clk),
      .init_mode (init_mode),
      .x_i       (src_i[x_source]),
      .x_q       (src_q[x_source]),
      .x_d       (src_d[x_source]),
      .y_i       (src_i[y_source]),
      .y_d       (src_d[y_source]),
      .y_s       (src_s[y_source]),
      .op_valid  (stage1_valid),
      .op_first  (stage1_first),
      .op_select (stage1_select),
      .acc0_re   (acc_re[lane][0]),
      .acc0_im   (acc_im[lane][0]),
      .acc1_re   (acc_re[lane][1]),
      .acc1_im   (acc_im[lane][1])
    );
  end

  // square lanes, the first two also form R_bb
  logic [33:0] acc_sq [SQUARE_LANES][2];

  for (genvar lane = 0; lane < SQUARE_LANES; lane++) begin : g_square
    localparam int INIT_X0 = slot_x(1'b1, lane, 0);
    localparam int INIT_X1 = slot_x(1'b1, lane, 1);
    localparam int XFER_X = lane < 2 ? SRC_B + lane : INIT_X0;
    int   x_source;
    logic x_xfer;
    logic x_odd;

    // copy the mode and the phase for the operand mux
    (* keep *)
    always_ff @(posedge clk) begin
      x_xfer <= xfer_mode;
      if (phase_clear) x_odd <= 1'b0;
      else if (phase_run) x_odd <= !x_odd;
    end

    always_comb begin
      if (x_xfer) x_source = XFER_X;
      else x_source = x_odd ? INIT_X1 : INIT_X0;
    end

    pcc_accum_square #(
      .HAS_EXTRA(lane < 2)
    ) u_square (
      .clk       (clk),
      .x_i       (src_i[x_source]),
      .x_q       (src_q[x_source]),
      .extra     (x_xfer ? vb_hold[lane % 2] : 12'd0),
      .op_valid  (stage1_valid),
      .op_first  (stage1_first),
      .op_select (stage1_select),
      .acc0      (acc_sq[lane][0]),
      .acc1      (acc_sq[lane][1])
    );
  end

  // map stored entries onto INIT accumulators
  logic signed [33:0] entry_re [STORED];
  logic signed [33:0] entry_im [STORED];
  logic [STORED-1:0]  entry_over31;
  logic [STORED-1:0]  entry_over32;

  for (genvar e = 0; e < STORED; e++) begin : g_entry
    localparam bit COMPLEX = stored_complex(e);
    localparam logic [9:0] PLACE = plan_of(e);
    if (PLACE[9]) begin : g_square_entry
      assign entry_re[e] = acc_sq[PLACE[6:0]][PLACE[7]];
    end else begin : g_complex_entry
      assign entry_re[e] = acc_re[PLACE[6:0]][PLACE[7]];
    end
    assign entry_im[e] = COMPLEX ? acc_im[PLACE[6:0]][PLACE[7]] : 34'sd0;
    assign entry_over31[e] = entry_re[e][33:31] != {3{entry_re[e][33]}} || entry_im[e][33:31] != {3{entry_im[e][33]}};
    assign entry_over32[e] = entry_re[e][33:32] != {2{entry_re[e][33]}} || entry_im[e][33:32] != {2{entry_im[e][33]}};
  end

  // gather the XFER lane pairs of every transfer entry
  logic signed [33:0] xfer_even_re [2][XFER_ENTRIES];
  logic signed [33:0] xfer_even_im [2][XFER_ENTRIES];
  logic signed [33:0] xfer_odd_re [2][XFER_ENTRIES];
  logic signed [33:0] xfer_odd_im [2][XFER_ENTRIES];

  for (genvar x = 0; x < XFER_ENTRIES; x++) begin : g_xfer_entry
    localparam int EVEN = x < L ? 2 * x : 2 * L;
    for (genvar a = 0; a < 2; a++) begin : g_bank
      if (x == L) begin : g_bb
        assign xfer_even_re[a][x] = acc_sq[0][a];
        assign xfer_even_im[a][x] = 34'sd0;
        assign xfer_odd_re[a][x] = acc_sq[1][a];
        assign xfer_odd_im[a][x] = 34'sd0;
      end else begin : g_product
        assign xfer_even_re[a][x] = acc_re[EVEN][a];
        assign xfer_even_im[a][x] = acc_im[EVEN][a];
        assign xfer_odd_re[a][x] = acc_re[EVEN + 1][a];
        assign xfer_odd_im[a][x] = acc_im[EVEN + 1][a];
      end
    end
  end

  // lay the entries out in slots
  logic signed [33:0] slot_value [128];

  for (genvar t = 0; t < 128; t++) begin : g_slot
    localparam logic [8:0] SOURCE = slot_source(t);
    if (SOURCE[8] && SOURCE[7]) begin : g_imag
      assign slot_value[t] = entry_im[SOURCE[6:0]];
    end else if (SOURCE[8]) begin : g_real
      assign slot_value[t] = entry_re[SOURCE[6:0]];
    end else begin : g_empty
      assign slot_value[t] = 34'sd0;
    end
  end

  // memory request registers, shared by drain and reweight
  logic         mem_req;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  // INIT drain
  logic       drain_start;
  logic       drain_active;
  logic [3:0] drain_word;
  logic [3:0] drain_seg;
  logic [1:0] drain_exp;
  logic       drain_finish;

  // word 0 is requested with seg_done, words 1 to 15 follow
  assign drain_start = seg_done && init_mode;

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      drain_active <= 1'b0;
      drain_word <= 4'd0;
      drain_finish <= 1'b0;
    end else begin
      drain_finish <= 1'b0;
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_word <= 4'd1;
      end else if (drain_active) begin
        drain_word <= drain_word + 4'd1;
        if (drain_word == 4'd15) begin
          drain_active <= 1'b0;
          drain_finish <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_done) begin
      drain_seg <= done_seg;
      drain_exp <= |entry_over32 ? 2'd2 : (|entry_over31 ? 2'd1 : 2'd0);
    end
  end

  // reweight engine
  typedef enum logic [1:0] {
    RW_IDLE,
    RW_FETCH,
    RW_STORED,
    RW_XFER
  } rw_state_t;

  rw_state_t          rw_state;
  logic               job_pending;
  logic [3:0]         job_seg;
  logic [3:0]         rw_seg;
  logic [2:0]         fetch_count;
  logic [6:0]         rw_entry;
  logic [6:0]         rw_slot;
  logic [6:0]         rw_slot_next;
  logic [3:0]         rw_xfer;
  logic [1:0]         rw_exp;
  logic [255:0]       window_low;
  logic [15:0]        rw_mant;
  logic [5:0]         rw_shift;
  logic               rw_start;
  logic               rw_half;
  logic               rw_complex;
  logic               rw_advance;
  logic               rw_cross;
  logic [4:0]         next_word;

  logic [3:0]         entry_row [STORED];
  logic [3:0]         entry_col [STORED];
  logic [STORED-1:0]  entry_complex;

  // Evaluate the entry table at elaboration
  // Icarus 13 crashes when a continuous assignment calls a function that returns from inside nested loops.
  for (genvar e = 0; e < STORED; e++) begin : g_entry_table
    localparam int ROW = stored_row(e);
    localparam int COL = stored_col(e);
    localparam bit COMPLEX = stored_complex(e);
    assign entry_row[e] = 4'(ROW);
    assign entry_col[e] = 4'(COL);
    assign entry_complex[e] = COMPLEX;
  end

  assign rw_start = rw_state == RW_IDLE && job_pending && !drain_start && !drain_active && (init_mode || wt_ready);
  assign rw_slot_next = rw_slot + (entry_complex[rw_entry] ? 7'd2 : 7'd1);
  assign rw_complex = rw_state == RW_XFER ? rw_xfer != 4'(L) : entry_complex[rw_entry];
  assign rw_advance = !rw_complex || rw_half;
  assign rw_cross = rw_advance && rw_slot_next[6:3] != rw_slot[6:3];
  assign next_word = {1'b0, rw_slot_next[6:3]} + 5'd1;
  assign wt_seg = rw_seg;

  // queue one segment for reweighting
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      job_pending <= 1'b0;
      job_seg <= 4'd0;
    end else if (drain_finish) begin
      job_pending <= 1'b1;
      job_seg <= drain_seg;
    end else if (seg_done && xfer_mode) begin
      job_pending <= 1'b1;
      job_seg <= done_seg;
    end else if (rw_start) begin
      job_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      rw_state <= RW_IDLE;
      rw_seg <= 4'd0;
      fetch_count <= 3'd0;
      rw_entry <= 7'd0;
      rw_slot <= 7'd0;
      rw_xfer <= 4'd0;
      rw_half <= 1'b0;
    end else begin
      case (rw_state)
        RW_IDLE: begin
          if (rw_start) begin
            rw_state <= RW_FETCH;
            rw_seg <= job_seg;
            fetch_count <= 3'd0;
          end
        end
        RW_FETCH: begin
          fetch_count <= fetch_count + 3'd1;
          if (fetch_count == 3'd4) begin
            rw_state <= RW_STORED;
            rw_entry <= 7'd0;
            rw_slot <= 7'd0;
          end
        end
        RW_STORED: begin
          rw_half <= !rw_advance;
          if (rw_advance) begin
            rw_entry <= rw_entry + 7'd1;
            rw_slot <= rw_slot_next;
          end
          if (rw_advance && rw_entry == 7'(STORED - 1)) begin
            if (xfer_mode) begin
              rw_state <= RW_XFER;
            end else begin
              rw_state <= RW_IDLE;
            end
            rw_xfer <= 4'd0;
          end
        end
        default: begin
          rw_half <= !rw_advance;
          if (rw_advance) rw_xfer <= rw_xfer + 4'd1;
          if (rw_advance && rw_xfer == 4'(XFER_ENTRIES - 1)) rw_state <= RW_IDLE;
        end
      endcase
    end
  end

  // capture exponent, first word and weights during the fetch
  always_ff @(posedge clk) begin
    if (rw_state == RW_FETCH && fetch_count == 3'd3) begin
      rw_exp <= mem_rdata[225:224];
      rw_mant <= init_mode ? INIT_WT_MANT : wt_mant;
      rw_shift <= init_mode ? INIT_WT_SHIFT : wt_shift;
    end
    if (rw_state == RW_FETCH && fetch_count == 3'd4) window_low <= mem_rdata;
    if (rw_state == RW_STORED && rw_cross) window_low <= mem_rdata;
  end

  // drive the correlation memory
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      if (drain_start || drain_active) begin
        mem_req <= 1'b1;
        mem_we <= 1'b1;
      end else if (rw_start) begin
        mem_req <= 1'b1;
      end else if (rw_state == RW_FETCH && fetch_count < 3'd2) begin
        mem_req <= 1'b1;
      end else if (rw_state == RW_STORED && rw_cross && next_word <= 5'(LAST_WORD)) begin
        mem_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      mem_addr <= {done_seg, 4'd0};
    end else if (drain_active) begin
      mem_addr <= {drain_seg, drain_word};
    end else if (rw_start) begin
      mem_addr <= {job_seg, 4'd15};
    end else if (rw_state == RW_FETCH) begin
      mem_addr <= {rw_seg, 1'b0, fetch_count};
    end else begin
      mem_addr <= {rw_seg, next_word[3:0]};
    end
  end

  // Pack the word of the registered address straight from the accumulators.
  // The wrapper registers it next to the macro, so no copy is held here.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      mem_wdata[32 * q +: 32] = 32'(slot_value[{mem_addr[3:0], 3'(q)}] >>> drain_exp);
    end
    if (mem_addr[3:0] == 4'd15) mem_wdata[255:224] = {30'd0, drain_exp};
  end

  pcc_mem_corr u_corr (
    .clk    (clk),
    .rst    (rst),
    .test_en(test_en),
    .req    (mem_req),
    .we     (mem_we),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // select one part of the entry, stored slots come from word pair {rdata, window_low}
  logic        [511:0] window;
  logic signed [31:0]  mantissa;
  logic signed [33:0]  even_part;
  logic signed [33:0]  odd_part;
  logic                pick_valid;
  logic                pick_imag;
  logic                pick_last;
  logic                pick_final;
  logic                pick_xfer;
  logic        [3:0]   pick_row;
  logic        [3:0]   pick_col;
  logic signed [31:0]  pick_mant;
  logic signed [33:0]  pick_even;
  logic signed [33:0]  pick_odd;
  logic                ent_valid;
  logic                ent_imag;
  logic                ent_last;
  logic                ent_final;
  logic        [3:0]   ent_row;
  logic        [3:0]   ent_col;
  logic signed [34:0]  ent_value;
  logic                last_entry;

  assign window = {mem_rdata, window_low};
  assign mantissa = window[32 * (rw_slot[2:0] + 4'(rw_half)) +: 32];
  assign even_part = rw_half ? xfer_even_im[rw_seg[0]][rw_xfer] : xfer_even_re[rw_seg[0]][rw_xfer];
  assign odd_part = rw_half ? xfer_odd_im[rw_seg[0]][rw_xfer] : xfer_odd_re[rw_seg[0]][rw_xfer];
  assign last_entry = rw_state == RW_XFER ? rw_xfer == 4'(XFER_ENTRIES - 1) : (rw_entry == 7'(STORED - 1) && !xfer_mode);

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      pick_valid <= 1'b0;
      pick_final <= 1'b0;
      ent_valid <= 1'b0;
      ent_final <= 1'b0;
    end else begin
      pick_valid <= rw_state == RW_STORED || rw_state == RW_XFER;
      pick_final <= last_entry && rw_seg == 4'd15;
      ent_valid <= pick_valid;
      ent_final <= pick_final;
    end
  end

  always_ff @(posedge clk) begin
    pick_imag <= rw_half;
    pick_last <= rw_advance;
    pick_xfer <= rw_state == RW_XFER;
    pick_mant <= mantissa;
    pick_even <= even_part;
    pick_odd <= odd_part;
    if (rw_state == RW_XFER) begin
      pick_row <= rw_xfer < 4'(L) ? rw_xfer : 4'(L);
      pick_col <= rw_xfer <= 4'(L) ? 4'(L) : 4'(L + 1);
    end else begin
      pick_row <= entry_row[rw_entry];
      pick_col <= entry_col[rw_entry];
    end
  end

  // Add the two transfer lanes in slices of 7 bits, each upper slice formed for both carries into
  // it. The slices carry a keep attribute, because logic optimization would otherwise fold them
  // back into one carry chain.
  logic [34:0] pair_left;
  logic [34:0] pair_right;
  logic [34:0] pair_sum;
  logic [4:1]  pair_carry;

  assign pair_left = 35'(pick_even);
  assign pair_right = 35'(pick_odd);

  for (genvar k = 0; k < 5; k++) begin : g_pair_slice
    (* keep *) logic [7:0] plain;

    assign plain = 8'(pair_left[7*k+:7]) + 8'(pair_right[7*k+:7]);

    if (k == 0) begin : g_first
      assign pair_sum[6:0] = plain[6:0];
      assign pair_carry[1] = plain[7];
    end else begin : g_select
      (* keep *) logic [8:0] plus_one;

      assign plus_one = {pair_left[7*k+:7], 1'b1} + {pair_right[7*k+:7], 1'b1};
      assign pair_sum[7*k+:7] = pair_carry[k] ? plus_one[7:1] : plain[6:0];
      if (k < 4) begin : g_carry
        assign pair_carry[k+1] = pair_carry[k] ? plus_one[8] : plain[7];
      end
    end
  end

  // take the pair sum or restore the stored value
  always_ff @(posedge clk) begin
    ent_imag <= pick_imag;
    ent_last <= pick_last;
    ent_row <= pick_row;
    ent_col <= pick_col;
    if (pick_xfer) ent_value <= pair_sum;
    else ent_value <= 35'(pick_mant) <<< rw_exp;
  end

  // weight and send
  logic madd_final;

  pcc_accum_scale u_scale (
    .clk      (clk),
    .rst      (rst || sweep_start),
    .in_valid (ent_valid),
    .in_imag  (ent_imag),
    .in_last  (ent_last),
    .in_final (ent_final),
    .in_row   (ent_row),
    .in_col   (ent_col),
    .in_value (ent_value),
    .wt_mant  (rw_mant),
    .wt_shift (rw_shift),
    .out_valid(madd_valid),
    .out_final(madd_final),
    .out_row  (madd_row),
    .out_col  (madd_col),
    .out_re   (madd_re),
    .out_im   (madd_im)
  );

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      accum_done <= 1'b0;
    end else begin
      accum_done <= madd_valid && madd_final;
    end
  end

endmodule
