// ECO 1's new logic, written as kit cells over the nets of release 1.2's final database
//
// flow/eco1_cones.py reads this netlist as the patch (make eco1-cones). Every net that no cell here drives is a net
// of the start database, named as it is there; every net that a cell here drives is new and begins with eco1_, and
// no cell takes a net's name, since the equivalence check's reader refuses that. The changed registers appear with
// only the pins that the patch connects: D for the five answer flops, and D and Q for the new flop. The stage gives
// the new flop the clock leaf, reset and scan enable of its nearest neighbours and stitches it into the nearest of
// the shortest scan chains. The script checks each changed register's next state here against the patched RTL's
// synthesized netlist by simulation, with every register output free, before it places anything, and sign-off's
// equivalence check proves the final database against that netlist.
//
// Next state of the answer bits
// The answer register loads a status beat in the cycle of stage 3 and a data beat only outside it, and cfg_write
// is stage 3 with the configuration opcode. So the patched next state of fab_snprsp_data[i] is the release's next
// state (the old D net, which keeps its gates) with cfg_write AND cfg_status[i] ORed in, one a21o beside each flop.
// This and the busy identity below hold for every value of the registers, not only in reachable states: cfg_write
// is a factor of stage 3, which clears the holding term, and a full queue has queue_used 4, so pre_desc_valid is 1.
//
// Preload progress, as the configuration unit defines it in the patched RTL
//   busy without the write's own push  = pre_desc_valid | preload_waiting | meb_preload_open
//   cfg_status[0] = busy | push        = busy | preload_write, since a write refused as queue full finds
//                                        pre_desc_valid high
//   cfg_status[3:1] = queue_used + push
//   cfg_status[4] = incomplete
//   incomplete next = !(push & !busy) & (preload_unlocked | preload_dropped | incomplete)
//
// Start nets read here
//   _00964_   push (preload_write and not full), from the queue's own logic
//   _00963_   NOT preload_write, the queue's decode of cfg_write, offset 0x20 and a count other than 0
//   _38890_ to _38894_   the release's next state of fab_snprsp_data[4] to [0]
// The MEB's preload term of each entry (not free, a refill of a line, no request) and the lookup's and MEB's
// incomplete events read the same start nets as the patched synthesis's cones, found there by signature.
module eco1_logic;

  // busy without the write's own push, and cfg_status[0]
  sky130_fd_sc_hd__nor3_1 eco1_busy_n_cell (.A(eco1_meb_preload_open), .B(\u_lookup.u_window.preload_waiting ),
    .C(pre_desc_valid), .Y(eco1_busy_n));
  sky130_fd_sc_hd__nand2_1 eco1_status_0_cell (.A(eco1_busy_n), .B(_00963_), .Y(eco1_status_0));

  // cfg_status[3:1] = queue_used + push
  sky130_fd_sc_hd__xor2_1 eco1_status_1_cell (.A(\u_config.queue_used[0] ), .B(_00964_), .X(eco1_status_1));
  sky130_fd_sc_hd__nand2_1 eco1_carry_1_cell (.A(\u_config.queue_used[0] ), .B(_00964_), .Y(eco1_carry_1_n));
  sky130_fd_sc_hd__xnor2_1 eco1_status_2_cell (.A(\u_config.queue_used[1] ), .B(eco1_carry_1_n), .Y(eco1_status_2));
  sky130_fd_sc_hd__nand3_1 eco1_carry_2_cell (.A(\u_config.queue_used[0] ), .B(\u_config.queue_used[1] ), .C(_00964_),
    .Y(eco1_carry_2_n));
  sky130_fd_sc_hd__xnor2_1 eco1_status_3_cell (.A(\u_config.queue_used[2] ), .B(eco1_carry_2_n), .Y(eco1_status_3));

  // incomplete: cleared by a push at busy 0, else set by an unlocked or dropped preload line, else kept
  sky130_fd_sc_hd__nor3_1 eco1_keep_n_cell (.A(eco1_preload_unlocked), .B(eco1_preload_dropped),
    .C(\u_config.incomplete ), .Y(eco1_keep_n));
  sky130_fd_sc_hd__a21oi_1 eco1_incomplete_d_cell (.A1(_00964_), .A2(eco1_busy_n), .B1(eco1_keep_n),
    .Y(eco1_incomplete_d));
  sky130_fd_sc_hd__sdfrtp_1 \u_config.incomplete$_DFFE_PN0P_ (.D(eco1_incomplete_d), .Q(\u_config.incomplete ));

  // lookup: a preload line that leaves the last stage with no lock to come
  sky130_fd_sc_hd__o21ai_0 eco1_unlocked_a_cell (.A1(_10368_), .A2(_10436_), .B1(_10440_), .Y(eco1_unlocked_a));
  sky130_fd_sc_hd__nor3_1 eco1_unlocked_cell (.A(meb_alloc_has_request), .B(eco1_unlocked_a), .C(_10452_),
    .Y(eco1_preload_unlocked));

  // MEB: a preload refill answered with an error, dropped at its install
  sky130_fd_sc_hd__nand2_1 eco1_dropped_a_cell (.A(_25936_), .B(meb_rsp_error), .Y(eco1_dropped_a));
  sky130_fd_sc_hd__nor2_1 eco1_dropped_cell (.A(_25939_), .B(eco1_dropped_a), .Y(eco1_preload_dropped));

  // MEB: some entry holds a preload refill; one term for each of the eight entries
  sky130_fd_sc_hd__nor3_1 eco1_meb_0_cell (.A(\u_meb.entry_has_request[0] ), .B(_25951_), .C(_17009_), .Y(eco1_meb_0));
  sky130_fd_sc_hd__nor3_1 eco1_meb_1_cell (.A(\u_meb.entry_has_request[1] ), .B(_26069_), .C(_16945_), .Y(eco1_meb_1));
  sky130_fd_sc_hd__nor3_1 eco1_meb_2_cell (.A(\u_meb.entry_has_request[2] ), .B(_26086_), .C(_16965_), .Y(eco1_meb_2));
  sky130_fd_sc_hd__inv_1 eco1_meb_3_a_cell (.A(_25960_), .Y(eco1_meb_3_a));
  sky130_fd_sc_hd__inv_1 eco1_meb_5_a_cell (.A(_25981_), .Y(eco1_meb_5_a));
  sky130_fd_sc_hd__nor3_1 eco1_meb_4_cell (.A(\u_meb.entry_has_request[4] ), .B(_26049_), .C(_16993_), .Y(eco1_meb_4));
  sky130_fd_sc_hd__nor3_1 eco1_meb_5_cell (.A(\u_meb.entry_has_request[5] ), .B(_25994_), .C(eco1_meb_5_a),
    .Y(eco1_meb_5));
  sky130_fd_sc_hd__nor3_1 eco1_meb_6_cell (.A(\u_meb.entry_has_request[6] ), .B(_26013_), .C(_17039_), .Y(eco1_meb_6));
  sky130_fd_sc_hd__nor3_1 eco1_meb_7_cell (.A(\u_meb.entry_has_request[7] ), .B(_26029_), .C(_17533_), .Y(eco1_meb_7));
  sky130_fd_sc_hd__nor3_1 eco1_meb_127_n_cell (.A(eco1_meb_7), .B(eco1_meb_1), .C(eco1_meb_2), .Y(eco1_meb_127_n));
  sky130_fd_sc_hd__nor4_1 eco1_meb_0456_n_cell (.A(eco1_meb_0), .B(eco1_meb_5), .C(eco1_meb_6), .D(eco1_meb_4),
    .Y(eco1_meb_0456_n));
  // entry 3's term enters the last gate
  sky130_fd_sc_hd__o311ai_0 eco1_meb_open_cell (.A1(\u_meb.entry_has_request[3] ), .A2(eco1_meb_3_a), .A3(_25973_),
    .B1(eco1_meb_127_n), .C1(eco1_meb_0456_n), .Y(eco1_meb_preload_open));

  // answer bits: the release's next state, or cfg_write AND cfg_status[i]
  sky130_fd_sc_hd__a21o_1 eco1_answer_0_cell (.A1(cfg_write), .A2(eco1_status_0), .B1(_38894_), .X(eco1_answer_0));
  sky130_fd_sc_hd__a21o_1 eco1_answer_1_cell (.A1(cfg_write), .A2(eco1_status_1), .B1(_38893_), .X(eco1_answer_1));
  sky130_fd_sc_hd__a21o_1 eco1_answer_2_cell (.A1(cfg_write), .A2(eco1_status_2), .B1(_38892_), .X(eco1_answer_2));
  sky130_fd_sc_hd__a21o_1 eco1_answer_3_cell (.A1(cfg_write), .A2(eco1_status_3), .B1(_38891_), .X(eco1_answer_3));
  sky130_fd_sc_hd__a21o_1 eco1_answer_4_cell (.A1(cfg_write), .A2(\u_config.incomplete ), .B1(_38890_),
    .X(eco1_answer_4));
  sky130_fd_sc_hd__sdfrtp_1 \u_snoop.fab_snprsp_data[0]$_DFFE_PN0P_ (.D(eco1_answer_0));
  sky130_fd_sc_hd__sdfrtp_1 \u_snoop.fab_snprsp_data[1]$_DFFE_PN0P_ (.D(eco1_answer_1));
  sky130_fd_sc_hd__sdfrtp_1 \u_snoop.fab_snprsp_data[2]$_DFFE_PN0P_ (.D(eco1_answer_2));
  sky130_fd_sc_hd__sdfrtp_1 \u_snoop.fab_snprsp_data[3]$_DFFE_PN0P_ (.D(eco1_answer_3));
  sky130_fd_sc_hd__sdfrtp_1 \u_snoop.fab_snprsp_data[4]$_DFFE_PN0P_ (.D(eco1_answer_4));

endmodule
