Runs
====

Each run that decided something, in order, with the commit it was made on
and the record that gives its reports, diagnosis and fix. Layout runs use
``THREADS`` = 8 and repeat exactly at that count. ``signoff.csv`` holds the
figures of the last whole sign-off run, written by ``signoff run
--record``. A star marks a run made on that commit's tree without the
slew repair after global routing (``flow/global_route_post.tcl``), and a
plus one made with the crossing entries that ``b24d00f`` added to the
sign-off configuration.

WNS and TNS are the setup slack of the functional mode at the slow corner,
and TNS is 0 wherever WNS is positive. Hold is the worst hold slack that the
run read, at the fast corner for the sign-off runs. Overflow counts the
global-route edges over their adjusted capacity and the tracks by which they
are over. The DRC count gives the detailed router's violations at its end
and the kit's DRC where the run included it. Area is given as the record
states it. A figure that a run did not reach, or that its record does not
give, reads "not measured".

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area
     - record
   * - 1
     - ``0943447``
     - first synthesis, ``LANES`` = 4: 248,029 cells, lane count set to 2
     - synthesis
     - +0.19 (estimate)
     - not measured
     - not measured
     - not measured
     - not measured
     - 4.59 mm2 with SRAMs
     - ``synthesis.rst``
   * - 2
     - ``9bd0b2c``
     - placement at four lanes, three tries
     - placement
     - -0.979, -0.608, -0.279
     - -186.2, -121.6, -7.5
     - not measured
     - not measured
     - not measured
     - 2046 x 4091 um die
     - ``placement.rst``
   * - 3
     - ``818b5a6``
     - placement at two lanes
     - placement
     - -0.053 (ideal clocks)
     - -0.74
     - -0.64 (ideal clocks)
     - not measured
     - not measured
     - 1515.7 x 3032.7 um die, 63.7% placed
     - ``placement.rst``
   * - 4
     - ``8f85e05``
     - bench, coverage, mutants: bench 14 of 14, coverage 98.5%, mutants 28
       of 30 and 17 of 20
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``function.rst``
   * - 5
     - ``21ae0a3*``
     - flow to GDS, route check
     - GDS
     - +0.117
     - 0
     - +0.080
     - 20 edges by 20 tracks
     - 0 (router)
     - 3.06 mm2 with SRAMs, 65% of the core
     - ``routing.rst`` as of ``21ae0a3``
   * - 6
     - ``21ae0a3*``
     - whole sign-off: FAIL on rtl, crossings, electrical, record
     - sign-off
     - +0.049
     - 0
     - +0.044
     - not measured
     - 0 (kit)
     - not measured
     - ``signoff.rst``
   * - 7
     - ``d6ca50e+``
     - sign-off of rtl, crossings, electrical and slack after the fixes:
       PASS
     - sign-off, four checks
     - +0.341
     - 0
     - not measured
     - not measured
     - not measured
     - not measured
     - ``signoff.rst``
   * - 8
     - ``c0ce574``
     - equivalence, synthesized and routed: both EQUIVALENT after a failing
       run with the reference's old names
     - equivalence
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``project_checks.rst``
   * - 9
     - ``b24d00f``
     - whole sign-off: SIGNOFF PASS
     - sign-off
     - +0.341
     - 0
     - +0.060
     - not measured
     - 0 (router), 0 (kit)
     - not measured (158,438 placed cells)
     - ``signoff.rst``
   * - 10
     - ``29abc7c``
     - SRAM clock padding, route check: leads 0.85 to 1.10 ns
     - GDS
     - +0.349
     - 0
     - +0.070
     - 35 edges by 38 tracks
     - 0 (router)
     - 1549.3 x 3096.9 um die, cells 2.58 mm2 and SRAMs 0.47 mm2, 64.8%
       of the core
     - ``clock_tree.rst``, ``routing.rst``, ``placement.rst``,
       ``synthesis.rst``
   * - 11
     - ``29abc7c``
     - whole sign-off, recorded: SIGNOFF PASS, 29 checks
     - sign-off
     - +0.308
     - 0
     - +0.050
     - 35 edges by 38 tracks (layout of run 10)
     - 0 (router), 0 (kit)
     - die 4.80 mm2, core 4.70 mm2, cells 2.57 mm2
     - ``signoff.rst``, ``signoff.csv``
   * - 12
     - ``ae29ee9``
     - unit tests against the five mutant survivors, on mutated copies:
       three killed, two shown to change no output
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``function.rst``
   * - 13
     - ``7168b01``
     - ``make ci`` from a clean checkout: 12 steps passed, 16 minutes
     - GDS and route check
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - this table
   * - 14
     - ``f5e3497``
     - flow of the RTL with the long-average lock rule and the clock gates, fixed outline, narrowed exceptions; route check
     - GDS and route check
     - +0.611 (flow's extraction)
     - 0
     - +0.008 (flow's extraction)
     - not measured
     - 0 (router)
     - 1549.3 x 3096.9 um die, 63.1% at the start
     - ``lock_rule.rst``, ``clock_gating.rst``, ``exceptions.rst``
   * - 15
     - ``9290b24``
     - whole sign-off of run 14's layout, recorded: FAIL on electrical alone (10 pins over the 1.0 ns slew limit, worst 1.161 ns)
     - sign-off
     - +0.475
     - 0
     - +0.049
     - not measured
     - 0 (router), 0 (kit)
     - die 4.80 mm2, cells 2.645 mm2
     - ``signoff.rst``
   * - 16
     - ``a0881ce``
     - flow again from placement with the slew repair margin at 35%; electrical alone: PASS, worst slew 0.989 ns
     - GDS, sign-off ``electrical``
     - +0.315 (route check, flow's extraction)
     - 0
     - +0.037 (route check, flow's extraction)
     - 189 tracks on 103 edges
     - 0 (router)
     - cells 3.14 mm2 with SRAMs, 67% of the core
     - ``signoff.rst``
   * - 17
     - ``0c22f93``
     - whole sign-off of run 16's layout, recorded: SIGNOFF PASS, 30 checks; route check, equivalence, scan shift, four-state run and view timing pass
     - sign-off
     - +0.190
     - 0
     - +0.046
     - 189 tracks on 103 edges (layout of run 16)
     - 0 (router), 0 (kit)
     - die 4.80 mm2, core 4.70 mm2, cells 2.673 mm2
     - ``signoff.rst``, ``signoff.csv``

   * - 18
     - ``c5de7b7``
     - release run from a clean checkout, ``--release``: SIGNOFF PASS, 30 checks, figures within 2% of run 17's record; project checks pass; 61 minutes
     - sign-off
     - as run 17
     - 0
     - as run 17
     - not measured
     - 0 (router), 0 (kit)
     - as run 17
     - ``signoff.rst``
   * - 19
     - ``03f5e9d``
     - bench and mutants only: mutants 27 of 30 and 17 of 20 caught, six survivors
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``function.rst``
   * - 20
     - ``779dab0``
     - bench and mutants only, with the ``step`` run and the deeper ``config`` and ``compress`` runs: bench 16 of 16, mutants 28 of 30 and 17 of 20 caught
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``function.rst``
   * - 21
     - ``305dadc``
     - bench only, testbench with its own time precision and a clock period check: bench 16 of 16 in the sign-off, 12 of 12 runs in the project's simulator (``requests`` failed there before)
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``function.rst``
   * - 22
     - ``53bf52d``
     - whole sign-off of run 16's layout rebuilt, recorded, with the accuracy check, the FIFO proof and the new bench runs: SIGNOFF PASS, 30 checks, mutants 28 of 30 and 17 of 20; project checks pass; 32 minutes
     - sign-off
     - +0.190
     - 0
     - +0.046
     - not measured
     - 0 (router), 0 (kit)
     - as run 17
     - ``signoff.rst``
   * - 23
     - ``7e223fa``
     - as run 22, with the testbench's own time precision: SIGNOFF PASS, 30 checks; project checks pass
     - sign-off
     - +0.190
     - 0
     - +0.046
     - not measured
     - 0 (router), 0 (kit)
     - as run 17
     - ``signoff.rst``
   * - 24
     - ``e701baf``
     - release run from a clean checkout, ``--release``, on every change since ``c5de7b7``: SIGNOFF PASS, 30 checks, figures equal to run 17's record; project checks pass, accuracy with its listed misses; 37 minutes with the flow
     - sign-off
     - +0.190
     - 0
     - +0.046
     - not measured
     - 0 (router), 0 (kit)
     - as run 17
     - ``signoff.rst``
   * - 25
     - ``d1be3ba``
     - release run of release 1.0 from a clean checkout, ``--release``: SIGNOFF PASS, 30 checks, figures equal to run 17's record; project checks pass, accuracy with its listed misses; 35 minutes with the flow
     - sign-off
     - +0.190
     - 0
     - +0.046
     - not measured
     - 0 (router), 0 (kit)
     - as run 17
     - ``signoff.rst``
   * - 26
     - ``95c2a54``
     - ``make ci`` from a clean checkout as CI runs it (``.ci/run``, empty ``HOME``): 14 steps passed, 0 failed, 17 minutes
     - GDS, route check
     - +0.315 (route check)
     - 0
     - +0.037 (route check)
     - not measured
     - 0 (router)
     - as run 17
     - this table
   * - 27
     - ``ef5a773``
     - ``make ci`` as run 26, after the read-through's corrections: 14 steps passed, 0 failed, 16 minutes
     - GDS, route check
     - +0.315 (route check)
     - 0
     - +0.037 (route check)
     - not measured
     - 0 (router)
     - as run 17
     - this table
   * - 28
     - ``532a62b``
     - release 1.1 ECO on release 1.0's routed database: ``make eco-gds`` and the layout groups of ``signoff/esno_eco.toml`` with ``--only``
     - GDS
     - +0.185 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - not measured
     - 0 (router), kit deck clean
     - 2.676 mm2 of cells
     - ``eco.rst``
   * - 29
     - ``2a4e5d1``
     - whole sign-off of release 1.1 with ``--record`` (``make eco-signoff SIGNOFF_ARGS=--record``, ``THREADS`` = 8): ``SIGNOFF PASS esno_eco: 31 passed``, its figures written to ``signoff.csv``; the route check, the proofs and scan shift of the final netlist, the four-state runs, view timing of ``views/1.1``, the unit tests and the accuracy check with its two listed rows passed after it; 44 minutes
     - GDS, whole sign-off
     - +0.185 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - not measured
     - 0 (router), kit deck clean
     - 2.676 mm2 of cells
     - ``eco.rst``
   * - 30
     - ``4077481``
     - release run of release 1.1 and release 1.0: ``make signoff SIGNOFF_ARGS=--release`` (``THREADS`` = 8) from an empty build folder in a clean clone, 79 minutes: ``SIGNOFF PASS esno: 30 passed`` and ``SIGNOFF PASS esno_eco: 31 passed``, each against its record, and every project check of both releases passed after them (accuracy with its listed rows)
     - GDS, whole sign-off of both releases
     - +0.185 (sign-off, release 1.1)
     - 0
     - +0.047 (sign-off, fast, release 1.1)
     - not measured
     - 0 (router), kit deck clean
     - 2.676 mm2 of cells (release 1.1)
     - ``releases.rst``
   * - 31
     - ``4077481``
     - ``make ci`` from a clean checkout as CI runs it (``.ci/run``, empty ``HOME``), with ``THREADS`` = 6 beside run 30: 22 steps passed, 0 failed, 26 minutes, the ECO's eight steps included
     - GDS of both releases, route checks
     - not measured
     - 0
     - not measured
     - not measured
     - 0 (router)
     - not measured
     - ``releases.rst``
   * - 32
     - ``8a30ae1``
     - timing study of release 1.1's model: noise-free carriers at 2.02, 2.05 and 2.08 samples per symbol, loop open and closed, and one run for each candidate cause of the low reading at 2.08; cause: pull-in of 18,000 to 32,000 symbols from the reset ``step``, past the acquisition record
     - model
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``timing_1.2.rst``
   * - 33
     - ``713e82b``
     - fitted Farrow coefficients in the model and the RTL: -40.6 to -41.8 dB of error against -32.0 to -33.0 dB for Lagrange; timing unit test with 560 full-scale cases, seen to fail on a wrong constant
     - model, unit test
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``timing_1.2.rst``
   * - 34
     - ``47e0eea``
     - accuracy page with the fitted interpolator, the first-order ``mu`` and the reset ``step`` at 2.050: every 20 dB row 19.49 to 20.10 dB, one row (16APSK at 2.02 samples per symbol, 19.4922 dB) misses
     - model
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``timing_1.2.rst``
   * - 35
     - ``917bf37``
     - accuracy page with the host's two-step timing gains: every row of the operating range 8 of 8 within 0.5 dB, lowest 19.60 dB; pending row removed
     - model
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``timing_1.2.rst``
   * - 36
     - ``8ffc618``
     - regions holding each unit in its band against free placement, both to detailed routing on release 1.1's netlist at ``THREADS`` = 6; free placement kept, unit areas redrawn
     - GDS
     - +0.316 (sign-off slack check, free)
     - 0
     - +0.0735 (sign-off, fast, free)
     - 33 edges by 33 tracks (free), 1,824 by 4,984 (regions)
     - 0 (router)
     - 64.9% placed (free)
     - ``layout_1.2.rst``
   * - 37
     - ``47e0eea``
     - flow of release 1.2's RTL at the default synthesis effort: floorplan check fails on 64.2% starting utilization, and on the unit areas of run 36
     - GDS, route and floorplan checks
     - +0.169 (route check)
     - 0
     - +0.004 (route check)
     - not measured
     - 0 (router)
     - 2.704 mm2 of cells at synthesis, 64.2% at the start
     - ``layout_1.2.rst``
   * - 38
     - ``a8808e1``
     - flow at high synthesis effort: 63.5% at the start; the layout netlist's direct proof against the RTL undecided after 540 s, proven through the synthesized netlist instead (``35b3e70``)
     - GDS, route check, equivalence
     - +0.254 (route check)
     - 0
     - +0.064 (route check)
     - not measured
     - 0 (router)
     - 2.671 mm2 of cells at synthesis, 63.5% at the start
     - ``layout_1.2.rst``
   * - 39
     - ``abcadbb``
     - flow with the corridor held at release 1.1's height: pin check 444 of 444 equal to ``views/1.1/esno.lef`` (272 pass-through pins had moved two rows down without it), unit areas redrawn, floorplan check passes; before the corridor was held, a rerun from the floorplan with unchanged inputs gave the same DEF
     - GDS, route, floorplan and pin checks
     - +0.229 (route check)
     - 0
     - +0.034 (route check)
     - 53 edges by 71 tracks, all with free tracks
     - 0 (router)
     - 63.5% at the start, 67% placed with SRAMs; 7.80 m of wire
     - ``layout_1.2.rst``
   * - 40
     - ``4774f7f``
     - whole sign-off of release 1.2 with ``--record``: ``SIGNOFF PASS esno: 30 passed``; after it ``make view-timing`` failed on ``rpt_ready`` (view 0.178 ns optimistic at slow, from the layout flow's SPEF)
     - whole sign-off
     - +0.154
     - 0
     - +0.024 (fast), +0.177 (slow)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.685 mm2 of cells; 7.80 m of wire
     - ``layout_1.2.rst``, ``signoff.rst``
   * - 41
     - ``05a43bd``
     - whole sign-off of release 1.2 with ``--record`` from an empty build folder, views from OpenROAD's extraction: ``SIGNOFF PASS esno: 30 passed``, figures equal to run 40's; every project check after it passed, view timing included; stricter antenna deck on its GDS: no marker
     - whole sign-off and project checks
     - +0.154
     - 0
     - +0.024 (fast), +0.177 (slow)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.685 mm2 of cells; 7.80 m of wire
     - ``signoff.rst``, ``decks.rst``
   * - 42
     - ``cc699cd``
     - release run from a clean clone in a scratch folder, ``make signoff SIGNOFF_ARGS=--release``: ``SIGNOFF PASS esno: 30 passed``, ``lock`` not applicable because the sign-off found no locked limits from that folder, ``record`` 16 of 16; every project check passed; CI beside it 15 passed, 0 failed in 1,129 s
     - whole sign-off and project checks
     - +0.154
     - 0
     - +0.024 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.685 mm2 of cells; 7.80 m of wire
     - ``signoff.rst``
   * - 43
     - ``0b7df74``
     - release run of release 1.2 from a clean clone where the sign-off finds the locked limits: ``SIGNOFF PASS esno: 31 passed`` with ``lock`` and ``record`` passing, figures equal to run 41's; every project check passed in 40 minutes in all; CI beside it (unit testbenches in the project's simulator, reset synchronizer test added) 15 passed, 0 failed in 1,237 s
     - whole sign-off and project checks
     - +0.154
     - 0
     - +0.024 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.685 mm2 of cells; 7.80 m of wire
     - ``signoff.rst``
   * - 44
     - ``2dc63f1``
     - one lane of release 1.2 built alone with its units kept apart (``make lane-breakdown``): 59,248 cells, 0.876 mm2, 8,137 flops
     - synthesis
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 0.876 mm2 a lane
     - ``lane_1.3.rst``
   * - 45
     - ``999dfec``
     - the recovered RTL (shared table, folded load and record registers, one accumulator, squares by halves, shared timing-stage update) at ``LANES`` = 2 to 5: 134,320 to 296,055 cells, a lane about 50,500 cells and 0.741 mm2
     - synthesis
     - met by estimate (0.03 ns)
     - not measured
     - not measured
     - not measured
     - not measured
     - 2.030 mm2 of standard cells at two lanes
     - ``lane_1.3.rst``
   * - 46
     - ``6b6b32c`` RTL, trial floorplan
     - unit areas held as regions with free edge rows, timing-driven global placement, old outline
     - placement
     - -1.618 (ideal clocks)
     - -503.8
     - not measured
     - not measured
     - not measured
     - 64.5% placed; 7.29 m of wire
     - ``layout_1.3.rst``
   * - 47
     - ``6b6b32c`` RTL, trial floorplan
     - the same floorplan placed free, timing-driven
     - placement
     - -0.012 (ideal clocks)
     - -0.012
     - not measured
     - not measured
     - not measured
     - 64.0% placed; 6.17 m of wire
     - ``layout_1.3.rst``
   * - 48
     - ``999dfec`` RTL, trial floorplan
     - new outline, areas tiling the core, timing-driven without netlist changes
     - placement
     - -1.991 (ideal clocks)
     - -80.9
     - not measured
     - not measured
     - not measured
     - 6.55 m of wire
     - ``layout_1.3.rst``
   * - 49
     - ``999dfec`` RTL, trial floorplan
     - new outline, areas tiling the core, placement by wire length and routes
     - placement
     - -0.285 (ideal clocks)
     - -4.66
     - not measured
     - not measured
     - not measured
     - 64.3% placed; 6.31 m of wire
     - ``layout_1.3.rst``
   * - 50
     - ``999dfec`` RTL, trial floorplan
     - the same placed free, by wire length and routes
     - placement
     - -1.043 (ideal clocks)
     - -40.5
     - not measured
     - not measured
     - not measured
     - 64.0% placed; 5.85 m of wire
     - ``layout_1.3.rst``
   * - 51
     - ``e50791e``
     - layout of release 1.3 through the GDS: ports buffered ahead of repair, constraints read again before each repair, inputs repaired 0.05 ns deeper, released pin order on every edge
     - route check
     - +0.129
     - 0
     - +0.074 (both corners in one session)
     - not measured
     - 0 (router)
     - 64.3% placed
     - ``layout_1.3.rst``
   * - 52
     - ``e50791e``
     - first whole sign-off of release 1.3 (``--record``): ``SIGNOFF FAIL``, setup -0.090 ns on the shared table's read and 3 pins over the slew limit (the same net and a pass-through stage flop)
     - whole sign-off
     - -0.090
     - -0.090
     - +0.069 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.465 mm2 of cells; 7.30 m of wire
     - ``signoff.rst``, ``layout_1.3.rst``
   * - 53
     - ``c1893d9``
     - whole sign-off of release 1.3 with the table index registered and the pass-through stages in their own areas (``--record``): ``SIGNOFF PASS esno: 30 passed``, 169.5 mW, IR drop 0.19% and 0.11%; ``make signoff`` then stopped at the four-state run (assertions compared unknown words with ``==``, fixed in ``fb6c2d8``)
     - whole sign-off
     - +0.212
     - 0
     - +0.081 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.471 mm2 of cells; 7.59 m of wire
     - ``signoff.rst``
   * - 54
     - ``8abfa17``
     - release run of release 1.3 from a clean clone (``make signoff SIGNOFF_ARGS=--release``): ``SIGNOFF PASS esno: 31 passed`` with ``lock`` and ``record`` passing, every project check passed (view timing: no input more than 0.004 ns optimistic) in 37 minutes; CI beside it 15 passed, 0 failed in about 19 minutes
     - whole sign-off and project checks
     - +0.212
     - 0
     - +0.081 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.471 mm2 of cells; 7.59 m of wire
     - ``signoff.rst``
   * - 55
     - ``0e3f541``
     - first layout of release 1.4 with spares, ``--only slack,clocks,electrical,parasitics``: parasitics failed on the 1,248 spare tie nets, named like their tie cells (renamed in ``0f4946d``)
     - sign-off groups
     - +0.006
     - 0
     - +0.072 (fast)
     - not measured
     - 0 (router)
     - 2.54 mm2 of cells
     - ``signoff.rst``, ``spares_1.4.rst``
   * - 56
     - ``0f4946d`` with the decap hook of ``ca794fe``
     - decap ahead of detailed routing, ``--only drc,lvs``: both pass
     - sign-off groups
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 (router), clean (kit deck)
     - not measured
     - ``decap_1.4.rst``
   * - 57
     - same tree as 56
     - whole sign-off of the layout with spares and decap: ``SIGNOFF FAIL esno: 29 passed; failed: rebuilt, record`` (views still release 1.3's, figures against run 53), setup +0.006 ns on the decoder's table read into lane 0, so the timing repair on the routed wires followed
     - whole sign-off
     - +0.006
     - 0
     - +0.072 (fast)
     - 77 tracks on 65 edges
     - 0 (router), clean (kit deck)
     - 2.541 mm2 of cells; 7.62 m of wire
     - ``signoff.rst``, ``layout_1.4.rst``
   * - 58
     - ``460f923``
     - whole sign-off of release 1.4 (``--record``): ``SIGNOFF PASS esno: 30 passed``, 170.1 mW, IR drop 0.30% and 0.14%; ``make signoff`` then stopped at the scan shift, which counted the spare flops (fixed in ``b3f3d9e``), and view timing lacked ``rpt_ready``'s hold figure (fixed in ``0b9938e``); every project check then passed on its build. A first start was killed for memory and wrote nothing
     - whole sign-off
     - +0.060
     - 0
     - +0.079 (fast)
     - 77 tracks on 65 edges
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells, 156,875 cells placed (151,675 without the 5,200 spares), 65.7% placed utilization (64.3% without spares); 7.62 m of wire
     - ``signoff.rst``, ``layout_1.4.rst``
   * - 59
     - ``90aec8d``
     - release run of release 1.4 from a clean clone (``make signoff SIGNOFF_ARGS=--release``): ``SIGNOFF PASS esno: 31 passed`` with ``lock``, ``rebuilt`` and ``record`` (16 of 16 figures equal to run 58's) passing, every project check passed, in 53 minutes
     - whole sign-off and project checks
     - +0.060
     - 0
     - +0.079 (fast)
     - 77 tracks on 65 edges
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells; 7.62 m of wire
     - ``signoff.rst``
   * - 60
     - ``c3b3311``
     - whole sign-off of release 1.5 (``signoff/esno_eco.toml``, the metal-only ECO of finding 35 on release 1.4): ``SIGNOFF FAIL esno_eco``, 30 passed, ``equiv`` left 3 multiplier registers of lane 1 undecided; frozen 10 of 10 with 0 cells added, removed, resized or moved and 584 nets rerouted
     - whole sign-off
     - +0.061
     - 0
     - +0.079 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells; 7.64 m of wire
     - ``eco_1.5.rst``
   * - 61
     - ``c3b3311``
     - run 60 again at patience 4, with ``--record``: the same 30 passed and the same 3 registers undecided; figures in ``signoff.csv``; the ECO layout rebuilt afterwards gave the same final DEF (equal SHA-256)
     - whole sign-off
     - +0.061
     - 0
     - +0.079 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells; 7.64 m of wire
     - ``eco_1.5.rst``
   * - 62
     - ``e94d526``
     - whole sign-off of release 1.5 with ``files.synth`` the patched synthesis (release 1.4's synthesis with the change's 890 points copied from the patched RTL's synthesis), ``--record``: ``SIGNOFF PASS esno_eco``, 31 passed, ``equiv`` 6 of 6 (19,187 registers proved); frozen 0, 0, 0, 0 and 584 nets rerouted; the project's checks after it passed; figures in ``signoff.csv``
     - whole sign-off and project checks
     - +0.061
     - 0
     - +0.079 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells; 7.64 m of wire
     - ``eco_1.5.rst``
   * - 63
     - ``d107fa8``
     - release run: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone; release 1.4 and the ECO rebuilt (the ECO's final DEF SHA-256 ``f5ca3316...`` as before); ``SIGNOFF PASS esno`` (31 passed) and ``SIGNOFF PASS esno_eco`` (32 passed, record compared); every project check after each passed (route, floorplan, pins, equivalence, scan, four-state, view timing, accuracy, FIFO proofs; for the ECO its proof chain, scan, four-state, view timing, pins, spares, unit tests, accuracy), about 100 minutes
     - release sign-off of both configurations
     - +0.061
     - 0
     - +0.079 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.531 mm2 of cells; 7.64 m of wire
     - ``eco_1.5.rst``
   * - 64
     - ``0dadb89``
     - flow to GDS of the RTL with finding 35 and whole sign-off without views: FAIL on ``rebuilt`` (no views built), ``record`` (figures moved), ``clocks`` (two clock pins of lane 1's reset synchronizer at 226 ps of slew at the typical corner, limit 150) and ``gatesim`` (the cases were regenerated with finding 50's case during the run, which that RTL fails); the flow took 4 minutes 20 seconds
     - whole sign-off
     - +0.255
     - 0
     - +0.079 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.542 mm2 of cells; 7.45 m of wire
     - ``release_1.6.rst``
   * - 65
     - ``f4a8bfa``
     - flow to GDS and whole sign-off with ``--record`` of the RTL with findings 35, 50 and 51: ``SIGNOFF PASS esno``, 30 passed; the project's route, floorplan, pin, equivalence, scan, four-state, view-timing, FIFO-proof and unit checks passed
     - whole sign-off and project checks
     - +0.298
     - 0
     - +0.085 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.528 mm2 of cells; 7.53 m of wire
     - ``release_1.6.rst``
   * - 66
     - ``2d4fdc0``
     - accuracy check with the noise that the matched filter leaves and 12 draws at each constellation's low end, host gains of release 1.5: failed, QPSK at 0 dB read -0.99 and -0.63 dB in draws 7 and 11; over 60 draws 0.33 dB low on average and 7 outside 0.5 dB, the timing loop's ``step`` walking to a false rate
     - model
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``accuracy_1.6.rst``
   * - 67
     - ``b6b4e70``
     - host gains with ``tki`` at the level rule for the acquisition record and both shifts one step above it after: QPSK at 0 dB within 0.18 dB in 60 of 60 draws, every row and draw of the operating range passes, lock points from 60 draws a point, one unlocked-carrier record that the loop pulled in stands open; ``make accuracy`` passes with it open in 471 s at 3 jobs
     - model
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``accuracy_1.6.rst``
   * - 68
     - ``143314e``
     - flow to GDS with two more stages behind the FIFO's write-pointer synchronizer: the floorplan check failed (a spare flop of the estimator 15 um inside the result FIFO's area after legalization); the whole sign-off begun on it was stopped
     - GDS
     - +0.269 (route check)
     - 0
     - +0.104 (route check)
     - 231 tracks on 147 edges
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 69
     - ``2de3628``
     - spare clusters 40 um inside their unit areas: floorplan check passed; the repair on the routed wires ended at -0.221 ns on the scaled extraction, on a path launched through a ``sg13g2_buf_1`` branch of the clock tree
     - GDS
     - -0.221 (scaled extraction)
     - not measured
     - +0.051 (scaled extraction)
     - 154 tracks on 104 edges
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 70
     - ``1242f80``
     - clock tree from ``sg13g2_buf_2`` up: repair on the routed wires +0.242 ns before and after; whole sign-off with ``--record`` stopped after ``lvs``: ``clocks`` failed on two report registers at 221 ps of slew at the typical corner (limit 150) and ``electrical`` on 87 pins over 1.0 ns of data slew at the slow corner, every other check run until then passed
     - whole sign-off, stopped
     - +0.242 (scaled extraction)
     - 0
     - +0.102 (route check)
     - 211 tracks on 109 edges
     - 0 (router); ``lvs`` clean, ``drc`` not reached
     - not measured
     - ``release_1.6.rst``
   * - 71
     - ``2bfc442``
     - clock tree leaves within 60 um: worst register clock slew 104 ps at the typical corner on the flow's extraction; whole sign-off with ``--record`` stopped after ``electrical`` failed on 79 pins over 1.0 ns of data slew at the slow corner (nets past the west-edge SRAMs); every check run until then passed
     - whole sign-off, stopped
     - +0.151 (scaled extraction)
     - 0
     - +0.085 (scaled extraction)
     - not measured
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 72
     - ``bcdce8f``
     - ``repair_design`` first in the repair on the routed wires: one pin still at 1.01 ns of slew on the scaled extraction once the new buffers were routed, a net past lane 1's moment SRAM
     - GDS
     - +0.151 (scaled extraction)
     - 0
     - +0.085 (scaled extraction)
     - not measured
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 73
     - ``bef21ac``
     - the repair on the routed wires in two rounds: no pin over its slew limit on the flow's extraction; whole sign-off with ``--record`` stopped after ``electrical`` failed on 38 pins over 1.0 ns at the slow corner (worst 1.34 ns), the flow having extracted with a tenth of the LEF's via resistance; every check run until then passed
     - whole sign-off, stopped
     - +0.151 (scaled extraction)
     - 0
     - +0.085 (scaled extraction)
     - not measured
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 74
     - ``df552c4``
     - the repair on the routed wires extracts with the technology LEF's via resistances: its first round left 40 pins over 1.0 ns of slew and a second round of sizing alone one at 1.02 ns
     - GDS
     - +0.157 (scaled extraction)
     - 0
     - +0.084 (scaled extraction)
     - not measured
     - 0 (router)
     - not measured
     - ``release_1.6.rst``
   * - 75
     - ``61830fb``
     - ``repair_design`` and sizing in rounds on the routed wires (four rounds, no pin over 0.95 ns); whole sign-off with ``--record``: ``SIGNOFF PASS esno``, 30 passed; the project's checks after it passed; ``.ci/run`` on a clean clone 16 passed, 0 failed in 1,198 s
     - whole sign-off, project checks and CI
     - +0.249
     - 0
     - +0.101 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.550 mm2 of cells; 8.15 m of wire
     - ``release_1.6.rst``
   * - 76
     - ``3f67f4f``
     - result FIFO entries written through select flops, through the flow: pin check failed, 272 pass-through pins two rows north of the release, the bands having grown with the netlist
     - GDS
     - +0.481 (route check)
     - 0
     - +0.072 (route check)
     - not measured
     - 0 (router)
     - not measured
     - ``release_1.7.rst``
   * - 77
     - ``c07aa8b``
     - bands held at release 1.3's edges (pin check 0 of 442 differ); whole sign-off with ``--record``: ``SIGNOFF PASS esno``, 30 passed; the project's checks after it passed
     - whole sign-off and project checks
     - +0.434
     - 0
     - +0.101 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.556 mm2 of cells; 7.45 m of wire
     - ``release_1.7.rst``
   * - 78
     - ``c23ebfd``
     - release run of release 1.7 from a clean clone (``make signoff SIGNOFF_ARGS=--release``): ``SIGNOFF PASS esno: 30 passed`` with ``rebuilt`` and ``record`` (16 of 16 figures equal to run 77's) passing, ``lock`` not applicable from the clone's folder; every project check passed, in 50 minutes; ``.ci/run`` on another clean clone beside it 16 passed, 0 failed in 1,155 s
     - whole sign-off, project checks and CI
     - +0.434
     - 0
     - +0.101 (fast)
     - not measured
     - 0 (router), clean (kit deck)
     - 2.556 mm2 of cells; 7.45 m of wire
     - ``release_1.7.rst``
