# Two spare inverters of the spine group at x = 1318 and 1327 um, in series in front of the D input of
# one copy of the register map, which leaves its function as it is

eco_spare spare_inv_30 sg13g2_inv_2 1318.08 937.44
eco_spare spare_inv_31 sg13g2_inv_2 1326.72 945

eco_expect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D _03418_

eco_connect spare_inv_30 A _03418_
eco_connect spare_inv_30 Y pair_inverted
eco_connect spare_inv_31 A pair_inverted
eco_connect spare_inv_31 Y pair_restored
eco_connect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D pair_restored
