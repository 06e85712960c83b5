Partition placement check on bad inputs
=======================================

The placement check that CI runs on the partition (``flow/scripts/bpu_table_check.tcl``, called by
``make check-table``) was run once on each kind of bad input that it must refuse, on the placed
database of a CI run of commit 2872b54. The constraint faults are edited copies of
``constraints/bpu_table_func.sdc``; the layout faults come from ``tests/cases/placement_faults.tcl``,
run in the router on the placed database with ``FAULT`` set to ``macro`` (bank 0 moved up by 100
database units) or ``supply`` (bank 0's ``VDD`` pin disconnected). Each run exited 1:

============================================= ===================================================
Bad input                                     Check's output
============================================= ===================================================
A ``get_pins u_missing/D`` line in the SDC    ``FAIL get_pins u_missing/D matches nothing``
The ``res_*`` output delays removed           ``FAIL unconstrained endpoints``
Bank 0 moved off the row grid                 ``FAIL g_bank\[0\].u_bank.u_ram is off the row grid``,
                                              and the grid checks of ``VDD`` and ``VSS`` fail
Bank 0's ``VDD`` pin disconnected             ``FAIL g_bank\[0\].u_bank.u_ram/VDD has no supply net``
============================================= ===================================================

The same check passes on the unedited database and constraints.
