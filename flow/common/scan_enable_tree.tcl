# Planned buffer tree of scan_en
#
# scan_en reaches every scan flop, every clock gate's test enable and, at the
# top, the gates that hold the bank enables off in shift. We build its tree by
# hand, so that its depth and latest arrival are known. Whatever buffers and
# inverters synthesis and placement put on it are taken out first. Then the
# pins are split in halves across the longer side of their spread until a
# group has at most eight (the kit's fanout limit), a buffer goes to the
# centre of each group, and the buffers' inputs are grouped in the same way,
# level by level, until eight or fewer hang on the root net. Pins that want
# scan_en inverted get one inverter and a tree of their own below it.

set block [ord::get_db_block]
set scan_enable_inverter sg13g2_inv_4
set scan_enable_fanout 8

# Buffers by level: sg13g2_buf_4 unless the level's script gives smaller
# ones for some levels in scan_enable_cells (level, cell, ...)
if {![info exists ::scan_enable_cells]} {
  set ::scan_enable_cells {}
}
set scan_enable_upper_cell sg13g2_buf_4

proc scan_enable_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_en tree: [$inst getName] has no output"
}

# Loads of a net through buffers and inverters, by polarity. The buffers and
# inverters passed on the way are listed for removal.
proc scan_enable_loads {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend ::scan_enable_removed $inst
      scan_enable_loads [[scan_enable_output $inst] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend ::scan_enable_removed $inst
      scan_enable_loads [[scan_enable_output $inst] getNet] [expr {!$inverted}]
    } elseif {$inverted} {
      lappend ::scan_enable_inverted_loads $iterm
    } else {
      lappend ::scan_enable_direct_loads $iterm
    }
  }
}

proc scan_enable_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc scan_enable_entry {iterm} {
  lassign [scan_enable_location $iterm] x y
  return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
}

# Halves across the longer side until every group has at most the fanout
proc scan_enable_groups {entries fanout} {
  if {[llength $entries] <= $fanout} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

# Buffers level by level over pins that all sit on one net; returns the
# entries left on that net and the levels built
proc scan_enable_build {entries prefix} {
  set level 0
  while {[llength $entries] > $::scan_enable_fanout} {
    incr level
    set next {}
    set index 0
    foreach group [scan_enable_groups $entries $::scan_enable_fanout] {
      set pins [lmap entry $group {lindex $entry 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name ${prefix}_l${level}_${index}_
      set cell $::scan_enable_upper_cell
      if {[dict exists $::scan_enable_cells $level]} {
        set cell [dict get $::scan_enable_cells $level]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name $name]
      set buffer [$::block findInst [get_full_name $buffer]]
      lappend next [list "[$buffer getName]/A" $x $y]
      incr index
      incr ::scan_enable_buffers
    }
    set entries $next
  }
  return [list $entries $level]
}

set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net

# An input buffer on the port stays, and the tree hangs below it
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set first [[lindex $port_loads 0] getInst]
  if {[string match sg13g2_buf_* [[$first getMaster] getName]]} {
    set root_net [[scan_enable_output $first] getNet]
  }
}

set ::scan_enable_removed {}
set ::scan_enable_direct_loads {}
set ::scan_enable_inverted_loads {}
scan_enable_loads $root_net 0

foreach iterm [concat $::scan_enable_direct_loads $::scan_enable_inverted_loads] {
  $iterm disconnect
}
foreach inst $::scan_enable_removed {
  set net [[scan_enable_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $::scan_enable_direct_loads {
  $iterm connect $root_net
}

set ::scan_enable_buffers 0
set direct_entries [lmap iterm $::scan_enable_direct_loads {scan_enable_entry $iterm}]

# One inverter at the centre of the inverted loads, and their own tree
set inverted_count [llength $::scan_enable_inverted_loads]
set inverted_levels 0
if {$inverted_count > 0} {
  set inverted_net [odb::dbNet_create $block scan_en_inverted]
  foreach iterm $::scan_enable_inverted_loads {
    $iterm connect $inverted_net
  }
  set entries [lmap iterm $::scan_enable_inverted_loads {scan_enable_entry $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_inverter] scan_en_inverter]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $root_net
  [$inverter findITerm Y] connect $inverted_net
  lassign [scan_enable_build $entries scan_en_inverted] left inverted_levels
  lappend direct_entries [list "scan_en_inverter/A" $x $y]
}

lassign [scan_enable_build $direct_entries scan_en] left levels

# The repairs after this would buffer the tree again from its root, as they
# do any large net, so its nets and cells are kept as built. The root net
# stays free for the port's buffer and antenna diode.
set tree_nets {}
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[[scan_enable_output $inst] getNet] getName]
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
puts "scan_en tree: [llength $::scan_enable_removed] buffers and inverters taken out,\
  [llength $::scan_enable_direct_loads] pins and $inverted_count inverted pins,\
  $::scan_enable_buffers buffers in $levels levels ($inverted_levels below the inverter),\
  [llength $left] loads on the root net"
