# Checks that stop the flow after global placement: every endpoint constrained,
# every macro legal, every supply pin on a supply net. Constraints that match
# nothing are caught from the stage's log by the make rule.

set gate_faults {}

# Constraints
if {![check_setup -verbose]} {
  lappend gate_faults "unconstrained endpoints or ports without delays (see check_setup above)"
}

# Macros: inside the core, on the manufacturing grid, apart from each other
set gate_block [ord::get_db_block]
set gate_core [$gate_block getCoreArea]
set gate_grid 1
if {[[ord::get_db_tech] hasManufacturingGrid]} {
  set gate_grid [[ord::get_db_tech] getManufacturingGrid]
}
set gate_macros {}
foreach inst [$gate_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$gate_core xMin] || [$box yMin] < [$gate_core yMin] || [$box xMax] > [$gate_core xMax] || [$box yMax] > [$gate_core yMax]} {
    lappend gate_faults "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $gate_grid || $y % $gate_grid} {
    lappend gate_faults "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend gate_faults "macro [$inst getName] is not fixed"
  }
  foreach other $gate_macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend gate_faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend gate_macros $inst
}

# Supplies: every power and ground pin of every instance is on a supply net
set gate_open 0
foreach inst [$gate_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr gate_open
      if {$gate_open <= 5} {
        lappend gate_faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$gate_open > 5} {
  lappend gate_faults "[expr {$gate_open - 5}] more supply pins are not on a supply net"
}

if {[llength $gate_faults]} {
  foreach fault $gate_faults {
    puts "GATE FAIL  $fault"
  }
  error "placement gate: [llength $gate_faults] faults"
}
puts "GATE PASS  constraints, [llength $gate_macros] macros and supplies"
