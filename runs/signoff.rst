Whole sign-off runs
===================

The sign-off command was run on the routed block in full, both modes at the
slow, typical and fast corners, with::

    make signoff SIGNOFF_ARGS=--record

which checks the IR-drop feed points against the DEF, runs ``signoff run
signoff/esno.toml``, and then the project's route, equivalence, scan shift
and four-state checks. A whole run takes about 30 minutes on 8 cores.

The block is one level with no hardened partition, so flat timing across a
hierarchy does not apply. The sign-off's ``levels`` check reports it as not
applicable for the same reason.

First run (run 6)
-----------------

The first whole run failed on four checks::

    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 19192 crossings with no [[crossing]] entry
    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst u_report/_2647_/A1 1.023 ns (at most 1)
    FAIL  rtl          5 of 6 items passed
          fail registers: 1272 of 19278 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for esno

Every other check passed, DRC and LVS included, with setup +0.049 ns and hold
+0.044 ns.

* ``crossings``: the configuration named no crossing. The four entries
  now in ``signoff/esno.toml`` state the result FIFO's Gray pointers as
  synchronizers, its entries as qualified by them, and both resets.
* ``electrical``: one net of the report unit, driven by a buffer that
  timing repair had added 370 um from its loads at global route
  ("Routing and GDS"). Slew, capacitance and fanout are now repaired
  again after timing repair.
* ``rtl``: the registers differed by name only. Synthesis named the bits of
  unpacked arrays by element (``bank_table[1][77]``) where the sign-off's
  RTL reader counts over the whole array (``bank_table[205]``), so 1,316
  RTL registers found no partner and the registers that they feed could not
  be compared. The project's equivalence check had proved the same netlist
  equal to the RTL.
  Synthesis now names array bits the same way.
* ``record``: no recorded figures yet; the later runs are recorded.

======================== =============== ===============
figure                   run 6           run 9
======================== =============== ===============
setup slack, slow        +0.049 ns       +0.341 ns
hold slack, fast         +0.044 ns       +0.060 ns
worst slew, slow         1.023 ns        under 1.0 ns
registers paired         18,006 of       all but 1,724
                         19,278          compare points
                                         proved, those
                                         by random runs
power on the workload    182.8 mW        180.0 mW
======================== =============== ===============

Second run (run 9)
------------------

After the fixes, a run of ``rtl``, ``crossings``, ``electrical`` and
``slack`` alone passed (run 7), and the whole run on commit ``b24d00f``
ended ``SIGNOFF PASS esno: 29 passed``. The ``rtl`` check notes that 1,724
of 63,249 compare points, all in the carrier stage's bank state, rest on
20,000 random cycles instead of a proof.

Run 11
------

The whole run on commit ``29abc7c``, with the SRAM clocks padded to the
lead ("Clock tree and SRAM clock lead"), was recorded into ``runs/signoff.csv``. It
ended::

    PASS  lock         2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS esno: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(14 more checks passed and are left out of the excerpt.)

================================= ==================== ====================
figure                            run 9 (``b24d00f``)  run 11 (``29abc7c``)
================================= ==================== ====================
setup slack, ``func``, slow       +0.341 ns            +0.308 ns
hold slack, ``func``, slow        +0.223 ns            +0.210 ns
hold slack, fast                  +0.060 ns            +0.050 ns
setup slack, ``shift``, slow      +25.6 ns             +25.6 ns
port-register skew, slow          51 ps                62 ps
clock slew, worst                 61 ps                61 ps
power on the workload             180.0 mW             179.7 mW
static IR drop, VDD / VSS         0.20% / 0.13%        0.20% / 0.13%
wire, vias                        7.28 m, 1.21 M       7.28 m, 1.22 M
placed cells                      158,438              158,112
router violations, DRC, LVS       0, clean, clean      0, clean, clean
================================= ==================== ====================

