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
  output logic        busy,

  output logic        residue_write,
  output logic        residue_read,
  output logic [2:0]  residue_channel,
  output logic [23:0] residue_data,
  input  logic        residue_grant,
  input  logic [23:0] residue_rdata
);

  localparam logic [24:0] GENERATOR = 25'h1864CFB;

  typedef enum logic [2:0] {
    IDLE,
    STORE,
    FLUSH,
    FETCH,
    FETCH_WAIT,
    CHECK
  } state_t;

  state_t     state;
  logic [6:0] flush_count;

  // CRC REGISTER
  // The register runs R = R / x + u over the bits, last bit first.
  logic [23:0] crc;
  logic [24:0] crc_reduced;
  logic [23:0] crc_next;
  logic        crc_input;
  logic        crc_shift;
  logic [6:0]  last_protected;

  assign last_protected = trace_odd ? 7'd105 : 7'd113;
  assign crc_shift = (trace_valid & (trace_step <= last_protected)) | (state == FLUSH);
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

  assign residue_data = crc;

  // SAR CAPTURE
  always_ff @(posedge clk) begin
    if (trace_valid & trace_odd & (trace_step == 7'd57)) begin
      sar <= sar_window;
    end
  end

  // PAIRING AND CHECK
  // An even part leaves its residue in DI. An odd part runs 114 more steps with
  // zero input and is compared with the residue read back from DI.
  logic part_kept;
  logic checking;
  logic check_good;
  logic odd_alone;
  logic even_again;
  logic odd_paired;
  logic access_cleared;

  assign part_kept = part_done & ~channel_clear[decode_channel];
  assign odd_alone = part_kept & trace_odd & ~even_pending[decode_channel];
  assign even_again = part_kept & ~trace_odd & even_pending[decode_channel];
  assign odd_paired = part_kept & trace_odd & even_pending[decode_channel];
  assign checking = (state == CHECK) & ~access_cleared;
  assign check_good = crc == residue_rdata;
  assign access_cleared = channel_clear[residue_channel];
  assign residue_write = state == STORE;
  assign residue_read = state == FETCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_count <= 7'd0;
      residue_channel <= 3'd0;
    end else if (clear | ((state != IDLE) & access_cleared)) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (part_kept & ~trace_odd) begin
            residue_channel <= decode_channel;
            state <= STORE;
          end else if (odd_paired) begin
            residue_channel <= decode_channel;
            flush_count <= 7'd113;
            state <= FLUSH;
          end
        end
        STORE: begin
          if (residue_grant) begin
            state <= IDLE;
          end
        end
        FLUSH: begin
          flush_count <= flush_count - 7'd1;
          if (flush_count == 7'd0) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (residue_grant) begin
            state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          state <= CHECK;
        end
        default: begin
          state <= IDLE;
        end
      endcase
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
        event_channel <= residue_channel;
      end else if (part_kept) begin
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
    assign checked_here = checking & (residue_channel == n);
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

  assign busy = (state != IDLE) | event_valid | page_ok | page_crc_fail;

endmodule
