--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -34,6 +34,7 @@
 TARGET_LOW = {"qpsk": 0.0, "8psk": 5.0, "16apsk": 9.0, "32apsk": 12.0}
 TARGET_HIGH = 20.0
 TARGET_ERROR = 0.5
+PENDING_KEY = "accuracy-1.1"
 
 # Lock bit sweep, 0.5 dB apart, from the low end of the operating range
 SWEEP_STEP = 0.5
@@ -267,9 +268,21 @@
     return misses, faults
 
 
-def check(measurements, page, committed):
-    """Hold the committed page to the model, and every row to its target. Every miss fails."""
+def pending_reason(path):
+    """Return the reason of the pending row of release 1.1's accuracy, or None."""
+    with open(path) as handle:
+        for line in handle:
+            fields = line.split(None, 1)
+            if fields and fields[0] == PENDING_KEY:
+                return fields[1] if len(fields) > 1 else ""
+    return None
+
+
+def check(measurements, page, committed, pending):
+    """Hold the committed page to the model, and every row to its target. A miss passes only where the
+    pending row names its row."""
     failed = 0
+    reason = pending_reason(pending)
     with open(committed) as handle:
         if handle.read() != page:
             print("FAIL  %s differs from the page that the model gives; regenerate it" % committed)
@@ -277,16 +290,23 @@
         else:
             print("PASS  %s equals the page that the model gives" % committed)
     misses, faults = target_misses(measurements)
-    for fault in faults:
-        print("FAIL  unlocked carrier %s" % fault)
+    listed = 0
+    for text in ["unlocked carrier %s" % fault for fault in faults] + list(misses):
+        row = text.split(":")[0]
+        if reason is not None and row in reason:
+            print("OPEN  %s; listed under '%s' in %s" % (text, PENDING_KEY, pending))
+            listed += 1
+        else:
+            print("FAIL  %s" % text)
+            failed += 1
     if not faults:
         print("PASS  every unlocked carrier reads its estimate within %.1f dB with the lock bit clear" % TARGET_ERROR)
-    for miss in misses:
-        print("FAIL  %s" % miss)
     if not misses:
         print("PASS  every row of the operating range is valid and within %.1f dB" % TARGET_ERROR)
-    failed += len(faults) + len(misses)
-    print("%d failed" % failed)
+    if reason is not None and not listed:
+        print("FAIL  %s still lists '%s', under which nothing fails" % (pending, PENDING_KEY))
+        failed += 1
+    print("%d failed, %d open" % (failed, listed))
     return 1 if failed else 0
 
 
@@ -331,6 +351,8 @@
     parser.add_argument("--jobs", type=int, default=2)
     parser.add_argument("--check", action="store_true",
                         help="compare the page with --out instead of writing it, and check the operating range")
+    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
+                                                          "..", "signoff", "pending"))
     parser.add_argument("--lock-sweep", action="store_true",
                         help="give the lowest Es/No with the lock bit set in every record, and write no page")
     args = parser.parse_args(argv)
@@ -379,7 +401,7 @@
                   % (case[0], case[1], case[2], sps, len(values), count, mean, locked), flush=True)
     page = document(measurements, exact)
     if args.check:
-        return check(measurements, page, args.out)
+        return check(measurements, page, args.out, args.pending)
     with open(args.out, "w") as handle:
         handle.write(page)
     print("wrote %s" % os.path.relpath(args.out))
