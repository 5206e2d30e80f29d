# Copy of a one-module netlist in which the clock gates whose instance names
# match a pattern are held open and their enables moved to the D inputs of
# their flops, as in a design without clock gating; usage:
# tclsh ungate.tcl LIBERTY PATTERN IN OUT

lassign $argv liberty pattern source target

proc fail {message} {
  puts stderr "ungate: $message"
  exit 1
}

# Pin directions and functions of the kit's cells, and the clock pin of
# each flop
set cells {}
set flop_clocks {}
set file [open $liberty]
set cell ""
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    dict set cells $cell {}
    set pin ""
  } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    dict set cells $cell $pin {direction "" function ""}
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
    dict set cells $cell $pin direction $direction
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set cells $cell $pin function [string map {" " ""} $function]
  } elseif {$cell ne "" && [regexp {^\s*clocked_on\s*:\s*"?(\w+)"?} $line -> clock]} {
    dict set flop_clocks $cell $clock
  }
}
close $file
if {![dict size $cells]} {
  fail "no cells in $liberty"
}

# A buffer or an inverter has one input and one output that repeats it
proc repeater {cell} {
  set inputs {}
  set outputs {}
  dict for {pin attributes} [dict get $::cells $cell] {
    switch [dict get $attributes direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin [dict get $attributes function] }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 2} {
    return {}
  }
  lassign $outputs output function
  set input [lindex $inputs 0]
  if {$function eq $input || $function eq "($input)"} {
    return [list $input $output 0]
  }
  if {$function in [list "!$input" "!($input)" "$input'"]} {
    return [list $input $output 1]
  }
  return {}
}

proc outputs {cell} {
  set outputs {}
  dict for {pin attributes} [dict get $::cells $cell] {
    if {[dict get $attributes direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

set file [open $source]
set text [read $file]
close $file

# Every instance with its pins and nets. Macros and submodules are read too,
# so that one on a gated clock is seen.
set instance_re {(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);}
set any_instance_re {(?:^|\n)\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\.[^;]*)\);}
set instances {}
foreach {match cell name body} [regexp -all -inline $any_instance_re $text] {
  set name [string trim $name]
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    # An escaped name ends at a space, which goes with it
    if {[string index $net 0] eq "\\"} {
      append net " "
    }
    dict set pins $pin $net
  }
  dict set instances $name [dict create cell $cell pins $pins]
}

# A gated clock that leaves through an output can't be followed
set outputs_of_module {}
foreach {match names} [regexp -all -inline {(?:^|\n)\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);} $text] {
  foreach port [split $names ,] {
    dict set outputs_of_module [string trim $port] 1
  }
}

# Loads of every net by pin. A kit cell's outputs drive the net and are no
# load. A pin of another instance counts as a load.
set loads {}
dict for {name instance} $instances {
  set cell [dict get $instance cell]
  dict for {pin net} [dict get $instance pins] {
    if {[dict exists $cells $cell $pin] && [dict get $cells $cell $pin direction] eq "output"} {
      continue
    }
    dict lappend loads $net [list $name $pin]
  }
}

# The loads of a clock tree below a net, through buffers and inverters, each
# with the inversion from the net to it. Cells without an output, such as
# antenna diodes, are no clock sinks and are left out.
proc clock_loads {net {inverted 0}} {
  if {[dict exists $::outputs_of_module $net]} {
    fail "the clock net $net leaves the module"
  }
  set found {}
  foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
    lassign $load name pin
    set cell [dict get $::instances $name cell]
    if {[dict exists $::cells $cell]} {
      if {![llength [outputs $cell]]} {
        continue
      }
      set path [repeater $cell]
      if {[llength $path] && [lindex $path 0] eq $pin} {
        lassign $path _ output inverts
        set next [dict get $::instances $name pins $output]
        lappend found {*}[clock_loads $next [expr {$inverted ^ $inverts}]]
        continue
      }
    }
    lappend found [list $name $pin $inverted]
  }
  return $found
}

set gates {}
dict for {name instance} $instances {
  if {[string match sg13g2_*lgcp_* [dict get $instance cell]] && [string match $pattern $name]} {
    lappend gates $name
  }
}
if {![llength $gates]} {
  fail "no clock gate matches $pattern in $source"
}
set below {}
foreach gate $gates {
  dict set below $gate [clock_loads [dict get $instances $gate pins GCLK]]
}

