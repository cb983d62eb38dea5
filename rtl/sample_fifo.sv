// Eight-entry asynchronous FIFO of decimated samples with Gray pointers.
module sample_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       write_valid,
  input  logic [3:0] write_data,
  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       read_valid,
  output logic [3:0] read_data,
  input  logic       read_pop
);

  logic [3:0] entries [8];

  // WRITE SIDE
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_enable = write_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  // READ SIDE
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;

  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = entries[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_pop & read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONISERS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_write_pointer_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_pointer_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

endmodule
