module mvdr_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // memory test
  input  logic [5:0]  compare_code,
  output logic        fail
);

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        read_issued;
  logic        read_clk;
  logic [63:0] macro_data;

  logic [5:0]  code;
  logic        code_compare;
  logic [2:0]  code_background;
  logic        code_polarity;
  logic        code_inject;
  logic        test_clk;
  logic        issued_address_bit;
  logic        read_address_bit;
  logic        armed;
  logic [5:0]  inject_bit;
  logic        failed;
  logic [5:0]  fail_bit;
  logic [5:0]  background_select;
  logic [63:0] pattern;
  logic [63:0] inversion;
  logic [63:0] expected;
  logic [63:0] mismatch;
  logic [5:0]  lowest_bit;

  // request register
  always_ff @(posedge clk) begin
    request_enable <= enable;
    request_write <= write;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      request_address <= address;
      request_data <= write_data;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_enable),
    .A_WEN       (request_write),
    .A_REN       (~request_write),
    .A_ADDR      (request_address),
    .A_DIN       (request_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read capture
  // A_DOUT arrives about 5.2 ns after the clock at the slow corner, so nothing may stand between the
  // macro pin and this register.
  always_ff @(posedge clk) begin
    read_issued <= request_enable & ~request_write;
  end

  // the capture register loads behind a clock gate of its own, whose enable comes from a flop, so
  // that no hold multiplexer stands on the path from A_DOUT
  mvdr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // memory test code
  // This copy has no reset, because a reset net would be one more wire through the channel. Its
  // source clears in core reset, so the copy is idle from the first clk edge of a reset.
  always_ff @(posedge clk) begin
    code <= compare_code;
  end

  assign code_compare = code[0];
  assign code_background = code[3:1];
  assign code_polarity = code[4];
  assign code_inject = code[5];

  // compare registers
  mvdr_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (|code),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // address bit 0 of the request, in step with its read data
  always_ff @(posedge test_clk) begin
    issued_address_bit <= request_address[0];
    read_address_bit <= issued_address_bit;
  end

  // expected word
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      background_select[k] = code_background == 3'(k + 1);
    end
    for (int i = 0; i < 64; i++) begin
      pattern[i] = |(background_select & 6'(i));
    end
  end

  assign inversion = (code_inject & armed) ? 64'd1 << inject_bit : 64'd0;
  assign expected = pattern ^ {64{read_address_bit ^ code_polarity}} ^ inversion;
  assign mismatch = read_data ^ expected;

  // lowest failing bit
  always_comb begin
    lowest_bit = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (mismatch[i]) begin
        lowest_bit = 6'(i);
      end
    end
  end

  // compare, setup and report
  // Setup takes its flag and bit number from the write-data input, not from the request register,
  // because the test drives that cycle with the enable low.
  always_ff @(posedge test_clk) begin
    if (code_compare) begin
      fail <= |mismatch;
      if (~failed & (|mismatch)) begin
        failed <= 1'b1;
        fail_bit <= lowest_bit;
      end
    end else if (code_inject) begin
      armed <= write_data[6];
      inject_bit <= write_data[5:0];
      failed <= 1'b0;
      fail_bit <= 6'd0;
      fail <= 1'b0;
    end else if (code_polarity) begin
      fail <= fail_bit[0];
      fail_bit <= fail_bit >> 1;
    end else begin
      fail <= 1'b0;
    end
  end

endmodule
