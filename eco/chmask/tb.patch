# ----------------------------------------------------------------------
# tb.patch
# Testbench for the channel record mask and revision 1
# ----------------------------------------------------------------------

--- a/tb/leine_acq_tb.sv
+++ b/tb/leine_acq_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [7:0] ADDR_BIN_STEP   = 8'h06;
   localparam logic [7:0] ADDR_RATE_STEP  = 8'h07;
   localparam logic [7:0] ADDR_THRESHOLD  = 8'h08;
+  localparam logic [7:0] ADDR_CHMASK     = 8'h09;
   localparam logic [7:0] ADDR_CANDIDATES = 8'h10;
   localparam logic [7:0] ADDR_RECORDS    = 8'h11;
   localparam logic [7:0] ADDR_DISCARDS   = 8'h12;
@@ -37,6 +38,9 @@
   localparam int STATUS_REFUSED_PENDING  = 5;
   localparam logic [31:0] STATUS_STICKY  = 32'h0000_003E;
 
+  // Expected metal revision
+  localparam logic [7:0]  REVISION       = 8'h01;
+
   // ====================================================================
   // Bench constants
   // ====================================================================
@@ -243,6 +247,7 @@
   int          plan_case         [MAX_PLAN];
   logic [1:0]  plan_channel         [MAX_PLAN];
   bit          plan_present      [MAX_PLAN];
+  bit          plan_unmasked     [MAX_PLAN];
   logic [63:0] plan_record       [MAX_PLAN];
   bit          plan_started      [MAX_PLAN];
   bit          plan_done         [MAX_PLAN];
@@ -295,6 +300,8 @@
       $display("BENCH FAIL plan with settings that its case does not give");
       $error("plan with settings that its case does not give");
     end
+    plan_unmasked[id] = plan_present[id];
+    if (channel_masked(channel)) plan_present[id] = 1'b0;
     return id;
   endfunction
 
@@ -539,6 +546,7 @@
   logic [63:0] record_held_data = '0;
   int          core_release_edges = 0;
   longint      record_cycles[$];
+  logic [63:0] taken_records[$];
 
   task automatic take_record(input logic [63:0] data);
     int id;
@@ -561,6 +569,7 @@
     plan_record_cycle[id] = cycle;
     last_record_cycle = cycle;
     record_cycles.push_back(cycle);
+    taken_records.push_back(data);
   endtask
 
   always @(posedge clk) begin : detection_sink
@@ -620,6 +629,9 @@
   bit          transfer_done     = 1'b0;
   logic [31:0] transfer_rdata    = '0;
   logic [31:0] rdata_before      = '0;
+  longint      last_req_cycle    = 0;
+
+  always @(posedge r_req) last_req_cycle = cycle;
 
   always @(posedge reg_clk) begin : register_monitor
     if (!rst_n || !reg_rst_n) reg_release_edges = 2;
@@ -706,6 +718,7 @@
       ADDR_BIN_STEP:  return 32'h00FF_FFFF;
       ADDR_RATE_STEP: return 32'h00FF_FFFF;
       ADDR_THRESHOLD: return 32'h7FFF_FFFF;
+      ADDR_CHMASK:    return 32'h0000_000F;
       default:        return (addr >= ADDR_TEMPLATE && addr < ADDR_TEMPLATE + 8'd40) ? 32'h0000_FFFF : 32'h0;
     endcase
   endfunction
@@ -790,6 +803,7 @@
     reg_expect(ADDR_BIN_STEP,  model_reg[ADDR_BIN_STEP],  what);
     reg_expect(ADDR_RATE_STEP, model_reg[ADDR_RATE_STEP], what);
     reg_expect(ADDR_THRESHOLD, model_reg[ADDR_THRESHOLD], what);
+    reg_expect(ADDR_CHMASK,    model_reg[ADDR_CHMASK],    what);
     reg_read(ADDR_CTRL, data);
     if (data[0] !== model_reg[ADDR_CTRL][0] || data[31:2] !== '0)
       fail($sformatf("%s: CTRL read %h, ENABLE expected %0d", what, data, model_reg[ADDR_CTRL][0]));
@@ -894,7 +908,7 @@
       default: pulse_resets(1'b1, 1'b1);
     endcase
     reg_read(ADDR_ID, id);
-    if (id[31:16] !== 16'h4C41 || id[15:4] !== 12'h0 || id[3:0] < 4 || id[3:0] > 8) begin
+    if (id[31:16] !== 16'h4C41 || id[15:8] !== REVISION || id[7:4] !== 4'h0 || id[3:0] < 4 || id[3:0] > 8) begin
       fail($sformatf("ID read %h", id));
       lanes = 8;
     end else begin
@@ -1401,7 +1415,7 @@
     // reset values of every address
     for (int a = 0; a < 256; a++) begin
       addr = a[7:0];
-      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, 12'h0, 4'(lanes)}, "reset value");
+      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "reset value");
       else if (addr == ADDR_STATUS) status_read(status);
       else reg_expect(addr, model_reg[a], "reset value");
     end
