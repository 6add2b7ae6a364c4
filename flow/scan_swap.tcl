# Scan flop swap

# Replace each flop by its scan twin under the same name, pins joined as before.
# SE and SI stay open until the chains are stitched after placement.
set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind suffix]} {
    continue
  }
  if {![dict exists $scan_swap $kind]} {
    error "flop [$inst getName] is a $kind, which has no scan twin"
  }
  set twin [find_master [dict get $scan_swap $kind]_$suffix]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan swap: $swapped flops"
