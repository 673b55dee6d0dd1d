--- a/model/essence_bf_model.py
+++ b/model/essence_bf_model.py
@@ -26,6 +26,7 @@
 
 UPSTREAM_ENABLE = 0x1
 APPLY_HOLD = 0x2
+SATURATION_MASK = 0x4
 STATUS_UNDERRUN = 0x1
 STATUS_APPLY_WAITING = 0x2
 STATUS_UNPAIRED = 0x4
@@ -259,6 +260,7 @@
         executed = None if top_reset else access
 
         status = self.status
+        masked = bool(self.control & SATURATION_MASK)
         drops = self.events["unpaired"]
         missed, clamped = self._output_edge()
         self._pair_edge()
@@ -270,7 +272,8 @@
             self.underrun = True
         if self.events["unpaired"] > drops:
             self.unpaired = True
-        if clamped:
+        # The model sets the bit at the output edge, so the mask is the one held before that edge.
+        if clamped and not masked:
             self.saturated = True
 
         if top_reset:
@@ -441,7 +444,7 @@
         if decoded[0] == "control":
             read_data = self.control
             if kind == "write" and strobe & 1:
-                self.control = data & (UPSTREAM_ENABLE | APPLY_HOLD)
+                self.control = data & (UPSTREAM_ENABLE | APPLY_HOLD | SATURATION_MASK)
             return ("OKAY", 0 if kind == "write" else read_data)
         if kind == "write" and strobe & 1:
             if data & STATUS_UNDERRUN:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -228,6 +228,56 @@
     expect(model.status == 0, "cleared by the core reset")
 
 
+@test
+def saturation_mask_rules():
+    clamp = [bf.RING_MAX] * 8
+    model = EssenceBF()
+    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0), "control after reset")
+    model.write(bf.CONTROL_ADDRESS, bf.SATURATION_MASK)
+    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", bf.SATURATION_MASK), "mask alone")
+    model.write(bf.CONTROL_ADDRESS, 0, strobe=0b1110)
+    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", bf.SATURATION_MASK), "a write without byte 0 leaves it")
+
+    # masked events are dropped, not held
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE | bf.SATURATION_MASK)
+    saturated = clamp_run(model, clamp, clamp)
+    expect(not any(saturated), "a masked clamp leaves the bit")
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
+    run(model, {}, 20)
+    expect(model.status == 0, "clearing the mask sets nothing")
+
+    # the mask held before the output edge decides
+    model.write(bf.STATUS_ADDRESS, 0xF)
+    mask_on = ("write", bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE | bf.SATURATION_MASK, 0xF)
+    saturated = clamp_run(model, clamp, clamp, accesses={29: mask_on})
+    expect(saturated[29] and model.saturated, "a mask written at the output edge comes too late")
+    model.write(bf.STATUS_ADDRESS, 0xF)
+    mask_off = ("write", bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE, 0xF)
+    saturated = clamp_run(model, clamp, clamp, accesses={29: mask_off})
+    expect(not any(saturated), "a mask cleared at the output edge still drops the event")
+
+    # a set bit stays under the mask and clears as before
+    saturated = clamp_run(model, clamp, clamp)
+    expect(saturated[29], "set with the mask at 0")
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE | bf.SATURATION_MASK)
+    expect(model.saturated, "setting the mask leaves the bit")
+    model.write(bf.STATUS_ADDRESS, bf.STATUS_SATURATED)
+    expect(model.status == 0, "cleared with the mask at 1")
+
+    # an event meets a clear at the same edge: the clear wins under the mask
+    clamp_run(model, clamp, clamp, accesses={29: ("write", bf.STATUS_ADDRESS, bf.STATUS_SATURATED, 0xF)})
+    expect(not model.saturated, "masked event at the edge of a clear")
+
+    # core reset clears the mask
+    for _ in range(10):
+        model.step({"rst_n": 0})
+    run(model, {}, 8)
+    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0), "control after the core reset")
+    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
+    clamp_run(model, clamp, clamp)
+    expect(model.status == bf.STATUS_SATURATED, "set again after the reset")
+
+
 # PHASE
 
 @test
@@ -464,7 +514,7 @@
         expect(model.write(bad, 1) == "SLVERR", f"write {bad:#x}")
         expect(model.read(bad) == ("SLVERR", 0), f"read {bad:#x}")
     model.write(bf.CONTROL_ADDRESS, 0xFFFFFFFF)
-    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0x3), "control bits")
+    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0x7), "control bits")
     model.write(tracking_address(1, 0, bf.START), 0x55, strobe=0b1000)
     expect(model.read(bf.STATUS_ADDRESS) == ("OKAY", bf.STATUS_APPLY_WAITING), "status read")
     model.write(bf.STATUS_ADDRESS, bf.STATUS_APPLY_WAITING)
