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

The picture shows the routed block of release 1.5 (1,511 um by 3,021 um)
without its signal wiring, drawn by `make eco-picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (dark green),
the configuration decoder with the shared constellation table (purple) and
the pass-through flops (blue). The red dots are the 182 spare cells that
release 1.5 connects, at each lane input's valid flags and in each context
control; the free spares are not drawn. The five outlined rectangles on the
west edge are the SRAMs.

## Status of release 1.5

Release 1.5 makes design review finding 35 as a metal-only change of
release 1.4: a carrier slot enabled from disabled starts its next block
from the reset state, while a mode word that leaves it enabled keeps the
state (specification in the patched copy, section "Context valid flags").
Release 1.4's RTL, scripts and database stay as they are; the change's RTL,
specification, model and bench are patches in `eco/`, and the layout is
release 1.4's routed database with 182 spare cells connected and only
Metal1 to Metal4 and Via1 to Via3 changed (run records
[runs/eco_1.5.rst](runs/eco_1.5.rst) and
[runs/function_1.5.rst](runs/function_1.5.rst)). Whole sign-off run 62 of
`signoff/esno_eco.toml` (`--record`, commit `e94d526`, the ECO layout of
`c3b3311`) ends **SIGNOFF PASS esno_eco**, 31 passed. Its `files.synth` is
the change's synthesis as a patch on release 1.4's (`make
eco-synth-patched`); against the plain resynthesis, runs 60 and 61 had left
three multiplier registers undecided in `equiv`.
Release run 63, `make signoff SIGNOFF_ARGS=--release` on a clean clone of
commit `d107fa8`, rebuilt release 1.4 and the ECO (the same final DEFs)
and ended **SIGNOFF PASS esno** (31 passed) and **SIGNOFF PASS esno_eco**
(32 passed, the record compared), every project check after each passing;
`signoff lock` passes. Release 1.5 is signed off at commit `d107fa8`.

| target | required | measured (release 1.5) | run |
|---|---|---|---|
| finding 35 | a restarted slot pulls in like a fresh one | `step` run's second part passes: records equal to a fresh slot's, locked from record 12 (2.02) and 8 (2.08) of 256 symbols; release 1.4's RTL fails it | run 62 bench; `runs/function_1.5.rst` |
| function | patched bench, 12 runs | 16 of 16 items | run 62 |
| metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; 584 nets rerouted; Via4 to TopMetal2 unchanged (`frozen` 10 of 10) | run 62; `make eco-frozen-check` |
| masks | fewest the change needs | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | `runs/eco_1.5.rst` |
| spares | nearest of each function, one share left | 182 used (lane 0 89, lane 1 93); every unit keeps one share | `make eco-check-floorplan` |
| equivalence | ECO netlist equal to the patched RTL | sign-off `equiv` 6 of 6 (19,187 registers) and `rtl` 7 of 7; project proof chain EQUIVALENT | run 62; `make eco-equivalence` |
| setup, `clk_smp` at slow | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.061 ns (release 1.4: +0.060), `u_cfg_decode/read_index[0]` to lane 0's `carrier_table[68]`; through a spare +0.358 ns | run 62; `make eco-paths` |
| hold, fast corner | 50 ps uncertainty | +0.079 ns (+0.079), `wb_out[109]` to `wb_out[97]` (scan data pin); through a spare +0.284 ns | run 62; `make eco-paths` |
| untouched paths | no worse than release 1.4 | 4,093 setup and 236 hold endpoints off the traced paths lose up to 7.3 and 3.9 ps (coupling to the new wires): **open** (`eco_untouched_paths`) | `make eco-compare-timing` on runs 62 and 63 |
| pins | release 1.4's abstract | every shape equal | `make eco-check-pins` |
| DRC, LVS, antennas | clean | clean (kit deck), 0 router violations; extra rules 862 rules and stricter antenna deck without a marker, each run alone | run 62; `runs/eco_1.5.rst` |
| power, IR drop | reported, 3% | 170.1 mW; 0.30% | run 62 |
| accuracy | mean of 8 records within 0.5 dB from QPSK 0 dB, 8PSK 5 dB, 16APSK 9 dB and 32APSK 12 dB up to 20 dB, noise as the matched filter leaves it | every row of the page; 60 of 60 draws at each low end, worst 0.21 dB; 32APSK at 20 dB 217 of 220 draws; the unlocked QPSK row at 4 dB reads locked in its last record, the loop having pulled in onto the offset: **open** (`accuracy`) | `make accuracy` (471 s at 3 jobs); `runs/accuracy_1.6.rst` |
| lane size | at most 30,000 cells and 0.47 mm2 | 50,376 cells and 0.740 mm2: **open** (`lane_size`) | `runs/lane_1.3.rst` |

Release 1.4 (commit `90aec8d`, SIGNOFF PASS in release run 59) stays
buildable: `git checkout 90aec8d && make signoff`.

## Releases

Release 1.5 is commit `d107fa8` (the ECO of release 1.4, release run 63).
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
* Release 1.5: the ECO session's own timing on release 1.4's sign-off
  extraction was not written (the edit needed no timing fix; the sign-off
  timed the layout). The review's wording points on the new specification
  section and the interface description are not yet applied (run record
  "Release 1.5: finding 35 as a metal-only ECO").
* Release 1.5 against release 1.4 on paths that the change did not touch:
  the new wires couple to 5,192 nets, 129 clock nets among them, and with
  all of those counted as touched, 4,093 setup and 236 hold endpoints still
  lose up to 7.3 and 3.9 ps (least slack 0.656 and 0.102 ns) on paths that
  the trace finds untouched (`eco_untouched_paths` in `signoff/pending`;
  `make eco-compare-timing`, run record section "Paths that the change did
  not touch").
* Release 1.4 and earlier: an idle carrier slot lets `step` drift to its
  clamp (design review, finding 35); keep empty slots disabled there.
* Setup slack is +0.060 ns, against +0.212 ns in release 1.3, on the
  decoder's table read into lane 0, about 1.3 mm long. The repair on the
  routed wires aims at 0.15 ns on the flow's extraction, which still reads
  0.08 ns above the sign-off on that path.
* Lane 0's context SRAM is clocked 0.81 ns ahead of its registers, short of
  the 1.0 ns that the tree aims at; its pins keep 0.16 ns of hold at the
  fast corner (run record "Layout of release 1.4").
* The rounding of the `step` update leaves a static timing offset of 0.0033
  symbol at 200 LSB rms (design review, finding 41).
* At 20 dB the estimator's own spread leaves the mean of 8 records within
  0.5 dB in 220 of 220 draws for 16APSK (deviation 0.12 dB) and in 217 of
  220 for 32APSK (deviation 0.19 dB, lowest 19.47 dB) (integration notes,
  "Estimates").
* The accuracy assumes the host's two-step timing gains (specification,
  "Timing loop gains").
* Seven mutants survive the sign-off's draw, the same seven as in release
  1.2: three are equivalent, and four are killed only by unit tests (run
  record "Function checks", section "Mutant survivors of release 1.2").
* The lockstep against release 1.2 runs outside CI, because it takes
  release 1.2's RTL from the repository's history.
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
against release 1.3's LEF. For release 1.5 it adds the ECO configuration's
`lock`, `design` and `bench` (with finding 35's case), the patched unit
tests, the ECO layout and its GDS, its route check, the sign-off's frozen
check, its views and the pin check against release 1.4's LEF. The ECO's
equivalence proofs, scan shift and four-state run stay outside CI, in
`make signoff`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow of release 1.4 from its RTL up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the feed points and views, the whole sign-off (`SIGNOFF_ARGS=--record` records it in `runs/signoff.csv`), then the route, floorplan, pin, equivalence, scan, four-state, view-timing, accuracy and FIFO checks; then the same for the ECO of release 1.5 (`make eco-signoff`) |
| `make views`, `views-commit` | the hand-off views: LEF, Liberty at the slow and fast corners from OpenROAD's extraction of the final DEF, netlist, SPEF and one SDC per mode; `views-commit` copies the LEF and Liberty into `views/` |
| `make check-pins`, `view-timing` | the built LEF against release 1.3's outline and pins, shape by shape, and the port timing of the Liberty views against the flat design |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone |
| `make unit` | the unit testbenches |
| `make reset-domains` | every register of the RTL, read flat, against its clock and the resets that clear it at once; fails where a register takes data from one that a reset clears at once without clearing it too, other than through a listed synchronizer |
| `make lockstep` | release 1.2's RTL, taken from its commit, beside the present RTL on random streams, every port compared in every cycle |
| `make lane-breakdown` | one lane synthesized alone, counted by unit and by the purpose of its flops |
| `make accuracy` | regenerates the accuracy page from the model and checks it against the operating range and `signoff/pending` |
| `make picture` | `doc/layout.png` from the final DEF |
| `make eco-*` | the metal-only ECO of release 1.5 on release 1.4's routed database ([eco/README.rst](eco/README.rst)) |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8. The sign-off configuration reads `build/esno`, so
keep the default `BUILD` for `make signoff`. Release 1.1 rebuilds with
`git checkout 4077481 && make signoff` (release 1.0, then its ECO), release
1.0 with `git checkout d1be3ba && make signoff`.

CI of the previous landed stop (commit `9e44eb2`, the same CI steps) passed
in 1,561 s, 26 minutes. `.ci/run` on a clean clone of commit `0391357`
with a fresh `HOME` ended `22 passed, 0 failed` in about 33 minutes of
wall time, over the 30 that CI should take; the ECO's frozen check (about
10 minutes) is the longest ECO step.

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
