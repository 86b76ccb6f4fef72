--- a/rtl/interrupt_control.sv
+++ b/rtl/interrupt_control.sv
@@ -19,7 +19,8 @@
   output logic [4:0] irq_enable,
   output logic [1:0] irq,
   output logic [10:0] epoch,
-  output logic [10:0] epoch_previous
+  output logic [10:0] epoch_previous,
+  output logic cycle_start
 );
 
   logic [3:0] state_shown;
@@ -28,7 +29,6 @@
   logic [5:0] flags_previous;
   logic known_previous;
   logic [5:0] cycle_previous;
-  logic cycle_start;
   logic [4:0] raised;
 
   // protocol status events
--- a/rtl/msg_handler.sv
+++ b/rtl/msg_handler.sv
@@ -125,6 +125,7 @@
   logic [4:0] irq_enable;
   logic [10:0] epoch;
   logic [10:0] epoch_previous;
+  logic cycle_start;
   logic [2:0] words_moved;
   logic engine_busy;
 
@@ -255,6 +256,7 @@
     .pending(pending),
     .epoch(epoch),
     .epoch_previous(epoch_previous),
+    .cycle_start(cycle_start),
     .rx_update(rx_update),
     .rx_buffer(rx_buffer),
     .rx_set_nd(rx_set_nd),
@@ -314,7 +316,8 @@
     .irq_enable(irq_enable),
     .irq(irq),
     .epoch(epoch),
-    .epoch_previous(epoch_previous)
+    .epoch_previous(epoch_previous),
+    .cycle_start(cycle_start)
   );
 
 endmodule
--- a/rtl/transfer_engine.sv
+++ b/rtl/transfer_engine.sv
@@ -45,6 +45,7 @@
   input  logic [1:0][BUFFER_COUNT-1:0] pending,
   input  logic [10:0] epoch,
   input  logic [10:0] epoch_previous,
+  input  logic cycle_start,
   output logic [1:0] rx_update,
   output logic [1:0][BUFFER_BITS-1:0] rx_buffer,
   output logic [1:0] rx_set_nd,
@@ -85,6 +86,9 @@
   logic [1:0] tx_busy;
   logic [1:0] claim_active;
   logic [1:0] claim_request;
+  logic [1:0] clearing;
+  logic [1:0] lane_write;
+  logic [8:0] lane_address;
   logic [1:0][BUFFER_BITS-1:0] claim_buffer;
 
   // protocol jobs
@@ -114,6 +118,11 @@
       .nd(nd),
       .epoch(epoch),
       .epoch_previous(epoch_previous),
+      .cycle_start(cycle_start),
+      .clearing(clearing[channel]),
+      .other_clearing(clearing[1 - channel]),
+      .lane_write(lane_write[channel]),
+      .lane_address(lane_address),
       .status_update(rx_update[channel]),
       .status_buffer(rx_buffer[channel]),
       .set_nd(rx_set_nd[channel]),
@@ -490,6 +499,11 @@
     end
   end
 
+  // another writer's header write, which a receive job's read-modify-write must not undo
+  assign lane_write[0] = write_any && write_banks_chosen[0] && !write_grant[1];
+  assign lane_write[1] = write_any && write_banks_chosen[0] && !write_grant[2];
+  assign lane_address = write_address_chosen;
+
   // a read of the word being written waits one cycle and then returns the new data
   assign same_word = write_any && |(write_banks_chosen & read_banks_chosen) && (write_address_chosen == read_address_chosen);
   assign read_grant = same_word ? '0 : read_winner;
--- a/rtl/receive_channel.sv
+++ b/rtl/receive_channel.sv
@@ -31,6 +31,13 @@
   input  logic [BUFFER_COUNT-1:0] nd,
   input  logic [10:0] epoch,
   input  logic [10:0] epoch_previous,
+  input  logic cycle_start,
+
+  // after reset channel A's job clears word 3 of every buffer before either job takes a frame
+  output logic clearing,
+  input  logic other_clearing,
+  input  logic lane_write,
+  input  logic [8:0] lane_address,
   output logic status_update,
   output logic [BUFFER_BITS-1:0] status_buffer,
   output logic set_nd,
@@ -96,6 +103,13 @@
   logic [31:0] marked_word3;
   logic [31:0] stored_word3;
 
+  // age sweep, see below
+  logic sweeping;
+  logic overwritten;
+  logic sweep_start;
+  logic [BUFFER_BITS-1:0] sweep_buffer;
+  logic [10:0] copy_age;
+
   assign head_descriptor = rx_descriptor_t'(rx_data);
 
   // header checks
@@ -117,7 +131,17 @@
                         || (state == STORE_PAYLOAD) || (state == FINISH);
   assign claim_request = (state == MARK_READ) || (state == DECIDE);
 
