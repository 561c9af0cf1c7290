// Solver pipelined multiplier
module pcc_solver_mul (
  input  logic               clk,
  input  logic signed [25:0] a,
  input  logic signed [25:0] b,
  output logic signed [51:0] p
);

  logic [51:0] row [27];
  logic [51:0] level1 [18];
  logic [51:0] level2 [12];
  logic [51:0] level3 [8];
  logic [51:0] level4 [6];
  logic [51:0] level5 [4];
  logic [51:0] level6 [3];
  logic [51:0] tree [3];
  logic [51:0] tree_sum;
  logic [51:0] tree_carry;
  logic [17:0] low_part;
  logic [34:0] upper_sum;
  logic [34:0] upper_carry;
  logic [16:0] low_bits;
  logic [18:0] middle_wide;
  logic [17:0] middle_part;
  logic [17:0] top_sum;
  logic [17:0] top_carry;
  logic [18:0] top_wide;

  // Add three rows into a sum row and a carry row.
  function automatic logic [103:0] compress(logic [51:0] x, logic [51:0] y, logic [51:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // form one row per bit of b
  // Each row keeps the inverse of its sign bit in place of a sign extension. The constant row
  // (2^51 + 2^26) restores the sum modulo 2^52, and the row of b[25] is negated by inverting it
  // and adding its 2^25 inside the same constant.
  always_comb begin
    for (int j = 0; j < 25; j++) begin
      row[j] = 52'({~(a[25] & b[j]), a[24:0] & {25{b[j]}}}) << j;
    end
    row[25] = 52'({a[25] & b[25], ~(a[24:0] & {25{b[25]}})}) << 25;
    row[26] = (52'd1 << 51) | (52'd1 << 26);
  end

  // reduce 27 rows to three in six levels of compressors
  always_comb begin
    for (int g = 0; g < 9; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(row[3*g], row[3*g+1], row[3*g+2]);
    end
    for (int g = 0; g < 6; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int g = 0; g < 2; g++) begin
      {level5[2*g+1], level5[2*g]} = compress(level4[3*g], level4[3*g+1], level4[3*g+2]);
    end
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      tree[r] <= level6[r];
    end
  end

  // Add the last two rows in three slices of 17, 17 and 18 bits, one slice a stage. Each slice
  // takes the carry of the slice below through an extra low bit.
  assign {tree_carry, tree_sum} = compress(tree[0], tree[1], tree[2]);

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
