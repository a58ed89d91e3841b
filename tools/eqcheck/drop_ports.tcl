# usage: tclsh drop_ports.tcl INPUT OUTPUT TOP PORT..
# the named outputs of the top become plain wires, so that a netlist with
# stitched scan chains can be compared with a reference that lacks them
lassign $argv input output top
set ports [lrange $argv 3 end]

set file [open $input r]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text head]} {
    puts stderr "drop_ports: no module $top in $input"
    exit 1
}
set list_start [lindex $head 1]
set list_end [string first ")" $text $list_start]
set body_end [string first "endmodule" $text $list_end]
set port_list [string range $text $list_start+1 $list_end-1]
set body [string range $text $list_end $body_end-1]

foreach port $ports {
    set kept [lmap name [split $port_list ","] {
        if {[string trim $name] eq $port} continue
        set name
    }]
    if {[llength $kept] == [llength [split $port_list ","]]} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
    set port_list [join $kept ","]
    if {![regsub "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $body "\\1wire\\2" body]} {
        puts stderr "drop_ports: no output declaration of $port in $top"
        exit 1
    }
}

set file [open $output w]
puts -nonewline $file [string range $text 0 $list_start]
puts -nonewline $file $port_list
puts -nonewline $file $body
puts -nonewline $file [string range $text $body_end end]
close $file
