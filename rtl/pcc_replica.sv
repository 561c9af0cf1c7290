// Replica filter and canceller
module pcc_replica
  import pcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_port,
  input  logic [1:0]            mode,
  input  logic                  sweep_start,
  input  logic                  tok_valid,
  input  logic signed [13:0]    tok_j,
  input  logic                  p_valid,
  input  logic signed [13:0]    p_j,
  input  logic signed [11:0]    a0_i,
  input  logic signed [11:0]    a0_q,
  input  logic signed [11:0]    a1_i,
  input  logic signed [11:0]    a1_q,
  input  logic signed [11:0]    r0_i,
  input  logic signed [11:0]    r0_q,
  input  logic signed [11:0]    r1_i,
  input  logic signed [11:0]    r1_q,
  input  logic signed [11:0]    b0_i,
  input  logic signed [11:0]    b0_q,
  input  logic signed [11:0]    b1_i,
  input  logic signed [11:0]    b1_q,
  input  logic [11:0]           vb0,
  input  logic [11:0]           vb1,
  input  logic [TAPS-1:0][17:0] tap_i,
  input  logic [TAPS-1:0][17:0] tap_q,
  input  logic [17:0]           gain_i,
  input  logic [17:0]           gain_q,
  input  logic [3:0]            pass_frame,
  input  logic [1:0]            pass_number,
  output logic                  res_room,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic                  res_first,
  output logic                  res_last,
  output logic [23:0]           res_data,
  output logic [3:0]            res_frame,
  output logic [1:0]            res_pass,
  output logic                  pass_done,
  output logic                  nz_valid,
  output logic [3:0]            nz_seg,
  output logic [39:0]           nz_pwr,
  output logic [23:0]           nz_var
);

  // Pipeline stages, counted from the operand registers. The last tree level also adds the first
  // half of the sample, and the sum stage sends I and then Q of a sample on consecutive cycles.
  localparam int HALF = (TAPS + 1) / 2;
  localparam int LEVELS = $clog2(HALF);
  localparam int PROD_STAGE = 3;
  localparam int LANE_STAGE = PROD_STAGE + LEVELS;
  localparam int SUM_STAGE = LANE_STAGE + 1;
  localparam int DIFF_STAGE = SUM_STAGE + 1;
  localparam int ERR_STAGE = DIFF_STAGE + 1;
  localparam int SQUARE_STAGE = ERR_STAGE + 3;
  localparam int ACC_STAGE = SQUARE_STAGE + 1;
  localparam int PRODUCT_BITS = 31;

  // accept pairs in a pass only
  logic pair_take;
  logic sample_take;

  assign pair_take = p_valid && mode == MODE_PASS;
  assign sample_take = pair_take && !p_j[13];

  // Shift the reference delay line by two, newest first. Each entry keeps a_i, a_i + a_q and
  // a_q - a_i for the three-product complex multiply.
  logic signed [11:0] hist_i [TAPS+1];
  logic signed [12:0] hist_sum [TAPS+1];
  logic signed [12:0] hist_diff [TAPS+1];

  always_ff @(posedge clk) begin
    if (pair_take) begin
      hist_i[0] <= a1_i;
      hist_sum[0] <= 13'(a1_i) + 13'(a1_q);
      hist_diff[0] <= 13'(a1_q) - 13'(a1_i);
      hist_i[1] <= a0_i;
      hist_sum[1] <= 13'(a0_i) + 13'(a0_q);
      hist_diff[1] <= 13'(a0_q) - 13'(a0_i);
      for (int k = 2; k <= TAPS; k++) begin
        hist_i[k] <= hist_i[k-2];
        hist_sum[k] <= hist_sum[k-2];
        hist_diff[k] <= hist_diff[k-2];
      end
    end
  end

  // hold the pair for its four steps
  logic signed [11:0] pair_r0_i;
  logic signed [11:0] pair_r0_q;
  logic signed [11:0] pair_r1_i;
  logic signed [11:0] pair_r1_q;
  logic signed [11:0] pair_b0_i;
  logic signed [11:0] pair_b0_q;
  logic signed [11:0] pair_b1_i;
  logic signed [11:0] pair_b1_q;
  logic [12:0]        pair_vb;
  logic               pair_first;
  logic               pair_last;
  logic               pair_final;
  logic [3:0]         pair_seg;

  always_ff @(posedge clk) begin
    if (sample_take) begin
      pair_r0_i <= r0_i;
      pair_r0_q <= r0_q;
      pair_r1_i <= r1_i;
      pair_r1_q <= r1_q;
      pair_b0_i <= b0_i;
      pair_b0_q <= b0_q;
      pair_b1_i <= b1_i;
      pair_b1_q <= b1_q;
      pair_vb <= vb0 + vb1;
      pair_first <= p_j[7:0] == 8'h00;
      pair_last <= p_j[7:0] == 8'hff;
      pair_final <= p_j[11:0] == 12'hfff;
      pair_seg <= p_j[11:8];
    end
  end

  // Step through both halves of the taps for each sample, one half a cycle. Pairs must be at least
  // four cycles apart, because a new pair restarts the steps.
  logic       step_busy;
  logic [1:0] step;
  logic       second;
  logic       half;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_busy <= 1'b0;
      step <= 2'd0;
    end else if (sample_take) begin
      step_busy <= 1'b1;
      step <= 2'd0;
    end else if (step_busy) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        step_busy <= 1'b0;
      end
    end
  end

  assign second = step[1];
  assign half = step[0];

  // form the tap sums c_i + c_q and the gain sum g_i + g_q
  logic signed [18:0] tap_sum [TAPS];
  logic signed [18:0] gain_sum;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_sum[k] = 19'(signed'(tap_i[k])) + 19'(signed'(tap_q[k]));
    end
    gain_sum = 19'(signed'(gain_i)) + 19'(signed'(gain_q));
  end

  // Select the operands of this step. Multiplier m of a lane takes tap m in the first half and tap
  // m + HALF in the second. A tap beyond TAPS (odd TAPS) gets a zero coefficient.
  logic signed [11:0] op_plain [HALF];
  logic signed [12:0] op_sum [HALF];
  logic signed [12:0] op_diff [HALF];
  logic signed [18:0] coef_plain [HALF];
  logic signed [17:0] coef_sum [HALF];
  logic signed [17:0] coef_diff [HALF];

  for (genvar m = 0; m < HALF; m++) begin : operand
    localparam int FIRST = m;
    localparam int SECOND = m + HALF;
    localparam int SECOND_INDEX = (SECOND < TAPS) ? SECOND : TAPS - 1;

    logic [$clog2(TAPS+1)-1:0] index;

    always_comb begin
      case (step)
        2'd0: index = ($clog2(TAPS+1))'(FIRST + 1);
        2'd1: index = ($clog2(TAPS+1))'(SECOND_INDEX + 1);
        2'd2: index = ($clog2(TAPS+1))'(FIRST);
        default: index = ($clog2(TAPS+1))'(SECOND_INDEX);
      endcase
    end

    always_ff @(posedge clk) begin
      op_plain[m] <= hist_i[index];
      op_sum[m] <= hist_sum[index];
      op_diff[m] <= hist_diff[index];
      if (!half) begin
        coef_plain[m] <= tap_sum[FIRST];
        coef_sum[m] <= signed'(tap_q[FIRST]);
        coef_diff[m] <= signed'(tap_i[FIRST]);
      end else if (SECOND < TAPS) begin
        coef_plain[m] <= tap_sum[SECOND_INDEX];
        coef_sum[m] <= signed'(tap_q[SECOND_INDEX]);
        coef_diff[m] <= signed'(tap_i[SECOND_INDEX]);
      end else begin
        coef_plain[m] <= '0;
        coef_sum[m] <= '0;
        coef_diff[m] <= '0;
      end
    end
  end

  // Select the gain operands. The first gain multiplier forms b_i (g_i + g_q) on the first half, the
  // second forms g_q (b_i + b_q) on the first half and g_i (b_q - b_i) on the second.
  logic signed [11:0] b_i_now;
  logic signed [11:0] b_q_now;
  logic signed [11:0] gain_op_plain;
  logic signed [12:0] gain_op_mixed;
  logic signed [17:0] gain_coef_mixed;
  logic signed [18:0] gain_coef_plain;
  logic signed [11:0] r_pipe [1:SUM_STAGE+1];

  assign b_i_now = second ? pair_b1_i : pair_b0_i;
  assign b_q_now = second ? pair_b1_q : pair_b0_q;

  always_ff @(posedge clk) begin
    gain_op_plain <= b_i_now;
    gain_coef_plain <= gain_sum;
    if (half) begin
      gain_op_mixed <= 13'(b_q_now) - 13'(b_i_now);
      gain_coef_mixed <= signed'(gain_i);
    end else begin
      gain_op_mixed <= 13'(b_i_now) + 13'(b_q_now);
      gain_coef_mixed <= signed'(gain_q);
    end
    case (step)
      2'd0: r_pipe[1] <= pair_r0_i;
      2'd1: r_pipe[1] <= pair_r0_q;
      2'd2: r_pipe[1] <= pair_r1_i;
      default: r_pipe[1] <= pair_r1_q;
    endcase
    for (int s = 2; s <= SUM_STAGE + 1; s++) begin
      r_pipe[s] <= r_pipe[s-1];
    end
  end

  // Carry the step controls along the lanes as one vector per field, because Icarus cannot select a
  // field from an array of structs.
  logic [LANE_STAGE:1] step_valid;
  logic [LANE_STAGE:1] step_half;
  logic [LANE_STAGE:1] step_first;
  logic [LANE_STAGE:1] step_last;
  logic [LANE_STAGE:1] step_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_half <= '0;
      step_first <= '0;
      step_last <= '0;
      step_final <= '0;
    end else begin
      step_valid[1] <= step_busy;
      step_half[1] <= half;
      step_first[1] <= pair_first && step == 2'd1;
      step_last[1] <= pair_last && step == 2'd3;
      step_final[1] <= pair_final && step == 2'd3;
      for (int s = 2; s <= LANE_STAGE; s++) begin
        step_valid[s] <= step_valid[s-1];
        step_half[s] <= step_half[s-1];
        step_first[s] <= step_first[s-1];
        step_last[s] <= step_last[s-1];
        step_final[s] <= step_final[s-1];
      end
    end
  end

  // Multiply in three lanes: a_i (c_i + c_q), c_q (a_i + a_q) and c_i (a_q - a_i).
  logic signed [PRODUCT_BITS-1:0] product [3][HALF];

  for (genvar m = 0; m < HALF; m++) begin : tap
    pcc_replica_mult #(.COEF_BITS(19), .DATA_BITS(12)) u_plain (
      .clk     (clk),
      .coef    (coef_plain[m]),
      .sample  (op_plain[m]),
      .product (product[0][m])
    );

    pcc_replica_mult #(.COEF_BITS(18), .DATA_BITS(13)) u_sum (
      .clk     (clk),
      .coef    (coef_sum[m]),
      .sample  (op_sum[m]),
      .product (product[1][m])
    );

    pcc_replica_mult #(.COEF_BITS(18), .DATA_BITS(13)) u_diff (
      .clk     (clk),
      .coef    (coef_diff[m]),
      .sample  (op_diff[m]),
      .product (product[2][m])
    );
  end

  logic signed [PRODUCT_BITS-1:0] gain_plain_product;
  logic signed [PRODUCT_BITS-1:0] gain_mixed_product;

  pcc_replica_mult #(.COEF_BITS(19), .DATA_BITS(12)) u_gain_plain (
    .clk     (clk),
    .coef    (gain_coef_plain),
    .sample  (gain_op_plain),
    .product (gain_plain_product)
  );

  pcc_replica_mult #(.COEF_BITS(18), .DATA_BITS(13)) u_gain_mixed (
    .clk     (clk),
    .coef    (gain_coef_mixed),
    .sample  (gain_op_mixed),
    .product (gain_mixed_product)
  );

  // Add each lane in a tree, one level a stage. The last level adds the first half of the sample
  // on the second half, so a lane holds the full sum once the second half has passed; it first
  // compresses its three words into two. Every level adds in slices of SLICE_BITS, each slice
  // formed for both carries into it and kept apart from logic optimization, which would otherwise
  // fold the slices back into one carry chain.
  localparam int SLICE_BITS = 8;

  logic signed [33:0] lane_total [3];

  for (genvar lane = 0; lane < 3; lane++) begin : lane_tree
    for (genvar level = 0; level < LEVELS; level++) begin : tree
      localparam int COUNT = (HALF + (1 << level) - 1) >> level;
      localparam int NODES = (COUNT + 1) >> 1;
      localparam int WIDTH = PRODUCT_BITS + level;
      localparam bit LAST = level == LEVELS - 1;
      localparam int ADD_BITS = LAST ? 34 : WIDTH + 1;

      logic signed [WIDTH-1:0] node_in [COUNT];
      logic signed [WIDTH:0]   node_out [NODES];

      for (genvar i = 0; i < COUNT; i++) begin : feed
        if (level == 0) begin : products
          assign node_in[i] = product[lane][i];
        end else begin : sums
          assign node_in[i] = tree[level-1].node_out[i];
        end
      end

      for (genvar i = 0; i < NODES; i++) begin : node
        if (2 * i + 1 < COUNT) begin : add
          logic [ADD_BITS-1:0] left;
          logic [ADD_BITS-1:0] right;
          logic [ADD_BITS-1:0] sum;

          if (LAST) begin : g_total
            logic signed [33:0] total;
            logic        [33:0] base;
            logic        [33:0] word0;
            logic        [33:0] word1;

            assign word0 = 34'(node_in[0]);
            assign word1 = 34'(node_in[1]);
            assign left = base ^ word0 ^ word1;
            assign right = ((base & word0) | (base & word1) | (word0 & word1)) << 1;

            // Keep a copy of the sum that is already cleared for a first half, selected by the
            // step half that the next cycle will see, so that the select is not in front of the add.
            // The lane takes that step half from a copy of its own, kept from being merged, to
            // spare the fan-out of the shared one.
            logic base_half;

            (* keep *)
            always_ff @(posedge clk) begin
              if (rst) begin
                base_half <= 1'b0;
              end else begin
                base_half <= step_half[LANE_STAGE-3];
              end
            end

            always_ff @(posedge clk) begin
              total <= sum;
              base <= base_half ? sum : 34'd0;
            end

            assign lane_total[lane] = total;
          end else begin : g_pair
            assign left = ADD_BITS'(node_in[2*i]);
            assign right = ADD_BITS'(node_in[2*i+1]);

            always_ff @(posedge clk) begin
              node_out[i] <= sum;
            end
          end

          pcc_slice_add #(.WIDTH(ADD_BITS), .LOW_BITS(SLICE_BITS), .SLICE_BITS(SLICE_BITS)) u_add (
            .rows      ({right, left}),
            .carry_in  (1'b0),
            .sum       (sum),
            .carry_out ()
          );
        end else begin : pass
          always_ff @(posedge clk) begin
            node_out[i] <= node_in[2*i];
          end
        end
      end
    end
  end

  // Combine the lanes, I first and Q on the next cycle. The sums fit 34 bits for up to ten taps, so
  // the lanes may wrap.
  logic               sample_done;
  logic signed [33:0] sum;
  logic signed [33:0] sum_q_hold;
  logic               hold_last;
  logic               hold_final;
  logic [ACC_STAGE:SUM_STAGE] control_valid;
  logic [ACC_STAGE:SUM_STAGE] control_imag;
  logic [ACC_STAGE:SUM_STAGE] control_first;
  logic [ACC_STAGE:SUM_STAGE] control_last;
  logic [ACC_STAGE:SUM_STAGE] control_final;

  assign sample_done = step_valid[LANE_STAGE] && step_half[LANE_STAGE];

  always_ff @(posedge clk) begin
    if (sample_done) begin
      sum <= lane_total[0] - lane_total[1];
      sum_q_hold <= lane_total[0] + lane_total[2];
    end else begin
      sum <= sum_q_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_valid <= '0;
      control_imag <= '0;
      control_first <= '0;
      control_last <= '0;
      control_final <= '0;
      hold_last <= 1'b0;
      hold_final <= 1'b0;
    end else begin
      if (sample_done) begin
        hold_last <= step_last[LANE_STAGE];
        hold_final <= step_final[LANE_STAGE];
      end
      control_valid[SUM_STAGE] <= sample_done || (control_valid[SUM_STAGE] && !control_imag[SUM_STAGE]);
      control_imag[SUM_STAGE] <= !sample_done;
      control_first[SUM_STAGE] <= sample_done && step_first[LANE_STAGE];
      control_last[SUM_STAGE] <= !sample_done && hold_last;
      control_final[SUM_STAGE] <= !sample_done && hold_final;
      for (int s = SUM_STAGE + 1; s <= ACC_STAGE; s++) begin
        control_valid[s] <= control_valid[s-1];
        control_imag[s] <= control_imag[s-1];
        control_first[s] <= control_first[s-1];
        control_last[s] <= control_last[s-1];
        control_final[s] <= control_final[s-1];
      end
    end
  end

  // Scale the remote carrier, g_r on the first half and g_i on the second, and keep b_i (g_i + g_q)
  // for the second.
  logic signed [PRODUCT_BITS-1:0] gain_plain_hold;
  logic signed [PRODUCT_BITS-1:0] gain_total;
  logic signed [16:0]             gain_pipe [PROD_STAGE+1:DIFF_STAGE+1];
  // Form the sum of the second half and the difference of the first in slices like the tree, the
  // difference as the inverted operand plus one, and select between them at the end, so that the
  // step half drives only the final select.
  logic [PRODUCT_BITS-1:0] gain_plus;
  logic [PRODUCT_BITS-1:0] gain_minus;

  pcc_slice_add #(.WIDTH(PRODUCT_BITS), .LOW_BITS(SLICE_BITS), .SLICE_BITS(SLICE_BITS)) u_gain_add (
    .rows      ({gain_mixed_product, gain_plain_hold}),
    .carry_in  (1'b0),
    .sum       (gain_plus),
    .carry_out ()
  );

  pcc_slice_add #(.WIDTH(PRODUCT_BITS), .LOW_BITS(SLICE_BITS), .SLICE_BITS(SLICE_BITS), .CARRY_IN(1'b1)) u_gain_subtract (
    .rows      ({~gain_mixed_product, gain_plain_product}),
    .carry_in  (1'b1),
    .sum       (gain_minus),
    .carry_out ()
  );

  assign gain_total = step_half[PROD_STAGE] ? gain_plus : gain_minus;

  always_ff @(posedge clk) begin
    if (!step_half[PROD_STAGE]) begin
      gain_plain_hold <= gain_plain_product;
    end
    gain_pipe[PROD_STAGE+1] <= gain_total[30:14];
    for (int s = PROD_STAGE + 2; s <= DIFF_STAGE + 1; s++) begin
      gain_pipe[s] <= gain_pipe[s-1];
    end
  end

  // subtract the replica
  logic signed [19:0] replica_value;
  logic signed [20:0] replica_wide;
  logic signed [20:0] received_wide;
  logic signed [20:0] diff;

  assign replica_value = sum[33:14];
  assign replica_wide = {replica_value[19], replica_value};
  assign received_wide = {{9{r_pipe[SUM_STAGE+1][11]}}, r_pipe[SUM_STAGE+1]};

  always_ff @(posedge clk) begin
    diff <= received_wide - replica_wide;
  end

  // saturate the residual and remove the remote carrier for the noise
  logic signed [21:0] diff_wide;
  logic signed [21:0] gain_wide;
  logic               overflow;
  logic signed [11:0] err_sat;
  logic signed [11:0] err_prev;
  logic signed [21:0] err_full;

  assign diff_wide = {diff[20], diff};
  assign gain_wide = {{5{gain_pipe[DIFF_STAGE+1][16]}}, gain_pipe[DIFF_STAGE+1]};
  assign overflow = diff[20:11] != {10{diff[20]}};

  always_ff @(posedge clk) begin
    if (overflow) begin
      err_sat <= diff[20] ? -12'sd2048 : 12'sd2047;
    end else begin
      err_sat <= diff[11:0];
    end
    err_full <= diff_wide - gain_wide;
    err_prev <= err_sat;
  end

  // write a sample once its Q component is ready
  logic        fifo_write;
  logic [23:0] fifo_data;
  logic        credit;

  assign fifo_write = control_valid[ERR_STAGE] && control_imag[ERR_STAGE];
  assign fifo_data = {err_sat, err_prev};
  assign credit = tok_valid && mode == MODE_PASS && !tok_j[13];

  pcc_res_fifo u_fifo (
    .clk         (clk),
    .rst         (rst),
    .rst_port    (rst_port),
    .credit      (credit),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .write_last  (control_final[ERR_STAGE]),
    .pass_frame  (pass_frame),
    .pass_number (pass_number),
    .res_room    (res_room),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_frame   (res_frame),
    .res_pass    (res_pass),
    .pass_done   (pass_done)
  );

  // square the noise sample
  logic [39:0] square;

  pcc_replica_square u_square (
    .clk    (clk),
    .value  (err_full),
    .square (square)
  );

  // Accumulate the segment power as a sum row and a carry row, one compressor level a term, with a
  // sticky flag for a carry out of bit 39. The terms are never negative, so a carry out marks a sum
  // of at least 2^40, and the report saturates. The rows are added when the segment is reported.
  logic [39:0] power_row;
  logic [39:0] power_carry_row;
  logic [39:0] power_majority;
  logic        power_over;

  assign power_majority = (power_row & power_carry_row) | (power_row & square) | (power_carry_row & square);

  always_ff @(posedge clk) begin
    if (control_valid[SQUARE_STAGE]) begin
      if (control_first[SQUARE_STAGE]) begin
        power_row <= square;
        power_carry_row <= 40'd0;
        power_over <= 1'b0;
      end else begin
        power_row <= power_row ^ power_carry_row ^ square;
        power_carry_row <= {power_majority[38:0], 1'b0};
        power_over <= power_over || power_majority[39];
      end
    end
  end

  // Add the two rows in slices like the tree for the report.
  logic [40:0] power_sum;

  pcc_slice_add #(.WIDTH(40), .LOW_BITS(SLICE_BITS), .SLICE_BITS(SLICE_BITS), .CARRY_OUT(1'b1)) u_power_add (
    .rows      ({power_carry_row, power_row}),
    .carry_in  (1'b0),
    .sum       (power_sum[39:0]),
    .carry_out (power_sum[40])
  );

  // accumulate the segment variance on the first step of a pair
  logic [21:0] var_acc;
  logic [21:0] var_next;
  logic [21:0] var_seg;
  logic [3:0]  seg_index;

  assign var_next = (pair_first ? 22'd0 : var_acc) + {9'd0, pair_vb};

  always_ff @(posedge clk) begin
    if (step_busy && step == 2'd0) begin
      var_acc <= var_next;
      if (pair_last) begin
        var_seg <= var_next;
        seg_index <= pair_seg;
      end
    end
  end

  // report the segment
  logic seg_done;

  assign seg_done = control_valid[ACC_STAGE] && control_last[ACC_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      nz_valid <= 1'b0;
    end else begin
      nz_valid <= seg_done;
    end
  end

  logic [39:0] power_report;
  logic        power_saturated;

  always_ff @(posedge clk) begin
    if (seg_done) begin
      nz_seg <= seg_index;
      nz_var <= {2'd0, var_seg};
      power_report <= power_sum[39:0];
      power_saturated <= power_over || power_sum[40];
    end
  end

  // Saturate the power behind its register, which keeps the select of all 40 bits off the add.
  assign nz_pwr = power_report | {40{power_saturated}};

endmodule
