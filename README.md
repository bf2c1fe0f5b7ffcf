# Arzamas-ESNO

Arzamas-ESNO is the multi-carrier Es/No and link-margin estimator of a
carrier-monitor ASIC, delivered as one flat hard block (`esno`) in IHP SG13G2
at 150 MHz. It synchronizes every carrier of its sync lanes blindly (cubic
Farrow interpolator with a Gardner timing loop, derotator with a vectoring
CORDIC and an APSK ring phase detector), accumulates the M2, M4 and M6
moments of each carrier's symbol magnitudes, and reports Es/No and link
margin in signed Q7.8 dB for every carrier in report packets on a 50 MHz
housekeeping stream. A 136-bit wideband bus passes through from west to east
in exactly two flop stages.

The lane count is the sizing parameter. The first synthesis at the planned
four lanes gave 248,029 cells, so the block is built with two lanes
(128 carriers at 300 Msps, five 256x64 SRAMs), the smallest count in range.
The specification's section "Size and lane count" gives the reasons.

## Release 1.0

**Release 1.0 is commit `d1be3ba`.** It holds the RTL, the constraints, the
flow, the LEF and Liberty views (`views/`, `make views` builds the rest),
the sign-off configuration with its pending list, and the records of every
run below. The release was first cut at `c5de7b7` (release run 18).
`d1be3ba` changes no RTL, constraint or layout script. It adds the carrier
loop gains 6, 7 of the APSK operation entries (a value of the mode word),
the deeper `step`, `config` and `compress` testbench runs, `make accuracy`
and `make formal`, the SRAM clock lead report of the route check, and the
records of the extra DRC, density and strict antenna runs
([runs/decks.rst](runs/decks.rst)) and of the four attempts at the Es/No
operating points ([runs/lock_rule.rst](runs/lock_rule.rst)).

The release run (run 25) built everything from an empty build folder in a
clean clone of `d1be3ba` with `make signoff SIGNOFF_ARGS=--release`
(THREADS = 8) and took 35 minutes. It ended
`SIGNOFF PASS esno: 30 passed` at the release bars, which hold its 14
figures to the record of whole run 17 (`runs/signoff.csv`, within 2%).
Every project check after it passed: the route check, both equivalence
proofs, the scan shift, the four-state runs, view timing, the accuracy check
with its listed misses, and the FIFO proofs. Its figures equal run 17's at
the precision that the sign-off prints, because the layout rebuilds
exactly. The figures below come from run 17 unless a row names another run.
Runs 18, 22, 23, 24 and 25 reproduced them
([runs/signoff.rst](runs/signoff.rst)).

**The block is not signed off against the Es/No target at the carriers'
operating points.** That target is the project's own pending row
`accuracy`, which `make accuracy` judges and the sign-off command does not
(see "Open items"). Every other target passes in the sign-off command and
the project's checks.

The commits after `d1be3ba` change no RTL, constraint or layout setting,
only comments in the flow settings and the sign-off configuration. They add
the proof of the result FIFO under each reset alone to `make formal`, state
in the interface description that results offered in the first three
`clk_smp` cycles after a housekeeping reset are dropped too, complete the
integration notes (supply, SPEF scaling for flat timing, the Es/No range,
what was not run), and correct the records.

Signed off: function (bench, coverage, mutants, gate-level simulation),
timing at three corners in both modes, electrical rules, clocks, crossings,
equivalence, placement, routing, power grid and static IR drop, antennas,
DRC of the kit's standard deck and LVS. Open: see "Open items".

![layout](doc/layout.png)

