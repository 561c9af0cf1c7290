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

  logic        [17*52-1:0] rows;
  logic        [3*52-1:0]  reduced;
  logic        [51:0] part [3];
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

  // Form one row per weight bit and reduce the rows to three in five levels. Each row keeps the
  // inverse of the value's sign bit in place of a sign extension, and the constant row
  // (2^52 - 2^50 + 2^34) restores the sum modulo 2^52.
  for (genvar j = 0; j < 16; j++) begin : g_row
    assign rows[j*52+:52] = 52'({~(in_value[34] & wt_mant[j]), in_value[33:0] & {34{wt_mant[j]}}}) << j;
  end
  assign rows[16*52+:52] = 52'hc_0004_0000_0000;

  pcc_carry_save #(.WIDTH(52), .ROWS(17)) u_reduce (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= reduced[r*52+:52];
    end
  end

  // add the three rows in slices of 8 bits
  pcc_slice_add #(.WIDTH(52), .ROWS(3), .LOW_BITS(8), .SLICE_BITS(8)) u_add (
    .rows      ({part[2], part[1], part[0]}),
    .carry_in  (1'b0),
    .sum       (full_sum),
    .carry_out ()
  );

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
