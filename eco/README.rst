ECO flow
========

These rules run at commit ``d107fa8`` (release 1.5), on release 1.4's RTL
and database: ``git checkout d107fa8 && make eco-signoff``. From release
1.6 the RTL holds finding 35, the patches here no longer apply to it, and
the ``Makefile`` no longer includes these rules.

The make rules in this folder carry a functional change into the routed
database of the current release (``build/esno/final.odb``) as a change of the
metal masks alone, built from the release's spare cells. Release 1.5 is
design review finding 35 made this way on release 1.4. Release 1.1 was made
on release 1.0 by a flow that placed new cells; its files are in commit
``4077481``.

A change supplies its RTL, specification, model and test changes as unified
patches ``eco/NN-name.patch``, which ``make eco-src`` applies in name order
to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/``, ``scripts/``,
``doc/`` and ``design.json`` under ``build/eco/src``. ``eco/design.json`` is
the sign-off command's design file with its paths in that copy, and
``signoff/esno_eco.toml`` the change's sign-off configuration with its
``[frozen]`` table.

======================== ================================================
target                   what it does
======================== ================================================
``eco-synth``            synthesizes the patched copy
``eco-synth-patched``    the base release's synthesis with the cones that
                         the change can alter copied from that synthesis:
                         the sign-off's ``files.synth``
``eco-layout``           finds the edits in the base netlist, connects the
                         spares, cuts the wires of the nets that lost pins,
                         routes the new pins and merges the routing
``eco-gds``              runs the flow's final stage on the ECO database
``eco-frozen-check``     the sign-off's frozen check alone
``eco-check-floorplan``  the spares used and those left by unit
``eco-signoff``          the whole sign-off of the change and its checks
``eco-paths``            the worst setup and hold paths of the block and
                         through the used spares, on the sign-off's
                         extraction
``eco-compare-timing``   every endpoint against the base release, each on
                         its own sign-off's extraction; fails on an
                         endpoint that lost more than 1 ps off the
                         change's traced paths
======================== ================================================

The edits are specific to the change: ``scripts/eco_spare_edits.py`` finds
each new gate's inputs and sinks in the base netlist by function. Spares
are named ``spare_UNIT_cNNN_CELL_K`` and their inputs sit on the tie nets
``spare_UNIT_cNNN_low_K`` (specification, section "Spare cells"). The
routing keeps every net that reaches Metal5, and every clock, fixed, and
blocks Via4 and Metal5 around the new pins, so the change leaves Via4 and
everything above it as it was (run record "Release 1.5: finding 35 as a
metal-only ECO").
