// Correlation lane
module pcc_accum_lane #(
  parameter bit SWAP0 = 1'b0,
  parameter bit SWAP1 = 1'b0
) (
  input  logic               clk,
  input  logic               init_mode,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [12:0] x_d,
  input  logic signed [11:0] y_i,
  input  logic signed [12:0] y_d,
  input  logic signed [12:0] y_s,
  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_select,
  output logic signed [33:0] acc0_re,
  output logic signed [33:0] acc0_im,
  output logic signed [33:0] acc1_re,
  output logic signed [33:0] acc1_im
);

  logic signed [11:0] op_x_i;
  logic signed [11:0] op_x_q;
  logic signed [12:0] op_x_d;
  logic signed [11:0] op_y_i;
  logic signed [12:0] op_y_d;
  logic signed [12:0] op_y_s;
  logic        [25:0] row_1 [13];
  logic        [25:0] row_2 [13];
  logic        [25:0] row_3 [13];
  logic               part_valid;
  logic               part_first;
  logic               part_select;
  logic               swap_part;
  logic               re_first;
  logic               re_select;
  logic               re_load0;
  logic               re_load1;
  logic               im_first;
  logic               im_select;
  logic               im_load0;
  logic               im_load1;
  logic               im_negate;
  logic        [32:0] sum0 [2];
  logic        [32:0] sum1 [2];

  // Form row j of a signed 12 by 13 product, one row per bit of the second factor. Each row
  // keeps the inverse of its sign bit in place of a sign extension, and the constant
  // -2^24 + 2^12 + 2^11 restores the sum.
  function automatic logic [25:0] product_row(logic [11:0] x, logic [12:0] y, int j);
    if (j < 12) begin
      return 26'({~(x[11] & y[j]), x[10:0] & {11{y[j]}}}) << j;
    end
    return 26'({x[11] & y[12], ~(x[10:0] & {11{y[12]}})}) << 12;
  endfunction

  // register operands
  always_ff @(posedge clk) begin
    op_x_i <= x_i;
    op_x_q <= x_q;
    op_x_d <= x_d;
    op_y_i <= y_i;
    op_y_d <= y_d;
    op_y_s <= y_s;
  end

  for (genvar j = 0; j < 13; j++) begin : g_row
    assign row_1[j] = product_row(op_y_i, op_x_d, j);
    assign row_2[j] = product_row(op_x_i, op_y_d, j);
    assign row_3[j] = product_row(op_x_q, op_y_s, j);
  end

  // Reduce both terms to three rows each in six levels. re (index 0) adds the rows of k1 and k3
  // with their two constants (2^25 + 2^13 + 2^12 modulo 2^26). im (index 1) adds k1 and the
  // inverted rows of k2, and the 13 units that the inversion drops.
  for (genvar t = 0; t < 2; t++) begin : g_tree
    logic [27*26-1:0] rows;
    logic [3*26-1:0]  reduced;
    logic [25:0]      part [3];

    for (genvar j = 0; j < 13; j++) begin : g_row
      assign rows[j*26+:26] = row_1[j];
      assign rows[(13+j)*26+:26] = t == 0 ? row_3[j] : ~row_2[j];
    end
    assign rows[26*26+:26] = t == 0 ? 26'h200_3000 : 26'd13;

    pcc_carry_save #(.WIDTH(26), .ROWS(27)) u_reduce (
      .rows    (rows),
      .reduced (reduced)
    );

    always_ff @(posedge clk) begin
      for (int r = 0; r < 3; r++) begin
        part[r] <= reduced[r*26+:26];
      end
    end
  end

  // Hold one copy of every control per register group. The copies carry a
  // keep attribute because synthesis would merge them, and each one drives a
  // group of about 30 flops without buffering.
  (* keep *)
  always_ff @(posedge clk) begin
    part_valid <= op_valid;
    part_first <= op_first;
    part_select <= op_select;
    swap_part <= init_mode && (op_select ? SWAP1 : SWAP0);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    re_first <= part_first;
    re_select <= part_select;
    re_load0 <= part_valid && !part_select;
    re_load1 <= part_valid && part_select;
    im_first <= part_first;
    im_select <= part_select;
    im_load0 <= part_valid && !part_select;
    im_load1 <= part_valid && part_select;
    im_negate <= swap_part;
  end

  // Add up and accumulate re (index 0) and im (index 1). Each carry-propagate add is cut into
  // kept slices, and the upper slices are formed for both carries into them. Sums that are formed
  // as conj(y) x to reuse a fixed x operand subtract im, so the lane accumulates the conjugate back.
  for (genvar t = 0; t < 2; t++) begin : g_term
    logic [25:0] term_sum;
    logic [25:0] term;
    logic        first;
    logic        select;
    logic        load0;
    logic        load1;
    logic        negate;
    logic [32:0] base;
    logic [32:0] operand;
    logic [32:0] next;

    // add the three rows in two slices of 13 bits
    pcc_slice_add #(.WIDTH(26), .ROWS(3), .LOW_BITS(13), .SLICE_BITS(13)) u_term_add (
      .rows      ({g_tree[t].part[2], g_tree[t].part[1], g_tree[t].part[0]}),
      .carry_in  (1'b0),
      .sum       (term_sum),
      .carry_out ()
    );

    always_ff @(posedge clk) begin
      term <= term_sum;
    end

    // add the term into the selected accumulator in three slices of 11 bits
    assign first = t == 0 ? re_first : im_first;
    assign select = t == 0 ? re_select : im_select;
    assign load0 = t == 0 ? re_load0 : im_load0;
    assign load1 = t == 0 ? re_load1 : im_load1;
    assign negate = t == 1 && im_negate;
    assign base = first ? 33'd0 : (select ? sum1[t] : sum0[t]);
    assign operand = 33'($signed(term ^ {26{negate}}));

    pcc_slice_add #(.WIDTH(33), .LOW_BITS(11), .SLICE_BITS(11), .CARRY_IN(1'b1)) u_sum_add (
      .rows      ({operand, base}),
      .carry_in  (negate),
      .sum       (next),
      .carry_out ()
    );

    always_ff @(posedge clk) begin
      if (load0) sum0[t] <= next;
      if (load1) sum1[t] <= next;
    end
  end

  // Read a real part of -2^32 as +2^32. The sums lie in -2^32 + 1 .. 2^32,
  // so 33 bits hold them modulo 2^33 and only this pattern needs a fix.
  assign acc0_re = {sum0[0][32] && sum0[0][31:0] != 32'd0, sum0[0]};
  assign acc1_re = {sum1[0][32] && sum1[0][31:0] != 32'd0, sum1[0]};
  assign acc0_im = 34'($signed(sum0[1]));
  assign acc1_im = 34'($signed(sum1[1]));

endmodule
