# Spare settings of the bad case

# Spare cells
set spare_cluster {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_dfrbp_1 1}
set spare_reach 150.0
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_share {1.5 2.0}
