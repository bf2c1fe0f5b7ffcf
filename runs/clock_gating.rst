Clock gating share and the added gates
======================================

``scripts/gating_report.py`` reads a Verilog netlist with the cells'
Liberty, follows the clock pin of each flop back to its clock port, and
counts the flop as gated when a clock gate cell lies on that path. It
sorts the flops into units by instance name. Given the sign-off power run's
table of instance power and the workload's pin activity, it also splits the
sequential and clock power by unit, and gives the share of cycles in which
each unit's flops see a clock edge::

    python3 scripts/gating_report.py NETLIST \
        --liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --liberty SRAM_TYPICAL_LIB \
        --power POWER_DIR/instances.tsv --activity ACTIVITY_DIR/activity.tcl --groups 32

The netlist can be flat (layout) or hierarchical (synthesis). A statement
that the script cannot read, a cell without Liberty, or a clock path
through anything but buffers, inverters and clock gates stops it with exit
status 1. It was run on three bad inputs, and each failed:

.. code-block:: text

    gating_report: error: final_cut.v:53598: statement without a closing semicolon
    gating_report: error: final_stray.v:201: unexpected character '@'
    gating_report: error: cell RM_IHPSG13_1P_256x64_c2_bm_bist of g_lane[0].u_lane/u_context_sram.u_macro has no Liberty model

The first is the final netlist cut off after 2 MB, the second has an
``always`` statement added, and the third is run without the SRAM's
Liberty.

Before
------

The routed netlist of sign-off run 11 (``29abc7c``) has 17,557 of its
20,546 flops behind 54 gates, or 85.5%. Its synthesized netlist gives the
same counts. The ungated groups of more than 32 flops were the pass-through
stages, the lanes' per-carrier flags, record queue entries and SRAM read
data, the report SRAM's read data, and the configuration decoder's input
register and estimator constants.

Of the 27.9 mW of clock network power in run 11, 8.38 mW is the part of the
``clk_smp`` tree that feeds more than one unit, and 0.10 mW is the same for
``clk_hk``. The table under "After" gives the rest by unit.

Gates added
-----------

Each gate uses the existing ``clock_gate`` and an enable that the logic
already had. The duty is the share of cycles in which the enable is high on
the workload, read from the activity of run 11 (the flop that holds or
follows the enable).

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - enable
     - duty
   * - lane per-carrier flags (``enabled``, ``context_valid``,
       ``required_valid``, ``restart``)
     - 256 a lane
     - ``accept_first | (carrier_word & cfg_ready)``
     - 0.057
   * - lane record queue, one gate per entry
     - 170 an entry
     - ``put`` to that entry
     - 0.013
   * - SRAM read data, in ``sram_256x64``
     - 64 an SRAM
     - the SRAM enable, one cycle late
     - 0.40 to 0.45 in the lanes, 0.17 in the report unit
   * - decoder estimator constants (``weight_a``, ``weight_b``,
       ``offset_c``)
     - 384
     - ``|entry_valid``
     - 0.001
   * - report header counts
     - 40
     - ``take_marker``
     - below 0.001
   * - report SRAM write data (``sram_half``, ``sram_upper``)
     - 33
     - ``write_result``
     - 0.16

The SRAM wrapper adds one flop that holds the enable for a cycle, so the
flop count rises by five. The modules that received a gate
(``record_queue``, ``sram_256x64``, ``cfg_decode``) now take ``scan_en``.

After
-----

The changed RTL was synthesized on its own (``THREADS`` = 4, ``LANES`` = 2).
It gives 140,407 cells against 141,785 at ``29abc7c``, because the load
multiplexers of the gated registers go away. The estimate of synthesis puts
the setup margin at 0.27 ns, against 0.16 ns. No layout was made from it.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gated before
     - gated after
     - clocked, run 11
     - sequential, run 11
     - clock, run 11
   * - lane input (each lane)
     - 670
     - 41.8%
     - 80.0%
     - 96.5%
     - 10.30 mW
     - 2.40 mW
   * - lane timing (each lane)
     - 1,464
     - 100%
     - 100%
     - 91.2%
     - 25.36 mW
     - 3.74 mW
   * - lane carrier (each lane)
     - 1,160
     - 100%
     - 100%
     - 91.2%
     - 17.65 mW
     - 2.52 mW
   * - lane moment (each lane)
     - 962
     - 100%
     - 100%
     - 91.2%
     - 13.38 mW
     - 3.06 mW
   * - lane context (each lane)
     - 2,173
     - 96.9%
     - 96.9%
     - 27.3%
     - 8.11 mW
     - 2.67 mW
   * - lane constellation table (each lane)
     - 904
     - 100%
     - 100%
     - 0.1%
     - 0.03 mW
     - 0.01 mW
   * - lane record queue (each lane)
     - 344
     - 0%
     - 98.8%
     - 100%
     - 3.94 mW
     - 0.78 mW
   * - lane SRAM read data (each lane)
     - 128, after 130
     - 0%
     - 98.5%
     - 100%
     - 2.09 mW
     - 0.44 mW
   * - lane control (each lane)
     - 6
     - 0%
     - 0%
     - 100%
     - 0.08 mW
     - 0.01 mW
   * - estimator
     - 2,791
     - 98.6%
     - 98.6%
     - 40.8%
     - 7.63 mW
     - 2.25 mW
   * - report
     - 560, after 561
     - 68.6%
     - 92.9%
     - 35.5%
     - 0.42 mW
     - 0.26 mW
   * - result FIFO
     - 729
     - 92.2%
     - 92.2%
     - 8.1%
     - 0.40 mW
     - 0.17 mW
   * - configuration decoder
     - 558
     - 0%
     - 68.8%
     - 100%
     - 3.61 mW
     - 0.70 mW
   * - pass-through
     - 272
     - 0%
     - 0%
     - 100%
     - 3.06 mW
     - 0.40 mW
   * - reset synchronizers
     - 14
     - 0%
     - 0%
     - 100%
     - 0.07 mW
     - 0
   * - all flops
     - 20,546, after 20,551
     - 85.5%
     - 95.0%
     - 59.5%
     - 96.12 mW
     - 27.93 mW

