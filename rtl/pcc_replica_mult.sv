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
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (WIDTH - 1)) | (WIDTH'(1) << (COEF_BITS - 1))
                                           | (WIDTH'(1) << (DATA_BITS - 1));

  logic [ROWS*WIDTH-1:0] rows;
  logic [3*WIDTH-1:0]    reduced;
  logic [WIDTH-1:0]      part [3];
  logic [WIDTH-1:0]      sum;

  // Form one row per sample bit and reduce them to three rows. Each row keeps the inverse of its
  // sign bit in place of a sign extension, and the correction row restores the sum.
  for (genvar j = 0; j < DATA_BITS - 1; j++) begin : g_bit
    assign rows[j*WIDTH+:WIDTH] = WIDTH'({~(coef[COEF_BITS-1] & sample[j]), coef[COEF_BITS-2:0] & {(COEF_BITS-1){sample[j]}}}) << j;
  end
  assign rows[(DATA_BITS-1)*WIDTH+:WIDTH] = WIDTH'({coef[COEF_BITS-1] & sample[DATA_BITS-1],
                                                   ~(coef[COEF_BITS-2:0] & {(COEF_BITS-1){sample[DATA_BITS-1]}})}) << (DATA_BITS - 1);
  assign rows[DATA_BITS*WIDTH+:WIDTH] = CORRECTION;

  pcc_carry_save #(.WIDTH(WIDTH), .ROWS(ROWS)) u_reduce (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      part[r] <= reduced[r*WIDTH+:WIDTH];
    end
  end

  // add the three rows in a lower and an upper slice
  pcc_slice_add #(.WIDTH(WIDTH), .ROWS(3), .LOW_BITS(LOW_BITS), .SLICE_BITS(WIDTH - LOW_BITS)) u_add (
    .rows      ({part[2], part[1], part[0]}),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
