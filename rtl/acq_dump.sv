// Dump chain readout: magnitude, shift and saturation, packing into grid words.
module acq_dump #(
  parameter int COLUMNS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stop,
  input  logic               start,          // dump registers loaded this cycle
  input  logic [12:0]        start_word,
  input  logic [3:0]         shift,
  output logic               shift_request,
  input  logic               shift_taken,    // column 0 shifts out in this cycle
  input  logic signed [18:0] chain_i,
  input  logic signed [18:0] chain_q,
  output logic               busy,
  output logic               dump_valid,
  input  logic               dump_ready,
  output logic [9:0]         dump_addr,
  output logic [63:0]        dump_values
);

  localparam int WORDS = COLUMNS / 4;
  localparam int GRID_WORDS = 1023;

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    PACK,
    OFFER
  } state_t;

  state_t      state;
  logic [12:0] word;
  logic [3:0]  words_left;
  logic [1:0]  shifts;
  logic [2:0]  packed_count;
  logic        total_valid;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;
  logic [18:0] total;
  logic [18:0] scaled;
  logic [15:0] entry;
  logic        word_done;
  logic        next_word;

  // SEQUENCE
  assign word_done = (state == PACK) && (packed_count == 3'd4);
  assign next_word = (word_done && word >= 13'(GRID_WORDS)) || (dump_valid && dump_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      word       <= '0;
      words_left <= '0;
      shifts     <= '0;
      dump_valid <= 1'b0;
    end else if (stop) begin
      state      <= IDLE;
      dump_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SHIFT;
            word       <= start_word;
            words_left <= 4'(WORDS);
            shifts     <= '0;
          end
        end
        SHIFT: begin
          shifts <= shifts + 2'd1;
          if (shifts == 2'd3) begin
            state <= PACK;
          end
        end
        PACK: begin
          if (word_done && word < 13'(GRID_WORDS)) begin
            state      <= OFFER;
            dump_valid <= 1'b1;
          end
        end
        OFFER: begin
          if (dump_ready) begin
            dump_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (next_word) begin
        word       <= word + 13'd1;
        words_left <= words_left - 4'd1;
        if (words_left == 4'd1) begin
          state <= IDLE;
        end else begin
          state <= SHIFT;
        end
      end
    end
  end

  assign shift_request = (state == SHIFT);
  assign busy          = (state != IDLE);
  assign dump_addr     = word[9:0];

  // MAGNITUDE AND SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid  <= 1'b0;
      packed_count <= '0;
    end else if (stop) begin
      total_valid  <= 1'b0;
      packed_count <= '0;
    end else begin
      total_valid <= shift_taken;
      if (next_word) begin
        packed_count <= '0;
      end else if (total_valid) begin
        packed_count <= packed_count + 3'd1;
      end
    end
  end

  // A pass sum never exceeds 147,312 in magnitude, so 18 bits hold it.
  assign magnitude_i = chain_i[18] ? 18'(-chain_i) : 18'(chain_i);
  assign magnitude_q = chain_q[18] ? 18'(-chain_q) : 18'(chain_q);

  always_ff @(posedge clk) begin
    total <= 19'(magnitude_i) + 19'(magnitude_q);
  end

  // SHIFT, SATURATE AND PACK
  assign scaled = total >> shift;
  assign entry  = (scaled[18:16] != '0) ? 16'hFFFF : scaled[15:0];

  always_ff @(posedge clk) begin
    if (total_valid) begin
      dump_values <= {entry, dump_values[63:16]};
    end
  end

endmodule
