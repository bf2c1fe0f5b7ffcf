Timing exceptions
=================

The block's two clocks meet only in the result FIFO and in the reset
synchronizers, so every timing exception bounds a crossing or an
asynchronous reset input. Each mode SDC holds its own exceptions, with the
written reason right above them. Each exception below is given with the
endpoints that it covers and the argument that makes it true. Some were
narrowed after sign-off run 11.

Figures come from the routed netlist of commit ``630973e``, which holds the
layout of sign-off run 11, with the flow's SPEF at the slow corner. They
were counted by ``scripts/exception_report.tcl``::

    CELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    SRAM_LIB=build/esno/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    NETLIST=build/esno/final.v DESIGN_NAME=esno LAYOUT_SPEF=build/esno/final.spef \
    MODE_SDC=constraints/esno_func.sdc \
    sta -no_splash -no_init -threads 4 -exit scripts/exception_report.tcl

Set ``LAYOUT_DB`` to the final database instead of ``NETLIST`` to read the
layout tool's database; both gave the same counts. The script reads the
mode SDC with every path exception held back, applies the delay limits, and
then counts, for each exception, the endpoints of the setup and hold paths
that match its ``-from``, ``-to`` and ``-through`` objects. Recovery,
removal and clock gating checks are on, as in sign-off, and the timer does
not follow a flop's asynchronous clear arc. Endpoints are grouped by unit,
from the instance name, and by pin kind. The script exits 1 when an object
list of an exception matches nothing, when an exception reaches no
endpoint, or when an endpoint fits no group. Case analysis is listed but
covers no endpoint. The sign-off command counts excepted endpoints the same
way, adding up each exception's endpoints over both modes.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - SDC line
     - reason
     - endpoints
     - proof
   * - ``esno_func.sdc:18``, ``:19``, ``set_case_analysis 0`` on
       ``scan_en`` and ``scan_mode``
     - Only functional paths are timed. The layout flow leaves both
       free, so that repair also sees the shift paths.
     - none (case analysis)
     - The bench drives both low in every run.
   * - ``esno_func.sdc:76``, ``set_max_delay 6.666 -from`` the reset ports
       ``-to`` the synchronizers' reset pins
     - Both resets assert at once and are released through the five
       synchronizers that the ports drive. The port has no clock.
     - 10: reset pins of ``u_smp_reset``, ``u_hk_reset``,
       ``u_smp_reset_in_hk``, ``u_fifo_write_reset`` and
       ``u_fifo_read_reset``, two each
     - A release that misses recovery at the first flop, whose D is tied
       high, or at the second, whose D is still 0, only moves the release by
       one cycle. From each synchronizer on, the release is timed as
       recovery and removal (sign-off, worst recovery slack +1.247 ns,
       ``g_lane[0].u_lane_reset`` into lane 0). The bench resets each domain
       alone in mid-traffic (``rst_smp``, ``rst_hk``).
   * - ``esno_func.sdc:77``, ``set_false_path -hold``, same objects
     - As above
     - 10, as above
     - As above
   * - ``esno_func.sdc:84``, ``set_max_delay 6.666 -to`` the first stage of
       each FIFO pointer synchronizer
     - Each first stage samples a Gray pointer bit of the other clock. One
       sample period keeps the skew between pointer bits under one cycle of
       either clock.
     - 10: D pins of ``u_result_fifo`` ``g_sync[0..4]``, five write-pointer
       and five read-pointer synchronizers
     - The pointers count in Gray code, so exactly one bit changes per step,
       and with the skew below one cycle the synchronized pointer is the old
       or the new value. Sign-off's crossings check finds the two-flop
       structure on all 10 bits.
   * - ``esno_func.sdc:85``, ``set_false_path -hold``, same pins
     - As above
     - 10, as above
     - As above
   * - ``esno_func.sdc:91``, ``set_max_delay 6.666 -from`` the FIFO entries
       ``-to clk_hk``
     - An entry is read on ``clk_hk`` only after the write pointer has
       passed its synchronizer, so it is stable for two ``clk_hk`` cycles
       before it is read.
     - 221, all in the report unit: 220 D pins (``flags`` 128, header counts
       40, ``pending`` 1, SRAM address, data and half 41, SRAM enable and
       write 2, ``word_address`` 6, ``sending`` 1, ``read_pipe[0]`` 1) and
       the enable of ``u_flags_gate``
     - An entry and its write pointer change on the same ``clk_smp`` edge.
       The report unit uses the entry only behind ``fifo_valid``, which
       needs the new pointer in the second flop of its synchronizer, so the
       earliest capture comes more than two ``clk_hk`` periods (40 ns) after
       that edge, while the entry settles within 6.666 ns. The entry is not written
       again until its pop has crossed back through the read-pointer
       synchronizer, which makes the hold cut safe. No assertion checks
       this. It rests on the structure and on the bench, which compares
       every report word with the reference model.
   * - ``esno_func.sdc:92``, ``set_false_path -hold``, same objects
     - As above
     - 221, as above
     - As above

