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

  logic        pair_valid;
  logic        best_valid;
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
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      pair_valid <= result_valid && enable;
      best_valid <= pair_valid;
    end
  end

  assign busy = pair_valid || best_valid;

  // PAIRS
  // The grid holds a written word on its result port for several cycles, so
  // the pairs are compared straight from it. The higher entry of a pair wins
  // only when strictly greater, so ties keep the lower phase.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      pair_addr <= result_addr;
      if (result_values[31:16] > result_values[15:0]) begin
        low_value <= result_values[31:16];
        low_index <= 1'b1;
      end else begin
        low_value <= result_values[15:0];
        low_index <= 1'b0;
      end
      if (result_values[63:48] > result_values[47:32]) begin
        high_value <= result_values[63:48];
        high_index <= 1'b1;
      end else begin
        high_value <= result_values[47:32];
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
