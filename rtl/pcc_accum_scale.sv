// Reweighting multiplier
module pcc_accum_scale (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_imag,
  input  logic               in_last,
  input  logic               in_final,
  input  logic        [3:0]  in_row,
  input  logic        [3:0]  in_col,
  input  logic signed [34:0] in_value,
  input  logic        [15:0] wt_mant,
  input  logic        [5:0]  wt_shift,
  output logic               out_valid,
  output logic               out_final,
  output logic        [3:0]  out_row,
  output logic        [3:0]  out_col,
  output logic signed [47:0] out_re,
  output logic signed [47:0] out_im
);

  logic        [51:0] row [17];
  logic        [51:0] level [5][12];
  logic        [51:0] part [3];
  logic        [51:0] row_sum;
  logic        [51:0] row_carry;
  logic        [51:0] full_sum;
  logic signed [51:0] full;
  logic signed [47:0] scaled;
  logic        [1:0]  valid_pipe;
  logic        [1:0]  last_pipe;
  logic        [1:0]  final_pipe;
  logic        [1:0]  imag_pipe;
  logic        [3:0]  row_pipe [2];
  logic        [3:0]  col_pipe [2];
  logic        [5:0]  shift_pipe [2];
  logic        [7:1]  full_carry;

  // Add three rows into a sum row and a carry row.
  function automatic logic [103:0] compress(logic [51:0] x, logic [51:0] y, logic [51:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Form one row per weight bit and reduce the rows to three in five levels. Each row keeps the
  // inverse of the value's sign bit in place of a sign extension, and the constant row
  // (2^52 - 2^50 + 2^34) restores the sum modulo 2^52.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row[j] = 52'({~(in_value[34] & wt_mant[j]), in_value[33:0] & {34{wt_mant[j]}}}) << j;
    end
    row[16] = 52'hc_0004_0000_0000;
    for (int g = 0; g < 5; g++) begin
      {level[0][2*g+1], level[0][2*g]} = compress(row[3*g], row[3*g+1], row[3*g+2]);
    end
    level[0][10] = row[15];
    level[0][11] = row[16];
    for (int g = 0; g < 4; g++) begin
      {level[1][2*g+1], level[1][2*g]} = compress(level[0][3*g], level[0][3*g+1], level[0][3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level[2][2*g+1], level[2][2*g]} = compress(level[1][3*g], level[1][3*g+1], level[1][3*g+2]);
    end
    level[2][4] = level[1][6];
    level[2][5] = level[1][7];
    for (int g = 0; g < 2; g++) begin
      {level[3][2*g+1], level[3][2*g]} = compress(level[2][3*g], level[2][3*g+1], level[2][3*g+2]);
    end
    {level[4][1], level[4][0]} = compress(level[3][0], level[3][1], level[3][2]);
    level[4][2] = level[3][3];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= level[4][r];
    end
  end

  // Add the three rows in slices of 8 bits, each upper slice formed for both carries into it. The
  // slices carry a keep attribute, because logic optimization would otherwise fold them back into
  // one carry chain.
  assign {row_carry, row_sum} = compress(part[0], part[1], part[2]);

  for (genvar k = 0; k < 7; k++) begin : g_slice
    localparam int LSB = 8 * k;
    localparam int BITS = k < 6 ? 8 : 4;

    (* keep *) logic [BITS:0] plain;

    assign plain = (BITS + 1)'(row_sum[LSB+:BITS]) + (BITS + 1)'(row_carry[LSB+:BITS]);

    if (k == 0) begin : g_first
      assign full_sum[LSB+:BITS] = plain[BITS-1:0];
      assign full_carry[k+1] = plain[BITS];
    end else begin : g_select
      (* keep *) logic [BITS+1:0] plus_one;

      assign plus_one = (BITS + 2)'({row_sum[LSB+:BITS], 1'b1}) + (BITS + 2)'({row_carry[LSB+:BITS], 1'b1});
      assign full_sum[LSB+:BITS] = full_carry[k] ? plus_one[BITS:1] : plain[BITS-1:0];
      if (k < 6) begin : g_carry
        assign full_carry[k+1] = full_carry[k] ? plus_one[BITS+1] : plain[BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    full <= full_sum;
  end

  // Shift and drive the port. The real part of a complex entry arrives one
  // cycle ahead of its imaginary part and waits in out_re.
  assign scaled = 48'(full >>> shift_pipe[1]);

  always_ff @(posedge clk) begin
    if (valid_pipe[1] && !imag_pipe[1]) out_re <= scaled;
    if (valid_pipe[1]) out_im <= imag_pipe[1] ? scaled : 48'sd0;
    if (valid_pipe[1] && last_pipe[1]) begin
      out_row <= row_pipe[1];
      out_col <= col_pipe[1];
    end
  end

  // carry entry fields
  always_ff @(posedge clk) begin
    row_pipe[0] <= in_row;
    row_pipe[1] <= row_pipe[0];
    col_pipe[0] <= in_col;
    col_pipe[1] <= col_pipe[0];
    shift_pipe[0] <= wt_shift;
    shift_pipe[1] <= shift_pipe[0];
    imag_pipe <= {imag_pipe[0], in_imag};
    last_pipe <= {last_pipe[0], in_last};
  end

  // carry valid and final
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 2'b00;
      final_pipe <= 2'b00;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      final_pipe <= {final_pipe[0], in_valid && in_last && in_final};
      out_valid <= valid_pipe[1] && last_pipe[1];
      out_final <= final_pipe[1];
    end
  end

endmodule
