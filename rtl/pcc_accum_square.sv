// Correlation square lane
module pcc_accum_square #(
  parameter bit HAS_EXTRA = 1'b0
) (
  input  logic               clk,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic        [11:0] extra,
  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_select,
  output logic        [33:0] acc0,
  output logic        [33:0] acc1
);

  logic signed [11:0] op_x_i;
  logic signed [11:0] op_x_q;
  logic        [11:0] op_extra;
  logic        [26*25-1:0] rows;
  logic        [3*25-1:0]  reduced;
  logic        [24:0] part [3];
  logic        [24:0] term_sum;
  logic        [24:0] term;
  logic               part_valid;
  logic               part_first;
  logic               part_select;
  logic               acc_first;
  logic               acc_select;
  logic               acc_load0;
  logic               acc_load1;
  logic        [32:0] sum0;
  logic        [32:0] sum1;
  logic        [32:0] base;
  logic        [32:0] next;

  // Form row j of the square of a signed 12-bit value, one row per bit. Each row keeps the
  // inverse of its sign bit in place of a sign extension, and the constant -2^23 + 2^12
  // restores the sum.
  function automatic logic [24:0] square_row(logic [11:0] x, int j);
    if (j < 11) begin
      return 25'({~(x[11] & x[j]), x[10:0] & {11{x[j]}}}) << j;
    end
    return 25'({x[11], ~(x[10:0] & {11{x[11]}})}) << 11;
  endfunction

  // register operands
  always_ff @(posedge clk) begin
    op_x_i <= x_i;
    op_x_q <= x_q;
    op_extra <= HAS_EXTRA ? extra : 12'd0;
  end

  // Reduce the 24 rows of both squares, the extra term and the constants of both squares
  // (2^24 + 2^13 modulo 2^25) to three rows in six levels. The term is below 2^25, so 25 bits
  // hold it exactly.
  for (genvar j = 0; j < 12; j++) begin : g_row
    assign rows[j*25+:25] = square_row(op_x_i, j);
    assign rows[(12+j)*25+:25] = square_row(op_x_q, j);
  end
  assign rows[24*25+:25] = 25'(op_extra) << 12;
  assign rows[25*25+:25] = 25'h100_2000;

  pcc_carry_save #(.WIDTH(25), .ROWS(26)) u_reduce (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= reduced[r*25+:25];
    end
  end

  // keep one control copy per register group, see pcc_accum_lane
  (* keep *)
  always_ff @(posedge clk) begin
    part_valid <= op_valid;
    part_first <= op_first;
    part_select <= op_select;
  end

  // Add the three rows in a lower slice of 13 bits and an upper slice of 12 bits formed for
  // both carries.
  pcc_slice_add #(.WIDTH(25), .ROWS(3), .LOW_BITS(13), .SLICE_BITS(13)) u_term_add (
    .rows      ({part[2], part[1], part[0]}),
    .carry_in  (1'b0),
    .sum       (term_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    term <= term_sum;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    acc_first <= part_first;
    acc_select <= part_select;
    acc_load0 <= part_valid && !part_select;
    acc_load1 <= part_valid && part_select;
  end

  // Accumulate unsigned in three slices of 11 bits, the upper two formed for both carries. A
  // lane sum stays below 2^33.
  assign base = acc_first ? 33'd0 : (acc_select ? sum1 : sum0);

  pcc_slice_add #(.WIDTH(33), .LOW_BITS(11), .SLICE_BITS(11)) u_sum_add (
    .rows      ({33'(term), base}),
    .carry_in  (1'b0),
    .sum       (next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (acc_load0) sum0 <= next;
    if (acc_load1) sum1 <= next;
  end

  assign acc0 = {1'b0, sum0};
  assign acc1 = {1'b0, sum1};

endmodule
