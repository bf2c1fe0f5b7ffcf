Releases
========

Release 1.4
-----------

Release 1.4 lays release 1.3's netlist out again on the same outline, pins,
unit areas, flow and margins, so that a fault found after tape-out can be
fixed in metal alone. Its RTL, testbench and cases are release 1.3's, and
the locked testbench passes bit for bit. Spare cells stand in 208 clusters
of 25 cells, each unit's spares holding twice its share of release 1.1's
change and of the change that design review finding 35 asks for, which was
sized on a scratch copy of the RTL and is left for the next release (run
record "Spare cells of release 1.4"). The rows take the kit's decap ahead
of detailed routing, 2.83 nF in all; the Metal1 fault that kept decap out
of release 1.3 was not found on this layout (run record "Decap of release
1.4"). A hook after detailed routing repairs timing on the routed wires
with their capacitance scaled to the sign-off's corners, since the
sign-off read the decoder's table read into lane 0 0.44 ns below the
flow's own reading (run record "Layout of release 1.4"). The pins and the
outline equal release 1.3's shape by shape.

Whole sign-off run 58 passed (``SIGNOFF PASS esno: 30 passed``, setup
+0.060 ns, hold +0.079 ns at the fast corner, 170.1 mW, IR drop 0.30%).
Release run 59 from a clean clone of commit ``90aec8d`` passed the sign-off
command with the locked limits and the recorded figures, and every project
check. Release 1.4 is commit ``90aec8d``.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and every latency at the ports
and recovers part of the lane's size. Its testbench and case files are
release 1.2's, locked. The lane of release 1.2 was counted by unit and by
the purpose of its flops, and a plan of six changes went through its own
review (findings 46 to 49 of the design review) before the RTL was
committed. The lanes now share one constellation table in the
configuration decoder, the context control stages its restored words as
the load state, the moment stage has one accumulator and squares by halves
and its record register is folded into the record queue, and the timing
stage updates its banks with one set of adders. A lane takes 50,376
cells and 0.740 mm2 of standard cells (58,257 and 0.873 mm2 before), and
the block 134,320 cells (144,219). The lane stays above its bar of 30,000
cells and 0.47 mm2, because the datapath that runs at one sample per cycle
takes about 33,000 cells by itself (run record "Lane size of release 1.3").
A lockstep simulation of release 1.2's RTL beside the new one compares
every port in every cycle (``make lockstep``).

The outline is derived from the new netlist at 62% (1,510.88 um by
3,021.32 um). The floorplan draws each unit's area before placement from
its cell area and data flow and holds it there during global placement,
which then runs by wire length: held, the layout took 8% more wire than a
free placement and 0.76 ns more setup slack at placement. The pins keep
release 1.2's names, layers, edges and order along each edge. Ports are
buffered ahead of repair, and repair reads the constraints again before it
runs, with the inputs repaired 0.05 ns deeper, so that the repair's reading
of input hold agrees with the sign-off's (run record "Layout of release
1.3").

Whole sign-off run 53 passed (``SIGNOFF PASS esno: 30 passed``, setup
+0.212 ns, hold +0.081 ns at the fast corner, 169.5 mW, IR drop 0.19%), and
release run 54 from a clean clone of commit ``8abfa17`` passed the sign-off
command with the locked limits and every project check. Release 1.3 is
commit ``8abfa17``.

Release 1.2
-----------

Release 1.2 is built from its RTL through the whole flow, with release
1.1's ECO rolled into the sources. Release 1.1 missed two rows of its
accuracy page at 16APSK 20 dB, and rows added at the ends of the pull-in
range missed too. The diagnosis separated two causes with the model: the
cubic Lagrange interpolator left -32 dB of the signal as error, and the
timing loop took longer than the acquisition record to pull in at 2.08
samples per symbol, from a reset ``step`` that was not in the middle of the
range. The NCO also took ``mu`` as ``eta / 2**16`` instead of ``eta /
step``. The interpolator's coefficients are now fitted to the channel's
spectrum (-40.6 to -41.8 dB), ``mu`` is the first-order quotient, ``step``
resets to 2.050 samples per symbol, and the host sets the timing gains in
two steps, wide for the first record and narrower after it (run record
"Timing recovery of release 1.2"). Every row of the accuracy page now reads
8 of 8 within 0.5 dB, and no row is pending. The plan change went through
its own review (findings 33 to 45 of the design review), which ran after
the model and the RTL of the change had been written.

The block keeps release 1.1's outline, pin names, layers and pin
rectangles, which ``make check-pins`` compares with ``views/1.1/esno.lef``.
The corridor of the pass-through bus is held at release 1.1's height for
this. Synthesis runs at high effort, which keeps the starting utilization
at 63.5% in the fixed outline. Placement holds no unit to a band, because
regions cost 17% of wire and 0.4 ns of setup slack, and the floorplan check
holds each unit to the area that placement gives it (run record "Layout of
release 1.2"). The layout netlist is proven equal to the synthesized
netlist, which is proven equal to the RTL.

Whole sign-off run 40 passed the sign-off command, but the view-timing
check after it found the Liberty view of ``rpt_ready`` 0.178 ns optimistic,
because the views took the layout flow's SPEF. They now take OpenROAD's
extraction of the final DEF, which equals the sign-off's. Run 41 then
passed the sign-off command (``SIGNOFF PASS esno: 30 passed``, setup
+0.154 ns, hold +0.024 ns at the fast corner, 174.4 mW, IR drop 0.22%) and
every project check after it, from an empty build folder (run record
"Whole sign-off runs"). The stricter antenna deck found no marker on its
GDS. Findings 35 and 41 of the design review stay open.

Release 1.2 is commit ``0b7df74``. Its release run from a clean clone
(run 43) ended ``SIGNOFF PASS esno: 31 passed`` with the locked limits
compared and the recorded figures matched, and every project check passed.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0.
Release 1.0 reported "no estimate" for every record in which the carrier
lock test failed on a symbol, so its records at the carriers' operating
points gave nothing although their moments were right. Release 1.1 takes
the lock state out of the estimate's validity and reports it as bit 0 of the
margin, which is rounded half-up to 1/128 dB. A noise term at or below zero
now gives "no estimate" too, as a domain error of the estimator. The plan
change went through its own review first (findings 24 to 32 of the design
review), and the rounding and the noise rule came from it.

The change is the patches in ``eco/``: the estimator RTL, the model, the
testbench's stated report states and cases, and the accuracy check. ``make``
applies them to a copy under ``build/eco/src`` and leaves release 1.0's
sources as they are. The ECO stage resynthesizes the copy, traces the cones
of the 18 changed and 14 new registers back to registers and ports, reuses
every net of release 1.0 whose function a cone needs (matched by simulation,
decided by the proofs), sweeps the dead gates, puts the new flops on their
neighbours' clock gate leaves and scan chains, places only the new cells,
repairs only the new logic, reroutes only the touched nets with an antenna
margin of 20%, fills and writes the GDS ("Release 1.1 ECO"). The patch adds
175 cells and removes 27 (327 added after repair), and the sign-off's frozen
check finds no moved or resized cell of release 1.0.

Whole run 29 recorded release 1.1's figures with ``--record`` and ended
``SIGNOFF PASS esno_eco: 31 passed``. Its project checks passed after it,
with the accuracy check's two rows at 16APSK 20 dB listed under the pending
row ``accuracy-1.1`` ("Release 1.1 function").

Release 1.1 is commit ``4077481``. Its release run (run 30) built both
releases from an empty build folder in a clean clone with ``make signoff
SIGNOFF_ARGS=--release`` (``THREADS`` = 8) and took 79 minutes. It ended
``SIGNOFF PASS esno: 30 passed`` and ``SIGNOFF PASS esno_eco: 31 passed`` at
the release bars, each against its record, and every project check of both
releases passed after them: the route checks, the proofs of both final
netlists, the scan shift through 21,139 and 21,149 flops, the four-state
runs, view timing of both sets of views, the unit tests, both accuracy
checks with their listed rows, and the FIFO proofs. ``make ci`` from a clean
checkout of the same commit (run 31) passed its 22 steps in 26 minutes.
Release 1.1 is not signed off against the two rows of its accuracy page
that ``accuracy-1.1`` lists.

Release 1.0
-----------

Release 1.0 is commit ``d1be3ba``. It holds the RTL, the constraints, the
flow, the LEF and Liberty views (``views/``), the sign-off configuration
``signoff/esno.toml`` with its pending list, and the records of every run up
to it. The release was first cut at ``c5de7b7`` (release run 18).
``d1be3ba`` changes no RTL, constraint or layout script against that cut. It
adds the carrier loop gains 6, 7 of the APSK operation entries (a value of
the mode word), the deeper ``step``, ``config`` and ``compress`` testbench
runs, ``make accuracy`` and ``make formal``, the SRAM clock lead report of
the route check, and the records of the extra DRC, density and strict
antenna runs ("Further checks") and of the four attempts at the Es/No
operating points ("Lock rule at low Es/No").

The release run (run 25) built everything from an empty build folder in a
clean clone of ``d1be3ba`` with ``make signoff SIGNOFF_ARGS=--release``
(``THREADS`` = 8) and took 35 minutes. It ended ``SIGNOFF PASS esno: 30
passed`` at the release bars, which hold its 14 figures to the record of
whole run 17 (``signoff.csv``, within 2%). Every project check after it
passed: the route check, both equivalence proofs, the scan shift, the
four-state runs, view timing, the accuracy check with its listed misses, and
the FIFO proofs. Its figures equal run 17's at the precision that the
sign-off prints, because the layout rebuilds exactly. Runs 18, 22, 23, 24
and 25 reproduced them ("Whole sign-off runs").

Release 1.0 is not signed off against the Es/No target at the carriers'
operating points. That target is the project's own pending row
``accuracy``, which ``make accuracy`` judges against the page "Estimator
accuracy" and the sign-off command does not. Valid estimates start at QPSK
4 dB, 8PSK 11 dB (one record of 8 lost at 12 dB), 16APSK 13 dB and 32APSK
15 dB, against targets of 0, 5, 9 and 12 dB, and 21 rows of the page miss.
The four attempts at the lock rule are recorded in "Lock rule at low
Es/No". The row stays in ``signoff/pending`` against release 1.0, whose
sources are kept so that ``make`` rebuilds its database exactly.

The commits between ``d1be3ba`` and the start of release 1.1 change no RTL,
constraint or layout setting, only comments in the flow settings and the
sign-off configuration. They add the proof of the result FIFO under each
reset alone to ``make formal``, state in the interface description that
results offered in the first three ``clk_smp`` cycles after a housekeeping
reset are dropped too, complete the integration notes, and correct the
records.

RTL freeze of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.0 is frozen at commit ``7e423fd``, the last commit that
changes ``rtl/``. Two changes followed the first freeze at ``03a9c94``. The
lock rule (commit ``a00ac53``) came because the accuracy page gave no
estimate at the carriers' usual operating points, and it went through the
plan review first (findings 17 to 22 of the design review, and 23 from the
regenerated testbench runs). The clock gates on the large ungated register
groups (commit ``7e423fd``) came because the gating report showed only 85.5%
of flops gated against the requirement of gating throughout. The outline was
fixed at the first freeze and is given to the floorplan as settings. The
final netlist starts at 63.1% utilization in it (specification, section
"Floorplan").

Release 1.5
-----------

Release 1.5 is design review finding 35 made as a metal-only ECO on release
1.4's routed database: a carrier slot enabled from disabled starts from the
reset state. Release 1.4's sources stay as they are, and the change's RTL,
specification, model, bench and unit test are patches in ``eco/``. The
layout connects 182 spare cells, adds, removes, resizes and moves no cell,
and changes Metal1 to Metal4 and Via1 to Via3 only (run record "Release 1.5:
finding 35 as a metal-only ECO"). Whole sign-off runs 60 and 61 passed 30
of 31 checks; their ``equiv`` check left three untouched multiplier
registers undecided against the plain resynthesis of the patched RTL. With
the change's synthesis made as a patch on release 1.4's (the changed cones
copied from the resynthesis, every other gate release 1.4's), run 62
(``--record``) passed all 31 checks (``SIGNOFF PASS esno_eco``, setup
+0.061 ns, hold +0.079 ns, 170.1 mW). The kit's extra rules and the
stricter antenna deck, each run alone on the ECO GDS, found no marker.
Release run 63, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit ``d107fa8``, rebuilt release 1.4 and the ECO with the same final
DEFs and ended ``SIGNOFF PASS esno`` (31 passed) and ``SIGNOFF PASS
esno_eco`` (32 passed), with every project check passing after each.
Release 1.5 is commit ``d107fa8``. Open against it: endpoints off the
traced paths of the change lose up to 7.3 ps of setup and 3.9 ps of hold
against release 1.4 through the new wires' coupling
(``eco_untouched_paths``), and the review's wording points on the
specification and interface text.
