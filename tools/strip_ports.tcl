# Output ports off a netlist top

# Take the top and the ports from the command line, the netlist from stdin
lassign $argv top
set ports [lrange $argv 1 end]
set text [read stdin]

# Find the port list of the top
if {![regexp -indices "module\\s+$top\\s*\\(" $text start]} {
    puts stderr "strip_ports: no module $top"
    exit 1
}
set open [lindex $start 1]
set close [string first ")" $text $open]
set names [lmap name [split [string range $text $open+1 $close-1] ","] {string trim $name}]

# Turn each declaration into a wire, then drop the port from the list
foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
        puts stderr "strip_ports: no output $port in $top"
        exit 1
    }
    set names [lsearch -all -inline -not -exact $names $port]
}
puts -nonewline [string replace $text $open+1 $close-1 [join $names ", "]]
