// One correlator column: code taps, sign wipe-off, I and Q sums and its dump register.
module acq_column (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [4:0]  sample_i,
  input  logic signed [4:0]  sample_q,
  input  logic               restart_next, // sample 0 of a pass follows
  input  logic               snapshot,
  input  logic               load,
  input  logic               shift,
  input  logic               code_in,
  output logic               code_out,
  input  logic signed [18:0] chain_i_in,
  input  logic signed [18:0] chain_q_in,
  output logic signed [18:0] chain_i,
  output logic signed [18:0] chain_q
);

  logic               code_tap;
  logic               code_late;
  logic               shadow_tap;
  logic               shadow_late;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic               restart;
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;
  logic signed [18:0] term_i;
  logic signed [18:0] term_q;

  // CODE DELAY LINE
  always_ff @(posedge clk) begin
    if (load) begin
      code_tap  <= shadow_tap;
      code_late <= shadow_late;
    end else begin
      code_tap  <= code_in;
      code_late <= code_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      shadow_tap  <= code_tap;
      shadow_late <= code_late;
    end
  end

  assign code_out = code_late;

  // ACCUMULATE
  // Each column keeps its own copy of the restart, because it gates all 76
  // sum and dump bits and would otherwise stretch across four columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= restart_next;
    end
  end

  // A set code bit negates the sample: invert here and add the carry below.
  assign base_i = restart ? '0 : sum_i;
  assign base_q = restart ? '0 : sum_q;
  assign term_i = 19'(sample_i) ^ {19{code_tap}};
  assign term_q = 19'(sample_q) ^ {19{code_tap}};

  always_ff @(posedge clk) begin
    sum_i <= base_i + term_i + 19'(code_tap);
    sum_q <= base_q + term_q + 19'(code_tap);
  end

  // DUMP CHAIN
  always_ff @(posedge clk) begin
    if (restart) begin
      chain_i <= sum_i;
      chain_q <= sum_q;
    end else if (shift) begin
      chain_i <= chain_i_in;
      chain_q <= chain_q_in;
    end
  end

endmodule
