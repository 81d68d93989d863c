--- a/model/rxu_model.py
+++ b/model/rxu_model.py
@@ -445,6 +445,56 @@
 
 
 # ----------------------------------------------------------------------------
+# Sticky status bits of the core
+# ----------------------------------------------------------------------------
+class Status:
+    """DONE, REFUSED and TRUNCATED of STATUS, one core cycle a step.
+
+    Interface specification, sections 5.2, 6 and 7, from release 1.2.1: an
+    accepted START clears DONE and TRUNCATED in the cycle in which it is
+    accepted, a refused START clears nothing, and CLEAR clears all three.
+    An event in the same cycle as CLEAR or an accepted START sets its bit.
+    The block's end and a truncation come only while a block is in flight,
+    when every START is refused, so they never meet an accepted START.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.done = False
+        self.refused = False
+        self.truncated = False
+        self.in_flight = False
+        self.bist_running = False
+
+    def idle(self):
+        return not (self.in_flight or self.bist_running)
+
+    def cycle(self, start=False, clear=False, bist=False, block_end=False, truncation=False):
+        """One core cycle; returns True where a START is accepted."""
+        if (block_end or truncation) and not self.in_flight:
+            raise ValueError("a block's end or truncation comes only while it is in flight")
+        accepted = start and self.idle()
+        refused = (start or bist) and not self.idle()
+        keep = not clear and not accepted
+        self.done = (self.done and keep) or block_end
+        self.refused = (self.refused and not clear) or refused
+        self.truncated = (self.truncated and keep) or truncation
+        if accepted:
+            self.in_flight = True
+        elif block_end:
+            self.in_flight = False
+        if bist and self.idle():
+            self.bist_running = True
+        return accepted
+
+    def bits(self):
+        """STATUS bits 2, 3 and 5 as a word."""
+        return (self.done << 2) | (self.refused << 3) | (self.truncated << 5)
+
+
+# ----------------------------------------------------------------------------
 # Command line
 # ----------------------------------------------------------------------------
 def presort_option(args):
--- a/model/test_rxu_model.py
+++ b/model/test_rxu_model.py
@@ -170,5 +170,59 @@
             self.assertEqual(model.main(["--presort-run", "8", "check"]), 1)
 
 
+
+class StatusBits(unittest.TestCase):
+    """Sticky status bits from release 1.2.1 (interface specification, 5.2 and 7)."""
+
+    def finished(self, truncated=False):
+        status = model.Status()
+        self.assertTrue(status.cycle(start=True))
+        if truncated:
+            status.cycle(truncation=True)
+        status.cycle(block_end=True)
+        return status
+
+    def test_accepted_start_clears_done_and_truncated(self):
+        status = self.finished(truncated=True)
+        self.assertEqual(status.bits(), 0x24)
+        self.assertTrue(status.cycle(start=True))
+        self.assertEqual(status.bits(), 0)
+
+    def test_refused_start_clears_nothing(self):
+        status = self.finished(truncated=True)
+        status.cycle(bist=True)
+        self.assertFalse(status.cycle(start=True))
+        self.assertEqual(status.bits(), 0x2C)
+
+    def test_accepted_start_keeps_refused(self):
+        status = self.finished()
+        status.in_flight = True
+        self.assertFalse(status.cycle(start=True))
+        status.cycle(block_end=True)
+        self.assertEqual(status.bits(), 0x0C)
+        self.assertTrue(status.cycle(start=True))
+        self.assertEqual(status.bits(), 0x08)
+
+    def test_start_and_clear_in_one_write(self):
+        status = self.finished()
+        status.in_flight = True
+        status.cycle(start=True)
+        status.cycle(block_end=True)
+        self.assertTrue(status.cycle(start=True, clear=True))
+        self.assertEqual(status.bits(), 0)
+
+    def test_event_beside_clear_stays_set(self):
+        status = model.Status()
+        status.cycle(start=True)
+        status.cycle(truncation=True, block_end=True, clear=True)
+        self.assertEqual(status.bits(), 0x24)
+        status.cycle(clear=True)
+        self.assertEqual(status.bits(), 0)
+
+    def test_events_only_in_flight(self):
+        status = self.finished()
+        with self.assertRaises(ValueError):
+            status.cycle(start=True, block_end=True)
+
 if __name__ == "__main__":
     unittest.main()