-  assign marked_word3 = {word3[31:21], !descriptor.error, descriptor.error, word3[18:0]};
+  // a sweep rewrites word 3 as read, but for bit 18, through the marking states
+  assign copy_age = epoch - word3[31:21];
+  always_comb begin
+    if (clearing) begin
+      marked_word3 = '0;
+    end else if (sweeping) begin
+      marked_word3 = {word3[31:19], word3[18] && !copy_age[10], word3[17:0]};
+    end else begin
+      marked_word3 = {word3[31:21], !descriptor.error, descriptor.error, word3[18:0]};
+    end
+  end
   assign stored_word3 = {epoch, 1'b0, 1'b0, 1'b1, 1'(CHANNEL), descriptor.cycle, descriptor.slot};
 
   // requests
@@ -135,7 +159,7 @@
 
     case (state)
       IDLE: begin
-        rx_take = rx_valid && smp_active;
+        rx_take = rx_valid && smp_active && !clearing && !other_clearing;
         word_taken = rx_take;
       end
       MARK_READ: begin
@@ -144,7 +168,7 @@
         read_kind = KIND_WORD3;
       end
       MARK_WRITE: begin
-        write_request = 1'b1;
+        write_request = !overwritten;
         write_address = {selected, 2'd3};
         write_data = marked_word3;
       end
@@ -200,7 +224,7 @@
     receive_interrupt = 1'b0;
     error_counted = 1'b0;
 
-    if (state == MARK_WRITE && write_grant) begin
+    if (state == MARK_WRITE && write_grant && !sweeping) begin
       status_update = 1'b1;
       set_sc = 1'b1;
       error_counted = descriptor.error;
@@ -218,6 +242,59 @@
 
   assign busy = (state != IDLE) || rx_valid;
 
+  // At each cycle start the buffer numbered by the epoch's low bits has bit 18 of word 3 cleared once
+  // its copy is 1024 or more cycles old, so that no copy that the 11-bit epoch could take for a recent
+  // one ever counts. The sweep waits for an idle job and an empty FIFO, which come within every frame.
+  if (CHANNEL == 0) begin : g_sweep
+    logic pending;
+    logic [BUFFER_BITS-1:0] clear_index;
+
+    assign sweep_start = state == IDLE && (clearing || (smp_active && pending && !rx_valid));
+    assign sweep_buffer = clearing ? clear_index : epoch[BUFFER_BITS-1:0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pending <= 1'b0;
+        sweeping <= 1'b0;
+        overwritten <= 1'b0;
+        clearing <= 1'b1;
+        clear_index <= '0;
+      end else begin
+        if (cycle_start) begin
+          pending <= 1'b1;
+        end
+        // a sweep whose word another writer changed after the read leaves it as written
+        if (sweep_start) begin
+          overwritten <= 1'b0;
+        end else if (sweeping && !clearing && lane_write && lane_address == {selected, 2'd3}
+                     && (state == MARK_WAIT || state == MARK_WRITE)) begin
+          overwritten <= 1'b1;
+        end
+
+        if (!smp_active && !clearing) begin
+          sweeping <= 1'b0;
+        end else if (sweep_start) begin
+          sweeping <= 1'b1;
+          if (!clearing) begin
+            pending <= cycle_start;
+          end
+        end else if (sweeping && state == MARK_WRITE && (write_grant || overwritten)) begin
+          sweeping <= 1'b0;
+          if (clearing) begin
+            clear_index <= clear_index + 1'b1;
+            clearing <= clear_index != BUFFER_BITS'(BUFFER_COUNT - 1);
+          end
+        end
+      end
+    end
+  end else begin : g_no_sweep
+    assign clearing = 1'b0;
+    assign sweeping = 1'b0;
+    assign overwritten = 1'b0;
+    assign sweep_start = 1'b0;
+    assign sweep_buffer = '0;
+  end
+
   // sequence
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -226,9 +303,11 @@
       conflict_seen <= 1'b0;
       remaining <= '0;
       store_left <= '0;
-    end else if (!smp_active) begin
+    end else if (!smp_active && !clearing) begin
       state <= IDLE;
       conflict_seen <= 1'b0;
+    end else if (sweep_start) begin
+      state <= clearing ? MARK_WRITE : MARK_READ;
     end else begin
       if ((state == READ_WORD0 || state == READ_WORD3 || state == READ_WORD1 || state == WAIT_HEADER
            || state == DECIDE) && other_holds) begin
@@ -262,7 +341,7 @@
           end
         end
         MARK_WRITE: begin
-          if (write_grant) begin
+          if (write_grant || overwritten) begin
             state <= IDLE;
           end
         end
@@ -343,6 +422,8 @@
     if (state == IDLE && rx_take) begin
       descriptor <= head_descriptor;
       selected <= head_descriptor.buffer;
+    end else if (sweep_start) begin
+      selected <= sweep_buffer;
     end else if (state == DECIDE && follow_link) begin
       selected <= word0[29:23];
     end