The picture shows the routed block (1,549 um by 3,097 um) without its
signal wiring, drawn by `make picture` from the final DEF of run 16. Each
standard cell is a filled box coloured by the unit it belongs to: lane 0
(green), lane 1 (yellow), the estimator (cyan), the report unit (magenta),
the result FIFO (red), the configuration decoder (purple) and the
pass-through flops (blue); dark green cells are the clock tree, the
repair and port buffers, the antenna diodes and the top-level reset and
glue. The five outlined rectangles with their instance names are the SRAMs,
on the west edge; the grey lines are the Metal5 and TopMetal1 supply straps,
and the arrows mark the edges of the main ports. Fill cells are not drawn,
and no other marker is shown. The data flow reads from north to south:
samples enter at `chan_data` at the top, pass through lane 0 and lane 1 with
their context and moment SRAMs, reach the estimator and the result FIFO,
and leave as report packets through the report unit and its SRAM at
`rpt_data` at the bottom; the pass-through bus crosses from `wb_in` to
`wb_out` between them. The placer interleaves the lanes where they meet:
part of lane 0's logic sits beside lane 1's context SRAM.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| sample clock `clk_smp`, setup at slow, 1.08 V, 125 C | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.190 ns worst slack | sign-off, run 17 |
| housekeeping clock `clk_hk` | 20 ns, 0.6 ns uncertainty | met (worst setup path is on `clk_smp`) | sign-off, run 17 |
| hold at slow and fast corners | 50 ps uncertainty | +0.242 ns slow, +0.046 ns fast | sign-off, runs 17 and 25 |
| scan shift mode | 25 MHz on both clocks | +24.1 ns setup, +0.046 ns hold | sign-off, run 17 |
| channelizer input delay | 2.7 ns | met | sign-off, run 17 |
| pass-through bus | 3.3 ns in, 3.0 ns out, exactly two flop stages | met, +2.13 ns at `wb_out` (slow); two stages in the bench | sign-off, run 25 |
| report stream | 8 ns in and out | met | sign-off, run 17 |
| throughput | one sample per cycle per lane through carrier switches | 150.02 Msps on the slowest lane | bench `workload`, run 17 |
| outline | 2:1 at 62% starting utilization, die area at most 4,800,000 um2 | 1,549.28 x 3,096.92 um (4,798,000 um2), 63.1% at the start | floorplan report, sign-off `goals`, run 16/17 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | sign-off `routing`, `grid`, run 17 |
| static IR drop | 3% per rail | 0.20% VDD, 0.14% VSS, TopMetal2 feeds every 302.4 um per net | sign-off `ir`, run 17 |
| DRC and LVS | clean, no waiver | clean; the kit's extra rules also clean, its density rules fail without fill ([runs/decks.rst](runs/decks.rst)) | sign-off, run 17; extra and density rules run apart on the same layout |
| electrical | slew, capacitance, fanout 8 | no pin over; worst slew 0.989 ns against 1.0 ns | sign-off, run 17 |
| clocks | skew, slew | port-register skew 0.105 ns, clock slew 63 ps | sign-off `clocks`, run 25 |
| clock gating | throughout | 95.1% of flops behind a gate (20,112 of 21,139) | run 16 netlist, [runs/clock_gating.rst](runs/clock_gating.rst) |
| full scan | every flop on a chain, 16 chains | 21,139 flops, 16 chains, none mixing clocks | scan shift check, run 17 |
| equivalence | final netlist equal to the RTL | synthesized and routed netlists proved | equivalence check, run 17 |
| size | about 105,000 cells, nine SRAMs at 4 lanes | 144,173 cells, five SRAMs at 2 lanes; see "Size" | synthesis, run 17 |
| power | reported on the workload | 171.9 mW at the typical corner | sign-off `power`, run 17 |
| coverage | 90% of lines and branches | 98.6% lines, 98.1% branches | sign-off, run 25 |
| mutants | as the sign-off bars | 28 of 30 and 17 of 20 killed, pass | sign-off, runs 22 to 25 |
| Es/No valid at operating points | 8 of 8 records from QPSK 0 dB, 8PSK 5, 16APSK 9, 32APSK 12 dB | from QPSK 4 dB, 8PSK 11 (7 of 8 at 12), 16APSK 13, 32APSK 15; open, listed as `accuracy` | [doc/accuracy.rst](doc/accuracy.rst), `make accuracy` |

## Size

The specification estimates about 105,000 cells. Synthesis gives 144,173
at two lanes, the smallest lane count in range; each lane takes about
57,800 cells (57,558 and 58,080) against the plan's 25,000. The synthesis
report ([runs/synthesis.rst](runs/synthesis.rst)) gives the cause: about
8,000 flops a lane (0.39 mm2) for the per-carrier context and the pipeline,
and about 16,000 AND-OR cells (`a22oi`, `o21ai`) a lane that read the
register arrays. The sign-off's size check passes against its ceiling of
twice the estimate. Area recovery in the lane is later work.

## Open items

* Es/No at the carriers' operating points (pending row `accuracy`, checked
  by `make accuracy`): valid estimates start at QPSK 4 dB, 8PSK 11 dB
  (one record of 8 lost at 12 dB), 16APSK 13 dB and 32APSK 15 dB, against
  targets of 0, 5, 9 and 12 dB, and 21 rows of the accuracy page miss.
  Four attempts are recorded in [runs/lock_rule.rst](runs/lock_rule.rst):
  the long lock average in the RTL, loop gains within the mode word (which
  moved the APSK entries to 6, 7 and gained 1 dB there), a model of a
  narrower loop with a record-wide lock metric (about 2 dB more, every
  target still missed), and a model of a soft, magnitude-weighted detector
  with a record-wide coherence test. The last reached QPSK at 0 dB, but
  unlocked QPSK carriers then read valid too, and it missed the other three
  targets because a loop narrow enough to hold there does not pull in
  within a record. A blind lock test at 8PSK 5 dB needs 26,381 symbols,
  more than a record holds, even with the carrier phase held exactly
  (specification, section "Lock state"). Reaching the other targets needs
  a new carrier stage with its own frequency acquisition. The moments alone
  read right down to QPSK 0 dB ("lock ignored" column of the accuracy page).
