// Carry-save row reduction
module pcc_carry_save #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 3
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced
);

  // Count the rows left after a number of compressor levels.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // Compress each group of three rows into a sum row and a carry row, lowest rows first, and pass
  // the one or two rows left over to the next level.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [COUNT*WIDTH-1:0] row;

    if (l == 0) begin : g_rows
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int LEFT = PREVIOUS % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[l-1].row[(3*g)*WIDTH+:WIDTH];
        assign y = g_level[l-1].row[(3*g+1)*WIDTH+:WIDTH];
        assign z = g_level[l-1].row[(3*g+2)*WIDTH+:WIDTH];
        assign row[(2*g)*WIDTH+:WIDTH] = x ^ y ^ z;
        assign row[(2*g+1)*WIDTH+:WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      if (LEFT > 0) begin : g_pass
        assign row[(2*GROUPS)*WIDTH+:LEFT*WIDTH] = g_level[l-1].row[(3*GROUPS)*WIDTH+:LEFT*WIDTH];
      end
    end
  end

  assign reduced = g_level[LEVELS].row;

endmodule
