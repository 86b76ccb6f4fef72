--- a/model/frcc_model.py
+++ b/model/frcc_model.py
@@ -465,6 +465,7 @@
 
     PAYLOAD_SPACE = 1536
     EPOCH_MASK = 0x7FF
+    SWEEP_AGE = 1024
 
     def __init__(self, buffer_count=128):
         self.buffer_count = buffer_count
@@ -535,6 +536,26 @@
     def cycle_start(self):
         self.epoch = (self.epoch + 1) & self.EPOCH_MASK
 
+        # age sweep of the buffer named by the epoch's low bits
+        span = 1 << (self.buffer_count - 1).bit_length()
+        buffer = self.epoch & (span - 1)
+        if self.exists(buffer):
+            state = self.buffers[buffer]
+            stored = state.header[3]
+            if (self.epoch - bits_of(stored, 31, 21)) & self.EPOCH_MASK >= self.SWEEP_AGE:
+                state.header[3] = stored & ~(1 << 18)
+
+    def sys_reset(self):
+        """clk_sys reset, with the clear of word 3 that follows it; the message RAM keeps the rest"""
+        for state in self.buffers:
+            state.transmit_request = False
+            state.pending = [False, False]
+            state.new_data = False
+            state.status_changed = False
+            state.message_lost = False
+            state.header[3] = 0
+        self.epoch = 0
+
     def transmit_request(self, channel, buffer, cycle, static_slot, tag):
         """words sent through the transmit crossing: the answer, then the payload"""
         selected = self.select(buffer, channel)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -209,6 +209,58 @@
 check("null descriptor", buffers.receive(model.CHANNEL_A, [2 << 17 | 11 << 11 | 20]), "null")
 check("null flags", buffers.buffers[2].header[3] >> 19 & 3, 2)
 
+# the other channel's lone copy a whole number of epoch wraps after the stored one
+for gap, bad_a in ((2048, None), (4096, [1 << 31 | 2 << 17 | 5 << 11 | 2])):
+    buffers = model.MessageBuffers(128)
+    buffers.host_write_header(2, 0, BOTH)
+    buffers.host_write_header(2, 1, 0x40 | 63 << 17 | 5 << 11)
+    frame = [1 << 24 | 2 << 17 | 5 << 11 | 2, 0x2CCC0000]
+    for cycle in range(300):
+        buffers.cycle_start()
+    check(f"gap {gap}: A's copy", buffers.receive(model.CHANNEL_A, frame), "stored")
+    epoch = buffers.epoch
+    buffers.nd_clear(2)
+    ages = {}
+    for age in range(1, gap + 1):
+        buffers.cycle_start()
+        ages[age] = buffers.buffers[2].header[3] >> 18 & 1
+    check(f"gap {gap}: bit 18 up to age 1023", {ages[age] for age in range(1, 1024)}, {1})
+    check(f"gap {gap}: bit 18 from age 1152", {ages[age] for age in range(1152, gap + 1)}, {0})
+    check(f"gap {gap}: bit 18 clears once", sum(ages[age] != ages[age + 1] for age in range(1, gap)), 1)
+    check(f"gap {gap}: word 3 but bit 18", buffers.buffers[2].header[3],
+          model.stored_status_word(2, 5, model.CHANNEL_A, epoch) & ~(1 << 18))
+    check(f"gap {gap}: epoch wrapped", buffers.epoch, epoch)
+    if bad_a:
+        check(f"gap {gap}: A's bad copy", buffers.receive(model.CHANNEL_A, bad_a), "error")
+    check(f"gap {gap}: B's lone copy", buffers.receive(model.CHANNEL_B, frame), "stored")
+    check(f"gap {gap}: B's copy in word 3", buffers.buffers[2].header[3],
+          model.stored_status_word(2, 5, model.CHANNEL_B, epoch))
+    check(f"gap {gap}: flags", (buffers.buffers[2].new_data, buffers.buffers[2].status_changed,
+                                buffers.buffers[2].message_lost), (True, True, False))
+    buffers.cycle_start()
+    check(f"gap {gap}: A's copy a cycle later", buffers.receive(model.CHANNEL_A, frame), "duplicate")
+    buffers.nd_clear(2)
+    buffers.cycle_start()
+    check(f"gap {gap}: A's copy two cycles later", buffers.receive(model.CHANNEL_A, frame), "stored")
+
+# a clk_sys reset between the copies of one cycle
+buffers = model.MessageBuffers(128)
+for buffer in range(128):
+    buffers.host_write_header(buffer, 3, 0xFFFFFFFF)
+buffers.host_write_header(2, 0, BOTH)
+buffers.host_write_header(2, 1, 0x40)
+frame = [1 << 24 | 2 << 17 | 5 << 11 | 2, 0x2CCC0000]
+buffers.sys_reset()
+check("word 3 after a reset", {buffers.host_read_header(buffer, 3) for buffer in range(128)}, {0})
+check("A's copy after a reset", buffers.receive(model.CHANNEL_A, frame), "stored")
+buffers.sys_reset()
+check("word 3 with A's copy after a second reset", buffers.host_read_header(2, 3), 0)
+check("flags after a second reset", (buffers.buffers[2].new_data, buffers.buffers[2].status_changed), (False, False))
+check("B's copy after a second reset", buffers.receive(model.CHANNEL_B, frame), "stored")
+check("B's copy at epoch 0", buffers.buffers[2].header[3], model.stored_status_word(2, 5, model.CHANNEL_B, 0))
+buffers.cycle_start()
+check("A's copy a cycle after B's", buffers.receive(model.CHANNEL_A, frame), "duplicate")
+
 # vector files
 parser = argparse.ArgumentParser(description="check the model and the committed vectors")
 parser.add_argument("--cases", type=Path, default=gen_vectors.CASES, help="folder of the vector files")
--- a/model/README.rst
+++ b/model/README.rst
@@ -79,3 +79,7 @@
   stored frame clears both.
 - A second copy that the duplicate filter drops is dropped before the new-data check, so it never
   sets message lost.
+- The age sweep runs at each cycle start, after the epoch has stepped, on the buffer that the
+  epoch's low bits name, and clears bit 18 of word 3 at an age of 1024 cycles or more. The clear
+  of word 3 after a clk_sys reset is taken at the reset itself, since no frame is taken before it
+  ends.
