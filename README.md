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

The picture shows the routed block of release 1.7 (1,511 um by 3,021 um)
without its signal wiring, drawn by `make picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (dark green),
the configuration decoder with the shared constellation table (purple) and
the pass-through flops (blue). The red dots are the 208 clusters of spare
cells. The five outlined rectangles on the west edge are the SRAMs.

## Status of release 1.7

Release 1.7 is a new layout of RTL that holds four corrections (run records
[runs/release_1.6.rst](runs/release_1.6.rst) and
[runs/release_1.7.rst](runs/release_1.7.rst)):

* design review finding 35: a carrier slot enabled from disabled starts its
  next block from the reset state (specification, "Context valid flags");
* finding 50: each symbol is ring-decided and folded with its own block's
  constellation entry, also when the carrier's next block starts under
  another constellation (specification, "Carrier recovery");
* finding 51: each side of the result FIFO is cleared at once only by its
  own domain's reset, and flushed on its own clock while a synchronizer
  shows the other domain's reset (interface, "Resets");
* finding 52: the result FIFO writes each entry one clock after taking it, through a
  clock gate whose enable is a select flop that a reset can only clear, so a
  sample reset falling close to a `clk_smp` edge overwrites no entry that
  the report unit can still take (specification, "Clock gating").

Whole sign-off run 77 (`--record`, commit `c07aa8b`) ends **SIGNOFF PASS esno**, 30 passed, its figures recorded in `runs/signoff.csv`.
The outline, pins, spare plan, flow and margins are release 1.4's, and the
bands are held at release 1.3's edges.

| target | required | measured (release 1.7) | run |
|---|---|---|---|
| function | bench, 12 runs | 12 of 12 on the locked case files in `tests/cases` (16 of 16 items) | run 77 |
| finding 35 | a restarted slot pulls in like a fresh one | `step` run's second part passes | run 77 |
| finding 50 | each symbol with its own block's entry | carrier stage unit test and the end of the `config` run pass; both failed on release 1.5's carrier stage | `make unit`; run 77 |
| findings 51 and 52 | no register of a running domain cleared at an unrelated moment, and no entry that the other domain reads loaded through an enable that a reset can raise | `make reset-domains`: 0 of 1,605 storage cells offend, and 32 entry fields checked for their load enables (release 1.6's RTL fails on both fields of all 16 entries); FIFO proofs pass | `make reset-domains`, `make formal` |
| setup, `clk_smp` at slow | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.434 ns, lane 0's `u_input.delay_valid[8]` to `u_timing.interpolator.mu_delay[1][9]` | run 77 |
| hold, fast corner | 50 ps uncertainty | +0.101 ns, `wb_in[0]` to `u_wb_pipe/west[0]` | run 77 |
| equivalence | final netlist equal to the RTL | sign-off `equiv` (19,258 registers proved) and `rtl` (17,332 proved, the rest over 64 random runs of 20,000 cycles) pass; project proofs EQUIVALENT | run 77; `make equivalence` |
| DRC, LVS, antennas | clean | clean (kit deck, 590 rules), 0 router violations | run 77 |
| power, IR drop | reported, 3% | 173.1 mW on the workload run; 0.25% (VDD) and 0.13% (VSS) | run 77 |
| size | about 105,000 cells | 133,727 cells after synthesis, 2.556 mm2 of cells | run 77 |
| accuracy | mean of 8 records within 0.5 dB from QPSK 0 dB, 8PSK 5 dB, 16APSK 9 dB and 32APSK 12 dB up to 20 dB, noise as the matched filter leaves it | every row of the page; 60 of 60 draws at each low end, worst 0.21 dB; 32APSK at 20 dB 217 of 220 draws; the unlocked QPSK row at 4 dB reads locked in its last record, the loop having pulled in onto the offset: **open** (`accuracy`) | `make accuracy`; `runs/accuracy_1.6.rst` |
| lane size | at most 30,000 cells and 0.47 mm2 | 50,376 cells and 0.740 mm2 in release 1.3's synthesis; 50,210 and 50,198 cells in release 1.7's: **open** (`lane_size`) | `runs/lane_1.3.rst`; `build/esno/synth_cells.txt` |

## Releases

Release 1.7 is the code of commit `c07aa8b`, signed off by whole sign-off
run 77 and by release run 78 (`--release` from a clean clone of `c23ebfd`,
the same code), whose 16 recorded figures equal run 77's. Release 1.6 is
the code of commit `61830fb` (whole sign-off run 75, no release run). Release 1.5 is commit `d107fa8`, the
metal-only ECO of release 1.4 (release run 63). Its flow (`eco/`,
`scripts/eco_*`, `tools/eco_*.mk` and `signoff/esno_eco.toml`) stays in the
tree but runs only at that commit: `git checkout d107fa8 && make
eco-signoff`, since its patches apply to release 1.4's RTL. Release 1.4 is
commit `90aec8d` (release run 59), release 1.3 is commit `8abfa17`, release
1.2 is `0b7df74`, release 1.1 `4077481` and release 1.0 `d1be3ba`; each
rebuilds with `git checkout COMMIT && make signoff`. Their history is in
[runs/releases.rst](runs/releases.rst).

## Open items

* The lane takes about 50,000 cells against its bar of 30,000 cells and
  0.47 mm2 (`lane_size` in `signoff/pending`). Three attempts (copies and
  buffers of state, shared arithmetic in the stages, the moment path's
  products and record register) leave the datapath that runs at one sample
  per cycle, about 33,000 cells, above it (run record "Lane size of release
  1.3").
* `make lockstep` fails from finding 35 on: release 1.2 keeps a re-enabled
  slot's state, so its random streams read differently (seed 1 at `clk_hk`
  cycle 693). It passes on release 1.4's RTL and runs outside CI.
* Lane 0's context SRAM is clocked 0.822 ns and its moment SRAM 0.924 ns
  ahead of their registers, and lane 1's 0.956 and 0.972 ns, short of the
  1.0 ns that the tree aims at. Their pins keep at least 0.066 ns of hold at
  the slow corner and 0.068 ns at the fast corner (route check of run 77).
* `make reset-domains` follows load enables only into storage that the
  other clock domain reads. The result FIFO's held copy of the entry taken
  loads through an enable that a reset can raise, and only the entry
  written from it in the next cycle, which a reset leaves unpublished,
  reads it. That rests on the FIFO proofs and on reasoning, and the proofs
  clear every flop of a reset at one moment (run record "Release 1.7").
* The rounding of the `step` update leaves a static timing offset of 0.0033
  symbol at 200 LSB rms (design review, finding 41).
* At 20 dB the estimator's own spread leaves the mean of 8 records within
  0.5 dB in 220 of 220 draws for 16APSK (deviation 0.12 dB) and in 217 of
  220 for 32APSK (deviation 0.19 dB, lowest 19.47 dB) (integration notes,
  "Estimates").
* The accuracy assumes the host's two-step timing gains (specification,
  "Timing loop gains").
* Seven mutants survive the sign-off's draw: three are equivalent, and four
  are killed only by unit tests (run record "Function checks", section
  "Mutant survivors of release 1.2").
* The kit's extra rules and the stricter antenna deck were not run on
  release 1.6 or 1.7; on release 1.5 both read no marker. The density rules fail on
  Metal2 to TopMetal2 for want of metal fill (run record "Further
  checks").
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
`mutants`) on the case files in `tests/cases`, the unit testbenches, the accuracy
check, the result FIFO proofs, the reset-domain check, the flow through
placement, the early sign-off checks on the placed DEF, the floorplan and
scan check, the flow through detailed routing and the GDS, the route check,
the feed-point check, the equivalence proofs, the scan shift, the
four-state reset run, the hand-off views and the pin check against release
1.6's LEF.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow from the RTL up to that stage; each stage reruns only when the content of its inputs changes |
| `make cases` | the bench's cases from the model into `build/cases`; fails where any generated file differs from its copy in `tests/cases` |
| `make signoff` | the feed points and views, the whole sign-off (`SIGNOFF_ARGS=--record` records it in `runs/signoff.csv`), then the route, floorplan, pin, equivalence, scan, four-state, view-timing, accuracy, FIFO and reset-domain checks |
| `make views`, `views-commit` | the hand-off views: LEF, Liberty at the slow and fast corners from OpenROAD's extraction of the final DEF, netlist, SPEF and one SDC per mode; `views-commit` copies the LEF and Liberty into `views/` |
| `make check-pins`, `view-timing` | the built LEF against release 1.5's outline and pins, shape by shape, and the port timing of the Liberty views against the flat design |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone |
| `make unit` | the unit testbenches |
| `make reset-domains` | every register of the RTL, read flat, against its clock and the resets that clear it at once; fails where a register takes data from one that a reset clears at once without clearing it too, other than through a listed synchronizer |
| `make lockstep` | release 1.2's RTL, taken from its commit, beside the present RTL on random streams, every port compared in every cycle |
| `make lane-breakdown` | one lane synthesized alone, counted by unit and by the purpose of its flops |
| `make accuracy` | regenerates the accuracy page from the model and checks it against the operating range and `signoff/pending` |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8. The sign-off configuration reads `build/esno`, so
keep the default `BUILD` for `make signoff`. Release 1.1 rebuilds with
`git checkout 4077481 && make signoff` (release 1.0, then its ECO), release
1.0 with `git checkout d1be3ba && make signoff`.

CI of the previous landed stop passed in 1,053 s. `.ci/run` on a clean
clone of commit `c23ebfd` (the code of release 1.7) with an empty `HOME`
ended `16 passed, 0 failed` in 1,155 s, beside release run 78.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the views' extraction and the picture, OpenSTA for view
timing, SymbiYosys with Yosys (with its slang front end) and Yices for
`make formal`, Python 3, GNU patch, and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `eco/` | release 1.5's ECO flow and its patches, which run at commit `d107fa8` |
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
