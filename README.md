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
range, because a lane takes about 50,500 cells and three lanes would pass
what one sign-off level takes (specification, section "Size and lane
count").

![layout](doc/layout.png)

The picture shows the routed block of release 1.3 (1,511 um by 3,021 um)
without its signal wiring, drawn by `make picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (red), the
configuration decoder with the shared constellation table (purple) and the
pass-through flops (blue). The five outlined rectangles on the west edge are
the SRAMs.

## Status of release 1.3

Release 1.3 recovers part of the lane's size with release 1.2's function
and every port latency held. The lanes share one constellation table, the
context control stages its restored words as the load state, the moment
stage has one accumulator and squares by halves, its record register is
folded into the record queue, and the timing stage updates its banks with
one set of adders (run record [runs/lane_1.3.rst](runs/lane_1.3.rst)). The
block is laid out on a new outline derived from the smaller netlist, with
each unit held in an area drawn before placement (run record
[runs/layout_1.3.rst](runs/layout_1.3.rst)). Whole sign-off run 53
(`make signoff SIGNOFF_ARGS=--record`, `THREADS` = 8, commit `c1893d9`)
ended `SIGNOFF PASS esno: 30 passed`, with the locked testbench passing bit
for bit. The figures below come from that run. Release run 54 (`make signoff SIGNOFF_ARGS=--release`, a clean clone of
commit `8abfa17` with an empty build folder) ended `SIGNOFF PASS esno: 31
passed` with the locked limits and the recorded figures matched, and every
project check after it passed (route, floorplan, pin, equivalence, scan
shift, four-state, view timing, accuracy and FIFO proofs). The lane stays
above its size bar, which is listed as open.

| target | required | measured (release 1.3) | run |
|---|---|---|---|
| lane size | at most 30,000 cells and 0.47 mm2 of standard cells | about 50,300 cells and 0.740 mm2 (58,257 and 0.873 in release 1.2): **open**, `lane_size` in `signoff/pending` | synthesis of commit `c1893d9`; `runs/lane_1.3.rst` |
| function of release 1.2 | locked testbench bit for bit | 16 of 16 items; lockstep against release 1.2's RTL on 5 seeds | run 53; `make lockstep` |
| Es/No at the operating points | 8 of 8 records valid, mean within 0.5 dB up to 20 dB, at 2.02 and 2.08 samples per symbol too | every row met, lowest 19.60 dB; no pending row | [doc/accuracy.rst](doc/accuracy.rst), `make accuracy` |
| throughput | `bench_lane_msps` at least 150 | 150.02 | run 53 |
| setup, `clk_smp` at slow | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.212 ns | run 53 |
| hold, fast corner | 50 ps uncertainty | +0.081 ns; inputs +0.088 ns (`chan_data`), +0.110 ns (`wb_in`) | run 53; `flow/port_hold.tcl` |
| outline | 2:1 at 62% starting utilization, within 4.8 mm2 | 1,510.88 by 3,021.32 um (4.56 mm2), 62.3% starting, 64.3% placed | run 53; `make check-floorplan` |
| pins | release 1.2's names, directions, layers, edges and order | 444 of 444, every edge in release 1.2's order | `make check-pins` |
| unit areas | at most 1% of each unit's cell area outside its area | worst 0.59% (result FIFO) | `make check-floorplan` |
| IR drop | 3% per rail | VDD 0.19%, VSS 0.11% | run 53 |
| DRC, LVS, antennas | clean | clean (kit deck), 0 router violations | run 53 |
| power | reported, against 174.4 mW in release 1.2 | 169.5 mW at the typical corner on the workload | run 53 |
| coverage, mutants | sign-off bars | 98.8% lines, 98.3% branches; 86.7% and 85.0% of mutants killed | run 53 |
| hand-off views | every port met, none more than 0.1 ns optimistic against the flat sign-off | `make view-timing` passes both modes at both corners; no input more than 0.004 ns optimistic | run 54 |
| equivalence | netlists equal to the RTL | synthesized netlist proved against the RTL, layout netlist against the synthesized one | run 53 `equiv`, `rtl`; `make equivalence` |
| size | about 105,000 cells | 133,763 cells at two lanes (144,214 in release 1.2), 2.47 mm2 of cells, 7.59 m of wire | run 53 |

## Releases

Release 1.3 is commit `8abfa17` (release run 54), release 1.2 is commit `0b7df74`
(`git checkout 0b7df74 && make signoff` rebuilds it), release 1.1 is
`4077481` and release 1.0 `d1be3ba`. Their history is in
[runs/releases.rst](runs/releases.rst).

## Open items

* The lane takes about 50,500 cells and 0.741 mm2 of standard cells against
  its bar of 30,000 cells and 0.47 mm2 (`lane_size` in `signoff/pending`).
  Three attempts (copies and buffers of state, shared arithmetic in the
  stages, the moment path's products and record register) leave the
  datapath that runs at one sample per cycle, about 33,000 cells, above
  it (run record "Lane size of release 1.3").
* An idle carrier slot lets `step` drift to its clamp, and a carrier that
  then appears does not pull in for many records (design review, finding
  35). Keep empty slots disabled.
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
* The ECO flow (`make eco-*`) was not run on release 1.3's layout.
* Still open from earlier releases: no fill, metastability of the
  housekeeping reset, glitch power, ATPG, timed gate-level simulation,
  reset pulse width, the kit's extra and density rules, the stricter
  antenna deck on 1.3, chip-level use of the views (integration notes,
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
against release 1.2's LEF.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow of release 1.3 from its RTL up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the feed points and views, the whole sign-off (`SIGNOFF_ARGS=--record` records it in `runs/signoff.csv`), then the route, floorplan, pin, equivalence, scan, four-state, view-timing, accuracy and FIFO checks |
| `make views`, `views-commit` | the hand-off views: LEF, Liberty at the slow and fast corners from OpenROAD's extraction of the final DEF, netlist, SPEF and one SDC per mode; `views-commit` copies the LEF and Liberty into `views/` |
| `make check-pins`, `view-timing` | the built LEF against release 1.2's pin names, layers, edges and order, and the port timing of the Liberty views against the flat design |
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

CI on a clean clone of commit `8abfa17`, run as CI runs it (`.ci/run`,
empty `HOME`, `THREADS` = 6 beside the release run), ended `15 passed, 0
failed` in about 19 minutes.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the views' extraction and the picture, OpenSTA for view
timing, SymbiYosys with Yosys (with its slang front end) and Yices for
`make formal`, Python 3, GNU patch, and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.3, one module per file |
| `eco/` | the ECO flow's make rules and what a change must supply |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy script |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`); they source the sign-off command's SDC procedures, so use the written-back SDC of `make views` outside this project |
| `flow/` | the flow's settings, its hooks, the unit areas, the views' extraction and the ECO session |
| `scripts/` | the floorplan, pin and view-timing checks, the feed-point writer, the generators of the ROM tables, the netlist copier for the proofs, the ECO's cone tracer and frozen-exception writer |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `views/`, `views/1.2/`, `views/1.1/` | the LEF and Liberty views of releases 1.3, 1.2 and 1.1 |
| `doc/` | specification, interface, design review, integration notes, accuracy page |
| `runs/` | the run table, the release history and a record of each run that decided something |