Scan shift mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - SDC line
     - reason
     - endpoints
     - proof
   * - ``esno_shift.sdc:17``, ``:18``, ``set_case_analysis 1`` on
       ``scan_en`` and ``scan_mode``
     - Every flop shifts, every clock gate is open and the reset
       synchronizers are bypassed.
     - none (case analysis)
     - The scan shift test holds both high through every chain.
   * - ``esno_shift.sdc:71``, ``set_case_analysis 1`` on ``rst_smp_n`` and
       ``rst_hk_n``
     - Scan mode bypasses the reset synchronizers, so each reset port
       reaches the flops that it resets directly and would clear the chains
       during shift.
     - none (case analysis)
     - The integration notes, section Scan, require both resets to be held
       inactive during shift. The scan shift test holds them high through
       every chain and passes on the routed netlist.
   * - ``esno_shift.sdc:77``, ``:78``, pointer synchronizers, bound to one
       shift period, hold cut
     - As in functional mode
     - 10 each, as in functional mode
     - As in functional mode. In shift, ``scan_en`` selects the scan input
       of every flop, so these D pins capture nothing.
   * - ``esno_shift.sdc:84``, ``:85``, FIFO entries to ``clk_hk``, bound to
       one shift period, hold cut
     - As in functional mode
     - 221 each, as in functional mode
     - As in functional mode, and the D pins capture nothing in shift.

Every exception crosses from one clock to the other or starts at an
unclocked port, so none is a multicycle or false path inside one clock.

Changes
-------

The resets were the only exceptions that covered more than their comments
said.

In functional mode, ``set_max_delay -from`` the reset ports and its hold cut
had no ``-to``. Besides the ten synchronizer reset pins they ended at the
seven ``scan_mode`` bypass multiplexers (pin ``A1`` of ``_1129_`` and six
more), where ``scan_mode`` = 0 stops the path. The bound did not reach
the other flops' reset pins, because the timer, here and in sign-off, does
not follow a flop's asynchronous clear arc. Had it done so, the same
``-from`` alone would have covered 27,169 endpoints, the D, scan data,
clock gate and SRAM pins of every unit and 203 output ports. That would
have put a 6.666 ns bound on the ripple of reset assertion through the whole
design, which is asynchronous and has no such limit. Both commands now end at the synchronizers' reset
pins, which gives the same 10 endpoints whether or not the timer follows
clear arcs. The assertion from the synchronizers into the flops is still
not timed, and the release is timed as recovery and removal, as intended.

In scan shift mode, the synchronizers are bypassed, and the same bound
reached 12,232 endpoints. Its comment said that the resets are released
through synchronizers, which is not true in this mode. Both ports are now
held released by case analysis, as the integration notes require, and the
two commands are gone.

