// Short return-link message reassembly and the acknowledgment match.
module message_rlm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  channel_clear,

  input  logic        event_valid,
  input  logic        event_good,
  input  logic [2:0]  event_channel,
  input  logic [21:0] sar,
  input  logic [59:0] beacon_id,
  input  logic [3:0]  ack_code,

  output logic        ack_match,
  output logic [2:0]  ack_channel,
  output logic [11:0] parts,
  output logic [5:0]  matched
);

  logic        sar_start;
  logic        sar_long;
  logic [19:0] sar_data;
  logic [1:0]  received;
  logic        was_matched;
  logic [19:0] expected;
  logic        data_match;
  logic        last_part;
  logic        complete_match;

  assign sar_start = sar[21];
  assign sar_long = sar[20];
  assign sar_data = sar[19:0];
  assign received = parts[2 * event_channel +: 2];
  assign was_matched = matched[event_channel];

  always_comb begin
    case (received)
      2'd1: expected = beacon_id[39:20];
      2'd2: expected = beacon_id[19:0];
      default: expected = beacon_id[59:40];
    endcase
  end

  assign data_match = sar_data == expected;
  assign last_part = event_valid & event_good & ~sar_start & (received == 2'd3);
  assign complete_match = last_part & was_matched & (sar_data[19:16] == ack_code);

  // CHANNEL STATE
  for (genvar n = 0; n < 6; n++) begin : g_channel
    logic wipe;
    logic here;

    assign wipe = clear | channel_clear[n];
    assign here = event_valid & (event_channel == n);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parts[2 * n +: 2] <= 2'd0;
        matched[n] <= 1'b0;
      end else if (wipe) begin
        parts[2 * n +: 2] <= 2'd0;
        matched[n] <= 1'b0;
      end else if (here) begin
        if (!event_good) begin
          parts[2 * n +: 2] <= 2'd0;
        end else if (sar_start) begin
          parts[2 * n +: 2] <= sar_long ? 2'd0 : 2'd1;
          matched[n] <= ~sar_long & data_match;
        end else if (received == 2'd3) begin
          parts[2 * n +: 2] <= 2'd0;
        end else if (received != 2'd0) begin
          parts[2 * n +: 2] <= received + 2'd1;
          matched[n] <= was_matched & data_match;
        end
      end
    end
  end

  // ACKNOWLEDGMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_match <= 1'b0;
      ack_channel <= 3'd0;
    end else begin
      ack_match <= complete_match & ~clear & ~channel_clear[event_channel];
      if (complete_match) begin
        ack_channel <= event_channel;
      end
    end
  end

endmodule
