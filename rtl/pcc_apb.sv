// APB registers and configuration crossing
module pcc_apb (
  // APB side
  input  logic                  pclk,
  input  logic                  p_rst,
  input  logic                  p_rst_port,
  input  logic                  p_rst_x,
  input  logic                  p_core_rst,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq,

  // core side
  input  logic                  clk,
  input  logic                  c_rst,
  input  logic                  c_rst_x,
  input  logic                  cfg_take,
  output logic                  cfg_avail,
  output logic                  cfg_enable,
  output logic                  cfg_mod,
  output logic [23:0]           cfg_freq,
  output logic [23:0]           cfg_phase0,
  output logic [9:0]            cfg_mu,
  output logic [31:0]           cfg_dfloor,
  output logic [15:0]           cfg_diag_load,
  output logic [3:0][11:0]      cfg_hb,
  output logic [3:0][11:0]      cfg_hv,
  output logic [15:0][11:0]     cfg_pulse_h,
  output logic [15:0][11:0]     cfg_pulse_hd,
  output logic [7:0]            cfg_seq,

  // status from the sequencer and solver
  input  logic [7:0]            st_frames_done,
  input  logic [7:0]            st_seq_used,
  input  logic                  st_busy,
  input  logic [15:0]           st_clamp,
  input  logic                  st_frame_done,
  input  logic [27:0]           st_stream,
  input  logic                  st_drop,

  // core-side register reads
  output logic                  creg_req,
  output logic [5:0]            creg_addr,
  input  logic [31:0]           creg_data
);

  // configuration set layout
  localparam int POS_ENABLE = 0;
  localparam int POS_MOD = 1;
  localparam int POS_FREQ = 2;
  localparam int POS_PHASE0 = 26;
  localparam int POS_MU = 50;
  localparam int POS_DFLOOR = 60;
  localparam int POS_DIAG = 92;
  localparam int POS_HB = 108;
  localparam int POS_HV = 156;
  localparam int POS_PULSE_H = 204;
  localparam int POS_PULSE_HD = 396;
  localparam int SET_BITS = 588;

  // an 8-point half-sample Lagrange interpolator at 1.0 = 2048, and its squares for the variance
  localparam logic [47:0] HB_DEFAULT = {12'hffb, 12'h031, 12'hf0b, 12'h4c9};
  localparam logic [47:0] HV_DEFAULT = {12'd0, 12'd1, 12'd29, 12'd733};

  // pulse phase 0 is a unit impulse at k = 4, phase 1 the same interpolator
  localparam logic [191:0] PULSE_H_DEFAULT = {
    12'hffb, 12'h031, 12'hf0b, 12'h4c9, 12'h4c9, 12'hf0b, 12'h031, 12'hffb,
    12'h000, 12'h000, 12'h000, 12'h7ff, 12'h000, 12'h000, 12'h000, 12'h000};
  localparam logic [191:0] PULSE_HD_DEFAULT = {
    12'hffc, 12'h023, 12'hf53, 12'h362, 12'h362, 12'hf53, 12'h023, 12'hffc,
    12'h000, 12'h000, 12'h000, 12'h5a7, 12'h000, 12'h000, 12'h000, 12'h000};
  localparam logic [31:0] DFLOOR_DEFAULT = 32'd1;
  localparam logic [15:0] DIAG_DEFAULT = 16'd64;

  localparam logic [SET_BITS-1:0] SET_DEFAULT = {
    PULSE_HD_DEFAULT, PULSE_H_DEFAULT, HV_DEFAULT, HB_DEFAULT,
    DIAG_DEFAULT, DFLOOR_DEFAULT, 10'd0, 24'd0, 24'd0, 1'b0, 1'b0};

  // pclk domain

  logic [SET_BITS-1:0] pending_set;
  logic [SET_BITS-1:0] commit_set;
  logic [7:0]          commit_seq;
  logic                commit_toggle;
  logic                take_ack;
  logic                commit_waiting;
  logic                need_commit;
  logic [2:0]          irq_status;
  logic [2:0]          irq_enable;
  logic [7:0]          status_frames;
  logic [7:0]          status_seq;
  logic                status_busy;
  logic [15:0]         status_clamp;
  logic [27:0]         status_stream;
  logic                status_toggle;
  logic                status_ack;
  logic                creg_toggle;
  logic                creg_ack;
  logic [5:0]          creg_index;
  logic                creg_wait;
  logic [31:0]         creg_hold;

  // clk-domain registers read across the crossing
  logic                snap_toggle;
  logic                snap_done;
  logic [7:0]          snap_frames;
  logic [7:0]          snap_seq;
  logic                snap_busy;
  logic [15:0]         snap_clamp;
  logic [27:0]         snap_stream;
  logic                snap_drop;
  logic                take_toggle;
  logic                creg_done_toggle;

  // synchronize the clk-domain toggles
  pcc_sync u_take_sync (
    .clk (pclk),
    .rst (p_rst_x),
    .d   (take_toggle),
    .q   (take_ack)
  );

  pcc_sync u_status_sync (
    .clk (pclk),
    .rst (p_rst_x),
    .d   (snap_toggle),
    .q   (status_toggle)
  );

  pcc_sync u_creg_sync (
    .clk (pclk),
    .rst (p_rst_x),
    .d   (creg_done_toggle),
    .q   (creg_ack)
  );

  assign commit_waiting = commit_toggle ^ take_ack;

  // decode the access
  logic [9:0]  word;
  logic        start;
  logic        is_config;
  logic        is_commit;
  logic        is_status;
  logic        is_clamp;
  logic        is_irq_status;
  logic        is_irq_enable;
  logic        is_stream;
  logic        is_core;
  logic        core_valid;
  logic [31:0] read_value;
  logic        commit_refused;

  assign word = apb_paddr[11:2];
  assign start = apb_psel & ~apb_pready & ~creg_wait;
  assign is_config = (word <= 10'h005) | (word >= 10'h010 && word <= 10'h013) | (word >= 10'h020 && word <= 10'h02f);
  assign is_commit = (word == 10'h040);
  assign is_status = (word == 10'h041);
  assign is_clamp = (word == 10'h042);
  assign is_irq_status = (word == 10'h043);
  assign is_irq_enable = (word == 10'h044);
  assign is_stream = (word == 10'h045);
  assign is_core = (word[9:6] == 4'h2);
  assign core_valid = (word[5:0] < 6'(2 * pcc_pkg::TAPS)) | (word[5:2] == 4'h8);
  assign commit_refused = commit_waiting | p_rst_x;

  // read the pending set and the pclk registers
  always_comb begin
    read_value = '0;
    if (word == 10'h000) begin
      read_value[1:0] = {pending_set[POS_MOD], pending_set[POS_ENABLE]};
    end else if (word == 10'h001) begin
      read_value[23:0] = pending_set[POS_FREQ +: 24];
    end else if (word == 10'h002) begin
      read_value[23:0] = pending_set[POS_PHASE0 +: 24];
    end else if (word == 10'h003) begin
      read_value[9:0] = pending_set[POS_MU +: 10];
    end else if (word == 10'h004) begin
      read_value = pending_set[POS_DFLOOR +: 32];
    end else if (word == 10'h005) begin
      read_value[15:0] = pending_set[POS_DIAG +: 16];
    end else if (word >= 10'h010 && word <= 10'h013) begin
      read_value[11:0] = pending_set[POS_HB + 12 * word[1:0] +: 12];
      read_value[27:16] = pending_set[POS_HV + 12 * word[1:0] +: 12];
    end else if (word >= 10'h020 && word <= 10'h02f) begin
      read_value[11:0] = pending_set[POS_PULSE_H + 12 * word[3:0] +: 12];
      read_value[27:16] = pending_set[POS_PULSE_HD + 12 * word[3:0] +: 12];
    end else if (is_commit) begin
      read_value[8:0] = {commit_waiting, commit_seq};
    end else if (is_status) begin
      read_value[18:0] = {|status_clamp, need_commit, status_busy, status_seq, status_frames};
    end else if (is_clamp) begin
      read_value[15:0] = status_clamp;
    end else if (is_irq_status) begin
      read_value[2:0] = irq_status;
    end else if (is_irq_enable) begin
      read_value[2:0] = irq_enable;
    end else if (is_stream) begin
      read_value[27:0] = status_stream;
    end
  end

  // answer local registers in the setup cycle, core-side reads after the handshake
  always_ff @(posedge pclk) begin
    if (p_rst_port) begin
      apb_pready <= 1'b0;
    end else if (start && !(is_core && core_valid && !apb_pwrite && !p_rst_x)) begin
      apb_pready <= 1'b1;
    end else if (creg_wait && (p_rst_x || creg_toggle == creg_ack)) begin
      apb_pready <= 1'b1;
    end else begin
      apb_pready <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      creg_wait <= 1'b0;
      creg_index <= '0;
    end else if (start) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      if (is_core) begin
        if (apb_pwrite || !core_valid || p_rst_x) begin
          apb_pslverr <= 1'b1;
        end else begin
          creg_wait <= 1'b1;
          creg_index <= word[5:0];
        end
      end else if (is_commit && apb_pwrite && apb_pwdata[0] && commit_refused) begin
        apb_pslverr <= 1'b1;
      end else if (!(is_config || is_commit || is_status || is_clamp || is_irq_status || is_irq_enable || is_stream)) begin
        apb_pslverr <= 1'b1;
      end else if (!apb_pwrite) begin
        apb_prdata <= read_value;
      end
    end else if (creg_wait && p_rst_x) begin
      creg_wait <= 1'b0;
      apb_pslverr <= 1'b1;
    end else if (creg_wait && creg_toggle == creg_ack) begin
      creg_wait <= 1'b0;
      apb_prdata <= creg_hold;
    end
  end

  // send a core-side read request
  always_ff @(posedge pclk) begin
    if (p_rst_x) begin
      creg_toggle <= 1'b0;
    end else if (start && is_core && core_valid && !apb_pwrite) begin
      creg_toggle <= ~creg_toggle;
    end
  end

  // write at the end of the access phase
  logic write_now;
  logic commit_now;

  assign write_now = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
  assign commit_now = write_now & is_commit & apb_pwdata[0] & ~p_rst_x;

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      pending_set <= SET_DEFAULT;
    end else if (write_now) begin
      if (word == 10'h000) begin
        pending_set[POS_ENABLE] <= apb_pwdata[0];
        pending_set[POS_MOD] <= apb_pwdata[1];
      end else if (word == 10'h001) begin
        pending_set[POS_FREQ +: 24] <= apb_pwdata[23:0];
      end else if (word == 10'h002) begin
        pending_set[POS_PHASE0 +: 24] <= apb_pwdata[23:0];
      end else if (word == 10'h003) begin
        pending_set[POS_MU +: 10] <= apb_pwdata[9:0];
      end else if (word == 10'h004) begin
        pending_set[POS_DFLOOR +: 32] <= apb_pwdata;
      end else if (word == 10'h005) begin
        pending_set[POS_DIAG +: 16] <= apb_pwdata[15:0];
      end else if (word >= 10'h010 && word <= 10'h013) begin
        // select the entry with constant slices, because a variable-offset part-select write
        // reads back as a zero write under Verilator once Yosys has rewritten it as a wide shift
        for (int i = 0; i < 4; i++) begin
          if (word[1:0] == 2'(i)) begin
            pending_set[POS_HB + 12 * i +: 12] <= apb_pwdata[11:0];
            pending_set[POS_HV + 12 * i +: 12] <= apb_pwdata[27:16];
          end
        end
      end else if (word >= 10'h020 && word <= 10'h02f) begin
        for (int i = 0; i < 16; i++) begin
          if (word[3:0] == 4'(i)) begin
            pending_set[POS_PULSE_H + 12 * i +: 12] <= apb_pwdata[11:0];
            pending_set[POS_PULSE_HD + 12 * i +: 12] <= apb_pwdata[27:16];
          end
        end
      end
    end
  end

  // commit the pending set
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      commit_set <= SET_DEFAULT;
      commit_seq <= '0;
    end else if (commit_now) begin
      commit_set <= pending_set;
      commit_seq <= commit_seq + 8'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (p_rst_x) begin
      commit_toggle <= 1'b0;
    end else if (commit_now) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  // take a status snapshot
  always_ff @(posedge pclk) begin
    if (p_rst_x) begin
      status_ack <= 1'b0;
      status_frames <= '0;
      status_seq <= '0;
      status_busy <= 1'b0;
      status_clamp <= '0;
      status_stream <= '0;
    end else if (status_toggle != status_ack) begin
      status_ack <= status_toggle;
      status_frames <= snap_frames;
      status_seq <= snap_seq;
      status_busy <= snap_busy;
      status_clamp <= snap_clamp;
      status_stream <= snap_stream;
    end
  end

  // raise and clear interrupt causes, a new cause wins over a clear
  logic [2:0] irq_set;
  logic [2:0] irq_next;

  assign irq_set[0] = (status_toggle != status_ack) & snap_done & ~p_rst_x;
  assign irq_set[1] = p_core_rst;
  assign irq_set[2] = (status_toggle != status_ack) & snap_drop & ~p_rst_x;

  always_comb begin
    irq_next = irq_status;
    if (write_now && is_irq_status) begin
      irq_next = irq_next & ~apb_pwdata[2:0];
    end
    irq_next = irq_next | irq_set;
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      need_commit <= 1'b0;
    end else begin
      irq_status <= irq_next;
      irq <= |(irq_next & irq_enable);
      if (write_now && is_irq_enable) begin
        irq_enable <= apb_pwdata[2:0];
      end
      if (p_core_rst) begin
        need_commit <= 1'b1;
      end else if (commit_now) begin
        need_commit <= 1'b0;
      end
    end
  end

  // clk domain

  logic [SET_BITS-1:0] core_set;
  logic                commit_seen;
  logic                status_done_ack;
  logic                creg_request;
  logic                creg_seen;
  logic [1:0]          creg_delay;
  logic                done_pending;
  logic                drop_pending;
  logic                snap_dirty;
  logic                snap_idle;
  logic                snap_changed;

  pcc_sync u_commit_sync (
    .clk (clk),
    .rst (c_rst_x),
    .d   (commit_toggle),
    .q   (commit_seen)
  );

  pcc_sync u_status_ack_sync (
    .clk (clk),
    .rst (c_rst_x),
    .d   (status_ack),
    .q   (status_done_ack)
  );

  pcc_sync u_creg_req_sync (
    .clk (clk),
    .rst (c_rst_x),
    .d   (creg_toggle),
    .q   (creg_request)
  );

  // load the core copy from a commit not yet taken
  assign cfg_avail = commit_seen ^ take_toggle;

  always_ff @(posedge clk) begin
    if (c_rst_x) begin
      take_toggle <= 1'b0;
    end else if (cfg_take && cfg_avail) begin
      take_toggle <= ~take_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (c_rst) begin
      core_set <= SET_DEFAULT;
      cfg_seq <= '0;
    end else if (cfg_take && cfg_avail) begin
      core_set <= commit_set;
      cfg_seq <= commit_seq;
    end
  end

  assign cfg_enable = core_set[POS_ENABLE];
  assign cfg_mod = core_set[POS_MOD];
  assign cfg_freq = core_set[POS_FREQ +: 24];
  assign cfg_phase0 = core_set[POS_PHASE0 +: 24];
  assign cfg_mu = core_set[POS_MU +: 10];
  assign cfg_dfloor = core_set[POS_DFLOOR +: 32];
  assign cfg_diag_load = core_set[POS_DIAG +: 16];
  assign cfg_hb = core_set[POS_HB +: 48];
  assign cfg_hv = core_set[POS_HV +: 48];
  assign cfg_pulse_h = core_set[POS_PULSE_H +: 192];
  assign cfg_pulse_hd = core_set[POS_PULSE_HD +: 192];

  // send status when it changes or a frame ends
  assign snap_idle = (snap_toggle == status_done_ack);
  assign snap_changed = (st_frames_done != snap_frames) | (st_seq_used != snap_seq) | (st_busy != snap_busy) | (st_clamp != snap_clamp) | (st_stream != snap_stream);

  always_ff @(posedge clk) begin
    if (c_rst_x) begin
      snap_toggle <= 1'b0;
      snap_done <= 1'b0;
      snap_frames <= '0;
      snap_seq <= '0;
      snap_busy <= 1'b0;
      snap_clamp <= '0;
      snap_stream <= '0;
      snap_drop <= 1'b0;
      done_pending <= 1'b0;
      drop_pending <= 1'b0;
      snap_dirty <= 1'b1;
    end else if (snap_idle && (snap_dirty || done_pending || st_frame_done || drop_pending || st_drop || snap_changed)) begin
      snap_toggle <= ~snap_toggle;
      snap_done <= done_pending | st_frame_done;
      snap_drop <= drop_pending | st_drop;
      snap_frames <= st_frames_done;
      snap_seq <= st_seq_used;
      snap_busy <= st_busy;
      snap_clamp <= st_clamp;
      snap_stream <= st_stream;
      done_pending <= 1'b0;
      drop_pending <= 1'b0;
      snap_dirty <= 1'b0;
    end else begin
      done_pending <= done_pending | st_frame_done;
      drop_pending <= drop_pending | st_drop;
    end
  end

  // serve a core-side read, data two cycles after the request
  always_ff @(posedge clk) begin
    if (c_rst_x) begin
      creg_seen <= 1'b0;
      creg_req <= 1'b0;
      creg_addr <= '0;
      creg_delay <= '0;
      creg_done_toggle <= 1'b0;
    end else begin
      creg_req <= 1'b0;
      if (creg_request != creg_seen) begin
        creg_seen <= creg_request;
        creg_req <= 1'b1;
        creg_addr <= creg_index;
      end
      creg_delay <= {creg_delay[0], creg_req};
      if (creg_delay[1]) begin
        creg_done_toggle <= creg_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (creg_delay[1]) begin
      creg_hold <= creg_data;
    end
  end

endmodule