Power figures are from run 11 at the typical corner, summed over both lanes
in the lane rows. "Clocked" is the mean share of cycles in which a flop's
clock pin sees an edge. The lane input's remaining ungated flops are the
north port register and the tracker's small registers.

The power after the change is an estimate, because neither the workload's
activity nor a layout exists for the changed netlist. For each newly gated
flop, its internal power in run 11 was scaled by the duty of its gate, and
its switching and leakage power kept. That takes the gated groups from
12.05 mW to about 1.37 mW, a saving of about 10.7 mW of the 96.1 mW
sequential power and 179.7 mW in all. The clock buffers below the new gates
will switch less as well, which this estimate leaves out.

Groups that stay ungated
------------------------

The synthesized netlist of the changed RTL has three ungated registers of
more than 32 flops: ``u_wb_pipe/west``, ``u_wb_pipe/wb_out`` and
``u_cfg_decode/entry``. Counted by ``always`` block, the groups are those
of the table under "Clock gating" in the specification, with their reasons.
The estimator's issue control has exactly 32 flops at two lanes and passes
32 from three lanes on.

The carrier and moment stages' bank tables, bank configurations and record
register (930 flops over both lanes, 5.1 mW in run 11) sit behind the lane
datapath gate, which is open in 91.2% of cycles, although they load only at
a block switch or a completed record. A gate of their own is not part of
this change.

Testbench
---------

The changed RTL passed, on its own, in a tree without other changes:

* ``signoff run signoff/esno.toml --only design,bench``: ``design`` 14 of 14
  and ``bench`` 14 of 14 items passed, with ``bench_lane_msps`` 150.02;
* the ten runs of ``tb/esno_tb.sv`` in the simulator, each ending with
  ``BENCH PASS``;
* ``tests/unit/report_run.sh`` (910 checks passed, the four wrong
  expectations each failed, and the run in the simulator passed) and
  ``tests/unit/lane_context_run.sh`` (seeds 1 to 3);
* ``tests/xcheck/run.sh`` on the RTL: ``XCHECK PASS``.

On the routed layout
--------------------

The gated RTL then went through the flow and the whole sign-off (runs 16
and 17 of the run table, "Runs"), which covers the layout, sign-off power and
timing, gate-level simulation, the equivalence proofs, the scan shift,
coverage and mutants that the section above did not run. The report on the
final netlist of run 16 with run 17's power table and activity:

=========================== ==================== =====================
figure                      run 11 (before)      run 17 (after)
=========================== ==================== =====================
flops behind a gate         17,557 of 20,546     20,112 of 21,139
share                       85.5%                95.1%
clock gates in use          54                   68
sequential power            not measured here    86.0 mW
clock cells                 27.9 mW              28.1 mW
total on the workload       179.7 mW             171.9 mW
=========================== ==================== =====================

The ungated groups of more than 32 flops left are the two pass-through
stages (136 flops each, 3.06 mW together) and the configuration decoder's
input register (46 flops, 0.30 mW), both listed with their reasons in the
specification's section "Clock gating". The flop counts differ between the
runs because the lock rule added registers. The total fell by 7.8 mW
although the block grew; the split of that change by unit was not
analysed.

Not run on the RTL alone
------------------------

No layout, sign-off power or timing, gate-level simulation, equivalence
proof, scan shift, coverage or mutant run was made on the changed RTL. The
timing from each new enable to its gate is covered only by the synthesis
estimate. Only ``LANES`` = 2 was synthesized.
