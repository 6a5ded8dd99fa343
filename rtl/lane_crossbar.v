// ----------------------------------------------------------------------
// lane_crossbar.v
// Lane to accumulator bank select
// ----------------------------------------------------------------------

module lane_crossbar #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [LANES-1:0]    lane_valid,
    input  wire [3*LANES-1:0]  lane_bank,
    input  wire [9*LANES-1:0]  lane_addr,
    input  wire [LANES-1:0]    lane_first,
    input  wire [16*LANES-1:0] lane_i,
    input  wire [16*LANES-1:0] lane_q,
    input  wire [LANES-1:0]    lane_clip,
    output reg  [7:0]          bank_valid,
    output reg  [71:0]         bank_addr,
    output reg  [7:0]          bank_first,
    output reg  [127:0]        bank_i,
    output reg  [127:0]        bank_q,
    output reg  [7:0]          bank_clip,
    input  wire                lanes_clocked,
    input  wire                scan_en,
    output reg                 bank_clk_en
);

// ----------------------------------------------------------------------
// Select per bank
// ----------------------------------------------------------------------

// At most one valid lane addresses a bank in a cycle, so an AND-OR
// select is used in place of a priority chain.
reg [7:0]   select_valid;
reg [71:0]  select_addr;
reg [7:0]   select_first;
reg [127:0] select_i;
reg [127:0] select_q;
reg [7:0]   select_clip;
reg         hit;

integer bank;
integer lane;

always @(*) begin
    select_valid = 8'd0;
    select_addr  = 72'd0;
    select_first = 8'd0;
    select_i     = 128'd0;
    select_q     = 128'd0;
    select_clip  = 8'd0;
    hit          = 1'b0;

    for (bank = 0; bank < 8; bank = bank + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            hit = lane_valid[lane] & (lane_bank[3*lane +: 3] == bank[2:0]);

            select_valid[bank]       = select_valid[bank] | hit;
            select_addr[9*bank +: 9] = select_addr[9*bank +: 9] | ({9{hit}} & lane_addr[9*lane +: 9]);
            select_first[bank]       = select_first[bank] | (hit & lane_first[lane]);
            select_i[16*bank +: 16]  = select_i[16*bank +: 16] | ({16{hit}} & lane_i[16*lane +: 16]);
            select_q[16*bank +: 16]  = select_q[16*bank +: 16] | ({16{hit}} & lane_q[16*lane +: 16]);
            select_clip[bank]        = select_clip[bank] | (hit & lane_clip[lane]);
        end
    end
end

// ----------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------

// u_xbar_gate clocks every bank register here. The selects are built from
// lane registers alone, which change only at an edge that a lane clock
// passes, so a bank register can change only at the edge after that. The
// enable is lanes_clocked registered once.
//
// The banks' product and address stages copy these registers one, two
// and three edges later, so bank_clk_en, the enable of their gates, is
// the crossbar enable of the last three cycles.
wire xbar_clk;
reg  xbar_clk_en;
reg  xbar_clk_en_1;
reg  xbar_clk_en_2;

always @(posedge clk) begin
    if (!rst_n) begin
        xbar_clk_en   <= 1'b1;
        xbar_clk_en_1 <= 1'b1;
        xbar_clk_en_2 <= 1'b1;
        bank_clk_en   <= 1'b1;
    end else begin
        xbar_clk_en   <= lanes_clocked;
        xbar_clk_en_1 <= xbar_clk_en;
        xbar_clk_en_2 <= xbar_clk_en_1;
        bank_clk_en   <= xbar_clk_en | xbar_clk_en_1 | xbar_clk_en_2;
    end
end

clock_gate u_xbar_gate (
    .clk     (clk),
    .enable  (xbar_clk_en),
    .scan_en (scan_en),
    .gclk    (xbar_clk)
);

// ----------------------------------------------------------------------
// Bank registers
// ----------------------------------------------------------------------

always @(posedge xbar_clk) begin
    if (!rst_n) begin
        bank_valid <= 8'd0;
    end else begin
        bank_valid <= select_valid;
    end
end

always @(posedge xbar_clk) begin
    bank_addr  <= select_addr;
    bank_first <= select_first;
    bank_i     <= select_i;
    bank_q     <= select_q;
    bank_clip  <= select_clip;
end

endmodule
