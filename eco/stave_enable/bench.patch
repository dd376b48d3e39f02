diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=reset_cfg",
       "+test=reset_min",
       "+test=bus_reset",
-      "+test=extremes"
+      "+test=extremes",
+      "+test=stave_enable"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/aoa_tb.sv b/tb/aoa_tb.sv
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] BAND_STEPS = 8'h02;
   localparam logic [7:0] FIT_STALLS = 8'h03;
   localparam logic [7:0] STEP0 = 8'h08;
+  localparam logic [7:0] STAVE_ENABLE = 8'h20;
 
   localparam int COMMIT_BUSY = 0;
   localparam int SNAPSHOT_BUSY = 1;
@@ -34,6 +35,7 @@
   localparam int DSP_ACTIVE = 4;
 
   localparam logic [31:0] STEP_MASK = 32'hffff_0f07;
+  localparam logic [31:0] ENABLE_MASK = 32'h000f_ffff;
 
   // stave link pacing
   localparam int HOLD = 0;
@@ -144,6 +146,8 @@
   // case data
   logic [63:0] case_word [CASE_WORDS];
   logic [31:0] table_value [TABLES][8];
+  logic [19:0] table_enable [TABLES];
+  bit          table_enable_given [TABLES];
   int          table_count = 0;
   logic [55:0] stave_row [STAVE_ROWS];
   int          segment_first_stave [SEGMENTS];
