# spare groups, inserted after the first global placement and ahead of the chain
# A group holds what a small patch needs (an enable or select term, a compare bit, a status
# bit, a hold fix), 210.5 um2 with its ties. Implementation plan, section Spare cells.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/common/spares_and_chain.tcl
export SPARE_GROUP = flop:sg13g2_sdfrbpq_1 mux:sg13g2_mux2_1 delay:sg13g2_dlygate4sd3_1 \
  xor:sg13g2_xor2_1 aoi:sg13g2_a21oi_1 buf:sg13g2_buf_2 nand0:sg13g2_nand2_1 nand1:sg13g2_nand2_1 \
  nor0:sg13g2_nor2_1 nor1:sg13g2_nor2_1 inv0:sg13g2_inv_1 inv1:sg13g2_inv_1 \
  diode0:sg13g2_antennanp diode1:sg13g2_antennanp
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_MIN_SPAN = 40
