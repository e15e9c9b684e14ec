# Antennas at global route
# The top left its antennas to the ECO stage, whose four repairs, each with a detailed route of
# the whole top, took most of its 3 h 22 min (698, 79, 16 and 1 diodes, one net left over, run
# top-route-5). Here the global routes are repaired with a margin of 20% on the ratio, so that
# the detailed route starts with diodes where its wires will need them and the ECO stage
# repairs only the last few nets. The detailed route reads the guides from the database, which
# the repair's incremental route updates.
source [file join [file dirname [info script]] .. common antenna_repair.tcl]
repair_antennas_legalized -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
