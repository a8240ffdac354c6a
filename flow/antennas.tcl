# ANTENNAS
# The margin keeps the repaired nets clear of the rule after detailed routing moves their wires.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
