# Copy a netlist with one output port of a module turned into an inner wire.
# tclsh tools/drop_port.tcl MODULE PORT IN.v OUT.v

lassign $argv module port source target
if {$target eq ""} {
    puts stderr "usage: tclsh tools/drop_port.tcl MODULE PORT IN.v OUT.v"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# the module header and its body up to endmodule
if {![regexp -indices "module\\s+\\\\?[string map {$ \\$} $module]\\s*\\(" $text header]} {
    puts stderr "drop_port: no module $module in $source"
    exit 1
}
set start [lindex $header 0]
set close [string first ");" $text [lindex $header 1]]
set finish [string first "endmodule" $text $close]
set ports [string range $text [lindex $header 1]+1 $close-1]
set body [string range $text $close $finish]

# out of the port list
set names [lmap name [split $ports ","] { string trim $name }]
if {$port ni $names} {
    puts stderr "drop_port: $module has no port $port"
    exit 1
}
set names [lsearch -all -inline -not -exact $names $port]

# output declaration becomes a wire
set declaration "output(\\s*(?:wire\\s*)?(?:\\\[\[^\]\]*\\\])?\\s*)$port\\s*;"
if {[regsub $declaration $body "wire\\1$port;" body] != 1} {
    puts stderr "drop_port: no output declaration of $port in $module"
    exit 1
}

set file [open $target w]
puts -nonewline $file [string range $text 0 [lindex $header 1]]
puts -nonewline $file [join $names ",\n    "]
puts -nonewline $file $body
puts -nonewline $file [string range $text $finish+1 end]
close $file
