Runs
====

Each run that decided something, in order, with the commit it was made on
and the record that gives its reports, diagnosis and fix. Layout runs use
``THREADS`` = 8 and repeat exactly at that count. ``signoff.csv`` holds the
figures of the last whole sign-off run, written by ``signoff run
--record``. A star marks a run made on that commit's tree without the
slew repair after global routing (``flow/global_route_post.tcl``), and a
plus one made with the crossing entries that ``b24d00f`` added to the
sign-off configuration.

==== ========= ======================================= ============================= ===========================
run  commit    what                                    result                        record
==== ========= ======================================= ============================= ===========================
1    0943447   first synthesis, ``LANES`` = 4          248,029 cells; lane count     ``synthesis.rst``
                                                       set to 2
2    9bd0b2c   placement at four lanes, three tries    -0.979, -0.608, -0.279 ns     ``placement.rst``
3    818b5a6   placement at two lanes                  -0.053 ns, ideal clocks       ``placement.rst``
4    8f85e05   bench, coverage, mutants                bench 14 of 14, coverage      ``function.rst``
                                                       98.5%, mutants 28 of 30 and
                                                       17 of 20
5    21ae0a3*  flow to GDS, route check                setup +0.117, hold +0.080 ns  ``routing.rst``
6    21ae0a3*  whole sign-off                          FAIL: rtl, crossings,         ``signoff.rst``
                                                       electrical, record
7    d6ca50e+  sign-off of rtl, crossings,             PASS; setup +0.341 ns         ``signoff.rst``
               electrical and slack after the fixes
8    c0ce574   equivalence, synthesized and routed     both EQUIVALENT after a       ``project_checks.rst``
                                                       failing run with the
                                                       reference's old names
9    b24d00f   whole sign-off                          SIGNOFF PASS                  ``signoff.rst``
10   29abc7c   SRAM clock padding, route check         leads 0.85 to 1.10 ns; setup  ``clock_tree.rst``
                                                       +0.349, hold +0.070 ns
11   29abc7c   whole sign-off, recorded                SIGNOFF PASS, 29 checks;      ``signoff.rst``
                                                       setup +0.308, hold +0.050 ns
12   ae29ee9   unit tests against the five mutant      three killed, two shown to    ``function.rst``
               survivors, on mutated copies            change no output
13   7168b01   ``make ci`` from a clean checkout       12 steps passed, 16 minutes   this table
==== ========= ======================================= ============================= ===========================