The synchronizer pattern ``*.meta*/D`` also named the first stages of the
seven reset synchronizers, whose D is tied high. These reach no path, so
the count does not change, but the pattern now names the FIFO pointer
synchronizers alone (``*g_sync*.meta*/D``, 10 pins instead of 17).

Synthesis read the new patterns without a warning, and warned on a copy with
a misspelt pin name, so the objects match before layout too.

==================================== ======================== =================
exception                            before                   after
==================================== ======================== =================
func, reset bound and hold cut       17 + 17                  10 + 10
func, pointer synchronizers          10 + 10 (17 pins named)  10 + 10
func, FIFO entries                   221 + 221                221 + 221
shift, reset bound and hold cut      12,232 + 12,232          held at 1
shift, pointer synchronizers         10 + 10 (17 pins named)  10 + 10
shift, FIFO entries                  221 + 221                221 + 221
exceptions, with case analysis       16                       15
excepted endpoints, func / shift     496 / 24,926             482 / 462
excepted endpoints, total            25,422                   944
==================================== ======================== =================

The counts before the change equal the sign-off's figures (16 exceptions,
25,422 excepted endpoints). In shift the removed bound covered these reset
pins, and also the 128 ``flags`` D pins and the flag clock gate of the
report unit, which ``rst_smp_n`` clears synchronously through the bypass:

===================================== ==========
unit                                  endpoints
===================================== ==========
lane 0, reset pins                    5,333
lane 1, reset pins                    5,333
configuration decoder, reset pins     558
report unit, reset pins               496
report unit, ``flags`` D pins         128
report unit, flag clock gate          1
pass-through stages, reset pins       272
estimator, reset pins                 40
result FIFO pointers and counts       37
FIFO pointer synchronizers            20
reset synchronizers, seven            14
===================================== ==========

In a timing report on the same netlist and SPEF, the worst path from a
reset port to a synchronizer takes 2.229 ns against 6.434 ns required
(``rst_smp_n`` into ``u_smp_reset_in_hk``).

Sign-off timing with the new constraints
----------------------------------------

The sign-off command's timing checks were run alone on the same database
with the new constraints (``signoff run signoff/esno.toml --only timing
-j 4``, into a folder of its own). All eight checks passed, among them::

    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=6.666 setup_slack_ns=0.30784 hold_slack_ns=0.049926 timed_endpoints=95857 exceptions=15 excepted_endpoints=944 max_delays_ns=46.666

Setup and hold slack are unchanged. The three recovery items of shift mode
are gone, because the reset pins are constant there, and with them 12,103
timed reset pins and the seven bypass multiplexer inputs, so 107,967 timed
endpoints became 95,857. Three recorded figures in ``runs/signoff.csv``
(``exceptions``, ``excepted_endpoints`` and ``timed_endpoints``) therefore
change, and the next whole run must be recorded again.

Failing inputs
--------------

The script was run on three bad copies of the functional SDC, and failed on
each with exit 1::

    esno_func.sdc:84  set_max_delay 6.666 -ignore_clock_latency -to [nothing]
    FAIL  esno_func.sdc:84: -to matches no object

    esno_func_path.sdc:95  set_max_delay 6.666 -to [5 pin]
             0 endpoints
    FAIL  esno_func_path.sdc:95: matches no endpoint

    esno_func_group.sdc:95  set_max_delay 5.0 -to [1 pin]
    FAIL  esno_func_group.sdc:95: endpoint hold38949/A fits no group

The first misspelt the synchronizer pattern, the second bounded the tied D
pins of the reset synchronizers, and the third bounded the input of a hold
buffer that the layout flow had added.

Not checked
-----------

* The FIFO entry pattern also names 89 tie cells, which hold the entry
  flops' reset pins inactive. They start no path and were left in.
* Nothing bounds how long a reset must stay low. The assertion path
  from the ports through the synchronizers' clear arcs into every flop is
  not timed, and the integration notes give no minimum reset pulse.
* The counts do not depend on the corner, and only the slow corner was
  read. The SPEF names 654 antenna diode nets that the Verilog netlist
  leaves out.
