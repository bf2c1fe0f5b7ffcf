Clock tree and SRAM clock lead
==============================

The tree is built over the registers alone. ``flow/cts_prepare.tcl`` takes
the five SRAM clock pins off their clock nets, the tree builder runs with
clusters of 8 (the cells' fanout limit), and ``flow/cts.tcl`` then reads the
constraints again against the built tree, hangs each SRAM clock pin higher in
the tree through a buffer of its own, puts a buffer back on every bare port,
and repairs setup and hold at the slow and fast corners::

    make cts

Tree
----

=================== =============== ========= ================ ==============
clock               latency, slow   skew      slew at a flop   sinks
=================== =============== ========= ================ ==============
``clk_smp``         1.90 to 2.01 ns 115 ps    83 ps            20,000 flops
``clk_hk``          0.85 to 0.87 ns 23 ps     56 ps            586 flops
=================== =============== ========= ================ ==============

The ``clk_hk`` tree is shorter than the lead that its SRAM needs, because
even a tap at the port arrives about 0.24 ns after it. One
``sg13g2_dlygate4sd3_1`` is put at the root of the register tree, which moves
the register mean to about 1.8 ns. This costs no path, because the report
stream's budgets count from the mean arrival and the crossings ignore clock
latency.

SRAM clock lead
---------------

Each SRAM clock pin is driven by an ``sg13g2_buf_4`` beside the SRAM, fed
from an ungated tree net with fewer than 8 loads within 1,000 um. The tap is
chosen for the arrival closest to 1.0 ns ahead of the register mean, a late
tap counting three times against an early one, and the arrival that the pin
then shows corrects the next pick (three tries at most).

=============================== =========== ========= =====================
SRAM                            A_CLK, slow lead      tap
=============================== =========== ========= =====================
lane 0 context                  0.45 ns     1.63 ns   upper tree level
lane 0 moment                   0.72 ns     1.37 ns
lane 1 context                  0.96 ns     1.13 ns
lane 1 moment                   0.99 ns     1.10 ns
report                          0.24 ns     1.62 ns   ``clk_hk`` port
=============================== =========== ========= =====================

The lane 0 context SRAM sits next to the north edge, where the tree offers
only its upper, early levels or its late leaves within reach, so its lead
came out at 1.63 ns. A lead above 1.0 ns moves margin from the SRAM's input
setup (about 4 ns) to its read path and costs no hold buffer.

In the first try the tap could be the SRAM's own buffered net, which closed a
loop, and an unbounded reach picked the ``clk_smp`` port net 2.4 mm away for
lane 1's moment SRAM. The script now excludes its own nets and prefers taps
within reach. In the second try only one tap lay within 500 um of the lane 0
context SRAM, which left a lead of 0.23 ns. The reach is now 1,000 um.

Repair
------

======================================= ============ ============ ==========
step                                    setup, slow  hold         buffers
======================================= ============ ============ ==========
after the tree, before repair           misses on a  -0.64 ns     
                                        few paths    (ideal)
after repair (placement parasitics)     +0.55 ns     +0.10 ns     372 hold
after global-route repair               +0.39 ns     +0.10 ns     35 hold
routed, extracted (route check)         +0.41 ns     +0.05 ns
======================================= ============ ============ ==========

Hold repair works to a margin of 0.1 ns at both corners. The routed figures
come from ``make check-route`` with the flow's extraction rules. Sign-off's
own reading is in ``runs/signoff.rst``.

The first routed sign-off reading found five scan ports with no buffer
between port and logic (``scan_in[4]``, ``scan_out[6]`` to ``scan_out[9]``),
because repair had taken their buffers out as idle. ``flow/cts.tcl`` now gives
every bare port a buffer after repair and keeps every port buffer with
``set_dont_touch``.
