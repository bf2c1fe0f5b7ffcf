Clock tree and SRAM clock lead
==============================

The tree is built over the registers alone. ``flow/cts_prepare.tcl`` takes
the five SRAM clock pins off their clock nets, the tree builder runs with
clusters of 8 (the cells' fanout limit), and ``flow/cts.tcl`` then reads the
constraints again against the built tree, hangs each SRAM clock pin on the
tree through a buffer of its own, pads an early pin with delay cells, puts a
buffer back on every bare port, and repairs setup and hold at the slow and
fast corners::

    make cts

Figures below are from the build of commit ``29abc7c`` (``THREADS`` = 8),
the layout of sign-off runs 10 and 11.

Tree
----

=================== =================== ========= ================ ============
clock               latency, slow       skew      slew at a flop   sinks
=================== =================== ========= ================ ============
``clk_smp``         1.78 to 1.88 ns     94 ps     100 ps           19,960 flops
``clk_hk``          0.81 to 0.85 ns     37 ps     88 ps            586 flops
=================== =================== ========= ================ ============

The ``clk_hk`` tree is shorter than the lead that its SRAM needs, because
even a tap at the port arrives about 0.24 ns after it. One
``sg13g2_dlygate4sd3_1`` is put at the root of the register tree, which moves
the register mean to about 1.7 ns. This costs no path, because the report
stream's budgets count from the mean arrival and the crossings ignore clock
latency.

Sign-off run 11 reads a port-register skew of 62 ps on ``clk_smp`` at the
slow corner and a largest clock slew of 61 ps at the typical corner. Run 9,
on the layout of ``b24d00f``, read 51 ps on ``clk_smp`` and 21 ps on
``clk_hk``.

SRAM clock lead
---------------

Each SRAM clock pin is driven by an ``sg13g2_buf_4`` beside the SRAM, fed
from an ungated tree net with fewer than 8 loads within 1,000 um. The tap
chosen is the one whose arrival, plus the buffer and the wire, comes closest
to 1.0 ns ahead of the register mean, with a late tap counting ten times
against an early one. Delay cells (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_1``, the largest that does not
overshoot) then go between the tap and the buffer until the pin is within
0.1 ns of its target. After repair the pins are padded again where repair
moved the register mean.

=============================== ============ ========= ===========================
SRAM                            A_CLK, slow  lead      padding
=============================== ============ ========= ===========================
lane 0 context                  0.905 ns     1.036 ns  one dlygate4sd1, one buf_1
lane 0 moment                   0.917 ns     1.024 ns  one dlygate4sd1, one buf_1
lane 1 context                  0.908 ns     1.034 ns  none
lane 1 moment                   1.095 ns     0.846 ns  none
report                          0.637 ns     1.096 ns  two dlygate4sd1
=============================== ============ ========= ===========================

Before the padding the leads were 1.32, 1.32, 1.03, 0.85 and 1.50 ns,
because tree levels lie 0.3 to 0.5 ns apart and the tap could only pick a
level. The lane 1 moment SRAM still comes out 0.15 ns short of the lead:
every ungated net within reach that arrives early enough drives 8 loads
already, and the nearest free net arrives late. Its data and mask pins
meet hold with the repair's margin, and its read path gains the difference.

On the final layout
~~~~~~~~~~~~~~~~~~~

``make check-route`` reports each SRAM's clock lead and the margins at its
pins on the routed layout with the flow's extraction. On the layout of the
sign-off run 17, rebuilt at commit ``17d4bc5`` (its route check reads the
same slack, +0.315 and +0.037 ns), the leads are within 0.08 ns of
1.0 ns for every lane SRAM. The lane 1 moment SRAM, 0.15 ns short on the
layout above, now leads by 0.979 ns, because repair moved the register mean
and its tap was padded again. Slacks in ns, worst over the SRAM's pins:

=============== ======= ======== ============ =========== ============ ============ ===========
SRAM            A_CLK,  lead     setup into   hold into   read data    setup into   hold into
                slow                          (slow)      setup (slow) (fast)       (fast)
=============== ======= ======== ============ =========== ============ ============ ===========
lane 0 context  1.269   0.928    4.149        0.149       1.472        5.430        0.104
lane 0 moment   1.153   1.043    3.482        0.366       1.650        5.145        0.158
lane 1 context  1.274   0.922    3.883        0.247       1.475        5.356        0.105
lane 1 moment   1.217   0.979    3.717        0.257       1.526        5.303        0.108
report          0.689   1.161    14.682       0.572       13.560       17.357       0.255
=============== ======= ======== ============ =========== ============ ============ ===========

The lead counts from the mean register arrival of the SRAM's own clock
(2.197 ns for ``clk_smp``, 1.850 ns for ``clk_hk``). The lowest margin is the
hold at the data pins at the fast corner, 0.104 ns, above the repair's
0.1 ns target.

In the first tries the tap could be the SRAM's own buffered net, which
closed a loop, and an unbounded reach picked the ``clk_smp`` port net
2.4 mm away for lane 1's moment SRAM. The script excludes its own nets and
prefers taps within reach.

Repair
------

======================================= ============ ================ ==========
step                                    setup, slow  hold             buffers
======================================= ============ ================ ==========
after the tree, before repair           met          256 endpoints
                                                     short
after repair (placement parasitics)     met          met with 0.1 ns  252 hold
                                                     margin
after global-route repair               met          met              52 hold
routed, extracted (route check)         +0.349 ns    +0.070 ns
======================================= ============ ================ ==========

Hold repair works to a margin of 0.1 ns at both corners. The routed figures
come from ``make check-route`` with the flow's extraction rules. The
sign-off's own reading is in "Whole sign-off runs".

An earlier routed sign-off reading found five scan ports with no buffer
between port and logic (``scan_in[4]``, ``scan_out[6]`` to ``scan_out[9]``),
because repair had taken their buffers out as idle. ``flow/cts.tcl`` gives
every bare port a buffer after repair and keeps every port buffer with
``set_dont_touch``.
