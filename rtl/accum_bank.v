// ----------------------------------------------------------------------
// accum_bank.v
// Accumulator bank with saturating read-modify-write
// ----------------------------------------------------------------------

module accum_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cand_start,
    input  wire        in_valid,
    input  wire [8:0]  in_addr,
    input  wire        in_first,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire        in_clip,
    input  wire        scan_ren,
    input  wire [8:0]  scan_addr,
    output reg  [31:0] dout_q,
    output reg         clip_seen,
    input  wire        rmw_clk_en,
    input  wire        scan_en
);

localparam signed [16:0] SUM_MAX = 17'sd32767;
localparam signed [16:0] SUM_MIN = -17'sd32767;

// ----------------------------------------------------------------------
// Port B read (cycle 0)
// ----------------------------------------------------------------------

// Pass 0 writes the product without reading the old sum.
wire       read_en;
wire [8:0] read_addr;

assign read_en   = (in_valid & ~in_first) | scan_ren;
assign read_addr = scan_ren ? scan_addr : in_addr;

wire [31:0] read_data;
wire        write_en;
wire [8:0]  write_addr;
wire [31:0] write_data;

sram_512x32 u_mem (
    .a_clk   (clk),
    .a_en    (write_en),
    .a_addr  (write_addr),
    .a_wdata (write_data),
    .b_clk   (clk),
    .b_en    (read_en),
    .b_addr  (read_addr),
    .b_rdata (read_data)
);

// ----------------------------------------------------------------------
// Product hold (cycle 1) and DOUT capture (cycle 2)
// ----------------------------------------------------------------------

reg               hold_valid;
reg               add_valid;
reg               sum_valid;
reg        [8:0]  hold_addr;
reg               hold_first;
reg        [15:0] hold_i;
reg        [15:0] hold_q;
reg        [8:0]  add_addr;
reg               add_first;
reg signed [15:0] add_i;
reg signed [15:0] add_q;

always @(posedge clk) begin
    if (!rst_n) begin
        hold_valid <= 1'b0;
        add_valid  <= 1'b0;
        sum_valid  <= 1'b0;
    end else begin
        hold_valid <= in_valid;
        add_valid  <= hold_valid;
        sum_valid  <= add_valid;
    end
end

// ----------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------

// u_rmw_gate clocks the product and address stages, which only copy the
// crossbar's registers. The valid chain, the capture flip-flops, the sums
// and the macro stay on clk. The capture flip-flops follow DOUT, and the
// macro's clock pins and its capture flip-flops share one tree branch.
wire rmw_clk;

clock_gate u_rmw_gate (
    .clk     (clk),
    .enable  (rmw_clk_en),
    .scan_en (scan_en),
    .gclk    (rmw_clk)
);

always @(posedge rmw_clk) begin
    hold_addr  <= in_addr;
    hold_first <= in_first;
    hold_i     <= in_i;
    hold_q     <= in_q;
    add_addr   <= hold_addr;
    add_first  <= hold_first;
    add_i      <= hold_i;
    add_q      <= hold_q;
end

// DOUT goes straight into these flip-flops, because the macro's read
// access leaves almost no setup margin for any logic in front of them.
always @(posedge clk) begin
    dout_q <= read_data;
end

// ----------------------------------------------------------------------
// Saturating add (cycle 2)
// ----------------------------------------------------------------------

wire signed [15:0] old_i;
wire signed [15:0] old_q;
wire signed [16:0] total_i;
wire signed [16:0] total_q;
wire               over_i;
wire               under_i;
wire               over_q;
wire               under_q;
wire               sum_clip;

assign old_i = add_first ? 16'sd0 : dout_q[15:0];
assign old_q = add_first ? 16'sd0 : dout_q[31:16];

assign total_i = old_i + add_i;
assign total_q = old_q + add_q;

assign over_i  = total_i > SUM_MAX;
assign under_i = total_i < SUM_MIN;
assign over_q  = total_q > SUM_MAX;
assign under_q = total_q < SUM_MIN;

assign sum_clip = over_i | under_i | over_q | under_q;

reg [8:0]  sum_addr;
reg [15:0] sum_i;
reg [15:0] sum_q;

always @(posedge rmw_clk) begin
    sum_addr <= add_addr;
end

always @(posedge clk) begin
    if (over_i) begin
        sum_i <= SUM_MAX[15:0];
    end else if (under_i) begin
        sum_i <= SUM_MIN[15:0];
    end else begin
        sum_i <= total_i[15:0];
    end

    if (over_q) begin
        sum_q <= SUM_MAX[15:0];
    end else if (under_q) begin
        sum_q <= SUM_MIN[15:0];
    end else begin
        sum_q <= total_q[15:0];
    end
end

// ----------------------------------------------------------------------
// Port A write-back (cycle 3)
// ----------------------------------------------------------------------

assign write_en   = sum_valid;
assign write_addr = sum_addr;
assign write_data = {sum_q, sum_i};

// ----------------------------------------------------------------------
// Candidate clip flag
// ----------------------------------------------------------------------

always @(posedge clk) begin
    if (!rst_n) begin
        clip_seen <= 1'b0;
    end else if (cand_start) begin
        clip_seen <= 1'b0;
    end else if ((in_valid & in_clip) | (add_valid & sum_clip)) begin
        clip_seen <= 1'b1;
    end
end

endmodule
