--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,9 +14,10 @@
     NAME.facts.hex   one line per descriptor (32 digits)
                      {tag[15:0], 12'h000, status[3:0], bytes[15:0], literals[15:0],
                       copies[15:0], literals_after_copy[15:0], decisions[31:0]}
-    NAME.bands.hex   copy_sweep only: distance band (1 for 1-15, 2 for 16-47,
-                     3 for 48 and more) of the distance that copies the most
-                     bytes of each record (8 digits)
+    NAME.bands.hex   copy_sweep and copy_conflict only: distance band (1 for
+                     1-15, 2 for 16-47, 3 for 48 and more) of the distance that
+                     copies the most bytes of each record, or of its near
+                     copies in copy_conflict (8 digits)
     NAME.spans.hex   copy_edges only: {distance[15:0], length[15:0],
                      first[15:0], last[15:0]} of each record's one match, where
                      first to last are the record's output beats that the match
@@ -53,9 +54,14 @@
                  16 or 65 to 79, and a literal in byte 15, for a testbench
                  that holds m_axis back so that matches wait in the copier's
                  command queue
+    copy_conflict  far copies whose words pass the window's conflict register,
+                 each followed on a word boundary by a copy at a distance of
+                 1 to 64, and a match at distance 90 followed by one at 20;
+                 coded by model/encoder.py rather than liblzma
 
 The records' compressed bytes come from liblzma through Python's lzma module,
 so another liblzma version can write different but equally valid streams.
+copy_conflict is coded by the project's own encoder and does not depend on it.
 """
 
 import argparse
@@ -65,6 +71,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import encoder  # noqa: E402
 import lzd_model  # noqa: E402
 import streams  # noqa: E402
 from lzd_model import INPUT_ERROR, LENGTH_ERROR, OK, REJECTED  # noqa: E402
@@ -85,6 +92,7 @@
         self.descriptors = []
         self.beats = []
         self.notes = []
+        self.bands = []
 
     def add(self, data, unc_len, lc, lp, pb, cmp_len=None, reserved=0, empty_last=False, note=''):
         """Queue one record of compressed bytes. Returns its tag."""
@@ -99,6 +107,10 @@
     def add_plain(self, raw, lc, lp, pb, note='', **options):
         return self.add(streams.compress(raw, lc, lp, pb, **options), len(raw), lc, lp, pb, note=note)
 
+    def add_commands(self, commands, lc, lp, pb, note=''):
+        data, raw = encoder.encode(commands, lc, lp, pb)
+        return self.add(data, len(raw), lc, lp, pb, note=note)
+
 
 # CASE SETS
 
@@ -330,7 +342,44 @@
     return cases
 
 
-BUILDERS = [workload, copy_sweep, copy_edges, copy_pairs, contexts, errors, many_blocks, reset, apb, busy_engines, copy_queue]
+# Random literals, then pairs of a far copy and a near one that meet on a word
+# boundary. A far distance of 97 to 111 puts each of the far copy's window
+# reads in the bank of the word that the window writes in that cycle, so every
+# far word is written from the conflict register.
+FAR_LITERALS = 112
+
+
+def far_then_near(seed, pairs):
+    rng = random.Random(seed)
+    commands = [('LITERAL', rng.getrandbits(8)) for _ in range(FAR_LITERALS)]
+    position = FAR_LITERALS
+    for far, near in pairs:
+        length = 256 - position % 16
+        commands.append(('COPY', length, far))
+        position += length
+        length = rng.randint(40, 64)
+        commands.append(('COPY', length, near))
+        commands.append(('LITERAL', rng.getrandbits(8)))
+        position += length + 1
+    return commands
+
+
+def copy_conflict():
+    cases = CaseSet('copy_conflict', 0x9000)
+    for distance in range(1, 65):
+        lc, lp, pb = SETTINGS[(5 * distance) % len(SETTINGS)]
+        far = 97 + distance % 15
+        commands = far_then_near(1200 + distance, [(far, distance), (far, distance)])
+        cases.add_commands(commands, lc, lp, pb, 'far %d then %d' % (far, distance))
+        cases.bands.append(band(distance))
+    for index, far in enumerate((90, 100)):
+        commands = far_then_near(1300 + index, [(far, 20), (far, 20)])
+        cases.add_commands(commands, 3, 0, 2, 'far %d then 20' % far)
+        cases.bands.append(band(20))
+    return cases
+
+
+BUILDERS = [workload, copy_sweep, copy_edges, copy_pairs, contexts, errors, many_blocks, reset, apb, busy_engines, copy_queue, copy_conflict]
 
 
 # CHECKS OF INTENT
@@ -431,6 +480,19 @@
                     aligned += 1
                 position += command[1] if command[0] == 'COPY' else 1
             require(aligned >= 50, 'copy_queue: %d matches end in byte 14 of a word in a record' % aligned)
+    if name == 'copy_conflict':
+        require(len(cases.bands) == len(records),
+                'copy_conflict: %d bands for %d records' % (len(cases.bands), len(records)))
+        for record, note in zip(records, cases.notes):
+            position = 0
+            previous = None
+            meetings = 0
+            for command in record.result.commands:
+                if command[0] == 'COPY' and previous and previous[0] == 'COPY' and position % 16 == 0:
+                    meetings += 1
+                position += command[1] if command[0] == 'COPY' else 1
+                previous = command
+            require(meetings == 2, 'copy_conflict: %s meets a far copy on a word boundary %d times' % (note, meetings))
     if name == 'apb':
         require({record.status for record in records} == {OK, REJECTED, INPUT_ERROR, LENGTH_ERROR},
                 'apb: statuses %s' % sorted({record.status for record in records}))
@@ -483,6 +545,8 @@
     write(prefix + '.facts.hex', 32, [facts_value(record.facts()) for record in records])
     if cases.name == 'copy_sweep':
         write(prefix + '.bands.hex', 8, [band(dominant_distance(record)) for record in records])
+    if cases.bands:
+        write(prefix + '.bands.hex', 8, cases.bands)
     if cases.name == 'copy_edges':
         spans = [copy_span(record) for record in records]
         write(prefix + '.spans.hex', 16, [distance << 48 | length << 32 | first << 16 | last
