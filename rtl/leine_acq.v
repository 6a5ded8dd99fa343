// ----------------------------------------------------------------------
// leine_acq.v
// Burst acquisition engine top level
// ----------------------------------------------------------------------
// Built lane count. A derivative sets it by a define in its design
// description, since sign-off's benches cannot override a parameter.
`ifndef LEINE_ACQ_LANES
`define LEINE_ACQ_LANES 6
`endif

module leine_acq #(
  parameter LANES = `LEINE_ACQ_LANES
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_clk,
  input  wire        reg_rst_n,

  input  wire        s_valid,
  output wire        s_ready,
  input  wire [35:0] s_data,

  output wire        d_valid,
  input  wire        d_ready,
  output wire [63:0] d_data,

  input  wire        r_req,
  input  wire        r_write,
  input  wire [7:0]  r_addr,
  input  wire [31:0] r_wdata,
  output wire [31:0] r_rdata,
  output wire        r_ack,

  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  wire core_rst_n;
  wire cfg_rst_n;
  wire reg_rst_sync_n;
  wire core_rst_reg_n;
  wire port_rst_n;
  wire bridge_rst_n;

  // In clk both resets are asserted as well as released on clk edges, and
  // every register takes them through D. The engine, the register file
  // and the bridge take each other's state and cfg_rst_n as data, so every
  // flip-flop must see a reset change at the same edge, which a clear pin
  // behind a buffer tree would not give. In reg_clk, which may run slowly,
  // assertion stays asynchronous. The reg_clk side holds only reg_port,
  // whose holding registers reload the fields that the master keeps
  // stable.

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_cfg_rst_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1)
  ) u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1)
  ) u_core_rst_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_reg_n)
  );

  // The engine takes the core reset at the second or third clk edge after
  // rst_n falls and leaves it two edges after rst_n rises. The stream's
  // s_ready and the link's d_valid fall with rst_n itself, so neither port
  // offers a transfer while rst_n is low, and both stay at their reset
  // value 0 until the engine leaves reset. The pin reaches these two
  // outputs and no D input. A sample beat that the engine takes or a
  // record that it pops in the edges before the reset reaches it is lost
  // with the open window and the record FIFO, which the core reset clears.
  wire s_ready_core;
  wire d_valid_core;

  assign s_ready = s_ready_core & rst_n;
  assign d_valid = d_valid_core & rst_n;

  // Either reset idles both halves of the register handshake
  assign port_rst_n   = reg_rst_sync_n & core_rst_reg_n;
  assign bridge_rst_n = core_rst_n & cfg_rst_n;

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------
  wire        req_level;
  wire        ack_level;
  wire        hold_write;
  wire [7:0]  hold_addr;
  wire [31:0] hold_wdata;
  wire [31:0] rdata_hold;
  wire        acc_valid;
  wire        acc_write;
  wire [7:0]  acc_addr;
  wire [31:0] acc_wdata;
  wire        acc_start;
  wire [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .ctl_rst_n  (port_rst_n),
    .r_req      (r_req),
    .r_write    (r_write),
    .r_addr     (r_addr),
    .r_wdata    (r_wdata),
    .r_rdata    (r_rdata),
    .r_ack      (r_ack),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  reg_bridge u_reg_bridge (
    .clk        (clk),
    .ctl_rst_n  (bridge_rst_n),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_start  (acc_start),
    .acc_rdata  (acc_rdata)
  );

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------
  wire        enable;
  wire        update_pending;
  wire [7:0]  lane_en_active;
  wire [2:0]  tstep;
  wire [3:0]  scale;
  wire [23:0] bin_step;
  wire [23:0] rate_step;
  wire [30:0] threshold;
  wire [3:0]  chmask;
  wire [5:0]  template_k;
  wire [7:0]  template_i;
  wire [7:0]  template_q;
  wire        idle;
  wire [2:0]  queued;
  wire [2:0]  records_waiting;
  wire        candidate_done;
  wire        record_taken;
  wire        window_discarded;
  wire        candidate_clipped;
  wire        candidate_abandoned;

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg (
    .clk                 (clk),
    .cfg_rst_n           (cfg_rst_n),
    .core_rst_n          (core_rst_n),
    .acc_start           (acc_start),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_rdata           (acc_rdata),
    .enable              (enable),
    .update_pending      (update_pending),
    .lane_en_active      (lane_en_active),
    .tstep               (tstep),
    .scale               (scale),
    .bin_step            (bin_step),
    .rate_step           (rate_step),
    .threshold           (threshold),
    .chmask              (chmask),
    .template_k          (template_k),
    .template_i          (template_i),
    .template_q          (template_q),
    .idle                (idle),
    .queued              (queued),
    .records_waiting     (records_waiting),
    .candidate_done      (candidate_done),
    .record_taken        (record_taken),
    .window_discarded    (window_discarded),
    .candidate_clipped   (candidate_clipped),
    .candidate_abandoned (candidate_abandoned),
    .scan_en             (scan_en)
  );

  // ----------------------------------------------------------------------
  // Loader and sample buffers
  // ----------------------------------------------------------------------
  wire [3:0]   buf_wen;
  wire [7:0]   buf_waddr;
  wire [31:0]  buf_wdata;
  wire [3:0]   buf_ren;
  wire [7:0]   buf_raddr;
  wire [127:0] buf_rdata;
  wire [3:0]   buf_release;
  wire         window_done;
  wire [1:0]   window_channel;

  loader u_loader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_valid          (s_valid),
    .s_ready          (s_ready_core),
    .s_data           (s_data),
    .buf_wen          (buf_wen),
    .buf_waddr        (buf_waddr),
    .buf_wdata        (buf_wdata),
    .window_done      (window_done),
    .window_channel   (window_channel),
    .buf_release      (buf_release),
    .window_discarded (window_discarded)
  );

  // One buffer per channel, buffer i on bits [32i+31:32i]
  sample_buffer u_buf [3:0] (
    .clk   (clk),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------
  wire [LANES-1:0]   lane_valid;
  wire [4*LANES-1:0] lane_b;
  wire [4*LANES-1:0] lane_r;
  wire [3:0]         seq_t;
  wire               seq_first;
  wire [23:0]        seq_f;
  wire [23:0]        seq_g;
  wire [15:0]        seq_sample_i;
  wire [15:0]        seq_sample_q;
  wire [7:0]         seq_ref_i;
  wire [7:0]         seq_ref_q;
  wire [3:0]         seq_scale;
  wire [LANES-1:0]   lane_clk_en;
  wire               cand_start;
  wire               scan_start;
  wire               scan_start_next;
  wire [1:0]         scan_channel;
  wire [17:0]        scan_seq;
  wire               scan_abort;
  wire               scan_done;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .enable              (enable),
    .update_pending      (update_pending),
    .lane_en_active      (lane_en_active),
    .tstep               (tstep),
    .scale               (scale),
    .bin_step            (bin_step),
    .rate_step           (rate_step),
    .template_k          (template_k),
    .template_i          (template_i),
    .template_q          (template_q),
    .window_done         (window_done),
    .window_channel      (window_channel),
    .buf_release         (buf_release),
    .buf_ren             (buf_ren),
    .buf_raddr           (buf_raddr),
    .buf_rdata           (buf_rdata),
    .idle                (idle),
    .queued              (queued),
    .candidate_abandoned (candidate_abandoned),
    .cand_start          (cand_start),
    .lane_valid          (lane_valid),
    .lane_b              (lane_b),
    .lane_r              (lane_r),
    .seq_t               (seq_t),
    .seq_first           (seq_first),
    .seq_f               (seq_f),
    .seq_g               (seq_g),
    .seq_sample_i        (seq_sample_i),
    .seq_sample_q        (seq_sample_q),
    .seq_ref_i           (seq_ref_i),
    .seq_ref_q           (seq_ref_q),
    .seq_scale           (seq_scale),
    .lane_clk_en         (lane_clk_en),
    .scan_start          (scan_start),
    .scan_start_next     (scan_start_next),
    .scan_channel        (scan_channel),
    .scan_seq            (scan_seq),
    .scan_abort          (scan_abort),
    .scan_done           (scan_done),
    .scan_en             (scan_en)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  wire [LANES-1:0]    lane_clk;
  wire [LANES-1:0]    lane_out_valid;
  wire [3*LANES-1:0]  lane_out_bank;
  wire [9*LANES-1:0]  lane_out_addr;
  wire [LANES-1:0]    lane_out_first;
  wire [16*LANES-1:0] lane_out_i;
  wire [16*LANES-1:0] lane_out_q;
  wire [LANES-1:0]    lane_out_clip;

  clock_gate u_lane_gate [LANES-1:0] (
    .clk     (clk),
    .enable  (lane_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  dechirp_lane u_lane [LANES-1:0] (
    .clk         (lane_clk),
    .rst_n       (core_rst_n),
    .in_valid    (lane_valid),
    .in_b        (lane_b),
    .in_r        (lane_r),
    .in_t        (seq_t),
    .in_first    (seq_first),
    .in_f        (seq_f),
    .in_g        (seq_g),
    .in_sample_i (seq_sample_i),
    .in_sample_q (seq_sample_q),
    .in_ref_i    (seq_ref_i),
    .in_ref_q    (seq_ref_q),
    .in_scale    (seq_scale),
    .out_valid   (lane_out_valid),
    .out_bank    (lane_out_bank),
    .out_addr    (lane_out_addr),
    .out_first   (lane_out_first),
    .out_i       (lane_out_i),
    .out_q       (lane_out_q),
    .out_clip    (lane_out_clip)
  );

  // ----------------------------------------------------------------------
  // Crossbar and accumulator banks
  // ----------------------------------------------------------------------
  wire [7:0]   bank_valid;
  wire [71:0]  bank_addr;
  wire [7:0]   bank_first;
  wire [127:0] bank_i;
  wire [127:0] bank_q;
  wire [7:0]   bank_clip_in;
  wire         scan_ren;
  wire [8:0]   scan_addr;
  wire [255:0] bank_dout;
  wire [7:0]   bank_clip;
  wire         lanes_clocked;
  wire         bank_clk_en;

  // The crossbar gate follows the lane clocks
  assign lanes_clocked = |lane_clk_en;

  lane_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_valid    (lane_out_valid),
    .lane_bank     (lane_out_bank),
    .lane_addr     (lane_out_addr),
    .lane_first    (lane_out_first),
    .lane_i        (lane_out_i),
    .lane_q        (lane_out_q),
    .lane_clip     (lane_out_clip),
    .bank_valid    (bank_valid),
    .bank_addr     (bank_addr),
    .bank_first    (bank_first),
    .bank_i        (bank_i),
    .bank_q        (bank_q),
    .bank_clip     (bank_clip_in),
    .lanes_clocked (lanes_clocked),
    .scan_en       (scan_en),
    .bank_clk_en   (bank_clk_en)
  );

  accum_bank u_bank [7:0] (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cand_start (cand_start),
    .in_valid   (bank_valid),
    .in_addr    (bank_addr),
    .in_first   (bank_first),
    .in_i       (bank_i),
    .in_q       (bank_q),
    .in_clip    (bank_clip_in),
    .scan_ren   (scan_ren),
    .scan_addr  (scan_addr),
    .dout_q     (bank_dout),
    .clip_seen  (bank_clip),
    .rmw_clk_en (bank_clk_en),
    .scan_en    (scan_en)
  );

  // ----------------------------------------------------------------------
  // Peak detector
  // ----------------------------------------------------------------------
  peak_detector u_peak (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .abort             (scan_abort),
    .scan_start        (scan_start),
    .scan_start_next   (scan_start_next),
    .scan_channel      (scan_channel),
    .scan_seq          (scan_seq),
    .threshold         (threshold),
    .chmask            (chmask),
    .scan_ren          (scan_ren),
    .scan_addr         (scan_addr),
    .bank_dout         (bank_dout),
    .bank_clip         (bank_clip),
    .scan_done         (scan_done),
    .candidate_clipped (candidate_clipped),
    .d_valid           (d_valid_core),
    .d_ready           (d_ready),
    .d_data            (d_data),
    .records_waiting   (records_waiting),
    .record_taken      (record_taken),
    .scan_en           (scan_en)
  );

  assign candidate_done = scan_done;

endmodule
