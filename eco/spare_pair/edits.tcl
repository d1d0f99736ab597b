# Two spare inverters of the spine group at x = 1367 um, in series in front of the D input of
# one copy of the register map, which leaves its function as it is

eco_spare spare_inv_36 sg13g2_inv_2 1367.04 1111.32
eco_spare spare_inv_37 sg13g2_inv_2 1368.96 1111.32

eco_expect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D _03143_

eco_connect spare_inv_36 A _03143_
eco_connect spare_inv_36 Y pair_inverted
eco_connect spare_inv_37 A pair_inverted
eco_connect spare_inv_37 Y pair_restored
eco_connect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D pair_restored
