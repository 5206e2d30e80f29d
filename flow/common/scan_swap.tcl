# Every flop becomes its scan twin in place, with its enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# The twins have two pins more, so the database can't swap the master: we make
# the twin, move the connections over, drop the flop and give its name back.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "flops left without scan: [lrange $plain 0 9]"
}
