--- a/model/edp_model.py
+++ b/model/edp_model.py
@@ -584,7 +584,9 @@
 
     if fifo_peak > FIFO_LIMIT:
         raise StimulusError(f"record FIFO estimate reaches {fifo_peak:.0f} beats")
-    for name in counters:
-        counters[name] &= 0xFFFF
+    # SHOTS wraps, the error counters stop at 0xFFFF
+    counters["SHOTS"] &= 0xFFFF
+    for name in ("SKIPPED_SHOTS", "DROPPED_RECORDS", "OVERFLOW_SHOTS"):
+        counters[name] = min(counters[name], 0xFFFF)
     decisions = [shot.decision for shot in shots]
     return CaseResult(beats, counters, shots, fifo_peak, decisions)
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -264,6 +264,13 @@
 A record enters the record FIFO only if it fits whole (one entry, or nine with
 a window); otherwise it is dropped and the dropped-record counter counts it.
 
+The core keeps four 16-bit event counters, which the register port reads.
+``SHOTS`` counts accepted shot starts and wraps.
+The three error counters, ``SKIPPED_SHOTS``, ``DROPPED_RECORDS`` and
+``OVERFLOW_SHOTS``, stop at 0xFFFF until ``rst_n`` or the core-only reset
+clears them, because software reads them at intervals and a wrapped count
+would read as a small one.
+
 The FIFO's write port is registered twice, at the mouth of the FIFO channel
 and beside each macro's pins, because the write nets run up to 1.4 mm along
 the channel (163 slew and 105 capacitance misses at the slow corner in the
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -264,7 +264,7 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4544_5001.
+     - 0x4544_5002 (0x4544_5001 before release 1.4).
    * - 0x0001
      - ``CONTROL``
      - RW
@@ -304,15 +304,15 @@
    * - 0x0021
      - ``SKIPPED_SHOTS``
      - RO
-     - [15:0] shots not analysed (core).
+     - [15:0] shots not analysed, stops at 0xFFFF (core).
    * - 0x0022
      - ``DROPPED_RECORDS``
      - RO
-     - [15:0] records that did not fit in the record FIFO (core).
+     - [15:0] records that did not fit in the record FIFO, stops at 0xFFFF (core).
    * - 0x0023
      - ``OVERFLOW_SHOTS``
      - RO
-     - [15:0] analysed shots with more than eight returns (core).
+     - [15:0] analysed shots with more than eight returns, stops at 0xFFFF (core).
    * - 0x0100 + 2a + h
      - ``TEMPLATE``
      - RW
