// Code chip store of a tracking channel, with prefetch of the next quarter words.
module track_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        restart,
  input  logic        active,         // channel started, fetches allowed
  input  logic [7:0]  start_quarter,
  input  logic [3:0]  start_offset,
  input  logic [2:0]  sat,
  input  logic        advance,        // prompt moves to the next chip
  input  logic        quarter_end,    // prompt is on the last chip of its quarter
  output logic        ready,
  output logic        late,           // a quarter was taken into use before its fetch returned
  output logic [1:0]  chip_now,       // E1-C, E1-B at the prompt chip
  output logic [1:0]  chip_ahead,     // at the chip after it
  output logic [1:0]  chip_behind,    // at the chip before it
  output logic        code_req,
  output logic [9:0]  code_addr,
  input  logic        code_grant,
  input  logic        code_rvalid,
  input  logic [63:0] code_rdata
);

  typedef enum logic [1:0] {
    FILL,
    ALIGN,
    READY
  } mode_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT
  } fetch_t;

  mode_t       mode;
  fetch_t      fetch_state;
  logic        fetch_code;          // 0 = E1-B, 1 = E1-C
  logic        discard;             // drop the response of a fetch issued before a restart
  logic [7:0]  fetch_quarter;
  logic [3:0]  align_left;
  logic [15:0] current_b;
  logic [15:0] current_c;
  logic [15:0] next_b;
  logic [15:0] next_c;
  logic        next_b_valid;
  logic        next_c_valid;
  logic        behind_b;
  logic        behind_c;
  logic [15:0] fetched_quarter;
  logic        take_next;
  logic        shift_current;

  // SELECTION
  assign fetched_quarter = code_rdata[16*fetch_quarter[1:0] +: 16];
  assign take_next = ((mode == FILL) && next_b_valid && next_c_valid)
                   || ((mode == READY) && advance && quarter_end);
  assign shift_current = ((mode == ALIGN) && (align_left != 4'd0))
                       || ((mode == READY) && advance && !quarter_end);

  assign ready = (mode == READY);
  assign late = (mode == READY) && advance && quarter_end && !(next_b_valid && next_c_valid);

  assign chip_now = {current_c[0], current_b[0]};
  assign chip_ahead = quarter_end ? {next_c[0], next_b[0]} : {current_c[1], current_b[1]};
  assign chip_behind = {behind_c, behind_b};

  assign code_req = (fetch_state == FETCH_REQUEST);
  assign code_addr = {sat, fetch_code, fetch_quarter[7:2]};

  // MODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FILL;
      align_left <= 4'd0;
    end else if (clear || restart) begin
      mode <= FILL;
      align_left <= start_offset;
    end else begin
      case (mode)
        FILL: begin
          if (take_next) begin
            mode <= ALIGN;
          end
        end
        ALIGN: begin
          if (align_left != 4'd0) begin
            align_left <= align_left - 4'd1;
          end else if (next_b_valid && next_c_valid) begin
            mode <= READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CHIP REGISTERS
  always_ff @(posedge clk) begin
    if (take_next) begin
      current_b <= next_b;
      current_c <= next_c;
    end else if (shift_current) begin
      current_b <= {1'b0, current_b[15:1]};
      current_c <= {1'b0, current_c[15:1]};
    end

    if (take_next || shift_current) begin
      behind_b <= current_b[0];
      behind_c <= current_c[0];
    end

    if (code_rvalid && (fetch_state == FETCH_WAIT) && !discard) begin
      if (fetch_code) begin
        next_c <= fetched_quarter;
      end else begin
        next_b <= fetched_quarter;
      end
    end
  end

  // FETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_code <= 1'b0;
      discard <= 1'b0;
      fetch_quarter <= 8'd0;
      next_b_valid <= 1'b0;
      next_c_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (active && !next_b_valid) begin
            fetch_state <= FETCH_REQUEST;
            fetch_code <= 1'b0;
          end else if (active && !next_c_valid) begin
            fetch_state <= FETCH_REQUEST;
            fetch_code <= 1'b1;
          end
        end
        FETCH_REQUEST: begin
          if (code_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        default: begin
          if (code_rvalid) begin
            fetch_state <= FETCH_IDLE;
            discard <= 1'b0;
            if (!discard && fetch_code) begin
              next_c_valid <= 1'b1;
            end else if (!discard) begin
              next_b_valid <= 1'b1;
            end
          end
        end
      endcase

      // A request already raised is held to its grant, and its word is dropped.
      if (clear || restart) begin
        fetch_quarter <= start_quarter;
        next_b_valid <= 1'b0;
        next_c_valid <= 1'b0;
        if ((fetch_state == FETCH_REQUEST) || ((fetch_state == FETCH_WAIT) && !code_rvalid)) begin
          discard <= 1'b1;
        end
      end else if (take_next) begin
        next_b_valid <= 1'b0;
        next_c_valid <= 1'b0;
        fetch_quarter <= fetch_quarter + 8'd1;
      end
    end
  end

endmodule
