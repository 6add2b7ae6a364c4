# Router summary line

# laypnr sums the overflow of each global route in GRT-9010 ("N gcell edges exceed the
# adjusted capacity by M tracks") and prints no such line for a route without overflow.
# Returns M, nothing for any other line, and an error for a GRT-9010 line of another form.
proc router_overflow {line} {
  if {![string match {*GRT-9010*} $line]} {
    return ""
  }
  if {![regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> tracks]} {
    error "unparsed router line: $line"
  }
  return $tracks
}
