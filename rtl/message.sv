// Message unit: deinterleaving, Viterbi decoding, page check, subframe store and RLM match.
module message (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [5:0]   channel_clear,
  input  logic [59:0]  beacon_id,
  input  logic [3:0]   ack_code,

  input  logic         symbol_valid,
  output logic         symbol_ready,
  input  logic [2:0]   symbol_channel,
  input  logic [3:0]   symbol_value,
  input  logic         symbol_start,
  input  logic         test_symbol_valid,
  output logic         test_symbol_ready,
  input  logic [2:0]   test_symbol_channel,
  input  logic [3:0]   test_symbol_value,
  input  logic         test_symbol_start,

  output logic [191:0] status,
  output logic         busy,
  output logic         page_ok,
  output logic         page_crc_fail,
  output logic         ack_match,
  output logic [2:0]   ack_channel,

  input  logic         mem_req,
  input  logic [9:0]   mem_addr,
  output logic         mem_ack,
  output logic [31:0]  mem_rdata,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_short_men,
  input  logic         bist_short_wen,
  input  logic         bist_short_ren,
  input  logic [7:0]   bist_short_addr,
  input  logic         bist_short_data,
  output logic [63:0]  bist_rdata_sf,
  output logic [31:0]  bist_rdata_di,
  output logic [63:0]  bist_rdata_vs
);

  // DEINTERLEAVER
  logic [2:0]  decode_channel;
  logic        decode_read;
  logic [4:0]  decode_word;
  logic        decode_grant;
  logic [31:0] decode_data;
  logic        decode_release;
  logic [5:0]  block_full;
  logic [5:0]  filling;
  logic [5:0]  full_0;
  logic [5:0]  full_1;
  logic        symbol_taken;
  logic        intake_busy;
  logic        residue_write;
  logic        residue_read;
  logic [2:0]  residue_channel;
  logic [23:0] residue_data;
  logic        residue_grant;

  message_deinterleave u_deinterleave (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .channel_clear       (channel_clear),
    .symbol_valid        (symbol_valid),
    .symbol_ready        (symbol_ready),
    .symbol_channel      (symbol_channel),
    .symbol_value        (symbol_value),
    .symbol_start        (symbol_start),
    .test_symbol_valid   (test_symbol_valid),
    .test_symbol_ready   (test_symbol_ready),
    .test_symbol_channel (test_symbol_channel),
    .test_symbol_value   (test_symbol_value),
    .test_symbol_start   (test_symbol_start),
    .decode_channel      (decode_channel),
    .decode_read         (decode_read),
    .decode_word         (decode_word),
    .decode_grant        (decode_grant),
    .decode_data         (decode_data),
    .decode_release      (decode_release),
    .block_full          (block_full),
    .residue_write       (residue_write),
    .residue_read        (residue_read),
    .residue_channel     (residue_channel),
    .residue_data        (residue_data),
    .residue_grant       (residue_grant),
    .filling             (filling),
    .full_0              (full_0),
    .full_1              (full_1),
    .taken               (symbol_taken),
    .busy                (intake_busy),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_rdata          (bist_rdata_di)
  );

  // DECODER
  logic       trace_valid;
  logic       trace_bit;
  logic [6:0] trace_step;
  logic       trace_odd;
  logic       part_done;
  logic       decoder_busy;

  message_viterbi u_viterbi (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .channel_clear  (channel_clear),
    .block_full     (block_full),
    .decode_channel (decode_channel),
    .decode_read    (decode_read),
    .decode_word    (decode_word),
    .decode_grant   (decode_grant),
    .decode_data    (decode_data),
    .decode_release (decode_release),
    .trace_valid    (trace_valid),
    .trace_bit      (trace_bit),
    .trace_step     (trace_step),
    .trace_odd      (trace_odd),
    .part_done      (part_done),
    .busy           (decoder_busy),
    .bist_en        (bist_en),
    .bist_men       (bist_short_men),
    .bist_wen       (bist_short_wen),
    .bist_ren       (bist_short_ren),
    .bist_addr      (bist_short_addr),
    .bist_data      (bist_short_data),
    .bist_rdata     (bist_rdata_vs)
  );

  // PAGE CHECK
  logic [21:0] sar_window;
  logic [21:0] sar;
  logic        event_valid;
  logic        event_good;
  logic [2:0]  event_channel;
  logic [5:0]  even_pending;
  logic [47:0] good_counts;
  logic [47:0] bad_counts;
  logic        page_busy;

  message_page u_page (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .channel_clear  (channel_clear),
    .decode_channel (decode_channel),
    .trace_valid    (trace_valid),
    .trace_bit      (trace_bit),
    .trace_step     (trace_step),
    .trace_odd      (trace_odd),
    .part_done      (part_done),
    .sar_window     (sar_window),
    .page_ok        (page_ok),
    .page_crc_fail  (page_crc_fail),
    .event_valid    (event_valid),
    .event_good     (event_good),
    .event_channel  (event_channel),
    .sar            (sar),
    .even_pending   (even_pending),
    .good_counts    (good_counts),
    .bad_counts     (bad_counts),
    .busy           (page_busy),
    .residue_write  (residue_write),
    .residue_read   (residue_read),
    .residue_channel (residue_channel),
    .residue_data   (residue_data),
    .residue_grant  (residue_grant),
    .residue_rdata  (decode_data[23:0])
  );

  // SUBFRAME STORE
  logic [23:0] slot_pages;
  logic [5:0]  slot_buffers;
  logic [5:0]  complete;
  logic        read_busy;

  message_subframe u_subframe (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .channel_clear   (channel_clear),
    .decode_channel  (decode_channel),
    .trace_valid     (trace_valid),
    .trace_bit       (trace_bit),
    .trace_step      (trace_step),
    .trace_odd       (trace_odd),
    .sar_window      (sar_window),
    .advance         (event_valid & event_good),
    .advance_channel (event_channel),
    .mem_req         (mem_req),
    .mem_addr        (mem_addr),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .slot_pages      (slot_pages),
    .slot_buffers    (slot_buffers),
    .complete        (complete),
    .busy            (read_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_rdata      (bist_rdata_sf)
  );

  // SHORT RLM
  logic [11:0] parts;
  logic [5:0]  matched;

  message_rlm u_rlm (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .channel_clear (channel_clear),
    .event_valid   (event_valid),
    .event_good    (event_good),
    .event_channel (event_channel),
    .sar           (sar),
    .beacon_id     (beacon_id),
    .ack_code      (ack_code),
    .ack_match     (ack_match),
    .ack_channel   (ack_channel),
    .parts         (parts),
    .matched       (matched)
  );

  // STATUS
  for (genvar n = 0; n < 6; n++) begin : g_status
    assign status[32 * n +: 32] = {
      3'd0,
      full_1[n],
      full_0[n],
      filling[n],
      even_pending[n],
      matched[n],
      parts[2 * n +: 2],
      complete[n],
      slot_buffers[n],
      slot_pages[4 * n +: 4],
      bad_counts[8 * n +: 8],
      good_counts[8 * n +: 8]
    };
  end

  // BUSY
  // The clock gate takes busy from a register. A symbol taken now counts as
  // work, so that the gate stays open for its DI write in the next cycle.
  logic work;

  assign work = symbol_taken | intake_busy | decoder_busy | page_busy | read_busy | ack_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= work;
    end
  end

endmodule
