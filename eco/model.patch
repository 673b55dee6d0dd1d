--- a/model/essence_bf_model.py
+++ b/model/essence_bf_model.py
@@ -29,6 +29,7 @@
 STATUS_UNDERRUN = 0x1
 STATUS_APPLY_WAITING = 0x2
 STATUS_UNPAIRED = 0x4
+STATUS_SATURATED = 0x8
 
 
 # FIELD HELPERS
@@ -217,6 +218,7 @@
         self.control = 0
         self.underrun = False
         self.unpaired = False
+        self.saturated = False
         self.apply_waiting = False
         self.pipe = [Channel() for _ in range(LATENCY - 1)]
         self.output = self._idle_output()
@@ -236,7 +238,8 @@
     def status(self):
         return ((STATUS_UNDERRUN if self.underrun else 0)
                 | (STATUS_APPLY_WAITING if self.apply_waiting else 0)
-                | (STATUS_UNPAIRED if self.unpaired else 0))
+                | (STATUS_UNPAIRED if self.unpaired else 0)
+                | (STATUS_SATURATED if self.saturated else 0))
 
     def step(self, inputs=None, access=None):
         """Return this cycle's output pins, then take the clk edge that ends the cycle.
@@ -257,7 +260,7 @@
 
         status = self.status
         drops = self.events["unpaired"]
-        missed = self._output_edge()
+        missed, clamped = self._output_edge()
         self._pair_edge()
         self._ring_input_edge(pins, feeder_reset)
         self._lane_edge(pins, executed, status, feeder_reset)
@@ -267,6 +270,8 @@
             self.underrun = True
         if self.events["unpaired"] > drops:
             self.unpaired = True
+        if clamped:
+            self.saturated = True
 
         if top_reset:
             self._reset_top()
@@ -278,7 +283,7 @@
         entry = self.pipe[LATENCY - 2]
         if not entry.valid:
             self.output = self._idle_output()
-            return False
+            return False, False
 
         term_i = [0] * PORT_BEAMS
         term_q = [0] * PORT_BEAMS
@@ -292,15 +297,18 @@
                 missed = True
                 self.events["underrun"] += 1
 
-        out_i = [self._saturate_counted(s + t) for s, t in zip(entry.sum_i, term_i)]
-        out_q = [self._saturate_counted(s + t) for s, t in zip(entry.sum_q, term_q)]
+        total_i = [s + t for s, t in zip(entry.sum_i, term_i)]
+        total_q = [s + t for s, t in zip(entry.sum_q, term_q)]
+        clamped = any(total != saturate(total) for total in total_i + total_q)
+        out_i = [self._saturate_counted(total) for total in total_i]
+        out_q = [self._saturate_counted(total) for total in total_q]
         self.output = {
             "ring_out_valid": 1,
             "ring_out_channel": entry.channel,
             "ring_out_i": pack_signed(out_i, RING_BITS),
             "ring_out_q": pack_signed(out_q, RING_BITS),
         }
-        return missed
+        return missed, clamped
 
     def _saturate_counted(self, value):
         if value > RING_MAX:
@@ -440,6 +448,8 @@
                 self.underrun = False
             if data & STATUS_UNPAIRED:
                 self.unpaired = False
+            if data & STATUS_SATURATED:
+                self.saturated = False
         return ("OKAY", 0 if kind == "write" else status)
 
     # register access through the register port
--- a/model/gen_full_rate.py
+++ b/model/gen_full_rate.py
@@ -66,7 +66,7 @@
         problems.append(f"{valid} valid outputs")
     if first_output != workload.LEAD + bf.LATENCY or last_output != workload.CYCLES - 1:
         problems.append(f"outputs in cycles {first_output} to {last_output}")
-    if model.status != 0:
+    if model.status != bf.STATUS_SATURATED:
         problems.append(f"status {model.status:#x} after the run")
     if problems:
         raise RuntimeError("full-rate stimulus check: " + ", ".join(problems))
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -112,7 +112,7 @@
         problems.append(f"{valid} valid outputs")
     if first_output != LEAD + bf.LATENCY:
         problems.append(f"first output in cycle {first_output}")
-    if model.status != 0:
+    if model.status != bf.STATUS_SATURATED:
         problems.append(f"status {model.status:#x} after the run")
     if min(model.events["saturate_high"], model.events["saturate_low"]) < 100:
         problems.append(f"too few saturations {model.events}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -142,7 +142,90 @@
         expected_q = bf.saturate((-sample - 1) * 8 * 511 - upstream - 1)
         expect(beams(out["ring_out_q"]) == [expected_q] * 8, f"Q of sample {sample} upstream {upstream}")
     expect(model.events["saturate_high"] > 0 and model.events["saturate_low"] > 0, "both saturation events")
-    expect(model.status == 0, f"status {model.status:#x}")
+    expect(model.status == bf.STATUS_SATURATED, f"status {model.status:#x}")
+
+
+def clamp_run(model, term_i, term_q, sample_i=1, sample_q=1, accesses=None):
+    """Pair 0/1 through the ring, channel 0 with the given terms, weights (511, 0) after the frame start.
+
+    Channel 0 leaves at the edge of step 29. accesses maps a step to a register access.
+    """
+    accesses = accesses or {}
+    schedule = {}
+    merge(schedule, 4, ring_pins(0, term_i, term_q))
+    merge(schedule, 5, ring_pins(1, [0] * 8, [0] * 8))
+    merge(schedule, 20, sample_pins(0, True, [sample_i] * 8, [sample_q] * 8))
+    merge(schedule, 21, sample_pins(1, False, [0] * 8, [0] * 8))
+    saturated = []
+    for cycle in range(40):
+        model.step(schedule.get(cycle), accesses.get(cycle))
+        saturated.append(model.saturated)
+    return saturated
+
+
+@test
+def saturated_status_bit():
+    edge = 8 * 511
+    cases = [
+        ("I at the upper limit", [bf.RING_MAX - edge] * 8, [0] * 8, 1, 0, False),
+        ("I one above", [bf.RING_MAX - edge + 1] + [0] * 7, [0] * 8, 1, 0, True),
+        ("I at the lower limit", [bf.RING_MIN + edge] * 8, [0] * 8, -1, 0, False),
+        ("I one below", [0] * 7 + [bf.RING_MIN + edge - 1], [0] * 8, -1, 0, True),
+        ("Q at the upper limit", [0] * 8, [bf.RING_MAX - edge] * 8, 0, 1, False),
+        ("Q one above, last beam", [0] * 8, [0] * 7 + [bf.RING_MAX - edge + 1], 0, 1, True),
+        ("Q at the lower limit", [0] * 8, [bf.RING_MIN + edge] * 8, 0, -1, False),
+        ("Q one below, first beam", [0] * 8, [bf.RING_MIN + edge - 1] + [0] * 7, 0, -1, True),
+    ]
+    for name, term_i, term_q, sample_i, sample_q, clamped in cases:
+        model = EssenceBF()
+        model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
+        saturated = clamp_run(model, term_i, term_q, sample_i, sample_q)
+        expect(model.events["underrun"] == 0, f"{name}: underrun {model.events}")
+        expect(saturated[28] is False, f"{name}: set before the output edge")
+        expect(saturated[29] is clamped and saturated[-1] is clamped, f"{name}: saturated {saturated[29]}, expected {clamped}")
+        expect(model.status == (bf.STATUS_SATURATED if clamped else 0), f"{name}: status {model.status:#x}")
+
+
+@test
+def saturated_clear_rules():
+    clamp = [bf.RING_MAX] * 8
+    model = EssenceBF()
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
+    clamp_run(model, clamp, clamp)
+    expect(model.status == bf.STATUS_SATURATED, "set by the clamped channel")
+    expect(model.read(bf.STATUS_ADDRESS) == ("OKAY", bf.STATUS_SATURATED), "status read")
+
+    # idle beats and the unclamped channel 1 after it set nothing again
+    model.write(bf.STATUS_ADDRESS, bf.STATUS_SATURATED, strobe=0b1110)
+    expect(model.saturated, "a write without byte 0 leaves it")
+    model.write(bf.STATUS_ADDRESS, 0xFFFFFFF7)
+    expect(model.saturated, "a write of 0 to bit 3 leaves it")
+    model.write(bf.STATUS_ADDRESS, bf.STATUS_SATURATED)
+    expect(not model.saturated, "a write of 1 clears it")
+    run(model, {}, 20)
+    expect(model.status == 0, "idle beats set nothing")
+
+    # an event at the edge of the clear wins, a clear one edge later clears it
+    clear = ("write", bf.STATUS_ADDRESS, bf.STATUS_SATURATED, 0xF)
+    model.write(bf.STATUS_ADDRESS, 0xF)
+    saturated = clamp_run(model, clamp, clamp, accesses={29: clear})
+    expect(saturated[29] and model.saturated, "event wins over a clear at the same edge")
+    model.write(bf.STATUS_ADDRESS, 0xF)
+    saturated = clamp_run(model, clamp, clamp, accesses={30: clear})
+    expect(saturated[29] and not saturated[30] and not model.saturated, "clear at the edge after the event")
+
+    # upstream disabled: the products alone never clamp
+    model.write(bf.CONTROL_ADDRESS, 0)
+    clamp_run(model, clamp, clamp, 127, -128)
+    expect(model.status == 0, f"no clamp without the upstream term: {model.status:#x}")
+
+    # core reset clears it
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
+    clamp_run(model, clamp, clamp)
+    expect(model.saturated, "set again")
+    for _ in range(10):
+        model.step({"rst_n": 0})
+    expect(model.status == 0, "cleared by the core reset")
 
 
 # PHASE
