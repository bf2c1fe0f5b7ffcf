--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -109,6 +109,39 @@
 The configuration of a carrier (its mode and requirement, see the interface
 description) is not state: it is read at each block start.
 
+Context valid flags
+~~~~~~~~~~~~~~~~~~~
+
+The lane input keeps a context valid flag for each carrier, and a block
+takes its carrier's flag at its start. Reset clears every flag. The flags
+change only when the lane input updates its per-carrier flags, which it
+does at each accepted block start and at each carrier word that the
+configuration queue takes. At each such update:
+
+1. the flag of every carrier that is disabled at that update is cleared;
+2. the flag of the carrier whose block starts is then set.
+
+A carrier's flag is therefore clear from the first update after the mode
+word that disabled it, and at the latest from the mode word that enables
+it again, since that word is itself an update. A carrier that is enabled
+from disabled starts its next block from the reset state of the table
+above: both loops, the NCO phases, the interpolator history and the lock
+metric, and, as after any carrier mode word, zero moments, count and
+``unlocked``. A mode word that leaves the carrier enabled (new gains, a new
+length, the same word again) keeps its flag and its state. A block of a
+carrier whose flag is clear takes no bank and no save buffer entry that
+still holds the carrier's old state (rules 1 to 3 of `Banks and bypass`_
+apply only to a carrier whose context is valid). If the bank that the
+block takes holds the old state, it is evicted as usual. If the other bank
+holds it, the next block of another carrier takes that bank and writes the
+old state to the SRAM before the new state can be saved, so the SRAM ends
+with the new state.
+
+The host restarts a carrier slot by disabling and enabling it, for
+example one whose carrier reads no lock for several records. A slot that
+runs on noise alone lets ``step`` drift to its clamp, and a carrier that
+then appears pulls in only after such a restart (design review finding 35).
+
 Timing recovery
 ---------------
 
@@ -843,11 +876,12 @@
 to the save buffer and written to the SRAM. The tag and the bank's contents
 follow these rules, in order of preference:
 
-1. the live bank, if it holds the same carrier (a carrier that fills
-   consecutive blocks keeps its bank);
-2. the other bank, if it holds the same carrier;
+1. the live bank, if it holds the same carrier and the carrier's context is
+   valid (a carrier that fills consecutive blocks keeps its bank);
+2. the other bank, if it holds the same carrier and the carrier's context
+   is valid;
 3. the other bank, loaded from the save buffer entry of that carrier, if
-   one waits to be written;
+   one waits to be written and the carrier's context is valid;
 4. the other bank, loaded from the restore staging buffer, which is filled
    from the SRAM at the block start and updated by any save write of that
    carrier that lands after its read;
