module mbist_fault_gl_tb;

  // PINS
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sample_clk = 1'b0;
  logic [1:0] sample_i = 2'b00;
  logic [1:0] sample_q = 2'b00;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  logic       test_clk = 1'b0;
  logic [1:0] test_mode = 2'b10;
  logic       test_scan_en = 1'b0;
  logic [3:0] test_scan_in = 4'b0000;
  logic       test_bist_start = 1'b0;
  wire        spi_miso;
  wire        host_irq;
  wire        host_ack;
  wire  [3:0] test_scan_out;
  wire        test_bist_done;
  wire        test_bist_fail;

  // The board pulls spi_miso up, so a released pad reads 1.
  pullup (spi_miso);

  pipewort_chip dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .sample_clk      (sample_clk),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_bist_start (test_bist_start),
    .spi_miso        (spi_miso),
    .host_irq        (host_irq),
    .host_ack        (host_ack),
    .test_scan_out   (test_scan_out),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // CLOCKS
  always #4.255 core_clk = ~core_clk;
  always #30.549 sample_clk = ~sample_clk;
  always #20.0 test_clk = ~test_clk;

  // RUN
  int errors = 0;
  int cycles = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The start is held for four core cycles, one more than the synchroniser
  // needs. The pins are sampled on the falling edge, clear of the flops.
  task automatic run(input string name, input logic want_fail);
    @(negedge core_clk);
    test_bist_start = 1'b1;
    core_cycles(4);
    @(negedge core_clk);
    test_bist_start = 1'b0;
    cycles = 4;
    while (test_bist_done !== 1'b0 && cycles < 12) begin
      @(negedge core_clk);
      cycles++;
    end
    while (test_bist_done !== 1'b1 && cycles < 5200) begin
      @(negedge core_clk);
      cycles++;
    end

    if (test_bist_done !== 1'b1) begin
      $display("FAIL %s: test_bist_done %b after %0d cycles", name, test_bist_done, cycles);
      errors++;
    end else if (cycles < 5126 || cycles > 5130) begin
      $display("FAIL %s: run took %0d cycles", name, cycles);
      errors++;
    end else if (test_bist_fail !== want_fail) begin
      $display("FAIL %s: test_bist_fail %b, want %b", name, test_bist_fail, want_fail);
      errors++;
    end else begin
      $display("PASS %s: test_bist_fail %b in %0d cycles", name, test_bist_fail, cycles);
    end
  endtask

  // FAULTS
  // Stuck-at bits on the A_DOUT nets of the macro instances, ahead of the
  // wrappers' capture registers.
  task automatic clear_faults();
    release dut.\u_core.u_grid.u_sram[0].macro_dout[17] ;
    release dut.\u_core.u_message.u_subframe.u_sram.macro_dout[63] ;
    release dut.\u_core.u_sample_buffer.g_sram[0].u_sram.macro_dout[3] ;
    release dut.\u_core.u_sample_buffer.g_sram[1].u_sram.macro_dout[3] ;
    release dut.\u_core.u_code_memory.g_sram[0].u_sram.macro_dout[9] ;
    release dut.\u_core.u_code_memory.g_sram[1].u_sram.macro_dout[9] ;
    release dut.\u_core.u_sample_buffer.g_sram[0].u_sram.macro_dout[40] ;
    release dut.\u_core.u_sample_buffer.g_sram[1].u_sram.macro_dout[40] ;
    release dut.\u_core.u_grid.u_sram[0].macro_dout[40] ;
    release dut.\u_core.u_grid.u_sram[1].macro_dout[40] ;
    release dut.\u_core.u_code_memory.g_sram[0].u_sram.macro_dout[40] ;
    release dut.\u_core.u_code_memory.g_sram[1].u_sram.macro_dout[40] ;
    release dut.\u_core.u_message.u_subframe.u_sram.macro_dout[40] ;
    release dut.\u_core.u_message.u_deinterleave.u_sram.macro_dout[31] ;
    release dut.\u_core.u_message.u_viterbi.u_sram.macro_dout[0] ;
  endtask

  // CASES
  // A new start clears the result, so the cases run back to back after one
  // reset, and the last fault-free run shows that a failure does not stick.
  initial begin
    #100.0;
    spi_cs_n = 1'b1;
    #400.0;
    rst_n = 1'b1;
    core_cycles(8);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
      $display("FAIL after reset: test_bist_done %b test_bist_fail %b", test_bist_done, test_bist_fail);
      errors++;
    end

    run("fault-free", 1'b0);

    force dut.\u_core.u_grid.u_sram[0].macro_dout[17]  = 1'b1;
    run("SG0 bit 17 stuck at 1", 1'b1);
    clear_faults();

    force dut.\u_core.u_message.u_subframe.u_sram.macro_dout[63]  = 1'b0;
    run("SF bit 63 stuck at 0", 1'b1);
    clear_faults();

    force dut.\u_core.u_sample_buffer.g_sram[0].u_sram.macro_dout[3]  = 1'b0;
    force dut.\u_core.u_sample_buffer.g_sram[1].u_sram.macro_dout[3]  = 1'b0;
    run("SB0 and SB1 bit 3 stuck at 0", 1'b1);
    clear_faults();

    force dut.\u_core.u_code_memory.g_sram[1].u_sram.macro_dout[9]  = 1'b1;
    force dut.\u_core.u_code_memory.g_sram[0].u_sram.macro_dout[9]  = 1'b1;
    run("CM1 and CM0 bit 9 stuck at 1", 1'b1);
    clear_faults();

    force dut.\u_core.u_sample_buffer.g_sram[0].u_sram.macro_dout[40]  = 1'b1;
    force dut.\u_core.u_sample_buffer.g_sram[1].u_sram.macro_dout[40]  = 1'b1;
    force dut.\u_core.u_grid.u_sram[0].macro_dout[40]  = 1'b1;
    force dut.\u_core.u_grid.u_sram[1].macro_dout[40]  = 1'b1;
    force dut.\u_core.u_code_memory.g_sram[0].u_sram.macro_dout[40]  = 1'b1;
    force dut.\u_core.u_code_memory.g_sram[1].u_sram.macro_dout[40]  = 1'b1;
    force dut.\u_core.u_message.u_subframe.u_sram.macro_dout[40]  = 1'b1;
    run("all seven bit 40 stuck at 1", 1'b1);
    clear_faults();

    force dut.\u_core.u_message.u_deinterleave.u_sram.macro_dout[31]  = 1'b0;
    run("DI bit 31 stuck at 0", 1'b1);
    clear_faults();

    force dut.\u_core.u_message.u_viterbi.u_sram.macro_dout[0]  = 1'b1;
    run("VS bit 0 stuck at 1", 1'b1);
    clear_faults();

    run("fault-free after faults", 1'b0);

    if (errors == 0) begin
      $display("MBIST GL PASS");
      $finish;
    end else begin
      $display("MBIST GL FAIL");
      $fatal(1, "%0d cases failed", errors);
    end
  end

endmodule
