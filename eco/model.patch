--- a/model/asf_model.py
+++ b/model/asf_model.py
@@ -451,6 +451,17 @@ class Slice:
         self.results = []
         self.beats = 0
         self.dropped = 0
+        self.stalls = 0
+        self.stalled_cycles = 0
+
+    # Release 1.6 counts a lane's stalled cycles only while it is enabled,
+    # release 1.5 counts them all (stalled_cycles).
+    def seed_write(self, index, offset, seed):
+        """A SEED_DATA write, one stalled cycle in each lane."""
+        self.table.set(index, offset, seed)
+        self.stalled_cycles += LANES
+        if self.enabled:
+            self.stalls += LANES
 
     def beat(self, word, stamp=0):
         self.beats += 1
@@ -497,6 +508,7 @@ class Slice:
             "records": len(self.merge.records),
             "splits": self.merge.splits,
             "tail_drops": sum(lane.tail_drops for lane in self.lanes),
+            "stalls": self.stalls,
         }
 
     def records_by_well(self):
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -237,6 +237,21 @@ fields = record_fields(slice_model.merge.records[0])
 check((fields["well"], fields["start"], fields["end"], fields["distance"])
       == (5, 50, 94, 0), "one exact adapter gives one record")
 
+# ----------------------------------------------------------------------
+# Stall count
+# ----------------------------------------------------------------------
+
+stall_model = Slice(adapter, SeedTable(), enabled=False)
+for index in range(64):
+    stall_model.seed_write(index, 63, index)
+check(stall_model.stalls == 0 and stall_model.stalled_cycles == 256,
+      "a table load with the lanes disabled counts no stall")
+stall_model.enabled = True
+stall_model.seed_write(5, 7, 0x12345)
+check(stall_model.stalls == 4 and stall_model.counters()["stalls"] == 4
+      and stall_model.table.entries[5] == (7, 0x12345),
+      "a seed write with the lanes enabled counts one stall a lane")
+
 # ----------------------------------------------------------------------
 # Writes met by a reset
 # ----------------------------------------------------------------------
--- a/model/generate.py
+++ b/model/generate.py
@@ -173,11 +173,21 @@ class Run:
         self.counter_checks = []
         self.slice = Slice(adapter, table, threshold, bool(ctrl & 1),
                            merge_entries, age_limit)
+        self.load_stalls(table)
         self.stamp = 0
         self.results_mark = 0
         self.taken = 0
         self.drops_allowed = False
 
+    def load_stalls(self, table):
+        """The testbench loads every bucket before it writes CTRL, so the
+        lanes are disabled during the load."""
+        enabled = self.slice.enabled
+        self.slice.enabled = False
+        for index, (offset, seed) in enumerate(table.entries):
+            self.slice.seed_write(index, offset, seed)
+        self.slice.enabled = enabled
+
     # model and script together
     def op(self, code, arg=0, data=0):
         self.script.append((code, arg, data))
@@ -236,12 +246,15 @@ class Run:
         self.phases[-1].extend(self.slice.merge.records[self.taken:])
         self.taken = len(self.slice.merge.records)
 
-    def check_counters(self, at_least=None):
+    # CNT_STALLS is exact only where the model's seed writes are the sole
+    # stalls: no testbench writes, no wait for the hit FIFO or a V copy.
+    def check_counters(self, at_least=None, stalls=False):
         values = self.slice.counters()
         values["beats"] = self.slice.beats
-        values["stalls"] = 0
+        if not stalls:
+            values["stalls"] = 0
         exact = sum(1 << COUNTERS.index(name) for name in COUNTERS
-                    if name != "stalls")
+                    if stalls or name != "stalls")
         minimum = 0
         for name, value in (at_least or {}).items():
             values[name] = value
@@ -261,7 +274,7 @@ class Run:
             self.write(REG_ADAPTER + 4 * index, word)
 
     def set_seed(self, index, offset, seed):
-        self.slice.table.set(index, offset, seed)
+        self.slice.seed_write(index, offset, seed)
         self.write(REG_SEED_INDEX, index)
         self.write(REG_SEED_DATA, (offset << 22) | seed)
 
@@ -1530,6 +1543,54 @@ def registers(seed=17):
     return run
 
 
+def stall_enable(seed=29):
+    """CNT_STALLS over the table load with ENABLE clear, an idle seed write
+    with ENABLE set, and seed writes in traffic."""
+    rng = Random(seed)
+    adapter = make_adapter(rng)
+
+    # three seeds, so an adapter gives a few hits and no lane waits for the
+    # hit FIFO or a V copy
+    table = adapter_table(adapter, [6, 18, 30])
+    decoy_table(rng, table)
+    run = Run("stall_enable", adapter, table, threshold=9, merge_age=65535,
+              ctrl=0)
+    assert run.slice.stalls == 0 and run.slice.stalled_cycles == 256
+    run.check_counters(stalls=True)
+
+    run.write(REG_CTRL, 1)
+    run.slice.enabled = True
+    index = bucket(kmer_value(adapter, 18))
+    run.set_seed(index, *table.entries[index])
+    run.check_counters(stalls=True)
+    assert run.slice.stalls == 4
+
+    # Each seed write rewrites an entry the stream looks up, so the records
+    # do not depend on the cycle it lands in.
+    stalls = run.slice.stalls
+    stalled_cycles = run.slice.stalled_cycles
+    wells = list(range(16))
+    reads = {well: [(Read(16 * 8, rng), False)] for well in wells}
+    for well in wells[::2]:
+        reads[well][0][0].place(rng.between(8, 60), adapter)
+    words = interleaved(reads, round_robin(wells, 8))
+    run.mark()
+    for number, word in enumerate(words):
+        if number in (32, 64, 96):
+            offset = (6, 18, 30)[number // 32 - 1]
+            index = bucket(kmer_value(adapter, offset))
+            run.set_seed(index, *table.entries[index])
+        run.beat(word)
+    run.drain()
+    run.flush()
+    run.collect()
+    run.records()
+    run.check_counters(stalls=True)
+    assert (run.slice.stalls - stalls
+            == run.slice.stalled_cycles - stalled_cycles == 12)
+    return run
+
+
 # --------------------------------------------------------------------------
 # Writes and resets at their boundary cycles
 # --------------------------------------------------------------------------
@@ -1791,6 +1852,7 @@ RUNS = {
     "read_edges": read_edges,
     "merge": merge,
     "registers": registers,
+    "stall_enable": stall_enable,
     "flag_order": flag_order,
     "seed_race": seed_race,
     "merge_wrap": merge_wrap,
