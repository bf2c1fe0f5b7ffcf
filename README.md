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
range, because four lanes gave 248,029 cells (specification, section "Size
and lane count").

![layout](doc/layout.png)

The picture shows the routed block of release 1.2 (1,549 um by 3,097 um)
without its signal wiring, drawn by `make picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (red), the
configuration decoder (purple) and the pass-through flops (blue). The five
outlined rectangles on the west edge are the SRAMs.

## Status of release 1.2

Release 1.2 is signed off. It is built from its RTL through the whole flow
(release 1.1's ECO is rolled into the sources), with a fitted Farrow
interpolator, a first-order `mu`, the reset `step` at 2.050 samples per
symbol and the host's two-step timing gains (run record
[runs/timing_1.2.rst](runs/timing_1.2.rst)). Release run 43 (`make signoff
SIGNOFF_ARGS=--release`, `THREADS` = 8, a clean clone of commit `0b7df74`
with an empty build folder) ended `SIGNOFF PASS esno: 31 passed`, with the
locked limits compared and the figures equal to those recorded in
`runs/signoff.csv`, and every project check after it passed (route,
floorplan, pin, equivalence, scan shift, four-state, view timing, accuracy
and FIFO proofs). The figures below come from that run and from whole
sign-off run 41 (`--record`, commit `05a43bd`), which gave the same
figures on the same layout. No row is pending.

| target | required | measured (release 1.2) | run |
|---|---|---|---|
| Es/No at the operating points | 8 of 8 records valid, mean within 0.5 dB, QPSK 0, 8PSK 5, 16APSK 9, 32APSK 12 up to 20 dB, at 2.02 and 2.08 samples per symbol too | every row met, lowest 19.60 dB at 20 dB (16APSK, 2.02); no pending row | [doc/accuracy.rst](doc/accuracy.rst), `make accuracy` |
| lock bit | set in 8 of 8 records where the loop holds | from QPSK 3.5, 8PSK 10.5, 16APSK 13.0, 32APSK 15.0 dB | `model/accuracy.py --lock-sweep` |
| setup, `clk_smp` at slow | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns | sign-off runs 41 and 43 |
| hold, fast corner | 50 ps uncertainty | +0.024 ns (slow +0.177 ns) | sign-off runs 41 and 43 |
| outline and pins | release 1.1's outline, pin names, layers and positions | 444 of 444 pins equal to `views/1.1/esno.lef` | `make check-pins` |
| starting utilization | 62% | 63.5% (floorplan check: within 2 points) | `make check-floorplan` |
| IR drop | 3% per rail | VDD 0.22%, VSS 0.14% | sign-off runs 41 and 43 |
| DRC, LVS, antennas | clean | clean (kit deck), 0 router violations; stricter antenna deck: no marker | sign-off runs 41 and 43; `runs/decks.rst` |
| power | reported | 174.4 mW at the typical corner | sign-off runs 41 and 43 |
| coverage, mutants | sign-off bars | 98.6% lines, 98.1% branches; 86.7% and 85.0% of mutants killed | sign-off runs 41 and 43 |
| hand-off views | every port met, none more than 0.1 ns optimistic against the flat sign-off | `make view-timing` passes both modes at both corners; no input more than 0.014 ns optimistic | runs 41 and 43 |
| equivalence | netlists equal to the RTL | synthesized netlist proved against the RTL, layout netlist against the synthesized one | sign-off `equiv`, `rtl`; `make equivalence` |
| size | about 105,000 cells | 144,214 cells at two lanes | sign-off runs 41 and 43 |

## Releases

Release 1.2 is commit `0b7df74` (release run 43; `make signoff` builds it).
Release 1.1 is commit `4077481` (`git checkout 4077481 && make signoff`
rebuilds both 1.0 and 1.1), release 1.0 is commit `d1be3ba`. Their history
is in [runs/releases.rst](runs/releases.rst).

## Open items

* An idle carrier slot lets `step` drift to its clamp, and a carrier that
  then appears does not pull in for many records (design review, finding
  35). Keep empty slots disabled.
* The rounding of the `step` update leaves a static timing offset of 0.0033
  symbol at 200 LSB rms (design review, finding 41).
* The 20 dB APSK rows pass on the page's draws, but the estimator's own
  spread (0.12 dB for 16APSK and 0.23 dB for 32APSK over 8 records) lets
  another draw miss (run record "Timing recovery of release 1.2").
* The accuracy assumes the host's two-step timing gains (specification,
  "Timing loop gains"). One testbench run changes a timing gain in mid-stream.
* Unit areas at placement follow the netlist (`flow/unit_areas.mk`), so a
  later netlist must draw them again.
* Seven mutants survive the sign-off's draw. Three are equivalent, and four
  are killed only by unit tests: the two queue mutants and the
  `carrier_pending` mutant have no effect that whole blocks reach at the
  ports, and no testbench run asserts a reset in scan mode (run record
  "Function checks", section "Mutant survivors of release 1.2").
* Still open from earlier releases: no fill, metastability
  of the housekeeping reset, glitch power, ATPG, timed gate-level
  simulation, reset pulse width, the kit's extra and density rules on 1.2,
  chip-level use of the views (integration notes, "What was not run").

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
against release 1.1's LEF.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow of release 1.2 from its RTL up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the feed points and views, the whole sign-off (`SIGNOFF_ARGS=--record` records it in `runs/signoff.csv`), then the route, floorplan, pin, equivalence, scan, four-state, view-timing, accuracy and FIFO checks |
| `make views`, `views-commit` | the hand-off views: LEF, Liberty at the slow and fast corners from OpenROAD's extraction of the final DEF, netlist, SPEF and one SDC per mode; `views-commit` copies the LEF and Liberty into `views/` |
| `make check-pins`, `view-timing` | the built LEF against release 1.1's pins, and the port timing of the Liberty views against the flat design |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone |
| `make unit` | the unit testbenches |
| `make accuracy` | regenerates the accuracy page from the model and checks it against the operating range and `signoff/pending` |
| `make picture` | `doc/layout.png` from the final DEF |
| `make eco-*` | the ECO flow for the next functional change on release 1.2's routed database ([eco/README.rst](eco/README.rst)) |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8. The sign-off configuration reads `build/esno`, so
keep the default `BUILD` for `make signoff`. Release 1.1 rebuilds with
`git checkout 4077481 && make signoff` (release 1.0, then its ECO), release
1.0 with `git checkout d1be3ba && make signoff`.

CI on a clean clone of commit `0b7df74`, run as CI runs it (`.ci/run`,
empty `HOME`, `THREADS` = 6 beside the release run), ended `15 passed, 0
failed` in 1,237 s.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the views' extraction and the picture, OpenSTA for view
timing, SymbiYosys with Yosys (with its slang front end) and Yices for
`make formal`, Python 3, GNU patch, and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.2, one module per file |
| `eco/` | the ECO flow's make rules and what a change must supply |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy script |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`); they source the sign-off command's SDC procedures, so use the written-back SDC of `make views` outside this project |
| `flow/` | the flow's settings, its hooks, the unit areas, the views' extraction and the ECO session |
| `scripts/` | the floorplan, pin and view-timing checks, the feed-point writer, the generators of the ROM tables, the netlist copier for the proofs, the ECO's cone tracer and frozen-exception writer |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `views/`, `views/1.1/` | the LEF and Liberty views of release 1.2 and release 1.1 |
| `doc/` | specification, interface, design review, integration notes, accuracy page |
| `runs/` | the run table, the release history and a record of each run that decided something |
