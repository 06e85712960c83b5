// Allocation select of revision C1 at u3, on the cut that eco/c1.tcl makes in the routed C0 top, written
// in the hub's spare types for depth.
//
// In C0 each tagged table j ends its allocation in one gate that ANDs the decode of a misprediction with
// provider j - 1 and the table's inverted displaced bit. The fix gives that pin allocates[j - 1] instead:
// the lowest enabled table above provider p = j - 1 exists and its lookup was not displaced. The gate's
// output, chosen_from[p], is then a misprediction with provider p that allocates somewhere, and
// allocate[j] ORs the chosen providers whose target is j. Given that a target exists, provider p's
// target is table j < 5 when j is enabled and the tables between them are disabled, and table 5 when the
// tables between are disabled. The late decodes pass two spares: an AOI22 or AOI221 that forms two
// products (and, for table 5, provider 4's allocation whole), and a NAND2 or an inverter.
//
// Each table enable enters through buffers of the select's own beside the enable's register, which carry
// it to u3 on wires of their own: B1's repeaters, which carry the enables to u3 for C0's logic, keep C0's
// loads, and the select's gates switch on sharp edges. An x4 buffer (u_enabled_b*) carries the enable to
// the gates that form allocates[], whose paths run on through the AND gates and the decodes' gates and
// must meet the clock-alignment window as well as setup; an x2 buffer (u_enabled_s*), fed by the x4
// buffer beside it, carries it to the enable-only terms and the products, which have more time. The
// register's own x1 output so takes one new load.
//
// Synthesis of the same function to these types gave four levels on the decodes' paths (runs/bpu_c1.rst),
// so the select is written as cells. Equivalence with the C1 RTL is proved on the whole netlist.
module bpu_c1_allocate (
  input  logic [4:0] chosen_from,
  input  logic [5:1] enabled,
  input  logic [5:1] kept,
  output logic [5:1] allocate,
  output logic [4:0] allocates
);

  logic [5:1] enabled_b;
  logic [4:1] enabled_s;
  logic [4:1] disabled;
  logic en12, en23, en34, dis23, en123;
  logic sel02, sel13, sel03, sel24, sel14, sel04, sel25, sel15, sel05;
  logic n1, n2, n3a, n3b, n4a, n4b, n5a, n5b;
  logic [5:1] not_kept_enabled;
  logic kept_from3, kept_from2, not_allocates2, not_allocates1;

  // table enables, from TBL_DIS beside its registers: early
  BUFx4_ASAP7_75t_R  u_enabled_b1 (.A(enabled[1]), .Y(enabled_b[1]));
  BUFx4_ASAP7_75t_R  u_enabled_b2 (.A(enabled[2]), .Y(enabled_b[2]));
  BUFx4_ASAP7_75t_R  u_enabled_b3 (.A(enabled[3]), .Y(enabled_b[3]));
  BUFx4_ASAP7_75t_R  u_enabled_b4 (.A(enabled[4]), .Y(enabled_b[4]));
  BUFx4_ASAP7_75t_R  u_enabled_b5 (.A(enabled[5]), .Y(enabled_b[5]));
  BUFx2_ASAP7_75t_R  u_enabled_s1 (.A(enabled_b[1]), .Y(enabled_s[1]));
  BUFx2_ASAP7_75t_R  u_enabled_s2 (.A(enabled_b[2]), .Y(enabled_s[2]));
  BUFx2_ASAP7_75t_R  u_enabled_s3 (.A(enabled_b[3]), .Y(enabled_s[3]));
  BUFx2_ASAP7_75t_R  u_enabled_s4 (.A(enabled_b[4]), .Y(enabled_s[4]));

  INVx2_ASAP7_75t_R  u_dis1   (.A(enabled_s[1]), .Y(disabled[1]));
  INVx2_ASAP7_75t_R  u_dis2   (.A(enabled_s[2]), .Y(disabled[2]));
  INVx2_ASAP7_75t_R  u_dis3   (.A(enabled_s[3]), .Y(disabled[3]));
  INVx2_ASAP7_75t_R  u_dis4   (.A(enabled_s[4]), .Y(disabled[4]));
  NAND2x1_ASAP7_75t_R u_en12  (.A(disabled[1]), .B(disabled[2]), .Y(en12));
  NAND2x1_ASAP7_75t_R u_en23  (.A(disabled[2]), .B(disabled[3]), .Y(en23));
  NAND2x1_ASAP7_75t_R u_en34  (.A(disabled[3]), .B(disabled[4]), .Y(en34));
  NOR2x1_ASAP7_75t_R u_dis23  (.A(enabled_b[2]), .B(enabled_b[3]), .Y(dis23));
  NAND2x1_ASAP7_75t_R u_en123 (.A(disabled[1]), .B(dis23), .Y(en123));

  // selp_j: provider p's target is table j, given that it has one
  NOR2x1_ASAP7_75t_R u_sel02 (.A(disabled[2]), .B(enabled_s[1]), .Y(sel02));
  NOR2x1_ASAP7_75t_R u_sel13 (.A(disabled[3]), .B(enabled_s[2]), .Y(sel13));
  NOR2x1_ASAP7_75t_R u_sel03 (.A(disabled[3]), .B(en12), .Y(sel03));
  NOR2x1_ASAP7_75t_R u_sel24 (.A(disabled[4]), .B(enabled_s[3]), .Y(sel24));
  NOR2x1_ASAP7_75t_R u_sel14 (.A(disabled[4]), .B(en23), .Y(sel14));
  NOR2x1_ASAP7_75t_R u_sel04 (.A(disabled[4]), .B(en123), .Y(sel04));
  NOR2x1_ASAP7_75t_R u_sel25 (.A(enabled_b[4]), .B(enabled_b[3]), .Y(sel25));
  NOR2x1_ASAP7_75t_R u_sel15 (.A(enabled_s[4]), .B(en23), .Y(sel15));
  NOR2x1_ASAP7_75t_R u_sel05 (.A(en12), .B(en34), .Y(sel05));

  // allocations, tables 5 and 4 first: each decode passes two spares
  AOI221x1_ASAP7_75t_R u_n5a (.A1(chosen_from[3]), .A2(disabled[4]), .B1(chosen_from[2]), .B2(sel25),
                              .C(chosen_from[4]), .Y(n5a));
  AOI22x1_ASAP7_75t_R u_n5b (.A1(chosen_from[1]), .A2(sel15), .B1(chosen_from[0]), .B2(sel05), .Y(n5b));
  NAND2x1_ASAP7_75t_R u_allocate5 (.A(n5a), .B(n5b), .Y(allocate[5]));
  AOI22x1_ASAP7_75t_R u_n4a (.A1(chosen_from[3]), .A2(enabled_s[4]), .B1(chosen_from[2]), .B2(sel24), .Y(n4a));
  AOI22x1_ASAP7_75t_R u_n4b (.A1(chosen_from[1]), .A2(sel14), .B1(chosen_from[0]), .B2(sel04), .Y(n4b));
  NAND2x1_ASAP7_75t_R u_allocate4 (.A(n4a), .B(n4b), .Y(allocate[4]));
  AOI22x1_ASAP7_75t_R u_n3a (.A1(chosen_from[2]), .A2(enabled_s[3]), .B1(chosen_from[1]), .B2(sel13), .Y(n3a));
  NAND2x1_ASAP7_75t_R u_n3b (.A(chosen_from[0]), .B(sel03), .Y(n3b));
  NAND2x1_ASAP7_75t_R u_allocate3 (.A(n3a), .B(n3b), .Y(allocate[3]));
  AOI22x1_ASAP7_75t_R u_n2 (.A1(chosen_from[1]), .A2(enabled_s[2]), .B1(chosen_from[0]), .B2(sel02), .Y(n2));
  INVx2_ASAP7_75t_R u_allocate2 (.A(n2), .Y(allocate[2]));
  NAND2x1_ASAP7_75t_R u_n1 (.A(chosen_from[0]), .B(enabled_s[1]), .Y(n1));
  INVx2_ASAP7_75t_R u_allocate1 (.A(n1), .Y(allocate[1]));

  // allocates[p]: the target of provider p exists and was not displaced, that is
  // allocates[p] = kept_enabled[p+1] | disabled[p+1] & allocates[p+1], with kept_enabled[j] = enabled[j] & kept[j],
  // formed two tables at a time (allocates[3], kept_from3, kept_from2), so that an enable
  // passes at most four gates on its way to the gates that form chosen_from[]
  NAND2x1_ASAP7_75t_R u_not_kept_enabled1 (.A(enabled_b[1]), .B(kept[1]), .Y(not_kept_enabled[1]));
  NAND2x1_ASAP7_75t_R u_not_kept_enabled2 (.A(enabled_b[2]), .B(kept[2]), .Y(not_kept_enabled[2]));
  NAND2x1_ASAP7_75t_R u_not_kept_enabled3 (.A(enabled_b[3]), .B(kept[3]), .Y(not_kept_enabled[3]));
  NAND2x1_ASAP7_75t_R u_not_kept_enabled4 (.A(enabled_b[4]), .B(kept[4]), .Y(not_kept_enabled[4]));
  NAND2x1_ASAP7_75t_R u_not_kept_enabled5 (.A(enabled_b[5]), .B(kept[5]), .Y(not_kept_enabled[5]));
  INVx2_ASAP7_75t_R u_allocates4 (.A(not_kept_enabled[5]), .Y(allocates[4]));
  OAI22x1_ASAP7_75t_R u_allocates3 (.A1(enabled_b[4]), .A2(not_kept_enabled[5]), .B1(not_kept_enabled[4]),
                                    .B2(not_kept_enabled[4]), .Y(allocates[3]));
  OAI22x1_ASAP7_75t_R u_kept_from3 (.A1(enabled_b[3]), .A2(not_kept_enabled[4]), .B1(not_kept_enabled[3]),
                                    .B2(not_kept_enabled[3]), .Y(kept_from3));
  OAI22x1_ASAP7_75t_R u_kept_from2 (.A1(enabled_b[2]), .A2(not_kept_enabled[3]), .B1(not_kept_enabled[2]),
                                    .B2(not_kept_enabled[2]), .Y(kept_from2));
  AOI22x1_ASAP7_75t_R u_not_allocates2 (.A1(kept_from3), .A2(kept_from3), .B1(sel25), .B2(allocates[4]),
                                        .Y(not_allocates2));
  INVx2_ASAP7_75t_R u_allocates2 (.A(not_allocates2), .Y(allocates[2]));
  AOI22x1_ASAP7_75t_R u_not_allocates1 (.A1(kept_from2), .A2(kept_from2), .B1(dis23), .B2(allocates[3]),
                                        .Y(not_allocates1));
  INVx2_ASAP7_75t_R u_allocates1 (.A(not_allocates1), .Y(allocates[1]));
  OAI22x1_ASAP7_75t_R u_allocates0 (.A1(enabled_b[1]), .A2(not_allocates1), .B1(not_kept_enabled[1]),
                                    .B2(not_kept_enabled[1]), .Y(allocates[0]));

endmodule
