ECO flow
========

The make rules in this folder carry a functional change into the routed
database of the current release (``build/esno/final.odb``) without a new
layout run. Release 1.1 was made this way on release 1.0, and its files are
in commit ``4077481``.

A change supplies:

* its RTL, model and test changes as unified patches ``eco/NN-name.patch``,
  which ``make eco-src`` applies in name order to a copy of ``rtl/``,
  ``model/``, ``tb/``, ``tests/``, ``scripts/`` and ``design.json`` under
  ``build/eco/src``,
* ``eco/registers.txt``, the registers whose next-state function changes,
  is added or is removed, one a line with its reason,
* ``eco/design.json``, the sign-off command's design file with its paths in
  the patched copy,
* ``signoff/esno_eco.toml``, its sign-off configuration with a ``[frozen]``
  section that starts from the base release's final DEF. ``make eco-frozen``
  writes its exceptions from the cells that the session added and removed.

``make eco-synth`` resynthesizes the copy, ``make eco-edits`` traces the
changed registers' cones and writes the netlist edits, reusing every net of
the base netlist that has the function a cone needs, and ``make eco-gds``
runs the session (``flow/eco.tcl``) and the flow's final stage. The whole
sign-off of the change is ``make eco-signoff``, and ``ECO_CI_STEPS`` lists
the steps to add to ``CI_STEPS``.

Spare cells
-----------

From release 1.4 the layout carries spare cells for changes of the metal
masks alone (specification, section "Spare cells"). Each spare is named
``spare_UNIT_cNNN_CELL_K``, with ``UNIT`` one of ``lane0``, ``lane1``,
``estimator``, ``cfg_decode``, ``result_fifo``, ``report``, ``wb_west``
and ``wb_east``, and its inputs sit on the tie nets
``spare_UNIT_cNNN_low_K``. The session above places new cells, takes the
fill out and fills the rows again, so it changes every layer. A metal-only
change instead connects spares in place of new cells and keeps every cell,
the decap and the fill where they are.
