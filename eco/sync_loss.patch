diff -ru a/rtl/message.sv b/rtl/message.sv
--- a/rtl/message.sv
+++ b/rtl/message.sv
@@ -4,6 +4,8 @@
   input  logic         rst_n,
   input  logic         clear,
   input  logic [5:0]   channel_clear,
+  input  logic         sync_lost,
+  input  logic [2:0]   sync_channel,
   input  logic [59:0]  beacon_id,
   input  logic [3:0]   ack_code,
 
@@ -46,6 +48,19 @@
   output logic [63:0]  bist_rdata_vs
 );
 
+  // CHANNEL CLEAR
+  // A loss of page or secondary-code sync in the loop unit clears the
+  // channel's message state for one cycle, as a channel reset does, so that
+  // no RLM part or partial block survives into the next page sequence.
+  logic [5:0] sync_clear;
+  logic [5:0] channel_wipe;
+
+  for (genvar n = 0; n < 6; n++) begin : g_sync_clear
+    assign sync_clear[n] = sync_lost & (sync_channel == 3'(n));
+  end
+
+  assign channel_wipe = channel_clear | sync_clear;
+
   // DEINTERLEAVER
   logic [2:0]  decode_channel;
   logic        decode_read;
@@ -69,7 +84,7 @@
     .clk                 (clk),
     .rst_n               (rst_n),
     .clear               (clear),
-    .channel_clear       (channel_clear),
+    .channel_clear       (channel_wipe),
     .symbol_valid        (symbol_valid),
     .symbol_ready        (symbol_ready),
     .symbol_channel      (symbol_channel),
@@ -118,7 +133,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (clear),
-    .channel_clear  (channel_clear),
+    .channel_clear  (channel_wipe),
     .block_full     (block_full),
     .decode_channel (decode_channel),
     .decode_read    (decode_read),
@@ -156,7 +171,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (clear),
-    .channel_clear  (channel_clear),
+    .channel_clear  (channel_wipe),
     .decode_channel (decode_channel),
     .trace_valid    (trace_valid),
     .trace_bit      (trace_bit),
@@ -192,7 +207,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .clear           (clear),
-    .channel_clear   (channel_clear),
+    .channel_clear   (channel_wipe),
     .decode_channel  (decode_channel),
     .trace_valid     (trace_valid),
     .trace_bit       (trace_bit),
@@ -226,7 +241,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .clear         (clear),
-    .channel_clear (channel_clear),
+    .channel_clear (channel_wipe),
     .event_valid   (event_valid),
     .event_good    (event_good),
     .event_channel (event_channel),
diff -ru a/rtl/pipewort_core.sv b/rtl/pipewort_core.sv
--- a/rtl/pipewort_core.sv
+++ b/rtl/pipewort_core.sv
@@ -498,6 +498,8 @@
     .rst_n             (core_rst_n),
     .clear             (message_clear),
     .channel_clear     (message_channel_clear),
+    .sync_lost         (loop_sync_lost),
+    .sync_channel      (symbol_channel),
     .beacon_id         (beacon_id),
     .ack_code          (ack_code),
     .symbol_valid      (symbol_valid),
@@ -669,6 +671,7 @@
     .loop_busy         (loop_busy),
     .loop_sync_gained  (loop_sync_gained),
     .loop_sync_lost    (loop_sync_lost),
+    .loop_sync_channel (symbol_channel),
     .test_dump_valid   (test_dump_valid),
     .test_dump_taken   (test_dump_taken),
     .test_dump_data    (test_dump_data),
diff -ru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -54,6 +54,7 @@
   input  logic                  loop_busy,
   input  logic                  loop_sync_gained,
   input  logic                  loop_sync_lost,
+  input  logic [2:0]            loop_sync_channel,
   output logic [5:0]            test_dump_valid,
   input  logic [5:0]            test_dump_taken,
   output logic [DUMP_WIDTH-1:0] test_dump_data,
@@ -696,7 +697,16 @@
   // TEST SYMBOL
   logic symbol_cancel;
 
-  assign symbol_cancel = message_clear | message_channel_clear[test_symbol_channel];
+  // From release 1.1 a loss of sync on the pending symbol's channel cancels
+  // it too, as the channel's reset does, since it clears the channel's
+  // message state. Channels 6 and 7 do not exist, and no reset or loss
+  // cancels a symbol for them.
+  logic symbol_channel_known;
+
+  assign symbol_channel_known = test_symbol_channel < 3'd6;
+  assign symbol_cancel = message_clear
+                       | (symbol_channel_known & (message_channel_clear[test_symbol_channel]
+                          | (loop_sync_lost & (loop_sync_channel == test_symbol_channel))));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -820,7 +830,7 @@
   end
 
   assign gate_enable[7] = bist_mode_q | loop_busy | (|dump_valid) | (|test_dump_valid) | loop_clear | (|track_clear);
-  assign gate_enable[8] = bist_mode_q | message_busy | symbol_valid | test_symbol_valid | message_clear | (|message_channel_clear) | subframe_mem_req | subframe_tail;
+  assign gate_enable[8] = bist_mode_q | message_busy | symbol_valid | test_symbol_valid | message_clear | (|message_channel_clear) | loop_sync_lost | subframe_mem_req | subframe_tail;
   assign gate_enable[9] = bist_mode_q | bist_running;
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=message",
       "+test=resets",
       "+test=bist",
-      "+test=workload"
+      "+test=workload",
+      "+test=sync_loss"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/pipewort_tb.sv b/tb/pipewort_tb.sv
--- a/tb/pipewort_tb.sv
+++ b/tb/pipewort_tb.sv
@@ -1297,12 +1297,12 @@
       endcase
     end
 
-    // Loss of page sync clears the loop state except the epochs and raises only
-    // sync_lost. The message unit is not told, so the RLM part counted before it stays.
+    // Loss of page sync clears the loop state except the epochs, raises only
+    // sync_lost and clears the channel's message state with the RLM part.
     expect_loop_status(3, 32'hFFFF_FFFF, 32'(LOOP_PAGE_LAST % 256) << 24, "loop status after the loss of page sync");
     expect_register(REG_IRQ_STATUS, 32'h0000_0030, 32'h0000_0020, "sync_lost after the loss of page sync");
     write_register(REG_IRQ_STATUS, 32'h0000_0030);
-    expect_register(BASE_MESSAGE + 16'd3, 32'hFFFF_FFFF, 32'h0141_0001, "channel 3 message status after the loss of page sync");
+    expect_register(BASE_MESSAGE + 16'd3, 32'hFFFF_FFFF, 32'h0, "channel 3 message status after the loss of page sync");
 
     // Loop state and a half-page in progress for the channel reset below
     for (int d = 1; d <= 10; d++) begin
@@ -1481,6 +1481,155 @@
     expect_spi_error(1'b0, "the late read");
   endtask
 
+  // SYNC LOSS RUN
+  // Channel 3 counts an RLM start page of this beacon from loop symbols and then
+  // loses page sync, which clears its message state. After sync is regained, the
+  // other three pages of that message come as test symbols and must raise no
+  // acknowledgment, and a whole message after them exactly one. A loss of CS25
+  // sync on channel 4 at the end clears that channel alone.
+  localparam int LOSS_CHANNEL = 3;
+  localparam int CS25_CHANNEL = 4;
+  localparam int OTHER_CHANNEL = 5;
+
+  // Page 0 of channel 0's stream in the message vectors fails its CRC, and pages
+  // 1 to 4 are the short RLM for this beacon with the acknowledgment code.
+  task automatic send_vector_page(input int n, input int page);
+    logic [31:0] row;
+    for (int index = 0; index < 480; index++) begin
+      row = message_case[MESSAGE_HEADER + 480 * page + index];
+      spi_words[0] = {23'd0, row[8:0]};
+      fast_write(BASE_TEST_SYMBOL + 16'(n), 1);
+    end
+  endtask
+
+  task automatic start_partial_block(input int n);
+    for (int index = 0; index < 20; index++) begin
+      spi_words[0] = (index == 0) ? 32'h105 : 32'h5;
+      fast_write(BASE_TEST_SYMBOL + 16'(n), 1);
+    end
+  endtask
+
+  task automatic expect_message_all(input logic [31:0] expected [CHANNELS], input string what);
+    for (int n = 0; n < CHANNELS; n++) begin
+      expect_register(BASE_MESSAGE + 16'(n), 32'hFFFF_FFFF, expected[n],
+                      $sformatf("channel %0d message status %s", n, what));
+    end
+  endtask
+
+  task automatic expect_no_ack(input string what);
+    check(host_ack === 1'b0, $sformatf("host_ack high %s", what));
+    expect_register(REG_ACK_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("ACK_STATUS %s", what));
+    expect_register(REG_IRQ_STATUS, 32'h0000_0002, 32'h0, $sformatf("IRQ_STATUS.ack_match %s", what));
+  endtask
+
+  task automatic run_sync_loss();
+    logic [31:0] message_expected [CHANNELS];
+    int page;
+
+    $readmemh("tests/cases/message.hex", message_case);
+    write_period = 20.0;
+    for (int index = 0; index < 12; index++) begin
+      dump_values[index] = 19'h7FFFF;
+    end
+    write_register(REG_BEACON_ID_HI, message_case[0]);
+    write_register(REG_BEACON_ID_LO, message_case[1]);
+    write_register(REG_ACK_CODE, message_case[2]);
+
+    // Start page from loop symbols
+    for (int d = 1; d <= 750; d++) begin
+      sync_dump(LOSS_CHANNEL, d);
+      if (d == 260) begin
+        expect_loop_status(LOSS_CHANNEL, 32'hFFFF_007F, 32'h0400_0013, "page sync after 260 dumps");
+      end
+    end
+    wait_message_idle("after the start page from loop symbols");
+
+    // Partial blocks on channels 3 and 5
+    start_partial_block(LOSS_CHANNEL);
+    start_partial_block(OTHER_CHANNEL);
+    message_expected = '{default: 32'h0};
+    message_expected[LOSS_CHANNEL] = 32'h0541_0001;
+    message_expected[OTHER_CHANNEL] = 32'h0400_0000;
+    expect_message_all(message_expected, "before the loss of page sync");
+    write_register(REG_IRQ_STATUS, 32'hFF);
+
+    // Second missed pattern
+    for (int d = 751; d <= LOOP_PAGE_LAST; d++) begin
+      sync_dump(LOSS_CHANNEL, d);
+    end
+    expect_loop_status(LOSS_CHANNEL, 32'hFFFF_FFFF, 32'(LOOP_PAGE_LAST % 256) << 24,
+                       "loop status after the loss of page sync");
+    expect_register(REG_IRQ_STATUS, 32'h0000_003E, 32'h0000_0020, "events of the loss of page sync");
+    message_expected[LOSS_CHANNEL] = 32'h0;
+    expect_message_all(message_expected, "after the loss of page sync");
+    check(host_ack === 1'b0, "host_ack high after the loss of page sync");
+    write_register(REG_IRQ_STATUS, 32'hFF);
+
+    // Page sync regained
+    for (int d = 1; d <= 260; d++) begin
+      sync_dump(LOSS_CHANNEL, d);
+    end
+    expect_loop_status(LOSS_CHANNEL, 32'hFFFF_007F, (32'((LOOP_PAGE_LAST + 260) % 256) << 24) | 32'h13,
+                       "page sync regained after 260 dumps");
+    expect_register(REG_IRQ_STATUS, 32'h0000_003E, 32'h0000_0010, "events of the regained sync");
+    write_register(REG_IRQ_STATUS, 32'hFF);
+
+    // Rest of the cleared message
+    for (page = 2; page <= 4; page++) begin
+      send_vector_page(LOSS_CHANNEL, page);
+    end
+    wait_message_idle("after the rest of the cleared message");
+    message_expected[LOSS_CHANNEL] = 32'h0003_0003;
+    expect_message_all(message_expected, "after the rest of the cleared message");
+    expect_no_ack("after the rest of the cleared message");
+    write_register(REG_IRQ_STATUS, 32'hFF);
+
+    // Whole message after the loss
+    for (page = 1; page <= 3; page++) begin
+      send_vector_page(LOSS_CHANNEL, page);
+    end
+    wait_message_idle("after three pages of a whole message");
+    message_expected[LOSS_CHANNEL] = 32'h01C6_0006;
+    expect_message_all(message_expected, "after three pages of a whole message");
+    expect_no_ack("after three pages of a whole message");
+    send_vector_page(LOSS_CHANNEL, 4);
+    wait_message_idle("after a whole message");
+    message_expected[LOSS_CHANNEL] = 32'h0107_0007;
+    expect_message_all(message_expected, "after a whole message");
+    check(host_ack === 1'b1, "host_ack low after a whole message");
+    expect_register(REG_ACK_STATUS, 32'hFFFF_FFFF, 32'h0000_0031, "ACK_STATUS after a whole message");
+    expect_register(REG_IRQ_STATUS, 32'h0000_003E, 32'h0000_0006, "events of a whole message");
+
+    // The loss returned the slot pointer to 0, so slots 0 to 2 hold pages 2 to 4
+    // and slots 3 to 6 pages 1 to 4.
+    spi_read(BASE_SUBFRAME + 16'(128 * LOSS_CHANNEL), 28);
+    for (int slot = 0; slot < 7; slot++) begin
+      page = (slot < 3) ? slot + 2 : slot - 2;
+      for (int half = 0; half < 4; half++) begin
+        check_value($sformatf("channel %0d subframe slot %0d word %0d", LOSS_CHANNEL, slot, half),
+                    64'(spi_words[4 * slot + half]), 64'(message_case[16 + 4 * (page - 1) + half]));
+      end
+    end
+
+    // Loss of CS25 sync on channel 4
+    start_partial_block(CS25_CHANNEL);
+    message_expected[CS25_CHANNEL] = 32'h0400_0000;
+    expect_message_all(message_expected, "before the loss of CS25 sync");
+    write_register(REG_IRQ_STATUS, 32'hFF);
+    for (int d = 0; d < 25; d++) begin
+      cs25_dump(CS25_CHANNEL, cs25_chip(d));
+    end
+    for (int d = 0; d < 4; d++) begin
+      cs25_dump(CS25_CHANNEL, ~cs25_chip(d));
+    end
+    expect_loop_status(CS25_CHANNEL, 32'h0000_0006, 32'h0, "CS25 sync after four mismatches");
+    expect_register(REG_IRQ_STATUS, 32'h0000_003E, 32'h0000_0030, "events of CS25 sync gained and lost");
+    message_expected[CS25_CHANNEL] = 32'h0;
+    expect_message_all(message_expected, "after the loss of CS25 sync");
+    check(host_ack === 1'b1, "host_ack low after a loss of sync on another channel");
+    expect_register(REG_ACK_STATUS, 32'hFFFF_FFFF, 32'h0000_0031, "ACK_STATUS after the loss of CS25 sync");
+  endtask
+
   // WORKLOAD RUN
   // Every clock runs at its nominal period. Six channels track while two searches
   // of one and five passes run, and the difference of their times gives the pass
@@ -2162,6 +2311,10 @@
         configure_track_sources();
         watchdog_ns = 20.0e6;
       end
+      "sync_loss": begin
+        sample_period = 61.09;
+        watchdog_ns = 10.0e6;
+      end
       "workload": begin
         sample_period = 61.09;
         watchdog_ns = 20.0e6;
@@ -2182,6 +2335,7 @@
       "workload": run_workload();
       "track": run_track();
       "resets": run_resets();
+      "sync_loss": run_sync_loss();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
