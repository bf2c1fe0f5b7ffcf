# Arzamas-ESNO

Arzamas-ESNO is the multi-carrier Es/No and link-margin estimator of a
carrier-monitor ASIC, delivered as one flat hard block (`esno`) in IHP SG13G2
at 150 MHz. It synchronizes every carrier of its sync lanes blindly (cubic
Farrow interpolator with a Gardner timing loop, derotator with a vectoring
CORDIC and an APSK ring phase detector), accumulates the M2, M4 and M6
moments of each carrier's symbol magnitudes, and reports Es/No, link margin
and the carrier's lock state for every carrier in report packets on a
50 MHz housekeeping stream. A 136-bit wideband bus passes through from west
to east in exactly two flop stages. The block is built with two lanes
(128 carriers at 300 Msps, five 256x64 SRAMs), the smallest lane count in
range, because a lane takes about 50,300 cells and three lanes would pass
what one sign-off level takes (specification, section "Size and lane
count").

![layout](doc/layout.png)

The picture shows the routed block of release 1.4 (1,511 um by 3,021 um)
without its signal wiring, drawn by `make picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (dark green),
the configuration decoder with the shared constellation table (purple) and
the pass-through flops (blue). The red dots are the 208 clusters of spare
cells, denser at each lane input's valid flags on the east side. The five
outlined rectangles on the west edge are the SRAMs.

## Status of release 1.4

Release 1.4 is release 1.3's netlist laid out again on release 1.3's
outline, pins, unit areas, flow and margins, with spare cells for
metal-only changes, decap in the row gaps, and a timing repair on the
routed wires. The spares stand in 208 clusters of 25 cells, sized from
release 1.1's change and from the change that design review finding 35
asks for, which is not made here (specification, section "Spare cells";
run record [runs/spares_1.4.rst](runs/spares_1.4.rst)). The kit's decap
cells fill the row gaps ahead of detailed routing, 2.83 nF at the typical
corner; the Metal1 fault that kept them out of release 1.3 does not occur
on this layout (run record [runs/decap_1.4.rst](runs/decap_1.4.rst)). After
detailed routing, the flow reads its own extraction scaled to the
sign-off's corners and repairs what falls short, because the sign-off read
the decoder's table read into lane 0 0.44 ns below the flow (run record
[runs/layout_1.4.rst](runs/layout_1.4.rst)). Whole sign-off run 58 (`make
signoff SIGNOFF_ARGS=--record`, `THREADS` = 8, commit `460f923`) ended
`SIGNOFF PASS esno: 30 passed`, with the locked testbench passing bit for
bit, and the figures below come from it. Release run 59 (`make signoff
SIGNOFF_ARGS=--release`, a clean clone of commit `90aec8d` with an empty
build folder) ended `SIGNOFF PASS esno: 31 passed` with the locked limits
and the recorded figures matched, and every project check after it passed
(route, floorplan and spares, pin, equivalence, scan shift, four-state,
view timing, accuracy and FIFO proofs). The lane stays above its size bar,
which is listed as open.

| target | required | measured (release 1.4) | run |
|---|---|---|---|
| lane size | at most 30,000 cells and 0.47 mm2 of standard cells | 50,376 cells and 0.740 mm2 (lane 1; lane 0 50,291 and 0.739): **open**, `lane_size` in `signoff/pending` | block synthesis of release 1.3's RTL, commit `8abfa17`; `runs/lane_1.3.rst` |
| function | locked testbench bit for bit | 16 of 16 items | run 58 |
| spare cells | each unit holds its share of release 1.1's change and the finding-35 change twice over, every cell near a spare of each kind | 208 clusters, 5,200 cells, every need met; no cell more than 219.5 um from a spare of each master (limit 250) | `make check-floorplan`; `runs/spares_1.4.rst` |
| decap | wherever the kit's rules hold | 69,456 `decap_8` and 20,302 `decap_4`, 88.3% of the free row area, 2.83 nF; DRC clean | run 58; `runs/decap_1.4.rst` |
| Es/No at the operating points | 8 of 8 records valid, mean within 0.5 dB up to 20 dB, at 2.02 and 2.08 samples per symbol too | every row met, lowest 19.60 dB; no pending row | [doc/accuracy.rst](doc/accuracy.rst), `make accuracy` |
| throughput | `bench_lane_msps` at least 150 | 150.02 | run 58 |
| setup, `clk_smp` at slow | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.060 ns (+0.212 in release 1.3) | run 58 |
| hold, fast corner | 50 ps uncertainty | +0.079 ns (+0.081) | run 58 |
| outline | release 1.3's, 62% starting utilization | 1,510.88 by 3,021.32 um (4.56 mm2), 62.3% starting, 65.7% placed (64.3% without spares) | run 58; `make check-floorplan` |
| pins | release 1.3's, every pin at its released place | 444 of 444, every shape equal to release 1.3's LEF | `make check-pins` |
| unit areas | at most 1% of each unit's cell area outside its area | worst 0.75% (result FIFO) | `make check-floorplan` |
| IR drop | 3% per rail | VDD 0.30%, VSS 0.14% | run 58 |
| DRC, LVS, antennas | clean | clean (kit deck), 0 router violations | run 58 |
| power | reported, against 169.5 mW in release 1.3 | 170.1 mW at the typical corner on the workload | run 58 |
| coverage, mutants | sign-off bars | 98.8% lines, 98.3% branches; 86.7% and 85.0% of mutants killed | run 58 |
| hand-off views | every port met, none more than 0.1 ns optimistic against the flat sign-off | `make view-timing` passes both modes at both corners; no port more than 0.004 ns optimistic | run 59 |
| equivalence | netlists equal to the RTL | synthesized netlist proved against the RTL, layout netlist against the synthesized one, spares in it | run 58 `equiv`, `rtl`; `make equivalence` |
| size | about 105,000 cells | 133,763 synthesized cells at two lanes, 156,875 placed with 5,200 spares, 2.53 mm2 of cells, 7.62 m of wire | run 58 |

## Releases

Release 1.4 is commit `90aec8d` (release run 59), release 1.3 is commit
`8abfa17` (`git checkout 8abfa17 && make signoff` rebuilds it), release 1.2
is `0b7df74`, release 1.1 `4077481` and release 1.0 `d1be3ba`. Their
history is in [runs/releases.rst](runs/releases.rst).

## Open items

* The lane takes 50,376 cells and 0.740 mm2 of standard cells against its
  bar of 30,000 cells and 0.47 mm2 (`lane_size` in `signoff/pending`).
  Three attempts (copies and buffers of state, shared arithmetic in the
  stages, the moment path's products and record register) leave the
  datapath that runs at one sample per cycle, about 33,000 cells, above
  it (run record "Lane size of release 1.3").
* An idle carrier slot lets `step` drift to its clamp, and a carrier that
  then appears does not pull in for many records (design review, finding
  35). Keep empty slots disabled. Release 1.4 carries the spares for the
  metal-only change that fixes it, which is not made yet.
* Setup slack is +0.060 ns, against +0.212 ns in release 1.3, on the
  decoder's table read into lane 0, about 1.3 mm long. The repair on the
  routed wires aims at 0.15 ns on the flow's extraction, which still reads
  0.08 ns above the sign-off on that path.
* Lane 0's context SRAM is clocked 0.81 ns ahead of its registers, short of
  the 1.0 ns that the tree aims at; its pins keep 0.16 ns of hold at the
  fast corner (run record "Layout of release 1.4").
* The rounding of the `step` update leaves a static timing offset of 0.0033
  symbol at 200 LSB rms (design review, finding 41).
* The 20 dB APSK rows pass on the page's draws, but the estimator's own
  spread (0.12 dB for 16APSK and 0.23 dB for 32APSK over 8 records) lets
  another draw miss (run record "Timing recovery of release 1.2").
* The accuracy assumes the host's two-step timing gains (specification,
  "Timing loop gains").
* Seven mutants survive the sign-off's draw, the same seven as in release
  1.2: three are equivalent, and four are killed only by unit tests (run
  record "Function checks", section "Mutant survivors of release 1.2").
* The lockstep against release 1.2 runs outside CI, because it takes
  release 1.2's RTL from the repository's history.
* The ECO flow (`make eco-*`) was not run on release 1.4, and it places
  new cells. A metal-only change on the spares needs a session that keeps
  every cell, decap and fill in place. The floorplan check does not read
  the spares' `dont_touch`, which the DEF does not hold.
* The kit's extra rules have no result on release 1.4: two runs apart were
  killed for memory beside the whole sign-offs, and only LU.a, LU.c and
  LU.c1 ended, clean. The density rules fail on Metal2 to TopMetal2 for
  want of metal fill (Activ and Metal1 now pass with the decap), and the
  stricter antenna deck reads no marker, highest ratio 199.7 of 200 (run
  record "Further checks", section "Release 1.4").
* Still open from earlier releases: no metal fill, metastability of the
  housekeeping reset, glitch power, ATPG, timed gate-level simulation,
  reset pulse width, chip-level use of the views (integration notes,
  "What was not run").

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs and counts every step even after one fails, and ends with a line
`N passed, N failed`. Its steps (`CI_STEPS` in the `Makefile`) are the
sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the unit testbenches, the accuracy check, the result FIFO
proofs, the flow through placement, the early sign-off checks on the placed
DEF, the floorplan and scan check, the flow through detailed routing and
the GDS, the route check, the feed-point check, the equivalence proofs, the
scan shift, the four-state reset run, the hand-off views and the pin check
against release 1.3's LEF.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow of release 1.4 from its RTL up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the feed points and views, the whole sign-off (`SIGNOFF_ARGS=--record` records it in `runs/signoff.csv`), then the route, floorplan, pin, equivalence, scan, four-state, view-timing, accuracy and FIFO checks |
| `make views`, `views-commit` | the hand-off views: LEF, Liberty at the slow and fast corners from OpenROAD's extraction of the final DEF, netlist, SPEF and one SDC per mode; `views-commit` copies the LEF and Liberty into `views/` |
| `make check-pins`, `view-timing` | the built LEF against release 1.3's outline and pins, shape by shape, and the port timing of the Liberty views against the flat design |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone |
| `make unit` | the unit testbenches |
| `make lockstep` | release 1.2's RTL, taken from its commit, beside the present RTL on random streams, every port compared in every cycle |
| `make lane-breakdown` | one lane synthesized alone, counted by unit and by the purpose of its flops |
| `make accuracy` | regenerates the accuracy page from the model and checks it against the operating range and `signoff/pending` |
| `make picture` | `doc/layout.png` from the final DEF |
| `make eco-*` | the ECO flow for the next functional change on the routed database ([eco/README.rst](eco/README.rst)) |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8. The sign-off configuration reads `build/esno`, so
keep the default `BUILD` for `make signoff`. Release 1.1 rebuilds with
`git checkout 4077481 && make signoff` (release 1.0, then its ECO), release
1.0 with `git checkout d1be3ba && make signoff`.

CI on a clean clone of commit `90aec8d`, run as CI runs it (`.ci/run`,
empty `HOME`, `THREADS` = 8 beside a run of the kit's extra rules), ended
`15 passed, 0 failed` in 18 minutes.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the views' extraction and the picture, OpenSTA for view
timing, SymbiYosys with Yosys (with its slang front end) and Yices for
`make formal`, Python 3, GNU patch, and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL of releases 1.3 and 1.4, one module per file |
| `eco/` | the ECO flow's make rules and what a change must supply |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy script |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`); they source the sign-off command's SDC procedures, so use the written-back SDC of `make views` outside this project |
| `flow/` | the flow's settings, its hooks, the unit areas, the spare plan, the views' extraction and the ECO session |
| `scripts/` | the floorplan, pin and view-timing checks with their flat port timing, the feed-point writer, the generators of the ROM tables, the netlist copier for the proofs, the ECO's cone tracer and frozen-exception writer |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `views/`, `views/1.3/`, `views/1.2/`, `views/1.1/` | the LEF and Liberty views of releases 1.4, 1.3, 1.2 and 1.1 |
| `doc/` | specification, interface, design review, integration notes, accuracy page |
| `runs/` | the run table, the release history and a record of each run that decided something |
