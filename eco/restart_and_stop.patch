diff -ru a/rtl/acq.sv b/rtl/acq.sv
index ced650c..155d11d 100644
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -30,6 +30,8 @@ module acq #(
   input  logic        code_rvalid,
   input  logic [63:0] code_rdata,
   output logic        fetch_pending,
+  output logic        grid_pending,
+  output logic        peak_busy,
   output logic        dump_valid,
   input  logic        dump_ready,
   output logic        dump_first,
@@ -69,13 +71,11 @@ module acq #(
   logic [9:0]  replay_word;
   logic [12:0] column_word;
   logic        columns_active;
-  logic        grid_pending;
   logic        generator_ready;
   logic        code_bit;
   logic        dump_busy;
   logic        dump_start;
   logic        shift_request;
-  logic        peak_busy;
 
   // INPUT REGISTERS
   // Everything from outside the band is registered here before any logic,
@@ -508,10 +508,12 @@ module acq #(
   );
 
   // GRID WRITES AND PEAK
+  // Only a clear ends grid_pending early, because a word that the grid has
+  // taken is written after an abort too and the engine's clock gate waits for it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       grid_pending <= 1'b0;
-    end else if (stop) begin
+    end else if (clear_q) begin
       grid_pending <= 1'b0;
     end else if (dump_valid && dump_ready) begin
       grid_pending <= 1'b1;
