// Scan flop model check
`timescale 1ns / 1ps

module scan_cell_tb;

  localparam int CELLS = 12;
  localparam int CYCLES = 400;

  logic             clk = 1'b0;
  logic [CELLS-1:0] d;
  logic [CELLS-1:0] si;
  logic [CELLS-1:0] se;
  wire  [CELLS-1:0] qn;
  logic [CELLS-1:0] expected;
  logic [CELLS-1:0] captured;
  int               errors = 0;
  int               seen_shift = 0;
  int               seen_capture = 0;

  SDFHx1_ASAP7_75t_L  cell_0  (.CLK(clk), .D(d[0]),  .SI(si[0]),  .SE(se[0]),  .QN(qn[0]));
  SDFHx2_ASAP7_75t_L  cell_1  (.CLK(clk), .D(d[1]),  .SI(si[1]),  .SE(se[1]),  .QN(qn[1]));
  SDFHx3_ASAP7_75t_L  cell_2  (.CLK(clk), .D(d[2]),  .SI(si[2]),  .SE(se[2]),  .QN(qn[2]));
  SDFHx4_ASAP7_75t_L  cell_3  (.CLK(clk), .D(d[3]),  .SI(si[3]),  .SE(se[3]),  .QN(qn[3]));
  SDFHx1_ASAP7_75t_R  cell_4  (.CLK(clk), .D(d[4]),  .SI(si[4]),  .SE(se[4]),  .QN(qn[4]));
  SDFHx2_ASAP7_75t_R  cell_5  (.CLK(clk), .D(d[5]),  .SI(si[5]),  .SE(se[5]),  .QN(qn[5]));
  SDFHx3_ASAP7_75t_R  cell_6  (.CLK(clk), .D(d[6]),  .SI(si[6]),  .SE(se[6]),  .QN(qn[6]));
  SDFHx4_ASAP7_75t_R  cell_7  (.CLK(clk), .D(d[7]),  .SI(si[7]),  .SE(se[7]),  .QN(qn[7]));
  SDFHx1_ASAP7_75t_SL cell_8  (.CLK(clk), .D(d[8]),  .SI(si[8]),  .SE(se[8]),  .QN(qn[8]));
  SDFHx2_ASAP7_75t_SL cell_9  (.CLK(clk), .D(d[9]),  .SI(si[9]),  .SE(se[9]),  .QN(qn[9]));
  SDFHx3_ASAP7_75t_SL cell_10 (.CLK(clk), .D(d[10]), .SI(si[10]), .SE(se[10]), .QN(qn[10]));
  SDFHx4_ASAP7_75t_SL cell_11 (.CLK(clk), .D(d[11]), .SI(si[11]), .SE(se[11]), .QN(qn[11]));

  initial begin
    // Apply random D, SI and SE and compare QN after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      d = CELLS'($urandom);
      si = CELLS'($urandom);
      se = CELLS'($urandom);
      expected = ~((se & si) | (~se & d));
      #5 clk = 1'b1;
      #1;
      if (qn !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: QN %b, expected %b (D %b SI %b SE %b)", cycle, qn, expected, d, si, se);
        end
      end
      seen_shift += $countones(se);
      seen_capture += $countones(~se);

      // Change the inputs while the clock is high and check that QN holds
      captured = qn;
      d = ~d;
      si = ~si;
      se = ~se;
      #3;
      if (qn !== captured) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: QN %b changed while the clock was high", cycle, qn);
        end
      end
      #1 clk = 1'b0;
    end
    $display("scan flop models: %0d cells, %0d shift and %0d capture edges, %0d errors", CELLS, seen_shift,
             seen_capture, errors);
    $display("scan flop models: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
