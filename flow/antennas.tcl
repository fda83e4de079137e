# Antennas are repaired on the global routes with a 30% margin below the ratios, so that the
# detailed routes, which differ a little, stay within them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
