`timescale 1ns / 1ps

module sram_inject_tb;

  localparam real CLK_PERIOD = 7.398;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RST_N_CYCLES = 10;
  localparam int HRESETN_CYCLES = 2;
  localparam int SRAMS = 9;
  localparam logic [31:0] ADDRESS_STATUS = 32'h08;
  localparam logic [31:0] ADDRESS_ID = 32'h14;
  localparam logic [31:0] ADDRESS_MBIST_CONTROL = 32'h18;
  localparam logic [31:0] ADDRESS_MBIST_STATUS = 32'h1C;
  localparam logic [31:0] ADDRESS_MBIST_FAIL = 32'h20;
  localparam logic [31:0] ID_VALUE = 32'h4D56_0004;
  localparam int READY_TIMEOUT_CYCLES = 2000;
  localparam int TEST_TIMEOUT_CYCLES = 30000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn;
  logic         in_ready;
  logic         out_valid;
  logic [70:0]  out_data;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [7:0]   scan_out;

  int tests_run = 0;
  int tests_failed = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  mvdr u_dut (
    .*,
    .in_valid  (1'b0),
    .in_data   (143'd0),
    .out_ready (1'b1),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00)
  );

  mvdr_tb_ahb u_ahb (.*);

  // one memory test with INJECT, checked against both result registers
  task automatic inject(input bit all, input int sram, input int bit_index);
    int          background;
    int          element;
    int          address;
    logic [31:0] fields;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] record;
    logic [31:0] expected_status;
    logic [31:0] expected_record;
    realtime     limit;

    background = (sram + bit_index) % 7;
    element = 1 + (sram * 64 + bit_index) % 5;
    address = (bit_index * 37 + sram * 101 + all * 17) % 256;
    fields = {2'b00, 6'(bit_index), 8'(address), 1'b0, 3'(element), 1'b0, 3'(background), 4'(sram), 4'b0000};
    control = fields | {29'd0, all, 2'b11};
    expected_status = all ? {7'd0, {SRAMS{1'b1}}, 16'h0002} : 32'h0000_0002 | (32'd1 << (16 + sram));
    expected_record = fields | 32'd1;

    limit = $realtime + READY_TIMEOUT_CYCLES * CLK_PERIOD;
    do begin
      u_ahb.read(ADDRESS_STATUS, status);
      u_ahb.read(ADDRESS_MBIST_STATUS, record);
    end while (!(status[0] === 1'b1 && record[0] === 1'b0) && $realtime < limit);
    if (status[0] !== 1'b1 || record[0] !== 1'b0) $fatal(1, "SRAM INJECT FAIL: the block never became ready");

    u_ahb.write(ADDRESS_MBIST_CONTROL, control);
    limit = $realtime + TEST_TIMEOUT_CYCLES * CLK_PERIOD;
    do u_ahb.read(ADDRESS_MBIST_STATUS, status);
    while (!(status[0] === 1'b0 && status[1] === 1'b1) && $realtime < limit);
    u_ahb.read(ADDRESS_MBIST_FAIL, record);

    tests_run++;
    if (status !== expected_status || record !== expected_record) begin
      tests_failed++;
      $display("SRAM INJECT FAIL: %s sram %0d bit %0d: MBIST_STATUS %h MBIST_FAIL %h, expected %h %h",
               all ? "all" : "one", sram, bit_index, status, record, expected_status, expected_record);
    end
  endtask

  initial begin
    logic [31:0] id;
    int          first_sram;
    int          last_sram;

    if (!$value$plusargs("first_sram=%d", first_sram)) first_sram = 0;
    if (!$value$plusargs("last_sram=%d", last_sram)) last_sram = SRAMS - 1;

    #0.5;
    rst_n = 1'b0;
    u_ahb.reset_assert();
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #1;
    u_ahb.reset_release();
    #(RST_N_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;

    u_ahb.read(ADDRESS_ID, id);
    if (id !== ID_VALUE) $fatal(1, "SRAM INJECT FAIL: ID reads %h, not %h", id, ID_VALUE);

    // every bit of every wrapper, then every bit with ALL
    for (int sram = first_sram; sram <= last_sram; sram++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        inject(1'b0, sram, bit_index);
      end
      $display("sram inject: sram %0d done, %0d tests failed so far", sram, tests_failed);
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      inject(1'b1, 0, bit_index);
    end

    if (tests_failed == 0) begin
      $display("SRAM INJECT PASS: %0d tests", tests_run);
    end else begin
      $error("SRAM INJECT FAIL: %0d of %0d tests", tests_failed, tests_run);
    end
    $finish;
  end

endmodule
