# Patch table of the top, release 1.5 (implementation plan, section Release 1.5, Top).
# Each row moves one pin: instance and pin, the net it takes, the net it leaves ("-" for none: an
# open spare output). kind is spare (a spare cell of release 1.4) or design (a cell of the design).
# Nets named eco_* are new. Signals, from the bus address bits a3..a0: _02241_ = NOT(a1) AND a0;
# _08632_ is 1 at addresses 4 and 12 to 15 and, with _08646_, gives bit 0 of the read value.
# _17261_ is the NOR3 that drives the D pin of u_core.u_registers.local_rdata[0].
row,kind,instance,cell,pin,net,was,function
1,spare,spare_19_inv0,sg13g2_inv_1,A,_02241_,spare_19_low2,eco_rev_sel_n = NOT(_02241_)
2,spare,spare_19_inv0,sg13g2_inv_1,Y,eco_rev_sel_n,-,
3,spare,spare_19_mux,sg13g2_mux2_1,S,_08632_,spare_19_low0,eco_rdata0_n = _08632_ ? eco_rev_sel_n : _08646_: NOT(read value bit 0) with REVISION at 0x00D
4,spare,spare_19_mux,sg13g2_mux2_1,A0,_08646_,spare_19_low0,
5,spare,spare_19_mux,sg13g2_mux2_1,A1,eco_rev_sel_n,spare_19_low0,
6,spare,spare_19_mux,sg13g2_mux2_1,X,eco_rdata0_n,-,
7,design,_17261_,sg13g2_nor3_1,A,eco_rdata0_n,_08632_,read value bit 0 with REVISION
8,design,_17261_,sg13g2_nor3_1,C,eco_rdata0_n,_08646_,read value bit 0 with REVISION
