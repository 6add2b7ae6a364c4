# One field of design.json

# Walk the keys and list indexes that the arguments name
package require json
set name design.json
if {[info exists env(DESIGN_FILE)]} {
    set name $env(DESIGN_FILE)
}
set file [open $name]
set value [json::json2dict [read $file]]
close $file
foreach key $argv {
    if {[string is integer -strict $key]} {
        set value [lindex $value $key]
    } else {
        set value [dict get $value $key]
    }
}

# Print a list one item a line
foreach item $value {
    puts $item
}
