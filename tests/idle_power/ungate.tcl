# Copy of a one-module netlist in which the clock gates whose instance names
# match a pattern are held open and their enables moved to the D inputs of
# their flops, as in a design without clock gating; usage:
# tclsh ungate.tcl PATTERN IN OUT

lassign $argv pattern source target
set file [open $source]
set text [read $file]
close $file

proc fail {message} {
  puts stderr "ungate: $message"
  exit 1
}

# Instances of kit cells, with their pins and nets
set instance_re {(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);}
set instances {}
foreach {match cell name body} [regexp -all -inline $instance_re $text] {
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

# Loads of every net by pin
set loads {}
dict for {name instance} $instances {
  dict for {pin net} [dict get $instance pins] {
    dict lappend loads $net [list $name $pin]
  }
}

# The clock nets below a gate, through buffers
proc clock_nets {net} {
  set nets [list $net]
  foreach load [expr {[dict exists $::loads $net] ? [dict get $::loads $net] : {}}] {
    lassign $load name pin
    set instance [dict get $::instances $name]
    if {[string match sg13g2_buf_* [dict get $instance cell]] && $pin eq "A"} {
      lappend nets {*}[clock_nets [dict get $instance pins X]]
    }
  }
  return $nets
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
    set clock [dict get $instances $gate pins CLK]
    set upper ""
    foreach other $gates {
      if {$other ne $gate && $clock in [clock_nets [dict get $instances $other pins GCLK]]} {
        set upper $other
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
foreach gate $gates {
  set gate_enable [dict get $enable $gate]
  dict set new_pins $gate GATE "1'b1"
  foreach net [clock_nets [dict get $instances $gate pins GCLK]] {
    foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
      lassign $load name pin
      set cell [dict get $instances $name cell]
      if {[string match sg13g2_buf_* $cell] && $pin eq "A"} continue
      if {$name in $gates} continue
      if {[string match sg13g2_*lgcp_* $cell] && $pin eq "CLK"} {
        set both [new_net]
        lappend added_cells "sg13g2_and2_1 ungate_and_$count (.A([dict get $instances $name pins GATE]), .B($gate_enable), .X($both));"
        dict set new_pins $name GATE $both
        continue
      }
      if {![string match sg13g2_*df* $cell] || $pin ne "CLK"} {
        fail "$name ($cell) on the clock of $gate can't be given an enable"
      }
      set pins [dict get $instances $name pins]
      if {![dict exists $pins Q] || [dict get $pins Q] eq ""} {
        fail "$name has no Q to hold"
      }
      set data [new_net]
      lappend added_cells "sg13g2_mux2_1 ungate_mux_$count (.A0([dict get $pins Q]), .A1([dict get $pins D]), .S($gate_enable), .X($data));"
      dict set new_pins $name D $data
    }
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
  }
  append result [string range $text $position [expr {[lindex $match 0] - 1}]] $statement
  set position [expr {[lindex $match 1] + 1}]
}
append result [string range $text $position end]

# New nets after the module header, new cells before its end
set header_end [string first ";" $result]
set declarations [join [lmap net $added_nets { string cat "  wire " $net ";" }] \n]
set result [string cat [string range $result 0 $header_end] \n $declarations [string range $result $header_end+1 end]]
set module_end [string last "endmodule" $result]
set cells [join [lmap cell $added_cells { string cat "  " $cell }] \n]
set result [string cat [string range $result 0 $module_end-1] $cells \n [string range $result $module_end end]]

set file [open $target w]
puts -nonewline $file $result
close $file
puts "ungated [llength $gates] clock gates matching $pattern with [llength $added_cells] added cells"
