# Two spare inverters of the spine group at x = 633 um, in series in front of the D input of
# one copy of the register map, which leaves its function as it is

eco_spare spare_inv_14 sg13g2_inv_2 632.64 801.36
eco_spare spare_inv_15 sg13g2_inv_2 634.56 801.36

eco_expect {u_reg_file.copy\[1\]\[39\]$_DFF_PP0_} D _02832_

eco_connect spare_inv_14 A _02832_
eco_connect spare_inv_14 Y pair_inverted
eco_connect spare_inv_15 A pair_inverted
eco_connect spare_inv_15 Y pair_restored
eco_connect {u_reg_file.copy\[1\]\[39\]$_DFF_PP0_} D pair_restored
