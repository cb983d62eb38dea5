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

  logic        scanning;
  logic [1:0]  entry;
  logic [9:0]  word;
  logic [15:0] candidate;

  // ENTRY SCAN
  // The grid holds a written word on its result port until its next add, at
  // least four cycles later, so the four entries are compared one per cycle
  // straight from the port. Entries go in ascending phase order and replace
  // the peak only when strictly greater, so ties keep the lower phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      entry    <= '0;
    end else if (clear) begin
      scanning <= 1'b0;
      entry    <= '0;
    end else if (result_valid && enable) begin
      scanning <= 1'b1;
      entry    <= '0;
    end else if (scanning) begin
      entry <= entry + 2'd1;
      if (entry == 2'd3) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      word <= result_addr;
    end
  end

  assign busy      = scanning;
  assign candidate = result_values[16 * entry +: 16];

  // PEAK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_phase <= '0;
    end else if (clear) begin
      peak_value <= '0;
      peak_phase <= '0;
    end else if (scanning && candidate > peak_value) begin
      peak_value <= candidate;
      peak_phase <= {word, entry};
    end
  end

endmodule
