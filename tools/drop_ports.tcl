# Drop outputs of a netlist's top

# Take the top, the netlist in and out, and the outputs to drop
lassign $argv top input output
set ports [lrange $argv 3 end]
set file [open $input]
set text [read $file]
close $file

# Find the header of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list]} {
    puts stderr "drop_ports: no module $top in $input"
    exit 1
}

# Rebuild the port list without the dropped names
set kept {}
foreach name [split [string range $text {*}$list] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text {*}$list [join $kept ",\n    "]]

# Turn their declarations into wires
foreach port $ports {
    set count [regsub -all "(^|\\n)(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $text "\\1\\2wire\\3 $port;" text]
    if {$count != 1} {
        puts stderr "drop_ports: $port is declared $count times as an output"
        exit 1
    }
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "drop_ports: $top without [join $ports {, }]"