The worst setup path now runs inside lane 0's moment stage
(``u_moment.sixth_s4`` to ``sixth_low``), and the worst hold path at the fast
corner is the pass-through input ``wb_in[127]`` into its first flop, whose
minimum input delay is 0 from the mean clock arrival. The padding moved the
SRAM clock leads from 0.85 to 1.50 ns to 0.85 to 1.10 ns and cost 0.03 ns of
setup slack. The power figure splits into 27.9 mW of clock network,
96.1 mW sequential, 39.6 mW combinational and 16.1 mW in the SRAMs over a
174.6 us workload at one sample per cycle on both lanes. The feed points lie
where TopMetal2 straps, one of each net every 302.4 um, are assumed to cross
the block's TopMetal1 straps.

After the sign-off command, ``make signoff`` ran the route check (setup
+0.349 ns, hold +0.070 ns on the flow's extraction), both equivalence proofs,
the scan shift and the four-state run; all passed
("Project checks").

Runs 15 and 17: the lock rule, clock gating and narrowed exceptions
--------------------------------------------------------------------

Run 15 took the RTL with the new lock rule and the clock gates
(``7e423fd``), the narrowed exceptions and the fixed outline through the
whole sign-off. It ended ``SIGNOFF FAIL`` with 29 checks passed and only
``electrical`` failing: at the slow corner 10 pins were over the 1.0 ns slew
limit, the worst ``g_lane[0].u_lane/u_moment_sram.read_data[0]$_DFF_P_/SCD``
at 1.161 ns. It sat on a scan net about 1,000 um long, driven by a
``buf_4`` that the flow's slew repair had placed for a 0.85 ns target (a
15% margin): the extracted slew came out 37% above the global-route
estimate that the repair saw. The other nine pins were on the same kind of
long net in lane 0 (up to 1.050 ns).

Fix: the repair margin ``SLEW_MARGIN`` went from 15 to 35%
(``flow/config.mk``, commit ``a0881ce``), so the repair aims at 0.65 ns.
Run 16 took the flow again from placement. ``signoff run --only
electrical`` then passed 19 of 19 items; the worst slew slack at the slow
corner was +0.011 ns (``u_report/_2171_/A1``, 0.989 ns). Whole run 17 on
commit ``0c22f93`` ended::

    SIGNOFF PASS esno: 30 passed; not applicable: frozen, levels, faults, record

