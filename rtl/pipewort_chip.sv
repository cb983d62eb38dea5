// Pad ring of Pipewort-RLR around its core.
module pipewort_chip (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       sample_clk,
  input  wire [1:0] sample_i,
  input  wire [1:0] sample_q,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  input  wire       test_clk,
  input  wire [1:0] test_mode,
  input  wire       test_scan_en,
  input  wire [3:0] test_scan_in,
  input  wire       test_bist_start,
  output wire       spi_miso,
  output wire       host_irq,
  output wire       host_ack,
  output wire [3:0] test_scan_out,
  output wire       test_bist_done,
  output wire       test_bist_fail
);

  // CORE SIDE OF THE PADS
  logic core_core_clk;
  logic core_rst_n;
  logic core_sample_clk;
  logic [1:0] core_sample_i;
  logic [1:0] core_sample_q;
  logic core_spi_sck;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_test_clk;
  logic [1:0] core_test_mode;
  logic core_test_scan_en;
  logic [3:0] core_test_scan_in;
  logic core_test_bist_start;
  logic core_host_irq;
  logic core_host_ack;
  logic [3:0] core_test_scan_out;
  logic core_test_bist_done;
  logic core_test_bist_fail;
  logic core_spi_miso;
  logic core_spi_miso_oe;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_sample_clk (
    .pad (sample_clk),
    .p2c (core_sample_clk)
  );

  sg13g2_IOPadIn u_pad_sample_i_0 (
    .pad (sample_i[0]),
    .p2c (core_sample_i[0])
  );

  sg13g2_IOPadIn u_pad_sample_i_1 (
    .pad (sample_i[1]),
    .p2c (core_sample_i[1])
  );

  sg13g2_IOPadIn u_pad_sample_q_0 (
    .pad (sample_q[0]),
    .p2c (core_sample_q[0])
  );

  sg13g2_IOPadIn u_pad_sample_q_1 (
    .pad (sample_q[1]),
    .p2c (core_sample_q[1])
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_test_clk (
    .pad (test_clk),
    .p2c (core_test_clk)
  );

  sg13g2_IOPadIn u_pad_test_mode_0 (
    .pad (test_mode[0]),
    .p2c (core_test_mode[0])
  );

  sg13g2_IOPadIn u_pad_test_mode_1 (
    .pad (test_mode[1]),
    .p2c (core_test_mode[1])
  );

  sg13g2_IOPadIn u_pad_test_scan_en (
    .pad (test_scan_en),
    .p2c (core_test_scan_en)
  );

  sg13g2_IOPadIn u_pad_test_scan_in_0 (
    .pad (test_scan_in[0]),
    .p2c (core_test_scan_in[0])
  );

  sg13g2_IOPadIn u_pad_test_scan_in_1 (
    .pad (test_scan_in[1]),
    .p2c (core_test_scan_in[1])
  );

  sg13g2_IOPadIn u_pad_test_scan_in_2 (
    .pad (test_scan_in[2]),
    .p2c (core_test_scan_in[2])
  );

  sg13g2_IOPadIn u_pad_test_scan_in_3 (
    .pad (test_scan_in[3]),
    .p2c (core_test_scan_in[3])
  );

  sg13g2_IOPadIn u_pad_test_bist_start (
    .pad (test_bist_start),
    .p2c (core_test_bist_start)
  );

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_host_irq (
    .pad (host_irq),
    .c2p (core_host_irq)
  );

  sg13g2_IOPadOut16mA u_pad_host_ack (
    .pad (host_ack),
    .c2p (core_host_ack)
  );

  sg13g2_IOPadOut16mA u_pad_test_scan_out_0 (
    .pad (test_scan_out[0]),
    .c2p (core_test_scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_test_scan_out_1 (
    .pad (test_scan_out[1]),
    .c2p (core_test_scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_test_scan_out_2 (
    .pad (test_scan_out[2]),
    .c2p (core_test_scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_test_scan_out_3 (
    .pad (test_scan_out[3]),
    .c2p (core_test_scan_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_test_bist_done (
    .pad (test_bist_done),
    .c2p (core_test_bist_done)
  );

  sg13g2_IOPadOut16mA u_pad_test_bist_fail (
    .pad (test_bist_fail),
    .c2p (core_test_bist_fail)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_oe)
  );

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  // CORE
  pipewort_core u_core (
    .core_clk        (core_core_clk),
    .rst_n           (core_rst_n),
    .sample_clk      (core_sample_clk),
    .sample_i        (core_sample_i),
    .sample_q        (core_sample_q),
    .spi_sck         (core_spi_sck),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .test_clk        (core_test_clk),
    .test_mode       (core_test_mode),
    .test_scan_en    (core_test_scan_en),
    .test_scan_in    (core_test_scan_in),
    .test_bist_start (core_test_bist_start),
    .host_irq        (core_host_irq),
    .host_ack        (core_host_ack),
    .test_scan_out   (core_test_scan_out),
    .test_bist_done  (core_test_bist_done),
    .test_bist_fail  (core_test_bist_fail),
    .spi_miso        (core_spi_miso),
    .spi_miso_oe     (core_spi_miso_oe)
  );

endmodule
