# sfd_top power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, partitions joined from TopMetal2

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top region grid
# TopMetal1 straps stay 2.2 um wide on a 40 um pitch, since TopMetal1 is the top's highest routing layer.
# TopMetal2 carries the supply from the edge taps across the die. Straps of 20 um, 10 um apart on a
# 60 um pitch cover two thirds of the layer, under the kit's 70% density limit, and keep the 5 um
# that lines wider than 5 um need over a parallel run of 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.8 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, whose supply pins are their TopMetal1 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(FLOORPLAN_PARTITION_MASTER)
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# FFT SRAMs, rotated, with Metal4 supply pins running east to west under the TopMetal1 straps
# The SRAM pairs fill the spine between the edge taps and the partitions' pin centres, and the top
# routes little over them, so their TopMetal1 straps are 12 um wide and carry the taps' current
# along the spine. The 14 um left in every 40 um hold four or five signal tracks.
# The via stacks down to the SRAM pins stay four cuts wide, as under the 2.2 um straps, since Metal5
# over the east SRAM pair is the top's most congested routing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer TopMetal1 -width 12.0 -spacing 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_columns 4
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
