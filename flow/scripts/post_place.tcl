# End of placement

# Supplies
# Port buffers, scan buffers and repair buffers join the supply nets by the grid's rules.
global_connect

# Setup at the slow corner, by path group

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]
puts $report [format "%-16s %10s %12s %10s" "path group" "WNS (ps)" "TNS (ps)" "failing"]

set endpoints [sta::endpoints]
foreach group [sta::path_group_names] {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $endpoints {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst < 1e20} {
    set line [format "%-16s %10.1f %12.1f %10d" $group $worst $total $failing]
    puts $report $line
    utl::info FLW 940 "Placed setup, $line"
  }
}
close $report

foreach group {clk_link clk_fab scan_clk} {
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
}
report_checks -path_delay max -scenes slow -path_group {path delay} -group_path_count 2 -digits 1 >> $report_file
