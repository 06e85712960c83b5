Top level, power grid
=====================

Run 10 (runs/bpu_route.rst) met timing but dropped 3.35% on VDD and 3.60% on VSS, against the top's
share of 2%. Run 11 rebuilds the grid above M6 and over the checkpoint macros and keeps the bump
pattern of runs/bpu_outline.rst. It also carries the clock trunk of runs/bpu_route.rst, run 11.

Command, from the project's root::

    make final-top picture-top
    signoff run signoff/bpu.toml --only layout --out build/signoff/bpu.layout

Cause
-----

The worst drop of both rails lay at the four checkpoint macros, 6 mW each, in the hub's centre::

    fail drop/VDD: 3.3507 % (at most 2), 23.5 mV at u_ckpt.g_bank[3].u_bank.u_regfile (311.764, 74.352)
    fail drop/VSS: 3.5986 % (at most 2), 25.2 mV at u_ckpt.g_bank[0].u_bank.u_regfile (290.596, 44.16)

The drop map (``ir/VDD.voltage.csv``) showed 16 to 18 mV at the hub's own cells around the macros and
19 to 25 mV at the macros' pins, against under 3 mV anywhere more than 40 um from the hub's centre.
So about two thirds of the drop arose above M6 and a third in the macros' own access from M4 to M6.
Above M6 the hub's current came down a single M9 strap of 1.6 um under each bump column and crossed to
the far column of macros, 20 um from the nearest bump of the rail, over M8 straps 20 um apart. At
0.4 ohm a square these straps have 0.25 ohm a micron each, and one M9 segment carried 4.1 mA. From M7
down, each macro drew its 8.6 mA through four M5 straps of 0.12 um and one M7 strap per rail.

Both M8 and M9 allow straps of at most 2 um (M8's maximum width in the technology LEF, the deck's
M9.W.5), so a wider strap was not available. The grid now has, in ``flow/bpu/pdn.tcl``:

- four M9 straps of 1.8 um, 4 um apart, under each bump, in place of one of 1.6 um
- M8 straps of 1.8 um with the rails alternating every 3 um, in place of every 10 um
- over the checkpoint macros and their keep-out, M5 straps every 1.08 um and M6 straps every 2.16 um
  (twice the hub's density), and M7 straps of each rail every 3.24 um, joined from M4 to M8

Each bump lands on the four straps under it, so ``[power] sources`` in ``signoff/bpu.toml`` gives
each bump three points 6 um apart on each of its straps (540 points a rail in place of 135).

Steps
-----

Each step rebuilt the grid on run 10's routed layout and ran the sign-off's own drop analysis on it,
with run 10's power figures, so the steps compare the grid alone. Run 10's sign-off counted the
partitions at nothing, since they had no power figure of their own yet. It now counts each at its own
run's 24.49 mW, which raises run 10's figures only to 3.36% and 3.63%, because the worst drop lies at
the checkpoint macros, away from the partitions.

================================================ ========== ==========
Grid                                             VDD drop   VSS drop
================================================ ========== ==========
Run 10                                           3.35%      3.60%
Four M9 straps under each bump                   2.56%      2.64%
and M8 straps every 3 um                         1.67%      1.74%
and M5 and M6 doubled over the checkpoint macros 1.57%      1.27%
and M7 straps over the checkpoint macros         1.34%      1.24%
================================================ ========== ==========

Two M9 straps 3 um apart were too close for the grid generator, which left out every other one, so
the straps stand 4 um apart.

Sign-off
--------

``--only layout`` on run 11's final DEF and GDS passes every check::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.3324 % (at most 2), 9.33 mV at u_ckpt.g_bank[2].u_bank.u_regfile (311.764, 44.16)
            pass drop/VSS: 1.2404 % (at most 2), 8.68 mV at u_ckpt.g_bank[0].u_bank.u_regfile (290.596, 44.16)
    figures: die_area_um2=72505 core_area_um2=70949 cell_area_um2=2250.7 wire_length_um=2.0249e+05 power_mw=197.52

================================ ============ ============ ==========================================
Figure                           Run 10       Run 11       Note
================================ ============ ============ ==========================================
Drop, VDD                        3.35%        1.33%        Limit 2%
Drop, VSS                        3.60%        1.24%
Power, typical corner            50.8 mW      197.5 mW     Partitions at nothing in run 10, at their
                                                           own run's 24.49 mW each in run 11
Router violations                0            0
Wire length                      206,397 um   202,488 um
================================ ============ ============ ==========================================

The denser grid takes M5 to M7 tracks over the checkpoint macros. Global routing ended with three
gcell edges one track over their adjusted capacity (one in run 10), and detailed routing with no
violation after its sixth pass (911, 187, 40, 3, 2, then 0).

Not checked
-----------

The checkpoint macros' 6 mW and the partitions' power are stated figures, not simulated, so the drop
is an estimate. The partitions' own drop (their 1% share) comes on top and is checked in their own
sign-off. Current density is not judged, since ASAP7 states no limits. DRC was not run at the top,
so the spacing of the new M8 and M9 straps has only the router's check.
