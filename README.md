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

The picture shows the routed block of release 1.1 (1,549 um by 3,097 um)
without its signal wiring, drawn by `make eco-picture` from its final DEF.
Standard cells are coloured by unit: lane 0 (green), lane 1 (yellow), the
estimator (cyan), the report unit (magenta), the result FIFO (red), the
configuration decoder (purple) and the pass-through flops (blue). Dark green
cells are the clock tree, the repair and port buffers, the antenna diodes
and the top-level glue. The five outlined rectangles on the west edge are
the SRAMs, the grey lines the Metal5 and TopMetal1 supply straps, and the
arrows mark the edges of the main ports. Samples enter at `chan_data` at the
top, pass through the lanes, the estimator and the result FIFO, and leave as
report packets at `rpt_data` at the bottom.

## Targets and results

Release 1.1 is the design below. Its figures come from whole sign-off run
29 (`signoff/esno_eco.toml` with `--record`, commit `2a4e5d1`) unless a row names another
run.

| target | required | measured (release 1.1) | run |
|---|---|---|---|
| Es/No at the operating points | 8 of 8 records of 16,384 symbols valid, mean within 0.5 dB, from QPSK 0 dB, 8PSK 5, 16APSK 9 (each compression), 32APSK 12 up to 20 dB; unlocked carriers within 0.5 dB with the lock bit clear | every low end met: QPSK 0 dB reads 0.20, 8PSK 5 dB 4.96, 16APSK 9 dB 8.94 to 8.98, 32APSK 12 dB 11.83 to 11.94, each 8 of 8 with the lock bit clear; two rows at 16APSK 20 dB miss (19.4995 dB with compression 0.05, 19.35 dB unlocked); open, listed as `accuracy-1.1` | [doc/accuracy-1.1.rst](doc/accuracy-1.1.rst), `make accuracy`, run 29 |
| lock state at the port | lock bit set in every record where the carrier loop holds | set in 8 of 8 records from QPSK 4, 8PSK 10.5, 16APSK 13, 32APSK 15 dB; clear in every record of the unlocked carriers | lock bit sweep ([runs/eco_function.rst](runs/eco_function.rst)), bench run `lock` |
| sample clock `clk_smp`, setup at slow, 1.08 V, 125 C | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.185 ns worst slack | sign-off |
| housekeeping clock `clk_hk` | 20 ns, 0.6 ns uncertainty | met (worst setup path is on `clk_smp`) | sign-off |
| hold at slow and fast corners | 50 ps uncertainty | +0.235 ns slow, +0.047 ns fast | sign-off |
| scan shift mode | 25 MHz on both clocks | +24.1 ns setup, +0.047 ns hold | sign-off |
| channelizer input delay | 2.7 ns | met | sign-off |
| pass-through bus | 3.3 ns in, 3.0 ns out, exactly two flop stages | met, +2.12 ns at `wb_out` (slow); two stages in the bench | sign-off |
| report stream | 8 ns in and out | met | sign-off |
| throughput | one sample per cycle per lane through carrier switches | 150.02 Msps on the slowest lane | bench `workload` |
| outline | 2:1 at 62% starting utilization, die area at most 4,800,000 um2 | 1,549.28 x 3,096.92 um (4,798,000 um2), release 1.0's | sign-off `goals`, `frozen` |
| ECO frozen against release 1.0 | ports, pins, pin order, outline, placement and clock tree unchanged | no change outside the 41 listed exceptions (14 flops added, 4 removed, 23 gates swept); 327 cells added, 27 removed, none moved or resized, 578 nets rerouted | sign-off `frozen` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | sign-off `routing`, `grid` |
| static IR drop | 3% per rail | 0.20% VDD, 0.14% VSS, TopMetal2 feeds every 302.4 um per net | sign-off `ir` |
| DRC and LVS | clean, no waiver | clean (kit deck) | sign-off |
| antennas | no violation; rerouted nets clear of the limit | none; stricter deck: highest ratio 199.3 and 89 gates above 180, all release 1.0's, no new or changed gate above 141.5 | sign-off `antenna`; stricter deck apart ([runs/eco.rst](runs/eco.rst)) |
| electrical | slew, capacitance, fanout 8 | no pin over; worst slew 0.989 ns against 1.0 ns | sign-off |
| clocks | skew, slew | port-register skew 0.103 ns, clock slew 77 ps | sign-off `clocks` |
| clock gating | throughout | 95.1% of flops behind a gate (release 1.0's 20,112 of 21,139 in the run 16 netlist; the ECO adds 14 gated flops and removes 4) | [runs/clock_gating.rst](runs/clock_gating.rst) |
| full scan | every flop on a chain, 16 chains | 21,149 flops, 16 chains, none mixing clocks | scan shift check of the final netlist |
| equivalence | final netlist equal to the RTL | proved equal to the patched RTL and, register by register, to the resynthesized netlist | sign-off `equiv`, `rtl`; equivalence check |
| size | about 105,000 cells, nine SRAMs at 4 lanes | 144,528 cells, five SRAMs at 2 lanes; see "Open items" | synthesis of the patched copy |
| power | reported on the workload | 172.0 mW at the typical corner | sign-off `power` |
| coverage | 90% of lines and branches | 98.6% lines, 98.1% branches | sign-off |
| mutants | as the sign-off bars | 28 of 30 and 17 of 20 killed, pass | sign-off |

## Releases

**Release 1.1 is commit `4077481`**, a functional ECO on the routed
database of release 1.0. Every record with usable moments now gives its
Es/No and margin, and bit 0 of the margin carries the record's lock state
(interface description, section "Report packets"). The RTL, model and test
changes are the patches in `eco/`, which `make` applies to a copy under
`build/eco/src`. The ECO stage resynthesizes that copy, brings the changed
registers' cones into release 1.0's routed database (175 cells added, 27
removed, 327 added after the repair of the new logic), reroutes only the
touched nets and writes its own GDS and views (`views/1.1/`).
Release run 30 built both releases from an empty build folder in a clean
clone of `4077481` with `make signoff SIGNOFF_ARGS=--release` (`THREADS` =
8) in 79 minutes. It ended `SIGNOFF PASS esno: 30 passed` and `SIGNOFF PASS
esno_eco: 31 passed` at the release bars, which hold each design's figures
to its record in `runs/signoff.csv`, and every project check of both
releases passed after them. The accuracy check passed with the two rows that
the pending row `accuracy-1.1` lists (see "Open items"), so release 1.1 is
not signed off against those two rows of the Es/No target. The commits after
`4077481` change documents and records only.

**Release 1.0 is commit `d1be3ba`** (release run 25). Its sources stay as
they are, so `make` still rebuilds its database exactly, and its miss of
the Es/No operating points stays recorded against it (pending row
`accuracy`). The history of both releases is in
[runs/releases.rst](runs/releases.rst), the ECO's record in
[runs/eco.rst](runs/eco.rst) and [runs/eco_function.rst](runs/eco_function.rst).

## Open items

* Two rows of the accuracy page of release 1.1 miss at its top end
  (pending row `accuracy-1.1`, checked by `make accuracy`): 16APSK with
  compression 0.05 at 20 dB reads 19.4995 dB, and the unlocked 16APSK
  carrier at 20 dB reads 19.35 dB. The interpolator and the timing loop
  leave an error of 0.4e-3 to 2.8e-3 of the APSK signal power, which the
  estimator reads as noise. Release 1.0 missed the first row too. A
  calibration of the entries' `C` against that error would meet both rows
  but made 32APSK read "no estimate" at 30 dB, so it was not taken
  ([runs/eco_function.rst](runs/eco_function.rst)). Release 1.0's own miss of
  the operating points stays listed against it as `accuracy`.
* Size: synthesis gives 144,528 cells at two lanes against the estimate of
  about 105,000, each lane about 57,800 against the plan's 25,000, mainly
  the per-carrier context flops and the AND-OR cells that read them
  ([runs/synthesis.rst](runs/synthesis.rst)). The size check passes against
  its ceiling.
* Five mutants survive the sign-off's mutant check, the same five in both
  releases ([runs/function.rst](runs/function.rst)). Two change no output,
  and three are killed by unit tests (`make unit`).
* A housekeeping reset alone clears the result FIFO's write side
  asynchronously to `clk_smp`. `make formal` proves the FIFO under each
  reset alone, but not metastability or `cfg_decode`'s side of the marker
  handshake ([runs/decks.rst](runs/decks.rst)).
* The block carries no fill and breaks 12 of the kit's density rules on its
  own. The chip must fill inside the outline
  ([doc/integration.rst](doc/integration.rst), "Fill and density").
* Not run: glitch power, ATPG, a gate-level simulation with delays, a
  minimum reset pulse width, the kit's extra DRC rules inside the whole
  sign-off (run apart on release 1.0's layout only), and a chip-level run on
  the hand-off views, which are timed only at the block's ports
  (`make view-timing`, `make eco-view-timing`).
* A noise-only carrier or a carrier under another constellation's entry
  can give an estimate with the lock bit clear (specification, section
  "Fixed-point steps"; run record "Model runs for the release 1.1 review").
  Host software must test the lock bit.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs and counts every step even after one fails, and ends with a line
`N passed, N failed`. For release 1.0: the sign-off command's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the unit
testbenches, the accuracy checks of both releases, the result FIFO proofs,
the flow through placement, the early sign-off checks on the placed DEF,
the floorplan and scan check, the flow through detailed routing and the
GDS, the route check, the feed-point check, the equivalence proofs of the
synthesized and routed netlists, the scan shift, the four-state reset run
and the hand-off views. For release 1.1: the sign-off command's `lock`,
`design` and `bench` checks on the patched copy, its unit tests, the ECO
stage through GDS, its route check and frozen exceptions, the proofs of its
final netlist, its scan shift and its views. From a clean checkout of commit `4077481`, run as CI runs it (`.ci/run`,
empty `HOME`) with `THREADS` = 6 beside the release run, it took 26
minutes and ended `22 passed, 0 failed` (run 31).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | release 1.0's flow up to that stage; each stage reruns only when the content of its inputs changes |
| `make eco-src`, `eco-synth`, `eco-edits`, `eco-layout`, `eco-gds` | release 1.1: the patched copy, its synthesis, the edit file, the ECO session on release 1.0's routed database, and the final stage with the GDS |
| `make signoff` | the whole sign-off of release 1.0 and the project's checks, then those of release 1.1 (`eco-signoff`) |
| `make views`, `eco-views` | the hand-off views of each release: LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode |
| `make equivalence`, `scan-check`, `xcheck` and their `eco-` forms | the project's equivalence, scan shift and four-state checks |
| `make formal` | the proofs of the result FIFO's Gray pointers and of each reset alone |
| `make unit`, `eco-unit` | the unit testbenches |
| `make accuracy` | regenerates both accuracy pages from the models and checks them against the operating range and `signoff/pending` |
| `make eco-picture` | `doc/layout.png` from the final DEF of release 1.1 (`make picture` draws release 1.0) |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8. The sign-off configurations read `build/esno` and
`build/eco`, so keep the default `BUILD` and `ECO_BUILD` for `make signoff`.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the picture, OpenSTA for view timing, SymbiYosys with Yosys
(with its slang front end) and Yices for `make formal`, Python 3, GNU
patch, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patches of release 1.1, its register list and its make rules |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy script |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`); they source the sign-off command's SDC procedures, so use the written-back SDC of `make views` outside this project |
| `flow/` | the flow's settings, its hooks and the ECO session |
| `scripts/` | the floorplan check, the feed-point writer, the netlist copier, the ECO's cone tracer and frozen-exception writer |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of both releases, their locked limits and the pending list |
| `views/`, `views/1.1/` | the LEF and Liberty views of release 1.0 and release 1.1 |
| `doc/` | specification, interface, design review, integration notes, accuracy pages |
| `runs/` | the run table and a record of each run that decided something |
