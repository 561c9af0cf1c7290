// Solver pipelined multiplier
module pcc_solver_mul (
  input  logic               clk,
  input  logic signed [25:0] a,
  input  logic signed [25:0] b,
  output logic signed [51:0] p
);

  logic [27*52-1:0] rows;
  logic [3*52-1:0]  reduced;
  logic [51:0]      tree [3];
  logic [2*52-1:0]  tree_rows;
  logic [51:0]      tree_sum;
  logic [51:0]      tree_carry;
  logic [17:0]      low_part;
  logic [34:0]      upper_sum;
  logic [34:0]      upper_carry;
  logic [16:0]      low_bits;
  logic [18:0]      middle_wide;
  logic [17:0]      middle_part;
  logic [17:0]      top_sum;
  logic [17:0]      top_carry;
  logic [18:0]      top_wide;

  // form one row per bit of b
  // Each row keeps the inverse of its sign bit in place of a sign extension. The constant row
  // (2^51 + 2^26) restores the sum modulo 2^52, and the row of b[25] is negated by inverting it
  // and adding its 2^25 inside the same constant.
  for (genvar j = 0; j < 25; j++) begin : g_row
    assign rows[j*52+:52] = 52'({~(a[25] & b[j]), a[24:0] & {25{b[j]}}}) << j;
  end
  assign rows[25*52+:52] = 52'({a[25] & b[25], ~(a[24:0] & {25{b[25]}})}) << 25;
  assign rows[26*52+:52] = (52'd1 << 51) | (52'd1 << 26);

  // reduce 27 rows to three in six levels of compressors
  pcc_carry_save #(.WIDTH(52), .ROWS(27)) u_reduce (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      tree[r] <= reduced[r*52+:52];
    end
  end

  // Add the last two rows in three slices of 17, 17 and 18 bits, one slice a stage. Each slice
  // takes the carry of the slice below through an extra low bit.
  pcc_carry_save #(.WIDTH(52), .ROWS(3), .OUT_ROWS(2)) u_compress (
    .rows    ({tree[2], tree[1], tree[0]}),
    .reduced (tree_rows)
  );

  assign {tree_carry, tree_sum} = tree_rows;

  always_ff @(posedge clk) begin
    low_part <= 18'(tree_sum[16:0]) + 18'(tree_carry[16:0]);
    upper_sum <= tree_sum[51:17];
    upper_carry <= tree_carry[51:17];
  end

  assign middle_wide = 19'({upper_sum[16:0], 1'b1}) + 19'({upper_carry[16:0], low_part[17]});

  always_ff @(posedge clk) begin
    middle_part <= middle_wide[18:1];
    low_bits <= low_part[16:0];
    top_sum <= upper_sum[34:17];
    top_carry <= upper_carry[34:17];
  end

  assign top_wide = {top_sum, 1'b1} + {top_carry, middle_part[17]};

  always_ff @(posedge clk) begin
    p <= {top_wide[18:1], middle_part[16:0], low_bits};
  end

endmodule
