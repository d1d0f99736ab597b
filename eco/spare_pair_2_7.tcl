# The drill's edits on the top of release 2.7, kept outside the build: they name that layout's
# places, and run as eco/spare_pair/edits.tcl at commit 4cf1ab1.
# Two spare inverters of the spine group at x = 1324 um, in series in front of the D input of
# one copy of the register map, which leaves its function as it is

eco_spare spare_inv_30 sg13g2_inv_2 1323.84 937.44
eco_spare spare_inv_31 sg13g2_inv_2 1325.76 937.44

eco_expect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D _03440_

eco_connect spare_inv_30 A _03440_
eco_connect spare_inv_30 Y pair_inverted
eco_connect spare_inv_31 A pair_inverted
eco_connect spare_inv_31 Y pair_restored
eco_connect {u_reg_file.copy\[2\]\[88\]$_DFF_PP0_} D pair_restored
