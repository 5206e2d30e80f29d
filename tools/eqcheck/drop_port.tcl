# Copy of a netlist with one output port of the top turned into a plain wire:
# tclsh tools/eqcheck/drop_port.tcl PORT NETLIST COPY

lassign $argv port source copy

set in [open $source]
set text [read $in]
close $in

# Port list of the first module
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]
regsub -all "(\[(,\]\\s*)$port\\s*," $header {\1} header
regsub -all ",\\s*$port\\s*\\)" $header ")" header
set text [string replace $text $start $end $header]

# Its declaration becomes a wire, so the driver keeps a load
set count [regsub -all -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text {\1wire\2} text]
if {$count != 1} {
    puts stderr "drop_port: found $count declarations of output $port in $source"
    exit 1
}

set out [open $copy w]
puts -nonewline $out $text
close $out
