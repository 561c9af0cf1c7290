// Residual FIFO and port
module pcc_res_fifo
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        credit,
  input  logic        write,
  input  logic [23:0] write_data,
  input  logic        write_last,
  input  logic [3:0]  pass_frame,
  input  logic [1:0]  pass_number,
  output logic        res_room,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_first,
  output logic        res_last,
  output logic [23:0] res_data,
  output logic [3:0]  res_frame,
  output logic [1:0]  res_pass,
  output logic        pass_done
);

  localparam int DEPTH = 1 << RES_FIFO_BITS;

  logic [25:0]              slot [DEPTH];
  logic [RES_FIFO_BITS:0]   write_ptr;
  logic [RES_FIFO_BITS:0]   read_ptr;
  logic [RES_FIFO_BITS:0]   reserved;
  logic [RES_FIFO_BITS:0]   reserved_next;
  logic                     write_first;
  logic [25:0]              head;
  logic                     empty;
  logic                     pop;
  logic                     skid_valid;
  logic [25:0]              skid;

  assign empty = write_ptr == read_ptr;
  assign head = slot[read_ptr[RES_FIFO_BITS-1:0]];

  // Pop into the port stage whenever its skid register is empty, so that res_ready never reaches the
  // pointers. Gate the pop with rst_port so that no sample moves into the port stage in the cycle
  // before rst.
  assign pop = !skid_valid && !empty && !rst_port;

  // store residuals, the first write after a pass's last sample opening the next pass
  always_ff @(posedge clk) begin
    if (write) begin
      slot[write_ptr[RES_FIFO_BITS-1:0]] <= {write_first, write_last, write_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      write_first <= 1'b1;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
        write_first <= write_last;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // count samples credited and not yet popped
  always_comb begin
    reserved_next = reserved;
    if (credit) begin
      reserved_next = reserved_next + (RES_FIFO_BITS + 1)'(2);
    end
    if (pop) begin
      reserved_next = reserved_next - (RES_FIFO_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      res_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      res_room <= reserved_next <= (RES_FIFO_BITS + 1)'(DEPTH - 2);
    end
  end

  // Drive the port register. res_ready only selects between the next value for a taken or empty beat
  // and that for a held one, so the pin reaches nothing but the port register and skid_valid.
  logic        fill_valid;
  logic [25:0] fill_word;
  logic        hold_valid;
  logic [25:0] hold_word;
  logic        hold_skid_valid;

  assign fill_valid = skid_valid || pop;
  assign fill_word = skid_valid ? skid : {pop & head[25], pop & head[24], head[23:0]};
  assign hold_valid = res_valid || fill_valid;
  assign hold_word = res_valid ? {res_first, res_last, res_data} : fill_word;
  assign hold_skid_valid = res_valid && fill_valid;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (res_ready) begin
      res_valid <= fill_valid;
      skid_valid <= 1'b0;
    end else begin
      res_valid <= hold_valid;
      skid_valid <= hold_skid_valid;
    end
  end

  // The flags and data need no reset, because they are read only with res_valid. An empty port
  // register loads zero flags and whatever the FIFO head holds.
  always_ff @(posedge clk) begin
    if (res_ready) begin
      {res_first, res_last, res_data} <= fill_word;
    end else begin
      {res_first, res_last, res_data} <= hold_word;
    end
  end

  // Copy every pop behind a valid beat, which the skid register keeps only if that beat is held.
  always_ff @(posedge clk) begin
    if (res_valid && pop) begin
      skid <= head;
    end
  end

  // The frame and pass numbers change only between passes, when no sample is in the port stage.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_frame <= '0;
      res_pass <= '0;
    end else begin
      res_frame <= pass_frame;
      res_pass <= pass_number;
    end
  end

  // flag the last sample taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= res_valid && res_ready && res_last;
    end
  end

endmodule
