# Patch table of the partition, release 1.5 (implementation plan, section Release 1.5, Partition).
# Each row moves one pin: instance and pin, the net it takes, the net it leaves ("-" for none: an
# open spare output). kind is spare (a spare cell of release 1.4) or design (a cell of the design).
# Nets named eco_* are new. The function is that of the spare cell, or the reason for a design pin.
# Signals: adc_running = u_adc_running.q; ctrl_write = _01086_ (a write to CTRL this cycle);
# _00712_ = NOT(PAIR_SHIFT) while the address is CTRL's.
row,kind,instance,cell,pin,net,was,function
1,spare,spare_27_nand1,sg13g2_nand2_1,A,u_adc_running.q,spare_27_low1,eco_guard_pass = NAND(adc_running; ctrl_write): 0 on a CTRL write while the ADC domain runs
2,spare,spare_27_nand1,sg13g2_nand2_1,B,_01086_,spare_27_low1,
3,spare,spare_27_nand1,sg13g2_nand2_1,Y,eco_guard_pass,-,
4,spare,spare_28_inv0,sg13g2_inv_1,A,_00712_,spare_28_low2,eco_pair_shift_hold = NOT(_00712_): PAIR_SHIFT during a CTRL write
5,spare,spare_28_inv0,sg13g2_inv_1,Y,eco_pair_shift_hold,-,
6,spare,spare_28_mux,sg13g2_mux2_1,S,eco_guard_pass,spare_28_low0,eco_pair_shift_d = eco_guard_pass ? _15203_ : eco_pair_shift_hold
7,spare,spare_28_mux,sg13g2_mux2_1,A0,eco_pair_shift_hold,spare_28_low0,
8,spare,spare_28_mux,sg13g2_mux2_1,A1,_15203_,spare_28_low0,
9,spare,spare_28_mux,sg13g2_mux2_1,X,eco_pair_shift_d,-,
10,design,u_regs.pair_shift$_DFFE_PN0P_,sg13g2_sdfrbpq_1,D,eco_pair_shift_d,_15203_,PAIR_SHIFT loads its guarded next value
11,spare,spare_27_nand0,sg13g2_nand2_1,A,_01086_,spare_27_low1,eco_ctrl_write_n = NAND(ctrl_write; ctrl_write)
12,spare,spare_27_nand0,sg13g2_nand2_1,B,_01086_,spare_27_low1,
13,spare,spare_27_nand0,sg13g2_nand2_1,Y,eco_ctrl_write_n,-,
14,spare,spare_27_nor0,sg13g2_nor2_1,A,eco_ctrl_write_n,spare_27_low1,eco_phase1_load = NOR(eco_ctrl_write_n; adc_running): a CTRL write while the ADC domain is held
15,spare,spare_27_nor0,sg13g2_nor2_1,B,u_adc_running.q,spare_27_low2,
16,spare,spare_27_nor0,sg13g2_nor2_1,Y,eco_phase1_load,-,
17,design,_16141_,sg13g2_mux2_1,S,eco_phase1_load,_01086_,STROBE_PHASE bit 1 loads only on a guarded write
18,spare,spare_29_mux,sg13g2_mux2_1,S,eco_guard_pass,spare_29_low0,eco_strobe_phase0_d = eco_guard_pass ? _01088_ : STROBE_PHASE bit 0
19,spare,spare_29_mux,sg13g2_mux2_1,A0,u_regs.strobe_phase[0],spare_29_low0,
20,spare,spare_29_mux,sg13g2_mux2_1,A1,_01088_,spare_29_low0,
21,spare,spare_29_mux,sg13g2_mux2_1,X,eco_strobe_phase0_d,-,
22,design,u_regs.strobe_phase[0]$_DFFE_PN0P_,sg13g2_sdfrbpq_1,D,eco_strobe_phase0_d,_01088_,STROBE_PHASE bit 0 loads its guarded next value
23,spare,spare_25_mux,sg13g2_mux2_1,S,eco_guard_pass,spare_25_low0,eco_strobe_phase2_d = eco_guard_pass ? _01090_ : STROBE_PHASE bit 2
24,spare,spare_25_mux,sg13g2_mux2_1,A0,u_regs.strobe_phase[2],spare_25_low0,
25,spare,spare_25_mux,sg13g2_mux2_1,A1,_01090_,spare_25_low0,
26,spare,spare_25_mux,sg13g2_mux2_1,X,eco_strobe_phase2_d,-,
27,design,u_regs.strobe_phase[2]$_DFFE_PN0P_,sg13g2_sdfrbpq_1,D,eco_strobe_phase2_d,_01090_,STROBE_PHASE bit 2 loads its guarded next value
