// Input stream port control
module pcc_stream_port #(
  parameter int BEATS = 4,
  parameter int BITS = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_port,

  // pins
  input  logic            valid,
  output logic            ready,

  // open the port, or drop what it holds and look for a first beat again
  input  logic            start,
  input  logic            restart,

  // beat in the port register
  input  logic            first,
  output logic            moved,
  output logic            hunting,
  output logic            keep,
  output logic [BITS-1:0] index,
  output logic            final_beat
);

  logic open;
  logic at_final;
  logic at_penultimate;
  logic last_on_pins;

  assign open = start | restart;
  assign keep = moved & (~hunting | first);
  assign final_beat = keep & at_final;

  // a beat moving now is the last one if the beat in the port register is kept and was the one before
  assign last_on_pins = keep ? at_penultimate : at_final;

  // mark a beat that moved
  always_ff @(posedge clk) begin
    moved <= valid & ready;
  end

  // Drop ready at the edge at which the last beat moves. Only valid comes from a pin and the rest
  // from flops, so the pin passes one gate before this flop.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready <= 1'b0;
    end else if (open) begin
      ready <= 1'b1;
    end else if (valid && last_on_pins) begin
      ready <= 1'b0;
    end
  end

  // count the kept beats and compare the count a beat ahead
  always_ff @(posedge clk) begin
    if (rst || open) begin
      hunting <= 1'b1;
      index <= '0;
      at_final <= 1'b0;
      at_penultimate <= 1'b0;
    end else begin
      if (keep) begin
        hunting <= 1'b0;
        index <= index + 1'b1;
        at_penultimate <= index == BITS'(BEATS - 3);
      end
      at_final <= last_on_pins;
    end
  end

endmodule