diff -ru a/rtl/message_rlm.sv b/rtl/message_rlm.sv
index 9c5c797..b0e94c4 100644
--- a/rtl/message_rlm.sv
+++ b/rtl/message_rlm.sv
@@ -34,12 +34,17 @@ module message_rlm (
   assign received = parts[2 * event_channel +: 2];
   assign was_matched = matched[event_channel];
 
+  // A start page is compared as the first part, whatever the channel had counted.
   always_comb begin
-    case (received)
-      2'd1: expected = beacon_id[39:20];
-      2'd2: expected = beacon_id[19:0];
-      default: expected = beacon_id[59:40];
-    endcase
+    if (sar_start) begin
+      expected = beacon_id[59:40];
+    end else begin
+      case (received)
+        2'd1: expected = beacon_id[39:20];
+        2'd2: expected = beacon_id[19:0];
+        default: expected = beacon_id[59:40];
+      endcase
+    end
   end
 
   assign data_match = sar_data == expected;
diff -ru a/rtl/pipewort_core.sv b/rtl/pipewort_core.sv
index 266b0ce..bf45bdd 100644
--- a/rtl/pipewort_core.sv
+++ b/rtl/pipewort_core.sv
@@ -310,6 +310,8 @@ module pipewort_core
   logic [15:0] acq_peak_value;
   logic [11:0] acq_peak_phase;
   logic        acq_fetch_pending;
+  logic        acq_grid_pending;
+  logic        acq_peak_busy;
   logic        grid_dump_valid;
   logic        grid_dump_ready;
   logic        grid_dump_first;
@@ -350,6 +352,8 @@ module pipewort_core
     .code_rvalid       (acq_code_rvalid),
     .code_rdata        (acq_code_rdata),
     .fetch_pending     (acq_fetch_pending),
+    .grid_pending      (acq_grid_pending),
+    .peak_busy         (acq_peak_busy),
     .dump_valid        (grid_dump_valid),
     .dump_ready        (grid_dump_ready),
     .dump_first        (grid_dump_first),
@@ -395,6 +399,7 @@ module pipewort_core
   logic [191:0]          track_code_step_init;
   logic [95:0]           track_code_phase_init;
   logic [191:0]          track_status;
+  logic [5:0]            track_busy;
   logic [5:0]            dump_valid;
   logic [5:0]            dump_taken;
   logic [6*DUMP_WIDTH-1:0] dump_data;
@@ -414,6 +419,7 @@ module pipewort_core
       .code_step_init    (track_code_step_init[32*channel +: 32]),
       .code_phase_init   (track_code_phase_init[16*channel +: 16]),
       .status            (track_status[32*channel +: 32]),
+      .busy              (track_busy[channel]),
       .live_valid        (live_valid),
       .live_sample       (live_sample),
       .live_epoch        (live_epoch),
@@ -655,6 +661,8 @@ module pipewort_core
     .acq_peak_value    (acq_peak_value),
     .acq_peak_phase    (acq_peak_phase),
     .acq_fetch_pending (acq_fetch_pending),
+    .acq_grid_pending  (acq_grid_pending),
+    .acq_peak_busy     (acq_peak_busy),
     .track_clear       (track_clear),
     .track_enable      (track_enable),
     .track_sat         (track_sat),
@@ -663,6 +671,7 @@ module pipewort_core
     .track_code_step_init (track_code_step_init),
     .track_code_phase_init (track_code_phase_init),
     .track_status      (track_status),
+    .track_busy        (track_busy),
     .dump_valid        (dump_valid),
     .loop_clear        (loop_clear),
     .loop_gains        (loop_gains),
diff -ru a/rtl/regs.sv b/rtl/regs.sv
index f291b9e..5474fa1 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -38,6 +38,8 @@ module regs
   input  logic [15:0]           acq_peak_value,
   input  logic [11:0]           acq_peak_phase,
   input  logic                  acq_fetch_pending,
+  input  logic                  acq_grid_pending,
+  input  logic                  acq_peak_busy,
   output logic [5:0]            track_clear,
   output logic [5:0]            track_enable,
   output logic [17:0]           track_sat,
@@ -46,6 +48,7 @@ module regs
   output logic [191:0]          track_code_step_init,
   output logic [95:0]           track_code_phase_init,
   input  logic [191:0]          track_status,
+  input  logic [5:0]            track_busy,
   input  logic [5:0]            dump_valid,
   output logic                  loop_clear,
   output logic [31:0]           loop_gains,
@@ -140,6 +143,8 @@ module regs
   logic        acq_busy_q;
   logic        acq_done_q;
   logic        acq_fetch_q;
+  logic        acq_grid_q;
+  logic        acq_peak_q;
   logic [15:0] acq_passes_done_q;
   logic [15:0] acq_peak_value_q;
   logic [11:0] acq_peak_phase_q;
@@ -155,6 +160,8 @@ module regs
       acq_busy_q       <= 1'b0;
       acq_done_q       <= 1'b0;
       acq_fetch_q      <= 1'b0;
+      acq_grid_q       <= 1'b0;
+      acq_peak_q       <= 1'b0;
       fill_overrun_q   <= 1'b0;
       sample_mem_ack_q <= 1'b0;
       grid_mem_ack_q   <= 1'b0;
@@ -162,6 +169,8 @@ module regs
       acq_busy_q       <= acq_busy;
       acq_done_q       <= acq_done;
       acq_fetch_q      <= acq_fetch_pending;
+      acq_grid_q       <= acq_grid_pending;
+      acq_peak_q       <= acq_peak_busy;
       fill_overrun_q   <= fill_overrun;
       sample_mem_ack_q <= sample_mem_ack;
       grid_mem_ack_q   <= grid_mem_ack;
@@ -809,7 +818,9 @@ module regs
   // The acquisition band registers start and clear on arrival and its busy
   // arrives here a cycle late, so the start is held in the enable for two
   // more edges and the clear for one. An open code fetch and a running BIST
-  // keep the gate open until their pipelines in the band have drained.
+  // keep the gate open until their pipelines in the band have drained. After
+  // an abort, a grid word and a peak scan in progress keep it open until they
+  // end, since busy falls before them.
   logic [1:0] acq_start_tail;
   logic       acq_clear_tail;
 
@@ -823,10 +834,10 @@ module regs
     end
   end
 
-  assign gate_enable[0] = bist_mode_q | bist_running | acq_busy_q | acq_fetch_q | acq_start | (|acq_start_tail) | acq_clear | acq_clear_tail | grid_mem_req | grid_tail;
+  assign gate_enable[0] = bist_mode_q | bist_running | acq_busy_q | acq_fetch_q | acq_grid_q | acq_peak_q | acq_start | (|acq_start_tail) | acq_clear | acq_clear_tail | grid_mem_req | grid_tail;
 
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_track_enable
-    assign gate_enable[1 + channel] = bist_mode_q | track_enable[channel] | track_clear[channel] | dump_valid[channel];
+    assign gate_enable[1 + channel] = bist_mode_q | track_enable[channel] | track_clear[channel] | dump_valid[channel] | track_busy[channel];
   end
 
   assign gate_enable[7] = bist_mode_q | loop_busy | (|dump_valid) | (|test_dump_valid) | loop_clear | (|track_clear);
diff -ru a/rtl/track.sv b/rtl/track.sv
index 1071258..21b9411 100644
--- a/rtl/track.sv
+++ b/rtl/track.sv
@@ -12,6 +12,7 @@ module track
   input  logic [31:0]           code_step_init,
   input  logic [15:0]           code_phase_init,
   output logic [31:0]           status,
+  output logic                  busy,
   input  logic                  live_valid,
   input  logic [3:0]            live_sample,
   input  logic                  live_epoch,
@@ -60,6 +61,7 @@ module track
   logic        dump;
   logic        code_ready;
   logic        code_late;
+  logic        code_fetching;
   logic [1:0]  chip_now;
   logic [1:0]  chip_ahead;
   logic [1:0]  chip_behind;
@@ -93,6 +95,10 @@ module track
     end
   end
 
+  // Busy holds the clock gate open until the channel has seen enable low and
+  // its last code fetch has returned, so that a stop never freezes a fetch.
+  assign busy = enable_seen || code_fetching;
+
   always_ff @(posedge clk) begin
     if (start) begin
       satellite <= sat;
@@ -154,7 +160,8 @@ module track
     .code_addr     (code_addr),
     .code_grant    (code_grant),
     .code_rvalid   (code_rvalid),
-    .code_rdata    (code_rdata)
+    .code_rdata    (code_rdata),
+    .fetching      (code_fetching)
   );
 
   // REPLICAS
