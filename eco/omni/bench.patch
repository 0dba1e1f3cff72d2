diff --git a/design.json b/design.json
index da52e7d..d28d884 100644
--- a/design.json
+++ b/design.json
@@ -67,10 +67,10 @@
       "+test=resets_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=ahb +seed=4",
       "+test=stream +seed=5",
-      "+test=linkdown",
+      "+test=omni +seed=6",
+      "+test=inverse",
       "+test=pause +test_mode",
       "+test=coherent",
-      "+test=rounding",
       "+test=ears"
     ]
   },
diff --git a/tb/mvdr_tb.sv b/tb/mvdr_tb.sv
index 8be45e3..d4d6fcf 100644
--- a/tb/mvdr_tb.sv
+++ b/tb/mvdr_tb.sv
@@ -17,6 +17,10 @@ module mvdr_tb;
   localparam longint RUN_LIMIT_CYCLES = 20000000;
   localparam int PROBE_BINS = 3;
   localparam int INIT_CYCLES = 260;
+  localparam int MAX_CHANGES = 256;
+  localparam int OMNI_HRESETN = 80;
+  localparam int OMNI_ON [3] = '{1, 4, 6};
+  localparam int OMNI_OFF [3] = '{5, 7, 0};
 
   localparam logic [31:0] CONFIG0 = 32'h00;
   localparam logic [31:0] CONFIG1 = 32'h04;
@@ -26,7 +30,8 @@ module mvdr_tb;
   localparam logic [31:0] ID = 32'h14;
   localparam logic [31:0] CONFIG0_RESET = 32'h0833_A480;
   localparam logic [31:0] CONFIG1_RESET = 32'h0000_0008;
-  localparam logic [31:0] ID_VALUE = 32'h4D56_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4D56_0003;
+  localparam logic [31:0] OMNI = 32'h1000_0000;
   localparam logic [31:0] READY = 32'h1;
   localparam logic [31:0] SYNC_BUSY = 32'h2;
 
@@ -75,6 +80,10 @@ module mvdr_tb;
   bit           watching;
   bit           watch_done;
   int           watch_reads;
