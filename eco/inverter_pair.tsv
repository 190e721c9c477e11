# Inverter pair on a non-critical net
#
# Two spare inverters of group spare_g07 put in series on net _040585_
# (_119786_/Y to _119787_/B1, 11.6 um, 3.86 ns of setup slack at slow on
# placement parasitics), which keeps the function. Chosen on run 031's
# final base database as the group nearest the core's centre and the
# shortest two-pin net beside it.
connect	spare_g07_inv_0	A	_040585_
move_load	spare_g07_inv_1	A	spare_g07_inv_0	Y
move_load	_119787_	B1	spare_g07_inv_1	Y