@@ -1434,7 +1448,7 @@
     end
     for (int a = 0; a < 256; a++) begin
       addr = a[7:0];
-      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, 12'h0, 4'(lanes)}, "ID after writes");
+      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after writes");
       else if (addr == ADDR_STATUS) status_read(status);
       else if (addr == ADDR_CTRL) reg_expect(addr, 32'h0, "CTRL after writes");
       else reg_expect(addr, model_reg[a], "after writes to other addresses");
@@ -1803,7 +1817,7 @@
         for (int at = 0; at < 14; at++) begin
           if (model_reg[ADDR_LANE_EN] == {24'h0, built_mask}) config_write(ADDR_LANE_EN, 32'h0000_005B, 1'b1, 0);
           reset_in_transfer(kind[0], kind[1], write[0], at, 1'b0);
-          reg_expect(ADDR_ID, {16'h4C41, 12'h0, 4'(lanes)}, "ID after a reset in a transfer");
+          reg_expect(ADDR_ID, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after a reset in a transfer");
         end
       end
     end
@@ -1925,6 +1939,665 @@
   endtask
 
   // ====================================================================
+  // Channel record mask
+  // ====================================================================
+
+  // Counter reads are judged only this many cycles clear of the predicted
+  // change, because the change need not fall in the record's own cycle.
+  localparam int COUNT_SLACK = 4;
+
+  longint      push_latency = 0;
+  longint      lone_latency = 0;
+  int          request_phase = 0;
+
+  function automatic bit channel_masked(input logic [1:0] channel);
+    return model_reg[ADDR_CHMASK][channel];
+  endfunction
+
+  function automatic bit same_setup(input int first, input int second);
+    return same_template(first, second) && case_settings(first) == case_settings(second);
+  endfunction
+
+  // Write CHMASK, keeping the cycles of the request and of the return
+  task automatic mask_write(input logic [31:0] value, output longint asked, output longint answered);
+    reg_write(ADDR_CHMASK, value);
+    asked    = last_req_cycle;
+    answered = cycle;
+    model_reg[ADDR_CHMASK] = value & field_mask(ADDR_CHMASK);
+  endtask
+
+  // Pushes a window one ns after the first clk edge whose cycle count has the
+  // given residue modulo 5, the ratio of the two clocks (any for -1).
+  task automatic send_timed(input int index, input logic [1:0] channel, input int residue,
+                            output int id, output longint pushed);
+    forever begin
+      @(posedge clk);
+      #(1.0);
+      if (residue < 0 || cycle % 5 == residue) break;
+    end
+    pushed = cycle;
+    id = send_case(index, channel);
+  endtask
+
+  // A lone candidate on an idle engine with d_ready high, as the reference
+  // for the cycles of the candidates that follow
+  task automatic measure_lone(input int index, input logic [1:0] channel);
+    int id;
+    longint pushed;
+    send_timed(index, channel, -1, id, pushed);
+    wait_record(id, candidate_limit(built_mask) + 2000);
+    push_latency = plan_complete_cycle[id] - pushed;
+    lone_latency = plan_record_cycle[id] - plan_complete_cycle[id];
+    $display("lone candidate: window complete %0d cycles after its push, record %0d cycles after completion",
+             push_latency, lone_latency);
+    if (lone_latency < pass_cycles(built_mask) || lone_latency > candidate_limit(built_mask))
+      fail($sformatf("lone candidate took %0d cycles", lone_latency));
+    wait_quiet(candidate_limit(built_mask), "reference candidate");
+  endtask
+
+  task automatic check_lone(input int id, input string what);
+    if (plan_record_cycle[id] != plan_complete_cycle[id] + lone_latency)
+      fail($sformatf("%s: record at cycle %0d, %0d after completion, expected %0d", what, plan_record_cycle[id],
+                     plan_record_cycle[id] - plan_complete_cycle[id], lone_latency));
+  endtask
+
+  // Reads a counter until it moves on by one. A read answered by cycle
+  // early - COUNT_SLACK must show the old value, and one asked from cycle
+  // late + COUNT_SLACK on the new one. Both are in the cycles of a record.
+  task automatic expect_change(input logic [7:0] addr, input logic [31:0] previous, input longint early,
+                               input longint late, input string what);
+    logic [31:0] data;
+    longint asked;
+    longint answered;
+    while (cycle < early - 150) @(posedge clk);
+    forever begin
+      reg_read(addr, data);
+      asked    = last_req_cycle;
+      answered = cycle;
+      if (data !== previous && data !== previous + 32'd1)
+        fail($sformatf("%s: address %h read %h, expected %h or %h", what, addr, data, previous, previous + 32'd1));
+      else if (data !== previous && answered <= early - COUNT_SLACK)
+        fail($sformatf("%s: address %h read %h by cycle %0d, expected the change from cycle %0d", what, addr,
+                       data, answered, early));
+      else if (data === previous && asked >= late + COUNT_SLACK)
+        fail($sformatf("%s: address %h still read %h when asked at cycle %0d, expected the change by cycle %0d",
+                       what, addr, data, asked, late));
+      if (data !== previous) break;
+      if (cycle > late + 2000) begin
+        fail($sformatf("%s: address %h never left %h", what, addr, previous));
+        break;
+      end
+    end
+  endtask
+
+  // ====================================================================
+  // Test: CHMASK register
+  // ====================================================================
+
+  // A CHMASK write that meets a reset, as reset_in_transfer does for SCALE
+  task automatic mask_write_in_reset(input bit core, input bit register, input int at_cycle);
+    logic [31:0] value;
+    real reset_time;
+    bit done_early;
+    value = {28'h0, 4'(test_random(15) + 1)};
+    while (value == model_reg[ADDR_CHMASK]) value = value % 32'd15 + 32'd1;
+    reset_time = 0.0;
+    fork
+      reg_write(ADDR_CHMASK, value);
+      begin
+        @(posedge reg_clk);
+        repeat (at_cycle) @(posedge reg_clk);
+        #(1.0 + test_random(3700) / 100.0);
+        assert_resets(core, register);
+        reset_time = $realtime;
+        #(RESET_NS);
+        release_resets(core, register);
+      end
+    join
+    done_early = last_ack_time < reset_time;
+    if (!(done_early && register)) model_reg[ADDR_CHMASK] = value;
+    reg_expect(ADDR_CHMASK, model_reg[ADDR_CHMASK],
+               $sformatf("CHMASK after a write met reset %0d%0d in reg_clk cycle %0d", core, register, at_cycle));
+  endtask
+
+  task automatic test_chmask_register();
+    int base;
+    int id;
+    logic [31:0] status;
+    logic [7:0]  addr;
+    power_up(0);
+    arm_watchdog(2);
+    base = find_case("burst_tstep2");
+
+    // reset value, unused bits, walking ones and zeros
+    reg_expect(ADDR_CHMASK, 32'h0, "CHMASK reset value");
+    config_write(ADDR_CHMASK, 32'hFFFF_FFFF, 1'b1, 0);
+    for (int b = 0; b < 32; b++) config_write(ADDR_CHMASK, 32'h1 << b, 1'b1, 0);
+    for (int b = 0; b < 32; b++) config_write(ADDR_CHMASK, ~(32'h1 << b), 1'b1, 0);
+    config_write(ADDR_CHMASK, 32'hA5A5_A5A5, 1'b1, 0);
+    check_config("chmask_register: other registers after CHMASK writes");
+    reg_expect(ADDR_ID, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "chmask_register: ID");
+
+    // writes to the neighbours leave it alone
+    config_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b1, 0);
+    for (int a = 8'h0A; a < 8'h11; a++) reg_write(a[7:0], 32'hFFFF_FFFF);
+    reg_expect(ADDR_CHMASK, 32'h5, "chmask_register: after writes to the neighbours");
+    for (int a = 8'h0A; a < 8'h10; a++) begin
+      addr = a[7:0];
+      reg_expect(addr, 32'h0, "chmask_register: undefined address beside CHMASK");
+    end
+    check_counters("chmask_register: counters");
+
+    // kept over a core reset, cleared by the register reset
+    config_write(ADDR_CHMASK, 32'h0000_000A, 1'b1, 0);
+    pulse_resets(1'b1, 1'b0);
+    check_config("chmask_register: after a core reset");
+    pulse_resets(1'b0, 1'b1);
+    check_config("chmask_register: after a register reset");
+    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
+    pulse_resets(1'b1, 1'b1);
+    check_config("chmask_register: after both resets");
+
+    // a write that meets each reset
+    for (int kind = 1; kind < 4; kind++)
+      for (int at = 0; at < 14; at += 3) mask_write_in_reset(kind[0], kind[1], at);
+
+    // never refused: enabled, running and with UPDATE pending
+    program_config(case_settings(base), base, 1'b1);
+    status_read(status);
+    status_clear(32'h2);
+    sink_mode = SINK_READY;
+    config_write(ADDR_CHMASK, 32'h0000_000B, 1'b1, 0);
+    id = send_case(base, 2'd2);
+    wait_plan_complete(id, 20000);
+    wait_cycles(2000);
+    config_write(ADDR_CHMASK, 32'h0000_0003, 1'b1, 0);
+    reg_write(ADDR_CTRL, 32'h3);
+    reg_expect(ADDR_CTRL, 32'h3, "chmask_register: UPDATE pending during a candidate");
+    config_write(ADDR_SCALE, 32'h0000_0003, 1'b0, STATUS_REFUSED_PENDING);
+    config_write(ADDR_TEMPLATE + 8'd4, 32'h0000_1111, 1'b0, STATUS_REFUSED_TEMPLATE);
+    config_write(ADDR_CHMASK, 32'h0000_0009, 1'b1, 0);
+    status_read(status);
+    if (status[STATUS_IDLE] !== 1'b0) fail("chmask_register: STATUS.IDLE high during a candidate");
+    wait_record(id, candidate_limit(built_mask));
+    wait_update_done("chmask_register");
+    wait_quiet(candidate_limit(built_mask), "chmask_register");
+    check_config("chmask_register: final");
+  endtask
+
+  // ====================================================================
+  // Test: each channel masked alone
+  // ====================================================================
+
+  task automatic test_chmask_channels();
+    int first;
+    int index;
+    int taken_before;
+    int ids [4];
+    logic [63:0] wanted [$];
+    power_up(0);
+    arm_watchdog(18);
+    first = find_case("clip_bank0");
+    for (int bank = 1; bank < 8; bank++)
+      if (!same_setup(first, find_case($sformatf("clip_bank%0d", bank))))
+        fail($sformatf("chmask_channels: clip_bank%0d differs from clip_bank0 in template or settings", bank));
+    program_config(case_settings(first), first, 1'b1);
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 70;
+    valid_gap_percent = 10;
+
+    // one channel masked in each round, its window at another place each time
+    for (int round = 0; round < 4; round++) begin
+      config_write(ADDR_CHMASK, 32'h1 << round, 1'b1, 0);
+      taken_before = taken_records.size();
+      for (int j = 0; j < 4; j++) begin
+        index = find_case($sformatf("clip_bank%0d", (j + 2 * round) % 8));
+        ids[j] = send_case(index, 2'(j));
+      end
+      wait_quiet(5 * candidate_limit(built_mask), $sformatf("chmask_channels: channel %0d masked", round));
+
+      // the unmasked expectation less the masked channel
+      wanted.delete();
+      for (int j = 0; j < 4; j++) if (j != round) wanted.push_back(expected_record(ids[j]));
+      if (taken_records.size() - taken_before != wanted.size())
+        fail($sformatf("chmask_channels: %0d records with channel %0d masked, expected %0d",
+                       taken_records.size() - taken_before, round, wanted.size()));
+      else
+        foreach (wanted[i])
+          if (taken_records[taken_before + i] !== wanted[i])
+            fail($sformatf("chmask_channels: record %0d with channel %0d masked is %h, expected %h", i, round,
+                           taken_records[taken_before + i], wanted[i]));
+    end
+    check_config("chmask_channels: final");
+  endtask
+
+  // ====================================================================
+  // Test: every channel masked
+  // ====================================================================
+
+  task automatic test_chmask_all();
+    int cases [5];
+    int ids [5];
+    longint offsets [5];
+    longint start;
+    logic [31:0] previous;
+    power_up(0);
+    arm_watchdog(12);
+    for (int k = 0; k < 5; k++) cases[k] = find_case($sformatf("clip_bank%0d", k % 4));
+    for (int k = 1; k < 4; k++)
+      if (!same_setup(cases[0], cases[k])) fail($sformatf("chmask_all: clip_bank%0d differs from clip_bank0", k));
+    program_config(case_settings(cases[0]), cases[0], 1'b1);
+    sink_mode = SINK_READY;
+    valid_gap_percent = 0;
+
+    // unmasked reference, back to back, a second window of channel 0 behind
+    for (int k = 0; k < 5; k++) ids[k] = send_case(cases[k], 2'(k % 4));
+    wait_quiet(6 * candidate_limit(built_mask), "chmask_all: unmasked reference");
+    for (int k = 0; k < 5; k++) offsets[k] = plan_record_cycle[ids[k]] - plan_complete_cycle[ids[0]];
+    previous = expected_candidates;
+
+    // all four masked, channel 0 unmasked again after its first candidate
+    config_write(ADDR_CHMASK, 32'hFFFF_FFFF, 1'b1, 0);
+    for (int k = 0; k < 5; k++) ids[k] = send_case(cases[k], 2'(k % 4));
+    wait_plan_complete(ids[0], 20000);
+    start = plan_complete_cycle[ids[0]];
+    expect_change(ADDR_CANDIDATES, previous, start + offsets[0], start + offsets[0],
+                  "chmask_all: masked candidate 0");
+    config_write(ADDR_CHMASK, 32'h0000_000E, 1'b1, 0);
+    plan_present[ids[4]] = plan_unmasked[ids[4]];
+    for (int k = 1; k < 4; k++)
+      expect_change(ADDR_CANDIDATES, previous + k, start + offsets[k], start + offsets[k],
+                    $sformatf("chmask_all: masked candidate %0d", k));
+
+    // the candidate behind them sends its record in the reference's cycle
+    wait_record(ids[4], 2 * candidate_limit(built_mask));
+    if (plan_record_cycle[ids[4]] - start != offsets[4])
+      fail($sformatf("chmask_all: record behind four masked candidates %0d cycles after the first completed, expected %0d",
+                     plan_record_cycle[ids[4]] - start, offsets[4]));
+    wait_quiet(candidate_limit(built_mask), "chmask_all");
+    if (expected_records != 6 || expected_clipped != 10) fail("chmask_all: bench expectation out of step");
+    check_config("chmask_all: final");
+  endtask
+
+  // ====================================================================
+  // Test: mask written while a candidate runs
+  // ====================================================================
+
+  // A lone candidate whose channel is masked by a write asked for `lead`
+  // cycles ahead of the cycle in which its record would be taken. The
+  // window is pushed in the phase to reg_clk that puts the request there.
+  task automatic mask_trial(input int index, input int lead, input logic [1:0] channel, output bit present);
+    int id;
+    int residue;
+    longint pushed;
+    longint due;
+    longint asked;
+    longint answered;
+    residue = int'(((request_phase + lead - lone_latency - push_latency) % 5 + 5) % 5);
+    send_timed(index, channel, residue, id, pushed);
+    wait_plan_complete(id, 20000);
+    if (plan_complete_cycle[id] != pushed + push_latency)
+      fail($sformatf("chmask_running: window complete at cycle %0d, expected %0d", plan_complete_cycle[id],
+                     pushed + push_latency));
+    due = plan_complete_cycle[id] + lone_latency;
+    forever begin
+      @(negedge reg_clk);
+      if (cycle + 5 >= due - lead) break;
+    end
+    mask_write(32'h1 << channel, asked, answered);
+    if (asked != due - lead)
+      fail($sformatf("chmask_running: mask write asked at cycle %0d, planned %0d", asked, due - lead));
+    while (cycle < due + 6) @(posedge clk);
+    present = plan_record_cycle[id] != 0;
+    if (present) check_lone(id, "chmask_running: mask write too late");
+    else plan_present[id] = 1'b0;
+    $display("chmask_running: mask write asked %0d and answered %0d cycles ahead of the record cycle, record %s",
+             due - asked, due - answered, present ? "sent" : "suppressed");
+
+    // Request and answer bound the cycle in which the write is performed.
+    if (!present && asked >= due - 3)
+      fail($sformatf("chmask_running: record suppressed by a mask write asked %0d cycles ahead", due - asked));
+    if (present && answered <= due - 2)
+      fail($sformatf("chmask_running: record sent although the mask write was answered %0d cycles ahead",
+                     due - answered));
+    config_write(ADDR_CHMASK, 32'h0, 1'b1, 0);
+    wait_quiet(candidate_limit(built_mask), "chmask_running: trial");
+  endtask
+
+  task automatic test_chmask_running();
+    int base;
+    int id;
+    int lead;
+    int absent_lead;
+    int present_lead;
+    int trial;
+    bit present;
+    logic [31:0] data;
+    power_up(0);
+    arm_watchdog(16);
+    base = find_case("burst_tstep3");
+    program_config(case_settings(base), base, 1'b1);
+    sink_mode = SINK_READY;
+    valid_gap_percent = 0;
+    measure_lone(base, 2'd0);
+    reg_read(ADDR_ID, data);
+    request_phase = int'(last_req_cycle % 5);
+
+    // set in the passes of a candidate of its channel
+    id = send_case(base, 2'd1);
+    wait_plan_complete(id, 20000);
+    wait_cycles(pass_cycles(built_mask) / 2);
+    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
+    plan_present[id] = 1'b0;
+    expect_change(ADDR_CANDIDATES, expected_candidates, plan_complete_cycle[id] + lone_latency,
+                  plan_complete_cycle[id] + lone_latency, "chmask_running: masked in the passes");
+    wait_quiet(candidate_limit(built_mask), "chmask_running: masked in the passes");
+
+    // cleared in the passes, the other channels masked instead
+    id = send_case(base, 2'd1);
+    wait_plan_complete(id, 20000);
+    wait_cycles(pass_cycles(built_mask) / 2);
+    config_write(ADDR_CHMASK, 32'h0000_000D, 1'b1, 0);
+    plan_present[id] = plan_unmasked[id];
+    wait_record(id, candidate_limit(built_mask));
+    check_lone(id, "chmask_running: unmasked in the passes");
+    wait_quiet(candidate_limit(built_mask), "chmask_running: unmasked in the passes");
+    config_write(ADDR_CHMASK, 32'h0, 1'b1, 0);
+
+    // the step from suppressed to sent, by halving
+    mask_trial(base, 80, 2'd0, present);
+    if (present) fail("chmask_running: a mask write 80 cycles ahead left the record");
+    mask_trial(base, 3, 2'd1, present);
+    absent_lead  = 80;
+    present_lead = 3;
+    trial = 2;
+    while (absent_lead - present_lead > 1 && trial < 12) begin
+      lead = (absent_lead + present_lead) / 2;
+      mask_trial(base, lead, 2'(trial), present);
+      trial++;
+      if (present) present_lead = lead;
+      else absent_lead = lead;
+    end
+
+    // the step again on other channels
+    mask_trial(base, absent_lead, 2'(trial), present);
+    if (present) fail($sformatf("chmask_running: record sent with a mask write %0d cycles ahead, suppressed before",
+                                absent_lead));
+    mask_trial(base, present_lead, 2'(trial + 1), present);
+    if (!present) fail($sformatf("chmask_running: record suppressed with a mask write %0d cycles ahead, sent before",
+                                 present_lead));
+    $display("chmask_running: a mask write asked %0d cycles ahead of the record cycle suppresses it, %0d cycles ahead does not",
+             absent_lead, present_lead);
+  endtask
+
+  // ====================================================================
+  // Test: CTRL writes with the mask set
+  // ====================================================================
+
+  task automatic test_chmask_ctrl();
+    int base;
+    int other;
+    int ids [4];
+    logic [31:0] status;
+    power_up(0);
+    arm_watchdog(10);
+    base  = find_case("burst_tstep1");
+    other = find_case("clip_bank0");
+    if (same_template(base, other)) fail("chmask_ctrl: cases share their template");
+    program_config(case_settings(base), base, 1'b1);
+    status_read(status);
+    status_clear(32'h2);
+    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 80;
+    valid_gap_percent = 5;
+
+    // CTRL written while idle
+    reg_write(ADDR_CTRL, 32'h3);
+    wait_update_done("chmask_ctrl: UPDATE while idle");
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after UPDATE");
+    reg_write(ADDR_CTRL, 32'h0);
+    model_reg[ADDR_CTRL] = 32'h0;
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after ENABLE cleared");
+    reg_write(ADDR_CTRL, 32'h2);
+    wait_update_done("chmask_ctrl: UPDATE with ENABLE clear");
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after UPDATE with ENABLE clear");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
+    model_reg[ADDR_CTRL] = 32'h1;
+    reg_expect(ADDR_CTRL, 32'h1, "chmask_ctrl: CTRL.ENABLE");
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after CTRL 0xFFFFFFFD");
+
+    // UPDATE in an unmasked candidate, ENABLE cleared in a masked one
+    for (int j = 0; j < 4; j++) ids[j] = send_case(base, 2'(j));
+    wait_plan_complete(ids[0], 20000);
+    wait_cycles(pass_cycles(built_mask) / 2);
+    reg_write(ADDR_CTRL, 32'h3);
+    reg_expect(ADDR_CTRL, 32'h3, "chmask_ctrl: UPDATE pending during a candidate");
+    config_write(ADDR_CHMASK, 32'h0000_0006, 1'b1, 0);
+    wait_record(ids[0], candidate_limit(built_mask));
+    wait_update_done("chmask_ctrl: UPDATE after a candidate");
+    wait_cycles(pass_cycles(built_mask) / 2);
+    reg_write(ADDR_CTRL, 32'h0);
+    model_reg[ADDR_CTRL] = 32'h0;
+    poll_status(32'h0000_0701, 32'h0000_0201, candidate_limit(built_mask),
+                "chmask_ctrl: masked candidate ended with ENABLE clear, two queued");
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after ENABLE cleared in a candidate");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
+    model_reg[ADDR_CTRL] = 32'h1;
+    wait_quiet(3 * candidate_limit(built_mask), "chmask_ctrl: first case");
+    if (expected_records != 2) fail($sformatf("chmask_ctrl: %0d records, expected 2", expected_records));
+
+    // a template entry written between CTRL 0x0 and 0x1
+    reg_write(ADDR_CTRL, 32'h0);
+    model_reg[ADDR_CTRL] = 32'h0;
+    poll_status(32'h1, 32'h1, 2000, "chmask_ctrl: idle for a template write");
+    config_write(ADDR_TEMPLATE + 8'd7, 32'h0000_7F80, 1'b1, 0);
+    config_write(ADDR_TEMPLATE + 8'd7, case_word[base][17], 1'b1, 0);
+    reg_write(ADDR_CTRL, 32'h1);
+    model_reg[ADDR_CTRL] = 32'h1;
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_ctrl: after a template write");
+
+    // another case through the full programming sequence
+    program_config(case_settings(other), other, 1'b1);
+    check_config("chmask_ctrl: after another case was loaded");
+    for (int j = 0; j < 4; j++) ids[j] = send_case(other, 2'(3 - j));
+    wait_quiet(5 * candidate_limit(built_mask), "chmask_ctrl");
+    if (expected_records != 4) fail($sformatf("chmask_ctrl: %0d records, expected 4", expected_records));
+    check_config("chmask_ctrl: final");
+  endtask
+
+  // ====================================================================
+  // Test: masked candidates on a stalled link
+  // ====================================================================
+
+  task automatic test_chmask_stall();
+    int base;
+    int zero_case;
+    int masked;
+    int below;
+    int waiting;
+    int queued;
+    int last;
+    int taken_before;
+    int ids [4];
+    logic [31:0] status;
+    longint limit;
+    longint due;
+    longint asked;
+    longint answered;
+    power_up(0);
+    arm_watchdog(11);
+    base      = find_case("burst_tstep4");
+    zero_case = find_case("zero_window");
+    limit     = candidate_limit(built_mask);
+    program_config(case_settings(base), base, 1'b1);
+    status_read(status);
+    status_clear(32'h2);
+    sink_mode = SINK_READY;
+    valid_gap_percent = 0;
+    measure_lone(base, 2'd0);
+
+    // four records waiting
+    sink_mode = SINK_HOLD;
+    taken_before = taken_records.size();
+    for (int j = 0; j < 4; j++) ids[j] = send_case(base, 2'(j));
+    poll_status(32'h0000_7701, 32'h0000_4001, 5 * limit, "chmask_stall: four records waiting");
+    if (d_valid !== 1'b1) fail("chmask_stall: d_valid low with records waiting");
+    reg_expect(ADDR_CANDIDATES, 32'd5, "chmask_stall: candidates ahead of the masked one");
+    reg_expect(ADDR_RECORDS, 32'd1, "chmask_stall: records taken");
+
+    // masked and below threshold, each ends in its own cycles without waiting
+    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
+    masked = send_case(base, 2'd1);
+    wait_plan_complete(masked, 20000);
+    due = plan_complete_cycle[masked] + lone_latency;
+    expect_change(ADDR_CANDIDATES, 32'd5, due, due, "chmask_stall: masked candidate on a full FIFO");
+    poll_status(32'h0000_7701, 32'h0000_4001, 2000, "chmask_stall: idle after the masked candidate");
+    below = send_plan(zero_case, 2'd3, case_settings(base));
+    wait_plan_complete(below, 20000);
+    due = plan_complete_cycle[below] + lone_latency;
+    expect_change(ADDR_CANDIDATES, 32'd6, due, due, "chmask_stall: below-threshold candidate on a full FIFO");
+    poll_status(32'h0000_7701, 32'h0000_4001, 2000, "chmask_stall: idle after the below-threshold candidate");
+
+    // an unmasked candidate waits for space, a masked one is queued behind it
+    waiting = send_case(base, 2'd2);
+    wait_plan_complete(waiting, 20000);
+    queued = send_case(base, 2'd1);
+    due = plan_complete_cycle[waiting] + lone_latency;
+    while (cycle < due + 2000) @(posedge clk);
+    status_read(status);
+    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4 || status[10:8] !== 3'd1)
+      fail($sformatf("chmask_stall: STATUS %h, expected running, 4 records waiting, 1 queued", status));
+    reg_expect(ADDR_CANDIDATES, 32'd7, "chmask_stall: the unmasked candidate waits");
+
+    // masking the waiting candidate ends it, then the queued one runs
+    mask_write(32'h0000_0006, asked, answered);
+    plan_present[waiting] = 1'b0;
+    expect_change(ADDR_CANDIDATES, 32'd7, asked + 4, answered + 2, "chmask_stall: waiting candidate masked");
+    reg_expect(ADDR_CHMASK, 32'h6, "chmask_stall: CHMASK");
+    status_read(status);
+    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4 || status[10:8] !== 3'd0)
+      fail($sformatf("chmask_stall: STATUS %h, expected running, 4 records waiting, none queued", status));
+    poll_status(32'h0000_7701, 32'h0000_4001, 2 * limit, "chmask_stall: idle after the queued masked candidate");
+    reg_expect(ADDR_CANDIDATES, 32'd9, "chmask_stall: candidates after the masked ones");
+    reg_expect(ADDR_RECORDS, 32'd1, "chmask_stall: no record taken in the stall");
+    if (d_valid !== 1'b1) fail("chmask_stall: d_valid low with records waiting");
+
+    // the queued records leave in order once the link resumes
+    last = send_case(base, 2'd0);
+    wait_plan_complete(last, 20000);
+    wait_cycles(lone_latency + 1000);
+    status_read(status);
+    if (status[STATUS_IDLE] !== 1'b0 || status[14:12] !== 3'd4)
+      fail($sformatf("chmask_stall: STATUS %h, expected running with 4 records waiting", status));
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 50;
+    wait_quiet(2 * limit, "chmask_stall");
+    if (taken_records.size() - taken_before != 5)
+      fail($sformatf("chmask_stall: %0d records after the stall, expected 5", taken_records.size() - taken_before));
+    else
+      for (int j = 0; j < 5; j++)
+        if (taken_records[taken_before + j] !== expected_record(j < 4 ? ids[j] : last))
+          fail($sformatf("chmask_stall: record %0d after the stall is %h, expected %h", j,
+                         taken_records[taken_before + j], expected_record(j < 4 ? ids[j] : last)));
+  endtask
+
+  // ====================================================================
+  // Test: register reset with a masked candidate
+  // ====================================================================
+
+  task automatic test_chmask_reset();
+    int base;
+    int first;
+    int second;
+    int masked;
+    int later;
+    int behind;
+    int id;
+    int lead;
+    bit abandoned;
+    int leads [6];
+    logic [31:0] status;
+    logic [31:0] data;
+    longint limit;
+    longint due;
+    power_up(0);
+    arm_watchdog(14);
+    base  = find_case("burst_last_sample");
+    limit = candidate_limit(built_mask);
+    program_config(case_settings(base), base, 1'b1);
+    status_read(status);
+    status_clear(32'h2);
+    sink_mode = SINK_READY;
+    valid_gap_percent = 0;
+    measure_lone(base, 2'd3);
+
+    // in the passes of a masked candidate, two records waiting and two queued
+    sink_mode = SINK_HOLD;
+    config_write(ADDR_CHMASK, 32'h0000_0002, 1'b1, 0);
+    first  = send_case(base, 2'd0);
+    second = send_case(base, 2'd3);
+    masked = send_case(base, 2'd1);
+    later  = send_case(base, 2'd2);
+    behind = send_case(base, 2'd0);
+    poll_status(32'h0000_7701, 32'h0000_2200, 4 * limit, "chmask_reset: masked candidate running, two waiting, two queued");
+    wait_cycles(pass_cycles(built_mask) / 3);
+    abandon_candidate(masked);
+    pulse_resets(1'b0, 1'b1);
+    poll_status(32'h0000_7701, 32'h0000_2201, 2000, "chmask_reset: idle, two waiting, two queued after the register reset");
+    if (d_valid !== 1'b1) fail("chmask_reset: d_valid low with records waiting");
+    check_config("chmask_reset: defaults after the register reset");
+    reg_expect(ADDR_CANDIDATES, 32'd3, "chmask_reset: candidates kept");
+    reg_expect(ADDR_ABANDONED, 32'd1, "chmask_reset: masked candidate abandoned");
+
+    // the queue runs once configured again, channel 0 masked this time
+    config_write(ADDR_CHMASK, 32'h0000_0001, 1'b1, 0);
+    plan_present[behind] = 1'b0;
+    program_config(case_settings(base), base, 1'b1);
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 60;
+    wait_quiet(3 * limit, "chmask_reset: queue after the register reset");
+    if (expected_records != 4) fail($sformatf("chmask_reset: %0d records, expected 4", expected_records));
+
+    // resets about the end of a masked lone candidate
+    leads[0] = 300;
+    leads[1] = 6;
+    leads[2] = 2;
+    leads[3] = 1;
+    leads[4] = 0;
+    leads[5] = -4;
+    sink_mode = SINK_READY;
+    for (int trial = 0; trial < 6; trial++) begin
+      lead = leads[trial];
+      config_write(ADDR_CHMASK, 32'h1 << (trial % 4), 1'b1, 0);
+      id = send_case(base, 2'(trial % 4));
+      wait_plan_complete(id, 20000);
+      due = plan_complete_cycle[id] + lone_latency;
+      forever begin
+        @(posedge clk);
+        #(2.0);
+        if (cycle >= due - lead) break;
+      end
+      pulse_resets(1'b0, 1'b1);
+      poll_status(32'h1, 32'h1, 2000, "chmask_reset: idle after the register reset");
+      reg_read(ADDR_ABANDONED, data);
+      abandoned = data == ((expected_abandoned + 1) & 32'hFFFF);
+      if (abandoned) abandon_candidate(id);
+      else if (data !== (expected_abandoned & 32'hFFFF))
+        fail($sformatf("chmask_reset: ABANDONED read %h, expected %h or one more", data, expected_abandoned));
+      $display("chmask_reset: register reset %0d cycles ahead of the record cycle, candidate %s", lead,
+               abandoned ? "abandoned" : "completed");
+      if (lead >= 6 && !abandoned)
+        fail($sformatf("chmask_reset: candidate completed with a register reset %0d cycles ahead", lead));
+      if (lead <= -4 && abandoned)
+        fail($sformatf("chmask_reset: candidate abandoned by a register reset %0d cycles after", -lead));
+      check_config("chmask_reset: defaults after a reset at the end of a candidate");
+      wait_quiet(limit, "chmask_reset: reset at the end of a candidate");
+      program_config(case_settings(base), base, 1'b1);
+    end
+  endtask
+
+  // ====================================================================
   // Run control
   // ====================================================================
 
@@ -1986,6 +2659,13 @@
       "reset_reg":      test_reset_reg();
       "reset_reg_port": test_reset_reg_port();
       "random_start":   test_random_start();
+      "chmask_register": test_chmask_register();
+      "chmask_channels": test_chmask_channels();
+      "chmask_all":      test_chmask_all();
+      "chmask_running":  test_chmask_running();
+      "chmask_ctrl":     test_chmask_ctrl();
+      "chmask_stall":    test_chmask_stall();
+      "chmask_reset":    test_chmask_reset();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
