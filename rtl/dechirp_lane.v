// ----------------------------------------------------------------------
// dechirp_lane.v
// Phase, rotation and reference multiply lane
// ----------------------------------------------------------------------

module dechirp_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [3:0]  in_b,
    input  wire [3:0]  in_r,
    input  wire [3:0]  in_t,
    input  wire        in_first,
    input  wire [23:0] in_f,
    input  wire [23:0] in_g,
    input  wire [15:0] in_sample_i,
    input  wire [15:0] in_sample_q,
    input  wire [7:0]  in_ref_i,
    input  wire [7:0]  in_ref_q,
    input  wire [3:0]  in_scale,
    output reg         out_valid,
    output reg  [2:0]  out_bank,
    output reg  [8:0]  out_addr,
    output reg         out_first,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg         out_clip
);

// out_valid follows in_valid by this many clock cycles
/* verilator lint_off UNUSEDPARAM */
localparam LATENCY = 9;
/* verilator lint_on UNUSEDPARAM */

localparam signed [25:0] SUM_MAX = 26'sd32767;
localparam signed [25:0] SUM_MIN = -26'sd32767;

// ----------------------------------------------------------------------
// Valid and tag pipeline
// ----------------------------------------------------------------------

// Tag is {first, bank, address}
reg        entry_valid;
reg        term_valid;
reg        angle_valid;
reg        table_valid;
reg        partial_valid;
reg        rotated_valid;
reg        product_valid;
reg        mixed_valid;
reg [12:0] term_tag;
reg [12:0] angle_tag;
reg [12:0] table_tag;
reg [12:0] partial_tag;
reg [12:0] rotated_tag;
reg [12:0] product_tag;
reg [12:0] mixed_tag;

always @(posedge clk) begin
    if (!rst_n) begin
        entry_valid   <= 1'b0;
        term_valid    <= 1'b0;
        angle_valid   <= 1'b0;
        table_valid   <= 1'b0;
        partial_valid <= 1'b0;
        rotated_valid <= 1'b0;
        product_valid <= 1'b0;
        mixed_valid   <= 1'b0;
        out_valid     <= 1'b0;
    end else begin
        entry_valid   <= in_valid;
        term_valid    <= entry_valid;
        angle_valid   <= term_valid;
        table_valid   <= angle_valid;
        partial_valid <= table_valid;
        rotated_valid <= partial_valid;
        product_valid <= rotated_valid;
        mixed_valid   <= product_valid;
        out_valid     <= mixed_valid;
    end
end

// ----------------------------------------------------------------------
// Input register
// ----------------------------------------------------------------------

reg        [3:0]  entry_b;
reg        [3:0]  entry_r;
reg        [3:0]  entry_t;
reg               entry_first;
reg        [23:0] entry_f;
reg        [23:0] entry_g;
reg signed [15:0] entry_sample_i;
reg signed [15:0] entry_sample_q;
reg        [7:0]  entry_ref_i;
reg        [7:0]  entry_ref_q;
reg        [3:0]  entry_scale;

always @(posedge clk) begin
    entry_b        <= in_b;
    entry_r        <= in_r;
    entry_t        <= in_t;
    entry_first    <= in_first;
    entry_f        <= in_f;
    entry_g        <= in_g;
    entry_sample_i <= in_sample_i;
    entry_sample_q <= in_sample_q;
    entry_ref_i    <= in_ref_i;
    entry_ref_q    <= in_ref_q;
    entry_scale    <= in_scale;
end

// ----------------------------------------------------------------------
// Stage 1: phase terms (b - 8) F and (r - 8) G
// ----------------------------------------------------------------------

// b - 8 is b with bit 3 inverted, read as a 4-bit two's complement
// number, so a clear bit 3 subtracts 8 F.
wire [23:0] bin_positive;
wire [23:0] bin_term;
wire [23:0] rate_positive;
wire [23:0] rate_term;

