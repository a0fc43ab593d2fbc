--- a/model/epq_model.py
+++ b/model/epq_model.py
@@ -24,6 +24,7 @@
 TILE_DONE = 1 << 0
 FRAME_ERR = 1 << 1
 HALT = 1 << 2
+DROP = 1 << 3
 
 
 # BIT FIELDS
@@ -432,13 +433,14 @@
         self._tile = []
 
     def _frame_error(self):
-        self.events |= FRAME_ERR
+        self.events |= FRAME_ERR | DROP
         self.drop_count = (self.drop_count + 1) & 0xFFFF
         self._tile = []
 
     # A discard started by RESTART counts its tile as dropped without FRAME_ERR.
     def _end_discard(self):
         if self._discard_then_run:
+            self.events |= DROP
             self.drop_count = (self.drop_count + 1) & 0xFFFF
             if self.stop_pending:
                 self._halt()
--- a/model/test_epq_model.py
+++ b/model/test_epq_model.py
@@ -311,7 +311,7 @@
         self.model.restart(0)
         self.send(marked_tile(256)[:300])
         self.assertEqual(self.model.loader, epq.HALTED)
-        self.assertEqual(self.model.events, epq.FRAME_ERR | epq.HALT)
+        self.assertEqual(self.model.events, epq.FRAME_ERR | epq.HALT | epq.DROP)
         self.assertEqual(self.model.drop_count, 1)
         self.assertFalse(self.model.push_beat(0))
         self.assertEqual(self.model.pop_coder_beats(), [])
@@ -321,11 +321,11 @@
         self.model.restart(0)
         self.send(marked_tile(256), last_on_final=False)
         self.assertEqual(self.model.loader, epq.DISCARD)
-        self.assertEqual(self.model.events, epq.FRAME_ERR)
+        self.assertEqual(self.model.events, epq.FRAME_ERR | epq.DROP)
         self.assertEqual(self.model.drop_count, 1)
         self.send([0] * 100)
         self.assertEqual(self.model.loader, epq.HALTED)
-        self.assertEqual(self.model.events, epq.FRAME_ERR | epq.HALT)
+        self.assertEqual(self.model.events, epq.FRAME_ERR | epq.HALT | epq.DROP)
         self.assertEqual(self.model.drop_count, 1)
         self.assertEqual(self.model.pop_coder_beats(), [])
 
@@ -346,7 +346,7 @@
         self.assertEqual(self.model.loader, epq.DISCARD)
         self.send(partial[200:])
         self.assertEqual(self.model.loader, epq.RUN)
-        self.assertEqual((self.model.events, self.model.drop_count), (0, 1))
+        self.assertEqual((self.model.events, self.model.drop_count), (epq.DROP, 1))
 
         good = marked_tile(768)
         self.send(good)
@@ -380,6 +380,7 @@
         self.send([0] * 5)
         self.assertEqual(self.model.loader, epq.HALTED)
         self.assertEqual(self.model.drop_count, 1)
+        self.assertEqual(self.model.events, epq.HALT | epq.DROP)
 
     def test_memories_need_idle(self):
         self.model.write_channels(8)
