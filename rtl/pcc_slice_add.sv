// Sliced carry-select adder
module pcc_slice_add #(
  parameter int WIDTH = 32,
  parameter int ROWS = 2,
  parameter int LOW_BITS = 8,
  parameter int SLICE_BITS = 8,
  parameter bit CARRY_IN = 1'b0,
  parameter bit CARRY_OUT = 1'b0
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  input  logic                  carry_in,
  output logic [WIDTH-1:0]      sum,
  output logic                  carry_out
);

  localparam int SLICES = 1 + (WIDTH - LOW_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [2*WIDTH-1:0] pair;
  logic [WIDTH-1:0]   left;
  logic [WIDTH-1:0]   right;
  logic [SLICES:1]    carry;

  // compress three rows to two
  if (ROWS > 2) begin : g_compress
    pcc_carry_save #(.WIDTH(WIDTH), .ROWS(ROWS), .OUT_ROWS(2)) u_compress (
      .rows    (rows),
      .reduced (pair)
    );
  end else begin : g_pair
    assign pair = rows;
  end

  assign left = pair[WIDTH-1:0];
  assign right = pair[2*WIDTH-1:WIDTH];

  // Add the lowest slice with the carry in, and every upper slice for both carries into it, then
  // select by the carry of the slice below. The slices carry a keep attribute, because logic
  // optimization would otherwise fold them back into one carry chain as long as the word. The top
  // slice forms its carry out only when the port is used.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LSB = k == 0 ? 0 : LOW_BITS + (k - 1) * SLICE_BITS;
    localparam int SIZE = k == 0 ? LOW_BITS : SLICE_BITS;
    localparam int MSB = LSB + SIZE < WIDTH ? LSB + SIZE - 1 : WIDTH - 1;
    localparam int BITS = MSB - LSB + 1;
    localparam int OUT = k < SLICES - 1 || CARRY_OUT ? 1 : 0;

    if (k == 0 && CARRY_IN) begin : g_first_in
      (* keep *) logic [BITS+1:0] plain;

      assign plain = (BITS + 2)'({left[MSB:LSB], 1'b1}) + (BITS + 2)'({right[MSB:LSB], carry_in});
      assign sum[MSB:LSB] = plain[BITS:1];
      assign carry[k+1] = plain[BITS+1];
    end else if (k == 0) begin : g_first
      (* keep *) logic [BITS:0] plain;

      assign plain = (BITS + 1)'(left[MSB:LSB]) + (BITS + 1)'(right[MSB:LSB]);
      assign sum[MSB:LSB] = plain[BITS-1:0];
      assign carry[k+1] = plain[BITS];
    end else begin : g_select
      (* keep *) logic [BITS+OUT-1:0] plain;
      (* keep *) logic [BITS+OUT:0]   plus_one;

      assign plain = (BITS + OUT)'(left[MSB:LSB]) + (BITS + OUT)'(right[MSB:LSB]);
      assign plus_one = (BITS + OUT + 1)'({left[MSB:LSB], 1'b1}) + (BITS + OUT + 1)'({right[MSB:LSB], 1'b1});
      assign sum[MSB:LSB] = carry[k] ? plus_one[BITS:1] : plain[BITS-1:0];
      if (OUT == 1) begin : g_carry
        assign carry[k+1] = carry[k] ? plus_one[BITS+1] : plain[BITS];
      end
    end
  end

  if (CARRY_OUT) begin : g_carry_out
    assign carry_out = carry[SLICES];
  end else begin : g_no_carry_out
    assign carry_out = 1'b0;
  end

endmodule