diff -ru a/rtl/track_code.sv b/rtl/track_code.sv
index dc2288e..3e25a2b 100644
--- a/rtl/track_code.sv
+++ b/rtl/track_code.sv
@@ -19,7 +19,8 @@ module track_code (
   output logic [9:0]  code_addr,
   input  logic        code_grant,
   input  logic        code_rvalid,
-  input  logic [63:0] code_rdata
+  input  logic [63:0] code_rdata,
+  output logic        fetching        // a request or its word is in flight
 );
 
   typedef enum logic [1:0] {
@@ -68,6 +69,7 @@ module track_code (
 
   assign code_req = (fetch_state == FETCH_REQUEST);
   assign code_addr = {sat, fetch_code, fetch_quarter[7:2]};
+  assign fetching = (fetch_state == FETCH_REQUEST) || (fetch_state == FETCH_WAIT);
 
   // MODE
   always_ff @(posedge clk or negedge rst_n) begin
--- a/tb/pipewort_tb.sv
+++ b/tb/pipewort_tb.sv
@@ -1630,6 +1630,83 @@
     expect_register(REG_ACK_STATUS, 32'hFFFF_FFFF, 32'h0000_0031, "ACK_STATUS after the loss of CS25 sync");
   endtask
 
+  // RLM RESTART RUN
+  // Channel 1 gets the start page of this beacon's short RLM twice before the
+  // rest of the message, and channel 2 gets the first two pages before the whole
+  // message. A start page ends the message in progress and is matched against
+  // beacon_id[59:40] again, so each channel ends with an acknowledgment.
+  localparam int RESTART_AFTER_ONE = 1;
+  localparam int RESTART_AFTER_TWO = RESTART_AFTER_ONE + 1;    // next address, so one burst serves both
+
+  task automatic send_page_pair(input int page_one, input int page_two);
+    logic [31:0] row_one;
+    logic [31:0] row_two;
+    for (int index = 0; index < 480; index++) begin
+      row_one = message_case[MESSAGE_HEADER + 480 * page_one + index];
+      row_two = message_case[MESSAGE_HEADER + 480 * page_two + index];
+      spi_words[0] = {23'd0, row_one[8:0]};
+      spi_words[1] = {23'd0, row_two[8:0]};
+      fast_write(BASE_TEST_SYMBOL + 16'(RESTART_AFTER_ONE), 2);
+    end
+  endtask
+
+  task automatic expect_restart_status(input logic [31:0] status_one, input logic [31:0] status_two,
+                                       input string what);
+    wait_message_idle(what);
+    expect_register(BASE_MESSAGE + 16'(RESTART_AFTER_ONE), 32'hFFFF_FFFF, status_one,
+                    $sformatf("channel %0d message status %s", RESTART_AFTER_ONE, what));
+    expect_register(BASE_MESSAGE + 16'(RESTART_AFTER_TWO), 32'hFFFF_FFFF, status_two,
+                    $sformatf("channel %0d message status %s", RESTART_AFTER_TWO, what));
+  endtask
+
+  task automatic expect_ack(input int n, input string what);
+    check(host_ack === 1'b1, $sformatf("host_ack low %s", what));
+    expect_register(REG_ACK_STATUS, 32'hFFFF_FFFF, 32'h1 | (32'(n) << 4), $sformatf("ACK_STATUS %s", what));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0002, 32'h0000_0002, $sformatf("IRQ_STATUS.ack_match %s", what));
+    write_register(REG_ACK_STATUS, 32'h1);
+    write_register(REG_IRQ_STATUS, 32'hFF);
+    core_cycles(4);
+    check(host_ack === 1'b0, $sformatf("host_ack high after ACK_STATUS was cleared %s", what));
+  endtask
+
+  task automatic run_rlm_restart();
+    // The sample clock stops, since the message path needs no samples and the
+    // run takes a third less time without them.
+    sample_running = 1'b0;
+    $readmemh("tests/cases/message.hex", message_case);
+    write_register(REG_BEACON_ID_HI, message_case[0]);
+    write_register(REG_BEACON_ID_LO, message_case[1]);
+    write_register(REG_ACK_CODE, message_case[2]);
+
+    // Start page on both channels
+    send_page_pair(1, 1);
+    expect_restart_status(32'h0141_0001, 32'h0141_0001, "after the start page");
+
+    // Start page again after one part
+    send_page_pair(1, 2);
+    expect_restart_status(32'h0142_0002, 32'h0182_0002, "after a start page that follows one part");
+
+    // Start page again after two parts
+    send_page_pair(2, 1);
+    expect_restart_status(32'h0183_0003, 32'h0143_0003, "after a start page that follows two parts");
+
+    send_page_pair(3, 2);
+    expect_restart_status(32'h01C4_0004, 32'h0184_0004, "before the last page of either message");
+    expect_no_ack("before the last page of either message");
+
+    // Last page of channel 1
+    send_page_pair(4, 3);
+    expect_restart_status(32'h0105_0005, 32'h01C5_0005, "after the last page of channel 1");
+    expect_ack(RESTART_AFTER_ONE, "after the message restarted after one part");
+
+    // Last page of channel 2
+    send_vector_page(RESTART_AFTER_TWO, 4);
+    wait_message_idle("after the last page of channel 2");
+    expect_register(BASE_MESSAGE + 16'(RESTART_AFTER_TWO), 32'hFFFF_FFFF, 32'h0106_0006,
+                    $sformatf("channel %0d message status after its last page", RESTART_AFTER_TWO));
+    expect_ack(RESTART_AFTER_TWO, "after the message restarted after two parts");
+  endtask
+
   // WORKLOAD RUN
   // Every clock runs at its nominal period. Six channels track while two searches
   // of one and five passes run, and the difference of their times gives the pass
@@ -2067,6 +2144,437 @@
     check_sample_window(2042, 4, stream_raw_first, fill_start[1], "fill after a skipped start");
   endtask
 
+  // CHANNEL STOP RUN
+  // Every channel tracks STOP_SAT at code step 2^30 from phase 8n. It takes a
+  // new code quarter every 64 samples, and no two channels fetch in the same
+  // cycle. Each stop is written into a chosen core cycle after a channel's
+  // quarter boundary. The stream runs at one sample per 8 core cycles, and
+  // timed frames run at 12 core cycles per SCK period from a quarter cycle after
+  // a core edge, so each frame reaches the core in a fixed cycle after its start.
+  localparam int STOP_SAT = 3;
+  localparam int STOP_PHASE_STEP = 8;                          // samples between the channels' phases
+  localparam int STOP_SCK_CYCLES = 12;
+  localparam int STOP_CALIBRATION_SAMPLES = 110;
+  localparam int STOP_CALIBRATION_STEP = 8 * STOP_CALIBRATION_SAMPLES + 1;
+  localparam int STOP_GUARD = 860;                             // cycles from the position read to the stop
+  localparam int STOP_QUARTER_MIDDLE = 256;
+
+  // A write takes effect 32 SCK periods after the read that starts in the same
+  // cycle returns its word (edge 56 against edge 24), plus one cycle, since the
+  // read returns the state from before the edge at which the write acts.
+  localparam int STOP_WRITE_LAG = 32 * STOP_SCK_CYCLES + 1;
+
+  // Offsets 1 to 4 hold the E1-B fetch and 6 to 9 the E1-C fetch. The requests
+  // come last in their batch because a hang of the register unit ends it.
+  int stop_fetch_offsets [CHANNELS] = '{2, 3, 4, 7, 8, 9};
+  int stop_edge_offsets [CHANNELS] = '{-1, 0, 5, 10, 1, 6};
+
+  longint core_edges = 0;
+
+  always @(posedge core_clk) begin
+    core_edges <= core_edges + 1;
+  end
+
+  // The read frame started at stop_reference was the first to show channel 0 at
+  // stop_position, so one started 8k cycles later shows it k samples further on.
+  longint stop_reference = 0;
+  int     stop_position = 0;
+  bit     stop_hung = 1'b0;
+
+  function automatic int track_position(input logic [31:0] status);
+    return 4 * int'(status[11:0]) + int'(status[13:12]);
+  endfunction
+
+  function automatic bit fetch_in_flight(input int offset);
+    return (offset >= 1 && offset <= 4) || (offset >= 6 && offset <= 9);
+  endfunction
+
+  task automatic start_at_edge(input longint target, input string what);
+    if (core_edges >= target) begin
+      fail($sformatf("%s due at core edge %0d, already at %0d", what, target, core_edges));
+    end
+    wait (core_edges >= target);
+    #(core_period / 4.0);
+  endtask
+
+  task automatic read_at_edge(input logic [15:0] address, input longint target, output logic [31:0] value,
+                              input string what);
+    start_at_edge(target, what);
+    read_register(address, value);
+  endtask
+
+  // A channel that runs from the epoch sample has taken as many samples as the stream has counted.
+  task automatic expect_running(input int first, input int last, input string what, output int stalled);
+    logic [31:0] first_count;
+    logic [31:0] last_count;
+    logic [31:0] status [CHANNELS];
+    int samples;
+    core_cycles(8 * 200);
+    read_register(REG_SAMPLE_COUNT, first_count);
+    for (int n = first; n <= last; n++) begin
+      read_register(channel_register(n, CH_TRACK_STATUS), status[n]);
+    end
+    read_register(REG_SAMPLE_COUNT, last_count);
+    stalled = 0;
+    for (int n = first; n <= last; n++) begin
+      samples = track_position(status[n]) - STOP_PHASE_STEP * n;
+      if (status[n][19:14] !== 6'b000010 || samples < int'(first_count) - 4 || samples > int'(last_count) + 4) begin
+        fail($sformatf("channel %0d %s: track status %h, expected running from the epoch sample (%0d to %0d samples)",
+                       n, what, status[n], first_count, last_count));
+        stalled++;
+      end
+    end
+  endtask
+
+  // Clears and loads every channel while the stream is held, so that all start
+  // at the stream's first sample.
+  task automatic start_stop_channels(input string what, output int stalled);
+    write_period = 20.0;
+    write_register(REG_RESET, 32'h0000_00FD);
+    write_register(REG_RESET, 32'h0000_0001);
+    for (int n = 0; n < CHANNELS; n++) begin
+      spi_words[0] = 32'h0;
+      spi_words[1] = 32'h4000_0000;
+      spi_words[2] = 32'(STOP_PHASE_STEP * n);
+      spi_write(channel_register(n, CH_CARRIER_INIT), 3);
+      write_register(channel_register(n, CH_CTRL), 32'h1 | (STOP_SAT << 4));
+    end
+    write_register(REG_RESET, 32'h0);
+    write_period = 0.0;
+    expect_running(0, CHANNELS - 1, what, stalled);
+  endtask
+
+  // Each read starts one cycle later within a sample than the one before, which
+  // finds the core cycle in which channel 0 steps to its next sample.
+  task automatic calibrate_stop();
+    logic [31:0] value;
+    longint base;
+    int shown [9];
+    int step;
+    bit regular;
+    base = core_edges + 40;
+    for (int j = 0; j < 9; j++) begin
+      read_at_edge(channel_register(0, CH_TRACK_STATUS), base + j * STOP_CALIBRATION_STEP, value,
+                   "calibration read");
+      shown[j] = track_position(value) - STOP_CALIBRATION_SAMPLES * j;
+    end
+    step = 0;
+    regular = 1'b1;
+    for (int j = 1; j < 9; j++) begin
+      if (shown[j] == shown[j - 1] + 1 && step == 0) begin
+        step = j;
+      end
+      else if (shown[j] != shown[j - 1]) begin
+        regular = 1'b0;
+      end
+    end
+    check(regular && step > 0, $sformatf("channel 0 positions %p do not step once by one sample", shown));
+    stop_reference = base + step * STOP_CALIBRATION_STEP;
+    stop_position = shown[step] + STOP_CALIBRATION_SAMPLES * step;
+  endtask
+
+  // Stops channel n offset core cycles after the edge at which it takes the
+  // sample that starts a code quarter, then reads its status, a code window word and ID.
+  task automatic stop_trial(input int n, input int offset);
+    logic [31:0] value;
+    logic [31:0] word;
+    longint stop_edge;
+    int start_position;
+    int quarter;
+    int expected;
+    string what;
+
+    start_position = stop_position + STOP_PHASE_STEP * n;
+    quarter = start_position / 64;
+    do begin
+      quarter++;
+      stop_edge = stop_reference + 8 * (64 * quarter - start_position) + offset - STOP_WRITE_LAG;
+    end while (stop_edge - STOP_GUARD < core_edges + 20);
+    what = $sformatf("channel %0d stopped %0d cycles after the start of quarter %0d", n, offset, quarter);
+
+    // Position before the stop
+    read_at_edge(channel_register(n, CH_TRACK_STATUS), stop_edge - STOP_GUARD, value, what);
+    expected = start_position + int'((stop_edge - STOP_GUARD - stop_reference) / 8);
+    check(value[15] === 1'b1 && track_position(value) == expected,
+          $sformatf("%s: track status %h before the stop, expected running at sample %0d", what, value, expected));
+
+    // Stop
+    start_at_edge(stop_edge, what);
+    write_register(channel_register(n, CH_CTRL), STOP_SAT << 4);
+    read_register(channel_register(n, CH_TRACK_STATUS), value);
+    $display("%s: track status %h", what, value);
+    expected = 64 * quarter + (offset + 8) / 8 - 1;
+    if (fetch_in_flight(offset)) begin
+      check(value[15:0] === 16'h0, $sformatf("%s, with its code fetch in flight: track status %h, expected idle",
+                                             what, value));
+    end
+    else begin
+      check(value[15:0] === 16'h0 || (value[15:14] === 2'b10 && track_position(value) == expected),
+            $sformatf("%s: track status %h, expected idle or stopped at sample %0d", what, value, expected));
+    end
+
+    // Code window and the next access
+    word = code_image[STOP_SAT * 128 + 64 + n][31:0];
+    read_register(code_offset(STOP_SAT, 1, 2 * n), value);
+    check_value($sformatf("code window word %0d, %s", 2 * n, what), 64'(value), 64'(word));
+    read_register(REG_ID, value);
+    check_value($sformatf("ID, %s", what), 64'(value), 64'(CHIP_ID));
+    stop_hung = (value !== CHIP_ID);
+  endtask
+
+  task automatic stop_batch(input int offsets [CHANNELS]);
+    calibrate_stop();
+    for (int n = 0; n < CHANNELS; n++) begin
+      if (stop_hung) begin
+        $display("channel %0d not stopped %0d cycles after a quarter start, since the register unit hangs", n,
+                 offsets[n]);
+      end
+      else begin
+        stop_trial(n, offsets[n]);
+      end
+    end
+  endtask
+
+  task automatic recover_stop(input int stalled);
+    if (stop_hung || stalled > 0) begin
+      $display("rst_n to recover from the stops");
+      pulse_rst_n(200.0);
+      #(100.0);
+      stop_hung = 1'b0;
+    end
+  endtask
+
+  task automatic run_channel_stop();
+    int stalled;
+
+    sck_period = real'(STOP_SCK_CYCLES) * core_period;
+    write_period = 20.0;
+    load_code(STOP_SAT, 0);
+    load_code(STOP_SAT, 1);
+
+    // Stops while a code word is on its way
+    start_stop_channels("after the first start", stalled);
+    stop_batch(stop_fetch_offsets);
+    recover_stop(0);
+
+    // Clear, restart, and stops next to the fetches
+    start_stop_channels("after a clear and a load that follow a stop during its code fetch", stalled);
+    recover_stop(stalled);
+    if (stalled > 0) begin
+      start_stop_channels("after rst_n", stalled);
+    end
+    stop_batch(stop_edge_offsets);
+    recover_stop(0);
+
+    // Stop away from the fetches, then a start without a clear
+    start_stop_channels("after a clear and a load that follow stops next to the code fetches", stalled);
+    calibrate_stop();
+    stop_trial(0, STOP_QUARTER_MIDDLE);
+    write_period = 20.0;
+    write_register(REG_RESET, 32'h0000_0001);
+    write_register(channel_register(0, CH_CTRL), 32'h1 | (STOP_SAT << 4));
+    write_register(REG_RESET, 32'h0);
+    write_period = 0.0;
+    expect_running(0, 0, "after a load that follows a stop in the middle of a quarter", stalled);
+  endtask
+
+  // ACQUISITION ABORT RUN
+  // Single-pass searches of pass 0 on one fill of the replica stream, with the
+  // epoch at buffer sample 0 and code_start chosen so that the correlation peak
+  // is the last entry of the pass. The sample clock is held still between the
+  // searches and started again at a chosen core edge, so every search runs on
+  // the same core cycles as the complete search that measures them.
+  localparam int ABORT_SHIFT = 2;
+  localparam int ABORT_HALVED_SHIFT = 3;
+  localparam int ABORT_SCK_CYCLES = 12;
+  localparam int ABORT_STOP_EDGES = 2;                         // abort registered in the band, then the stop
+  localparam int PEAK_SCAN_STOP = 5;                           // edges from the take to a stop inside the peak scan
+  localparam int ABORT_FILL_SAMPLES = 1000;
+
+  // In a complete search the grid takes the last dump word 12 core edges before
+  // host_irq rises. The word is written 4 cycles after the take and its entries
+  // are scanned in the next 4. Done pulses 2 cycles after the scan, and the
+  // register unit's input register, IRQ_STATUS and host_irq add one edge each.
+  localparam int LAST_TAKE_TO_IRQ = 12;
+
+  longint abort_restart_edge = 0;
+  longint abort_write_lag = 0;
+
+  // The sample domain stays in reset after its bit clears until its clock runs
+  // again, which sets where the stream restarts.
+  task automatic hold_abort_stream();
+    write_register(REG_RESET, 32'h3);
+    sample_running = 1'b0;
+    #(4.0 * sample_period);
+    write_register(REG_RESET, 32'h1);
+  endtask
+
+  // The synchroniser releases the sample domain at the second sample clock edge,
+  // and the third registers input sample 0.
+  task automatic start_abort_search(input int shift);
+    write_register(REG_ACQ_SHIFT, 32'(shift));
+    write_register(REG_ACQ_CTRL, 32'h1);
+    write_register(REG_RESET, 32'h0);
+    abort_restart_edge = core_edges + 20;
+    start_at_edge(abort_restart_edge, "stream restart");
+    stream_raw_first = raw_index + 1;
+    sample_running = 1'b1;
+  endtask
+
+  task automatic wait_host_irq(input bit level, input int limit, input string what, output longint seen_edge);
+    int cycles;
+    cycles = 0;
+    while (host_irq !== level && cycles < limit) begin
+      @(posedge core_clk);
+      #(core_period / 4.0);
+      cycles++;
+    end
+    check(host_irq === level, $sformatf("host_irq not %b %s within %0d cycles", level, what, limit));
+    seen_edge = core_edges;
+  endtask
+
+  task automatic abort_at_edge(input longint stop_edge, input string what);
+    start_at_edge(stop_edge - ABORT_STOP_EDGES - abort_write_lag, what);
+    write_register(REG_ACQ_CTRL, 32'h2);
+  endtask
+
+  // Peak of the first phases, compared in ascending order and replaced only by a greater entry.
+  function automatic logic [27:0] scan_peak(input logic [15:0] entries [48], input int phases, input int shift);
+    logic [15:0] peak_value;
+    logic [11:0] peak_phase;
+    peak_value = '0;
+    peak_phase = '0;
+    for (int phase = 0; phase < phases; phase++) begin
+      if ((entries[phase] >> shift) > peak_value) begin
+        peak_value = entries[phase] >> shift;
+        peak_phase = 12'(phase);
+      end
+    end
+    return {peak_phase, peak_value};
+  endfunction
+
+  task automatic expect_grid(input int first_word, input int words, input logic [15:0] entries [48],
+                             input int shift, input string what);
+    int phase;
+    spi_read(BASE_GRID + 16'(2 * first_word), 2 * words);
+    for (int offset = 0; offset < 2 * words; offset++) begin
+      for (int half = 0; half < 2; half++) begin
+        phase = 4 * first_word + 2 * offset + half;
+        check_value($sformatf("grid phase %0d %s", phase, what), 64'(spi_words[offset][16 * half +: 16]),
+                    64'(entries[phase] >> shift));
+      end
+    end
+  endtask
+
+  task automatic expect_abort_status(input logic [31:0] status, input string what);
+    expect_register(REG_ACQ_STATUS, 32'hFFFF_FFFF, status, $sformatf("ACQ_STATUS %s", what));
+    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, $sformatf("IRQ_STATUS.acq_done %s", what));
+  endtask
+
+  task automatic run_acq_abort();
+    logic [31:0] value;
+    logic [31:0] peak_before;
+    logic [15:0] reference [48];
+    longint irq_edge;
+    longint irq_lag;
+    longint mask_frame;
+    longint mask_edge;
+    longint take_edge;
+    int last_word;
+    string what;
+
+    sck_period = 40.0;
+    load_code(LIMITS_SAT, 1);
+    sck_period = real'(ABORT_SCK_CYCLES) * core_period;
+    read_columns();
+    last_word = columns / 4 - 1;
+    code_stream = 1'b1;
+    write_register(REG_ACQ_SAT, LIMITS_SAT);
+    write_register(REG_ACQ_CODE_START, 32'(SAMPLES_PER_FILL - 2 * (columns - 1)));
+    write_register(REG_ACQ_PASS_COUNT, 32'h1);
+    write_register(REG_IRQ_MASK, 32'h1);
+    hold_abort_stream();
+
+    // Complete search
+    start_abort_search(ABORT_SHIFT);
+    wait_host_irq(1'b1, 2 * 8 * SAMPLES_PER_FILL, "for the complete search", irq_edge);
+    irq_lag = irq_edge - abort_restart_edge;
+    expect_register(REG_ACQ_STATUS, 32'hFFFF_FFFF, 32'h0001_0000, "ACQ_STATUS after the complete search");
+    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.acq_done after the complete search");
+    spi_read(BASE_GRID, columns / 2);
+    for (int phase = 0; phase < columns; phase++) begin
+      reference[phase] = spi_words[phase / 2][16 * (phase % 2) +: 16];
+    end
+
+    // At the peak every sample adds 9 to |CI| and 3 to |CQ|.
+    check_value("grid peak of the complete search", 64'(reference[columns - 1]),
+                64'((12 * SAMPLES_PER_FILL) >> ABORT_SHIFT));
+    for (int phase = 0; phase < columns - 1; phase++) begin
+      check(reference[phase] < reference[columns - 1],
+            $sformatf("grid phase %0d of the complete search reads %0d, not below the last phase", phase,
+                      reference[phase]));
+    end
+    expect_register(REG_ACQ_PEAK, 32'h0FFF_FFFF, 32'(scan_peak(reference, columns, 0)),
+                    "ACQ_PEAK of the complete search");
+    check_sample_window(0, 4, stream_raw_first, 0, "fill of the complete search");
+
+    // Write lag, from host_irq, which follows an IRQ_MASK write one edge after it takes effect
+    mask_frame = core_edges + 20;
+    fork
+      begin
+        start_at_edge(mask_frame, "IRQ_MASK write");
+        write_register(REG_IRQ_MASK, 32'h0);
+      end
+      wait_host_irq(1'b0, 2 * 64 * ABORT_SCK_CYCLES, "after IRQ_MASK was cleared", mask_edge);
+    join
+    abort_write_lag = mask_edge - 1 - mask_frame;
+    $display("host_irq rose %0d core edges after the stream restart", irq_lag);
+    $display("a write takes effect %0d core edges after its frame starts", abort_write_lag);
+    write_register(REG_IRQ_STATUS, 32'h1);
+    write_register(REG_IRQ_MASK, 32'h1);
+    hold_abort_stream();
+
+    // Stop at the edge where the grid takes the last dump word. The halved shift
+    // changes every entry, so a word that misses its write keeps the old value.
+    // The clear comes before any grid read, because a read would let a stalled
+    // word finish.
+    what = "after an abort that stops at the edge where the grid takes the last dump word";
+    start_abort_search(ABORT_HALVED_SHIFT);
+    take_edge = abort_restart_edge + irq_lag - LAST_TAKE_TO_IRQ;
+    abort_at_edge(take_edge, what);
+    expect_abort_status(32'h0001_0000, what);
+    expect_register(REG_ACQ_PEAK, 32'h0FFF_FFFF, 32'(scan_peak(reference, columns - 4, 1)),
+                    $sformatf("ACQ_PEAK %s", what));
+    hold_abort_stream();
+    expect_register(REG_ACQ_PEAK, 32'hFFFF_FFFF, 32'h0, "ACQ_PEAK after the acquisition reset");
+    expect_grid(0, columns / 4, reference, 1, what);
+
+    // Stop during the peak scan of the last dump word
+    what = "after an abort that stops during the peak scan of the last dump word";
+    start_abort_search(ABORT_SHIFT);
+    take_edge = abort_restart_edge + irq_lag - LAST_TAKE_TO_IRQ;
+    abort_at_edge(take_edge + PEAK_SCAN_STOP, what);
+    read_register(REG_ACQ_PEAK, peak_before);
+    check_value($sformatf("ACQ_PEAK %s", what), 64'(peak_before[27:0]), 64'(scan_peak(reference, columns, 0)));
+    expect_grid(last_word, 1, reference, 0, what);
+    read_register(REG_ACQ_PEAK, value);
+    check_value("ACQ_PEAK after a grid read that follows the abort, against the read before it",
+                64'(value[27:0]), 64'(peak_before[27:0]));
+    expect_abort_status(32'h0001_0000, what);
+    hold_abort_stream();
+
+    // Abort in the middle of the fill, away from every grid word and peak scan
+    what = "after an abort in the middle of the fill";
+    start_abort_search(ABORT_HALVED_SHIFT);
+    core_cycles(8 * ABORT_FILL_SAMPLES);
+    write_register(REG_ACQ_CTRL, 32'h2);
+    expect_abort_status(32'h0, what);
+    expect_register(REG_ACQ_PEAK, 32'hFFFF_FFFF, 32'h0, $sformatf("ACQ_PEAK %s", what));
+    expect_grid(0, columns / 4, reference, 0, what);
+    hold_abort_stream();
+    expect_spi_error(1'b0, "the aborted searches");
+  endtask
+
   // RESETS RUN
   // Raw index of input sample 0 of the stream in the buffer, searched between lo and
   // hi by matching the first 32 samples of the sample window; -1 when none matches.
@@ -2315,6 +2823,19 @@
         sample_period = 61.09;
         watchdog_ns = 10.0e6;
       end
+      "rlm_restart": begin
+        sample_period = 61.09;
+        watchdog_ns = 8.0e6;
+      end
+      // Eight core cycles a sample, the fastest stream allowed
+      "channel_stop": begin
+        sample_period = 2.0 * core_period;
+        watchdog_ns = 4.0e6;
+      end
+      "acq_abort": begin
+        sample_period = 2.0 * core_period;
+        watchdog_ns = 8.0e6;
+      end
       "workload": begin
         sample_period = 61.09;
         watchdog_ns = 20.0e6;
@@ -2336,6 +2857,9 @@
       "track": run_track();
       "resets": run_resets();
       "sync_loss": run_sync_loss();
+      "rlm_restart": run_rlm_restart();
+      "channel_stop": run_channel_stop();
+      "acq_abort": run_acq_abort();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -85,7 +85,10 @@
       "+test=resets",
       "+test=bist",
       "+test=workload",
-      "+test=sync_loss"
+      "+test=sync_loss",
+      "+test=rlm_restart",
+      "+test=channel_stop",
+      "+test=acq_abort"
     ]
   },
   "spec": "doc/specification.rst",