and wrote ``runs/signoff.csv``. ``make signoff`` then ran the route check
(setup +0.315 ns, hold +0.037 ns on the flow's extraction), both
equivalence proofs (EQUIVALENT), the scan shift through 16 chains of
21,139 flops (PASS), the four-state run and the port timing of the Liberty
views at both corners and in both modes; all passed.

================================= ==================== ====================
figure                            run 15 (failing)     run 17
================================= ==================== ====================
electrical, pins over slew limit  10 (worst 1.161 ns)  0 (worst 0.989 ns)
setup slack, ``func``, slow       +0.475 ns            +0.190 ns
hold slack, fast                  +0.049 ns            +0.046 ns
synthesized cells                 144,170              144,173
cell area                         2.645 mm2            2.673 mm2
power on the workload             170.2 mW             171.9 mW
timed / excepted endpoints        98,819 / 952         98,819 / 952
static IR drop, VDD / VSS         not measured         0.20% / 0.14%
wire                              not measured         7.62 m
================================= ==================== ====================

The tighter slew target added buffers on the long nets and cost 0.29 ns of
setup slack at the slow corner; the slack that is left is positive on every
mode and corner.

Worst paths of run 17
~~~~~~~~~~~~~~~~~~~~~

Setup, ``func``, slow corner (+0.190 ns): from
``u_estimator/u_normalizer.m4n[9]$_DFF_P_`` to
``u_estimator/r42_middle_s5[29]$_DFF_P_``. The launch clock arrives at
2.33 ns through the estimator's clock gate. The register's output drives a
repair chain (``rebuffer13411``, a ``buf_2`` with 205 fF and 0.66 ns of
slew, then ``rebuffer13413``) that takes 1.07 ns before the product logic
starts; 24 logic levels of AND-OR and XOR cells follow. Arrival 8.228 ns
against a required time of 8.419 ns (200 ps uncertainty, 0.341 ns library
setup).

Hold, ``func``, fast corner (+0.046 ns): from the input port
``chan_data[52]`` to ``g_lane[1].u_lane/u_input.port_data[20]$_DFF_PN0_``.
The minimum input delay is 0 from the mean clock arrival, so the margin is
the port's wire and buffer delay against the register's hold time and the
50 ps uncertainty. The next worst are ``chan_data[58]`` and
``chan_data[62]`` (+0.050 ns).

Shift mode: the worst setup path is ``rpt_ready`` into
``u_report/buffer[201]$_DFFE_PN0P_`` at the slow corner (+24.121 ns of the
40 ns shift period), and the worst hold path is the same ``chan_data[52]``
path as in functional mode (+0.046 ns at the fast corner), since shift mode
keeps the port budgets.

Release run (run 18)
--------------------

From a clean clone of commit ``c5de7b7`` with an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` (THREADS = 8) built synthesis, the
flow to GDS and the views, ran the sign-off at the release bars, which
compares its figures with ``runs/signoff.csv`` of run 17, and then the
project's checks. It took 3,669 s (61 minutes) and exited 0. Its last
lines::

    SIGNOFF PASS esno: 30 passed; not applicable: lock, frozen, levels, faults
    ...
    scan_check: PASS, 16 chains, 21139 flops
    XCHECK PASS
    View timing passed: mode shift, corner fast

Both equivalence proofs read EQUIVALENT and the route check ended
``0 failed``.

Runs 22 and 23 after the release
--------------------------------

Two whole runs of ``make signoff SIGNOFF_ARGS=--record`` (THREADS = 8) took
the layout of run 16, rebuilt from the committed files, through the sign-off
again after the bench and the project checks had grown. Run 22 was on commit
``53bf52d``, run 23 on ``7e223fa``, whose testbench also declares its own time
precision. Both ended::

    SIGNOFF PASS esno: 30 passed; not applicable: frozen, levels, faults, record

and every project check after them passed, ``make accuracy`` with its 21
listed misses (pending row ``accuracy``) and ``make formal`` with its proof.
The sign-off does not count the project's own pending row. The 14 recorded
figures equal those of run 17 digit for digit, so ``runs/signoff.csv`` is
unchanged. The bench check now holds 16 items (12 runs), and the mutant
check caught 28 of 30 and 17 of 20; its survivors are those of
``function.rst``. Runs 22 and 23 took 32 and 35 minutes with the layout
already built; the release run, which built everything from an empty
folder, took 61.

Release run 24 on the later commits
-----------------------------------

From a clean clone of commit ``e701baf`` with an empty build folder, the
release bars were run again on the tree that holds every change since
``c5de7b7``. The first call, ``make signoff SIGNOFF_ARGS="--release
--record"``, built synthesis, the flow to GDS and the views in 2 min 55 s
and then stopped at the sign-off's first line, because a release compares
its figures with the record and does not write one::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--release`` (THREADS = 8) then ran the sign-off
and the project's checks on that build in 2,031 s (34 minutes) and exited 0.
Its last lines::

    figures: bench_lane_msps=150.02 synth_cells=1.4417e+05 ... setup_slack_ns=0.19049 hold_slack_ns=0.046492 ...
    SIGNOFF PASS esno: 30 passed; not applicable: lock, frozen, levels, faults
    ...
    PASS  worst setup slack 0.315 ns
    PASS  worst hold slack 0.037 ns
    ...
    View timing passed: mode shift, corner fast
    ...
    OPEN  21 rows miss the operating range; listed in .../signoff/pending: accuracy ...
    ...
    Formal: PASS

Both equivalence proofs read EQUIVALENT, the scan shift passed on 16 chains
of 21,139 flops, and both four-state runs passed. ``lock`` reads not
applicable in a clone outside the project's folder, as in run 18. The
``record`` check held all 14 figures of ``runs/signoff.csv`` (run 17) in its 16 items. The
accuracy check passed with the 21 misses of its pending row, which the
sign-off does not judge.

Release run 25
--------------

Run 25 is the release run of release 1.0. From a clean clone of commit
``d1be3ba``, which adds the records of the fourth attempt at the Es/No
operating points and the blind lock bound to the tree of run 24, ``make
signoff SIGNOFF_ARGS=--release`` (THREADS = 8) built synthesis, the flow to
GDS and the views from an empty build folder, ran the sign-off at the
release bars and then the project's checks. It took 2,127 s (35 minutes) and
exited 0. Its last lines were those of run 24::

    SIGNOFF PASS esno: 30 passed; not applicable: lock, frozen, levels, faults
    ...
    scan_check: PASS, 16 chains, 21139 flops
    XCHECK PASS
    View timing passed: mode shift, corner fast
    ...
    OPEN  21 rows miss the operating range; listed in .../signoff/pending: accuracy ...
    ...
    Formal: PASS

The figures line equals that of run 24, both equivalence proofs read
EQUIVALENT, and the route check ended ``0 failed`` with setup +0.315 ns and
hold +0.037 ns at the router's own reading. Items of the run's report that
the README gives:

.. code-block:: text

    hold/func/slow_1p08V_125C           0.2419 ns, wb_in[104] to u_wb_pipe/west[104]
    output_setup/func/slow_1p08V_125C   2.126 ns, u_wb_pipe/wb_out[96] to wb_out[96]
    port_skew/func/slow_1p08V_125C/clk_smp  0.10505 ns (at most 0.5)
    slew/func/typ_1p20V_25C             63.223 ps (at most 150)
    lines                               98.618 % (at least 90)
    branches                            98.103 % (at least 90)
    all                                 93.333 % (at least 85), 28 of 30 caught
    control                             85 % (at least 70), 17 of 20 caught

The route check's SRAM lines (arrival and lead at the slow corner, then the
worst slacks into the pins and from the read data, in ns), which the
specification's section "Clocking" gives as a table:

.. code-block:: text

    SRAM pins: g_lane\[0\].u_lane/u_context_sram.u_macro clk_smp  1.269  0.928   4.149  0.149   1.472   5.430  0.104
    SRAM pins: g_lane\[0\].u_lane/u_moment_sram.u_macro clk_smp  1.153  1.043   3.482  0.366   1.650   5.145  0.158
    SRAM pins: g_lane\[1\].u_lane/u_context_sram.u_macro clk_smp  1.274  0.922   3.883  0.247   1.475   5.356  0.105
    SRAM pins: g_lane\[1\].u_lane/u_moment_sram.u_macro clk_smp  1.217  0.979   3.717  0.257   1.526   5.303  0.108
    SRAM pins: u_report/u_sram.u_macro                  clk_hk   0.689  1.161  14.682  0.572  13.560  17.357  0.255

Release 1.1 (run 29)
--------------------

``signoff/esno_eco.toml`` holds the ECO layout to the same locked limits and
to the routed database of release 1.0 by its ``[frozen]`` table. Run 29 was
``make eco-signoff SIGNOFF_ARGS=--record`` on ``2a4e5d1`` (``THREADS`` = 8,
44 minutes with its project checks) and wrote the ECO's figures to
``signoff.csv`` under ``esno_eco``. Lines of its report:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 626 s
            note: placement: frozen.except allows 27 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 1369 s
    PASS  gatesim      24 of 24 items passed, 1397 s
    setup/func/slow_1p08V_125C  0.18514 ns, u_estimator/u_normalizer.m4n[9]$_DFF_P_/Q to u_estimator/r42_middle_s5[29]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.046647 ns, chan_data[52] to g_lane[1].u_lane/u_input.port_data[20]$_DFF_PN0_/D
    slew/func/typ_1p20V_25C     77.44 ps (at most 150), u_estimator/g_slot[5].held[25]$_DFF_P_/CLK
    drop/VDD                    0.20067 % (at most 3)
    total                       172 mW on the run test=workload, mode func, corner typ_1p20V_25C
    SIGNOFF PASS esno_eco: 31 passed; not applicable: levels, faults, record

========================= ================ ================
figure                    release 1.0      release 1.1
                          (run 17)         (run 29)
========================= ================ ================
setup slack, slow         +0.190 ns        +0.185 ns
hold slack, fast          +0.046 ns        +0.047 ns
synthesized cells         144,173          144,528
wire length               7,621,130 um     7,646,550 um
power, typical            171.9 mW         172.0 mW
IR drop VDD               0.20%            0.20%
timed endpoints           98,819           98,859
========================= ================ ================

The worst setup path is release 1.0's own and lies outside the patch. The
new registers' clock pins have the slowest clock slew of the block, 77 ps
against the 150 ps limit, because the ECO hung them on existing leaves.

Release 1.2 (runs 40 and 41)
----------------------------

Run 40 was ``make signoff SIGNOFF_ARGS=--record`` on ``4774f7f``
(``THREADS`` = 8) with release 1.2 built from its RTL. The sign-off command
ended ``SIGNOFF PASS esno: 30 passed`` and wrote ``signoff.csv``, but the
project's view-timing check after it failed on ``rpt_ready``, whose view
the layout flow's SPEF made 0.178 ns optimistic (run record "Layout of
release 1.2", section "View timing"). The views are now written from
OpenROAD's extraction of the final DEF (``05a43bd``).

Run 41 was the same command on ``05a43bd`` from an empty build folder. The
flow through the GDS and the views took about 4 minutes,
the sign-off command 25 minutes (1,506 s) and the project checks 4 more.
It ended ``SIGNOFF PASS esno: 30 passed``; ``signoff.csv`` came out equal to
run 40's, and the committed views equal the rebuilt ones (``rebuilt``).
Every project check after it passed: route check (0 failed), floorplan and
scan check, pin check (444 of 444 equal), both equivalence proofs
(EQUIVALENT), scan shift through 16 chains (21,201 flops), the four-state
run of the RTL and the netlist, view timing in both modes at both corners,
the accuracy page and the FIFO proofs. Lines of its report:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  lvs          10 of 10 items passed, 1271 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1506 s
    setup/func/slow_1p08V_125C  0.15375 ns (at least 0), u_estimator/valid[13]$_DFF_PN0_/Q to u_estimator/weighted_high[21]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.024164 ns (at least 0), chan_data[13] to g_lane[0].u_lane/u_input.port_data[13]$_DFF_PN0_/D
    drop/VDD                    0.21825 % (at most 3), 2.62 mV at clkbuf_0_clk_smp (840.72, 3083.97)
    drop/VSS                    0.13825 % (at most 3), 1.66 mV at output8865 (1173.42, 646.074)
    total                       174.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
    SIGNOFF PASS esno: 30 passed; not applicable: frozen, levels, faults, record

========================= ================ ================
figure                    release 1.1      release 1.2
                          (run 29)         (run 41)
========================= ================ ================
setup slack, slow         +0.185 ns        +0.154 ns
hold slack, fast          +0.047 ns        +0.024 ns
synthesized cells         144,528          144,214
wire length               7,646,550 um     7,804,780 um
power, typical            172.0 mW         174.4 mW
IR drop VDD               0.20%            0.22%
timed endpoints           98,859           99,067
========================= ================ ================

The worst setup path now lies in the estimator, from a slot's valid flag to
the weighted sum. The worst hold path at the fast corner is the input
``chan_data[13]`` into lane 0's input register, where the minimum input
delay is 0 from the mean clock arrival; the hold repair margin of 0.1 ns is
kept (run record "Layout of release 1.2", section "Hold margin"). The
sign-off's mutant check reported seven survivors, listed in its report;
they get better tests, not design changes, and stay open.

Release runs of release 1.2 (runs 42 and 43)
--------------------------------------------

Run 42 was ``make signoff SIGNOFF_ARGS=--release`` (``THREADS`` = 8) in a
clean clone of ``cc699cd`` with an empty build folder. It ended ``SIGNOFF
PASS esno: 30 passed`` with ``record`` passing (16 of 16 figures equal to
``signoff.csv``), but its ``lock`` check was not applicable, because the
sign-off found no locked limits from the scratch folder of the clone. Every
project check after it passed, in 39 minutes in all.

Run 43 repeated it on ``0b7df74``, which adds the reset synchronizer's unit
test and builds the unit testbenches in the project's simulator, in a clone
where the sign-off finds the locked limits. It took 40 minutes with the
project checks and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1591 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS esno: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of runs 40 and 41 (setup +0.154 ns, hold +0.024 ns
at the fast corner, 174.4 mW, IR drop 0.22%). After it the route check,
floorplan and scan check and pin check ended ``0 failed``, both equivalence
proofs read EQUIVALENT, the scan shift passed through 16 chains of 21,201
flops, the four-state runs passed on the RTL and the netlist, view timing
passed in both modes at both corners, the accuracy check ended ``0 failed,
0 open`` and the FIFO proofs passed.

CI ran beside each release run in a clean clone (``.ci/run``, empty
``HOME``, ``THREADS`` = 6) and ended ``15 passed, 0 failed``: 1,129 s on
``cc699cd`` and 1,237 s on ``0b7df74``.

Not checked
-----------

* The kit's extra DRC rules are not part of the whole run
  (``decks.extra_rules = false``); they run on one core and take over two
  hours on a die of this size. They were run apart, and so were the density
  rules, which the block breaks for want of fill (``decks.rst``). The SRAMs
  are black boxes to DRC and LVS.
* The crossings check judges structure only. ``make formal`` proves the
  FIFO's Gray pointers, and under each reset alone that no entry from before
  a flush is read after it. Neither proof models metastability, so the
  stability of an entry's data while it is read rests on the pointer
  ordering and the bench.
* Power comes from a simulation without cell delays, so glitch power is
  left out.
* The SRAMs' antenna values come from their LEF. The stricter antenna deck
  found no marker on the block (``decks.rst``).

Release 1.3 (runs 52 and 53)
----------------------------

Run 52 (commit ``e50791e``, ``--record``) was the first whole sign-off of
release 1.3's layout. It ended ``SIGNOFF FAIL esno (not signed off): 28
passed; failed: slack, electrical``::

    fail setup/func/slow_1p08V_125C: -0.090482 ns (at least 0), g_lane[1].u_lane/u_context.restore_slot$_DFFE_PN1P_/Q to g_lane[1].u_lane/u_context.carrier_table[159]$_DFFE_PN0P_/D
    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane[1].u_lane/_063831_/B1 1.045 ns (at most 1), u_wb_pipe/west[92]$_DFF_PN0_/D 1.006 ns (at most 1)

The shared table's read now starts from an index register beside the table,
and each pass-through stage has an area of its own (run record "Layout of
release 1.3", section "Sign-off fixes"). Run 53 (commit ``c1893d9``,
``--record``) ended ``SIGNOFF PASS esno: 30 passed; not applicable:
frozen, levels, faults, record``, and its figures stand in
``runs/signoff.csv``:

=========================== ================ ================
figure                      release 1.2      release 1.3
                            (run 41)         (run 53)
=========================== ================ ================
synthesized cells           144,219          133,763
cell area                   2.685 mm2        2.471 mm2
die area                    4.80 mm2         4.56 mm2
wire length                 7.80 m           7.59 m
setup slack (slow)          +0.154 ns        +0.212 ns
hold slack (fast)           +0.024 ns        +0.081 ns
power (typical, workload)   174.4 mW         169.5 mW
IR drop VDD, VSS            0.22%, 0.14%     0.19%, 0.11%
lines, branches covered     98.6%, 98.1%     98.8%, 98.3%
mutants killed              26 of 30,        26 of 30,
                            17 of 20         17 of 20
=========================== ================ ================

The seven survivors are the same as in release 1.2 (run record "Function
checks", section "Mutant survivors of release 1.2"). After the sign-off,
``make signoff`` stopped at the four-state reset run, where the context
control's new stability assertions compared unknown SRAM words with ``==``
and fired 34 times on the RTL. They now compare by case equality (commit
``fb6c2d8``), and the reset run passes on the RTL. The release run below
gives the project checks on the final commit.

Release run 54 (``make signoff SIGNOFF_ARGS=--release``, ``THREADS`` = 8,
a clean clone of commit ``8abfa17`` placed where the sign-off finds the
locked limits) ended ``SIGNOFF PASS esno: 31 passed; not applicable:
frozen, levels, faults``, with ``lock`` and ``record`` (16 of 16 figures
within 2% of run 53's) passing, and every project check after it passed,
in 37 minutes in all. CI on the same commit beside it ended ``15 passed, 0
failed``.


Release 1.4 (runs 55 to 58)
---------------------------

Run 55 (``--only slack,clocks,electrical,parasitics`` on the first layout
with spares) failed its parasitics check at every corner::

    fail slow_1p08V_125C: 1248 of 154342 loaded nets have no or partial parasitics (unrouted or open?): spare_cfg_decode_c000_tie_0, spare_cfg_decode_c000_tie_1, ...

Each spare tie net had the name of its tie cell, and the parasitics' name
map joined the two. The nets are now named ``*_low_N`` (commit
``0f4946d``), and the check passed on the next layout. The same run read
+0.006 ns of setup on the decoder's table read into lane 0, where the route
check read +0.441 ns. Run 56 (``--only drc,lvs``) passed both on the first
layout with decap placed ahead of detailed routing. Run 57, the first whole
run of that layout, ended ``SIGNOFF FAIL esno (not signed off): 29 passed;
failed: rebuilt, record``: the committed views were still release 1.3's,
and the record check compared against run 53 (setup +0.006 ns against
0.212 ns, cell area 2.541 against 2.471 mm2). Every other check passed,
setup at +0.006 ns again. The timing repair on the routed wires followed
(run record "Layout of release 1.4").

A first start of run 58 was killed by the kernel for want of memory while
the kit's extra rules ran beside it, and wrote nothing. Run 58 (commit
``460f923``, ``--record``) ended ``SIGNOFF PASS esno: 30 passed; not
applicable: frozen, levels, faults, record``, and its figures stand in
``runs/signoff.csv``:

=========================== ================ ================
figure                      release 1.3      release 1.4
                            (run 53)         (run 58)
=========================== ================ ================
synthesized cells           133,763          133,763
cell area                   2.471 mm2        2.531 mm2
die area                    4.56 mm2         4.56 mm2
wire length                 7.59 m           7.62 m
setup slack (slow)          +0.212 ns        +0.060 ns
hold slack (fast)           +0.081 ns        +0.079 ns
power (typical, workload)   169.5 mW         170.1 mW
IR drop VDD, VSS            0.19%, 0.11%     0.30%, 0.14%
lines, branches covered     98.8%, 98.3%     98.8%, 98.3%
mutants killed              26 of 30,        26 of 30,
                            17 of 20         17 of 20
=========================== ================ ================

The worst paths are named in the run record "Layout of release 1.4". The
seven mutant survivors are release 1.2's. After the sign-off, ``make
signoff`` stopped at the scan shift, which counted the 208 spare flops
among the flops that the chains must hold (the chains shift 19,187 flops
of 19,395). The check now counts the spares apart (commit ``b3f3d9e``).
The view-timing check then failed in all four runs with ``rpt_ready has
no hold figure in the flat sign-off``: the sign-off lists each endpoint's
worst path, and no endpoint's worst hold path starts at ``rpt_ready`` on
this layout. The check now takes such a port's figure from the project's
own flat timing on the sign-off's extraction (commit ``0b9938e``). Both
checks and the remaining ones, four-state, accuracy and FIFO proofs, then
passed on run 58's build.

Release run 59 (``make signoff SIGNOFF_ARGS=--release``, ``THREADS`` = 8,
a clean clone of commit ``90aec8d`` placed where the sign-off finds the
locked limits) ended ``SIGNOFF PASS esno: 31 passed; not applicable:
frozen, levels, faults``, with ``lock``, ``rebuilt`` and ``record`` (16 of
16 figures equal to run 58's) passing, and every project check after it
passed, in 53 minutes in all.
