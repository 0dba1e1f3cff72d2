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
  logic        word_polarity;
  logic [7:0]  column_pattern;
  logic [7:0]  row_inverted;
  logic [7:0]  difference [8];
  logic [7:0]  row_failed;
  logic [7:0]  injected_select;
  logic [7:0]  injected_inversion;
  logic [7:0]  injected_row;
  logic [7:0]  mismatch;
  logic [2:0]  first_row;
  logic [7:0]  first_row_bits;
  logic [2:0]  first_column;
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

  // expected word by row and column
  // Bit i is column i[2:0] of row i[5:3]. Backgrounds 1 to 3 vary along a row and are compared bit by
  // bit. Backgrounds 4 to 6 and the polarity invert whole rows, so they are applied to each row's
  // result. Column 0, whose pattern is always 0, needs no gate.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      background_select[k] = code_background == 3'(k + 1);
    end
    for (int j = 0; j < 8; j++) begin
      column_pattern[j] = |(background_select[2:0] & 3'(j));
      row_inverted[j] = word_polarity ^ (|(background_select[5:3] & 3'(j)));
    end
  end

  assign word_polarity = read_address_bit ^ code_polarity;

  // failing rows
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      difference[row] = read_data[8 * row +: 8] ^ column_pattern;
      row_failed[row] = row_inverted[row] ? ~&difference[row] : |difference[row];
    end
  end

  // injected row
  // The row that holds an armed and injected bit is taken out whole, because the inverted bit changes the
  // row's result. The row's inversion and the injected bit are joined first, which synthesis builds smaller.
  assign injected_select = (code_inject & armed) ? 8'd1 << inject_bit[5:3] : 8'd0;
  assign injected_inversion = {8{row_inverted[inject_bit[5:3]]}} ^ (8'd1 << inject_bit[2:0]);
  assign injected_row = difference[inject_bit[5:3]] ^ injected_inversion;
  assign mismatch = (row_failed & ~injected_select) | ({8{|injected_row}} & injected_select);

  // lowest failing bit
  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    lowest_set = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 3'(i);
      end
    end
  endfunction

  assign first_row = lowest_set(mismatch);

  always_comb begin
    if (code_inject && armed && inject_bit[5:3] == first_row) begin
      first_row_bits = injected_row;
    end else begin
      first_row_bits = difference[first_row] ^ {8{row_inverted[first_row]}};
    end
  end

  assign first_column = lowest_set(first_row_bits);

  assign lowest_bit = {first_row, first_column};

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
