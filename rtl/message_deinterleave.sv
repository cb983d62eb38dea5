// Soft-symbol intake and the per-channel deinterleaving buffers in DI.
module message_deinterleave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  channel_clear,

  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [2:0]  symbol_channel,
  input  logic [3:0]  symbol_value,
  input  logic        symbol_start,
  input  logic        test_symbol_valid,
  output logic        test_symbol_ready,
  input  logic [2:0]  test_symbol_channel,
  input  logic [3:0]  test_symbol_value,
  input  logic        test_symbol_start,

  input  logic [2:0]  decode_channel,
  input  logic        decode_read,        // held until decode_grant
  input  logic [4:0]  decode_word,
  output logic        decode_grant,
  output logic [31:0] decode_data,
  input  logic        decode_release,
  output logic [5:0]  block_full,         // the buffer next to decode is full

  input  logic        residue_write,      // held until residue_grant
  input  logic        residue_read,
  input  logic [2:0]  residue_channel,
  input  logic [23:0] residue_data,
  output logic        residue_grant,

  output logic [5:0]  filling,
  output logic [5:0]  full_0,
  output logic [5:0]  full_1,
  output logic        taken,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_rdata
);

  logic [2:0] row         [6];
  logic [4:0] column      [6];
  logic [5:0] fill_buffer;
  logic [5:0] decode_buffer;

  // SOURCE SELECT
  logic       source_valid;
  logic [2:0] source_channel;
  logic [3:0] source_value;
  logic       source_start;

  assign source_valid = symbol_valid | test_symbol_valid;
  assign source_channel = symbol_valid ? symbol_channel : test_symbol_channel;
  assign source_value = symbol_valid ? symbol_value : test_symbol_value;
  assign source_start = symbol_valid ? symbol_start : test_symbol_start;

  // ACCEPT
  logic       known_channel;
  logic [2:0] channel;
  logic       held;
  logic       store;
  logic       target_full;
  logic       take;

  assign known_channel = source_channel < 3'd6;
  assign channel = known_channel ? source_channel : 3'd0;
  assign held = known_channel & channel_clear[channel];
  assign store = known_channel & (source_start | filling[channel]);
  assign target_full = fill_buffer[channel] ? full_1[channel] : full_0[channel];
  assign take = source_valid & ~decode_read & ~residue_write & ~residue_read & ~held & ~(store & target_full);

  assign taken = take;
  assign symbol_ready = take & symbol_valid;
  assign test_symbol_ready = take & ~symbol_valid;

  // POSITION IN THE BLOCK
  logic [2:0] write_row;
  logic [4:0] write_column;
  logic       last_symbol;

  assign write_row = source_start ? 3'd0 : row[channel];
  assign write_column = source_start ? 5'd0 : column[channel];
  assign last_symbol = (write_row == 3'd7) & (write_column == 5'd29);

  // CHANNEL STATE
  for (genvar n = 0; n < 6; n++) begin : g_channel
    logic here;
    logic wipe;
    logic complete;
    logic release_here;

    assign here = take & store & (channel == n);
    assign wipe = clear | channel_clear[n];
    assign complete = here & last_symbol;
    assign release_here = decode_release & (decode_channel == n);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling[n] <= 1'b0;
        row[n] <= 3'd0;
        column[n] <= 5'd0;
      end else if (wipe) begin
        filling[n] <= 1'b0;
        row[n] <= 3'd0;
        column[n] <= 5'd0;
      end else if (here) begin
        filling[n] <= ~last_symbol;
        if (write_column == 5'd29) begin
          column[n] <= 5'd0;
          row[n] <= write_row + 3'd1;
        end else begin
          column[n] <= write_column + 5'd1;
          row[n] <= write_row;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_buffer[n] <= 1'b0;
        decode_buffer[n] <= 1'b0;
        full_0[n] <= 1'b0;
        full_1[n] <= 1'b0;
      end else if (wipe) begin
        fill_buffer[n] <= 1'b0;
        decode_buffer[n] <= 1'b0;
        full_0[n] <= 1'b0;
        full_1[n] <= 1'b0;
      end else begin
        if (complete) begin
          fill_buffer[n] <= ~fill_buffer[n];
        end
        if (release_here) begin
          decode_buffer[n] <= ~decode_buffer[n];
        end
        if (complete & ~fill_buffer[n]) begin
          full_0[n] <= 1'b1;
        end else if (release_here & ~decode_buffer[n]) begin
          full_0[n] <= 1'b0;
        end
        if (complete & fill_buffer[n]) begin
          full_1[n] <= 1'b1;
        end else if (release_here & decode_buffer[n]) begin
          full_1[n] <= 1'b0;
        end
      end
    end

    assign block_full[n] = decode_buffer[n] ? full_1[n] : full_0[n];
  end

  // WRITE STAGE
  logic       write_valid;
  logic [8:0] write_address;
  logic [2:0] write_nibble;
  logic [3:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take & store & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= {channel, fill_buffer[channel], write_column};
      write_nibble <= write_row;
      write_value <= source_value;
    end
  end

  // DI PORT
  // Symbol writes come first, then decoder reads, then the CRC residues, which
  // sit in the unused word 30 of each channel's buffer 0.
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] write_mask;
  logic        residue_write_grant;

  assign decode_grant = decode_read & ~write_valid;
  assign residue_grant = (residue_write | residue_read) & ~write_valid & ~decode_read;
  assign residue_write_grant = residue_grant & residue_write;
  assign memory_enable = (write_valid | decode_read | residue_grant) & ~bist_en;
  assign memory_write = write_valid | residue_write_grant;

  always_comb begin
    memory_address = {residue_channel, 6'd30};
    memory_data = {8'd0, residue_data};
    write_mask = 32'h00FF_FFFF;
    if (write_valid) begin
      memory_address = write_address;
      memory_data = {8{write_value}};
      write_mask = 32'hF << {write_nibble, 2'b00};
    end else if (decode_read) begin
      memory_address = {decode_channel, decode_buffer[decode_channel], decode_word};
    end
  end

  sram_512x32 u_sram (
    .clk      (clk),
    .men      (memory_enable),
    .wen      (memory_write),
    .ren      (~memory_write),
    .addr     (memory_address),
    .din      (memory_data),
    .bm       (write_mask),
    .dout     (decode_data),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata = decode_data;

  assign busy = write_valid | (|full_0) | (|full_1);

endmodule
