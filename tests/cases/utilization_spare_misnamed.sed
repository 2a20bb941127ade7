# ============================================================================
# utilization_spare_misnamed.sed   Spare named for another size than its cell
# ============================================================================
s/^\(    - spare_1_nand2_2_0 sky130_fd_sc_hd__\)nand2_2 /\1nand2_4 /
