# Timing of the placed design at the slow corner, in one mode

source flow/$::env(DESIGN_TOP)/setup.tcl

read_db [stage_path 5_place odb]
read_sdc $::env(REPORT_SDC)
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $::env(REPORT_SDC) \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary
set channel [open $report a]
puts $channel "== $summary"
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_min_period >> $report