@@ -177,6 +181,10 @@
     if (words < 2 || words > CASE_WORDS || case_word[words - 1][63:56] != 8'hee)
       $fatal(1, "case file %s is truncated", path);
 
+    for (int t = 0; t < TABLES; t++) begin
+      table_enable[t] = 20'hfffff;
+      table_enable_given[t] = 0;
+    end
     staves = 0;
     records = 0;
     segment = -1;
@@ -222,6 +230,10 @@
           record_row[records] = case_word[k][36:0];
           records++;
         end
+        8'h07: begin
+          table_enable[case_word[k][47:40]] = case_word[k][19:0];
+          table_enable_given[case_word[k][47:40]] = 1;
+        end
         default: $fatal(1, "case file %s: unknown word %h at %0d", path, case_word[k], k);
       endcase
     end
@@ -809,6 +821,7 @@
   logic        command_value;
   int          command_limit;
   logic [31:0] command_result;
+  int          command_ack_cycle;
 
   localparam int ACCESS = 1;
   localparam int POLL = 2;
@@ -863,6 +876,7 @@
           fail($sformatf("a request held across a clk_cfg reset got cfg_ack at clk_cfg edge %0d after the release, expected edge 4",
                          cfg_cycle - cfg_release_cycle + 1));
         command_result = cfg_rdata;
+        command_ack_cycle = cfg_cycle;
         cfg_req <= #3 1'b0;
         count = 0;
         do begin
@@ -948,6 +962,23 @@
       if (data !== table_value[id][k])
         fail($sformatf("STEP %0d reads %h, expected %h", k, data, table_value[id][k]));
     end
+    if (table_enable_given[id])
+      write_enable(id, verify);
+  endtask
+
+  // A table without its own enables is committed with STAVE_ENABLE as it stands.
+  task automatic write_enable(int id, bit verify = 1);
+    logic [31:0] data;
+    logic [31:0] junk;
+
+    junk = next_random(cfg_random) & ~ENABLE_MASK;
+    write_register(STAVE_ENABLE, {12'd0, table_enable[id]} | junk);
+    if (verify) begin
+      read_register(STAVE_ENABLE, data);
+      if (data !== {12'd0, table_enable[id]})
+        fail($sformatf("STAVE_ENABLE reads %h after a write of %h, expected %h", data, {12'd0, table_enable[id]} | junk,
+                       {12'd0, table_enable[id]}));
+    end
   endtask
 
   task automatic start_commit(int id, logic [31:0] control = 32'd1);
@@ -1954,6 +1985,401 @@
     wait_quiet();
   endtask
 
+  // stave enables
+  int enable_busy_writes = 0;
+  int enable_trials = 0;
+  int trial_first = 0;
+  int trial_second = 0;
+  int reset_reads = 0;
+  int reload_reads = 0;
+  bit req_at_release = 0;
+
+  always @(posedge rst_cfg_n)
+    req_at_release = cfg_req;
+
+  task automatic expect_enable(logic [31:0] expected, string where);
+    logic [31:0] data;
+
+    read_register(STAVE_ENABLE, data);
+    if (data !== expected)
+      fail($sformatf("STAVE_ENABLE reads %h %s, expected %h", data, where, expected));
+  endtask
+
+  task automatic enable_register_checks();
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] patterns [6] = '{32'hfff0_0000, 32'h5a5a_5a5a, 32'ha5a5_a5a5, 32'h0000_0001, 32'h8008_0000,
+                                  32'hffff_ffff};
+    logic [7:0] near;
+
+    expect_enable(32'h000f_ffff, "after power-up");
+    foreach (patterns[k]) begin
+      write_register(STAVE_ENABLE, patterns[k]);
+      expect_enable(patterns[k] & ENABLE_MASK, $sformatf("after a write of %h", patterns[k]));
+    end
+
+    // addresses one bit away, CONTROL without its start bits
+    value = 32'h0003_c5a9;
+    write_register(STAVE_ENABLE, value);
+    for (int b = 0; b < 8; b++) begin
+      near = STAVE_ENABLE ^ 8'(1 << b);
+      write_register(near, near == CONTROL ? ~value & 32'hffff_fffc : ~value);
+      if (near != CONTROL) begin
+        read_register(near, data);
+        if (data !== 32'd0)
+          fail($sformatf("unlisted address %h reads %h", near, data));
+      end
+      expect_enable(value, $sformatf("after a write to address %h", near));
+    end
+
+    // steps and enables apart
+    for (int k = 0; k < 8; k++)
+      write_register(STEP0 + 8'(k), ~value);
+    expect_enable(value, "after writes to the STEP registers");
+    write_register(STAVE_ENABLE, ~value);
+    for (int k = 0; k < 8; k++) begin
+      read_register(STEP0 + 8'(k), data);
+      if (data !== (~value & STEP_MASK))
+        fail($sformatf("STEP %0d reads %h after a write to STAVE_ENABLE, expected %h", k, data, ~value & STEP_MASK));
+    end
+  endtask
+
+  // the tables that the record sets of a segment's first range sample name
+  function automatic int segment_table(int segment, int position);
+    return int'(set_table[sample_first_set[segment_first_sample[segment]] + position]);
+  endfunction
+
+  // A STAVE_ENABLE write right behind a COMMIT. It counts when STATUS still shows the commit
+  // busy after it, and the staged enables must then read unchanged.
+  task automatic enable_busy_write(int id, output bit held);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] junk;
+
+    junk = (~{12'd0, table_enable[id]} & ENABLE_MASK) | (next_random(cfg_random) & ~ENABLE_MASK);
+    write_register(STAVE_ENABLE, junk);
+    read_status(status);
+    read_register(STAVE_ENABLE, data);
+    held = status[COMMIT_BUSY] === 1'b1;
+    if (held) begin
+      enable_busy_writes++;
+      if (data !== {12'd0, table_enable[id]})
+        fail($sformatf("STAVE_ENABLE reads %h after a write of %h during a commit, expected the staged %h", data, junk,
+                       {12'd0, table_enable[id]}));
+    end
+  endtask
+
+  // wait for more range samples to be judged, or for the segment to run dry
+  task automatic enable_settle(int count);
+    int checked;
+
+    checked = samples_checked;
+    while (samples_checked < checked + count &&
+           !(drive_position >= drive_stop && check_baseline == 0 &&
+             check_sample == segment_first_sample[check_segment] + drive_opened))
+      @(posedge clk_dsp);
+  endtask
+
+  // One reset with a non-default enable staged, in mid-traffic or in one clk_cfg cycle of its
+  // commit: delay -1 is the cycle before the access that starts it, 0 the cycle after.
+  task automatic enable_trial(bit dsp, bit in_commit, int delay);
+    logic [31:0] status;
+    int id;
+    int last;
+
+    id = int'(committed_table[commits_started - 1]) == trial_first ? trial_second : trial_first;
+    write_enable(id, 0);
+    last = segment_first_stave[drive_segment] + segment_staves[drive_segment];
+    start_drive(TOP, last);
+    repeat (pick(20, 150)) @(posedge clk_dsp);
+    enable_trials++;
+
+    fork
+      begin
+        if (in_commit)
+          start_commit(id);
+      end
+      begin
+        if (in_commit) begin
+          // the request's fields settle within 10 ns of cfg_req
+          forever begin
+            @(posedge cfg_req);
+            #(10.0);
+            if (cfg_write === 1'b1 && cfg_addr === CONTROL)
+              break;
+          end
+          if (delay < 0) begin
+            #(pick(0, 6) * 1.0 + 0.37);
+          end else begin
+            @(posedge clk_cfg);
+            repeat (delay) @(posedge clk_cfg);
+            #(pick(1, 18) * 1.0 + 0.37);
+          end
+        end else begin
+          #(pick(0, 199) * 0.1 + 0.013);
+        end
+        if (drive_position >= last)
+          fail($sformatf("%s reset of trial %0d after the last stave of segment %0d", dsp ? "clk_dsp" : "clk_cfg",
+                         enable_trials, drive_segment));
+        pulse_resets(dsp, !dsp, 60.0 + pick(0, 40));
+      end
+    join
+
+    // recover as software would
+    if (dsp) begin
+      expect_enable({12'd0, table_enable[id]}, "after a clk_dsp reset");
+      if (in_commit)
+        finish_commit(1);
+      poll_status(COMMIT_BUSY, 1'b0, 400, status);
+      poll_status(DSP_ACTIVE, 1'b1, 400, status);
+      if (status[TABLE_VALID] !== 1'b1) begin
+        start_commit(id);
+        finish_commit(1);
+        poll_status(TABLE_VALID, 1'b1, 10, status);
+      end
+    end else begin
+      if (in_commit)
+        finish_commit(0);
+      poll_status(COMMIT_BUSY, 1'b0, 400, status);
+      expect_enable(32'h000f_ffff, "after a clk_cfg reset");
+      if (status[TABLE_VALID] !== 1'b1 || status[DSP_ACTIVE] !== 1'b1)
+        fail($sformatf("STATUS %h after a clk_cfg reset alone, expected TABLE_VALID and DSP_ACTIVE", status));
+      write_enable(id, 1);
+      start_commit(id);
+      finish_commit(1);
+    end
+    start_drive(TOP, segment_first_stave[drive_segment] + segment_staves[drive_segment]);
+    enable_settle(2);
+  endtask
+
+  // A STAVE_ENABLE read around a clk_cfg reset, with a value other than every stave staged
+  // before it. With delay below 0 the request is raised at edge -delay of the reset and held
+  // through it, otherwise it is raised at edge delay + 1 after rst_cfg_n rises. The reset
+  // ends 1.37 to 18.37 ns after a clk_cfg edge, far from a tie. Requests raised up to edge 2
+  // are served at edge 3, the cycle that reloads every stave.
+  task automatic enable_reset_read(int delay);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] junk;
+    string where;
+    int served;
+
+    poll_status(COMMIT_BUSY, 1'b0, 20, status);
+    value = next_random(cfg_random) & ENABLE_MASK & ~(32'd1 << pick(0, 19));
+    junk = next_random(cfg_random) & ~ENABLE_MASK;
+    write_register(STAVE_ENABLE, value | junk);
+    expect_enable(value, "before a clk_cfg reset");
+
+    @(posedge clk_cfg);
+    #(pick(1, 18) * 1.0 + 0.37);
+    if (delay < 0) begin
+      where = $sformatf("raised at clk_cfg edge %0d of a reset and held through it", -delay);
+      fork
+        pulse_resets(0, 1, 20.0 * (5 + pick(0, 2)));
+        begin
+          repeat (-delay - 1) @(posedge clk_cfg);
+          read_register(STAVE_ENABLE, data);
+        end
+      join
+      if (!req_at_release)
+        fail($sformatf("the STAVE_ENABLE read %s was not pending when rst_cfg_n rose", where));
+    end else begin
+      where = $sformatf("raised at clk_cfg edge %0d after a reset", delay + 1);
+      pulse_resets(0, 1, 20.0 * (3 + pick(0, 2)));
+      repeat (delay) @(posedge clk_cfg);
+      read_register(STAVE_ENABLE, data);
+    end
+    reset_reads++;
+
+    served = command_ack_cycle - cfg_release_cycle;
+    if (served == 3)
+      reload_reads++;
+    if (served != (delay < 2 ? 3 : delay + 2))
+      fail($sformatf("the STAVE_ENABLE read %s got cfg_ack at clk_cfg edge %0d after the release, expected edge %0d", where,
+                     served + 1, delay < 2 ? 4 : delay + 3));
+    if (data !== 32'h000f_ffff)
+      fail($sformatf("STAVE_ENABLE reads %h in a read %s, expected 000fffff (%h staged before the reset)", data, where,
+                     value));
+    expect_enable(32'h000f_ffff, {"after a read ", where});
+  endtask
+
+  task automatic run_stave_enable();
+    logic [31:0] data;
+    logic [31:0] status;
+    int last;
+    int id;
+    int opened;
+    int base;
+    int count;
+    int switches;
+    bit held;
+
+    bus_percent = 30;
+    ready_mode = READY_RANDOM;
+    ready_percent = 95;
+    power_up();
+    enable_register_checks();
+
+    // fixed enables, each committed at a quiet point
+    next_segment();
+    monitor_start();
+    play_segment(LINE, 0);
+    wait_quiet();
+    check_counters("fixed stave enables", 1);
+    monitor_check("fixed stave enables", last_fit_stalls);
+
+    // a framing error on a stave that is off
+    #(0.7);
+    pulse_resets(1, 0, 90.0);
+    play_segment(MIXED, 0);
+    wait_quiet();
+
+    // a commit that waits for the end of a clk_dsp reset, and a write to STAVE_ENABLE meanwhile
+    #(0.7);
+    assert_dsp_reset();
+    id = segment_table(drive_segment, 0);
+    #(100.0);
+    write_table(id);
+    commit_table_log(id);
+    write_register(CONTROL, 32'd1);
+    write_register(STAVE_ENABLE, ~{12'd0, table_enable[id]});
+    read_status(status);
+    if (status[COMMIT_BUSY] !== 1'b1)
+      fail($sformatf("STATUS %h with a commit waiting for the clk_dsp reset, expected COMMIT_BUSY", status));
+    enable_busy_writes++;
+    expect_enable({12'd0, table_enable[id]}, "after a write while a commit waits for the clk_dsp reset");
+    #(0.7);
+    rst_dsp_n = 1'b1;
+    finish_commit(1);
+    poll_status(TABLE_VALID, 1'b1, 200, status);
+
+    // Commits in every phase of a range sample, first at the line rate and then at the top
+    // rate. At the top rate every other sweep commits twice: once in mid-sample, so that the
+    // next baseline 0 switches copies, and again just after that switch, so that the capture
+    // waits for the baselines still in the lane and a STAVE_ENABLE write meets COMMIT_BUSY.
+    last = segment_first_stave[drive_segment] + segment_staves[drive_segment];
+    count = sample_sets[segment_first_sample[drive_segment]];
+    switches = table_switches;
+    start_drive(LINE, last);
+    for (int sweep = 0; sweep < 16; sweep++) begin
+      id = segment_table(drive_segment, (sweep + 1) % count);
+      write_enable(id, sweep % 4 == 0);
+      opened = drive_opened;
+      while (drive_opened == opened)
+        @(posedge clk_dsp);
+      base = cycle;
+      if (sweep < 8 || sweep % 2 == 0) begin
+        while (cycle < base + (sweep < 8 ? sweep * 23 : (sweep * 43) % 180))
+          @(posedge clk_dsp);
+        start_commit(id);
+        finish_commit(1);
+      end else begin
+        while (cycle < base + 60)
+          @(posedge clk_dsp);
+        start_commit(id);
+        finish_commit(1);
+        opened = drive_opened;
+        while (drive_opened == opened)
+          @(posedge clk_dsp);
+        base = cycle;
+        while (cycle < base + 33 + (sweep / 2 % 4) * 2)
+          @(posedge clk_dsp);
+        start_commit(id);
+
+        // a repeated commit with no write keeps the staged enables, and a write that missed
+        // the commit is undone
+        enable_busy_write(id, held);
+        finish_commit(1);
+        if (held) begin
+          start_commit(id);
+          finish_commit(1);
+        end else begin
+          write_enable(id, 0);
+        end
+      end
+      if (sweep == 8)
+        start_drive(TOP, last);
+    end
+    if (drive_position >= last)
+      fail("the commit sweep ran out of range samples");
+    if (table_switches - switches < 12)
+      fail($sformatf("only %0d table switches in the commit sweep", table_switches - switches));
+    $display("stave enable sweep: %0d commits, %0d table switches, %0d STAVE_ENABLE writes seen during a commit",
+             commits_started, table_switches - switches, enable_busy_writes);
+
+    // a clk_cfg reset alone: the active copy stays, the staging register returns to every stave
+    trial_first = segment_table(segment_count - 1, 0);
+    trial_second = segment_table(segment_count - 1, 1);
+    commit_table(trial_first);
+    enable_settle(2);
+    write_enable(trial_second);
+    #(0.7);
+    pulse_resets(0, 1, 80.0);
+    poll_status(COMMIT_BUSY, 1'b0, 20, status);
+    expect_enable(32'h000f_ffff, "after a clk_cfg reset");
+    for (int k = 0; k < 8; k++) begin
+      read_register(STEP0 + 8'(k), data);
+      if (data !== table_value[trial_first][k])
+        fail($sformatf("STEP %0d after a clk_cfg reset reads %h, expected the held %h", k, data,
+                       table_value[trial_first][k]));
+    end
+    enable_settle(3);
+
+    // a write held across a clk_cfg reset meets COMMIT_BUSY and is ignored
+    #(0.7);
+    rst_cfg_n = 1'b0;
+    cfg_resets++;
+    fork
+      begin
+        repeat (2) @(posedge clk_cfg);
+        write_register(STAVE_ENABLE, {12'd0, table_enable[trial_second]});
+      end
+      begin
+        #(100.0);
+        rst_cfg_n = 1'b1;
+      end
+    join
+    poll_status(COMMIT_BUSY, 1'b0, 20, status);
+    expect_enable(32'h000f_ffff, "after a write held across a clk_cfg reset");
+
+    // a repeated COMMIT with no write installs every stave
+    start_commit(segment_table(drive_segment, 0));
+    finish_commit(1);
+    enable_settle(3);
+    commit_table(trial_second);
+    enable_settle(1);
+
+    // resets in mid-traffic and in each cycle of a commit
+    for (int delay = -1; delay <= 8; delay++) begin
+      enable_trial(0, 1, delay);
+      enable_trial(1, 1, delay);
+    end
+    enable_trial(0, 0, 0);
+    enable_trial(1, 0, 0);
+    enable_trial(0, 0, 0);
+
+    last = segment_first_stave[drive_segment] + segment_staves[drive_segment];
+    start_drive(TOP, last);
+    wait_transfers(last);
+    wait_quiet();
+    check_counters("after the stave enable trials", 0);
+    if (enable_busy_writes < 3)
+      fail($sformatf("only %0d STAVE_ENABLE writes fell inside a commit", enable_busy_writes));
+    if (drive_segment + 1 != segment_count)
+      fail($sformatf("the run ended in segment %0d of %0d", drive_segment, segment_count));
+    $display("stave enables: %0d trials, %0d clk_dsp and %0d clk_cfg resets, %0d commits, %0d table switches",
+             enable_trials, dsp_resets, cfg_resets, commits_started, table_switches);
+
+    // reads around a clk_cfg reset, on a quiet link
+    for (int delay = -4; delay <= 3; delay++)
+      enable_reset_read(delay);
+    if (reload_reads < 6)
+      fail($sformatf("only %0d STAVE_ENABLE reads were served in the cycle that reloads every stave", reload_reads));
+    $display("stave enables: %0d reads around a clk_cfg reset, %0d of them in the reload cycle", reset_reads,
+             reload_reads);
+  endtask
+
   // main sequence
   initial begin : main
     rst_dsp_n = 1'b1;
@@ -2024,6 +2450,10 @@
         watchdog_cycles = 100000;
         run_extremes();
       end
+      "stave_enable": begin
+        watchdog_cycles = 200000;
+        run_stave_enable();
+      end
       default: $fatal(1, "unknown run %s", test_name);
     endcase
 
