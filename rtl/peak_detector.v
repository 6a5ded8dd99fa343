// ----------------------------------------------------------------------
// peak_detector.v
// Grid scan, peak search and detection records
// ----------------------------------------------------------------------

module peak_detector (
    input  wire         clk,
    input  wire         rst_n,
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire         scan_start,
    input  wire         scan_start_next,
    input  wire [1:0]   scan_channel,
    input  wire [17:0]  scan_seq,
    input  wire [30:0]  threshold,
    input  wire [3:0]   chmask,
    output reg          scan_ren,
    output reg  [8:0]   scan_addr,
    input  wire [255:0] bank_dout,
    input  wire [7:0]   bank_clip,
    output reg          scan_done,
    output reg          candidate_clipped,
    output reg          d_valid,
    input  wire         d_ready,
    output reg  [63:0]  d_data,
    output reg  [2:0]   records_waiting,
    output reg          record_taken,
    input  wire         scan_en
);

localparam [1:0] STATE_IDLE   = 2'd0;
localparam [1:0] STATE_SCAN   = 2'd1;
localparam [1:0] STATE_FINISH = 2'd2;

// ----------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------

// u_peak_gate clocks the scan control (state, scan_ren, scan_addr), the
// valid chain, the candidate's channel, threshold and sequence number,
// and the running peak. These change only at the scan start, in the scan
// and finish states, and while the valid chain drains, and an abort
// changes them only outside idle. The enable is registered from the next
// cycle's view of that: the sequencer's scan_start_next, scan_start for
// the first step after it, any state but idle, and the chain up to
// pair_valid, whose shift reaches lead_valid and the peak one edge later.
//
// u_queue_gate clocks the record queue and the link registers (d_valid,
// d_data, records_waiting). They change only on a push or a pop. A push
// comes only in the finish state, which the enable sees one cycle ahead
// as the last scan address or the finish state. A pop needs d_valid,
// and the enable takes the same next count as d_valid does.
//
// Both enables reset to open. The bank word, the squares, the metrics and
// the leaders follow the banks' capture flip-flops in every cycle, the
// mask copy and the pulses (scan_done, candidate_clipped, record_taken)
// change outside these windows, so all of them stay on clk.
wire peak_clk;
wire queue_clk;
reg  scan_clk_en;
reg  queue_clk_en;
wire scan_busy_next;
wire queue_busy_next;

// ----------------------------------------------------------------------
// Scan control
// ----------------------------------------------------------------------

reg  [1:0]  state;
reg  [1:0]  cand_channel;
reg  [30:0] cand_threshold;
reg  [17:0] cand_seq;
reg         read_wait;
reg         read_done;
reg         word_valid;
reg         square_valid;
reg         metric_valid;
reg         pair_valid;
reg         lead_valid;
reg  [1:0]  mask_channel;
reg         cand_masked;
wire        drained;
wire        record_wanted;
wire        push;
wire        pop;

assign drained = ~(read_wait | read_done | word_valid | square_valid
                   | metric_valid | pair_valid | lead_valid);

