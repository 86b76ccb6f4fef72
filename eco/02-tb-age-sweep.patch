--- a/tb/claim_probe.sv
+++ b/tb/claim_probe.sv
@@ -0,0 +1,33 @@
+module claim_probe
+  import frcc_tb_pkg::*;
+(
+  input logic clk,
+  input logic first_channel,
+  input logic claim_request,
+  input logic other_claim_request,
+  input logic [frcc_pkg::BUFFER_BITS-1:0] claim_buffer,
+  input logic [frcc_pkg::BUFFER_BITS-1:0] other_claim_buffer,
+  input logic [1:0] read_kind
+);
+
+  initial claim_probe_bound = 1;
+
+  // a job asks for its claim in its mark read (word 3 read kind) or in its decision
+  always @(posedge clk) begin
+    if (first_channel && claim_request && other_claim_request && claim_buffer == other_claim_buffer) begin
+      claim_ties++;
+      if (read_kind == 2'd2) claim_ties_marking++;
+    end
+  end
+
+endmodule
+
+bind receive_channel claim_probe u_claim_probe (
+  .clk(clk),
+  .first_channel(CHANNEL == 0),
+  .claim_request(claim_request),
+  .other_claim_request(other_claim_request),
+  .claim_buffer(claim_buffer),
+  .other_claim_buffer(other_claim_buffer),
+  .read_kind(read_kind)
+);
--- a/tb/frcc_tb.sv
+++ b/tb/frcc_tb.sv
@@ -645,6 +645,7 @@
     bit [31:0] ml_word;
     bit [31:0] next_nd;
     int epoch;
+    int age;
     bit unknown;
     verify_resets = sys_resets;
     buffers[b].dirty = 0;
@@ -660,6 +661,10 @@
       buffers[b].word[3] = word3;
       buffers[b].epoch_known = 0;
     end else begin
+      // The sweep clears bit 18 of a copy 1024 to 1151 cycles old. The cluster's cycle count can
+      // be one ahead of the design's epoch, so the bounds are widened by a cycle.
+      age = u_cluster.cycles_run - buffers[b].stored_cycles;
+      if (buffers[b].word[3][18] && age >= 1024) buffers[b].word[3][18] = (age <= 1152) && word3[18];
       buffer_expect($sformatf("buffer %0d header word 3 bits 20:0", b), word3[20:0], buffers[b].word[3][20:0]);
       epoch = word3[31:21];
       if (buffers[b].word[3][18] && buffers[b].stored_cycles != buffers[b].epoch_cycles) begin
@@ -935,6 +940,7 @@
       buffers[b].sc = 0;
       buffers[b].ml = 0;
       buffers[b].epoch_known = 0;
+      buffers[b].word[3] = 0;
       if (buffers[b].dirty) buffers[b].unknown = 1;
     end
     rst_sys_n = 0;
@@ -1583,6 +1589,471 @@
   int stored_before = 0;
   int verified_before = 0;
 
+  // duplicate filter, on the shortest cycle that holds a copy, a reset and the other copy in slot 2
+  localparam int DUPLICATE_BUFFER = 5;
+
+  int trial_at = 0;
+  int trial_cycle = 0;
+  int trial_ties = 0;
+
+  // a cycle base outside the mask serves no cycle
+  task automatic serve_cycle(input int at_cycle);
+    bit [31:0] word1;
+    word1 = buffers[DUPLICATE_BUFFER].word[1];
+    word1[22:11] = (at_cycle < 0) ? {6'd0, 6'd1} : {6'd63, 6'(at_cycle)};
+    write_header(DUPLICATE_BUFFER, 1, word1);
+  endtask
+
+  function automatic bit [20:0] copy_bits(int channel);
+    return {2'b00, 1'b1, 1'(channel), 6'(trial_cycle), 11'd2};
+  endfunction
+
+  task automatic duplicate_setup();
+    cluster_t c;
+    c = short_cluster(2);
+    c.micro_per_macro = 8;
+    c.static_slot_length = 110;
+    c.nit_start = 220;
+    c.macro_per_cycle = 222;
+    c.offset_correction_limit = 3;
+    c.sync_node = 0;
+    c.coldstart_node = 0;
+    c.key_slot_id = 0;
+    configure(c);
+    clear_lookup(c);
+    u_cluster.clear_nodes();
+
+    // the startup frames come on channel B alone, so integration follows B
+    u_cluster.set_static_node(1, 2'b10, 1, 1, 0);
+    u_cluster.set_static_node(2, 2'b11, 0, 0, 0);
+    start_cluster();
+    setup_buffer(DUPLICATE_BUFFER, 2, 2'b11, 0, 0, 1, 0);
+    start_engine(2000);
+    verifier_on = 1;
+  endtask
+
+  task automatic read_flags(output bit [2:0] flags, input int b = DUPLICATE_BUFFER);
+    bit [31:0] value;
+    host_read(16'(REG_ML + 4 * (b / 32)), value);
+    flags[2] = value[b % 32];
+    host_read(16'(REG_SC + 4 * (b / 32)), value);
+    flags[1] = value[b % 32];
+    host_read(16'(REG_ND + 4 * (b / 32)), value);
+    flags[0] = value[b % 32];
+  endtask
+
+  // One frame of slot 2 in the buffer's only served cycle, each channel's copy late by its delay
+  // (NO_VALUE sends none). With B silent after it, B's sync frame of the next cycle is left out,
+  // so that B's copy can run past the cycle end.
+  task automatic copy_trial(input int delay[2], input bit fault_a, input bit b_silent_after, input int at_count,
+                            output bit [31:0] word3, output bit [2:0] flags);
+    int ties_before;
+    int parity;
+    if (at_count < 0) u_cluster.wait_cycles(1);
+    else while (u_cluster.cycles_run < at_count - 1) u_cluster.wait_cycles(1);
+    trial_cycle = (u_cluster.cycle + 1) % 64;
+    parity = trial_cycle % 2;
+    buffers[DUPLICATE_BUFFER].hold = 1;
+    serve_cycle(trial_cycle);
+    u_cluster.static_nodes[2].offset[2 * parity] = delay[0];
+    u_cluster.static_nodes[2].offset[2 * parity + 1] = delay[1];
+    if (fault_a) u_cluster.add_fault(trial_cycle, 2, 0, FAULT_FRAME_CRC, 3);
+    ties_before = claim_ties;
+    u_cluster.wait_cycles(1);
+    trial_at = u_cluster.cycles_run;
+    u_cluster.static_nodes[2].offset = '{0, 0, 0, 0};
+    if (b_silent_after) u_cluster.static_nodes[1].offset[3 - 2 * parity] = NO_VALUE;
+    u_cluster.wait_cycles(1);
+    u_cluster.static_nodes[1].offset = '{0, 0, 0, 0};
+    u_cluster.wait_offset(u_cluster.action_point(2) - 200);
+    trial_ties = claim_ties - ties_before;
+    serve_cycle(-1);
+    host_read(16'(16 * DUPLICATE_BUFFER + 12), word3);
+    read_flags(flags);
+  endtask
+
+  task automatic expect_copy(input string what, input int channel, input bit [31:0] word3, input bit [2:0] flags);
+    expect_equal({what, ", header word 3 bits 20:0"}, word3[20:0], copy_bits(channel));
+    expect_equal({what, ", ML SC ND"}, flags, 3'b011);
+  endtask
+
+  task automatic release_trial(input bit unknown = 0);
+    if (unknown) buffers[DUPLICATE_BUFFER].unknown = 1;
+    buffers[DUPLICATE_BUFFER].hold = 0;
+    verify_buffer(DUPLICATE_BUFFER);
+  endtask
+
+  // wait for A's copy in word 3, then clear ND so that a later copy can be stored
+  task automatic take_first_copy(input longint limit, output bit [31:0] word3);
+    do begin
+      host_read(16'(16 * DUPLICATE_BUFFER + 12), word3);
+    end while (word3[20:0] != copy_bits(0) && u_cluster.microtick < limit);
+    expect_equal("A's copy, header word 3 bits 20:0", word3[20:0], copy_bits(0));
+    host_write(REG_ND_CLEAR, DUPLICATE_BUFFER);
+    buffers[DUPLICATE_BUFFER].nd = 0;
+  endtask
+
+  task automatic test_duplicates();
+    bit [31:0] word3;
+    bit [31:0] first_word3;
+    bit [2:0] flags;
+    int channel;
+    int ties;
+    int parity;
+    longint b_start;
+    longint b_end;
+    frame_t long_copy;
+    duplicate_setup();
+
+    // copies of one cycle, 60 microticks apart
+    begin_section("copy_b_first");
+    copy_trial('{60, 0}, 0, 0, -1, word3, flags);
+    expect_copy("A's copy 60 microticks after B's", 1, word3, flags);
+    release_trial();
+    begin_section("copy_a_first");
+    copy_trial('{0, 60}, 0, 0, -1, word3, flags);
+    expect_copy("B's copy 60 microticks after A's", 0, word3, flags);
+    release_trial();
+
+    // either copy may come first, but a claim tie goes to A
+    begin_section("near_copies");
+    ties = 0;
+    for (int delay = 0; delay <= 8; delay++) begin
+      copy_trial('{delay, 0}, 0, 0, -1, word3, flags);
+      channel = (trial_ties > 0) ? 0 : word3[17];
+      expect_copy($sformatf("A's copy %0d microticks after B's, %0d claim ties", delay, trial_ties), channel, word3, flags);
+      ties += trial_ties;
+      release_trial(1);
+    end
+
+    // A's error mark asks for the claim while B's store does. After a tie the mark comes first
+    // and B's store then clears bit 19. The clocks drift against each other, so each delay is
+    // tried three times.
+    begin_section("claim_tie");
+    repeat (3) begin
+      for (int delay = 4; delay <= 9; delay++) begin
+        copy_trial('{delay, 0}, 1, 0, -1, word3, flags);
+        expect_equal($sformatf("B's copy after A's bad one %0d microticks later, word 3 bits 18:0", delay), word3[18:0], copy_bits(1));
+        expect_equal("B's copy after A's bad one, ML SC ND", flags, 3'b011);
+        if (trial_ties > 0) expect_equal("B's copy after a claim tie with A's error mark, word 3 bit 19", word3[19], 0);
+        ties += trial_ties;
+        release_trial(1);
+      end
+    end
+    if (claim_probe_bound) begin
+      $display("note: %0d claim ties, %0d of them with A's mark read", ties, claim_ties_marking);
+      checks++;
+      if (ties == 0) fail("the receive jobs never claimed one buffer in one clk_sys cycle");
+    end else if ($test$plusargs("claim_probe")) begin
+      fail("+claim_probe given, but no claim probe is compiled in");
+    end else begin
+      $display("note: claim ties are not counted without the claim probe");
+    end
+
+    // B's copy ends after the next cycle start, so the stored copy is one epoch old
+    begin_section("copy_one_cycle_later");
+    copy_trial('{0, 250}, 0, 1, -1, word3, flags);
+    expect_copy("B's copy judged one cycle start after A's", 0, word3, flags);
+    release_trial();
+
+    // B's copy is long enough to end after the second cycle start, so it is stored once ND is
+    // cleared. B sends nothing else until it ends.
+    begin_section("copy_two_cycles_later");
+    u_cluster.wait_cycles(1);
+    trial_cycle = (u_cluster.cycle + 1) % 64;
+    parity = trial_cycle % 2;
+    buffers[DUPLICATE_BUFFER].hold = 1;
+    serve_cycle(trial_cycle);
+    u_cluster.static_nodes[2].offset[2 * parity + 1] = NO_VALUE;
+    u_cluster.wait_cycles(1);
+    trial_at = u_cluster.cycles_run;
+    long_copy = u_cluster.node_frame(u_cluster.static_nodes[2], 2, trial_cycle);
+    long_copy.length = 16;
+    long_copy.payload = random_payload(16);
+    b_start = u_cluster.cycle_start + u_cluster.action_point(2) + 400;
+    u_cluster.queue_frame(1, 2, long_copy, b_start, 0);
+    b_end = u_cluster.sent[u_cluster.sent.size() - 1].finish;
+    u_cluster.static_nodes[1].offset = '{0, NO_VALUE, 0, NO_VALUE};
+    u_cluster.static_nodes[2].offset = '{0, NO_VALUE, 0, NO_VALUE};
+    take_first_copy(b_start + 1000, first_word3);
+    u_cluster.wait_cycles(2);
+    checks++;
+    if (b_end < u_cluster.cycle_start + 80) fail($sformatf("B's long copy ended %0d microticks after the second cycle start", b_end - u_cluster.cycle_start));
+    u_cluster.static_nodes[1].offset = '{0, 0, 0, 0};
+    u_cluster.static_nodes[2].offset = '{0, 0, 0, 0};
+    u_cluster.wait_offset(u_cluster.action_point(2) + 1000);
+    serve_cycle(-1);
+    host_read(16'(16 * DUPLICATE_BUFFER + 12), word3);
+    read_flags(flags);
+    expect_copy("B's copy judged two cycle starts after A's", 1, word3, flags);
+    expect_equal("epoch of B's copy two cycles after A's", word3[31:21], 11'(first_word3[31:21] + 2));
+    release_trial();
+
+    // A copy stored before a clk_sys reset is never the first copy after it. The first reset
+    // restarts the epoch before A's copy starts, and the second comes between A's store and the
+    // start of B's copy, because a reset drops a frame that is still arriving.
+    begin_section("sys_reset_between_copies");
+    u_cluster.wait_cycles(1);
+    trial_cycle = (u_cluster.cycle + 1) % 64;
+    parity = trial_cycle % 2;
+    buffers[DUPLICATE_BUFFER].hold = 1;
+    serve_cycle(trial_cycle);
+    u_cluster.static_nodes[2].offset[2 * parity + 1] = 800;
+    u_cluster.wait_cycles(1);
+    u_cluster.static_nodes[2].offset = '{0, 0, 0, 0};
+    u_cluster.static_nodes[1].offset[3 - 2 * parity] = NO_VALUE;
+    b_start = u_cluster.cycle_start + u_cluster.action_point(2) + 800;
+    u_cluster.wait_offset(u_cluster.action_point(2) / 2);
+    assert_sys_reset();
+    repeat (3) @(posedge clk_sys);
+    release_sys_reset();
+    do begin
+      host_read(16'(16 * DUPLICATE_BUFFER + 12), first_word3);
+    end while (first_word3[20:0] != copy_bits(0) && u_cluster.microtick < b_start);
+    assert_sys_reset();
+    repeat (2) @(posedge clk_sys);
+    release_sys_reset();
+    checks++;
+    if (first_word3[20:0] != copy_bits(0) || u_cluster.microtick > b_start - 8) begin
+      fail($sformatf("A's copy (word 3 %h) and the second reset did not both come before B's copy started", first_word3));
+    end
+    $display("note: A's copy stored with epoch %0d, the second reset released %0d microticks before B's copy started",
+             first_word3[31:21], b_start - u_cluster.microtick);
+    u_cluster.wait_cycles(1);
+    u_cluster.static_nodes[1].offset = '{0, 0, 0, 0};
+    u_cluster.wait_offset(u_cluster.action_point(2) - 200);
+    serve_cycle(-1);
+    host_read(16'(16 * DUPLICATE_BUFFER + 12), word3);
+    read_flags(flags);
+    expect_equal("B's copy after a clk_sys reset in its cycle, header word 3 bits 20:0", word3[20:0], copy_bits(1));
+    expect_equal("B's copy after a clk_sys reset in its cycle, ND", flags[0], 1);
+    release_trial();
+
+    // word 3 of every buffer, the one with B's copy included, after one more reset
+    begin_section("sys_reset_clears_word3");
+    u_cluster.wait_cycles(1);
+    assert_sys_reset();
+    repeat (3) @(posedge clk_sys);
+    release_sys_reset();
+    u_cluster.wait_cycles(1);
+    for (int b = 0; b < BUFFER_COUNT; b++) begin
+      host_read(16'(16 * b + 12), word3);
+      expect_equal($sformatf("buffer %0d header word 3 after a clk_sys reset", b), word3, 0);
+    end
+    u_cluster.wait_cycles(2);
+
+    sweep_write_trials();
+  endtask
+
+  // Host writes of header word 3 around the age sweep. An offset counts clk_sys edges from the edge
+  // that raises irq[0] for a cycle start to the edge that takes the write's address phase. The sweep
+  // reads and writes the word a few edges after the cycle start, and the range spans that with room
+  // on both sides.
+  localparam int SWEEP_FIRST_OFFSET = -4;
+  localparam int SWEEP_LAST_OFFSET = 8;
+
+  bit sweep_watch = 0;
+  longint sys_edge = 0;
+  longint cycle_edges[$];
+  bit cycle_irq = 0;
+  bit [15:0] watched_address = 0;
+  longint watched_write_edge = 0;
+
+  always @(posedge clk_sys) sys_edge++;
+
+  // ports sampled between the edges, where they are settled
+  always @(negedge clk_sys) begin
+    if (sweep_watch) begin
+      if (irq[0] === 1'b1 && !cycle_irq) cycle_edges.push_back(sys_edge);
+      if (ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hready && ahb_haddr == watched_address) watched_write_edge = sys_edge + 1;
+    end
+    cycle_irq = irq[0] === 1'b1;
+  end
+
+  // the edge of the count-th cycle start seen, then bit 4 cleared for the next
+  task automatic wait_cycle_edge(input int count, output longint start_edge);
+    longint limit;
+    limit = u_cluster.microtick + 3 * u_cluster.cycle_length();
+    while (cycle_edges.size() < count && u_cluster.microtick < limit) @(negedge clk_sys);
+    if (cycle_edges.size() < count) begin
+      fail("irq[0] shows no cycle start");
+      start_edge = sys_edge;
+      return;
+    end
+    start_edge = cycle_edges[count - 1];
+    host_write(REG_IRQ_STATUS, 32'h10);
+  endtask
+
+  // Each trial takes two cycles. Word 3 of the buffer that the next sweep visits is set to hold A's
+  // copy of slot 2 of the next cycle, and the host clears its bit 18 near that cycle start. A is
+  // silent in that cycle, so B's copy is stored only if the host's write stands.
+  task automatic sweep_write_trials();
+    status_t status;
+    bit [31:0] word3;
+    bit [31:0] old_word3;
+    bit [31:0] new_word3;
+    bit [31:0] saved_word0;
+    bit [2:0] flags;
+    int missing[$];
+    int epoch;
+    int cycle;
+    int b;
+    int offset;
+    int trials;
+    int seen;
+    longint start_edge;
+    longint planned;
+
+    begin_section("host_write_in_sweep");
+    copy_trial('{0, 60}, 0, 0, -1, word3, flags);
+    expect_copy("A's copy that gives the epoch", 0, word3, flags);
+    release_trial();
+    epoch = word3[31:21];
+    cycle = word3[16:11];
+    saved_word0 = buffers[DUPLICATE_BUFFER].word[0];
+    buffers[DUPLICATE_BUFFER].hold = 1;
+
+    // A cycle start between the clear and the enable raises irq[0] late, so the first rise is not timed.
+    sweep_watch = 1;
+    cycle_edges.delete();
+    host_write(REG_IRQ_STATUS, 32'h10);
+    host_write(REG_IRQ_ENABLE, 32'h10);
+    for (seen = 1; seen <= 3; seen++) wait_cycle_edge(seen, start_edge);
+    seen = 3;
+
+    for (int aim = SWEEP_FIRST_OFFSET; aim <= SWEEP_LAST_OFFSET; aim++) missing.push_back(aim);
+    trials = 0;
+    while (missing.size() > 0 && cycle_edges.size() == seen && trials < 2 * (SWEEP_LAST_OFFSET - SWEEP_FIRST_OFFSET + 1)) begin
+      trials++;
+
+      // set-up in the cycle before
+      read_status(status);
+      epoch = (epoch + ((status.cycle - cycle) & 63)) & 11'h7FF;
+      cycle = status.cycle;
+      b = (epoch + 1) % BUFFER_COUNT;
+      trial_cycle = (cycle + 1) % 64;
+      old_word3 = {11'(epoch + 1), 3'b001, 1'b0, 6'(trial_cycle), 11'd2};
+      new_word3 = old_word3 & ~32'h4_0000;
+      if (b != DUPLICATE_BUFFER) write_header(DUPLICATE_BUFFER, 0, {1'b0, 1'b1, 7'(b), 7'd0, 5'b00000, 11'd2});
+      write_header(b, 0, {16'h0000, 5'b00011, 11'd2});
+      write_header(b, 1, {9'h0, 6'd63, 6'(trial_cycle), 11'd0});
+      write_header(b, 2, 32'h0);
+      write_header(b, 3, old_word3);
+      buffers[b].hold = 1;
+      u_cluster.static_nodes[2].offset = '{0, 0, 0, 0};
+      u_cluster.static_nodes[2].offset[2 * (trial_cycle % 2)] = NO_VALUE;
+
+      // The write goes to the first offset not yet hit, aimed by the last cycle length. The address
+      // phase is driven just after an edge, so the wait ends on one.
+      planned = 2 * cycle_edges[seen - 1] - cycle_edges[seen - 2] + missing[0];
+      watched_address = 16'(16 * b + 12);
+      do @(negedge clk_sys); while (sys_edge < planned - 2);
+      @(posedge clk_sys);
+      write_header(b, 3, new_word3);
+      seen++;
+      wait_cycle_edge(seen, start_edge);
+      offset = int'(watched_write_edge - start_edge);
+      foreach (missing[i]) if (missing[i] == offset) begin
+        missing.delete(i);
+        break;
+      end
+
+      while (sys_edge < start_edge + 40 || sys_edge < watched_write_edge + 40) @(negedge clk_sys);
+      host_read(16'(16 * b + 12), word3);
+      checks++;
+      if (word3 == old_word3) begin
+        fail($sformatf("buffer %0d header word 3 reads %h after the sweep, its value before the host wrote %h at offset %0d from the cycle start",
+                       b, word3, new_word3, offset));
+      end else if (word3 != new_word3) begin
+        fail($sformatf("buffer %0d header word 3 reads %h after the sweep, not %h as the host wrote it at offset %0d from the cycle start",
+                       b, word3, new_word3, offset));
+      end
+
+      // A's copy in the next cycle is bad, and its error mark comes after the next set-up, so the
+      // host has the turn when its write meets the sweep's.
+      u_cluster.add_fault((trial_cycle + 1) % 64, 2, 0, FAULT_FRAME_CRC, 3);
+
+      // B's copy, judged after the next cycle start
+      seen++;
+      wait_cycle_edge(seen, start_edge);
+      host_read(16'(16 * b + 12), word3);
+      read_flags(flags, b);
+      expect_equal($sformatf("buffer %0d header word 3 after B's copy, bit 18 cleared at offset %0d", b, offset), word3,
+                   {11'(epoch + 1), 3'b001, 1'b1, 6'(trial_cycle), 11'd2});
+      expect_equal($sformatf("buffer %0d ML SC ND after B's copy, bit 18 cleared at offset %0d", b, offset), flags, 3'b011);
+      buffers[b].hold = 0;
+      verify_buffer(b);
+    end
+    checks++;
+    if (missing.size() > 0) begin
+      fail($sformatf("%0d trials left %0d offsets without a write, the first %0d", trials, missing.size(), missing[0]));
+    end else begin
+      $display("note: %0d host writes of header word 3 hit every offset from %0d to %0d", trials, SWEEP_FIRST_OFFSET, SWEEP_LAST_OFFSET);
+    end
+
+    u_cluster.static_nodes[2].offset = '{0, 0, 0, 0};
+    sweep_watch = 0;
+    host_write(REG_IRQ_ENABLE, 32'h0);
+    write_header(DUPLICATE_BUFFER, 0, saved_word0);
+    release_trial();
+  endtask
+
+  // The other channel's lone copy a whole number of epoch wraps after the stored one. Bit 18 of
+  // the stored copy is read every 64 cycles, and every cycle around the age at which it clears.
+  task automatic test_epoch_alias();
+    bit [31:0] word3;
+    bit [31:0] stored_word3;
+    bit [2:0] flags;
+    int gap;
+    int age;
+    int stored_at;
+    int cleared_age;
+    int sweep_age;
+    bit a_faulty;
+    if (!$value$plusargs("gap=%d", gap)) gap = 2048;
+    a_faulty = $test$plusargs("a_fault");
+    if (gap % 64 != 0 || gap < 64) fail($sformatf("gap %0d is not a whole number of 64 cycles", gap));
+    duplicate_setup();
+
+    begin_section("alias_first_copy");
+    copy_trial('{0, 60}, 0, 0, -1, stored_word3, flags);
+    expect_copy("A's copy, B's 60 microticks later", 0, stored_word3, flags);
+    stored_at = trial_at;
+    release_trial();
+
+    // the sweep takes buffer b at the cycle start whose epoch is b modulo 128
+    sweep_age = 1024;
+    while ((stored_word3[31:21] + sweep_age) % 128 != DUPLICATE_BUFFER) sweep_age++;
+
+    begin_section($sformatf("alias_gap_%0d", gap));
+    cleared_age = -1;
+    while (u_cluster.cycles_run - stored_at < gap - 2) begin
+      u_cluster.wait_cycles(1);
+      age = u_cluster.cycles_run - stored_at;
+      if (age % 64 != 0 && (age < 1016 || age > 1160)) continue;
+      u_cluster.wait_offset(u_cluster.cycle_length() / 2);
+      host_read(16'(16 * DUPLICATE_BUFFER + 12), word3);
+      expect_equal($sformatf("buffer %0d header word 3 but bit 18 at age %0d", DUPLICATE_BUFFER, age), word3 & ~32'h4_0000,
+                   stored_word3 & ~32'h4_0000);
+      checks++;
+      if (word3[18] && (age >= 1152 || cleared_age >= 0)) fail($sformatf("bit 18 of buffer %0d word 3 set at age %0d", DUPLICATE_BUFFER, age));
+      if (!word3[18] && age < 1024) fail($sformatf("bit 18 of buffer %0d word 3 clear at age %0d", DUPLICATE_BUFFER, age));
+      if (!word3[18] && cleared_age < 0) cleared_age = age;
+    end
+    $display("note: bit 18 of buffer %0d first read clear at age %0d, its sweep due at age %0d", DUPLICATE_BUFFER, cleared_age, sweep_age);
+
+    // the verifier's reading of the old copy
+    buffers[DUPLICATE_BUFFER].hold = 1;
+    verify_buffer(DUPLICATE_BUFFER);
+
+    // B's lone copy exactly the gap later, with A silent or bad
+    copy_trial('{a_faulty ? 0 : NO_VALUE, 0}, a_faulty, 0, stored_at + gap, word3, flags);
+    expect_equal("cycle starts from A's copy to B's lone copy", trial_at - stored_at, gap);
+    expect_copy($sformatf("B's lone copy %0d cycles after A's, with A %s", gap, a_faulty ? "bad" : "silent"), 1, word3, flags);
+    expect_equal("epoch of B's lone copy", word3[31:21], 11'(stored_word3[31:21] + gap));
+    release_trial();
+  endtask
+
   // clock sync rounds
   bit [15:0] rounds[0:511];
 
@@ -2262,7 +2733,7 @@
     initial_reset();
     started = 1;
     if (!(test_name inside {"loopback", "workload", "resets", "receive", "transmit", "epoch", "clocksync", "startup", "short_nit",
-                            "high_ids"})) begin
+                            "high_ids", "duplicates", "epoch_alias"})) begin
       fail("unknown test");
       finish_run();
     end
@@ -2347,6 +2818,22 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "duplicates") begin
+      test_duplicates();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "epoch_alias") begin
+      test_epoch_alias();
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     foreach (u_cluster.ambiguous_times[i]) if (!in_unsure(u_cluster.ambiguous_times[i], u_cluster.ambiguous_times[i])) begin
--- a/tb/frcc_tb_pkg.sv
+++ b/tb/frcc_tb_pkg.sv
@@ -8,6 +8,11 @@
   localparam bit [7:0] NODE_ID = 8'h05;
   localparam int NO_VALUE = 32'h7fff_ffff;
 
+  // claim ties of the two receive jobs, counted only where the claim probe is compiled in
+  bit claim_probe_bound = 0;
+  int claim_ties = 0;
+  int claim_ties_marking = 0;
+
   // host address map
   localparam bit [15:0] PAYLOAD_WINDOW = 16'h0800;
   localparam bit [15:0] LOOKUP_BASE = 16'h2000;
