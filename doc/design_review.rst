Design review
=============

The plan of Arzamas-ESNO was reviewed against the requirements before any
design work. The review worked concrete cases through the plan step by step,
recomputed its area, pin and timing budgets, and kept only faults that a
failing case could show. Findings 1 to 12 come from that review. Findings 13
to 16 come from a second reading of the plan after it was fixed, and
findings 17 to 22 from the review of the lock rule that replaced the
32-symbol average (specification, section "Lock state"). That review worked
low Es/No, false locks, configuration changes in mid-record, each reset
alone, short integrations and the metric's arithmetic through the changed
sections with its own numbers. Finding 23 came up when the testbench runs
were generated again for the new rule. Every fix
stands in the specification or the interface description, and the table
names the test or run that covers it.

A test name is a run of the top-level testbench (``+test=NAME``). Severity is
*blocking* where the plan cannot work as written, *serious* where a reachable
case gives wrong results or misses a target, and *minor* where the flow can
absorb the fault at small cost.

The status column reads *planned* until the named test or run has passed, and
*passed* after that, with the run recorded in ``runs/``. A row whose test or
run fails reads *open*. Every row but 22 has passed: the testbench runs and
their assertions in the bench and mutant checks of the whole sign-off run
(run record "Whole sign-off runs"), timing and hold in the same run, and the cell counts
and band utilization in the run records "First synthesis at full size" and
"Placement at two lanes". Row 22 is checked in the model and read in the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 20 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Carriers A, B and C in back-to-back blocks at full rate. One bank per
       lane stays busy for over 32 cycles, so the save of A meets the restore
       of C, and the moment words have neither bank nor bypass.
     - blocking
     - State split by stage (timing, carrier, moment), two banks each. One
       bank tag per block serves all three stages, and each stage switches
       when the block's first sample reaches it. A bank settles 12 cycles
       after its block's last sample and blocks start at least 16 cycles
       apart, so two banks suffice. Bypass order and bank rules as in the
       specification, section Banks and bypass.
     - ``blocks`` (A B C, A B A, A A and short blocks at one sample per
       cycle, bit-exact against the model), ``workload``
     - passed
   * - 2
     - A configuration word for carrier B lands between the read of B's word
       3 and its load. The block runs with the old value and its save writes
       the old word back. A carrier that is always bypassed never reads it
       again.
     - serious
     - Word 3 is written only by configuration and read at every block start,
       bypassed blocks included. The restore merges every queued write of the
       carrier by bit mask.
     - ``config`` (words one cycle before and after a block start, a carrier
       that fills consecutive blocks)
     - passed
   * - 3
     - 64 carriers configured back to back at start-up take 128 or more
       words. Fixed slots leave 8 writes in 16 cycles, and the input has no
       backpressure.
     - serious
     - SRAM ports given by need: restore, then configuration queue, then
       save. The queue depth of 8 is derived from the 7 writes that can wait.
       A word that finds the queue full is dropped and counted in the packet
       header.
     - ``config`` (a full burst, then traffic, every word applied and the
       drop count zero)
     - passed
   * - 4
     - Report requests in adjacent cycles or on two lanes at once. A toggle
       high for 6.7 ns is missed by ``clk_hk`` about two times in three or
       seen twice, and a sample-domain reset flips it and starts an
       unrequested packet.
     - serious
     - A request travels as a marker through the result FIFO behind earlier
       results, and either reset flushes it. Requests merge while one is
       pending, and a request during a packet gives exactly one more.
     - ``requests`` (close, simultaneous, during a packet), ``rst_smp`` and
       ``rst_hk`` (each reset after a request)
     - passed
   * - 5
     - ``rst_hk_n`` alone with the result FIFO partly full. The read pointer
       clears while the write pointer stays, so stale results are reported as
       new, and the drop count, kept on ``clk_hk``, reads 0.
     - serious
     - Each reset reaches the other domain as a level through a two-flop
       synchronizer, and each side of the FIFO is flushed on its own clock
       while it sees the other domain's reset (finding 51). Drops are counted
       in the sample domain and carried by the marker.
     - ``rst_hk`` and ``rst_smp`` (each reset alone in mid-traffic with the
       FIFO partly full, and an access in the first cycle after release)
     - passed
   * - 6
     - After ``rst_hk_n``, a sweep of the report SRAM (128 writes) overflows
       the FIFO or overwrites results written ahead of it.
     - serious
     - No sweep. A flag per carrier on ``clk_hk`` marks a result written
       since reset, and a carrier without one reads "no estimate".
     - ``rst_hk`` (every carrier's reported value)
     - passed
   * - 7
     - Two 16APSK carriers 6 dB apart on one lane with one global ring
       threshold. The outer ring of the weaker carrier falls below the
       threshold and its loop does not lock.
     - serious
     - Thresholds stored as ratios (``RATIO0``, ``RATIO1``) and scaled by a
       level reference per carrier, kept in the carrier state.
     - ``levels`` (carriers at different levels, lock and results against
       the model)
     - passed
   * - 8
     - An integration length of 2 symbols on every carrier gives about one
       record a cycle from four lanes, and one pending slot per lane loses
       records at a block switch.
     - serious
     - Length ``2**L`` with ``L`` clamped to 4 .. 16 by the configuration
       decoder. A two-entry record queue per lane, and the estimator takes one
       record every 2 cycles, round robin.
     - ``minlen`` (every carrier of every lane at 16 symbols, records
       counted)
     - passed
   * - 9
     - Three CORDIC iterations take about 6.3 ns at the slow corner, as the
       kit has no full-adder cell, so a cycle holds two. The old loop table
       then took 15 cycles against the limit of 14.
     - serious
     - Two iterations a cycle, 12 in all, with the ring decision taken from
       the magnitude after iteration 8 in parallel. The carrier loop closes in
       12 cycles (the specification, section Carrier loop budget).
     - Placed timing at the slow corner, loop latency assertions in the
       timing and carrier stages
     - passed
   * - 10
     - Lane bands 560 um tall start at 75% density before scan and about 87%
       after, against 52% in the shared band. The estimate of 20,000 cells a
       lane leaves out most multipliers.
     - serious
     - Band heights in proportion to cell and SRAM area, scan flops included,
       so every band starts near one density. 25,000 cells a lane until the
       first synthesis, and the outline set from measured area at RTL freeze.
     - First synthesis cell count (synthesis record in ``runs/``), placement
       utilization per band from the floorplan check
     - passed
   * - 11
     - A 0.5 ns SRAM clock lead leaves ``A_DIN`` hold at -0.28 ns (slow) and
       -0.11 ns (fast), and the report SRAM has no lead.
     - minor
     - Every SRAM, the report SRAM included, is clocked about 1.0 ns ahead
       of its flops at the slow corner (about 0.43 ns at the fast corner),
       from higher in the clock tree.
     - Sign-off hold at the slow and fast corners
     - passed
   * - 12
     - The sizing rule can pick 3 or 5 lanes, which changes the SRAM count,
       the carriers and the bands.
     - serious
     - None. The lane count is the sizing parameter, accepted from 2 to 5.
       ``LANES`` stays a parameter of the RTL, the floorplan and the pin
       scripts, and the first synthesis decides its value.
     - First synthesis cell count at ``LANES`` = 4 (synthesis record in
       ``runs/``)
     - passed
   * - 13
     - A change of constellation or integration length in mid-integration
       mixes old and new moments in one result. A shorter length can leave
       the count past its new end.
     - serious
     - Every carrier mode word restarts the carrier's integration at the
       first block whose first sample follows it. Moments, count and the
       unlocked flag start from zero, whether the state comes from a bank or
       from the SRAM.
     - ``config``
     - passed
   * - 14
     - The carrier loop reached no output. A dead derotator, detector or
       loop could not be seen at the ports, and mutants there would survive.
     - serious
     - A lock state per carrier from the folded phase errors
       (``lock_metric`` against the constellation's ``LOCK_LIMIT``), kept in
       the carrier state. A record with a symbol taken unlocked reports "no
       estimate".
     - ``levels``, ``compress`` and ``step`` (lock and "no estimate"),
       mutant runs
     - passed
   * - 15
     - The carrier phase moved only when an error returned, so it stood still
       for the first 12 cycles of every block. A carrier with a frequency
       offset saw a sawtooth of phase error.
     - serious
     - The NCO advances by the integrator with every symbol, and a returning
       error adds only its proportional term to the phase.
     - ``levels`` (carriers with a frequency offset lock)
     - passed
   * - 16
     - Results from before a sample-domain reset were still reported as
       valid.
     - serious
     - The sample-domain reset, synchronized into the housekeeping domain,
       clears every result flag. A packet in progress finishes, and its words
       not yet read carry "no estimate".
     - ``rst_smp``
     - passed

   * - 17
     - A mode word that keeps the constellation (the same word again, or a
       new integration length) returned a locked QPSK carrier at 4 dB to
       16,384, and it took 700 to 840 symbols to lock again. Repeated every
       1,500 symbols, or once a record at ``L`` up to 10, it blanked every
       record.
     - serious
     - Only a mode word that changes the constellation or enables a
       disabled carrier starts the lock again. Every mode word still
       restarts the integration.
     - ``lock`` (the same word and a length change keep a locked carrier's
       records valid; a constellation change and a disable and enable start
       the lock again)
     - passed
   * - 18
     - A stopped loop on a carrier with a small offset (under about
       0.0005 turn per symbol for QPSK) read locked for long stretches,
       against the aim that a dead loop reads unlocked.
     - serious
     - No rule on the folded error can see this, because the error then
       drifts too slowly. The limit is stated: a stopped loop reads
       unlocked above about 0.002 / ``POINTS`` turn per symbol. The
       estimates of such records stay right, since the moments use the
       magnitude only.
     - specification, "Lock state"; ``lock`` (a carrier 0.02 turn per symbol
       off never reads locked)
     - passed
   * - 19
     - "No estimate for any integration length" failed after a loss of
       lock: a QPSK carrier locked at 20 dB that jumps far off reads
       unlocked only about 2,000 symbols later, and short records in that
       time stay valid.
     - minor
     - The delay is stated (up to about 2,500 folded symbols, 5,000
       symbols for 32APSK).
     - specification, "Lock state"
     - passed
   * - 20
     - A carrier configured with another constellation's entry can read
       locked and give a wrong estimate (16APSK at 20 dB under the QPSK
       entry reads about 8 dB).
     - minor
     - Stated as a limit of the lock state, which does not check the entry.
     - specification, "Lock state"
     - passed
   * - 21
     - The gains text said the loops come from the entries, whose table has
       no ``ckp`` or ``cki``, and fields not listed are 0, which would give an
       unstable loop.
     - minor
     - The text says that the shifts come with the carrier mode word and
       lists the values for operation.
     - specification, "Carrier loop gains"; ``levels`` and the accuracy
       table lock every constellation
     - passed
   * - 22
     - ``abs(-32768)`` must be 32,768. With a 16-bit magnitude and ``theta``
       stuck at 0 on QPSK, the metric would fall and read locked.
     - minor
     - The magnitude is 17 bits wide (0 to 32,768), stated in the
       specification.
     - the model's carrier-loop vectors, 5% of which fold to ``e_c`` =
       -32768, against the unit reference; the carrier stage's 17-bit
       magnitude was read, not simulated at that value
     - passed in the model, RTL read only
   * - 23
     - With one lock average of about 1,000 symbols, carriers in short runs
       and short integrations took hundreds of symbols to lock, so most
       records of the top-level runs read "no estimate" and hid the
       estimator's results.
     - minor
     - The length of the average is a field of the constellation entry
       (``LOCK_SHIFT``, shift 5 to 10), with a limit for each kind of entry.
     - every top-level run but ``lock`` uses ``LOCK_SHIFT`` 0; ``lock`` uses 5
     - passed

Findings 24 to 32 come from the review of release 1.1, in which every
record with usable moments gives its estimate and bit 0 of the margin
carries the record's lock state (specification, section "Estimator";
interface description, section "Report packets"). The review had the
requirements and the changed sections only, and worked low Es/No, an
unlocked carrier, false locks, configuration changes in mid-record, each
reset alone, a packet read while a result is written, the saturation codes
and the margin's rounding through them with a floating-point model of its
own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 20 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 24
     - A host written for release 1.0 raises its alarm on "no estimate".
       A carrier that loses lock at 14 dB now reads about 14 dB with bit 0
       of the margin clear, and that host reads it as healthy. The packet
       does not say which release wrote it.
     - serious
     - None in the hardware. The packet, the header and the ports stay as
       in release 1.0 by intent, and a setting that restored the 1.0 rule
       would leave the operating-point targets to the host. The interface
       description and the integration notes state the new meaning of bit
       0 and that host software must test it.
     - interface description, "Report packets"; integration notes; the bench
       case of a carrier that cannot lock (bit 0 clear in every record)
     - passed
   * - 25
     - A record that spans an enable, a constellation change or a
       sample-domain reset would now be reported, with moments from before
       the event (a QPSK record of 10,000 symbols at 15 dB and 6,384 at
       3 dB reads 5.5 dB).
     - serious
     - None needed. Each enable and each constellation change already
       restarts the carrier's integration at the first block that it
       applies to, and a sample-domain reset clears the enables (finding
       13). An entry may change only while no enabled
       carrier uses it, and a mode word must follow the change, as in
       release 1.0 (interface description, section "Lane words"). A level
       step inside a record reads as in release 1.0 for a locked carrier.
     - ``config`` (enable and constellation change in mid-record, first
       record bit-exact against the model), ``rst_smp``
     - passed
   * - 26
     - A carrier under another constellation's entry now reads a wrong
       Es/No with bit 0 clear where release 1.0 read "no estimate" (16APSK
       at 15 dB under the QPSK entry reads about 7 dB). With QPSK under the
       16APSK entry the noise term is negative, and the plan did not say
       what that reads.
     - serious
     - A noise term at or below zero is a domain error of the estimator
       and gives "no estimate", like ``c4 <= 0`` (in the model a PSK
       carrier under an APSK entry read 61 dB there). Otherwise stated as a
       limit: an estimate is right only under the carrier's own entry, and
       the specification gives the model's figures for each wrong entry.
     - model run "Model runs for the release 1.1 review"; estimator unit
       test
     - passed
   * - 27
     - The plan put no bound on the frequency offset of an unlocked
       carrier whose estimate must hold. A carrier far off its channel's
       centre loses energy in the channelizer's filter, which lies ahead of
       the block, and reads low.
     - serious
     - The specification states that an unlocked carrier's estimate holds
       for a carrier centred in its channel, up to the offsets of the
       accuracy page (0.02 turn per symbol), and that the channel filter's
       loss is the channelizer's.
     - the accuracy page of release 1.1, unlocked rows
     - open
   * - 28
     - An enabled carrier with noise only gives a positive ``c4`` in about
       half its records and reads a plausible Es/No (up to about 0 dB at
       1,024 symbols), where release 1.0 read "no estimate".
     - serious
     - The rule of finding 26 turns most of these records into "no
       estimate" under the APSK entries, where the model read up to
       108 dB. No floor in the hardware, because it would take a new
       configuration field. The specification gives the spread of the
       remaining noise-only records (at most 29 dB at 1,024 symbols under
       the 32APSK entry), so that the host can set a floor of its own for
       records with bit 0 clear.
     - model run "Model runs for the release 1.1 review"
     - passed
   * - 29
     - The target for unlocked carriers, read for each record, is missed at
       32APSK 12 dB, where one record of 16,384 symbols spreads by about
       0.36 dB.
     - serious
     - The target is stated as for the operating range: the mean of 8
       records within 0.5 dB, and bit 0 clear in every record. The page
       gives each row's records.
     - the accuracy page of release 1.1
     - open
   * - 30
     - Dropping margin bit 0 truncates, where every truncation point of the
       design rounds half-up.
     - minor
     - Bits 15:1 take the margin rounded half-up, ``(margin + 1) >> 1``,
       saturated at -16,383 and 16,383 in 1/128 dB before bit 0 goes in.
       A valid margin then reads within 1/128 dB of the true one and never
       ``0x8000``.
     - estimator unit test and every top-level run, bit-exact against the
       model
     - passed
   * - 31
     - The 14 new flops of the parked slots must be scan flops on a chain
       of a routed, fully scanned database.
     - minor
     - Each new flop is a scan flop, placed beside its slot's flops, on
       their clock gate and in their scan chain, and the chain lengths are
       updated.
     - scan shift through every chain of the ECO netlist; sign-off of the
       ECO design
     - passed
   * - 32
     - The plan said that bit 0 shows a dead loop. A stopped loop on a
       carrier with no frequency offset keeps a small folded error and
       reads locked.
     - minor
     - Bit 0 is described as what it is: the lock metric stayed below
       ``LOCK_LIMIT`` for every symbol of the record. The limit for a
       stopped loop stands in the specification (finding 18).
     - specification, "Lock state"
     - passed

Twelve further cases showed no fault in that review: the four operating
points (``c4`` positive in every record), the saturation codes, the sign of
the margin, "no estimate" with bit 0, a packet read while a result is
written, a housekeeping reset alone, a carrier with no record yet, the first
record after the lock restarts, a loop that follows an unlocked carrier in
part, a change of requirement or of integration length in mid-record, and
the slot count at four and five lanes. The review did not work the
estimator's fixed-point steps, the timing loop at the lowest points, the
report SRAM's clock crossing or the ECO's timing.

Rows 24 to 32 read *passed* after the whole sign-off of release 1.1 (run 29:
its bench runs, mutants and scan), the model runs of the run record "Model
runs for the release 1.1 review" and the estimator unit test. Rows 27 and 29
read *open* in release 1.1, because one unlocked row and one compressed row
of the accuracy page at 16APSK 20 dB missed by the interpolator's error, not
by the offset or the lock state (pending row ``accuracy-1.1``). In release
1.2 both rows read within 0.5 dB (19.72 dB compressed, 19.84 dB unlocked on
the page "Estimator accuracy"), so they read *passed*.

Findings 33 to 45 come from the review of release 1.2, which replaces the
Lagrange coefficients of the interpolator with fitted ones, takes ``mu`` as
the first-order quotient ``eta / step`` and moves the reset ``step`` to
2.050 samples per symbol (specification, sections "Timing recovery" and
"Timing loop budget"). The review had the requirements and the changed
sections only, with a bit-level model of its own, and worked full-scale
windows at every ``mu``, each rounding point, the constants' error, the
NCO across the clamp range, the loop at 2.02 and 2.08 samples per symbol
and across carrier switches, the pull-in table and the slow corner. The
review ran after the model and the RTL of the change had been written, so
its fixes went into both. Findings 37 to 39 ask for rules that the
specification gives outside the changed sections, and 45 comes from the
excerpt that the review was given. Rows 36 to 38 read *passed* after the
bench runs ``rst_smp`` and ``blocks`` and the four-state reset run passed in
whole sign-off run 41 and ``make signoff`` after it, and row 43 after the
slack check of the same run. Row 35 reads *passed in release 1.5* after
the bench of the ECO configuration passed in whole sign-off runs 60, 61
and 62 and in release run 63, which signed release 1.5 off (run records "Function of release 1.5" and "Release 1.5: finding 35 as
a metal-only ECO"). Row 41 stays *open*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 20 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 33
     - Acquisition does not fit in the one record that the target leaves
       for it. At the level rule's gains PSK pulls in within at most 20,000
       symbols at 2.02 samples per symbol, and at 0.71 of the nominal gain,
       where the rule's rounding can leave it, within 24,700.
     - serious
     - The host doubles both gains for the first record (both shifts one
       step below the rule), in which PSK pulls in within 5,800 symbols at
       either end of the range (specification, "Timing loop gains").
     - the accuracy page's rows at 2.02 and 2.08 samples per symbol, every
       one 8 of 8 within 0.5 dB
     - passed
   * - 34
     - The 16APSK row at 20 dB and 2.02 samples per symbol reads 19.49 dB,
       and the timing jitter grows with the level inside one shift setting
       (16APSK 0.0158 symbol rms at the top of a setting's range).
     - serious
     - After the first record the host halves the proportional gain
       (``tkp`` one step above the rule), which takes the APSK jitter from
       14e-3 to 7.9e-3 of a symbol rms and the row to 19.60 dB. A finer
       gain step would need a wider mode word and was not taken. The
       estimator's own spread on 16,384 symbols remains (0.12 dB for the
       mean of 8 16APSK records, 0.23 dB for 32APSK), so another draw of a
       20 dB row can still miss.
     - the accuracy page; run record "Timing recovery of release 1.2"
     - passed
   * - 35
     - A noise-only carrier slot at 200 LSB rms lets ``step`` drift to the
       clamp at ``0x0E000`` within 7 to 11 records, and a carrier that then
       appears at 2.02 or 2.08 samples per symbol is not pulled in after
       20 records.
     - serious
     - A carrier enabled from disabled loses its context valid flag at the
       next flags update, and its next block takes neither a bank nor a
       save-buffer entry that still holds its old state, so it starts from
       the reset state. A mode word that leaves the enable set keeps the
       state (specification, "Context valid flags"). The host disables and
       enables a slot whose carrier reads no lock for several records.
       Release 1.5 made it as a metal-only ECO on release 1.4, and the RTL
       holds it from release 1.6.
     - bench run ``step`` (its second part: noise-only slot at the clamp,
       carrier at 2.02 and 2.08 samples per symbol, disable and enable,
       records equal to a fresh slot's) and the context control's unit
       testbench
     - passed
   * - 36
     - The start values after reset have no mechanism in the changed
       sections, so the first block after a reset would restore the
       context SRAM's power-up contents (for example ``step`` =
       ``0x1FFFF``).
     - serious
     - None needed. A carrier whose context is not valid loads the reset
       state into its bank (specification, "Banks and bypass", rule 5),
       and the valid bits are flops cleared by the reset.
     - bench run ``rst_smp``; the four-state reset run
     - passed
   * - 37
     - With two banks the save and restore of carriers A, B, C at full
       rate would need 6 to 8 accesses of a single port in 5 cycles.
     - serious
     - None needed. A bank is evicted only when a later block needs it,
       after its last correction has landed, through the save buffer and
       the restore staging buffer (specification, "Banks and bypass").
     - bench run ``blocks`` (A B C, A B A, A A at full rate)
     - passed
   * - 38
     - Two consecutive blocks of one carrier: the corrections of the
       first land during the second.
     - serious
     - None needed. A carrier that fills consecutive blocks keeps its bank
       (specification, "Banks and bypass", rule 1).
     - bench run ``blocks``
     - passed
   * - 39
     - The text says that a late strobe gives a positive ``e_t``, which
       would be positive feedback.
     - minor
     - The text now says that a late strobe gives a negative ``e_t``, which
       lowers ``eta`` and raises ``step``. The equations were right.
     - specification, "Gardner detector and timing loop"; the timing unit
       test against the model
     - passed
   * - 40
     - ``c2`` and ``c1`` formed from the registered ``h + 2**14`` need
       other rounding constants than a plain ``rhu``.
     - minor
     - The specification gives the constants (``5 * 2**14`` and
       ``2**14``) and the RTL uses them.
     - the timing unit test (20,000 model cases and every full-scale sign
       pattern at ``mu`` 0, 4095 and at each peak)
     - passed
   * - 41
     - The ``rhu`` of the ``step`` update biases ``e_t`` by half an LSB,
       which leaves a static timing offset of 0.0033 symbol at 200 LSB rms.
     - minor
     - None. The offset is below 5e-4 of a symbol from 1,000 LSB rms and
       costs no accuracy at the page's levels. Wider fractions of ``e_t``
       would change the loop's arithmetic and were left for a later change.
     - not covered
     - open
   * - 42
     - The timing-jitter figures of the changed sections disagreed with
       each other and with the noise-free QPSK reading.
     - minor
     - The figures are taken again from one model run each and the
       section gives the jitter and the readings only.
     - specification, "Timing loop gains"; run record "Timing recovery of
       release 1.2"
     - passed
   * - 43
     - Cycle 0 carries a 16 by 14 multiplier that could move to cycle 1 at
       no cost in latency, since ``mu`` is first used in cycle 2.
     - minor
     - None. The multiplier stays in cycle 0, and the routed block meets
       setup with positive slack on every path (+0.154 ns at the slow
       corner, whole sign-off runs 40 and 41).
     - whole sign-off of release 1.2, slack
     - passed
   * - 44
     - The loop tolerates only about 3 dB of level above the level its
       shifts were set for, and the changed sections gave no reset values
       of the shifts.
     - minor
     - The specification says to set the shifts again when a carrier's
       level moves by more than 3 dB. A carrier is disabled after reset and
       gets its shifts with the mode word that enables it.
     - specification, "Timing loop gains"
     - passed
   * - 45
     - A stray line inside the per-carrier state table of the changed
       sections.
     - minor
     - None. The line came from the excerpt made for the review, and the
       specification's own table builds without warnings.
     - the specification built with warnings as errors
     - passed

A later change to the architecture is reviewed in the same way, and its
findings are added to this document.

Findings 46 to 49 come from the review of the recovery plan of release 1.3
(run record "Lane size of release 1.3", section "Recovery plan"), which
changes where the lane's state lives and what is shared, with every port
bit-exact and every port latency held. The review had the requirements,
the changed sections and the plan, read release 1.2's RTL and its routed
timing at the slow corner, and worked carrier switches A B A, A A, A B C
and A B C A, one-sample blocks at the minimum spacing, a configuration
word in the cycle of a restore, a table entry word beside a table read,
two records in adjacent cycles, the SRAM port budget, reset and scan
shift, and the slow-corner path through each changed read, before any
RTL of the change was committed. Rows 46 to 49 read *passed* after whole
sign-off run 53 (slack, locked testbench) and ``make lockstep`` on five
seeds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 20 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 46
     - Change 6 in the carrier stage: a symbol enters the derotator in the
       cycle in which a correction of the same bank lands (inside every
       block, and at an A A switch). Chained as the advance and then the
       correction, the phase update gains a second 16-bit carry chain and a
       tag multiplexer on a path with +0.594 ns before OCV, and the
       one-cycle integrator and NCO update no longer closes.
     - serious
     - The carrier stage keeps its own update logic in each bank. Change 6
       is taken in the timing stage only, where the advance and the
       correction were already chained in each bank.
     - slack of the whole sign-off of release 1.3; locked testbench
     - passed
   * - 47
     - Change 5: records complete in adjacent cycles (the last symbol of
       one block and the first of the next). If the queue's write pointer
       still moved with the raised valid, the second record would overwrite
       the first in one slot and a stale record would follow it.
     - serious
     - The write pointer moves in the edge that writes the record, and a
       one-bit register raises the valid of the slot just written a cycle
       later. Assertions check that a record is written only into a slot
       that is empty or taken in that edge, and that the slot is still
       empty when its valid rises.
     - assertions in ``record_queue``; locked testbench; lockstep runs
       against release 1.2 (run record "Function checks", section
       "Lockstep against release 1.2")
     - passed
   * - 48
     - Change 1 did not say which register stage writes the shared table.
       Written from the decoder's first stage, an entry word one cycle
       ahead of a lane's table read would reach that block in the new
       design and not in release 1.2.
     - minor
     - The shared table is written from the broadcast registers
       (``tab_we``, ``tab_index``, ``tab_field``, ``tab_value``), as the
       lanes' copies were, and they stay in the clock gating table.
     - lockstep runs against release 1.2, whose streams land entry words
       around block starts
     - passed
   * - 49
     - Each synthesized netlist is proved against its own RTL, which does
       not compare release 1.3's RTL with release 1.2's. Changes 2 and 5
       move logic across registers, so a combinational proof between the
       two RTLs cannot cover them.
     - minor
     - A lockstep simulation runs release 1.2's RTL (from its commit) and
       the present RTL side by side on random streams and compares every
       output port in every cycle. Change 6 in the timing stage was proved
       equal to release 1.2's stage register by register.
     - ``make lockstep``
     - passed
   * - 50
     - A carrier fills consecutive blocks and a mode word between them
       changes its constellation. The carrier stage kept the entry's ring
       and fold fields per bank and loaded them in the switch cycle, so the
       previous block's last symbols were ring-decided (carrier cycle 8)
       and folded (cycle 10) with the new entry, and later records differed
       from the model (10.492 dB against 10.340 dB).
     - serious
     - The ring and fold fields travel with each symbol: a register takes
       them at each block start and hands them to a ring-decision copy and
       a fold copy as the block's symbols reach those stages. The banks
       keep ``LOCK_LIMIT`` and ``LOCK_SHIFT`` and the gain shifts, which the
       12-cycle rule protects. The model computes the case (specification,
       "Carrier recovery" and "Moments").
     - the carrier stage's unit testbench (entry changes 1 to 12 cycles
       before the switch) and the end of bench run ``config`` (mode words
       from 3 cycles before to 15 cycles inside the next block)
     - passed
   * - 51
     - ``rst_smp_n`` alone while a packet is being sent. Both resets were
       combined ahead of the FIFO's synchronizers, so the read pointer and
       the write pointer's synchronizer cleared at a moment unrelated to
       ``clk_hk``, under the running report unit, whose registers could then
       take a word twice, miss one or end the packet early. ``rst_hk_n``
       alone did the same to the write side under the dropped-results count
       and the decoder's request marker.
     - serious
     - Each side of the FIFO is cleared at once only by its own domain's
       reset, and flushed on its own clock while a two-flop synchronizer
       shows the other domain's reset (interface, "Resets"). Each reset must
       be held for three cycles of the other clock. The read side takes the
       write pointer through two more ``clk_hk`` stages behind its
       synchronizer, so a pointer cleared by ``rst_smp_n`` reaches
       ``read_valid`` no earlier than the reset level, which can be taken
       up to two edges after the pointer.
     - ``make reset-domains`` (no register of a running domain takes data
       from a register that the other domain's reset clears at once) and
       the FIFO reset proof of ``make formal``, whose race task lets the
       level be two edges late and fails without the two stages
     - passed
   * - 52
     - ``rst_smp_n`` falls within the setup window of the FIFO entries'
       clock gates while a result or marker is written, with unread entries
       in the FIFO. Each gate decoded ``write`` and ``write_binary``, which
       the reset clears at once, flop by flop, so a gate could latch a
       passing index, or a write that ``full`` had held off, and load the
       current data into an entry that the report unit can still take.
     - serious
     - Each entry's gate takes its enable from a select flop, set in the
       cycle in which the entry is taken, cleared by the sample reset and
       flushed on the clock by the housekeeping reset. The
       entry is written one clock later from a held copy, at the edge at
       which the pointer that crosses to ``clk_hk`` takes it in
       (specification, "Clock gating").
     - ``make reset-domains`` (storage without a reset that the other domain
       reads loads only through enables that a reset can only lower) and
       the FIFO proofs of ``make formal`` (select one-hot on the entry taken
       and not yet published)
     - passed
