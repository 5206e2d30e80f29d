# Top global route and its congestion

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 5_dplace
source $::env(FLOW_DIR)/mce_top/routing.tcl

file delete $flow_reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $flow_reports/congestion.rpt -verbose
write_guides $flow_results/6_groute.guide
save_stage 6_groute

# For the congestion picture, a copy of the layout marks each overflowing
# gcell of the report with a square of TopMetal2 on a net of its own. A gcell
# is 7.2 um, too small to see on the whole die, so each mark is 24 um.
set block [ord::get_db_block]
set marks [odb::dbSWire_create [odb::dbNet_create $block overflow] ROUTED]
[$marks getNet] setSpecial
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
set overflows 0
set report [open [expr {[file exists $flow_reports/congestion.rpt] ? "$flow_reports/congestion.rpt" : "/dev/null"}]]
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x_low y_low x_high y_high]} {
    set x [expr {($x_low + $x_high) / 2.0}]
    set y [expr {($y_low + $y_high) / 2.0}]
    odb::dbSBox_create $marks $top_metal [dbu [expr {$x - 12}]] [dbu [expr {$y - 12}]] [dbu [expr {$x + 12}]] [dbu [expr {$y + 12}]] STRIPE
    incr overflows
  }
}
close $report
write_def $flow_results/6_groute_overflow.def
puts "global route: $overflows gcells with overflow"