assign bin_positive = ({24{entry_b[0]}} & entry_f)
                    + ({24{entry_b[1]}} & {entry_f[22:0], 1'b0})
                    + ({24{entry_b[2]}} & {entry_f[21:0], 2'b00});
assign bin_term     = bin_positive - ({24{~entry_b[3]}} & {entry_f[20:0], 3'b000});

assign rate_positive = ({24{entry_r[0]}} & entry_g)
                     + ({24{entry_r[1]}} & {entry_g[22:0], 1'b0})
                     + ({24{entry_r[2]}} & {entry_g[21:0], 2'b00});
assign rate_term     = rate_positive - ({24{~entry_r[3]}} & {entry_g[20:0], 3'b000});

reg        [23:0] term_bin;
reg        [23:0] term_rate;
reg signed [15:0] term_sample_i;
reg signed [15:0] term_sample_q;
reg        [7:0]  term_ref_i;
reg        [7:0]  term_ref_q;
reg        [3:0]  term_scale;

always @(posedge clk) begin
    term_tag      <= {entry_first, entry_b[2:0], entry_t, entry_r, entry_b[3]};
    term_bin      <= bin_term;
    term_rate     <= rate_term;
    term_sample_i <= entry_sample_i;
    term_sample_q <= entry_sample_q;
    term_ref_i    <= entry_ref_i;
    term_ref_q    <= entry_ref_q;
    term_scale    <= entry_scale;
end

// ----------------------------------------------------------------------
// Stage 2: phase sum and table index
// ----------------------------------------------------------------------

/* verilator lint_off UNUSEDSIGNAL */
wire [23:0] phase;
/* verilator lint_on UNUSEDSIGNAL */

assign phase = term_bin + term_rate;

reg        [9:0]  angle;
reg signed [15:0] angle_sample_i;
reg signed [15:0] angle_sample_q;
reg        [7:0]  angle_ref_i;
reg        [7:0]  angle_ref_q;
reg        [3:0]  angle_scale;

always @(posedge clk) begin
    angle_tag      <= term_tag;
    angle          <= phase[23:14];
    angle_sample_i <= term_sample_i;
    angle_sample_q <= term_sample_q;
    angle_ref_i    <= term_ref_i;
    angle_ref_q    <= term_ref_q;
    angle_scale    <= term_scale;
end

// ----------------------------------------------------------------------
// Stage 3: sine and cosine
// ----------------------------------------------------------------------

wire [11:0] cosine;
wire [11:0] sine;

sincos_table u_table (
    .clk    (clk),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
);

reg signed [15:0] table_sample_i;
reg signed [15:0] table_sample_q;
reg        [7:0]  table_ref_i;
reg        [7:0]  table_ref_q;
reg        [3:0]  table_scale;

always @(posedge clk) begin
    table_tag      <= angle_tag;
    table_sample_i <= angle_sample_i;
    table_sample_q <= angle_sample_q;
    table_ref_i    <= angle_ref_i;
    table_ref_q    <= angle_ref_q;
    table_scale    <= angle_scale;
end

// ----------------------------------------------------------------------
// Stage 4: rotation partial products
// ----------------------------------------------------------------------

// Each 12-bit factor is split into a signed upper and an unsigned lower half.
wire signed [5:0] cos_high;
wire signed [6:0] cos_low;
wire signed [5:0] sin_high;
wire signed [6:0] sin_low;

assign cos_high = cosine[11:6];
assign cos_low  = {1'b0, cosine[5:0]};
assign sin_high = sine[11:6];
assign sin_low  = {1'b0, sine[5:0]};

reg signed [21:0] i_cos_high;
reg signed [21:0] i_cos_low;
reg signed [21:0] q_sin_high;
reg signed [21:0] q_sin_low;
reg signed [21:0] q_cos_high;
reg signed [21:0] q_cos_low;
reg signed [21:0] i_sin_high;
reg signed [21:0] i_sin_low;
reg        [7:0]  partial_ref_i;
reg        [7:0]  partial_ref_q;
reg        [3:0]  partial_scale;

always @(posedge clk) begin
    partial_tag   <= table_tag;
    i_cos_high    <= table_sample_i * cos_high;
    i_cos_low     <= table_sample_i * cos_low;
    q_sin_high    <= table_sample_q * sin_high;
    q_sin_low     <= table_sample_q * sin_low;
    q_cos_high    <= table_sample_q * cos_high;
    q_cos_low     <= table_sample_q * cos_low;
    i_sin_high    <= table_sample_i * sin_high;
    i_sin_low     <= table_sample_i * sin_low;
    partial_ref_i <= table_ref_i;
    partial_ref_q <= table_ref_q;
    partial_scale <= table_scale;
end

// ----------------------------------------------------------------------
// Stage 5: rotation sums, floor by 2^11
// ----------------------------------------------------------------------

/* verilator lint_off UNUSEDSIGNAL */
wire signed [27:0] rotate_sum_i;
wire signed [27:0] rotate_sum_q;
/* verilator lint_on UNUSEDSIGNAL */

assign rotate_sum_i = {{6{i_cos_low[21]}}, i_cos_low}
                    + {i_cos_high, 6'd0}
                    + {{6{q_sin_low[21]}}, q_sin_low}
                    + {q_sin_high, 6'd0};
assign rotate_sum_q = {{6{q_cos_low[21]}}, q_cos_low}
                    + {q_cos_high, 6'd0}
                    - {{6{i_sin_low[21]}}, i_sin_low}
                    - {i_sin_high, 6'd0};

reg signed [16:0] rotated_i;
reg signed [16:0] rotated_q;
reg        [7:0]  rotated_ref_i;
reg        [7:0]  rotated_ref_q;
reg        [3:0]  rotated_scale;

always @(posedge clk) begin
    rotated_tag   <= partial_tag;
    rotated_i     <= rotate_sum_i[27:11];
    rotated_q     <= rotate_sum_q[27:11];
    rotated_ref_i <= partial_ref_i;
    rotated_ref_q <= partial_ref_q;
    rotated_scale <= partial_scale;
end

// ----------------------------------------------------------------------
// Stage 6: reference partial products
// ----------------------------------------------------------------------

wire signed [3:0] ref_i_high;
wire signed [4:0] ref_i_low;
wire signed [3:0] ref_q_high;
wire signed [4:0] ref_q_low;

assign ref_i_high = rotated_ref_i[7:4];
assign ref_i_low  = {1'b0, rotated_ref_i[3:0]};
assign ref_q_high = rotated_ref_q[7:4];
assign ref_q_low  = {1'b0, rotated_ref_q[3:0]};

reg signed [20:0] yi_ci_high;
reg signed [20:0] yi_ci_low;
reg signed [20:0] yq_cq_high;
reg signed [20:0] yq_cq_low;
reg signed [20:0] yq_ci_high;
reg signed [20:0] yq_ci_low;
reg signed [20:0] yi_cq_high;
reg signed [20:0] yi_cq_low;
reg        [3:0]  product_scale;

always @(posedge clk) begin
    product_tag   <= rotated_tag;
    yi_ci_high    <= rotated_i * ref_i_high;
    yi_ci_low     <= rotated_i * ref_i_low;
    yq_cq_high    <= rotated_q * ref_q_high;
    yq_cq_low     <= rotated_q * ref_q_low;
    yq_ci_high    <= rotated_q * ref_i_high;
    yq_ci_low     <= rotated_q * ref_i_low;
    yi_cq_high    <= rotated_i * ref_q_high;
    yi_cq_low     <= rotated_i * ref_q_low;
    product_scale <= rotated_scale;
end

// ----------------------------------------------------------------------
// Stage 7: conjugate product sums with the rounding half
// ----------------------------------------------------------------------

// The rounding half 2^(SCALE-1) enters the sum here, so stage 8 only
// shifts. SCALE = 0 gives no rounding term.
wire [25:0] round_half;

assign round_half = (26'd1 << product_scale) >> 1;

wire signed [25:0] mix_sum_i;
wire signed [25:0] mix_sum_q;

assign mix_sum_i = {{5{yi_ci_low[20]}}, yi_ci_low}
                 + {{1{yi_ci_high[20]}}, yi_ci_high, 4'd0}
                 + {{5{yq_cq_low[20]}}, yq_cq_low}
                 + {{1{yq_cq_high[20]}}, yq_cq_high, 4'd0}
                 + round_half;
assign mix_sum_q = {{5{yq_ci_low[20]}}, yq_ci_low}
                 + {{1{yq_ci_high[20]}}, yq_ci_high, 4'd0}
                 - {{5{yi_cq_low[20]}}, yi_cq_low}
                 - {{1{yi_cq_high[20]}}, yi_cq_high, 4'd0}
                 + round_half;

reg signed [25:0] mixed_i;
reg signed [25:0] mixed_q;
reg        [3:0]  mixed_scale;

always @(posedge clk) begin
    mixed_tag   <= product_tag;
    mixed_i     <= mix_sum_i;
    mixed_q     <= mix_sum_q;
    mixed_scale <= product_scale;
end

// ----------------------------------------------------------------------
// Stage 8: scale and saturate
// ----------------------------------------------------------------------

wire signed [25:0] scaled_i;
wire signed [25:0] scaled_q;
wire               over_i;
wire               under_i;
wire               over_q;
wire               under_q;

assign scaled_i = mixed_i >>> mixed_scale;
assign scaled_q = mixed_q >>> mixed_scale;

assign over_i  = scaled_i > SUM_MAX;
assign under_i = scaled_i < SUM_MIN;
assign over_q  = scaled_q > SUM_MAX;
assign under_q = scaled_q < SUM_MIN;

always @(posedge clk) begin
    out_first <= mixed_tag[12];
    out_bank  <= mixed_tag[11:9];
    out_addr  <= mixed_tag[8:0];
    out_clip  <= over_i | under_i | over_q | under_q;

    if (over_i) begin
        out_i <= SUM_MAX[15:0];
    end else if (under_i) begin
        out_i <= SUM_MIN[15:0];
    end else begin
        out_i <= scaled_i[15:0];
    end

    if (over_q) begin
        out_q <= SUM_MAX[15:0];
    end else if (under_q) begin
        out_q <= SUM_MIN[15:0];
    end else begin
        out_q <= scaled_q[15:0];
    end
end

endmodule
