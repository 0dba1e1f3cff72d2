`timescale 1ns / 1ps

module sram_compare_tb;

  localparam real CLK_PERIOD = 7.398;
  localparam int SETTLE_CYCLES = 8;
  localparam int SWEEPS = 4;
  localparam int BLOCK_COMPARES = 40;
  localparam int RANDOM_CYCLES = 200000;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] write_data = 64'd0;
  logic [5:0]  compare_code = 6'd0;
  logic [63:0] macro_word = 64'd0;
  logic [63:0] read_data;
  logic [63:0] released_read_data;
  logic        fail;
  logic        released_fail;

  int          seed = 1;
  bit          checking = 1'b0;
  longint      cycles = 0;
  int          differences = 0;
  int          inject_bit = 0;
  int          background = 0;

  // what the released wrapper went through
  longint      compares = 0;
  longint      failing_compares = 0;
  longint      injected_compares = 0;
  longint      passing_injections = 0;
  longint      cancelled_rows = 0;
  longint      report_shifts = 0;
  longint      gated_cycles = 0;
  int          records [64];
  int          injections [64];

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  mvdr_sram u_sram (.*);

  mvdr_sram_2_1 u_released (
    .*,
    .read_data (released_read_data),
    .fail      (released_fail)
  );

  // lockstep check
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({fail, read_data}) || fail !== released_fail || read_data !== released_read_data) begin
        differences++;
        if (differences <= MAX_REPORTS) begin
          $display("SRAM COMPARE DIFFERENCE at cycle %0d: fail %b read_data %h, release 2.1 fail %b read_data %h",
                   cycles, fail, read_data, released_fail, released_read_data);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (checking && !$isunknown(u_released.code)) begin
      if (u_released.code_compare) begin
        compares++;
        if (|u_released.mismatch) failing_compares++;
        if (!u_released.failed && (|u_released.mismatch)) records[u_released.lowest_bit]++;
        if (u_released.code_inject && u_released.armed) begin
          injected_compares++;
          injections[u_released.inject_bit]++;
          if (!(|u_released.mismatch)) passing_injections++;
          if (u_released.mismatch[8 * u_released.inject_bit[5:3] +: 8] == 8'd0) cancelled_rows++;
        end
      end else if (!u_released.code_inject && u_released.code_polarity) begin
        report_shifts++;
      end
      if (|u_released.code) gated_cycles++;
    end
  end

  function automatic logic [63:0] background_word(input int background);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = background >= 1 && background <= 6 && i[background - 1];
    end
    return word;
  endfunction

  // read words near the expected ones, so that compares pass, fail in a few bits or cancel an injection
  function automatic logic [63:0] next_word();
    logic [63:0] word;
    int          kind;
    kind = $urandom_range(0, 19);
    if (kind < 3) return {$urandom, $urandom};
    word = background_word(kind < 6 ? $urandom_range(0, 7) : background) ^ {64{1'($urandom)}};
    case ($urandom_range(0, 9))
      0, 1, 2, 3: ;
      4, 5: word[$urandom_range(0, 63)] ^= 1'b1;
      6: word[inject_bit] ^= 1'b1;
      7: begin
        word[$urandom_range(0, 63)] ^= 1'b1;
        word[$urandom_range(0, 63)] ^= 1'b1;
      end
      8: word[8 * $urandom_range(0, 7) +: 8] ^= 8'hff;
      default: word ^= {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    endcase
    return word;
  endfunction

  // one clk cycle with random request traffic; inputs change a quarter period after the edge
  task automatic step(input logic [5:0] code);
    compare_code = code;
    enable = $urandom_range(0, 9) < 8;
    write = $urandom_range(0, 9) < 2;
    address = 8'($urandom);
    write_data = {$urandom, $urandom};
    macro_word = next_word();
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
  endtask

  function automatic logic [5:0] compare(input bit inject);
    return {inject, 1'($urandom), $urandom_range(0, 4) == 0 ? 3'($urandom) : 3'(background), 1'b1};
  endfunction

  // set-up, compares, report and idle, as the controller orders them
  task automatic block(input bit armed, input int bit_index);
    inject_bit = bit_index;
    background = $urandom_range(0, 7);
    compare_code = {1'b1, 1'($urandom), 3'($urandom), 1'b0};
    enable = 1'($urandom);
    write = 1'($urandom);
    address = 8'($urandom);
    write_data = {$urandom, $urandom};
    write_data[6:0] = {armed, 6'(bit_index)};
    macro_word = next_word();
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    repeat (BLOCK_COMPARES) begin
      step(compare($urandom_range(0, 1) == 0));
    end
    repeat ($urandom_range(0, 3)) step({3'b000, 3'($urandom), 1'b0});
    repeat (7) step({2'b01, 3'($urandom), 1'b0});
    repeat ($urandom_range(0, 2)) step(6'd0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) begin
      records[i] = 0;
      injections[i] = 0;
    end

    // every register of both wrappers gets a value before the check starts
    #(CLK_PERIOD / 4.0);
    step(6'b100000);
    repeat (SETTLE_CYCLES) step(6'b001110);
    checking = 1'b1;

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        block(1'b1, bit_index);
        block(1'b0, bit_index);
      end
    end

    // any code and any request, with scan_en in bursts
    repeat (RANDOM_CYCLES) begin
      if ($urandom_range(0, 99) == 0) scan_en = ~scan_en;
      step(6'($urandom));
    end
    scan_en = 1'b0;
    step(6'd0);

    $display("sram compare: %0d cycles, %0d compares, %0d failing, %0d report shifts, %0d gated cycles",
             cycles, compares, failing_compares, report_shifts, gated_cycles);
    $display("sram compare: %0d injected compares, %0d of them passing, %0d with the injected row passing",
             injected_compares, passing_injections, cancelled_rows);
    for (int i = 0; i < 64; i++) begin
      if (records[i] == 0 || injections[i] == 0) begin
        $error("SRAM COMPARE FAIL: bit %0d was recorded %0d times and injected %0d times", i, records[i],
               injections[i]);
      end
    end
    if (passing_injections == 0 || cancelled_rows == passing_injections) begin
      $error("SRAM COMPARE FAIL: no injection was cancelled by a fault on its own bit, alone and beside others");
    end
    if (differences == 0) begin
      $display("SRAM COMPARE PASS");
    end else begin
      $error("SRAM COMPARE FAIL: %0d cycles differ", differences);
    end
    $finish;
  end

endmodule
