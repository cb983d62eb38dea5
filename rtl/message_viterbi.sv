// Serial Viterbi decoder for one half-page, with survivors and metrics in VS.
module message_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  channel_clear,

  input  logic [5:0]  block_full,
  output logic [2:0]  decode_channel,
  output logic        decode_read,
  output logic [4:0]  decode_word,
  input  logic        decode_grant,
  input  logic [31:0] decode_data,
  output logic        decode_release,

  output logic        trace_valid,
  output logic        trace_bit,
  output logic [6:0]  trace_step,
  output logic        trace_odd,
  output logic        part_done,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    DATA_WAIT,
    BRANCH,
    GROUP,
    TRACE
  } state_t;

  state_t      state;
  logic [2:0]  scan;
  logic [6:0]  step;
  logic [1:0]  group;
  logic [4:0]  cycle;
  logic [63:0] survivor_data;

  logic        abort;
  logic        start;
  logic [2:0]  scan_next;
  logic        group_end;
  logic        last_group;
  logic        last_step;
  logic        butterfly;
  logic        write_low;
  logic        write_high;

  assign abort = clear | ((state != IDLE) & channel_clear[decode_channel]);
  assign start = (state == IDLE) & block_full[scan] & ~channel_clear[scan];
  assign scan_next = (scan == 3'd5) ? 3'd0 : scan + 3'd1;
  assign group_end = (state == GROUP) & (cycle == 5'd20);
  assign last_group = group == 2'd3;
  assign last_step = step == 7'd119;
  // A group reads old word 2g at cycle 0 and 2g+1 at cycle 9. Each butterfly
  // is computed in one cycle and its two new metrics are written in the next
  // two, the second write sharing a cycle with the next butterfly.
  assign butterfly = (state == GROUP) & (cycle[0] ? ((cycle >= 5'd11) & (cycle <= 5'd17)) : ((cycle >= 5'd2) & (cycle <= 5'd8)));
  assign write_low = (state == GROUP) & (cycle[0] ? ((cycle >= 5'd3) & (cycle <= 5'd7)) : ((cycle >= 5'd10) & (cycle <= 5'd18)));
  assign write_high = (state == GROUP) & (cycle[0] ? ((cycle >= 5'd11) & (cycle <= 5'd19)) : ((cycle >= 5'd4) & (cycle <= 5'd8)));

  assign decode_read = state == FETCH;
  assign decode_word = step[6:2];
  assign decode_release = group_end & last_group & last_step;

  // TRACEBACK CONTROL
  logic       pass;
  logic       issuing;
  logic [6:0] read_step;
  logic [1:0] returning;
  logic [5:0] path;
  logic       pass_end;

  assign pass_end = returning[1] & (trace_step == 7'd0);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan <= 3'd0;
      decode_channel <= 3'd0;
      step <= 7'd0;
      group <= 2'd0;
      cycle <= 5'd0;
    end else if (abort) begin
      state <= IDLE;
      if (clear) begin
        scan <= 3'd0;
      end
    end else begin
      case (state)
        IDLE: begin
          scan <= scan_next;
          if (start) begin
            decode_channel <= scan;
            step <= 7'd0;
            state <= FETCH;
          end
        end
        FETCH: begin
          if (decode_grant) begin
            state <= DATA_WAIT;
          end
        end
        DATA_WAIT: begin
          state <= BRANCH;
        end
        BRANCH: begin
          group <= 2'd0;
          cycle <= 5'd0;
          state <= GROUP;
        end
        GROUP: begin
          cycle <= cycle + 5'd1;
          if (group_end) begin
            cycle <= 5'd0;
            group <= group + 2'd1;
            if (last_group) begin
              step <= step + 7'd1;
              state <= last_step ? TRACE : FETCH;
            end
          end
        end
        TRACE: begin
          if (pass_end & pass) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BRANCH METRICS
  logic [7:0] symbol_pair;
  logic [3:0] first_symbol;
  logic [3:0] second_symbol;
  logic [2:0] first_magnitude;
  logic [2:0] second_magnitude;
  logic [2:0] first_cost_0;        // cost of hypothesis 0 for the G1 symbol
  logic [2:0] first_cost_1;
  logic [2:0] second_cost_0;       // cost of G2 = 0, so of a received 1
  logic [2:0] second_cost_1;
  logic [3:0] branch_metric [4];   // indexed by {G1, G2}

  assign symbol_pair = decode_data[8 * step[1:0] +: 8];
  assign first_symbol = symbol_pair[3:0];
  assign second_symbol = symbol_pair[7:4];

  function automatic logic [2:0] magnitude(input logic [3:0] value);
    logic [2:0] result;
    if (!value[3]) begin
      result = value[2:0];
    end else if (value[2:0] == 3'd0) begin
      result = 3'd7;
    end else begin
      result = ~value[2:0] + 3'd1;
    end
    return result;
  endfunction

  assign first_magnitude = magnitude(first_symbol);
  assign second_magnitude = magnitude(second_symbol);
  assign first_cost_0 = first_symbol[3] ? first_magnitude : 3'd0;
  assign first_cost_1 = first_symbol[3] ? 3'd0 : first_magnitude;
  assign second_cost_0 = second_symbol[3] ? 3'd0 : second_magnitude;
  assign second_cost_1 = second_symbol[3] ? second_magnitude : 3'd0;

  always_ff @(posedge clk) begin
    if (state == BRANCH) begin
      branch_metric[0] <= first_cost_0 + second_cost_0;
      branch_metric[1] <= first_cost_0 + second_cost_1;
      branch_metric[2] <= first_cost_1 + second_cost_0;
      branch_metric[3] <= first_cost_1 + second_cost_1;
    end
  end

  // ADD COMPARE SELECT
  logic [2:0]  butterfly_index;
  logic [4:0]  low_state;
  logic [1:0]  pair_index;
  logic [15:0] pair;
  logic        output_1;
  logic        output_2;
  logic [3:0]  same_metric;        // branch metric of p0 to the low state
  logic [3:0]  other_metric;
  logic [7:0]  metric_0;
  logic [7:0]  metric_1;
  logic [7:0]  low_from_0;
  logic [7:0]  low_from_1;
  logic [7:0]  high_from_0;
  logic [7:0]  high_from_1;
  logic [7:0]  low_difference;
  logic [7:0]  high_difference;
  logic        low_decision;
  logic        high_decision;

  assign butterfly_index = cycle[3:1] - 3'd1;
  assign low_state = {group, butterfly_index};
  assign pair_index = butterfly_index[1:0];
  assign pair = survivor_data[16 * pair_index +: 16];
  assign output_1 = low_state[4] ^ low_state[3] ^ low_state[2];
  assign output_2 = low_state[3] ^ low_state[2] ^ low_state[0];
  assign same_metric = branch_metric[{output_1, output_2}];
  assign other_metric = branch_metric[{~output_1, ~output_2}];

  // Step 0 starts from state 0, so the metrics read from the bank are replaced.
  assign metric_0 = (step == 7'd0) ? ((low_state == 5'd0) ? 8'd0 : 8'd32) : pair[7:0];
  assign metric_1 = (step == 7'd0) ? 8'd32 : pair[15:8];

  assign low_from_0 = metric_0 + {4'd0, same_metric};
  assign low_from_1 = metric_1 + {4'd0, other_metric};
  assign high_from_0 = metric_0 + {4'd0, other_metric};
  assign high_from_1 = metric_1 + {4'd0, same_metric};
  assign low_difference = low_from_1 - low_from_0;
  assign high_difference = high_from_1 - high_from_0;
  assign low_decision = low_difference[7];
  assign high_decision = high_difference[7];

  logic [7:0] low_metric;
  logic [7:0] high_metric;
  logic [2:0] written_index;
  logic [7:0] low_decisions;
  logic [7:0] high_decisions;

  always_ff @(posedge clk) begin
    if (butterfly) begin
      low_metric <= low_decision ? low_from_1 : low_from_0;
      high_metric <= high_decision ? high_from_1 : high_from_0;
      written_index <= butterfly_index;
      low_decisions <= {low_decision, low_decisions[7:1]};
      high_decisions <= {high_decision, high_decisions[7:1]};
    end
  end

  // TRACEBACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      issuing <= 1'b0;
      read_step <= 7'd0;
      returning <= 2'b00;
      trace_step <= 7'd0;
      path <= 6'd0;
      trace_odd <= 1'b0;
      part_done <= 1'b0;
    end else if (abort) begin
      issuing <= 1'b0;
      returning <= 2'b00;
      part_done <= 1'b0;
    end else begin
      part_done <= (state == TRACE) & pass_end & pass;
      returning <= {returning[0], issuing};
      if (issuing) begin
        read_step <= read_step - 7'd1;
        if (read_step == 7'd0) begin
          issuing <= 1'b0;
        end
      end
      if (returning[1]) begin
        path <= {path[4:0], survivor_data[path]};
        trace_step <= trace_step - 7'd1;
      end
      if ((decode_release) | (pass_end & ~pass)) begin
        pass <= ~decode_release;
        issuing <= 1'b1;
        read_step <= 7'd119;
        trace_step <= 7'd119;
        path <= 6'd0;
      end
      if (pass_end & ~pass) begin
        trace_odd <= path[5];
      end
    end
  end

  assign trace_valid = (state == TRACE) & returning[1] & pass;
  assign trace_bit = path[5];

  // VS PORT
  logic        memory_access;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;
  logic        bank;

  assign bank = step[0];

  always_comb begin
    memory_access = 1'b0;
    memory_write = 1'b0;
    memory_address = {1'b0, read_step};
    memory_data = {8{low_metric}};
    memory_mask = 64'hFF << {written_index, 3'b000};
    if (state == TRACE) begin
      memory_access = issuing;
    end else if (write_low) begin
      memory_access = 1'b1;
      memory_write = 1'b1;
      memory_address = {4'b1111, ~bank, 1'b0, group};
    end else if (write_high) begin
      memory_access = 1'b1;
      memory_write = 1'b1;
      memory_address = {4'b1111, ~bank, 1'b1, group};
      memory_data = {8{high_metric}};
    end else if (state == GROUP) begin
      case (cycle)
        5'd0: begin
          memory_access = 1'b1;
          memory_address = {4'b1111, bank, group, 1'b0};
        end
        5'd9: begin
          memory_access = 1'b1;
          memory_address = {4'b1111, bank, group, 1'b1};
        end
        5'd20: begin
          memory_access = 1'b1;
          memory_write = 1'b1;
          memory_address = {1'b0, step};
          memory_data = {{4{high_decisions}}, {4{low_decisions}}};
          memory_mask = 64'h0000_00FF_0000_00FF << {group, 3'b000};
        end
        default: begin
          memory_access = 1'b0;
        end
      endcase
    end
  end

  sram_256x64 u_sram (
    .clk       (clk),
    .men       (memory_access & ~bist_en),
    .wen       (memory_write),
    .ren       (~memory_write),
    .addr      (memory_address),
    .din       (memory_data),
    .bm        (memory_mask),
    .dout      (survivor_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata = survivor_data;

  assign busy = (state != IDLE) | part_done;

endmodule
