// Subframe store SF: page data from traceback, slot pointers and the host read port.
module message_subframe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  channel_clear,

  input  logic [2:0]  decode_channel,
  input  logic        trace_valid,
  input  logic        trace_bit,
  input  logic [6:0]  trace_step,
  input  logic        trace_odd,
  output logic [21:0] sar_window,

  input  logic        advance,
  input  logic [2:0]  advance_channel,

  input  logic        mem_req,
  input  logic [9:0]  mem_addr,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  output logic [23:0] slot_pages,
  output logic [5:0]  slot_buffers,
  output logic [5:0]  complete,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_rdata
);

  // BIT COLLECTION
  // Traceback delivers the last bit first, so the newest bit enters at the top.
  logic [63:0] collected;

  always_ff @(posedge clk) begin
    if (trace_valid) begin
      collected <= {trace_bit, collected[63:1]};
    end
  end

  assign sar_window = collected[63:42];

  // SLOT POINTERS
  logic [3:0] slot_page [6];

  for (genvar n = 0; n < 6; n++) begin : g_channel
    logic wipe;
    logic advance_here;

    assign wipe = clear | channel_clear[n];
    assign advance_here = advance & (advance_channel == n);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_page[n] <= 4'd0;
        slot_buffers[n] <= 1'b0;
        complete[n] <= 1'b0;
      end else if (wipe) begin
        slot_page[n] <= 4'd0;
        slot_buffers[n] <= 1'b0;
        complete[n] <= 1'b0;
      end else if (advance_here) begin
        if (slot_page[n] == 4'd14) begin
          slot_page[n] <= 4'd0;
          slot_buffers[n] <= ~slot_buffers[n];
          complete[n] <= 1'b1;
        end else begin
          slot_page[n] <= slot_page[n] + 4'd1;
        end
      end
    end

    assign slot_pages[4 * n +: 4] = slot_page[n];
  end

  // DECODER WRITES
  logic        write_upper;
  logic        write_last;
  logic        decoder_write;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_upper = trace_valid & ~trace_odd & (trace_step == 7'd65);
  assign write_last = trace_valid & (trace_step == 7'd1);
  assign decoder_write = write_upper | write_last;
  assign write_address = {decode_channel, slot_buffers[decode_channel], slot_page[decode_channel], write_upper | trace_odd};
  assign write_data = {collected[31:16], (trace_odd ? collected[63:48] : collected[15:0]), collected[63:32]};

  always_comb begin
    if (write_upper) begin
      write_mask = 64'hFFFF_0000_FFFF_FFFF;
    end else if (trace_odd) begin
      write_mask = 64'h0000_FFFF_0000_0000;
    end else begin
      write_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    end
  end

  // HOST READS
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_ACK
  } read_state_t;

  read_state_t read_state;
  logic        read_issue;
  logic        read_high;
  logic [63:0] memory_data;

  assign read_issue = (read_state == READ_IDLE) & mem_req & ~decoder_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_high <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_WAIT;
            read_high <= mem_addr[0];
          end
        end
        READ_WAIT: begin
          read_state <= READ_ACK;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  assign mem_ack = read_state == READ_ACK;
  assign mem_rdata = read_high ? memory_data[63:32] : memory_data[31:0];

  // SF PORT
  sram_512x64 u_sram (
    .clk       (clk),
    .men       ((decoder_write | read_issue) & ~bist_en),
    .wen       (decoder_write),
    .ren       (~decoder_write),
    .addr      (decoder_write ? write_address : mem_addr[9:1]),
    .din       (write_data),
    .bm        (write_mask),
    .dout      (memory_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata = memory_data;

  assign busy = read_state != READ_IDLE;

endmodule
