`timescale 1ns / 1ps

module sram_model_tb;

  localparam int CYCLES = 400000;

  logic        clk;
  logic        bist_clk;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic [63:0] model_out;
  logic [63:0] kit_out;
  logic [63:0] last_out;
  int          changes;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_model (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (model_out),
    .A_BM        (mask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // the PDK's behavioural core, which its model of this macro instances with these widths
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_kit (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (kit_out),
    .A_BM        (mask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // few addresses, so that most reads find a word written before; masks all ones, all zeros or random
  task automatic drive();
    men = $urandom_range(0, 3) != 0;
    wen = $urandom_range(0, 1);
    ren = $urandom_range(0, 1);
    address = 8'($urandom_range(0, 15)) ^ ($urandom_range(0, 7) == 0 ? 8'hF0 : 8'h00);
    data = random_word();
    case ($urandom_range(0, 2))
      0: mask = '1;
      1: mask = '0;
      default: mask = random_word();
    endcase
    bist_men = $urandom_range(0, 3) != 0;
    bist_wen = $urandom_range(0, 1);
    bist_ren = $urandom_range(0, 1);
    bist_address = 8'($urandom_range(0, 15));
    bist_data = random_word();
    bist_mask = $urandom_range(0, 1) ? '1 : random_word();
    if ($urandom_range(0, 63) == 0)
      bist_en = ~bist_en;
  endtask

  initial begin
    clk = 1'b0;
    bist_clk = 1'b0;
    bist_en = 1'b0;
    changes = 0;
    drive();

    // every word written once, since the two memories start from unrelated contents
    for (int word = 0; word < 256; word++) begin
      men = 1'b1;
      wen = 1'b1;
      ren = 1'b0;
      mask = '1;
      address = 8'(word);
      data = 64'(word);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    wen = 1'b0;
    ren = 1'b1;
    #1 clk = 1'b1;
    #1 clk = 1'b0;

    // both clocks at unrelated rates, inputs changed between edges
    last_out = kit_out;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      if (cycle % 3 == 0)
        clk = ~clk;
      if (cycle % 5 == 0)
        bist_clk = ~bist_clk;
      #1;
      if (model_out !== kit_out) begin
        $display("SRAM MODEL FAIL after %0d steps: A_DOUT %h, the PDK's model %h", cycle, model_out, kit_out);
        $fatal(1);
      end
      if (kit_out !== last_out)
        changes++;
      last_out = kit_out;
      drive();
    end
    $display("SRAM MODEL PASS: A_DOUT equal in %0d steps, %0d of which changed it", CYCLES, changes);
    $finish;
  end

endmodule
