// ----------------------------------------------------------------------
// sequencer.v
// Candidate queue, search order and lane broadcast
// ----------------------------------------------------------------------
module sequencer #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               cfg_rst_n,

  input  wire               enable,
  input  wire               update_pending,
  input  wire [7:0]         lane_en_active,
  input  wire [2:0]         tstep,
  input  wire [3:0]         scale,
  input  wire [23:0]        bin_step,
  input  wire [23:0]        rate_step,

  output wire [5:0]         template_k,
  input  wire [7:0]         template_i,
  input  wire [7:0]         template_q,

  input  wire               window_done,
  input  wire [1:0]         window_channel,
  output reg  [3:0]         buf_release,
  output reg  [3:0]         buf_ren,
  output reg  [7:0]         buf_raddr,
  input  wire [127:0]       buf_rdata,

  output wire               idle,
  output wire [2:0]         queued,
  output reg                candidate_abandoned,
  output reg                cand_start,

  output reg  [LANES-1:0]   lane_valid,
  output wire [4*LANES-1:0] lane_b,
  output wire [4*LANES-1:0] lane_r,
  output reg  [3:0]         seq_t,
  output reg                seq_first,
  output reg  [23:0]        seq_f,
  output reg  [23:0]        seq_g,
  output reg  [15:0]        seq_sample_i,
  output reg  [15:0]        seq_sample_q,
  output reg  [7:0]         seq_ref_i,
  output reg  [7:0]         seq_ref_q,
  output reg  [3:0]         seq_scale,
  output reg  [LANES-1:0]   lane_clk_en,

  output reg                scan_start,
  output wire               scan_start_next,
  output reg  [1:0]         scan_channel,
  output reg  [17:0]        scan_seq,
  output reg                scan_abort,
  input  wire               scan_done,

  input  wire               scan_en
);

  localparam [2:0] ST_IDLE  = 3'd0;
  localparam [2:0] ST_PREP  = 3'd1;
  localparam [2:0] ST_RUN   = 3'd2;
  localparam [2:0] ST_DRAIN = 3'd3;
  localparam [2:0] ST_SCAN  = 3'd4;
  localparam [2:0] ST_ABORT = 3'd5;
  localparam [2:0] ST_STOP  = 3'd6;

  // The first block's sample, F and G are ready after four cycles of prefetch
  localparam [7:0] PREP_LAST  = 8'd3;
  localparam [7:0] DRAIN_LAST = 8'd31;
  localparam [5:0] LAST_K     = 6'd39;
  localparam [3:0] LAST_T     = 4'd15;

  reg  [2:0]  state;
  reg  [7:0]  slot;
  integer     j;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------
  // u_seq_gate clocks the candidate's lane ranks and sequence number, the
  // next block counters, the sample read address and word, the block
  // broadcast, and the pair counters with lane_valid. They change at a
  // candidate start, in the prepare, run, drain and abort states, and
  // after a sample fetch. A start needs a queued window, which the enable
  // sees one cycle ahead as queue_count or window_done. The phase terms
  // follow BIN_STEP and RATE_STEP, which the register reset clears at any
  // moment, so they stay on clk with the control (state, slot, the
  // candidate queue and the pulses) and the lane clock enables.
  wire seq_clk;
  wire seq_busy_next;
  reg  seq_clk_en;

  // ----------------------------------------------------------------------
  // Candidate queue
  // ----------------------------------------------------------------------
  reg  [19:0] queue_entry0;
  reg  [19:0] queue_entry1;
  reg  [19:0] queue_entry2;
  reg  [19:0] queue_entry3;
  reg  [19:0] queue_head;
  reg  [1:0]  queue_wr;
  reg  [1:0]  queue_rd;
  reg  [2:0]  queue_count;
  reg  [17:0] seq_counter;
  reg  [1:0]  cand_channel;
  reg  [17:0] cand_seq;
  wire        start;

  assign start  = (state == ST_IDLE) && (queue_count != 3'd0) && enable && !update_pending && cfg_rst_n;
  assign idle   = (state == ST_IDLE);
  assign queued = queue_count;

  always @(posedge clk) begin
    if (window_done) begin
      case (queue_wr)
        2'd0: queue_entry0 <= {window_channel, seq_counter};
        2'd1: queue_entry1 <= {window_channel, seq_counter};
        2'd2: queue_entry2 <= {window_channel, seq_counter};
        default: queue_entry3 <= {window_channel, seq_counter};
      endcase
    end
  end

  always @(*) begin
    case (queue_rd)
      2'd0: queue_head = queue_entry0;
      2'd1: queue_head = queue_entry1;
      2'd2: queue_head = queue_entry2;
      default: queue_head = queue_entry3;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_wr    <= 2'd0;
      queue_rd    <= 2'd0;
      queue_count <= 3'd0;
      seq_counter <= 18'd0;
    end else begin
      if (window_done) begin
        queue_wr    <= queue_wr + 2'd1;
        seq_counter <= seq_counter + 18'd1;
      end
      if (start) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'd0, window_done} - {2'd0, start};
    end
  end

  always @(posedge seq_clk) begin
    if (start) begin
      cand_seq <= queue_head[17:0];
    end
  end

  // ----------------------------------------------------------------------
  // Lane ranks
  // ----------------------------------------------------------------------
  reg  [3*LANES-1:0] rank_comb;
  reg  [3:0]         lanes_comb;
  reg  [7:0]         last_slot_comb;
  reg  [3*LANES-1:0] lane_rank;
  reg  [LANES-1:0]   lane_on;
  reg  [3:0]         lanes_on;
  reg  [7:0]         last_slot;

  always @(*) begin
    lanes_comb = 4'd0;
    for (j = 0; j < LANES; j = j + 1) begin
      rank_comb[3*j +: 3] = lanes_comb[2:0];
      lanes_comb          = lanes_comb + {3'd0, lane_en_active[j]};
    end
  end

  // Block length ceil(256 / E) - 1
  always @(*) begin
    case (lanes_comb)
      4'd1:    last_slot_comb = 8'd255;
      4'd2:    last_slot_comb = 8'd127;
      4'd3:    last_slot_comb = 8'd85;
      4'd4:    last_slot_comb = 8'd63;
      4'd5:    last_slot_comb = 8'd51;
      4'd6:    last_slot_comb = 8'd42;
      4'd7:    last_slot_comb = 8'd36;
      default: last_slot_comb = 8'd31;
    endcase
  end

  always @(posedge seq_clk) begin
    if (!rst_n) begin
      lane_rank    <= {3*LANES{1'b0}};
      lane_on      <= {LANES{1'b0}};
      lanes_on     <= 4'd0;
      last_slot    <= 8'd0;
      cand_channel <= 2'd0;
    end else if (start) begin
      lane_rank    <= rank_comb;
      lane_on      <= lane_en_active[LANES-1:0];
      lanes_on     <= lanes_comb;
      last_slot    <= last_slot_comb;
      cand_channel <= queue_head[19:18];
    end
  end

  // ----------------------------------------------------------------------
  // Next block and prefetch
  // ----------------------------------------------------------------------
  reg  [5:0]  next_k;
  reg  [3:0]  next_t;
  reg  [7:0]  next_n;
  reg         next_valid;
  reg         fetch;
  reg         read_pending;
  wire        next_last;
  wire        block_load;
  wire        block_end;

  assign next_last  = (next_k == LAST_K) && (next_t == LAST_T);
  assign block_end  = (state == ST_RUN) && (slot == last_slot);
  assign block_load = ((state == ST_PREP) && (slot == PREP_LAST)) || (block_end && next_valid);
  assign template_k = next_k;

  always @(posedge seq_clk) begin
    if (!rst_n) begin
      next_k     <= 6'd0;
      next_t     <= 4'd0;
      next_n     <= 8'd0;
      next_valid <= 1'b0;
    end else begin
      if (start) begin
        next_k     <= 6'd0;
        next_t     <= 4'd0;
        next_n     <= 8'd0;
        next_valid <= 1'b1;
      end else if (block_load) begin
        if (next_last) begin
          next_valid <= 1'b0;
        end else if (next_t == LAST_T) begin
          next_t <= 4'd0;
          next_k <= next_k + 6'd1;
          next_n <= {next_k, 2'b00} + 8'd4;
        end else begin
          next_t <= next_t + 4'd1;
          next_n <= next_n + {5'd0, tstep};
        end
      end else if (state == ST_ABORT) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Fetch pulse, one for each new block position
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch <= 1'b0;
    end else begin
      fetch <= start || (block_load && !next_last);
    end
  end

  // Sample read, one per block
  always @(posedge clk) begin
    if (!rst_n) begin
      buf_ren      <= 4'd0;
      read_pending <= 1'b0;
    end else begin
      buf_ren      <= (fetch && (state != ST_ABORT)) ? (4'd1 << cand_channel) : 4'd0;
      read_pending <= (buf_ren != 4'd0);
    end
  end

  always @(posedge seq_clk) begin
    if (fetch) begin
      buf_raddr <= next_n;
    end
  end

  reg [31:0] sample_next;
  reg [31:0] channel_rdata;

  always @(*) begin
    case (cand_channel)
      2'd0:    channel_rdata = buf_rdata[31:0];
      2'd1:    channel_rdata = buf_rdata[63:32];
      2'd2:    channel_rdata = buf_rdata[95:64];
      default: channel_rdata = buf_rdata[127:96];
    endcase
  end

  always @(posedge seq_clk) begin
    if (read_pending) begin
      sample_next <= channel_rdata;
    end
  end

  // Phase terms
  // F = BIN_STEP * n and G = RATE_STEP * floor(n * n / 2), both mod 2^24. The products are
  // split into narrow parts and summed a cycle later, so every stage stays short.
  reg  [14:0] half_square;
  reg  [23:0] f_low;
  reg  [19:0] f_high;
  reg  [23:0] f_next;
  reg  [23:0] g_low;
  reg  [18:0] g_mid;
  reg  [13:0] g_high;
  reg  [23:0] g_next;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] square;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] f_low_part;
  wire [19:0] f_high_part;
  wire [23:0] g_low_part;
  wire [18:0] g_mid_part;
  wire [13:0] g_high_part;

  assign square      = next_n * next_n;
  assign f_low_part  = bin_step * next_n[3:0];
  assign f_high_part = bin_step[19:0] * next_n[7:4];
  assign g_low_part  = rate_step * half_square[4:0];
  assign g_mid_part  = rate_step[18:0] * half_square[9:5];
  assign g_high_part = rate_step[13:0] * half_square[14:10];

  always @(posedge clk) begin
    half_square <= square[15:1];
    f_low       <= f_low_part;
    f_high      <= f_high_part;
    f_next      <= f_low + {f_high, 4'd0};
    g_low       <= g_low_part;
    g_mid       <= g_mid_part;
    g_high      <= g_high_part;
    g_next      <= g_low + {g_mid, 5'd0} + {g_high, 10'd0};
  end

  // ----------------------------------------------------------------------
  // Block broadcast
  // ----------------------------------------------------------------------
  always @(posedge seq_clk) begin
    if (block_load) begin
      seq_t        <= next_t;
      seq_first    <= (next_k == 6'd0);
      seq_f        <= f_next;
      seq_g        <= g_next;
      seq_sample_i <= sample_next[15:0];
      seq_sample_q <= sample_next[31:16];
      seq_ref_i    <= template_i;
      seq_ref_q    <= template_q;
      seq_scale    <= scale;
    end
  end

  // ----------------------------------------------------------------------
  // Pair counters
  // ----------------------------------------------------------------------
  // Lane of rank j takes p = j, j + E, j + 2E, ... in one block
  reg  [9*LANES-1:0] lane_pos;
  reg  [9*LANES-1:0] pos_step;

  always @(*) begin
    for (j = 0; j < LANES; j = j + 1) begin
      pos_step[9*j +: 9] = lane_pos[9*j +: 9] + {5'd0, lanes_on};
    end
  end

  always @(posedge seq_clk) begin
    if (!rst_n) begin
      lane_pos   <= {9*LANES{1'b0}};
      lane_valid <= {LANES{1'b0}};
    end else begin
      for (j = 0; j < LANES; j = j + 1) begin
        if (block_load) begin
          lane_pos[9*j +: 9] <= {6'd0, lane_rank[3*j +: 3]};
          lane_valid[j]      <= lane_on[j];
        end else if (state == ST_RUN && !block_end) begin
          lane_pos[9*j +: 9] <= pos_step[9*j +: 9];
          lane_valid[j]      <= lane_on[j] && !pos_step[9*j+8];
        end else begin
          lane_valid[j] <= 1'b0;
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_pair
      assign lane_b[4*g +: 4] = lane_pos[9*g +: 4];
      assign lane_r[4*g +: 4] = lane_pos[9*g+4 +: 4];
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Candidate control
  // ----------------------------------------------------------------------
  reg  released;
  wire abandon;

  // A register reset abandons the candidate. During the scan the peak detector is told
  // first and the candidate is counted as abandoned one cycle later, unless the scan
  // ended in that cycle with its record.
  assign abandon = !cfg_rst_n && ((state == ST_PREP) || (state == ST_RUN) || (state == ST_DRAIN)
                                  || ((state == ST_SCAN) && !scan_done));

  always @(posedge clk) begin
    if (!rst_n) begin
      state               <= ST_IDLE;
      slot                <= 8'd0;
      released            <= 1'b0;
      cand_start          <= 1'b0;
      buf_release         <= 4'd0;
      candidate_abandoned <= 1'b0;
      scan_start          <= 1'b0;
      scan_channel        <= 2'd0;
      scan_seq            <= 18'd0;
      scan_abort          <= 1'b0;
    end else begin
      cand_start          <= 1'b0;
      buf_release         <= 4'd0;
      candidate_abandoned <= 1'b0;
      scan_start          <= 1'b0;
      scan_abort          <= 1'b0;
      if (abandon && (state == ST_SCAN)) begin
        scan_abort <= 1'b1;
        state      <= ST_STOP;
      end else if (abandon) begin
        candidate_abandoned <= 1'b1;
        if (!released) begin
          buf_release <= 4'd1 << cand_channel;
        end
        released <= 1'b1;
        slot     <= 8'd0;
        state    <= ST_ABORT;
      end else begin
        case (state)
          ST_IDLE: begin
            if (start) begin
              cand_start <= 1'b1;
              released   <= 1'b0;
              slot       <= 8'd0;
              state      <= ST_PREP;
            end
          end
          ST_PREP: begin
            slot <= slot + 8'd1;
            if (block_load) begin
              slot  <= 8'd0;
              state <= ST_RUN;
            end
          end
          ST_RUN: begin
            slot <= slot + 8'd1;
            if (block_load) begin
              slot <= 8'd0;
              // The last sample read has been made, so the buffer can take a new window
              if (next_last) begin
                buf_release <= 4'd1 << cand_channel;
                released    <= 1'b1;
              end
            end else if (block_end) begin
              slot  <= 8'd0;
              state <= ST_DRAIN;
            end
          end
          ST_DRAIN: begin
            slot <= slot + 8'd1;
            if (slot == DRAIN_LAST) begin
              scan_start   <= 1'b1;
              scan_channel <= cand_channel;
              scan_seq     <= cand_seq;
              state        <= ST_SCAN;
            end
          end
          ST_SCAN: begin
            if (scan_done) begin
              state <= ST_IDLE;
            end
          end
          ST_STOP: begin
            candidate_abandoned <= !scan_done;
            state               <= ST_IDLE;
          end
          default: begin
            slot <= slot + 8'd1;
            if (slot == DRAIN_LAST) begin
              state <= ST_IDLE;
            end
          end
        endcase
      end
    end
  end

  // The peak detector opens its scan gate one cycle ahead of scan_start.
  // An abandon in that cycle only leaves it open once for nothing.
  assign scan_start_next = (state == ST_DRAIN) && (slot == DRAIN_LAST);

  // Lane clocks run from candidate start until the lanes have drained
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_clk_en <= {LANES{1'b1}};
    end else if ((state == ST_IDLE) || (state == ST_SCAN) || (state == ST_STOP)) begin
      lane_clk_en <= {LANES{1'b0}};
    end else begin
      lane_clk_en <= lane_on;
    end
  end

  // ----------------------------------------------------------------------
  // Gate enable
  // ----------------------------------------------------------------------
  assign seq_busy_next = (state == ST_PREP) || (state == ST_RUN) || (state == ST_DRAIN)
                         || (state == ST_ABORT) || (queue_count != 3'd0) || window_done
                         || fetch || (buf_ren != 4'd0) || read_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_clk_en <= 1'b1;
    end else begin
      seq_clk_en <= seq_busy_next;
    end
  end

  clock_gate u_seq_gate (
    .clk     (clk),
    .enable  (seq_clk_en),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

endmodule
