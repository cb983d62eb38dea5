// SPI target in mode 0 with a level request and acknowledge towards the core.
module spi
  import pipewort_pkg::*;
(
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,
  input  logic        scan_mode,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  // FRAME RESET
  // spi_cs_n resets the target directly, without a synchroniser, because
  // spi_sck runs only inside a frame. Scan mode holds the reset off.
  logic frame_rst_n;

  assign frame_rst_n = ~cs_n | scan_mode;

  // ACKNOWLEDGE SYNCHRONISER
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk   (sck),
    .rst_n (frame_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // FRAME POSITION
  logic [5:0]  count;          // rising edges seen in this frame, 63 wraps to 32
  logic        active;         // a read or write command was received
  logic [31:0] shift;
  logic [31:0] shifted;
  logic [15:0] word_addr;      // address of the word now on the wire
  logic        reading;
  logic        command_edge;
  logic        address_edge;
  logic        load_edge;
  logic        word_edge;
  logic        read_data;
  logic        late;           // the outstanding read word missed its load edge
  logic        fetch;          // the next read word still has to be requested

  assign shifted      = {shift[30:0], mosi};
  assign reading      = active & ~write;
  assign command_edge = (count == 6'd7);
  assign address_edge = (count == 6'd23);
  assign load_edge    = reading & (count[4:0] == 5'd31);
  assign word_edge    = active & write & (count == 6'd55);
  assign read_data    = reading & count[5];

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count <= 6'd0;
    end else if (count == 6'd63) begin
      count <= 6'd32;
    end else begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      active <= 1'b0;
    end else if (command_edge) begin
      active <= (shifted[7:0] == SPI_WRITE) | (shifted[7:0] == SPI_READ);
    end
  end

  // The request fields keep their values after the frame ends, because the
  // core may copy them a few core cycles after spi_cs_n has risen.
  always_ff @(posedge sck) begin
    if (command_edge) begin
      write <= (shifted[7:0] == SPI_WRITE);
    end
  end

  // SHIFT REGISTER
  logic [31:0] read_word;

  assign read_word = (req & ack_sync & ~late) ? rdata : 32'd0;

  always_ff @(posedge sck) begin
    if (load_edge) begin
      shift <= {read_word[30:0], 1'b0};
    end else if (read_data) begin
      shift <= {shift[30:0], 1'b0};
    end else begin
      shift <= shifted;
    end
  end

  always_ff @(posedge sck) begin
    if (address_edge) begin
      word_addr <= shifted[15:0];
    end else if (load_edge | word_edge) begin
      word_addr <= word_addr + 16'd1;
    end
  end

  // MISO
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else if (load_edge) begin
      miso <= read_word[31];
    end else if (read_data) begin
      miso <= shift[31];
    end
  end

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_oe <= 1'b0;
    end else begin
      miso_oe <= 1'b1;
    end
  end

  // REQUEST
  // A read word is requested once the previous handshake has closed, and is
  // taken at its load edge. A word acknowledged after that edge is late: it
  // has been shifted out as zero and its data is dropped when it arrives.
  logic first_fetch;
  logic read_raise;
  logic read_taken;
  logic late_taken;
  logic write_raise;
  logic write_taken;

  assign first_fetch = reading & address_edge;
  assign read_raise  = (first_fetch | fetch) & ~req & ~ack_sync;
  assign read_taken  = load_edge & req & ack_sync & ~late;
  assign late_taken  = req & ack_sync & late;
  assign write_raise = word_edge & ~req & ~ack_sync;
  assign write_taken = active & write & req & ack_sync;

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      req <= 1'b0;
    end else if (read_raise | write_raise) begin
      req <= 1'b1;
    end else if (read_taken | late_taken | write_taken) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      fetch <= 1'b0;
    end else if (read_raise) begin
      fetch <= 1'b0;
    end else if (first_fetch | read_taken | late_taken) begin
      fetch <= 1'b1;
    end
  end

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      late <= 1'b0;
    end else if (late_taken) begin
      late <= 1'b0;
    end else if (load_edge & req & ~ack_sync) begin
      late <= 1'b1;
    end
  end

  always_ff @(posedge sck) begin
    if (first_fetch) begin
      addr <= shifted[15:0];
    end else if (read_raise | write_raise) begin
      addr <= word_addr;
    end
  end

  always_ff @(posedge sck) begin
    if (write_raise) begin
      wdata <= shifted;
    end
  end

endmodule
