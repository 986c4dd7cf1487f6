--- a/tb/sce_slice_tb.sv
+++ b/tb/sce_slice_tb.sv
@@ -24,6 +24,9 @@
   localparam logic [31:0] ERROR_WEIGHT = 32'h1;
   localparam logic [31:0] ERROR_CHALLENGE = 32'h2;
   localparam logic [31:0] ERROR_UNEXPECTED = 32'h4;
+  localparam logic [31:0] ERROR_RESERVED = 32'h8;
+  localparam logic [31:0] ERROR_REJECTED = 32'h10;
+  localparam logic [23:0] ID_UPPER = 24'h5ce5_02;  // revision B1
 
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real RESET_MIN_NS = 30.0;
@@ -135,6 +138,8 @@
   int beat_extra [0:MAX_BEATS-1];   // cycles from the accepted challenge to a second one, -1 for none
   int pause_beat;            // rnd_ready stays low from this beat on, -1 for never
   bit stray_request;
+  int stray_beat;            // beats taken when the last stray challenge was sent
+  int claim_challenge_beat;  // claim beat with a challenge at the edge it is taken, -1 for none
 
   // TRANSCRIPT STATE
   int edge_count;
@@ -479,10 +484,14 @@
     end else if (rnd_valid && !ready && offered_cycles == early_of(beat_number)) begin
       chal_valid = 1'b1;
       chal_data = qm31_reduce(chal_data);
+    end else if (rnd_valid && ready && !round_beat && beat_number == claim_challenge_beat) begin
+      chal_valid = 1'b1;
+      chal_data = qm31_reduce(chal_data);
     end else if (stray_request && !rnd_valid && !awaiting_challenge && chal_due_edge < 0) begin
       chal_valid = 1'b1;
       chal_data = qm31_reduce(chal_data);
       stray_request = 1'b0;
+      stray_beat = beat_number;
     end
   end
 
