// Lock detector, CS25 sync and page sync rules of one loop update.
module loop_sync (
  input  logic signed [11:0] phase_error,
  input  logic               pilot_negative,
  input  logic               data_negative,
  input  logic [3:0]         lock_count,
  input  logic               locked,
  input  logic [24:0]        cs_history,
  input  logic               cs_sync,
  input  logic               cs_polarity,
  input  logic [4:0]         cs_position,
  input  logic [1:0]         cs_misses,
  input  logic [9:0]         page_history,
  input  logic [1:0]         page_state,
  input  logic               page_polarity,
  input  logic [7:0]         page_count,
  input  logic               page_miss,
  output logic [3:0]         next_lock_count,
  output logic               next_locked,
  output logic [24:0]        next_cs_history,
  output logic               next_cs_sync,
  output logic               next_cs_polarity,
  output logic [4:0]         next_cs_position,
  output logic [1:0]         next_cs_misses,
  output logic [9:0]         next_page_history,
  output logic [1:0]         next_page_state,
  output logic               next_page_polarity,
  output logic [7:0]         next_page_count,
  output logic               next_page_miss,
  output logic               gained,
  output logic               lost,
  output logic               page_lost,
  output logic               emit,
  output logic               first_symbol
);

  localparam logic [24:0] CS25 = 25'b0011100000001010110110010;
  localparam logic [9:0]  PATTERN = 10'b0101100000;
  localparam logic [1:0]  PAGE_SEARCH = 2'd0;
  localparam logic [1:0]  PAGE_CONFIRM = 2'd1;
  localparam logic [1:0]  PAGE_SYNC = 2'd2;

  logic       agree;
  logic       cs_expected;
  logic       cs_mismatch;
  logic [2:0] cs_miss_total;
  logic       cs_gained;
  logic       cs_lost;
  logic [7:0] count_step;
  logic       pattern_due;
  logic       pattern_seen;
  logic       page_gained;

  // LOCK DETECTOR
  assign agree = (phase_error > -12'sd256) && (phase_error < 12'sd256);

  always_comb begin
    if (agree) begin
      next_lock_count = (lock_count == 4'd15) ? 4'd15 : lock_count + 4'd1;
    end else begin
      next_lock_count = (lock_count == 4'd0) ? 4'd0 : lock_count - 4'd1;
    end

    if (next_lock_count >= 4'd8) begin
      next_locked = 1'b1;
    end else if (next_lock_count == 4'd0) begin
      next_locked = 1'b0;
    end else begin
      next_locked = locked;
    end
  end

  // CS25 SYNC
  assign next_cs_history = {cs_history[23:0], pilot_negative};
  assign cs_expected = CS25[5'd24 - cs_position] ^ cs_polarity;
  assign cs_mismatch = pilot_negative ^ cs_expected;
  assign cs_miss_total = ((cs_position == 5'd0) ? 3'd0 : {1'b0, cs_misses}) + {2'b00, cs_mismatch};
  assign cs_gained = !cs_sync && ((next_cs_history == CS25) || (next_cs_history == ~CS25));
  assign cs_lost = cs_sync && (cs_miss_total == 3'd4);

  always_comb begin
    next_cs_sync = cs_sync;
    next_cs_polarity = cs_polarity;
    next_cs_position = cs_position;
    next_cs_misses = cs_misses;
    if (cs_gained) begin
      next_cs_sync = 1'b1;
      next_cs_polarity = (next_cs_history != CS25);
      next_cs_position = 5'd0;
      next_cs_misses = 2'd0;
    end else if (cs_lost) begin
      next_cs_sync = 1'b0;
      next_cs_position = 5'd0;
      next_cs_misses = 2'd0;
    end else if (cs_sync) begin
      next_cs_position = (cs_position == 5'd24) ? 5'd0 : cs_position + 5'd1;
      next_cs_misses = cs_miss_total[1:0];
    end
  end

  // PAGE SYNC
  assign next_page_history = {page_history[8:0], data_negative};
  assign count_step = page_count + 8'd1;
  assign pattern_due = (count_step == 8'd250);
  assign pattern_seen = ((next_page_history ^ {10{page_polarity}}) == PATTERN);
  assign page_gained = (page_state == PAGE_CONFIRM) && pattern_due && pattern_seen;
  assign page_lost = (page_state == PAGE_SYNC) && pattern_due && !pattern_seen && page_miss;
  assign emit = (page_state == PAGE_SYNC) && (count_step <= 8'd240);
  assign first_symbol = (count_step == 8'd1);

  always_comb begin
    next_page_state = page_state;
    next_page_polarity = page_polarity;
    next_page_count = count_step;
    next_page_miss = page_miss;
    case (page_state)
      PAGE_SEARCH: begin
        next_page_count = 8'd0;
        if (next_page_history == PATTERN) begin
          next_page_state = PAGE_CONFIRM;
          next_page_polarity = 1'b0;
        end else if (next_page_history == ~PATTERN) begin
          next_page_state = PAGE_CONFIRM;
          next_page_polarity = 1'b1;
        end
      end
      PAGE_CONFIRM: begin
        if (pattern_due) begin
          next_page_count = 8'd0;
          next_page_miss = 1'b0;
          next_page_state = pattern_seen ? PAGE_SYNC : PAGE_SEARCH;
        end
      end
      default: begin
        if (pattern_due) begin
          next_page_count = 8'd0;
          next_page_miss = !pattern_seen;
        end
      end
    endcase
  end

  // EVENTS
  assign gained = cs_gained || page_gained;
  assign lost = cs_lost || page_lost;

endmodule
