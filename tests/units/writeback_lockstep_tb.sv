`define RELEASE g_unit[1].g_release.u_writeback

module writeback_lockstep_tb;

  localparam int LANES = 2;
  localparam int SUM_WIDTH = 56;
  localparam int OUTPUT_WIDTH = 408;
  localparam int INPUT_WIDTH = 1 + LANES + 2 * LANES * SUM_WIDTH + 4 + 1 + 1 + 3 + 12;

  localparam logic [2:0] MODE_RYRN = 3'd1;
  localparam logic [2:0] MODE_P = 3'd2;
  localparam logic [2:0] MODE_HSET = 3'd4;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       running = 1'b1;
  logic                       clock_enable;
  logic                       sum_valid = 1'b0;
  logic [LANES-1:0]           sum_enable = '0;
  logic [LANES*SUM_WIDTH-1:0] sum_re = '0;
  logic [LANES*SUM_WIDTH-1:0] sum_im = '0;
  logic [3:0]                 sum_group = '0;
  logic                       sum_first = 1'b0;
  logic                       sum_last = 1'b0;
  logic [2:0]                 mode = '0;
  logic signed [11:0]         exponent = '0;

  logic [OUTPUT_WIDTH-1:0]    reworked;
  logic [OUTPUT_WIDTH-1:0]    released;

  always #5 clk = ~clk;

  // the core's clock gate is open in reset, as in the block
  assign clock_enable = running | ~rst_n;

  // both units on the same inputs, unit 0 reworked and unit 1 as released, each behind its own core clock gate
`define WRITEBACK_PORTS \
    .clk               (gated_clk), \
    .free_clk          (clk), \
    .clock_enable      (clock_enable), \
    .scan_en           (1'b0), \
    .rst_n             (rst_n), \
    .sum_valid         (sum_valid), \
    .sum_enable        (sum_enable), \
    .sum_re            (sum_re), \
    .sum_im            (sum_im), \
    .sum_group         (sum_group), \
    .sum_first         (sum_first), \
    .sum_last          (sum_last), \
    .mode              (mode), \
    .exponent          (exponent), \
    .block_valid       (outputs[407]), \
    .block_values      (outputs[406:215]), \
    .block_exponent    (outputs[214:205]), \
    .block_zero        (outputs[204]), \
    .word_valid        (outputs[203]), \
    .word_index        (outputs[202]), \
    .word              (outputs[201:10]), \
    .word_exponent     (outputs[9:2]), \
    .word_overflow     (outputs[1]), \
    .word_diagonal_low (outputs[0])

`define CORE_GATE_PORTS \
    .clk         (clk), \
    .enable      (clock_enable), \
    .test_enable (1'b0), \
    .gated_clk   (gated_clk)

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [OUTPUT_WIDTH-1:0] outputs;
    logic                    gated_clk;

    if (unit == 0) begin : g_reworked
      mvdr_clock_gate u_clock_gate (`CORE_GATE_PORTS);
      mvdr_writeback #(.LANES(LANES)) u_writeback (`WRITEBACK_PORTS);
    end else begin : g_release
      mvdr_clock_gate_2_1 u_clock_gate (`CORE_GATE_PORTS);
      mvdr_writeback_2_1 #(.LANES(LANES)) u_writeback (`WRITEBACK_PORTS);
    end
  end

  assign reworked = g_unit[0].outputs;
  assign released = g_unit[1].outputs;

  // operands
  function automatic logic [SUM_WIDTH-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic signed [SUM_WIDTH-1:0] random_sum();
    logic signed [SUM_WIDTH-1:0] value;
    int                          length;
    value = random_word();
    case ($urandom_range(0, 9))
      0: value = '0;
      1: value = '1;
      2: ;
      3, 4, 5: begin
        length = $urandom_range(1, SUM_WIDTH);
        value = value >>> (SUM_WIDTH - length);
      end
      6: begin
        value = SUM_WIDTH'(1) <<< $urandom_range(0, SUM_WIDTH - 1);
        if ($urandom_range(0, 1)) value = value - 1;
        if ($urandom_range(0, 1)) value = -value;
      end
      7: value = $urandom_range(0, 1) ? {1'b0, {(SUM_WIDTH - 1){1'b1}}} : {1'b1, {(SUM_WIDTH - 1){1'b0}}};
      default: value = value >>> (SUM_WIDTH - 8);
    endcase
    return value;
  endfunction

  // exponents over the whole range, with many near the clamps and near the shifts that HSET and OUTPUT use
  function automatic logic signed [11:0] random_exponent(input logic [2:0] block_mode);
    int limit;
    case ($urandom_range(0, 3))
      0: return 12'($urandom());
      1: return 12'($signed($urandom_range(0, 80)) - 40);
      2: begin
        case ($urandom_range(0, 3))
          0: limit = -128;
          1: limit = 127;
          2: limit = -512;
          default: limit = 511;
        endcase
        return 12'(limit - $signed($urandom_range(0, 60)) + 20);
      end
      default: begin
        if (block_mode == MODE_HSET) return 12'(-14 - ($signed($urandom_range(0, 150)) - 30));
        return 12'(-($signed($urandom_range(0, 150)) - 30));
      end
    endcase
  endfunction

  // blocks as the sequencer issues them, and some with groups, enables and first and last at random
  logic [2:0]         block_mode;
  logic signed [11:0] block_exponent;
  int                 block_elements;
  int                 block_group;
  int                 block_groups;
  bit                 block_free;
  int                 gap;
  longint             blocks;
  longint             cycles;
  longint             differences;
  longint             resets;
  longint             stopped_cycles;
  int                 stop_left;
  logic [INPUT_WIDTH-1:0] held;

  task automatic start_block();
    int kind;
    kind = $urandom_range(0, 19);
    block_mode = 3'($urandom_range(0, 7));
    if (kind < 8) block_mode = $urandom_range(0, 1) ? MODE_RYRN : MODE_P;
    if (block_mode == MODE_RYRN || block_mode == MODE_P) begin
      block_elements = 10;
    end else begin
      block_elements = $urandom_range(0, 3) == 0 ? 1 : 4;
    end
    block_groups = (block_elements + LANES - 1) / LANES;
    block_group = 0;
    block_free = kind == 19;
    block_exponent = random_exponent(block_mode);
    gap = $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 0;
  endtask

  function automatic bit last_allowed();
    return !`RELEASE.rounding || `RELEASE.step == `RELEASE.last_step;
  endfunction

  task automatic drive_idle();
    sum_valid = 1'b0;
    sum_enable = LANES'($urandom());
    sum_re = {random_word(), random_word()};
    sum_im = {random_word(), random_word()};
    sum_group = 4'($urandom());
    sum_first = 1'($urandom());
    sum_last = 1'($urandom());
    mode = 3'($urandom());
    exponent = 12'($urandom());
  endtask

  task automatic drive_group();
    for (int lane = 0; lane < LANES; lane++) begin
      sum_re[SUM_WIDTH * lane +: SUM_WIDTH] = random_sum();
      sum_im[SUM_WIDTH * lane +: SUM_WIDTH] = random_sum();
      sum_enable[lane] = block_group * LANES + lane < block_elements;
    end
    sum_valid = 1'b1;
    sum_group = 4'(block_group);
    sum_first = block_group == 0;
    sum_last = block_group == block_groups - 1;
    mode = block_mode;
    exponent = block_exponent;
    if (block_free) begin
      sum_enable = LANES'($urandom());
      sum_group = 4'($urandom());
      sum_first = $urandom_range(0, 3) == 0;
      sum_last = $urandom_range(0, 3) == 0;
      exponent = random_exponent(block_mode);
    end
  endtask

  // while the core clock is stopped the inputs may take any value, and the issue that was due comes back after
  task automatic drive_stopped();
    drive_idle();
    sum_valid = 1'($urandom());
  endtask

  task automatic next_inputs();
    if (gap > 0) begin
      gap--;
      drive_idle();
      return;
    end
    drive_group();
    if (sum_last && !last_allowed()) begin
      drive_idle();
      sum_last = 1'b0;
      return;
    end
    if (sum_last) begin
      blocks++;
      start_block();
    end else begin
      block_group++;
      if (block_free && block_group == block_groups) block_group = 0;
      gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
    end
  endtask

  // reach of the operands, seen in the release unit at each load
  bit     shift_seen [113];
  longint mode_count [8];
  longint clamp_low_count;
  longint clamp_high_count;
  longint overflow_any_count;
  longint saturate_count [8];
  longint carry_count [2];

  always @(posedge clk) begin
    if (rst_n && clock_enable && sum_valid && sum_last) begin
      mode_count[mode]++;
      shift_seen[`RELEASE.window_shift_clamped] = 1'b1;
      if (`RELEASE.overflow) clamp_high_count++;
      if (mode != 3'd3 && $signed({7'd0, `RELEASE.length}) < `RELEASE.length_low) begin
        clamp_low_count++;
      end
      if (`RELEASE.overflow_any) overflow_any_count++;
    end
  end

  for (genvar rounder = 0; rounder < 8; rounder++) begin : g_saturate
    always @(posedge clk) begin
      if (rst_n && clock_enable && `RELEASE.rounding && `RELEASE.g_rounder[rounder].saturate &&
          `RELEASE.g_rounder[rounder].value != '0) begin
        saturate_count[rounder]++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && clock_enable && `RELEASE.rounding && `RELEASE.round_stochastic) begin
      carry_count[`RELEASE.g_rounder[0].g_random.fraction_sum[32]]++;
    end
  end

  // every output in every cycle, where the release unit's bit is known
  function automatic string differing_fields();
    string names [10] = '{"block_valid", "block_values", "block_exponent", "block_zero", "word_valid", "word_index",
                          "word", "word_exponent", "word_overflow", "word_diagonal_low"};
    int    tops [10] = '{407, 406, 214, 204, 203, 202, 201, 9, 1, 0};
    int    bottoms [10] = '{407, 215, 205, 204, 203, 202, 10, 2, 1, 0};
    string fields = "";
    for (int field = 0; field < 10; field++) begin
      for (int index = bottoms[field]; index <= tops[field]; index++) begin
        if (released[index] !== 1'bx && released[index] !== reworked[index]) begin
          fields = {fields, " ", names[field]};
          break;
        end
      end
    end
    return fields;
  endfunction

  function automatic bit outputs_differ();
    if (!$isunknown(released)) return reworked !== released;
    for (int index = 0; index < OUTPUT_WIDTH; index++) begin
      if (released[index] !== 1'bx && released[index] !== reworked[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    cycles++;
    if (outputs_differ()) begin
      differences++;
      if (differences <= 10) begin
        $error("cycle %0d: outputs differ:%s\n  reworked %h\n  release  %h", cycles, differing_fields(), reworked,
               released);
      end
    end
  end

  // core resets at random points of the traffic
  initial begin
    longint limit;
    int     seen;
    bit     reached;
    limit = 200000;
    void'($value$plusargs("cycles=%d", limit));
    blocks = 0;
    differences = 0;
    resets = 0;
    stopped_cycles = 0;
    stop_left = 0;
    start_block();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycles < limit) begin
      @(negedge clk);
      if (stop_left > 0) begin
        stop_left--;
        stopped_cycles++;
        if (stop_left == 0) begin
          running = 1'b1;
          {sum_valid, sum_enable, sum_re, sum_im, sum_group, sum_first, sum_last, mode, exponent} = held;
        end else begin
          drive_stopped();
        end
      end else begin
        next_inputs();
        if ($urandom_range(0, 199) == 0) begin
          held = {sum_valid, sum_enable, sum_re, sum_im, sum_group, sum_first, sum_last, mode, exponent};
          running = 1'b0;
          stop_left = $urandom_range(1, 40);
          drive_stopped();
        end
      end
      if ($urandom_range(0, 19999) == 0) begin
        running = 1'b1;
        stop_left = 0;
        #($urandom_range(1, 4));
        rst_n = 1'b0;
        resets++;
        repeat ($urandom_range(1, 3)) @(negedge clk);
        #($urandom_range(1, 4));
        rst_n = 1'b1;
        start_block();
      end
    end

    seen = 0;
    foreach (shift_seen[shift]) begin
      seen += shift_seen[shift];
      if (!shift_seen[shift]) $display("window shift %0d not seen", shift);
    end
    $display("cycles %0d, blocks %0d, resets %0d, stopped clock cycles %0d, differences %0d", cycles, blocks, resets,
             stopped_cycles, differences);
    foreach (mode_count[index]) $display("blocks in mode %0d: %0d", index, mode_count[index]);
    $display("window shifts seen %0d of 113, clamped low %0d, clamped high %0d, overflow bit below the value %0d",
             seen, clamp_low_count, clamp_high_count, overflow_any_count);
    foreach (saturate_count[index]) $display("saturated values of rounder %0d: %0d", index, saturate_count[index]);
    $display("stochastic rounding kept %0d and raised %0d values of rounder 0", carry_count[0], carry_count[1]);

    reached = seen == 113 && clamp_low_count > 0 && clamp_high_count > 0 && overflow_any_count > 0 &&
              carry_count[0] > 0 && carry_count[1] > 0 && resets > 0 && stopped_cycles > 0;
    foreach (mode_count[index]) reached &= mode_count[index] > 0;
    foreach (saturate_count[index]) reached &= saturate_count[index] > 0;
    if (!reached) $error("the operands fell short of their range");
    if (differences == 0 && reached) $display("WRITEBACK LOCKSTEP PASS");
    $finish;
  end

endmodule