@@ -679,6 +688,28 @@
     expect_read(ADDR_ERROR, 32'h0, {what, ", after the clear"});
   endtask
 
+  task automatic refuse_start(input logic [31:0] word, input string what);
+    apb_write(ADDR_CONFIG, word);
+    expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, what);
+  endtask
+
+  // A stray challenge after ROUNDS of the next pass rose and before its first beat may set CHAL_UNEXPECTED or not.
+  task automatic clear_errors_next_rounds(input int first_beat, input string what);
+    logic [31:0] status;
+    logic [31:0] error_word;
+    apb_read(ADDR_STATUS, status);
+    apb_read(ADDR_ERROR, error_word);
+    if (stray_beat > first_beat) begin
+      clear_errors(ERROR_UNEXPECTED, {what, ", the next pass's beat offered"});
+    end else if (!status[STATUS_ROUNDS]) begin
+      clear_errors(32'h0, {what, ", no pass in its rounds"});
+    end else begin
+      if (error_word != 32'h0 && error_word != ERROR_UNEXPECTED) fail($sformatf("%s: ERROR reads %08h", what, error_word));
+      $display("%s: ERROR %08h, STATUS %08h", what, error_word, status);
+      clear_errors(error_word, what);
+    end
+  endtask
+
   task automatic finish_run(input logic [31:0] error_bits);
     wait_idle();
     expect_read(ADDR_ERROR, error_bits, "ERROR at the end");
@@ -803,6 +834,7 @@
   endtask
 
   task automatic run_challenge_timing();
+    int first_beat;
     load_case("counts");
     delay_min = 0;
     delay_max = 30;
@@ -837,16 +869,100 @@
     pause_beat = -1;
 
     wait_passes(1, 100000);
+    first_beat = beat_number;
     send_stray_challenge();
-    clear_errors(ERROR_UNEXPECTED, "challenge after a claim beat");
+    clear_errors_next_rounds(first_beat, "challenge after a claim beat");
 
     wait_passes(2, 100000);
     wait_idle();
     send_stray_challenge();
-    clear_errors(ERROR_UNEXPECTED, "challenge with no pass running");
+    clear_errors(32'h0, "challenge with no pass running");
+
+    challenge_phases();
     finish_run(32'h0);
   endtask
 
+  task automatic hold_claim(input int hold, input int early);
+    int claim_beat;
+    claim_beat = beat_number + 8 * pass_phases(plan_word(0));
+    beat_hold[claim_beat] = hold;
+    beat_early[claim_beat] = early;
+  endtask
+
+  // CHAL_UNEXPECTED is set only while a pass is in its round phase, which ends as its claim beat is taken.
+  task automatic challenge_phases();
+    int none [$];
+    logic [31:0] status;
+
+    // no pass since a core reset
+    start_plan(none);
+    core_reset(reset_min_ns());
+    wait_core_cycles(100);
+    send_stray_challenge();
+    clear_errors(32'h0, "challenge before any pass");
+
+    // records held in the middle of the ingest
+    start_plan('{2});
+    commit_next();
+    while (records_taken < 60) @(posedge clk);
+    record_from_edge = NEVER;
+    while (record_pending) @(posedge clk);
+    wait_core_cycles(20);
+    send_stray_challenge();
+    apb_read(ADDR_STATUS, status);
+    if ((status & 32'h1a) != 32'h2) fail($sformatf("STATUS reads %08h with records held", status));
+    clear_errors(32'h0, "challenge during the ingest");
+    record_from_edge = 0;
+
+    // between round beats, then with a refused START beside it
+    while (beat_pass == 0 && beat_round < 3) @(posedge clk);
+    send_stray_challenge();
+    refuse_start(32'h0000_0010, "START with no records, during the rounds");
+    expect_read(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED, "challenge between round beats and a refused START");
+    apb_write(ADDR_ERROR, ERROR_RESERVED);
+    expect_read(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED, "ERROR after writing 1 to bit 3");
+    apb_write(ADDR_ERROR, ERROR_REJECTED, 4'b1110);
+    expect_read(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED, "ERROR after writing bit 4 without pstrb[0]");
+    apb_write(ADDR_ERROR, ~ERROR_REJECTED);
+    expect_read(ADDR_ERROR, ERROR_REJECTED, "ERROR after writing 1 to every bit but bit 4");
+    apb_write(ADDR_ERROR, ERROR_REJECTED);
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after writing 1 to bit 4");
+
+    // just after the claim beat, with no other pass
+    wait_passes(1, 100000);
+    send_stray_challenge();
+    clear_errors(32'h0, "challenge after the claim beat, no pass in its rounds");
+
+    // while the claim beat waits for rnd_ready
+    start_plan('{0});
+    hold_claim(40, 15);
+    commit_next();
+    wait_passes(1, 100000);
+    refuse_start(32'h0001_0005, "START with table 5, after the pass");
+    expect_read(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED, "challenge while the claim beat waits, and a refused START");
+    apb_write(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED);
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after writing 1 to bits 2 and 4");
+
+    // at the last edge before the claim beat is taken
+    start_plan('{0});
+    hold_claim(30, 30);
+    commit_next();
+    wait_passes(1, 100000);
+    refuse_start(32'h0401_0000, "START with 1,025 records, after the pass");
+    expect_read(ADDR_ERROR, ERROR_UNEXPECTED | ERROR_REJECTED, "challenge an edge before the claim beat is taken, and a refused START");
+    apb_write(ADDR_ERROR, ERROR_REJECTED);
+    clear_errors(ERROR_UNEXPECTED, "ERROR after writing 1 to bit 4 alone");
+
+    // at the edge the claim beat is taken
+    start_plan('{0});
+    claim_challenge_beat = beat_number + 8 * pass_phases(plan_word(0));
+    commit_next();
+    wait_passes(1, 100000);
+    wait_core_cycles(30);
+    claim_challenge_beat = -1;
+    clear_errors(32'h0, "challenge at the edge the claim beat is taken");
+  endtask
+
   task automatic write_config_checked(input logic [31:0] value, input logic [3:0] strobe, input logic [31:0] expected);
     apb_write(ADDR_CONFIG, value, strobe);
     expect_read(ADDR_CONFIG, expected, $sformatf("CONFIG after writing %08h with strobes %b", value, strobe));
@@ -871,7 +987,7 @@
     expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after reset");
     expect_read(ADDR_COMMAND, 32'h0, "COMMAND");
     apb_read(ADDR_ID, id);
-    if (id[31:8] != 24'h5ce5_01 || id[7:0] == 0) fail($sformatf("ID reads %08h", id));
+    if (id[31:8] != ID_UPPER || id[7:0] == 0) fail($sformatf("ID reads %08h", id));
 
     // read-only and unmapped offsets
     expect_slverr(1'b1, ADDR_ID, 32'h0, 4'b1111, "write to ID");
@@ -885,6 +1001,7 @@
     expect_slverr(1'b1, 12'h005, 32'h0001_0004, 4'b1111, "write to 0x005");
     expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after the refused write");
     expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the refused writes");
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after the refused accesses");
 
     // byte strobes and unused bits
     write_config_checked(32'hffff_ffff, 4'b1111, CONFIG_FIELDS);
@@ -899,17 +1016,22 @@
     // invalid CONFIG, and COMMAND writes that do not commit
     write_config_checked(32'hffff_ffff, 4'b1111, CONFIG_FIELDS);
     expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with table 7 and 2,047 records");
+    clear_errors(ERROR_REJECTED, "START with table 7 and 2,047 records");
     write_config_checked((word & ~32'h7) | 32'h5, 4'b1111, (word & ~32'h7) | 32'h5);
     expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with table 5");
+    clear_errors(ERROR_REJECTED, "START with table 5");
     write_config_checked(word & 32'h0000_ffff, 4'b1111, word & 32'h0000_ffff);
     expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with no records");
+    clear_errors(ERROR_REJECTED, "START with no records");
     write_config_checked((word & 32'h0000_ffff) | 32'h0401_0000, 4'b1111, (word & 32'h0000_ffff) | 32'h0401_0000);
     expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with 1,025 records");
+    clear_errors(ERROR_REJECTED, "START with 1,025 records");
     write_config_checked(word, 4'b1111, word);
     apb_write(ADDR_COMMAND, 32'h1, 4'b1110);
     apb_write(ADDR_COMMAND, 32'hffff_fffe, 4'b1111);
     wait_core_cycles(200);
     expect_read(ADDR_STATUS, 32'h0, "STATUS after writes that do not commit");
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after writes that do not commit");
     if (records_taken != 0) fail("record taken with no commit");
 
     // CONFIG writes at every stage of the first pass, and the second pass committed during it
@@ -928,6 +1050,7 @@
         apb_read(ADDR_STATUS, status);
         if (!status[STATUS_SLOT_FULL]) fail("slot empty after a commit with no record offered");
         expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START while the slot is full");
+        clear_errors(ERROR_REJECTED, "START while the slot is full");
         apb_write(ADDR_CONFIG, 32'h0000_0014);
       end
     end
@@ -955,9 +1078,71 @@
     expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after the core reset");
     commit_all();
     wait_passes(1, 100000);
+    start_rejected(id);
     finish_run(32'h0);
   endtask
 
+  // Misaligned, strobeless and pwdata[0] = 0 COMMAND writes while a START would be refused.
+  task automatic command_writes_checked(input logic [31:0] expected, input string what);
+    expect_slverr(1'b1, 12'h009, 32'h0101_0101, 4'b1111, "START at 0x009");
+    expect_slverr(1'b1, 12'h00a, 32'h0101_0101, 4'b1111, "START at 0x00a");
+    expect_slverr(1'b1, 12'h00b, 32'h0101_0101, 4'b1111, "START at 0x00b");
+    apb_write(ADDR_COMMAND, 32'h1, 4'b1110);
+    apb_write(ADDR_COMMAND, 32'hffff_ffff, 4'b0000);
+    apb_write(ADDR_COMMAND, 32'hffff_fffe, 4'b1111);
+    expect_read(ADDR_ERROR, expected, {what, ", after COMMAND writes that commit nothing"});
+  endtask
+
+  // START_REJECTED for each way the core refuses a START, and for none other.
+  task automatic start_rejected(input logic [31:0] id);
+    int none [$];
+    logic [31:0] invalid [$];
+    logic [31:0] status;
+    bit slverr;
+    wait_idle();
+    start_plan(none);
+    expect_read(ADDR_ERROR, 32'h0, "ERROR before the refused STARTs");
+
+    // every kind of invalid CONFIG, with an empty slot
+    invalid = '{32'h0001_0005, 32'h0001_0006, 32'h0001_0007, 32'h0000_00f0, 32'h0401_0000, 32'h07ff_0000,
+                32'h0000_0007};
+    foreach (invalid[i]) begin
+      refuse_start(invalid[i], $sformatf("START with CONFIG %08h", invalid[i]));
+      clear_errors(ERROR_REJECTED, $sformatf("START refused with CONFIG %08h", invalid[i]));
+    end
+    apb_write(ADDR_CONFIG, 32'h0);
+    command_writes_checked(32'h0, "CONFIG with no records");
+    refuse_start(32'h0000_0004, "START with table 4 and no records");
+    command_writes_checked(ERROR_REJECTED, "CONFIG with no records, START_REJECTED set");
+    expect_read(ADDR_STATUS, 32'h0, "STATUS after refused STARTs");
+
+    // a committed START leaves the bit set, then clear
+    commit(32'h0001_0004, slverr);
+    if (slverr) fail("START with table 4 and one record ended with PSLVERR");
+    expect_read(ADDR_ERROR, ERROR_REJECTED, "ERROR after a committed START, START_REJECTED set");
+    core_reset(reset_min_ns());
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after a core reset");
+    commit(32'h0400_00f4, slverr);
+    if (slverr) fail("START with table 4 and 1,024 records ended with PSLVERR");
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after a committed START");
+
+    // a full slot
+    refuse_start(32'h0001_0000, "START while the slot is full");
+    apb_read(ADDR_STATUS, status);
+    if (!status[STATUS_SLOT_FULL]) fail($sformatf("STATUS reads %08h with a pass committed and no record offered", status));
+    command_writes_checked(ERROR_REJECTED, "full slot, START_REJECTED set");
+    apb_write(ADDR_ERROR, ERROR_REJECTED);
+    command_writes_checked(32'h0, "full slot");
+    refuse_start(32'h0001_0000, "START while the slot is full");
+    expect_read(ADDR_ERROR, ERROR_REJECTED, "START refused for a full slot");
+
+    // the core reset clears the bit, and the ID stays
+    core_reset(reset_min_ns());
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after a core reset, START_REJECTED set before it");
+    expect_read(ADDR_STATUS, 32'h0, "STATUS after a core reset with a pass in the slot");
+    expect_read(ADDR_ID, id, "ID after core resets");
+  endtask
+
   task automatic run_noncanonical();
     load_case("noncanonical");
     delay_min = 2;
@@ -1052,14 +1237,81 @@
     if (!completed || !slverr) fail("ID read during the core reset ended without PSLVERR");
     release_core_reset(0.0);
     expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a write during the core reset");
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after a START during the core reset");
     wait_core_cycles(200);
     if (records_taken != 0) fail("record taken after a START during the core reset");
 
     // whole passes after the last reset
     run_plan('{2, 0}, 100000);
+    start_around_core_reset();
     finish_run(32'h0);
   endtask
 
+  // STARTs that begin during a 40 ns core reset or up to 44 ns after its release. Refused ones leave
+  // START_REJECTED clear, and only one that begins after the release may commit, as it must once
+  // 4 pclk cycles have passed.
+  task automatic start_around_core_reset();
+    int none [$];
+    real offsets [$];
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    bit counted;
+    real start_time;
+    real since_assert;
+    real remaining;
+    int cycles;
+    string outcome;
+    wait_idle();
+    start_plan(none);
+    offsets = '{3.0, 11.5, 20.0, 28.5, 35.0, 38.5, 39.5, 40.5, 41.5, 43.0, 45.0, 47.5, 50.5, 54.0, 58.0, 63.0,
+                69.0, 76.0, 79.5, 84.0};
+    foreach (offsets[i]) begin
+      counted = 1'b0;
+      cycles = int'($ceil(offsets[i] / PCLK_PERIOD_NS));
+      @(negedge pclk);
+      fork
+        begin
+          #(cycles * PCLK_PERIOD_NS - offsets[i]);
+          assert_core_reset(0.0);
+          release_core_reset(40.0);
+        end
+        begin
+          repeat (cycles - 1) @(negedge pclk);
+          apb_transfer(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, rdata, slverr, completed, start_time);
+        end
+        begin
+          @(posedge apb_psel);
+          if (rst_n) begin
+            counted = 1'b1;
+            commits++;
+            committed_records += pass_records(CONFIG_RESET);
+          end
+        end
+      join
+      since_assert = start_time - core_assert_time;
+      if (!completed) fail("START around a core reset cut short");
+      if (slverr && counted) begin
+        commits--;
+        committed_records -= pass_records(CONFIG_RESET);
+      end
+      if (slverr && start_time >= core_release_time + APB_RELEASE_WINDOW_NS) begin
+        fail($sformatf("START %0.1f ns into a core reset of 40 ns ended with PSLVERR", since_assert));
+      end
+      remaining = core_release_time + APB_RELEASE_WINDOW_NS + 1.0 - $realtime;
+      if (remaining > 0.0) #(remaining);
+      expect_read(ADDR_ERROR, 32'h0, $sformatf("ERROR after a START %0.1f ns into a core reset", since_assert));
+      expect_read(ADDR_STATUS, (counted && !slverr) ? 32'h1 : 32'h0,
+                  $sformatf("STATUS after a START %0.1f ns into a core reset", since_assert));
+      if (slverr) outcome = "PSLVERR";
+      else if (counted) outcome = "committed";
+      else outcome = "served, then discarded";
+      $display("START %0.1f ns into a 40 ns core reset: %s", since_assert, outcome);
+    end
+    core_reset(reset_min_ns());
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after STARTs around core resets");
+  endtask
+
   // Asserts the APB reset some pclk cycles into an access; a write in flight must be applied whole or not at all.
   task automatic run_reset_apb();
     logic [31:0] config_value;
@@ -1110,6 +1362,14 @@
     wait_idle();
     expect_read(ADDR_PASS_COUNT, 32'd2, "PASS_COUNT after APB resets");
 
+    // START_REJECTED through an APB reset
+    refuse_start(32'h0000_0002, "START with no records before an APB reset");
+    expect_read(ADDR_ERROR, ERROR_REJECTED, "START refused before an APB reset");
+    presetn = 1'b0;
+    #(reset_min_ns());
+    presetn = 1'b1;
+    expect_read(ADDR_ERROR, ERROR_REJECTED, "START_REJECTED after an APB reset");
+
     // both resets together
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -1120,6 +1380,7 @@
     start_plan('{0, 1});
     expect_read(ADDR_ID, id, "first access after both resets");
     expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
+    expect_read(ADDR_ERROR, 32'h0, "ERROR after both resets");
     commit_all();
     wait_passes(2, 100000);
     finish_run(32'h0);
@@ -1150,7 +1411,7 @@
     core_reset(reset_min_ns());
     wait_core_cycles(2000);
     send_stray_challenge();
-    clear_errors(ERROR_UNEXPECTED, "challenge after a core reset with no pass");
+    clear_errors(32'h0, "challenge after a core reset with no pass");
 
     // both resets through test_mode, which bypasses the synchronizers
     test_mode = 1'b1;
@@ -1162,7 +1423,7 @@
     presetn = 1'b1;
     wait_core_cycles(12);
     test_mode = 1'b0;
-    expect_read(ADDR_ID, 32'h5ce5_0100 | 32'(multipliers), "ID after a reset in test mode");
+    expect_read(ADDR_ID, {ID_UPPER, 8'(multipliers)}, "ID after a reset in test mode");
     expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a reset in test mode");
 
     // first beat held for a long time, then taken with its challenge at the same edge
@@ -1228,6 +1489,8 @@
       beat_extra[i] = -1;
     end
     stray_request = 1'b0;
+    stray_beat = 0;
+    claim_challenge_beat = -1;
     edge_count = 0;
     next_delay = -1;
     offered_cycles = 0;
