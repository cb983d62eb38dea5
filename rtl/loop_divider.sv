// Serial restoring divider of the loop unit, one quotient bit per cycle.
module loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        wide,           // dividend scaled by 2^10, else by 2^2
  input  logic [19:0] dividend,
  input  logic [20:0] divisor,
  output logic        busy,
  output logic [10:0] quotient        // min(2047, floor(dividend * scale / divisor)), 0 for a zero divisor
);

  logic [19:0] numerator;           // dividend bits still to enter, then zeros
  logic [20:0] denominator;
  logic [20:0] remainder;
  logic [21:0] trial;
  logic [22:0] difference;
  logic [10:0] bits;
  logic        overflow;
  logic [4:0]  count;
  logic        fits;

  // STEP
  assign trial = {remainder, numerator[19]};
  assign difference = {1'b0, trial} - {2'b00, denominator};
  assign fits = !difference[22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (clear) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= wide ? 5'd29 : 5'd21;
    end else if (busy) begin
      if (count == 5'd0) begin
        busy <= 1'b0;
      end else begin
        count <= count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      numerator <= dividend;
      denominator <= divisor;
      remainder <= '0;
      bits <= '0;
      overflow <= 1'b0;
    end else if (busy) begin
      numerator <= {numerator[18:0], 1'b0};
      remainder <= fits ? difference[20:0] : trial[20:0];
      bits <= {bits[9:0], fits};
      overflow <= overflow || bits[10];
    end
  end

  // RESULT
  always_comb begin
    if (denominator == '0) begin
      quotient = '0;
    end else if (overflow) begin
      quotient = '1;
    end else begin
      quotient = bits;
    end
  end

endmodule
