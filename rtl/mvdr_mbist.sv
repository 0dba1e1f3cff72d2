module mvdr_mbist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // start from the AHB side
  input  logic        start_request,
  output logic        start_acknowledge,
  input  logic [25:0] start_fields,

  // bin controller
  input  logic        initialized,
  input  logic        drained,
  input  logic        output_valid,
  output logic        test_request,
  output logic        test_start,
  output logic        test_active,
  output logic        test_hold,

  // memory requests
  output logic        test_enable,
  output logic        test_write,
  output logic [7:0]  test_address,
  output logic [63:0] test_word,
  output logic [8:0]  test_armed,

  // compare in the SRAM wrappers
  output logic [5:0]  compare_code,
  input  logic [8:0]  sram_fail,

  // result
  output logic        busy,
  output logic        done,
  output logic [8:0]  failed,
  output logic [23:0] record
);

  // compare codes: inject, polarity, background, compare
  // The hold code (background 7, no compare) keeps the wrappers' compare clocks running between
  // reads, because they carry each read's address bit along the read pipeline.
  localparam logic [5:0] CODE_IDLE = 6'b00_000_0;
  localparam logic [5:0] CODE_SETUP = 6'b10_000_0;
  localparam logic [5:0] CODE_REPORT = 6'b01_000_0;
  localparam logic [5:0] CODE_HOLD = 6'b00_111_0;

  // cycles after the last operation
  localparam logic [3:0] REPORT_FIRST = 4'd2;
  localparam logic [3:0] REPORT_LAST = 4'd7;
  localparam logic [3:0] COLLECT_FIRST = 4'd5;
  localparam logic [3:0] FINISH = 4'd10;

  logic        accepted;
  logic        draining;
  logic        testing;
  logic        test_clk;

  logic        inject;
  logic        inject_all;
  logic [3:0]  inject_sram;
  logic [2:0]  inject_background;
  logic [2:0]  inject_element;
  logic [7:0]  inject_address;
  logic [5:0]  inject_bit;

  logic        setup;
  logic        operating;
  logic [3:0]  tail;
  logic [2:0]  background;
  logic [2:0]  element;
  logic        second;
  logic [7:0]  address;
  logic        single;
  logic        down;
  logic        reading;
  logic        polarity;
  logic        last_address;
  logic        element_end;
  logic        hold_address;
  logic        last_operation;
  logic        inject_here;
  logic        reporting;
  logic        collecting;
  logic        finish;

  logic        compare_read;
  logic        compare_delay [3:4];
  logic [2:0]  background_delay [1:4];
  logic [2:0]  element_delay [1:4];
  logic [7:0]  address_delay [1:4];
  logic        polarity_delay;
  logic        inject_delay;
  logic [5:0]  next_code;

  logic [5:0]  background_select;
  logic [63:0] pattern;
  logic [3:0]  first_sram;
  logic [15:0] fail_lines;
  logic [3:0]  record_sram;

  // start edge
  // The acknowledge leaves reset at 1, so a request that is high when reset ends is never
  // taken for a new one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_acknowledge <= 1'b1;
    end else begin
      start_acknowledge <= start_request;
    end
  end

  assign accepted = start_request & ~start_acknowledge & initialized & ~draining & ~testing;

  // state
  assign test_start = draining & drained & ~output_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      testing <= 1'b0;
    end else begin
      if (accepted) begin
        draining <= 1'b1;
      end else if (test_start) begin
        draining <= 1'b0;
      end
      if (test_start) begin
        testing <= 1'b1;
      end else if (finish) begin
        testing <= 1'b0;
      end
    end
  end

  assign busy = draining | testing;
  assign test_request = accepted | draining;
  assign test_active = testing;
  assign test_hold = testing & ~finish;

  // test registers
  mvdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accepted | draining | testing | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    if (accepted) begin
      inject <= start_fields[0];
      inject_all <= start_fields[1];
      inject_sram <= start_fields[5:2];
      inject_background <= start_fields[8:6];
      inject_element <= start_fields[11:9];
      inject_address <= start_fields[19:12];
      inject_bit <= start_fields[25:20];
    end
  end

  // sequence
  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      setup <= 1'b0;
      operating <= 1'b0;
      tail <= 4'd0;
    end else begin
      setup <= test_start;
      if (setup) begin
        operating <= 1'b1;
      end else if (last_operation) begin
        operating <= 1'b0;
      end
      if (last_operation) begin
        tail <= 4'd1;
      end else if (finish) begin
        tail <= 4'd0;
      end else if (tail != 4'd0) begin
        tail <= tail + 4'd1;
      end
    end
  end

  assign reporting = (tail >= REPORT_FIRST) & (tail <= REPORT_LAST);
  assign collecting = tail >= COLLECT_FIRST;
  assign finish = tail == FINISH;

  // march elements: 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 any(r0)
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign reading = (element == 3'd5) | ((element != 3'd0) & ~second);
  assign polarity = element[0] ^ reading;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address & (single | second);
  assign last_operation = operating & element_end & (element == 3'd5) & (background == 3'd6);

  // elements 3 and 5 start where the element before them ended
  assign hold_address = element_end & ((element == 3'd2) | (element == 3'd4));

  always_ff @(posedge test_clk) begin
    if (accepted) begin
      background <= 3'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (operating) begin
      if (~single) begin
        second <= ~second;
      end
      if (single | second) begin
        if (element_end) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            background <= background + 3'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
        if (~hold_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // data background: bit i takes bit (b - 1) of i
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      background_select[k] = background == 3'(k + 1);
    end
    for (int i = 0; i < 64; i++) begin
      pattern[i] = |(background_select & 6'(i));
    end
  end

  // the setup cycle carries each wrapper's inject flag in bit 6 and the bit number below it
  assign test_enable = operating;
  assign test_write = ~reading;
  assign test_address = address;
  assign test_word = (pattern ^ {64{address[0] ^ polarity}}) | {58'd0, setup ? inject_bit : 6'd0};

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      test_armed[n] = setup & inject & (inject_all | (inject_sram == 4'(n)));
    end
  end

  // compare code and the read's place, delayed to the compare
  // The compare bit of the code is the read flag's second stage, so the flag's delay line takes it from there.
  assign inject_here = inject & (background == inject_background) & (element == inject_element) & (address == inject_address);

  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_read <= 1'b0;
      compare_delay[3] <= 1'b0;
      compare_delay[4] <= 1'b0;
    end else begin
      compare_read <= operating & reading;
      compare_delay[3] <= compare_code[0];
      compare_delay[4] <= compare_delay[3];
    end
  end

  always_ff @(posedge test_clk) begin
    polarity_delay <= polarity;
    inject_delay <= inject_here;
    background_delay[1] <= background;
    element_delay[1] <= element;
    address_delay[1] <= address;
    for (int stage = 2; stage <= 4; stage++) begin
      background_delay[stage] <= background_delay[stage - 1];
      element_delay[stage] <= element_delay[stage - 1];
      address_delay[stage] <= address_delay[stage - 1];
    end
  end

  always_comb begin
    if (compare_read) begin
      next_code = {inject_delay, polarity_delay, background_delay[1], 1'b1};
    end else if (reporting) begin
      next_code = CODE_REPORT;
    end else if (accepted | (draining & ~test_start)) begin
      next_code = CODE_SETUP;
    end else if (test_start | test_hold) begin
      next_code = CODE_HOLD;
    end else begin
      next_code = CODE_IDLE;
    end
  end

  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_code <= CODE_IDLE;
    end else begin
      compare_code <= next_code;
    end
  end

  // result
  always_comb begin
    first_sram = 4'd0;
    for (int n = 8; n >= 0; n--) begin
      if (sram_fail[n]) begin
        first_sram = 4'(n);
      end
    end
  end

  assign fail_lines = {7'd0, sram_fail};

  // record from bit 0 up: SRAM, background, element, address and failing bit
  assign record_sram = record[3:0];

  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      failed <= 9'd0;
      record <= 24'd0;
    end else if (accepted) begin
      done <= 1'b0;
      failed <= 9'd0;
      record <= 24'd0;
    end else begin
      if (compare_delay[4]) begin
        failed <= failed | sram_fail;
        if ((failed == 9'd0) & (sram_fail != 9'd0)) begin
          record[17:0] <= {address_delay[4], element_delay[4], background_delay[4], first_sram};
        end
      end
      if (collecting) begin
        record[23:18] <= {fail_lines[record_sram], record[23:19]};
      end
      if (finish) begin
        done <= 1'b1;
      end
    end
  end

endmodule