always @(posedge peak_clk) begin
    if (!rst_n) begin
        state     <= STATE_IDLE;
        scan_ren  <= 1'b0;
        scan_addr <= 9'd0;
    end else if (abort) begin
        state     <= STATE_IDLE;
        scan_ren  <= 1'b0;
    end else begin
        case (state)
            STATE_IDLE: begin
                if (scan_start) begin
                    state     <= STATE_SCAN;
                    scan_ren  <= 1'b1;
                    scan_addr <= 9'd0;
                end
            end
            STATE_SCAN: begin
                if (scan_addr == 9'd511) begin
                    state    <= STATE_FINISH;
                    scan_ren <= 1'b0;
                end else begin
                    scan_addr <= scan_addr + 9'd1;
                end
            end
            default: begin
                if (drained && (push || !record_wanted)) begin
                    state <= STATE_IDLE;
                end
            end
        endcase
    end
end

always @(posedge peak_clk) begin
    if (state == STATE_IDLE && scan_start) begin
        cand_channel   <= scan_channel;
        cand_threshold <= threshold;
        cand_seq       <= scan_seq;
    end
end

// The mask bit of the running candidate's channel is registered, so a
// mask that the register reset clears reaches push one edge after the
// abort reaches the scan. The channel comes from a copy of cand_channel
// that takes its next value, beside the record queue.
always @(posedge clk) begin
    mask_channel <= (state == STATE_IDLE && scan_start) ? scan_channel : cand_channel;
end

always @(posedge clk) begin
    if (!rst_n) begin
        cand_masked <= 1'b0;
    end else begin
        cand_masked <= chmask[mask_channel];
    end
end

// Read in flight: address at the macro, then DOUT at the bank's capture
// flip-flops, then the word register here.
always @(posedge peak_clk) begin
    if (!rst_n) begin
        read_wait    <= 1'b0;
        read_done    <= 1'b0;
        word_valid   <= 1'b0;
        square_valid <= 1'b0;
        metric_valid <= 1'b0;
        pair_valid   <= 1'b0;
        lead_valid   <= 1'b0;
    end else if (abort) begin
        read_wait    <= 1'b0;
        read_done    <= 1'b0;
        word_valid   <= 1'b0;
        square_valid <= 1'b0;
        metric_valid <= 1'b0;
        pair_valid   <= 1'b0;
        lead_valid   <= 1'b0;
    end else begin
        read_wait    <= scan_ren;
        read_done    <= read_wait;
        word_valid   <= read_done;
        square_valid <= word_valid;
        metric_valid <= square_valid;
        pair_valid   <= metric_valid;
        lead_valid   <= pair_valid;
    end
end

// ----------------------------------------------------------------------
// Bank word register
// ----------------------------------------------------------------------

reg [255:0] bank_word;
reg [7:0]   clip_word;

always @(posedge clk) begin
    bank_word <= bank_dout;
    clip_word <= bank_clip;
end

// ----------------------------------------------------------------------
// Squares in halves
// ----------------------------------------------------------------------

// I = 256 Ih + Il with Ih signed and Il unsigned, so
// I^2 = Ih^2 2^16 + Ih Il 2^9 + Il^2.
// Bit 1 of a square is always 0, so it is not stored. Synthesis would
// otherwise remove those flip-flops as constants.
reg        [111:0] i_high_square;
reg        [127:0] i_cross;
reg        [119:0] i_low_square;
reg        [111:0] q_high_square;
reg        [127:0] q_cross;
reg        [119:0] q_low_square;
reg        [111:0] next_i_high_square;
reg        [127:0] next_i_cross;
reg        [119:0] next_i_low_square;
reg        [111:0] next_q_high_square;
reg        [127:0] next_q_cross;
reg        [119:0] next_q_low_square;
reg signed [7:0]   i_high;
reg        [7:0]   i_low;
reg signed [8:0]   i_low_signed;
reg signed [7:0]   q_high;
reg        [7:0]   q_low;
reg signed [8:0]   q_low_signed;
/* verilator lint_off UNUSEDSIGNAL */
reg        [14:0]  high_square;
reg signed [15:0]  cross_product;
reg        [15:0]  low_square;
/* verilator lint_on UNUSEDSIGNAL */

integer word;

always @(*) begin
    next_i_high_square = 112'd0;
    next_i_cross       = 128'd0;
    next_i_low_square  = 120'd0;
    next_q_high_square = 112'd0;
    next_q_cross       = 128'd0;
    next_q_low_square  = 120'd0;
    i_high             = 8'sd0;
    i_low              = 8'd0;
    i_low_signed       = 9'sd0;
    q_high             = 8'sd0;
    q_low              = 8'd0;
    q_low_signed       = 9'sd0;
    high_square        = 15'd0;
    cross_product      = 16'sd0;
    low_square         = 16'd0;

    for (word = 0; word < 8; word = word + 1) begin
        i_high       = bank_word[32*word + 8 +: 8];
        i_low        = bank_word[32*word +: 8];
        i_low_signed = {1'b0, i_low};
        q_high       = bank_word[32*word + 24 +: 8];
        q_low        = bank_word[32*word + 16 +: 8];
        q_low_signed = {1'b0, q_low};

        high_square   = i_high * i_high;
        cross_product = i_high * i_low_signed;
        low_square    = i_low * i_low;

        next_i_high_square[14*word +: 14] = {high_square[14:2], high_square[0]};
        next_i_cross[16*word +: 16]       = cross_product;
        next_i_low_square[15*word +: 15]  = {low_square[15:2], low_square[0]};

        high_square   = q_high * q_high;
        cross_product = q_high * q_low_signed;
        low_square    = q_low * q_low;

        next_q_high_square[14*word +: 14] = {high_square[14:2], high_square[0]};
        next_q_cross[16*word +: 16]       = cross_product;
        next_q_low_square[15*word +: 15]  = {low_square[15:2], low_square[0]};
    end
end

always @(posedge clk) begin
    i_high_square <= next_i_high_square;
    i_cross       <= next_i_cross;
    i_low_square  <= next_i_low_square;
    q_high_square <= next_q_high_square;
    q_cross       <= next_q_cross;
    q_low_square  <= next_q_low_square;
end

// ----------------------------------------------------------------------
// Metrics I^2 + Q^2
// ----------------------------------------------------------------------

// A sum is clipped to +-32767, so the metric fits 31 bits and the sum
// below can wrap at 2^31 without loss.
reg [247:0] metric;
reg [247:0] next_metric;

integer term;

always @(*) begin
    next_metric = 248'd0;
    for (term = 0; term < 8; term = term + 1) begin
        next_metric[31*term +: 31] = {i_high_square[14*term + 1 +: 13], 1'b0, i_high_square[14*term], 16'd0}
                                   + {{6{i_cross[16*term + 15]}}, i_cross[16*term +: 16], 9'd0}
                                   + {15'd0, i_low_square[15*term + 1 +: 14], 1'b0, i_low_square[15*term]}
                                   + {q_high_square[14*term + 1 +: 13], 1'b0, q_high_square[14*term], 16'd0}
                                   + {{6{q_cross[16*term + 15]}}, q_cross[16*term +: 16], 9'd0}
                                   + {15'd0, q_low_square[15*term + 1 +: 14], 1'b0, q_low_square[15*term]};
    end
end

always @(posedge clk) begin
    metric <= next_metric;
end

// ----------------------------------------------------------------------
// Maximum of eight, ties to the lower bank
// ----------------------------------------------------------------------

// Banks 0-3 and 4-7 each reduce to one leader here, then the two
// leaders meet in the next stage.
wire [30:0] metric_0 = metric[30:0];
wire [30:0] metric_1 = metric[61:31];
wire [30:0] metric_2 = metric[92:62];
wire [30:0] metric_3 = metric[123:93];
wire [30:0] metric_4 = metric[154:124];
wire [30:0] metric_5 = metric[185:155];
wire [30:0] metric_6 = metric[216:186];
wire [30:0] metric_7 = metric[247:217];

wire        take_1   = metric_1 > metric_0;
wire        take_3   = metric_3 > metric_2;
wire        take_5   = metric_5 > metric_4;
wire        take_7   = metric_7 > metric_6;
wire [30:0] best_01  = take_1 ? metric_1 : metric_0;
wire [30:0] best_23  = take_3 ? metric_3 : metric_2;
wire [30:0] best_45  = take_5 ? metric_5 : metric_4;
wire [30:0] best_67  = take_7 ? metric_7 : metric_6;
wire        take_23  = best_23 > best_01;
wire        take_67  = best_67 > best_45;

reg  [30:0] pair_low_metric;
reg  [1:0]  pair_low_bank;
reg  [30:0] pair_high_metric;
reg  [1:0]  pair_high_bank;

always @(posedge clk) begin
    pair_low_metric  <= take_23 ? best_23 : best_01;
    pair_low_bank    <= take_23 ? {1'b1, take_3} : {1'b0, take_1};
    pair_high_metric <= take_67 ? best_67 : best_45;
    pair_high_bank   <= take_67 ? {1'b1, take_7} : {1'b0, take_5};
end

reg  [30:0] lead_metric;
reg  [2:0]  lead_bank;
wire        take_high = pair_high_metric > pair_low_metric;

always @(posedge clk) begin
    lead_metric <= take_high ? pair_high_metric : pair_low_metric;
    lead_bank   <= take_high ? {1'b1, pair_high_bank} : {1'b0, pair_low_bank};
end

// ----------------------------------------------------------------------
// Running peak over the grid
// ----------------------------------------------------------------------

// Later addresses hold higher hypotheses, so only a strictly larger
// metric replaces the peak.
reg [8:0]  result_addr;
reg [30:0] peak_metric;
reg [11:0] peak_index;

always @(posedge peak_clk) begin
    if (state == STATE_IDLE && scan_start) begin
        result_addr <= 9'd0;
        peak_metric <= 31'd0;
        peak_index  <= 12'd0;
    end else if (lead_valid) begin
        result_addr <= result_addr + 9'd1;
        if (lead_metric > peak_metric) begin
            peak_metric <= lead_metric;
            peak_index  <= {result_addr, lead_bank};
        end
    end
end

// ----------------------------------------------------------------------
// Candidate end
// ----------------------------------------------------------------------

// Hypothesis h = 256 t + 16 r + b sits at address h >> 3 of bank h & 7.
wire [63:0] record;
wire        record_clip;
wire        finish;

assign record_clip   = |clip_word;
// The threshold is held from the scan start, because a register reset
// sets the active one to its maximum and would otherwise end a
// candidate that waits for queue space before the abort arrives.
assign record_wanted = (peak_metric >= cand_threshold) && !cand_masked;
assign record        = {cand_channel,
                        peak_index[11:8],
                        peak_index[3:0],
                        peak_index[7:4],
                        cand_seq,
                        record_clip,
                        peak_metric};

assign push   = (state == STATE_FINISH) && drained && record_wanted
                && (records_waiting != 3'd4) && !abort;
assign finish = (state == STATE_FINISH) && drained && (push || !record_wanted) && !abort;

always @(posedge clk) begin
    if (!rst_n) begin
        scan_done         <= 1'b0;
        candidate_clipped <= 1'b0;
    end else begin
        scan_done         <= finish;
        candidate_clipped <= finish & record_clip;
    end
end

// ----------------------------------------------------------------------
// Record queue
// ----------------------------------------------------------------------

// d_data is the head of a four-entry shift queue, so the link is driven
// straight from flip-flops.
reg  [63:0] queue_1;
reg  [63:0] queue_2;
reg  [63:0] queue_3;
wire [2:0]  queue_count;
wire [2:0]  push_slot;

assign pop         = d_valid & d_ready;
assign queue_count = records_waiting + {2'd0, push} - {2'd0, pop};
assign push_slot   = records_waiting - {2'd0, pop};

always @(posedge queue_clk) begin
    if (!rst_n) begin
        d_valid         <= 1'b0;
        d_data          <= 64'd0;
        records_waiting <= 3'd0;
    end else begin
        d_valid         <= queue_count != 3'd0;
        records_waiting <= queue_count;

        if (push && push_slot == 3'd0) begin
            d_data <= record;
        end else if (pop && records_waiting != 3'd1) begin
            d_data <= queue_1;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        record_taken <= 1'b0;
    end else begin
        record_taken <= pop;
    end
end

always @(posedge queue_clk) begin
    if (push && push_slot == 3'd1) begin
        queue_1 <= record;
    end else if (pop) begin
        queue_1 <= queue_2;
    end

    if (push && push_slot == 3'd2) begin
        queue_2 <= record;
    end else if (pop) begin
        queue_2 <= queue_3;
    end

    if (push && push_slot == 3'd3) begin
        queue_3 <= record;
    end
end

// ----------------------------------------------------------------------
// Gate enables
// ----------------------------------------------------------------------

assign scan_busy_next  = scan_start_next | scan_start | (state != STATE_IDLE)
                         | scan_ren | read_wait | read_done | word_valid
                         | square_valid | metric_valid | pair_valid;
assign queue_busy_next = (queue_count != 3'd0) | (state == STATE_FINISH)
                         | ((state == STATE_SCAN) && (scan_addr == 9'd511));

always @(posedge clk) begin
    if (!rst_n) begin
        scan_clk_en  <= 1'b1;
        queue_clk_en <= 1'b1;
    end else begin
        scan_clk_en  <= scan_busy_next;
        queue_clk_en <= queue_busy_next;
    end
end

clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (scan_clk_en),
    .scan_en (scan_en),
    .gclk    (peak_clk)
);

clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_clk_en),
    .scan_en (scan_en),
    .gclk    (queue_clk)
);

endmodule
