Repeated-wire delay at the slow corner
======================================

The delay of a long repeated wire was measured on M4, M5, M6 and M7 to set the budgets of the two
stages that cross about 300 um between the hub and a far table partition (S1 to S2 and S4 to S5). Each
chain is 1,200 um of buffers of one size at one spacing, placed in a straight line, with the wire
estimated on one layer by the platform's resistance and capacitance for that layer. The delay per
100 um is taken between the third buffer and the third from the end, away from the chain's ends. The
cells are the SS libraries (0.63 V, 100 C).

Command, from the project's root::

    WIRE_DELAY_VT=L WIRE_DELAY_DIR=build/bpu_table/wire_delay openroad -exit -no_init flow/wire_delay.tcl
    WIRE_DELAY_VT=R WIRE_DELAY_DIR=build/bpu_table/wire_delay openroad -exit -no_init flow/wire_delay.tcl

Best spacing per layer, with the slew at the buffer input there:

===== ===== ============ ========= ============ ====== ============ =========
Layer Vt    Buffer       Spacing   ps / 100 um  Slew   300 um (ps)  BUFx12f
                         (um)                   (ps)                at 100 um
===== ===== ============ ========= ============ ====== ============ =========
M4    LVT   BUFx12f      125       51.7         95     155          51.8
M5    LVT   BUFx12f      125       48.4         86     145          48.8
M6    LVT   BUFx12f      150       39.6         81     119          41.5
M7    LVT   BUFx12f      150       36.7         73     110          39.2
M4    RVT   BUFx12f      125       64.4         99     193          65.1
M5    RVT   BUFx12f      125       60.3         89     181          61.2
M6    RVT   BUFx12f      150       49.8         85     149          52.7
M7    RVT   BUFx12f      150       46.2         77     139          49.6
===== ===== ============ ========= ============ ====== ============ =========

BUFx16f is 1 to 2 ps per 100 um slower than BUFx12f at every spacing, and BUFx4 and BUFx8 are 15 to
40 ps slower. Past 150 to 200 um the delay rises again and the slew passes 120 ps, so the repeaters
of the top's strips are placed every 100 to 150 um.

The figures are estimates from placement-style wire parasitics (no coupling, no vias, straight
wires), so a routed strip will be slower. They agree with the 37 to 72 ps per 100 um that the plan
assumed. With LVT repeaters on M4 and M6, 300 um costs 120 to 155 ps, and with the hub's register
and its local wiring the hub-side share of a partition port is about 300 ps at the slow corner. The
partition's port budgets (650 ps for inputs from the hub, 700 ps for the results) are set from that.
