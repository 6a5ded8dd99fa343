// ----------------------------------------------------------------------
// cfg_regs.v
// Control, status, settings and template registers
// ----------------------------------------------------------------------
module cfg_regs #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        cfg_rst_n,
  input  wire        core_rst_n,

  input  wire        acc_start,
  input  wire        acc_valid,
  input  wire        acc_write,
  input  wire [7:0]  acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0] acc_rdata,

  output reg         enable,
  output reg         update_pending,
  output wire [7:0]  lane_en_active,
  output reg  [2:0]  tstep,
  output reg  [3:0]  scale,
  output reg  [23:0] bin_step,
  output reg  [23:0] rate_step,
  output reg  [30:0] threshold,
  output reg  [3:0]  chmask,

  input  wire [5:0]  template_k,
  output wire [7:0]  template_i,
  output wire [7:0]  template_q,

  input  wire        idle,
  input  wire [2:0]  queued,
  input  wire [2:0]  records_waiting,

  input  wire        candidate_done,
  input  wire        record_taken,
  input  wire        window_discarded,
  input  wire        candidate_clipped,
  input  wire        candidate_abandoned,

  input  wire        scan_en
);

  // ----------------------------------------------------------------------
  // Addresses and reset values
  // ----------------------------------------------------------------------
  localparam [7:0]  ADDR_ID          = 8'h00;
  localparam [7:0]  ADDR_CTRL        = 8'h01;
  localparam [7:0]  ADDR_STATUS      = 8'h02;
  localparam [7:0]  ADDR_LANE_EN     = 8'h03;
  localparam [7:0]  ADDR_TSTEP       = 8'h04;
  localparam [7:0]  ADDR_SCALE       = 8'h05;
  localparam [7:0]  ADDR_BIN_STEP    = 8'h06;
  localparam [7:0]  ADDR_RATE_STEP   = 8'h07;
  localparam [7:0]  ADDR_THRESHOLD   = 8'h08;
  localparam [7:0]  ADDR_CHMASK      = 8'h09;
  localparam [7:0]  ADDR_CANDIDATES  = 8'h10;
  localparam [7:0]  ADDR_RECORDS     = 8'h11;
  localparam [7:0]  ADDR_DISCARDS    = 8'h12;
  localparam [7:0]  ADDR_CLIPPED     = 8'h13;
  localparam [7:0]  ADDR_ABANDONED   = 8'h14;
  localparam [7:0]  ADDR_TEMPLATE    = 8'h40;
  localparam        TEMPLATE_WORDS   = 40;

  localparam [8:0]  BUILT_FULL       = (9'd1 << LANES) - 9'd1;
  localparam [7:0]  BUILT_MASK       = BUILT_FULL[7:0];
  localparam [3:0]  LANES_BUILT      = LANES[3:0];
  localparam [7:0]  REVISION         = 8'h01;
  localparam [2:0]  TSTEP_RESET      = 3'd1;
  localparam [3:0]  SCALE_RESET      = 4'd8;
  localparam [30:0] THRESHOLD_RESET  = 31'h7FFF_FFFF;

  // ----------------------------------------------------------------------
  // Access decode
  // ----------------------------------------------------------------------
  wire        write_access;
  wire        read_access;
  wire        settings_addr;
  wire        template_addr;
  wire [7:0]  template_offset;
  wire        write_ctrl;
  wire        write_chmask;
  wire        write_status;
  wire        write_settings;
  wire        write_template;
  wire        refuse_pending;
  wire        refuse_lane_en;
  wire        refuse_tstep;
  wire        refuse_template;
  wire        accept_settings;

  assign write_access    = acc_valid && acc_write;
  assign read_access     = acc_valid && !acc_write;
  assign settings_addr   = (acc_addr >= ADDR_LANE_EN) && (acc_addr <= ADDR_THRESHOLD);
  assign template_offset = acc_addr - ADDR_TEMPLATE;
  assign template_addr   = (acc_addr >= ADDR_TEMPLATE) && (template_offset < TEMPLATE_WORDS);

  assign write_ctrl      = write_access && (acc_addr == ADDR_CTRL);
  assign write_status    = write_access && (acc_addr == ADDR_STATUS);
  assign write_chmask    = write_access && (acc_addr == ADDR_CHMASK);
  assign write_settings  = write_access && settings_addr;
  assign write_template  = write_access && template_addr;

  // Refusals
  // A pending update refuses every settings write, whatever its value.
  assign refuse_pending  = write_settings && update_pending;
  assign refuse_lane_en  = write_settings && !update_pending && (acc_addr == ADDR_LANE_EN)
                           && ((acc_wdata[7:0] & BUILT_MASK) == 8'd0);
  assign refuse_tstep    = write_settings && !update_pending && (acc_addr == ADDR_TSTEP)
                           && ((acc_wdata[2:0] == 3'd0) || (acc_wdata[2:0] == 3'd7));
  assign refuse_template = write_template && (enable || !idle);
  assign accept_settings = write_settings && !update_pending && !refuse_lane_en && !refuse_tstep;

  // ----------------------------------------------------------------------
  // Control and shadow settings
  // ----------------------------------------------------------------------
  reg  [7:0]  lane_en_shadow;
  reg  [2:0]  tstep_shadow;
  reg  [3:0]  scale_shadow;
  reg  [23:0] bin_step_shadow;
  reg  [23:0] rate_step_shadow;
  reg  [30:0] threshold_shadow;
  reg  [7:0]  lane_en_reg;
  wire        update_copy;
  wire        update_next;

  // After a core reset the copy waits for the synchronized release, so it
  // is made when the core leaves reset.
  assign update_copy = update_pending && idle && core_rst_n;
  assign update_next = !update_copy && (update_pending || (write_ctrl && acc_wdata[1]));

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------
  // u_cfg_gate_write clocks the shadow settings and the template, which
  // change only on an accepted write. A write is carried out in a cycle
  // with acc_valid, which the bridge registers from acc_start, so the
  // enable is acc_start registered once. u_cfg_gate_update clocks the
  // active settings, which change only on the UPDATE copy, and that needs
  // update_pending in the same cycle, so the enable takes the next value
  // of update_pending. Both enables are open in the register reset,
  // because the registers behind them take the reset through D. CHMASK,
  // the sticky bits, the counters and the engine's template read stay on
  // clk.
  wire write_clk;
  wire update_clk;
  reg  write_clk_en;
  reg  update_clk_en;

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      write_clk_en  <= 1'b1;
      update_clk_en <= 1'b1;
    end else begin
      write_clk_en  <= acc_start;
      update_clk_en <= update_next;
    end
  end

  clock_gate u_cfg_gate_write (
    .clk     (clk),
    .enable  (write_clk_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_cfg_gate_update (
    .clk     (clk),
    .enable  (update_clk_en),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      enable         <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= acc_wdata[0];
      end
      if (update_copy) begin
        update_pending <= 1'b0;
      end else if (write_ctrl && acc_wdata[1]) begin
        update_pending <= 1'b1;
      end
    end
  end

  always @(posedge write_clk) begin
    if (!cfg_rst_n) begin
      lane_en_shadow   <= BUILT_MASK;
      tstep_shadow     <= TSTEP_RESET;
      scale_shadow     <= SCALE_RESET;
      bin_step_shadow  <= 24'd0;
      rate_step_shadow <= 24'd0;
      threshold_shadow <= THRESHOLD_RESET;
    end else if (accept_settings) begin
      case (acc_addr)
        ADDR_LANE_EN:   lane_en_shadow   <= acc_wdata[7:0];
        ADDR_TSTEP:     tstep_shadow     <= acc_wdata[2:0];
        ADDR_SCALE:     scale_shadow     <= acc_wdata[3:0];
        ADDR_BIN_STEP:  bin_step_shadow  <= acc_wdata[23:0];
        ADDR_RATE_STEP: rate_step_shadow <= acc_wdata[23:0];
        default:        threshold_shadow <= acc_wdata[30:0];
      endcase
    end
  end

  // Active settings
  always @(posedge update_clk) begin
    if (!cfg_rst_n) begin
      lane_en_reg <= BUILT_MASK;
      tstep       <= TSTEP_RESET;
      scale       <= SCALE_RESET;
      bin_step    <= 24'd0;
      rate_step   <= 24'd0;
      threshold   <= THRESHOLD_RESET;
    end else if (update_copy) begin
      lane_en_reg <= lane_en_shadow;
      tstep       <= tstep_shadow;
      scale       <= scale_shadow;
      bin_step    <= bin_step_shadow;
      rate_step   <= rate_step_shadow;
      threshold   <= threshold_shadow;
    end
  end

  assign lane_en_active = lane_en_reg & BUILT_MASK;

  // ----------------------------------------------------------------------
  // Channel record mask
  // ----------------------------------------------------------------------
  // The register reset clears CHMASK at the first clock edge that sees
  // cfg_rst_n low. The sequencer takes the abort of a running candidate at
  // that same edge, and the peak detector samples the cleared mask one
  // edge later, so the abort leads by one clock (specification, section
  // 19.2).
  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      chmask <= 4'd0;
    end else if (write_chmask) begin
      chmask <= acc_wdata[3:0];
    end
  end

  // ----------------------------------------------------------------------
  // Sticky status bits
  // ----------------------------------------------------------------------
  // Bit order: CORE_RESET, REFUSED_TEMPLATE, REFUSED_LANE_EN, REFUSED_TSTEP, REFUSED_PENDING
  reg  [4:0] sticky;
  reg  [4:0] sticky_read;
  wire [4:0] sticky_set;
  wire [4:0] sticky_clear;
  wire       read_status;

  // CORE_RESET takes the synchronized core reset as data, which changes only at clk edges.
  assign sticky_set   = {refuse_pending, refuse_tstep, refuse_lane_en, refuse_template, !core_rst_n};
  assign sticky_clear = (write_status ? acc_wdata[5:1] : 5'd0) & sticky_read;
  assign read_status  = read_access && (acc_addr == ADDR_STATUS);

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      sticky      <= 5'b00001;
      sticky_read <= 5'b00000;
    end else begin
      sticky      <= sticky_set | (sticky & ~sticky_clear);
      sticky_read <= ~sticky_set & ~sticky_clear & (sticky_read | (read_status ? sticky : 5'd0));
    end
  end

  // ----------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------
  reg [15:0] candidates_count;
  reg [15:0] records_count;
  reg [15:0] discards_count;
  reg [15:0] clipped_count;
  reg [15:0] abandoned_count;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      candidates_count <= 16'd0;
      records_count    <= 16'd0;
      discards_count   <= 16'd0;
      clipped_count    <= 16'd0;
      abandoned_count  <= 16'd0;
    end else begin
      if (candidate_done) begin
        candidates_count <= candidates_count + 16'd1;
      end
      if (record_taken) begin
        records_count <= records_count + 16'd1;
      end
      if (window_discarded) begin
        discards_count <= discards_count + 16'd1;
      end
      if (candidate_clipped) begin
        clipped_count <= clipped_count + 16'd1;
      end
      if (candidate_abandoned) begin
        abandoned_count <= abandoned_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reference template
  // ----------------------------------------------------------------------
  reg  [16*TEMPLATE_WORDS-1:0] template_bits;
  reg  [15:0]                  template_entry;
  reg  [15:0]                  template_access;
  integer                      i;

  always @(posedge write_clk) begin
    if (!cfg_rst_n) begin
      template_bits <= {16*TEMPLATE_WORDS{1'b0}};
    end else begin
      for (i = 0; i < TEMPLATE_WORDS; i = i + 1) begin
        if (write_template && !refuse_template && (template_offset == i[7:0])) begin
          template_bits[16*i +: 16] <= acc_wdata[15:0];
        end
      end
    end
  end

  // Engine read, one cycle after template_k
  always @(posedge clk) begin
    template_entry <= 16'd0;
    for (i = 0; i < TEMPLATE_WORDS; i = i + 1) begin
      if (template_k == i[5:0]) begin
        template_entry <= template_bits[16*i +: 16];
      end
    end
  end

  assign template_i = template_entry[7:0];
  assign template_q = template_entry[15:8];

  always @(*) begin
    template_access = 16'd0;
    for (i = 0; i < TEMPLATE_WORDS; i = i + 1) begin
      if (template_offset == i[7:0]) begin
        template_access = template_bits[16*i +: 16];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Metal revision
  // ----------------------------------------------------------------------
  // Synthesis keeps each bit behind a driver of its own, so that a metal
  // fix can move one bit from its tie-low to its tie-high.
  wire [7:0] revision;
  genvar     revision_index;

  generate
    for (revision_index = 0; revision_index < 8; revision_index = revision_index + 1) begin : g_revision
      revision_bit #(
        .VALUE (REVISION[revision_index])
      ) u_bit (
        .value (revision[revision_index])
      );
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------
  always @(*) begin
    acc_rdata = 32'd0;
    if (template_addr) begin
      acc_rdata[15:0] = template_access;
    end else begin
      case (acc_addr)
        ADDR_ID:         acc_rdata = {16'h4C41, revision, 4'h0, LANES_BUILT};
        ADDR_CTRL:       acc_rdata[1:0] = {update_pending, enable};
        ADDR_STATUS:     acc_rdata[14:0] = {records_waiting, 1'b0, queued, 2'b00, sticky, idle};
        ADDR_LANE_EN:    acc_rdata[7:0] = lane_en_shadow;
        ADDR_TSTEP:      acc_rdata[2:0] = tstep_shadow;
        ADDR_SCALE:      acc_rdata[3:0] = scale_shadow;
        ADDR_BIN_STEP:   acc_rdata[23:0] = bin_step_shadow;
        ADDR_RATE_STEP:  acc_rdata[23:0] = rate_step_shadow;
        ADDR_THRESHOLD:  acc_rdata[30:0] = threshold_shadow;
        ADDR_CHMASK:     acc_rdata[3:0] = chmask;
        ADDR_CANDIDATES: acc_rdata[15:0] = candidates_count;
        ADDR_RECORDS:    acc_rdata[15:0] = records_count;
        ADDR_DISCARDS:   acc_rdata[15:0] = discards_count;
        ADDR_CLIPPED:    acc_rdata[15:0] = clipped_count;
        ADDR_ABANDONED:  acc_rdata[15:0] = abandoned_count;
        default:         acc_rdata = 32'd0;
      endcase
    end
  end

endmodule
