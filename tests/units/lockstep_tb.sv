`timescale 1ns / 1ps

`define LOCKSTEP_MACRO(design, sram) design.sram.u_macro.i_SRAM_1P_behavioral_bm_bist

`define LOCKSTEP_FILL(sram) \
  for (int address = 0; address < 256; address++) begin \
    word = {$urandom(), $urandom()}; \
    `LOCKSTEP_MACRO(dut, sram).memory[address] = word; \
    `LOCKSTEP_MACRO(reference, sram).memory[address] = word; \
  end \
  word = {$urandom(), $urandom()}; \
  `LOCKSTEP_MACRO(dut, sram).dr_r = word; \
  `LOCKSTEP_MACRO(reference, sram).dr_r = word;

`define LOCKSTEP_DESIGN(name, instance, outputs) \
  name instance ( \
    .*, \
    .in_ready  (outputs.in_ready), \
    .out_valid (outputs.out_valid), \
    .out_data  (outputs.out_data), \
    .hreadyout (outputs.hreadyout), \
    .hrdata    (outputs.hrdata), \
    .hresp     (outputs.hresp), \
    .scan_out  (outputs.scan_out) \
  );

module lockstep_tb;

  // register offsets and reset values
  typedef enum logic [31:0] {
    CONFIG0 = 32'h00,
    CONFIG1 = 32'h04,
    STATUS = 32'h08,
    MBIST_CONTROL = 32'h18,
    MBIST_STATUS = 32'h1C,
    MBIST_FAIL = 32'h20
  } register_t;

  localparam logic [31:0] CONFIG0_RESET = 32'h0833_A480;
  localparam logic [31:0] CONFIG1_RESET = 32'h0000_0008;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam real CLK_PERIOD = 7.398;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RST_N_MIN = 10;
  localparam int HRESETN_MIN = 2;
  localparam int READY_POLLS = 4000;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int INIT_CYCLES = 260;
  localparam int TEST_CYCLES = 18189;
  // the march ends in this cycle, counted from the edge before in_ready first reads low, and its result
  // crosses to hclk in the next 17 hclk cycles at most (specification, chapter Memory test)
  localparam int MARCH_END_CYCLE = 17933;
  localparam int START_SWEEP_CYCLES = 32;
  localparam int START_SWEEP_HCLK = 14;
  localparam int RESULT_SWEEP_FIRST = -8;
  localparam int RESULT_SWEEP_CYCLES = 64;
  localparam int RESULT_SWEEP_HCLK = 24;
  localparam int MAX_WRITES = 64;

  typedef enum int {CORE, AHB, BOTH} reset_kind_t;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid;
  logic [142:0] in_data;
  logic         out_ready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;

  // bus between the bus model and both designs
  logic         hresetn, hsel, hwrite, hready;
  logic [31:0]  haddr, hwdata;
  logic [2:0]   hsize, hburst;
  logic [1:0]   htrans;
  logic [3:0]   hprot;

  typedef struct packed {
    logic        in_ready;
    logic        out_valid;
    logic [70:0] out_data;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t     dut_outputs;
  outputs_t     reference_outputs;

  string        run_name;
  int           seed;
  longint       cycle_limit;

  // run figures
  longint       cycle = 0;
  longint       compares = 0, unknown_compares = 0;
  longint       bins_in = 0, bins_out = 0, in_flight = 0;
  longint       progress_cycle = 0;
  int           core_resets = 0, ahb_resets = 0;
  int           starts = 0, tests_seen = 0, scan_stretches = 0;
  int           low_cycles = 0;

  `LOCKSTEP_DESIGN(mvdr, dut, dut_outputs)
  `LOCKSTEP_DESIGN(mvdr_2_1, reference, reference_outputs)

  mvdr_tb_ahb u_ahb (
    .*,
    .hreadyout (dut_outputs.hreadyout),
    .hrdata    (dut_outputs.hrdata),
    .hresp     (dut_outputs.hresp)
  );

  task automatic fail(input string message);
    $display("LOCKSTEP FAIL %s: %s", run_name, message);
    $fatal(1);
  endtask

  function automatic string describe_outputs(input string name, input outputs_t outputs);
    return $sformatf("  %s %b %b %h %b %h %b %h", name, outputs.in_ready, outputs.out_valid, outputs.out_data,
                     outputs.hreadyout, outputs.hrdata, outputs.hresp, outputs.scan_out);
  endfunction

  // port comparison
  // Every output is compared at both edges of both clocks, in four states, so an x in one design and a
  // value in the other is a difference too.
  task automatic compare_ports();
    outputs_t current;
    outputs_t released;
    current = dut_outputs;
    released = reference_outputs;
    if (!out_data_known) begin
      current.out_data = '0;
      released.out_data = '0;
    end
    compares++;
    if ($isunknown(current))
      unknown_compares++;
    if (current !== released)
      fail($sformatf("at %0.3f ns, clk cycle %0d, rst_n %b, hresetn %b, scan_en %b\n%s\n%s\n%s", $realtime, cycle,
                     rst_n, hresetn, scan_en, "  in_ready out_valid out_data hreadyout hrdata hresp scan_out",
                     describe_outputs("current    ", dut_outputs), describe_outputs("release 2.1", reference_outputs)));
  endtask

  // Ports are compared in functional mode only. In mode scan a register behind a clock gate of its own loads in
  // every shift cycle where one with a hold multiplexer keeps its value, so a rework that moves a register between
  // the two differs there with the same function. A scan stretch ends with both resets, which leave out_data as
  // the stretch left it in each design (it has no reset), so out_data is compared again from the first output bin on.
  logic comparing = 1'b1;
  logic out_data_known = 1'b1;

  always @(posedge clk)
    if (comparing && dut_outputs.out_valid === 1'b1)
      out_data_known <= 1'b1;

  always @(clk or hclk)
    if (comparing)
      compare_ports();

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && in_valid === 1'b1 && dut_outputs.in_ready === 1'b1) begin
      bins_in++;
      in_flight++;
    end
    if (rst_n === 1'b1 && dut_outputs.out_valid === 1'b1 && out_ready === 1'b1) begin
      bins_out++;
      in_flight--;
    end
    if (rst_n !== 1'b1)
      in_flight = 0;
    if (rst_n === 1'b1 && dut_outputs.in_ready === 1'b0)
      low_cycles <= low_cycles + 1;
    else
      low_cycles <= 0;
    if (low_cycles == MARCH_END_CYCLE)
      tests_seen++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
    if (cycle - progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no bin and no bus transfer for %0d clk cycles", WATCHDOG_CYCLES));
  end

  int last_transfers = 0;
  always @(posedge clk) begin
    if (u_ahb.transfers != last_transfers || (rst_n === 1'b1 && in_valid === 1'b1 && dut_outputs.in_ready === 1'b1)) begin
      last_transfers = u_ahb.transfers;
      progress_cycle = cycle;
    end
  end

  // bin sender
  // A queued bin is offered in most cycles and may be withdrawn in others. While in_ready is low, a gap may
  // carry a junk bin with in_valid high, which the block must not take.
  logic [142:0] bin_queue [$];
  int           gap_percent;
  bit           offered;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    offered = 1'b0;
    forever begin
      @(posedge clk);
      if (offered && rst_n === 1'b1 && dut_outputs.in_ready === 1'b1)
        void'(bin_queue.pop_front());
      #(DRIVE_DELAY);
      offered = bin_queue.size() > 0 && $urandom_range(99) >= gap_percent;
      if (offered) begin
        in_valid = 1'b1;
        in_data = bin_queue[0];
      end else begin
        in_valid = dut_outputs.in_ready === 1'b0 && $urandom_range(3) == 0;
        in_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
  end

  task automatic queue_bin(input logic [142:0] word);
    while (bin_queue.size() >= 2)
      @(posedge clk);
    bin_queue.push_back(word);
  endtask

  // output back-pressure
  int ready_percent;
  int stall_left;

  initial begin
    out_ready = 1'b1;
    stall_left = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else if ($urandom_range(9999) < 2) begin
        stall_left = 50 + $urandom_range(600);
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(99) < ready_percent;
      end
    end
  end

  // bus access
  // The bus model serves one request at a time, and several processes share it.
  bit ahb_claimed = 1'b0;

  task automatic claim_bus();
    while (ahb_claimed)
      wait (!ahb_claimed);
    ahb_claimed = 1'b1;
  endtask

  task automatic transfer(input logic select, input logic [1:0] trans, input logic write, input logic [31:0] address,
                          input logic [31:0] data, input logic [2:0] size, input int held, input bit release_reset,
                          output logic [31:0] read_data);
    claim_bus();
    u_ahb.transfer(select, trans, write, address, data, size, held, release_reset, read_data);
    ahb_claimed = 1'b0;
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    transfer(1'b1, NONSEQ, 1'b1, address, data, size, 0, 1'b0, unused);
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data);
    transfer(1'b1, NONSEQ, 1'b0, address, 32'h0, 3'd2, 0, 1'b0, data);
  endtask

  task automatic read_registers();
    logic [31:0] data;
    for (int offset = 0; offset <= 'h24; offset += 4)
      read(offset, data);
    read({$urandom_range(255), 24'h0} | ($urandom_range(63) << 2), data);
  endtask

  task automatic wait_register(input logic [31:0] address, input int bit_index, input logic value);
    logic [31:0] data;
    int polls;
    polls = 0;
    read(address, data);
    while (data[bit_index] !== value) begin
      polls++;
      if (polls > READY_POLLS)
        fail($sformatf("register %02h bit %0d did not read %b after %0d reads", address, bit_index, value, polls));
      repeat ($urandom_range(3)) @(posedge hclk);
      read(address, data);
    end
  endtask

  task automatic wait_ready();
    wait_register(STATUS, 0, 1'b1);
  endtask

  task automatic wait_settled();
    wait_register(STATUS, 1, 1'b0);
  endtask

  // background bus traffic
  // config_mode 0 rewrites the configuration in use, 1 writes random values over every field's range.
  bit          background;
  bit          background_idle;
  int          config_mode = 0;
  int          background_gap;
  logic [31:0] config0_value = CONFIG0_RESET;
  logic [31:0] config1_value = CONFIG1_RESET;

  function automatic logic [31:0] random_address();
    logic [31:0] address;
    address = $urandom();
    if ($urandom_range(1))
      address[7:2] = $urandom_range(9);
    return address;
  endfunction

  task automatic config_write();
    logic [31:0] data;
    logic [31:0] address;
    address = $urandom_range(1) ? CONFIG1 : CONFIG0;
    if (config_mode == 1)
      data = $urandom();
    else
      data = address == CONFIG0 ? config0_value : config1_value;
    write(address, data);
  endtask

  task automatic random_operation();
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] control;
    int draw;
    draw = $urandom_range(99);
    if (draw < 40) begin
      transfer(1'b1, NONSEQ, 1'b0, random_address(), 32'h0, $urandom_range(2), $urandom_range(3) == 0 ?
               $urandom_range(3) : 0, 1'b0, data);
    end else if (draw < 60) begin
      config_write();
    end else if (draw < 70) begin
      transfer(1'b1, NONSEQ, 1'b1, random_address(), $urandom(), $urandom_range(1), 0, 1'b0, data);
    end else if (draw < 78) begin
      control = $urandom();
      control[0] = 1'b0;
      transfer(1'b1, NONSEQ, 1'b1, MBIST_CONTROL | ($urandom() & 32'hFFFF_FF03), control, 3'd2, 0, 1'b0, data);
    end else if (draw < 84) begin
      transfer(1'b1, NONSEQ, 1'b1, {$urandom_range(255), 24'h0} | (($urandom_range(1) ? 2 + $urandom_range(3) :
               7 + $urandom_range(56)) << 2), $urandom(), 3'd2, $urandom_range(2), 1'b0, data);
    end else if (draw < 90) begin
      transfer($urandom_range(1), $urandom_range(1), $urandom_range(1), random_address(), $urandom(), 3'd2, 0,
               1'b0, data);
    end else if (draw < 93) begin
      transfer(1'b0, NONSEQ, $urandom_range(1), random_address(), $urandom(), 3'd2, 0, 1'b0, data);
    end else if (draw < 97) begin
      claim_bus();
      second = config_mode == 1 ? $urandom() : config0_value;
      u_ahb.write_then_read(CONFIG0, second, random_address(), 1'b0, data);
      ahb_claimed = 1'b0;
    end else begin
      claim_bus();
      data = config_mode == 1 ? $urandom() : config1_value;
      second = config_mode == 1 ? $urandom() : config0_value;
      u_ahb.write_pair(CONFIG1, data, CONFIG0, second);
      ahb_claimed = 1'b0;
    end
  endtask

  initial begin
    background = 1'b0;
    background_idle = 1'b1;
    background_gap = 40;
    forever begin
      wait (background);
      background_idle = 1'b0;
      repeat ($urandom_range(background_gap)) @(posedge hclk);
      if (background && hresetn === 1'b1)
        random_operation();
      background_idle = 1'b1;
      @(posedge hclk);
    end
  end

  task automatic stop_background();
    background = 1'b0;
    wait (background_idle);
  endtask

  // resets
  // The resets of kind are asserted together at once. rst_n is held for core_cycles rising edges of clk and
  // released core_release ns after the last, and hresetn for ahb_cycles rising edges of hclk. With access set,
  // hresetn is released with the address phase of a transfer, as in the first hclk cycle after a reset. The bus
  // model may still be closing a transfer when hresetn is asserted, and is done one hclk period later.
  task automatic hold_resets(input reset_kind_t kind, input int core_cycles, input real core_release,
                             input int ahb_cycles, input bit access, input logic write_access,
                             input logic [31:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    if (kind != CORE) begin
      u_ahb.reset_assert();
      ahb_resets++;
    end
    if (kind != AHB) begin
      rst_n = 1'b0;
      core_resets++;
    end
    fork
      if (kind != AHB) begin
        repeat (core_cycles) @(posedge clk);
        #(core_release);
        rst_n = 1'b1;
      end
      if (kind != CORE) begin
        repeat (ahb_cycles - 1) @(posedge hclk);
        if (access) begin
          claim_bus();
          u_ahb.transfer(1'b1, NONSEQ, write_access, address, data, 3'd2, 0, 1'b1, read_data);
          ahb_claimed = 1'b0;
        end else begin
          @(posedge hclk);
          #(DRIVE_DELAY);
          u_ahb.reset_release();
        end
      end
    join
  endtask

  task automatic both_resets(input int core_cycles, input int ahb_cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    hold_resets(BOTH, core_cycles, DRIVE_DELAY, ahb_cycles, 1'b0, 1'b0, 32'h0, 32'h0);
  endtask

  // resets at any time in the cycle, of random length, with rst_n released at any time in the cycle
  task automatic random_reset(input reset_kind_t kind, input bit minimum, input bit access);
    #($urandom_range(999) * CLK_PERIOD / 1000.0);
    hold_resets(kind, minimum ? RST_N_MIN : RST_N_MIN + $urandom_range(40), $urandom_range(999) * CLK_PERIOD / 1000.0,
                minimum ? HRESETN_MIN : HRESETN_MIN + $urandom_range(10), access, $urandom_range(1), random_address(),
                $urandom());
  endtask

  // memory test control word
  // Fields from a test number, so that every value of every field comes at least once in 256 tests. Most
  // tests name a read, so that ADDRESS and BIT act, and the ignored bits are random.
  function automatic logic [31:0] test_control(input int number);
    logic [31:0] control;
    control = $urandom();
    control[0] = 1'b1;
    control[1] = number % 16 != 15;
    control[2] = number % 7 == 0;
    control[7:4] = 4'(number % 32 < 16 ? number % 16 : (number * 7) % 9);
    control[10:8] = 3'(number % 16 < 8 ? (number / 2) % 8 : number % 7);
    control[14:12] = 3'(number % 8 == 0 ? (number / 8) % 8 : 1 + number % 5);
    control[23:16] = 8'((number * 167) % 256);
    control[29:24] = 6'((number * 29 + number / 64) % 64);
    return control;
  endfunction

  // random bins
  // Segments of three kinds: uniform words over every field's range; a few indices with the level walking
  // through every shift, with dead or repeated microphones, which drives the block exponents over their range;
  // and full-scale, zero and unit samples.
  task automatic random_segment();
    logic [142:0] word;
    logic signed [15:0] part;
    int kind;
    int length;
    int shift;
    int indices [4];
    logic [3:0] dead;
    bit repeated;
    kind = $urandom_range(2);
    length = 32 + $urandom_range(480);
    shift = $urandom_range(15);
    dead = $urandom_range(3) == 0 ? 4'($urandom()) : 4'h0;
    repeated = $urandom_range(4) == 0;
    foreach (indices[i])
      indices[i] = $urandom_range(127);
    for (int n = 0; n < length; n++) begin
      word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      if (kind == 1) begin
        if ($urandom_range(7) == 0)
          shift = $urandom_range(1) ? (shift < 15 ? shift + 1 : 15) : (shift > 0 ? shift - 1 : 0);
        for (int part_index = 0; part_index < 8; part_index++) begin
          part = $signed(word[16 * part_index +: 16]) >>> shift;
          word[16 * part_index +: 16] = dead[part_index / 2] ? 16'sd0 : part;
        end
        word[134:128] = 7'(indices[$urandom_range(3)]);
        if ($urandom_range(1))
          word[142:135] = $urandom_range(1) ? 8'd0 : 8'($urandom_range(127));
      end else if (kind == 2) begin
        for (int part_index = 0; part_index < 8; part_index++) begin
          case ($urandom_range(5))
            0: word[16 * part_index +: 16] = 16'h8000;
            1: word[16 * part_index +: 16] = 16'h7FFF;
            2: word[16 * part_index +: 16] = 16'h0000;
            3: word[16 * part_index +: 16] = 16'hFFFF;
            4: word[16 * part_index +: 16] = 16'h0001;
            default: ;
          endcase
        end
        word[134:128] = 7'(indices[$urandom_range(1)]);
        word[142:135] = $urandom_range(1) ? 8'hFF : 8'h00;
      end
      if (repeated)
        word[127:96] = word[95:64];
      queue_bin(word);
    end
  endtask

  bit random_bins;

  initial begin
    random_bins = 1'b0;
    forever begin
      wait (random_bins);
      random_segment();
    end
  end

  task automatic drain();
    longint last;
    last = cycle + 4 * WATCHDOG_CYCLES;
    while (bin_queue.size() > 0 || in_flight > 0) begin
      @(posedge clk);
      if (cycle > last)
        fail($sformatf("%0d bins queued and %0d in the block after %0d cycles", bin_queue.size(), in_flight,
                       4 * WATCHDOG_CYCLES));
    end
  endtask

  task automatic start_clean();
    both_resets(RST_N_MIN + $urandom_range(20), HRESETN_MIN + $urandom_range(4));
    config0_value = CONFIG0_RESET;
    config1_value = CONFIG1_RESET;
    wait_ready();
  endtask

  // random bins and bus traffic with random configurations, from both resets
  task automatic start_traffic();
    start_clean();
    config_mode = 1;
    config_write();
    background = 1'b1;
    random_bins = 1'b1;
  endtask

  task automatic end_traffic();
    random_bins = 1'b0;
    drain();
    stop_background();
  endtask

  // runs

  // a scenario or bench case from the model's generator: its bins, its register writes before the bins that
  // they name, the configuration in use written again at random times and random reads
  task automatic run_stimulus(input string name, input string directory);
    int bins_file;
    int writes_file;
    string line;
    logic [95:0] writes [MAX_WRITES];
    logic [142:0] word;
    int write_count;
    int next_write;
    int number;
    bins_file = $fopen({directory, "/", name, ".bins.hex"}, "r");
    if (bins_file == 0)
      fail($sformatf("missing stimulus %s/%s.bins.hex", directory, name));
    foreach (writes[i])
      writes[i] = '1;
    writes_file = $fopen({directory, "/", name, ".writes.hex"}, "r");
    if (writes_file == 0)
      fail($sformatf("missing stimulus %s/%s.writes.hex", directory, name));
    $fclose(writes_file);
    $readmemh({directory, "/", name, ".writes.hex"}, writes);
    write_count = 0;
    while (write_count < MAX_WRITES && writes[write_count] !== '1)
      write_count++;

    start_clean();
    config_mode = 0;
    next_write = 0;
    number = 0;
    while ($fgets(line, bins_file) > 0) begin
      if ($sscanf(line, "%h", word) != 1)
        fail($sformatf("%s line %0d is not hexadecimal", name, number + 1));
      if (next_write < write_count && writes[next_write][95:64] == number) begin
        stop_background();
        while (bin_queue.size() > 0)
          @(posedge clk);
        for (; next_write < write_count && writes[next_write][95:64] == number; next_write++) begin
          write(writes[next_write][63:32], writes[next_write][31:0]);
          if (writes[next_write][63:32] == CONFIG0)
            config0_value = writes[next_write][31:0];
          if (writes[next_write][63:32] == CONFIG1)
            config1_value = writes[next_write][31:0];
        end
        if (number == 0)
          wait_settled();
      end
      background = 1'b1;
      queue_bin(word);
      number++;
    end
    $fclose(bins_file);
    drain();
    stop_background();
    repeat (20) @(posedge hclk);
    read_registers();
    $display("stimulus %s: %0d bins, %0d register writes", name, number, write_count);
  endtask

  task automatic run_random();
    start_traffic();
    while (cycle < cycle_limit - 2 * WATCHDOG_CYCLES) begin
      repeat (2000) @(posedge clk);
      gap_percent = $urandom_range(3) == 0 ? $urandom_range(80) : 5;
      ready_percent = $urandom_range(3) == 0 ? 30 + $urandom_range(70) : 95;
      if ($urandom_range(3) == 0)
        read_registers();
    end
    end_traffic();
    read_registers();
  endtask

  // one memory test a number, started while random bins stream, with the registers read during it
  task automatic run_memory_tests(input int first, input int count);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] data;
    start_traffic();
    for (int number = first; number < first + count; number++) begin
      control = test_control(number);
      repeat ($urandom_range(3000)) @(posedge clk);
      case ($urandom_range(7))
        0: begin
          write(MBIST_CONTROL, control, $urandom_range(1));
          write(MBIST_CONTROL, control);
        end
        1: begin
          claim_bus();
          u_ahb.write_pair(MBIST_CONTROL, control, MBIST_CONTROL, test_control(number + 1));
          ahb_claimed = 1'b0;
        end
        2: begin
          claim_bus();
          u_ahb.write_then_read(MBIST_CONTROL, control, MBIST_STATUS, 1'b0, data);
          ahb_claimed = 1'b0;
        end
        default: write(MBIST_CONTROL, control);
      endcase
      starts++;
      repeat ($urandom_range(5)) begin
        repeat ($urandom_range(4000)) @(posedge clk);
        read(MBIST_STATUS, data);
        read(MBIST_FAIL, data);
      end
      wait_register(MBIST_STATUS, 0, 1'b0);
      wait_ready();
      read(MBIST_STATUS, status);
      read(MBIST_FAIL, data);
      if (status[1] !== 1'b1)
        fail($sformatf("test %0d with MBIST_CONTROL %h did not run", number, control));
      $display("test %0d: MBIST_CONTROL %h, MBIST_STATUS %h, MBIST_FAIL %h", number, control, status, data);
    end
    end_traffic();
    read_registers();
  endtask

  // a short stretch in mode scan, with random shift data and capture cycles, then both resets
  task automatic scan_stretch();
    @(posedge clk);
    #(DRIVE_DELAY);
    comparing = 1'b0;
    out_data_known = 1'b0;
    test_mode = 1'b1;
    repeat (100 + $urandom_range(200)) begin
      scan_en = $urandom_range(7) != 0;
      scan_in = $urandom();
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    scan_en = 1'b0;
    scan_in = 8'h00;
    test_mode = 1'b0;
    scan_stretches++;
    both_resets(RST_N_MIN, HRESETN_MIN);
    comparing = 1'b1;
  endtask

  // resets of either domain, of both, at random times and lengths in random traffic and memory tests
  task automatic run_resets(input int count);
    logic [31:0] data;
    reset_kind_t kind;
    start_traffic();
    for (int number = 0; number < count; number++) begin
      if ($urandom_range(3) == 0) begin
        if ($urandom_range(3) != 0) begin
          wait_ready();
          wait_register(MBIST_STATUS, 0, 1'b0);
        end
        write(MBIST_CONTROL, test_control($urandom_range(255)));
        starts++;
        repeat ($urandom_range(1) ? $urandom_range(TEST_CYCLES) : TEST_CYCLES + $urandom_range(2000)) @(posedge clk);
      end else begin
        repeat ($urandom_range(3000)) @(posedge clk);
      end
      kind = reset_kind_t'($urandom_range(2));
      random_reset(kind, $urandom_range(1), $urandom_range(1));
      if (number % 16 == 8)
        scan_stretch();
      if ($urandom_range(2) == 0)
        read_registers();
    end
    end_traffic();
    wait_register(MBIST_STATUS, 0, 1'b0);
    wait_ready();
    read_registers();
  endtask

  // rising edges of hclk or clk, then the drive delay
  task automatic wait_edges(input bit hclk_units, input int count);
    repeat (count) begin
      if (hclk_units)
        @(posedge hclk);
      else
        @(posedge clk);
    end
    #(DRIVE_DELAY);
  endtask

  // after a reset in a transfer: a START in the first hclk cycle after the release, which must be ignored, then
  // any test to its end, and the registers
  task automatic after_reset(input reset_kind_t kind);
    logic [31:0] data;
    if (kind == CORE) begin
      write(MBIST_CONTROL, test_control($urandom_range(255)));
    end
    repeat (INIT_CYCLES + 40) @(posedge clk);
    wait_register(MBIST_STATUS, 0, 1'b0);
    wait_ready();
    read(MBIST_STATUS, data);
    read(MBIST_FAIL, data);
    read(STATUS, data);
  endtask

  // a reset at its minimum, after which hresetn is released with a START, which must be ignored
  task automatic reset_during(input reset_kind_t kind);
    hold_resets(kind, RST_N_MIN, DRIVE_DELAY, HRESETN_MIN, 1'b1, 1'b1, MBIST_CONTROL, test_control($urandom_range(255)));
  endtask

  // Each point of a sweep starts from both resets and a few random bins through the block, which then stands
  // idle with a value on out_data.
  task automatic sweep_point();
    logic [142:0] word;
    both_resets(RST_N_MIN, HRESETN_MIN);
    wait_ready();
    wait_register(MBIST_STATUS, 0, 1'b0);
    repeat (1 + $urandom_range(3)) begin
      word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      queue_bin(word);
    end
    drain();
  endtask

  // a reset in a clk or hclk cycle of the START transfer, counted from the edge that ends the write's data phase
  task automatic start_point(input reset_kind_t kind, input bit hclk_units, input int offset);
    int transfers;
    transfers = u_ahb.transfers;
    fork
      write(MBIST_CONTROL, test_control(offset + 64 * hclk_units));
      begin
        wait (u_ahb.transfers != transfers);
        wait_edges(hclk_units, hclk_units ? offset : offset + 1);
        reset_during(kind);
      end
    join
  endtask

  // a reset in a clk cycle around the end of the march, or in an hclk cycle after RESULT_SWEEP_FIRST, which
  // covers the transfer of the result
  task automatic result_point(input reset_kind_t kind, input bit hclk_units, input int offset);
    longint test_edge;
    write(MBIST_CONTROL, test_control(offset + 64 * hclk_units + 128));
    while (dut_outputs.in_ready !== 1'b0)
      @(posedge clk);
    test_edge = cycle - 1;
    while (cycle < test_edge + MARCH_END_CYCLE + RESULT_SWEEP_FIRST + (hclk_units ? 0 : offset))
      @(posedge clk);
    wait_edges(1'b1, hclk_units ? offset : 0);
    reset_during(kind);
  endtask

  task automatic sweep(input bit result, input reset_kind_t kind);
    int points;
    for (int hclk_units = 0; hclk_units < 2; hclk_units++) begin
      if (result)
        points = hclk_units ? RESULT_SWEEP_HCLK : RESULT_SWEEP_CYCLES;
      else
        points = hclk_units ? START_SWEEP_HCLK : START_SWEEP_CYCLES;
      for (int offset = 0; offset < points; offset++) begin
        sweep_point();
        if (result)
          result_point(kind, hclk_units, offset);
        else
          start_point(kind, hclk_units, offset);
        starts++;
        after_reset(kind);
        $display("%s sweep, reset %s at %s offset %0d: %0d tests seen", result ? "result" : "START", kind.name(),
                 hclk_units ? "hclk" : "clk", offset, tests_seen);
      end
    end
  endtask

  function automatic reset_kind_t kind_argument();
    string name;
    if (!$value$plusargs("kind=%s", name))
      name = "CORE";
    if (name == "AHB")
      return AHB;
    if (name == "BOTH")
      return BOTH;
    return CORE;
  endfunction

  // clocks
  // hclk starts at a phase that the run draws from its seed
  real hclk_offset = -1.0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    wait (hclk_offset >= 0.0);
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // memories and the run
  initial begin
    logic [63:0] word;
    string directory;
    string list;
    string name;
    int first;
    int count;

    if (!$value$plusargs("run=%s", run_name))
      run_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 50_000_000;
    if (!$value$plusargs("gap_percent=%d", gap_percent))
      gap_percent = 10;
    if (!$value$plusargs("ready_percent=%d", ready_percent))
      ready_percent = 90;
    void'($urandom(seed));

    `LOCKSTEP_FILL(u_sram_p0)
    `LOCKSTEP_FILL(u_sram_p1)
    `LOCKSTEP_FILL(u_sram_p2)
    `LOCKSTEP_FILL(u_sram_rn0)
    `LOCKSTEP_FILL(u_sram_rn1)
    `LOCKSTEP_FILL(u_sram_ry0)
    `LOCKSTEP_FILL(u_sram_ry1)
    `LOCKSTEP_FILL(u_sram_s0)
    `LOCKSTEP_FILL(u_sram_s1)

    hclk_offset = $urandom_range(19999) / 1000.0;
    $display("run %s, seed %0d, clk period %0.3f ns, hclk period %0.1f ns from %0.3f ns", run_name, seed,
             CLK_PERIOD, HCLK_PERIOD, hclk_offset);
    #(DRIVE_DELAY / 2.0);

    case (run_name)
      "stimulus": begin
        if (!$value$plusargs("stimulus=%s", list))
          fail("no +stimulus=NAME[,NAME]");
        if (!$value$plusargs("stimulus_dir=%s", directory))
          directory = "build/lockstep/stimulus";
        name = "";
        for (int i = 0; i <= list.len(); i++) begin
          if (i == list.len() || list[i] == ",") begin
            run_stimulus(name, directory);
            name = "";
          end else begin
            name = {name, string'(list[i])};
          end
        end
      end
      "random": run_random();
      "mbist": begin
        if (!$value$plusargs("first=%d", first))
          first = 0;
        if (!$value$plusargs("tests=%d", count))
          count = 16;
        run_memory_tests(first, count);
      end
      "resets": begin
        if (!$value$plusargs("resets=%d", count))
          count = 40;
        run_resets(count);
      end
      "start_sweep": sweep(1'b0, kind_argument());
      "result_sweep": sweep(1'b1, kind_argument());
      default: fail("unknown run");
    endcase

    $display("%0d clk cycles, %0d comparisons (%0d with x), %0d bins in, %0d bins out, %0d bus transfers, %s, %s", cycle,
             compares, unknown_compares, bins_in, bins_out, u_ahb.transfers,
             $sformatf("%0d rst_n, %0d hresetn", core_resets, ahb_resets),
             $sformatf("%0d START writes, %0d tests seen, %0d scan stretches", starts, tests_seen, scan_stretches));
    $display("LOCKSTEP PASS %s", run_name);
    $finish;
  end

endmodule
