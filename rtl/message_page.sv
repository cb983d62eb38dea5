// Page pairing, CRC-24Q check in traceback order and the page events.
module message_page (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  channel_clear,

  input  logic [2:0]  decode_channel,
  input  logic        trace_valid,
  input  logic        trace_bit,
  input  logic [6:0]  trace_step,
  input  logic        trace_odd,
  input  logic        part_done,
  input  logic [21:0] sar_window,

  output logic        page_ok,
  output logic        page_crc_fail,
  output logic        event_valid,        // page checked or sequence broken
  output logic        event_good,
  output logic [2:0]  event_channel,
  output logic [21:0] sar,

  output logic [5:0]  even_pending,
  output logic [47:0] good_counts,
  output logic [47:0] bad_counts,
  output logic        busy
);

  localparam logic [24:0] GENERATOR = 25'h1864CFB;

  // CRC REGISTER
  // The register runs R = R / x + u over the bits, last bit first.
  logic [23:0] crc;
  logic [24:0] crc_reduced;
  logic [23:0] crc_next;
  logic        crc_input;
  logic        crc_shift;
  logic [6:0]  last_protected;
  logic        flushing;
  logic [6:0]  flush_count;

  assign last_protected = trace_odd ? 7'd105 : 7'd113;
  assign crc_shift = (trace_valid & (trace_step <= last_protected)) | flushing;
  assign crc_input = trace_valid & trace_bit;
  assign crc_reduced = crc[0] ? ({1'b0, crc} ^ GENERATOR) : {1'b0, crc};
  assign crc_next = crc_reduced[24:1] ^ {23'd0, crc_input};

  always_ff @(posedge clk) begin
    if (trace_valid & (trace_step == 7'd119)) begin
      crc <= 24'd0;
    end else if (crc_shift) begin
      crc <= crc_next;
    end
  end

  // SAR CAPTURE
  always_ff @(posedge clk) begin
    if (trace_valid & trace_odd & (trace_step == 7'd57)) begin
      sar <= sar_window;
    end
  end

  // PAIRING AND CHECK
  logic [23:0] residue [6];
  logic [2:0]  check_channel;
  logic        checking;
  logic        check_good;
  logic        odd_alone;
  logic        even_again;
  logic        check_cleared;

  assign odd_alone = part_done & trace_odd & ~even_pending[decode_channel];
  assign even_again = part_done & ~trace_odd & even_pending[decode_channel];
  assign check_good = crc == residue[check_channel];
  assign check_cleared = channel_clear[check_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_count <= 7'd0;
      checking <= 1'b0;
      check_channel <= 3'd0;
    end else if (clear) begin
      flushing <= 1'b0;
      checking <= 1'b0;
    end else begin
      checking <= flushing & (flush_count == 7'd0) & ~check_cleared;
      if (part_done & trace_odd & even_pending[decode_channel]) begin
        flushing <= 1'b1;
        flush_count <= 7'd113;
        check_channel <= decode_channel;
      end else if (flushing) begin
        flush_count <= flush_count - 7'd1;
        if ((flush_count == 7'd0) | check_cleared) begin
          flushing <= 1'b0;
        end
      end
      if (check_cleared) begin
        checking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_done & ~trace_odd) begin
      residue[decode_channel] <= crc;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_ok <= 1'b0;
      page_crc_fail <= 1'b0;
      event_valid <= 1'b0;
      event_good <= 1'b0;
      event_channel <= 3'd0;
    end else begin
      page_ok <= checking & check_good & ~clear;
      page_crc_fail <= checking & ~check_good & ~clear;
      event_valid <= (checking | odd_alone | even_again) & ~clear;
      event_good <= checking & check_good;
      if (checking) begin
        event_channel <= check_channel;
      end else if (part_done) begin
        event_channel <= decode_channel;
      end
    end
  end

  // CHANNEL STATE
  logic [7:0] good_count [6];
  logic [7:0] bad_count  [6];

  for (genvar n = 0; n < 6; n++) begin : g_channel
    logic wipe;
    logic checked_here;
    logic part_here;

    assign wipe = clear | channel_clear[n];
    assign checked_here = checking & (check_channel == n);
    assign part_here = part_done & (decode_channel == n);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_pending[n] <= 1'b0;
        good_count[n] <= 8'd0;
        bad_count[n] <= 8'd0;
      end else if (wipe) begin
        even_pending[n] <= 1'b0;
        good_count[n] <= 8'd0;
        bad_count[n] <= 8'd0;
      end else begin
        if (part_here) begin
          even_pending[n] <= ~trace_odd;
        end
        if (checked_here & check_good) begin
          good_count[n] <= good_count[n] + 8'd1;
        end
        if (checked_here & ~check_good & (bad_count[n] != 8'hFF)) begin
          bad_count[n] <= bad_count[n] + 8'd1;
        end
      end
    end

    assign good_counts[8 * n +: 8] = good_count[n];
    assign bad_counts[8 * n +: 8] = bad_count[n];
  end

  assign busy = flushing | checking | event_valid | page_ok | page_crc_fail;

endmodule