* Five mutants survive the sign-off's mutant check in runs 20 and 22 to 25 (two of 30
  in the whole draw, three of 20 in the control draw, both above their
  bars; [runs/function.rst](runs/function.rst)). Two hold a low-order bit
  of a sum (bit 2 of the estimator's weighted sum, bit 0 of a Farrow Horner
  step) from which no carry reaches a kept bit, so they change no output.
  The configuration queue's `pop` and `first_free` mutants need 8 words
  queued, and whole blocks queue at most 7. The `carrier_pending` mutant
  changes no port, and the assertion that catches it is not part of the
  design that the mutant check simulates. These three are killed by unit
  tests (`make unit`). The carrier stage's 17-bit error magnitude is read
  only through the lock metric.
* A reset of the housekeeping domain alone clears the FIFO's write side,
  which `clk_smp` logic reads (`cfg_decode` marker handshake, dropped
  results count), asynchronously to `clk_smp`. `make formal` proves the
  result FIFO under each reset alone, wired as the top wires it: no entry
  from before a flush is read after it, results offered while the write
  side is in reset are dropped and counted, only the sample-domain reset
  clears the count, and `marker_ready` is low in reset
  ([runs/decks.rst](runs/decks.rst), "Result FIFO resets"). The proof
  does not model metastability, follows two bits of each entry, and leaves
  out `cfg_decode`'s side of the marker handshake.
* The block carries no fill. On its own it breaks 12 of the kit's density
  rules (92 markers, with Metal2 to Metal5 at 11% to 15% against 35%), which the
  sign-off leaves off as it does for a plain block. The chip must fill
  inside the outline ([doc/integration.rst](doc/integration.rst), "Fill and
  density", and [runs/decks.rst](runs/decks.rst)).
* Not run: glitch power, ATPG, a gate-level simulation with delays, a
  check of the reset pins' minimum pulse width, and the kit's extra DRC
  rules inside the whole sign-off (they take 2 h 46 min on one core). Run apart on the same
  layout, the extra rules found no marker in 862 rules, and the stricter
  antenna deck none either, with the highest ratio at 199.3 against 200
  and 89 gates above 180 ([runs/decks.rst](runs/decks.rst)).
* No chip-level run has read the hand-off views; they are timed only at the
  block's ports (`make view-timing`, [doc/integration.rst](doc/integration.rst)).

## RTL freeze

The RTL is frozen at commit `7e423fd`, the last commit that changes `rtl/`.
Two changes followed the first freeze at `03a9c94`. The lock rule (commit
`a00ac53`) came because the accuracy page gave no estimate at the carriers'
usual operating points, and it went through the plan review first (findings
17 to 22 of [doc/design_review.rst](doc/design_review.rst), and 23 from the
regenerated testbench runs). The clock gates on the large ungated register
groups (commit `7e423fd`) came because the gating report showed only 85.5%
of flops gated against the requirement of gating throughout. The outline
was fixed at the first freeze and is given to the floorplan as settings.
The final netlist starts at 63.1% utilization in it (specification, section
"Floorplan").

The block is one level with no hardened partition, so flat timing across a
hierarchy does not apply.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs, and counts, every step even after one fails: the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the unit testbenches, the accuracy check, the result FIFO
proofs (pointers, and each reset alone), the flow at full size through
placement,
the early sign-off checks on the placed DEF, the floorplan and scan check,
the flow through detailed routing and the GDS, the route check (constraints
of both modes, unconstrained endpoints, macros, supplies, unrouted nets,
router markers, negative slack that `signoff/pending` does not list), the
feed-point check, the equivalence proofs of the synthesized and routed
netlists, the scan shift through all 16 chains, the four-state reset run and
the hand-off views. It ends with a line `N passed, N failed`. From a clean checkout of commit
`ef5a773`, run as CI runs it (`.ci/run`, empty `HOME`), it took 16 minutes
on 8 cores and ended `14 passed, 0 failed` (run 27).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the whole sign-off run on the routed block, then the project's own checks (34 minutes on 8 cores with the layout built, run 24; 35 minutes from an empty build folder, run 25) |
| `make views` | the hand-off views: LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone ([runs/decks.rst](runs/decks.rst)) |
| `make unit` | the unit testbenches of the stages, the queues, the estimator and the report unit |
| `make accuracy` | regenerates the accuracy page from the model, compares it with `doc/accuracy.rst`, and checks the operating range against `signoff/pending` (about a minute on 8 cores) |
| `make timing`, `check-floorplan`, `check-route` | placed timing, the floorplan and scan check, the route check |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the picture, OpenSTA for `make view-timing`, SymbiYosys with
Yosys (with its slang front end) and Yices for `make formal`, Python 3, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). The sign-off configuration
reads `build/esno`, so keep the default `BUILD` for `make signoff`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy table |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`); they source the sign-off command's SDC procedures, so use the written-back SDC of `make views` outside this project |
| `flow/` | the flow's settings and the floorplan, power grid, scan, clock, repair and view hooks |
| `scripts/` | the floorplan check, the feed-point writer and the netlist copier for equivalence |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, accuracy |
| `runs/` | the run table and a record of each run that decided something |