+  int           change_set [MAX_CHANGES];
+  longint       change_start [MAX_CHANGES];
+  longint       change_end [MAX_CHANGES];
+  int           change_count;
 
   mvdr dut (
     .clk       (clk),
@@ -153,7 +162,7 @@ module mvdr_tb;
   // registers
   function automatic logic [31:0] legal_config0(input logic [31:0] value);
     logic [31:0] result;
-    result = value & 32'h0FFF_FFFF;
+    result = value & 32'h1FFF_FFFF;
     if (result[11:8] == 4'd0)
       result[11:8] = 4'd1;
     if (result[15:12] == 4'd0)
@@ -690,13 +699,15 @@ module mvdr_tb;
 
   task automatic test_ahb();
     logic [31:0] data;
-    logic [31:0] patterns [8];
+    logic [31:0] patterns [12];
 
     // reset values and the map
     u_bins.load_case("config", 1'b1);
     save_config_lines();
     both_resets(20, 3);
     expect_register(CONFIG0, CONFIG0_RESET, "CONFIG0 reset value");
+    if (CONFIG0_RESET & OMNI)
+      fail("the bench's CONFIG0 reset value has OMNI set");
     expect_register(CONFIG1, CONFIG1_RESET, "CONFIG1 reset value");
     expect_register(ID, ID_VALUE, "ID");
     wait_ready();
@@ -715,6 +726,10 @@ module mvdr_tb;
     patterns[5] = 32'h0833_0480;
     patterns[6] = 32'h0000_0018;
     patterns[7] = 32'h0000_0019;
+    patterns[8] = 32'h1000_0000;
+    patterns[9] = 32'h10C8_A480;
+    patterns[10] = 32'hE0FF_A480;
+    patterns[11] = 32'h1F00_5A7F;
     foreach (patterns[i]) begin
       u_ahb.write(CONFIG0, patterns[i]);
       expect_register(CONFIG0, legal_config0(patterns[i]), $sformatf("CONFIG0 after writing %h", patterns[i]));
@@ -722,6 +737,17 @@ module mvdr_tb;
       expect_register(CONFIG1, legal_config1(patterns[i]), $sformatf("CONFIG1 after writing %h", patterns[i]));
     end
 
+    // OMNI leaves ETA as written
+    u_ahb.write(CONFIG0, 32'h0833_A480 | OMNI);
+    expect_register(CONFIG0, 32'h1833_A480, "CONFIG0 with OMNI and the reset ETA");
+    u_ahb.write_then_read(CONFIG0, 32'h1DC8_7F10, data);
+    if (data !== 32'h1DC8_7F10)
+      fail($sformatf("CONFIG0 read right after writing OMNI with ETA 200 returns %h", data));
+    u_ahb.write(CONFIG1, 32'h0000_0011);
+    expect_register(CONFIG0, 32'h1DC8_7F10, "CONFIG0 after a write to CONFIG1");
+    u_ahb.write(CONFIG0, 32'h0DC8_7F10);
+    expect_register(CONFIG0, 32'h0DC8_7F10, "CONFIG0 with OMNI cleared");
+
     // address decoding
     u_ahb.write(32'h0000_0104, 32'h0000_0007);
     expect_register(CONFIG1, 32'h0000_0007, "CONFIG1 written at offset 104");
@@ -780,8 +806,8 @@ module mvdr_tb;
     expect_register(CONFIG0, 32'h0445_5667, "CONFIG0 after two writes back to back");
 
     // hresetn at its minimum and at a long length, each with a write in the first cycle after it
-    ahb_reset_then(HRESETN_MIN, 1'b1, CONFIG0, 32'h0612_3C90, data);
-    expect_register(CONFIG0, 32'h0612_3C90, "CONFIG0 written in the first cycle after a short hresetn");
+    ahb_reset_then(HRESETN_MIN, 1'b1, CONFIG0, 32'h1612_3C90, data);
+    expect_register(CONFIG0, 32'h1612_3C90, "CONFIG0 written in the first cycle after a short hresetn");
     expect_register(CONFIG1, CONFIG1_RESET, "CONFIG1 after a short hresetn");
     ahb_reset_then(40, 1'b1, CONFIG1, 32'h0000_000C, data);
     expect_register(CONFIG1, 32'h0000_000C, "CONFIG1 written in the first cycle after a long hresetn");
@@ -891,6 +917,199 @@ module mvdr_tb;
     check_counters(1'b1, u_bins.bins_in);
   endtask
 
+  // configuration changes of case omni
+  // change 0 is the set in use when the case starts. change_start holds the cycle in which a write or hresetn
+  // began and change_end the cycle by which it had ended.
+  task automatic note_change(input int set, input longint start);
+    if (change_count >= MAX_CHANGES)
+      fail($sformatf("more than %0d configuration changes", MAX_CHANGES));
+    change_set[change_count] = set;
+    change_start[change_count] = start;
+    change_end[change_count] = u_bins.cycle;
+    change_count++;
+  endtask
+
+  task automatic write_set(input int set);
+    longint start;
+    start = u_bins.cycle;
+    u_ahb.write(CONFIG0, u_bins.set_config[set][31:0]);
+    note_change(set, start);
+  endtask
+
+  task automatic require_streaming(input string part);
+    if (!run_pending)
+      fail($sformatf("case omni ran out of bins before the writes of %s ended", part));
+    wait (!run_pending);
+  endtask
+
+  function automatic string describe_set(input int set);
+    return $sformatf("set %0d (CONFIG0 %h)", set, u_bins.set_config[set][31:0]);
+  endfunction
+
+  // Each output must come from a set that was written, in the order written. A bin whose output was taken before
+  // a change began cannot use it, and a bin taken in CONFIG_BOUND cycles or more after a change ended must use it
+  // or a later one. A set may be skipped when the next write follows it closely.
+  task automatic check_sets(output int used [MAX_CHANGES]);
+    int position;
+    int lowest;
+    int highest;
+    int set;
+    int ref_left;
+    int ref_right;
+    logic [70:0] got;
+    string found;
+
+    foreach (used[p])
+      used[p] = 0;
+    position = 0;
+    for (int i = 0; i < u_bins.out_count; i++) begin
+      got = u_bins.recorded[i];
+      lowest = 0;
+      highest = 0;
+      for (int p = 1; p < change_count; p++) begin
+        if (change_end[p] + CONFIG_BOUND <= u_bins.accept_cycle[i])
+          lowest = p;
+        if (change_start[p] < u_bins.out_cycle[i])
+          highest = p;
+      end
+      if (position > lowest)
+        lowest = position;
+      position = lowest;
+      while (position <= highest && got !== u_bins.set_word(change_set[position], i))
+        position++;
+      if (position > highest) begin
+        found = "no set";
+        for (int other = u_bins.set_count - 1; other >= 0; other--)
+          if (got === u_bins.set_word(other, i))
+            found = describe_set(other);
+        fail($sformatf("case omni: output bin %0d (%h) uses %s, while changes %0d to %0d (%s to %s) are allowed",
+                       i, got, found, lowest, highest, describe_set(change_set[lowest]),
+                       describe_set(change_set[highest > lowest ? highest : lowest])));
+      end
+      used[position]++;
+
+      // with OMNI each output is its reference sample
+      set = change_set[position];
+      if (u_bins.set_config[set][28]) begin
+        ref_left = u_bins.set_config[set][25:24];
+        ref_right = u_bins.set_config[set][27:26];
+        if (got[31:0] !== u_bins.bin_in[i][32 * ref_left +: 32] || got[63:32] !== u_bins.bin_in[i][32 * ref_right +: 32])
+          fail($sformatf("case omni: output bin %0d (%h) with OMNI is not the reference samples %h and %h", i, got,
+                         u_bins.bin_in[i][32 * ref_left +: 32], u_bins.bin_in[i][32 * ref_right +: 32]));
+      end
+    end
+  endtask
+
+  function automatic int changes_used(input int used [MAX_CHANGES], input int first, input int last);
+    int count;
+    count = 0;
+    for (int p = first; p <= last; p++)
+      if (used[p] > 0)
+        count++;
+    return count;
+  endfunction
+
+  task automatic test_omni();
+    int used [MAX_CHANGES];
+    int part_first [5];
+    int omni_bins;
+    longint start;
+
+    start_case("omni", 1'b0);
+    u_bins.load_sets();
+    if (u_bins.set_count < 8 || u_bins.set_config[0][31:0] !== CONFIG0_RESET ||
+        u_bins.set_config[3][31:0] !== (u_bins.set_config[2][31:0] & ~OMNI))
+      fail("case omni does not have the reset value as set 0 and the mixture of set 2 as set 3");
+    for (int set = 1; set < u_bins.set_count; set++)
+      if ((u_bins.set_config[set][31:0] ^ CONFIG0_RESET) & ~32'h1FFF_0000)
+        fail($sformatf("case omni %s changes a field that reaches the bin state", describe_set(set)));
+    change_count = 0;
+    note_change(0, 0);
+
+    // pairs of writes 0 to 24 hclk cycles apart, OMNI set by the first and cleared by the second, so that the
+    // second lands before, during and after the first one's transfer
+    part_first[0] = change_count;
+    start_bins(0, 47, 1'b0, 1'b0);
+    wait_outputs(2);
+    start = u_bins.cycle;
+    u_ahb.write_pair(CONFIG0, u_bins.set_config[6][31:0], CONFIG0, u_bins.set_config[7][31:0]);
+    note_change(6, start);
+    note_change(7, start);
+    for (int gap = 0; gap <= 24; gap++) begin
+      write_set(OMNI_ON[gap % 3]);
+      repeat (gap) @(posedge hclk);
+      write_set(OMNI_OFF[gap % 3]);
+      repeat (40 + u_bins.random_below(80)) @(posedge clk);
+    end
+    require_streaming("the write pairs");
+
+    // OMNI toggled 0 to 189 clk cycles after an output bin is taken, so that the capture falls on every cycle
+    // around a bin start
+    part_first[1] = change_count;
+    start_bins(48, 127, 1'b0, 1'b0);
+    for (int delay = 0; delay < 190; delay += 7) begin
+      automatic int seen = u_bins.out_count;
+      wait (u_bins.out_count != seen);
+      repeat (delay) @(posedge clk);
+      write_set((delay / 7) % 2 ? OMNI_OFF[(delay / 14) % 3] : OMNI_ON[(delay / 14) % 3]);
+    end
+    require_streaming("the writes at bin boundaries");
+
+    // OMNI with ETA 200 over OMNI 0 with ETA 51, then hresetn 0 to 63 clk cycles after the write, across the load
+    // of the holding register and the capture in the core. hresetn stays low for longer than a bin, so that a bin
+    // starts with whatever the core captured.
+    part_first[2] = change_count;
+    write_set(0);
+    settle_configuration();
+    start_bins(128, 255, 1'b0, 1'b0);
+    for (int offset = 0; offset < 64; offset++) begin
+      write_set(2);
+      repeat (offset) @(posedge clk);
+      #(DRIVE_DELAY);
+      start = u_bins.cycle;
+      u_ahb.reset_assert();
+      repeat (OMNI_HRESETN) @(posedge hclk);
+      #(DRIVE_DELAY);
+      u_ahb.reset_release();
+      note_change(0, start);
+      settle_configuration();
+    end
+    require_streaming("the resets");
+    wait_outputs(256);
+
+    // writes while the core is idle between frames, each used from the next bin on
+    part_first[3] = change_count;
+    for (int step = 0; step < 4; step++) begin
+      u_bins.idle(600);
+      write_set(step % 2 ? OMNI_OFF[step / 2] : OMNI_ON[step / 2]);
+      repeat (CONFIG_BOUND) @(posedge clk);
+      run_bins(256 + 4 * step, 259 + 4 * step, 1'b0, 1'b0);
+      wait_outputs(260 + 4 * step);
+    end
+    part_first[4] = change_count;
+    if (u_bins.bins_in != 272)
+      fail($sformatf("case omni has %0d bins, the run sends 272", u_bins.bins_in));
+
+    check_sets(used);
+    omni_bins = 0;
+    for (int p = 0; p < change_count; p++)
+      if (u_bins.set_config[change_set[p]][28])
+        omni_bins += used[p];
+    $display("case omni: %0d bins match, %0d of them with OMNI, over %0d configuration changes", u_bins.out_count,
+             omni_bins, change_count - 1);
+    $display("write pairs: %0d of %0d sets used; bin boundaries: %0d of %0d; idle: %0d of %0d",
+             changes_used(used, part_first[0], part_first[1] - 1), part_first[1] - part_first[0],
+             changes_used(used, part_first[1], part_first[2] - 1), part_first[2] - part_first[1],
+             changes_used(used, part_first[3], part_first[4] - 1), part_first[4] - part_first[3]);
+    omni_bins = 0;
+    for (int p = part_first[2] + 1; p < part_first[3]; p += 2)
+      if (used[p] > 0)
+        omni_bins++;
+    $display("hresetn after the write: OMNI with ETA 200 used in %0d of 64 offsets, the reset values in the rest",
+             omni_bins);
+    check_counters(1'b1, u_bins.out_count);
+  endtask
+
   task automatic test_ears();
     real left_db;
     real right_db;
@@ -964,6 +1183,11 @@ module mvdr_tb;
       "resets_min": test_resets_min();
       "ahb": test_ahb();
       "stream": test_stream();
+      "inverse": begin
+        run_case("linkdown", 1'b0);
+        run_case("rounding", 1'b0);
+      end
+      "omni": test_omni();
       "linkdown": run_case("linkdown", 1'b0);
       "pause": run_case("pause", 1'b0);
       "coherent": begin
diff --git a/tb/mvdr_tb_bins.sv b/tb/mvdr_tb_bins.sv
index 177a15e..8287627 100644
--- a/tb/mvdr_tb_bins.sv
+++ b/tb/mvdr_tb_bins.sv
@@ -15,6 +15,8 @@ module mvdr_tb_bins (
   localparam int MAX_BINS = 4096;
   localparam int MAX_WRITES = 64;
   localparam int INPUT_TIMEOUT = 40000;
+  localparam int MAX_SETS = 8;
+  localparam int SET_BINS = 512;
 
   // case data
   string        case_dir;
@@ -27,6 +29,9 @@ module mvdr_tb_bins (
   int           bins_in;
   int           bins_out;
   int           write_count;
+  logic [32:0]  set_config [MAX_SETS];
+  logic [70:0]  set_output [MAX_SETS * SET_BINS];
+  int           set_count;
 
   // sink state
   longint       cycle;
@@ -189,6 +194,38 @@ module mvdr_tb_bins (
     end
   endtask
 
+  // loads NAME.sets.hex and, for each line J, NAME.out.J.hex into set_output
+  task automatic load_sets();
+    string path;
+    int length;
+    path = {case_dir, "/", case_name, ".sets.hex"};
+    require_file(path);
+    for (int i = 0; i < MAX_SETS; i++)
+      set_config[i] = '1;
+    $readmemh(path, set_config);
+    set_count = 0;
+    while (set_count < MAX_SETS && set_config[set_count] !== '1)
+      set_count++;
+    if (set_count == 0 || bins_in > SET_BINS)
+      fail($sformatf("case %s has %0d sets and %0d bins", case_name, set_count, bins_in));
+    for (int set = 0; set < set_count; set++) begin
+      if ($isunknown(set_config[set]))
+        fail($sformatf("case %s set %0d is not hexadecimal", case_name, set));
+      load_candidate(set, length);
+      if (length != bins_in)
+        fail($sformatf("case %s set %0d has %0d output bins, not %0d", case_name, set, length, bins_in));
+      for (int i = 0; i < length; i++) begin
+        if ($isunknown(candidate[i]))
+          fail($sformatf("case %s set %0d line %0d is not hexadecimal", case_name, set, i + 1));
+        set_output[set * SET_BINS + i] = candidate[i][70:0];
+      end
+    end
+  endtask
+
+  function automatic logic [70:0] set_word(input int set, input int i);
+    return set_output[set * SET_BINS + i];
+  endfunction
+
   function automatic int candidate_mismatch(input int length);
     for (int i = 0; i < length; i++)
       if (recorded[i] !== candidate[i][70:0])
