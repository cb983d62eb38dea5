// Front-end sample input, 4:1 decimation and the crossing into the core clock.
module sample_port (
  input  logic       sample_clk,
  input  logic       sample_rst_n,
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,
  input  logic       core_clk,
  input  logic       core_read_rst_n,
  output logic       fifo_valid,
  output logic [3:0] fifo_data,
  input  logic       fifo_pop,
  output logic       stream_valid
);

  // INPUT REGISTERS
  logic [1:0] input_i;
  logic [1:0] input_q;
  logic       running;        // reset-done of the sample domain

  always_ff @(posedge sample_clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // COMPONENT VALUES
  logic signed [4:0] value_i;
  logic signed [4:0] value_q;

  always_comb begin
    case (input_i)
      2'b00:   value_i = 5'sd1;
      2'b01:   value_i = 5'sd3;
      2'b10:   value_i = -5'sd1;
      default: value_i = -5'sd3;
    endcase
  end

  always_comb begin
    case (input_q)
      2'b00:   value_q = 5'sd1;
      2'b01:   value_q = 5'sd3;
      2'b10:   value_q = -5'sd1;
      default: value_q = -5'sd3;
    endcase
  end

  // DECIMATION
  logic [1:0]        phase;
  logic signed [4:0] partial_i;
  logic signed [4:0] partial_q;
  logic signed [4:0] sum_i;
  logic signed [4:0] sum_q;
  logic              decimated_valid;
  logic [3:0]        decimated;

  assign sum_i = partial_i + value_i;
  assign sum_q = partial_q + value_q;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      phase <= 2'd0;
    end else if (running) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (phase == 2'd0) begin
      partial_i <= value_i;
      partial_q <= value_q;
    end else begin
      partial_i <= sum_i;
      partial_q <= sum_q;
    end
  end

  // A zero sum takes the sign of the last input, which keeps the output free of bias.
  assign decimated[3] = sum_i[4] | ((sum_i == 5'sd0) & input_i[1]);
  assign decimated[2] = (sum_i >= 5'sd6) | (sum_i <= -5'sd6);
  assign decimated[1] = sum_q[4] | ((sum_q == 5'sd0) & input_q[1]);
  assign decimated[0] = (sum_q >= 5'sd6) | (sum_q <= -5'sd6);

  assign decimated_valid = (phase == 2'd3);

  // CROSSING
  sample_fifo u_fifo (
    .write_clk    (sample_clk),
    .write_rst_n  (sample_rst_n),
    .write_valid  (decimated_valid),
    .write_data   (decimated),
    .read_clk     (core_clk),
    .read_rst_n   (core_read_rst_n),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data),
    .read_pop     (fifo_pop)
  );

  sync_2ff u_running_sync (
    .clk   (core_clk),
    .rst_n (core_read_rst_n),
    .d     (running),
    .q     (stream_valid)
  );

endmodule
