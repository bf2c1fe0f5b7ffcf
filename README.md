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

![layout](doc/layout.png)

The picture shows the routed block (1,549 um by 3,097 um) without its
signal wiring: the five SRAMs on the west edge, lane 0 at the top, lane 1
below it, the pass-through corridor and the shared band at the bottom, with
the Metal5 and TopMetal1 supply straps over them. `make picture` draws it
from the final DEF.

**Status: signed off.** The whole sign-off run (`signoff run signoff/esno.toml`) on commit `29abc7c`
ended `SIGNOFF PASS esno: 29 passed`, with no row of `signoff/pending` used;
the figures below come from that run (run 11 of [runs/README.rst](runs/README.rst))
unless a row names another.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| sample clock `clk_smp`, setup at slow, 1.08 V, 125 C | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.308 ns worst slack | sign-off, run 11 |
| housekeeping clock `clk_hk` | 20 ns, 0.6 ns uncertainty | met (worst setup path is on `clk_smp`) | sign-off, run 11 |
| hold at slow and fast corners | 50 ps uncertainty | +0.210 ns slow, +0.050 ns fast | sign-off, run 11 |
| scan shift mode | 25 MHz on both clocks | +25.6 ns setup, +0.050 ns hold | sign-off, run 11 |
| channelizer input delay | 2.7 ns | met | sign-off, run 11 |
| pass-through bus | 3.3 ns in, 3.0 ns out, exactly two flop stages | met, +2.25 ns at `wb_out` (slow); two stages in the bench | sign-off, run 11 |
| report stream | 8 ns in and out | met | sign-off, run 11 |
| throughput | one sample per cycle per lane through carrier switches | 150.02 Msps on the slowest lane | bench `workload`, run 11 |
| outline | 2:1 at 62% starting utilization | 1,549.28 x 3,096.92 um, 61.7% at the start, 64.7% placed | floorplan check, sign-off, run 11 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | sign-off `routing`, `grid`, run 11 |
| static IR drop | 3% per rail | 0.20% VDD, 0.13% VSS, TopMetal2 feeds every 302.4 um per net | sign-off `ir`, run 11 |
| DRC and LVS | clean, no waiver | clean (kit's extra rules not run) | sign-off, run 11 |
| electrical | slew, capacitance, fanout 8 | no pin over | sign-off, run 11 |
| full scan | every flop on a chain, 16 chains | 20,546 flops, 16 chains, none mixing clocks | scan shift check, run 11 |
| equivalence | final netlist equal to the RTL | synthesized and routed netlists proved | equivalence check, run 11 |
| size | about 105,000 cells, nine SRAMs at 4 lanes | 141,785 cells, five SRAMs at 2 lanes | synthesis, run 11 |
| power | reported on the workload | 179.7 mW | sign-off `power`, run 11 |
| coverage | 90% of lines and branches | 98.6% lines, 98.2% branches | sign-off, run 11 |
| mutants | as the sign-off bars | 28 of 30 and 17 of 20 killed, pass | sign-off, run 11 |

## Open items

* The block is 35% over the specification's estimate of about 105,000
  cells (141,785 at two lanes, the smallest lane count in range); the lanes
  alone hold 56,000 cells each. The locked limits state `cells = 210000`,
  which misstates that estimate; `signoff/pending` keeps it as the
  project's own row `lock-cells`.
* Five mutants survive the sign-off's mutant check
  ([runs/function.rst](runs/function.rst)). The two configuration-queue
  mutants are killed by the queue's unit test and the `carrier_pending`
  mutant by the lane context unit test's assertion, which the top-level
  bench cannot show, and the two arithmetic mutants change no output.
* The lane 1 moment SRAM is clocked 0.85 ns ahead of its registers, against
  the 1.0 ns of the plan, because no free tree net within reach arrives
  early enough ([runs/clock_tree.rst](runs/clock_tree.rst)).
* Not run: the kit's extra DRC rules and its density rules, the stricter
  antenna deck, glitch power, and a formal check of the FIFO's Gray
  sequence ([runs/signoff.rst](runs/signoff.rst)).
* The hand-off views are built in CI, but only checked for being written;
  no chip-level run has read them.

## RTL freeze

The RTL is frozen at commit `03a9c94`, the last commit that changes `rtl/`.
The whole sign-off runs after it called for no RTL change: their misses lay
in the synthesis names, the flow and the sign-off configuration
(`runs/signoff.rst`). A later RTL change needs a reason from a report, a
review or a failing test. At freeze the cells take 2.45 mm2 with every flop
counted as its scan twin, and the five SRAMs 0.47 mm2; at 62% starting
utilization in a 2:1 rectangle that gives the die of 1,549.28 um by
3,096.92 um that the floorplan scripts use (`runs/synthesis.rst`).

The block is one level with no hardened partition, so flat timing across a
hierarchy does not apply.

## Using the repository

The test command, which CI runs from a clean checkout, is:

    make ci

It runs, and counts, every step even after one fails: the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the unit testbenches, the flow at full size through placement,
the early sign-off checks on the placed DEF, the floorplan and scan check,
the flow through detailed routing and the GDS, the route check (constraints
of both modes, unconstrained endpoints, macros, supplies, unrouted nets,
router markers, negative slack that `signoff/pending` does not list), the
feed-point check, the equivalence proofs of the synthesized and routed
netlists, the scan shift through all 16 chains, the four-state reset run and
the hand-off views. It ends with a line `N passed, N failed`. From a clean checkout of commit
`7168b01` it took 16 minutes on 8 cores and ended `12 passed, 0 failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage; each stage reruns only when the content of its inputs changes |
| `make signoff` | the whole sign-off run on the routed block, then the project's own checks (about 35 minutes) |
| `make views` | the hand-off views: LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode |
| `make equivalence`, `scan-check`, `xcheck` | the project's equivalence, scan shift and four-state checks |
| `make unit` | the unit testbenches of the stages, the queues, the estimator and the report unit |
| `make timing`, `check-floorplan`, `check-route` | placed timing, the floorplan and scan check, the route check |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` holds every result and is made on first use. Runs repeat exactly at
the default `THREADS` = 8.

You need the installed `signoff` command (version 1.6d), which is the
project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD for the picture, Python 3, and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the accuracy table |
| `tests/` | case files, unit testbenches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the flow's settings and the floorplan, power grid, scan, clock, repair and view hooks |
| `scripts/` | the floorplan check, the feed-point writer and the netlist copier for equivalence |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, accuracy |
| `runs/` | the run table and a record of each run that decided something |
