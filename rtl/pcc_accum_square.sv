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
  logic        [24:0] part [3];
  logic        [24:0] row_sum;
  logic        [24:0] row_carry;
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
  logic               middle_out;
  logic        [32:0] next;

  (* keep *) logic [13:0] term_low;
  (* keep *) logic [11:0] term_high;
  (* keep *) logic [12:0] term_high_carry;
  (* keep *) logic [11:0] low;
  (* keep *) logic [11:0] middle;
  (* keep *) logic [12:0] middle_carry;
  (* keep *) logic [10:0] high;
  (* keep *) logic [11:0] high_carry;

  // Form row j of the square of a signed 12-bit value, one row per bit. Each row keeps the
  // inverse of its sign bit in place of a sign extension, and the constant -2^23 + 2^12
  // restores the sum.
  function automatic logic [24:0] square_row(logic [11:0] x, int j);
    if (j < 11) begin
      return 25'({~(x[11] & x[j]), x[10:0] & {11{x[j]}}}) << j;
    end
    return 25'({x[11], ~(x[10:0] & {11{x[11]}})}) << 11;
  endfunction

  // Add three rows into a sum row and a carry row.
  function automatic logic [49:0] compress(logic [24:0] x, logic [24:0] y, logic [24:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Count the rows left of 26 after a number of compressor levels.
  function automatic int rows_after(int levels);
    int count;
    count = 26;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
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
  for (genvar l = 0; l <= 6; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [24:0] row [COUNT];

    if (l == 0) begin : g_rows
      for (genvar j = 0; j < 12; j++) begin : g_row
        assign row[j] = square_row(op_x_i, j);
        assign row[12+j] = square_row(op_x_q, j);
      end
      assign row[24] = 25'(op_extra) << 12;
      assign row[25] = 25'h100_2000;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);

      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_group
        assign {row[2*g+1], row[2*g]} = compress(g_level[l-1].row[3*g], g_level[l-1].row[3*g+1], g_level[l-1].row[3*g+2]);
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*(PREVIOUS/3)+r] = g_level[l-1].row[3*(PREVIOUS/3)+r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= g_level[6].row[r];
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
  // both carries. The slices carry a keep attribute, because logic optimization would
  // otherwise fold them back into one long carry chain.
  assign {row_carry, row_sum} = compress(part[0], part[1], part[2]);
  assign term_low = 14'(row_sum[12:0]) + 14'(row_carry[12:0]);
  assign term_high = row_sum[24:13] + row_carry[24:13];
  assign term_high_carry = {row_sum[24:13], 1'b1} + {row_carry[24:13], 1'b1};

  always_ff @(posedge clk) begin
    term <= {term_low[13] ? term_high_carry[12:1] : term_high, term_low[12:0]};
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
  assign low = 12'(base[10:0]) + 12'(term[10:0]);
  assign middle = 12'(base[21:11]) + 12'(term[21:11]);
  assign middle_carry = 13'({base[21:11], 1'b1}) + 13'({term[21:11], 1'b1});
  assign high = base[32:22] + 11'(term[24:22]);
  assign high_carry = {base[32:22], 1'b1} + {8'd0, term[24:22], 1'b1};
  assign middle_out = low[11] ? middle_carry[12] : middle[11];
  assign next = {middle_out ? high_carry[11:1] : high, low[11] ? middle_carry[11:1] : middle[10:0], low[10:0]};

  always_ff @(posedge clk) begin
    if (acc_load0) sum0 <= next;
    if (acc_load1) sum1 <= next;
  end

  assign acc0 = {1'b0, sum0};
  assign acc1 = {1'b0, sum1};

endmodule
