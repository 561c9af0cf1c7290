// Replica tap multiplier
module pcc_replica_mult #(
  parameter int COEF_BITS = 18,
  parameter int DATA_BITS = 12
) (
  input  logic                                  clk,
  input  logic signed [COEF_BITS-1:0]           coef,
  input  logic signed [DATA_BITS-1:0]           sample,
  output logic signed [COEF_BITS+DATA_BITS-1:0] product
);

  localparam int WIDTH = COEF_BITS + DATA_BITS;
  localparam int ROWS = DATA_BITS + 1;
  localparam int LOW_BITS = WIDTH / 2;
  localparam int HIGH_BITS = WIDTH - LOW_BITS;
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (WIDTH - 1)) | (WIDTH'(1) << (COEF_BITS - 1))
                                           | (WIDTH'(1) << (DATA_BITS - 1));

  // Count the rows left after a number of compressor levels.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_three();
    int levels;
    levels = 0;
    while (rows_after(levels) > 3) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_three();

  // Add three rows into a sum row and a carry row.
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Form one row per sample bit and reduce them to three rows. Each row keeps the inverse of its
  // sign bit in place of a sign extension, and the correction row restores the sum.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_rows
      for (genvar j = 0; j < DATA_BITS - 1; j++) begin : g_bit
        assign row[j] = WIDTH'({~(coef[COEF_BITS-1] & sample[j]), coef[COEF_BITS-2:0] & {(COEF_BITS-1){sample[j]}}}) << j;
      end
      assign row[DATA_BITS-1] = WIDTH'({coef[COEF_BITS-1] & sample[DATA_BITS-1],
                                        ~(coef[COEF_BITS-2:0] & {(COEF_BITS-1){sample[DATA_BITS-1]}})}) << (DATA_BITS - 1);
      assign row[DATA_BITS] = CORRECTION;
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

  logic [WIDTH-1:0] part [3];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= g_level[LEVELS].row[r];
    end
  end

  // Add the three rows in a lower slice and an upper slice formed for both carries. The slices
  // carry a keep attribute, because logic optimization would otherwise fold them back into one
  // long carry chain.
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_carry;

  (* keep *) logic [LOW_BITS:0]  low;
  (* keep *) logic [HIGH_BITS-1:0] high;
  (* keep *) logic [HIGH_BITS:0] high_carry;

  assign {row_carry, row_sum} = compress(part[0], part[1], part[2]);
  assign low = (LOW_BITS + 1)'(row_sum[LOW_BITS-1:0]) + (LOW_BITS + 1)'(row_carry[LOW_BITS-1:0]);
  assign high = row_sum[WIDTH-1:LOW_BITS] + row_carry[WIDTH-1:LOW_BITS];
  assign high_carry = {row_sum[WIDTH-1:LOW_BITS], 1'b1} + {row_carry[WIDTH-1:LOW_BITS], 1'b1};

  always_ff @(posedge clk) begin
    product <= {low[LOW_BITS] ? high_carry[HIGH_BITS:1] : high, low[LOW_BITS-1:0]};
  end

endmodule
