..
   ===========================================================================
   flow_checks.rst
   The global-placement checks seen to fail on bad inputs
   ===========================================================================

====================================
Global-placement checks on bad input
====================================

1 Run
=====

The checks that end the slice's global-placement stage (``check_design`` in
``flow/checks.tcl``, after ``read_constraints``) were run on the slice's
global-placement database with four bad inputs made in a scratch folder, and
once on the unchanged database. The bad inputs were: a constraint on a port that
does not exist, the constraints without the slice's input delays, one SRAM
unfixed and moved by one database unit, and one cell's VDD pin disconnected.

2 Results
=========

Each bad input stopped the stage with an error, and the unchanged database
passed, as the following lines from the logs show::

   constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
   Error: ... 1 constraints in .../bad_match.sdc match nothing
   unconstrained endpoint: fill_check[6]$_DFF_P_/SI
   illegal macro: u_data_sram0.u_macro is not fixed (PLACED)
   Error: ... 1 macro faults
   unconnected supply: _21091_/VDD
   Error: ... 1 supply pins unconnected

   check: every endpoint is constrained
   check: 8 macros legal
   check: every supply pin is on the grid

The scratch script that made the bad inputs is not part of the flow and was not
kept. The floorplan check and the SLVT-share check keep their bad inputs in
``tests/cases/`` and CI runs them on every landing.
