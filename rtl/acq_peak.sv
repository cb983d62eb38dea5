// Peak detector over the grid words written in the last fill of a search.
module acq_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,          // start of a search or engine clear
  input  logic        enable,         // last fill
  input  logic        result_valid,
  input  logic [9:0]  result_addr,
  input  logic [63:0] result_values,
  output logic        busy,
  output logic [15:0] peak_value,
  output logic [11:0] peak_phase
);

  logic        word_valid;
  logic        pair_valid;
  logic        best_valid;
  logic [9:0]  word_addr;
  logic [63:0] word_values;
  logic [9:0]  pair_addr;
  logic [15:0] low_value;
  logic        low_index;
  logic [15:0] high_value;
  logic        high_index;
  logic [15:0] best_value;
  logic [11:0] best_phase;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      word_valid <= result_valid && enable;
      pair_valid <= word_valid;
      best_valid <= pair_valid;
    end
  end

  assign busy = word_valid || pair_valid || best_valid;

  // WORD CAPTURE
  always_ff @(posedge clk) begin
    if (result_valid) begin
      word_addr   <= result_addr;
      word_values <= result_values;
    end
  end

  // PAIRS
  // The higher entry of a pair wins only when strictly greater, so ties keep
  // the lower phase.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      pair_addr <= word_addr;
      if (word_values[31:16] > word_values[15:0]) begin
        low_value <= word_values[31:16];
        low_index <= 1'b1;
      end else begin
        low_value <= word_values[15:0];
        low_index <= 1'b0;
      end
      if (word_values[63:48] > word_values[47:32]) begin
        high_value <= word_values[63:48];
        high_index <= 1'b1;
      end else begin
        high_value <= word_values[47:32];
        high_index <= 1'b0;
      end
    end
  end

  // WORD BEST
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (high_value > low_value) begin
        best_value <= high_value;
        best_phase <= {pair_addr, 1'b1, high_index};
      end else begin
        best_value <= low_value;
        best_phase <= {pair_addr, 1'b0, low_index};
      end
    end
  end

  // PEAK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_phase <= '0;
    end else if (clear) begin
      peak_value <= '0;
      peak_phase <= '0;
    end else if (best_valid && best_value > peak_value) begin
      peak_value <= best_value;
      peak_phase <= best_phase;
    end
  end

endmodule
