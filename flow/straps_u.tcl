# The M7 straps carry the current of the MCS SRAM and the east stack up to
# 21.6 um from the chip's nearest M8 strap, and M7 is no wider than 0.544 um.
# East of x = 104 um there is a pair every 5.4 um, and over the MCS SRAM
# every 2.7 um. With the chip's M8 grid three quarters of a pitch south, the
# MCS SRAM read 3.07% of drop on the plain grid and 1.69% on this one.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 104.6 -number_of_straps 8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 112.7 -number_of_straps 4
