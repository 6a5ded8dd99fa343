// ----------------------------------------------------------------------
// loader.v
// Sample stream holding register and window framing
// ----------------------------------------------------------------------
module loader (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        s_valid,
  output reg         s_ready,
  input  wire [35:0] s_data,

  output reg  [3:0]  buf_wen,
  output reg  [7:0]  buf_waddr,
  output reg  [31:0] buf_wdata,

  output reg         window_done,
  output reg  [1:0]  window_channel,
  input  wire [3:0]  buf_release,
  output reg         window_discarded
);

  localparam [1:0] FRAME_IDLE = 2'd0;
  localparam [1:0] FRAME_LOAD = 2'd1;
  localparam [1:0] FRAME_DROP = 2'd2;

  localparam [1:0] BUF_FREE    = 2'd0;
  localparam [1:0] BUF_LOADING = 2'd1;
  localparam [1:0] BUF_FULL    = 2'd2;

  // ----------------------------------------------------------------------
  // Holding register
  // ----------------------------------------------------------------------
  reg         hold_valid;
  reg  [35:0] hold_data;
  wire        take;
  wire        hold_start;
  wire        hold_end;
  wire [1:0]  hold_channel;
  wire        blocked;
  wire        advance;

  reg  [1:0]  frame_state;
  reg  [1:0]  frame_channel;
  reg  [7:0]  beat_count;
  reg  [7:0]  buf_state;
  reg         discard_pending;

  assign take         = s_valid && s_ready;
  assign hold_start   = hold_data[34];
  assign hold_end     = hold_data[35];
  assign hold_channel = hold_data[33:32];

  // Buffer state of the held beat's channel
  reg  [1:0]  hold_buffer;

  always @(*) begin
    case (hold_channel)
      2'd0:    hold_buffer = buf_state[1:0];
      2'd1:    hold_buffer = buf_state[3:2];
      2'd2:    hold_buffer = buf_state[5:4];
      default: hold_buffer = buf_state[7:6];
    endcase
  end

  // A start beat waits here while its buffer is still full
  assign blocked = hold_start && (hold_buffer == BUF_FULL);
  assign advance = hold_valid && !blocked;

  // ----------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------
  reg        open_window;
  reg        complete_window;
  reg        write_beat;
  reg  [1:0] discard_events;
  reg  [1:0] frame_state_next;
  reg  [7:0] buf_state_next;
  reg        frame_update;
  reg  [1:0] set_frame_state;
  reg        set_hold_loading;
  reg  [3:0] frame_select;
  reg  [3:0] hold_select;
  integer    channel;

  always @(*) begin
    frame_select = 4'b0001 << frame_channel;
    hold_select  = 4'b0001 << hold_channel;
  end

  always @(*) begin
    open_window      = 1'b0;
    complete_window  = 1'b0;
    write_beat       = 1'b0;
    discard_events   = 2'd0;
    frame_state_next = frame_state;
    frame_update     = 1'b0;
    set_frame_state  = BUF_FREE;
    set_hold_loading = 1'b0;

    if (advance) begin
      if (hold_start) begin
        if (frame_state == FRAME_LOAD) begin
          discard_events  = discard_events + 2'd1;
          frame_update    = 1'b1;
          set_frame_state = BUF_FREE;
        end
        if (hold_end) begin
          discard_events   = discard_events + 2'd1;
          frame_state_next = FRAME_DROP;
        end else begin
          open_window      = 1'b1;
          write_beat       = 1'b1;
          frame_state_next = FRAME_LOAD;
          set_hold_loading = 1'b1;
        end
      end else if (frame_state == FRAME_LOAD) begin
        if ((hold_channel != frame_channel) || (hold_end != (beat_count == 8'd255))) begin
          discard_events   = 2'd1;
          frame_state_next = FRAME_DROP;
          frame_update     = 1'b1;
          set_frame_state  = BUF_FREE;
        end else if (hold_end) begin
          complete_window  = 1'b1;
          write_beat       = 1'b1;
          frame_state_next = FRAME_IDLE;
          frame_update     = 1'b1;
          set_frame_state  = BUF_FULL;
        end else begin
          write_beat = 1'b1;
        end
      end
    end
  end

  // Buffer states: the framing's change, then the releases
  always @(*) begin
    buf_state_next = buf_state;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (frame_update && frame_select[channel]) begin
        buf_state_next[2*channel +: 2] = set_frame_state;
      end
      if (set_hold_loading && hold_select[channel]) begin
        buf_state_next[2*channel +: 2] = BUF_LOADING;
      end
    end

    if (buf_release[0]) begin
      buf_state_next[1:0] = BUF_FREE;
    end
    if (buf_release[1]) begin
      buf_state_next[3:2] = BUF_FREE;
    end
    if (buf_release[2]) begin
      buf_state_next[5:4] = BUF_FREE;
    end
    if (buf_release[3]) begin
      buf_state_next[7:6] = BUF_FREE;
    end
  end

  // ----------------------------------------------------------------------
  // Ready for the next cycle
  // ----------------------------------------------------------------------
  // s_ready is registered, so it looks one cycle ahead: the register is free next cycle
  // unless the beat held then is a start beat whose buffer will still be full.
  wire        hold_valid_next;
  wire        start_next;
  wire [1:0]  channel_next;
  wire        blocked_next;

  assign hold_valid_next = take || (hold_valid && blocked);
  assign start_next      = take ? s_data[34] : hold_start;
  assign channel_next    = take ? s_data[33:32] : hold_channel;
  reg  [1:0]  next_buffer;

  always @(*) begin
    case (channel_next)
      2'd0:    next_buffer = buf_state_next[1:0];
      2'd1:    next_buffer = buf_state_next[3:2];
      2'd2:    next_buffer = buf_state_next[5:4];
      default: next_buffer = buf_state_next[7:6];
    endcase
  end

  assign blocked_next    = start_next && (next_buffer == BUF_FULL);

  always @(posedge clk) begin
    if (!rst_n) begin
      s_ready    <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      s_ready    <= !(hold_valid_next && blocked_next);
      hold_valid <= hold_valid_next;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      hold_data <= s_data;
    end
  end

  // ----------------------------------------------------------------------
  // Window state and buffer states
  // ----------------------------------------------------------------------
  wire [1:0] discard_total;

  // Two windows can be discarded by one start beat that also carries end. The second
  // count waits one cycle, which is always free because the loader then stays out of LOAD.
  assign discard_total = discard_events + {1'b0, discard_pending};

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_state      <= FRAME_IDLE;
      frame_channel    <= 2'd0;
      beat_count       <= 8'd0;
      buf_state        <= {4{BUF_FREE}};
      discard_pending  <= 1'b0;
      window_discarded <= 1'b0;
      window_done      <= 1'b0;
      window_channel   <= 2'd0;
      buf_wen          <= 4'd0;
    end else begin
      frame_state      <= frame_state_next;
      buf_state        <= buf_state_next;
      window_discarded <= (discard_total != 2'd0);
      discard_pending  <= (discard_total == 2'd2);
      window_done      <= complete_window;
      if (open_window) begin
        frame_channel <= hold_channel;
        beat_count    <= 8'd1;
      end else if (write_beat) begin
        beat_count <= beat_count + 8'd1;
      end
      if (complete_window) begin
        window_channel <= frame_channel;
      end
      buf_wen <= write_beat ? (4'd1 << hold_channel) : 4'd0;
    end
  end

  // Buffer write data
  always @(posedge clk) begin
    if (write_beat) begin
      buf_waddr <= open_window ? 8'd0 : beat_count;
      buf_wdata <= hold_data[31:0];
    end
  end

endmodule
