Revision B0
===========

Revision B0 is the A0 design with the B0 port budgets and the update bus on
the south edge. It is made by an ECO on the routed A0 top and shares A0's
netlist, clock trees and partitions. The specification's section on revision
B0 gives the plan and its budget. The frozen RTL, its testbench and the A0
scripts stay as they are, so make rebuilds A0 unchanged, and B0 needs no RTL
or test change. This folder therefore holds no patch.

Files
-----

================= ==============================================================
File              Contents
================= ==============================================================
``b0.tcl``        The ECO, run by the router on the routed A0 top
``b0_timing.tcl`` Worst port paths of a layout against the B0 budgets, one
                  corner a session
================= ==============================================================

The constraints of B0 are ``constraints/bpu_func_b0.sdc`` and
``constraints/bpu_shift_b0.sdc``, and its sign-off configuration is
``signoff/bpu_b0.toml``. The commands that call the router and the
equivalence checker are in ``tools/``.

Building
--------

======================= ========================================================
Target                  Result
======================= ========================================================
``make eco-b0``         ``build/bpu_b0/orfs/results/asap7/bpu/base/5_route.odb``
                        from the A0 top's ``6_final.odb``, with a log of each
                        update net's repeaters and the change count
``make final-b0``       The same folder's ``6_final`` database, DEF, netlist,
                        SPEF and merged GDS, by the flow's own last steps
``make equiv-b0``       B0's netlist proved equal to the A0 layout's netlist and
                        to A0's synthesized netlist
``make timing-b0``      Request, prediction and update paths of A0 and B0 at the
                        slow and fast corners, from each sign-off run's
                        parasitics
======================= ========================================================

``make eco-b0`` needs the routed A0 top and the partition's views, which
``make final-top`` leaves in the build folder. The sign-off of B0 is
``signoff run signoff/bpu_b0.toml``. It reads A0's partition sign-off
(``build/signoff/bpu_table/report.json``) and, for ``make timing-b0``, A0's
top sign-off must have run too.

The ECO
-------

The script reads the routed A0 top, extracts its wires and reads the B0
constraints. For each update port it finds the buffers between the port and
the logic, and decides from the A0 hold timing, over both modes at the fast
corner, how long a tail of that chain to keep in place. It then removes the
fill, moves the update pins, removes the other repeaters with their wires,
puts a buffer at each update input pin, so that the long wire to the tail
is driven inside the block and the timing model's port arcs match the
layout, and routes the changed nets again on M2 to M5. Setup and hold are repaired
only where an update path misses, with every A0 cell locked and every net
and cell outside the update nets held. The script stops if more than 3% of
the top's cells (rounded down) have changed, if a pin leaves the middle
third, or if a clock net was routed again. It fills the rows again and
writes ``5_route.odb`` with its SDC. The flow's final steps take it from
there, as they do for A0.

The ECO on the rebuilt A0 (run ``top_14``) takes under a minute, and the
final steps about 15 seconds, with four threads.