# A gate below an ungated one keeps the upper enable as well, so gates are
# taken from the clock root down
set enable {}
set added_nets {}
set added_cells {}
set count 0
proc new_net {} {
  global count added_nets
  incr count
  lappend added_nets "ungated_$count"
  return "ungated_$count"
}

set pending $gates
while {[llength $pending]} {
  set next {}
  foreach gate $pending {
    set upper ""
    foreach other $gates {
      foreach load [dict get $below $other] {
        if {[lrange $load 0 1] eq [list $gate CLK]} {
          set upper $other
        }
      }
    }
    if {$upper ne "" && ![dict exists $enable $upper]} {
      lappend next $gate
      continue
    }
    set own [dict get $instances $gate pins GATE]
    if {$upper ne ""} {
      set both [new_net]
      lappend added_cells "sg13g2_and2_1 ungate_and_$count (.A($own), .B([dict get $enable $upper]), .X($both));"
      set own $both
    }
    dict set enable $gate $own
  }
  if {[llength $next] == [llength $pending]} {
    fail "the clock gates matching $pattern feed each other"
  }
  set pending $next
}

# Each flop under an ungated gate loads only when the gate would have let
# the clock through. Another gate under it gets the enable on its own.
set new_pins {}
set sinks 0
foreach gate $gates {
  set gate_enable [dict get $enable $gate]
  dict set new_pins $gate GATE "1'b1"
  foreach load [dict get $below $gate] {
    lassign $load name pin inverted
    set cell [dict get $instances $name cell]
    set gate_below [expr {[string match sg13g2_*lgcp_* $cell] && $pin eq "CLK"}]
    set flop_below [expr {[dict exists $flop_clocks $cell] && $pin eq [dict get $flop_clocks $cell]}]
    if {!$gate_below && !$flop_below} {
      fail "$name ($cell) pin $pin on the clock of $gate can't be given an enable"
    }

    # The enables below are timed for the rising edge of the gated clock
    if {$inverted} {
      fail "$name ($cell) pin $pin sits on the inverted clock of $gate"
    }
    if {$name in $gates} continue
    if {$gate_below} {
      set both [new_net]
      lappend added_cells "sg13g2_and2_1 ungate_and_$count (.A([dict get $instances $name pins GATE]), .B($gate_enable), .X($both));"
      dict set new_pins $name GATE $both
      continue
    }
    set pins [dict get $instances $name pins]
    if {![dict exists $pins Q] || [dict get $pins Q] eq "" || ![dict exists $pins D]} {
      fail "$name has no Q to hold or no D"
    }
    set data [new_net]
    lappend added_cells "sg13g2_mux2_1 ungate_mux_$count (.A0([dict get $pins Q]), .A1([dict get $pins D]), .S($gate_enable), .X($data));"
    dict set new_pins $name D $data
    incr sinks
  }
}

# Rewrite the changed pins in place
set result ""
set position 0
while {[regexp -indices -start $position $instance_re $text match cell name body]} {
  set instance [string trim [string range $text {*}$name]]
  set statement [string range $text {*}$match]
  if {[dict exists $new_pins $instance]} {
    dict for {pin net} [dict get $new_pins $instance] {
      if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement]} {
        fail "$instance has no pin $pin"
      }
    }
    dict unset new_pins $instance
  }
  append result [string range $text $position [expr {[lindex $match 0] - 1}]] $statement
  set position [expr {[lindex $match 1] + 1}]
}
append result [string range $text $position end]
if {[dict size $new_pins]} {
  fail "[dict size $new_pins] instances to change not found again, such as [lindex [dict keys $new_pins] 0]"
}

# New nets after the module header, new cells before its end
set header_end [string first ";" $result]
set declarations [join [lmap net $added_nets { string cat "  wire " $net ";" }] \n]
set result [string cat [string range $result 0 $header_end] \n $declarations [string range $result $header_end+1 end]]
set module_end [string last "endmodule" $result]
set cells_text [join [lmap cell $added_cells { string cat "  " $cell }] \n]
set result [string cat [string range $result 0 $module_end-1] $cells_text \n [string range $result $module_end end]]

set file [open $target w]
puts -nonewline $file $result
close $file
puts "ungated [llength $gates] clock gates matching $pattern, $sinks flops given their enables, [llength $added_cells] added cells"
