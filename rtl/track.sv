// Tracking channel with carrier and code NCOs, E1-B and E1-C replicas and twelve correlators.
module track
  import pipewort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  enable,
  input  logic [2:0]            sat,
  input  logic                  load,
  input  logic [31:0]           carrier_init,
  input  logic [31:0]           code_step_init,
  input  logic [15:0]           code_phase_init,
  output logic [31:0]           status,
  input  logic                  live_valid,
  input  logic [3:0]            live_sample,
  input  logic                  live_epoch,
  input  logic                  live_ok,
  output logic                  code_req,
  output logic [9:0]            code_addr,
  input  logic                  code_grant,
  input  logic                  code_rvalid,
  input  logic [63:0]           code_rdata,
  output logic                  dump_valid,
  input  logic                  dump_taken,
  output logic [DUMP_WIDTH-1:0] dump_data,
  input  logic                  nco_update,
  input  logic [31:0]           nco_carrier_step,
  input  logic [31:0]           nco_code_step
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUN
  } state_t;

  localparam logic [11:0] LAST_CHIP = 12'(CODE_CHIPS - 1);

  state_t      state;
  logic        enable_seen;
  logic        start;
  logic [2:0]  satellite;
  logic [31:0] carrier_base;
  logic [31:0] carrier_step;
  logic [31:0] carrier_phase;
  logic [31:0] code_base;
  logic [31:0] code_step;
  logic [11:0] chip;
  logic [31:0] fraction;
  logic [32:0] fraction_sum;
  logic        take;
  logic        advance;
  logic        quarter_end;
  logic        wrap;
  logic        epoch_pending;           // the next sample starts an epoch
  logic        first_epoch;
  logic        epoch_dropped;
  logic        fresh;
  logic        dump;
  logic        code_ready;
  logic        code_late;
  logic [1:0]  chip_now;
  logic [1:0]  chip_ahead;
  logic [1:0]  chip_behind;
  logic [1:0]  early_chip;
  logic [1:0]  late_chip;
  logic        early_half;
  logic        late_half;
  logic [5:0]  replica;
  logic        overrun;
  logic        sticky_overrun;
  logic        sticky_late;
  logic        sticky_dropped;
  logic [7:0]  dump_count;

  // START AND STOP
  assign start = enable && !clear && (load || !enable_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      state <= IDLE;
    end else begin
      enable_seen <= enable;
      if (clear || !enable) begin
        state <= IDLE;
      end else if (start) begin
        state <= ARMED;
      end else if (take) begin
        state <= RUN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      satellite <= sat;
      carrier_base <= carrier_init;
      code_base <= code_step_init;
    end
  end

  // NCOS
  assign take = live_valid && live_ok
             && ((state == RUN) || ((state == ARMED) && code_ready && live_epoch));
  assign fraction_sum = {1'b0, fraction} + {1'b0, code_step};
  assign advance = take && fraction_sum[32];
  assign quarter_end = (chip[3:0] == 4'd15) || (chip == LAST_CHIP);
  assign wrap = advance && (chip == LAST_CHIP);

  always_ff @(posedge clk) begin
    if (start) begin
      carrier_step <= carrier_init;
      code_step <= code_step_init;
    end else if (nco_update && !clear) begin
      carrier_step <= carrier_base + nco_carrier_step;
      code_step <= code_base + nco_code_step;
    end

    if (start) begin
      carrier_phase <= '0;
      chip <= code_phase_init[13:2];
      fraction <= {code_phase_init[1:0], 30'd0};
    end else if (take) begin
      carrier_phase <= carrier_phase + carrier_step;
      fraction <= fraction_sum[31:0];
      if (wrap) begin
        chip <= 12'd0;
      end else if (advance) begin
        chip <= chip + 12'd1;
      end
    end
  end

  // CODE WORDS
  track_code u_code (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .restart       (start),
    .active        (state != IDLE),
    .start_quarter (code_phase_init[13:6]),
    .start_offset  (code_phase_init[5:2]),
    .sat           (satellite),
    .advance       (advance),
    .quarter_end   (quarter_end),
    .ready         (code_ready),
    .late          (code_late),
    .chip_now      (chip_now),
    .chip_ahead    (chip_ahead),
    .chip_behind   (chip_behind),
    .code_req      (code_req),
    .code_addr     (code_addr),
    .code_grant    (code_grant),
    .code_rvalid   (code_rvalid),
    .code_rdata    (code_rdata)
  );

  // REPLICAS
  assign early_chip = (fraction[31] && fraction[30]) ? chip_ahead : chip_now;
  assign late_chip = (!fraction[31] && !fraction[30]) ? chip_behind : chip_now;
  assign early_half = fraction[31] ^ fraction[30];
  assign late_half = ~(fraction[31] ^ fraction[30]);

  assign replica = {late_chip[1] ^ late_half,
                    chip_now[1] ^ fraction[31],
                    early_chip[1] ^ early_half,
                    late_chip[0] ^ late_half,
                    chip_now[0] ^ fraction[31],
                    early_chip[0] ^ early_half};

  // EPOCHS
  assign fresh = epoch_pending || (state == ARMED);
  assign dump = epoch_pending && !first_epoch && !epoch_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
      first_epoch <= 1'b0;
      epoch_dropped <= 1'b0;
    end else if (clear || start) begin
      epoch_pending <= 1'b0;
      first_epoch <= 1'b1;
      epoch_dropped <= 1'b0;
    end else begin
      if (take) begin
        epoch_pending <= wrap;
      end

      if (take && epoch_pending) begin
        first_epoch <= 1'b0;
      end

      if ((state == RUN) && !live_ok) begin
        epoch_dropped <= 1'b1;
      end else if (take && epoch_pending) begin
        epoch_dropped <= 1'b0;
      end
    end
  end

  track_correlator u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .restart    (start),
    .take       (take),
    .sample     (live_sample),
    .octant     (carrier_phase[31:29]),
    .replica    (replica),
    .fresh      (fresh),
    .dump       (dump),
    .dump_valid (dump_valid),
    .dump_taken (dump_taken && !clear),
    .dump_data  (dump_data),
    .overrun    (overrun)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_overrun <= 1'b0;
      sticky_late <= 1'b0;
      sticky_dropped <= 1'b0;
      dump_count <= 8'd0;
    end else if (clear || start) begin
      sticky_overrun <= 1'b0;
      sticky_late <= 1'b0;
      sticky_dropped <= 1'b0;
      dump_count <= 8'd0;
    end else begin
      if (overrun) begin
        sticky_overrun <= 1'b1;
      end

      if (code_late) begin
        sticky_late <= 1'b1;
      end

      if (take && epoch_pending && epoch_dropped && !first_epoch) begin
        sticky_dropped <= 1'b1;
      end

      if (take && dump) begin
        dump_count <= dump_count + 8'd1;
      end
    end
  end

  // The code position has no reset, so it reads as zero while the channel is idle.
  logic [13:0] position;

  assign position = (state == RUN || state == ARMED) ? {fraction[31:30], chip} : 14'd0;

  assign status = {dump_count,
                   4'd0,
                   sticky_dropped,
                   sticky_late,
                   sticky_overrun,
                   dump_valid,
                   state == RUN,
                   state == ARMED,
                   position};

endmodule
