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

# Routes handed to the detailed router
# The antenna repair's incremental routes write no congestion report, and this OpenROAD writes
# the report of every incremental route to the first route's file, not to the one it is given.
# An empty incremental route writes the report of the final routes for pre_detail_route.tcl and
# saves every guide again. After a first route with no overflow it is not allowed to overflow,
# so any track over capacity left by the repairs stops the flow here (GRT-0116).
global_route -start_incremental
global_route -end_incremental
