// Carrier wipe-off and the twelve correlators of a tracking channel, with their dump shadow.
module track_correlator
  import pipewort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  restart,
  input  logic                  take,             // a sample enters
  input  logic [3:0]            sample,
  input  logic [2:0]            octant,           // carrier phase bits 31:29
  input  logic [5:0]            replica,          // bit code*3 + tap, 1 stands for -1
  input  logic                  fresh,            // the sample starts an epoch
  input  logic                  dump,             // the epoch that it ends is dumped
  output logic                  dump_valid,
  input  logic                  dump_taken,
  output logic [DUMP_WIDTH-1:0] dump_data,
  output logic                  overrun
);

  localparam int TAPS = 6;          // code x tap per component

  logic [14:0]                  waiting;          // sample, octant, replica, fresh, dump
  logic                         waiting_valid;
  logic [3:0]                   held_sample;
  logic [2:0]                   held_octant;
  logic [5:0]                   held_replica;
  logic                         held_fresh;
  logic                         held_dump;
  logic [2:0]                   phase;            // ring element at the head
  logic                         active;           // a sample is being accumulated
  logic signed [2:0]            i_value;
  logic signed [2:0]            q_value;
  logic signed [2:0]            cos_value;
  logic signed [2:0]            sin_value;
  logic signed [4:0]            i_wiped;
  logic signed [4:0]            q_wiped;
  logic signed [4:0]            i_addend;
  logic signed [4:0]            q_addend;
  logic signed [CORR_WIDTH-1:0] i_head;
  logic signed [CORR_WIDTH-1:0] q_head;
  logic signed [CORR_WIDTH-1:0] ring_i [TAPS];
  logic signed [CORR_WIDTH-1:0] ring_q [TAPS];
  logic signed [CORR_WIDTH-1:0] shadow_i [TAPS];
  logic signed [CORR_WIDTH-1:0] shadow_q [TAPS];
  logic                         begin_sample;
  logic                         load_shadow;

  // SAMPLE HOLD
  // The rings turn every cycle, so a sample waits until element 0 comes to the head and then takes six steps.
  assign begin_sample = waiting_valid && (phase == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      waiting_valid <= 1'b0;
      active <= 1'b0;
    end else if (clear || restart) begin
      phase <= 3'd0;
      waiting_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;

      if (take) begin
        waiting_valid <= 1'b1;
      end else if (begin_sample) begin
        waiting_valid <= 1'b0;
      end

      if (phase == 3'd5) begin
        active <= waiting_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      waiting <= {sample, octant, replica, fresh, dump};
    end

    if (begin_sample) begin
      {held_sample, held_octant, held_replica, held_fresh, held_dump} <= waiting;
    end else if (active) begin
      held_replica <= {held_replica[0], held_replica[5:1]};
    end
  end

  // WIPE-OFF
  assign i_value = held_sample[3] ? (held_sample[2] ? -3'sd3 : -3'sd1) : (held_sample[2] ? 3'sd3 : 3'sd1);
  assign q_value = held_sample[1] ? (held_sample[0] ? -3'sd3 : -3'sd1) : (held_sample[0] ? 3'sd3 : 3'sd1);

  always_comb begin
    case (held_octant)
      3'd0: begin
        cos_value = 3'sd2;
        sin_value = 3'sd1;
      end
      3'd1: begin
        cos_value = 3'sd1;
        sin_value = 3'sd2;
      end
      3'd2: begin
        cos_value = -3'sd1;
        sin_value = 3'sd2;
      end
      3'd3: begin
        cos_value = -3'sd2;
        sin_value = 3'sd1;
      end
      3'd4: begin
        cos_value = -3'sd2;
        sin_value = -3'sd1;
      end
      3'd5: begin
        cos_value = -3'sd1;
        sin_value = -3'sd2;
      end
      3'd6: begin
        cos_value = 3'sd1;
        sin_value = -3'sd2;
      end
      default: begin
        cos_value = 3'sd2;
        sin_value = -3'sd1;
      end
    endcase
  end

  assign i_wiped = 5'(i_value * cos_value) + 5'(q_value * sin_value);
  assign q_wiped = 5'(q_value * cos_value) - 5'(i_value * sin_value);

  // ACCUMULATE
  assign load_shadow = active && (phase == 3'd0) && held_fresh && held_dump;
  assign i_addend = held_replica[0] ? -i_wiped : i_wiped;
  assign q_addend = held_replica[0] ? -q_wiped : q_wiped;
  assign i_head = held_fresh ? '0 : ring_i[0];
  assign q_head = held_fresh ? '0 : ring_q[0];

  always_ff @(posedge clk) begin
    for (int index = 0; index < TAPS - 1; index++) begin
      ring_i[index] <= ring_i[index + 1];
      ring_q[index] <= ring_q[index + 1];
    end

    if (active) begin
      ring_i[TAPS - 1] <= i_head + CORR_WIDTH'(i_addend);
      ring_q[TAPS - 1] <= q_head + CORR_WIDTH'(q_addend);
    end else begin
      ring_i[TAPS - 1] <= ring_i[0];
      ring_q[TAPS - 1] <= ring_q[0];
    end
  end

  // DUMP
  always_ff @(posedge clk) begin
    if (load_shadow) begin
      for (int index = 0; index < TAPS; index++) begin
        shadow_i[index] <= ring_i[index];
        shadow_q[index] <= ring_q[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (clear || restart) begin
      dump_valid <= 1'b0;
    end else if (load_shadow) begin
      dump_valid <= 1'b1;
    end else if (dump_taken) begin
      dump_valid <= 1'b0;
    end
  end

  assign overrun = load_shadow && dump_valid && !dump_taken;

  for (genvar code = 0; code < 2; code++) begin : g_code
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
      assign dump_data[CORR_WIDTH*(code*6 + tap) +: CORR_WIDTH] = shadow_i[code*3 + tap];
      assign dump_data[CORR_WIDTH*(code*6 + 3 + tap) +: CORR_WIDTH] = shadow_q[code*3 + tap];
    end
  end

endmodule
