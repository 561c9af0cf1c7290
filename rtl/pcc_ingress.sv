// Input ports and frame memory
module pcc_ingress (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port,
  input  logic               test_en,

  // sample port
  input  logic               smp_valid,
  output logic               smp_ready,
  input  logic               smp_first,
  input  logic [23:0]        smp_data,
  input  logic [3:0]         smp_frame,

  // own-symbol port
  input  logic               sym_valid,
  output logic               sym_ready,
  input  logic               sym_first,
  input  logic [15:0]        sym_data,
  input  logic [3:0]         sym_frame,

  // extrinsic port
  input  logic               ext_valid,
  output logic               ext_ready,
  input  logic               ext_first,
  input  logic [47:0]        ext_data,
  input  logic [3:0]         ext_frame,
  input  logic [1:0]         ext_pass,

  // sequencer
  input  logic               load_start,
  output logic               load_done,
  input  logic               xfer_start,
  input  logic [1:0]         xfer_pass,
  output logic               xfer_done,

  // stream status
  output logic [3:0]         frame_number,
  output logic [7:0]         smp_drops,
  output logic [7:0]         sym_drops,
  output logic [7:0]         ext_drops,
  output logic               stream_drop,

  // soft mapper
  output logic               xin_valid,
  output logic [15:0]        xin_llr0,
  output logic [15:0]        xin_llr1,
  output logic [15:0]        xin_llr2,

  // frame read
  input  logic               frd_valid,
  input  logic [11:0]        frd_j,
  output logic               r_valid,
  output logic signed [11:0] r0_i,
  output logic signed [11:0] r0_q,
  output logic signed [11:0] r1_i,
  output logic signed [11:0] r1_q,

  // own-symbol memory and edge symbols
  output logic               osym_wreq,
  output logic [7:0]         osym_waddr,
  output logic [63:0]        osym_wdata,
  output logic [95:0]        edge_sym
);

  localparam int SAMPLE_BEATS = pcc_pkg::FRAME_SAMPLES;
  localparam int SYMBOL_BEATS = pcc_pkg::FRAME_SYMBOLS / 4 + 6;
  localparam int EXTRINSIC_BEATS = pcc_pkg::FRAME_SYMBOLS;

  // Port registers
  // Every pin is registered next to it in every cycle, and the keep decision is made from these
  // registers in the next cycle.
  logic        smp_port_first;
  logic [23:0] smp_port_data;
  logic [3:0]  smp_port_frame;
  logic        sym_port_first;
  logic [15:0] sym_port_data;
  logic [3:0]  sym_port_frame;
  logic        ext_port_first;
  logic [47:0] ext_port_data;
  logic        ext_port_frame_match;
  logic        ext_port_pass_match;
  logic        ext_port_match;
  logic [5:0]  ext_tag;

  always_ff @(posedge clk) begin
    smp_port_first <= smp_first;
    smp_port_data <= smp_data;
    smp_port_frame <= smp_frame;
    sym_port_first <= sym_first;
    sym_port_data <= sym_data;
    sym_port_frame <= sym_frame;
    ext_port_first <= ext_first;
    ext_port_data <= ext_data;
  end

  // Compare the extrinsic tag in front of the port register, because a kept extrinsic goes straight to
  // the soft mapper and cannot be taken back. The frame and pass halves are registered apart to keep
  // the compare within three gate levels.
  always_ff @(posedge clk) begin
    ext_port_frame_match <= ext_frame == ext_tag[5:2];
    ext_port_pass_match <= ext_pass == ext_tag[1:0];
  end

  assign ext_port_match = ext_port_frame_match & ext_port_pass_match;

  // sample port
  logic        smp_hunting;
  logic        smp_keep;
  logic [12:0] smp_index;
  logic        smp_final;
  logic        smp_drop;
  logic        smp_done;
  logic [10:0] smp_wr_address;
  logic [23:0] smp_wr_data;

  pcc_stream_port #(.BEATS(SAMPLE_BEATS), .BITS(13)) u_smp_port (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .valid      (smp_valid),
    .ready      (smp_ready),
    .start      (load_start),
    .restart    (smp_drop),
    .first      (smp_port_first),
    .moved      (),
    .hunting    (smp_hunting),
    .keep       (smp_keep),
    .index      (smp_index),
    .final_beat (smp_final)
  );

  always_ff @(posedge clk) begin
    if (smp_keep) begin
      smp_wr_address <= smp_index[12:2];
      smp_wr_data <= smp_port_data;
    end
  end

  // own-symbol port
  logic        sym_hunting;
  logic        sym_keep;
  logic [10:0] sym_index;
  logic        sym_final;
  logic        sym_drop;
  logic        sym_done;
  logic [10:0] sym_wr_beat;
  logic [15:0] sym_wr_data;
  logic [47:0] sym_gather;
  logic [5:0]  edge_we;
  logic [2:0]  gather_we;
  logic        word_we;

  pcc_stream_port #(.BEATS(SYMBOL_BEATS), .BITS(11)) u_sym_port (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .valid      (sym_valid),
    .ready      (sym_ready),
    .start      (load_start),
    .restart    (sym_drop),
    .first      (sym_port_first),
    .moved      (),
    .hunting    (sym_hunting),
    .keep       (sym_keep),
    .index      (sym_index),
    .final_beat (sym_final)
  );

  always_ff @(posedge clk) begin
    if (sym_keep) begin
      sym_wr_beat <= sym_index;
      sym_wr_data <= sym_port_data;
    end
  end

  // Decode the write strobes a cycle early, one per 16-bit group, so that no single flop enables
  // every symbol register.
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_we <= '0;
      gather_we <= '0;
      word_we <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        edge_we[k] <= sym_keep & (sym_index == 11'(k));
      end
      edge_we[4] <= sym_keep & (sym_index == 11'd1028);
      edge_we[5] <= sym_keep & (sym_index == 11'd1029);
      for (int k = 0; k < 3; k++) begin
        gather_we[k] <= sym_keep & (sym_index[1:0] == 2'(k));
      end
      word_we <= sym_keep & (sym_index[1:0] == 2'd3);
    end
  end

  // sort beats into the edge register and own-symbol words
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_sym <= '0;
      osym_wreq <= 1'b0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (edge_we[k]) begin
          edge_sym[16 * k +: 16] <= sym_wr_data;
        end
      end
      osym_wreq <= word_we & (sym_wr_beat >= 11'd4) & (sym_wr_beat < 11'd1028);
    end
  end

  // beat 4 + 4w + k holds symbols 16w + 4k .. 16w + 4k + 3
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (gather_we[k]) begin
        sym_gather[16 * k +: 16] <= sym_wr_data;
      end
    end
    if (word_we) begin
      osym_waddr <= 8'(sym_wr_beat[10:2] - 9'd1);
      osym_wdata <= {sym_wr_data, sym_gather};
    end
  end

  // Frame numbers
  // A kept first beat gives its port a number. Once both ports have one, the next cycle registers
  // which is older, and the cycle after that the older port drops its frame and looks again.
  logic [3:0] smp_number;
  logic [3:0] sym_number;
  logic       smp_numbered;
  logic       sym_numbered;
  logic       compare;
  logic [3:0] number_gap;
  logic       numbers_equal;

  always_ff @(posedge clk) begin
    if (smp_keep && smp_hunting) begin
      smp_number <= smp_port_frame;
    end
    if (sym_keep && sym_hunting) begin
      sym_number <= sym_port_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_numbered <= 1'b0;
      sym_numbered <= 1'b0;
      smp_done <= 1'b0;
      sym_done <= 1'b0;
    end else begin
      if (load_start || smp_drop) begin
        smp_numbered <= 1'b0;
        smp_done <= 1'b0;
      end else begin
        smp_numbered <= smp_numbered | (smp_keep & smp_hunting);
        smp_done <= smp_done | smp_final;
      end
      if (load_start || sym_drop) begin
        sym_numbered <= 1'b0;
        sym_done <= 1'b0;
      end else begin
        sym_numbered <= sym_numbered | (sym_keep & sym_hunting);
        sym_done <= sym_done | sym_final;
      end
    end
  end

  // the sample frame is older when the gap is 1 to 8, the own-symbol frame when it is 9 to 15
  assign compare = smp_numbered & sym_numbered & ~smp_drop & ~sym_drop;
  assign number_gap = sym_number - smp_number;

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      smp_drop <= 1'b0;
      sym_drop <= 1'b0;
      numbers_equal <= 1'b0;
    end else begin
      smp_drop <= compare && number_gap != 4'd0 && number_gap <= 4'd8;
      sym_drop <= compare && number_gap > 4'd8;
      numbers_equal <= compare && number_gap == 4'd0;
    end
  end

  assign load_done = smp_done & sym_done & numbers_equal;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number <= '0;
    end else if (load_done) begin
      frame_number <= smp_number;
    end
  end

  // extrinsic port, tagged with the frame and pass that the transfer answers
  logic        ext_moved;
  logic        ext_hunting;
  logic        ext_keep;
  logic        ext_final;
  logic        ext_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_tag <= '0;
    end else if (xfer_start) begin
      ext_tag <= {frame_number, xfer_pass};
    end
  end

  pcc_stream_port #(.BEATS(EXTRINSIC_BEATS), .BITS(12)) u_ext_port (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .valid      (ext_valid),
    .ready      (ext_ready),
    .start      (xfer_start),
    .restart    (1'b0),
    .first      (ext_port_first & ext_port_match),
    .moved      (ext_moved),
    .hunting    (ext_hunting),
    .keep       (ext_keep),
    .index      (),
    .final_beat (ext_final)
  );

  assign xin_valid = ext_keep;
  assign xin_llr0 = ext_port_data[15:0];
  assign xin_llr1 = ext_port_data[31:16];
  assign xin_llr2 = ext_port_data[47:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_done <= 1'b0;
    end else if (xfer_start) begin
      xfer_done <= 1'b0;
    end else if (ext_final) begin
      xfer_done <= 1'b1;
    end
  end

  // Count the drops. stream_drop follows in the cycle after, with the counts that include it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ext_dropped <= 1'b0;
      smp_drops <= '0;
      sym_drops <= '0;
      ext_drops <= '0;
      stream_drop <= 1'b0;
    end else begin
      ext_dropped <= ext_moved & ext_hunting & ext_port_first & ~ext_port_match;
      smp_drops <= smp_drops + 8'(smp_drop);
      sym_drops <= sym_drops + 8'(sym_drop);
      ext_drops <= ext_drops + 8'(ext_dropped);
      stream_drop <= smp_drop | sym_drop | ext_dropped;
    end
  end

  // frame banks, sample n in bank n mod 4 at address n div 4
  logic [3:0]  bank_req;
  logic [3:0]  bank_we;
  logic [3:0]  bank_rd;
  logic [10:0] bank_addr [4];
  logic [38:0] bank_rdata [4];
  logic [10:0] read_addr;

  // Register the frame read and the bank write strobes here, because the read request comes
  // from the sequencer's mode logic too late to steer four banks in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we <= '0;
      bank_rd <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_we[b] <= smp_keep & (smp_index[1:0] == 2'(b));
        bank_rd[b] <= frd_valid & (frd_j[0] == b[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frd_valid) begin
      read_addr <= frd_j[11:1];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b] = bank_we[b] | bank_rd[b];
      bank_addr[b] = bank_we[b] ? smp_wr_address : read_addr;
    end
  end

  pcc_mem_frame u_frame0 (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .req     (bank_req[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   ({15'd0, smp_wr_data}),
    .rdata   (bank_rdata[0])
  );

  pcc_mem_frame u_frame1 (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .req     (bank_req[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   ({15'd0, smp_wr_data}),
    .rdata   (bank_rdata[1])
  );

  pcc_mem_frame u_frame2 (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .req     (bank_req[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   ({15'd0, smp_wr_data}),
    .rdata   (bank_rdata[2])
  );

  pcc_mem_frame u_frame3 (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .req     (bank_req[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   ({15'd0, smp_wr_data}),
    .rdata   (bank_rdata[3])
  );

  // follow the read through the input register and the wrapper latency
  logic [3:0] read_valid;
  logic [3:0] read_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      r_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[2:0], frd_valid};
      r_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= {read_odd[2:0], frd_j[0]};
  end

  // register the pair, even token from banks 0 and 1, odd from 2 and 3
  always_ff @(posedge clk) begin
    if (read_valid[3]) begin
      if (read_odd[3]) begin
        {r0_q, r0_i} <= bank_rdata[2][23:0];
        {r1_q, r1_i} <= bank_rdata[3][23:0];
      end else begin
        {r0_q, r0_i} <= bank_rdata[0][23:0];
        {r1_q, r1_i} <= bank_rdata[1][23:0];
      end
    end
  end

endmodule
