# Speed grade file difference

# Arguments: the frozen file, the grade's file, the number of lines that must differ, and pairs
# of old and new text. Every line that differs must be the frozen line with the pairs replaced.
lassign $argv frozen_name grade_name expected
set pairs [lrange $argv 3 end]
if {[llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
  puts "grade files: give pairs of old and new text"
  exit 1
}

# Read both files as lines
proc read_lines {name} {
  if {![file readable $name]} {
    puts "grade files: cannot read $name"
    exit 1
  }
  set file [open $name]
  set lines [split [read $file] \n]
  close $file
  return $lines
}
set frozen [read_lines $frozen_name]
set grade [read_lines $grade_name]
puts "grade files: $grade_name against $frozen_name"

# Compare line by line
set faults 0
if {[llength $frozen] != [llength $grade]} {
  puts "grade files: $grade_name has [llength $grade] lines, $frozen_name [llength $frozen]"
  incr faults
}
set changed 0
foreach old_line $frozen new_line $grade {
  incr number
  if {$old_line eq $new_line} {
    continue
  }
  incr changed
  if {[string map $pairs $old_line] ne $new_line} {
    puts "grade files: line $number differs in more than the allowed values"
    puts "  frozen: $old_line"
    puts "  grade:  $new_line"
    incr faults
  }
}
if {$changed != $expected} {
  puts "grade files: $changed lines differ, not $expected"
  incr faults
}

# Report the result
if {$faults > 0} {
  puts "grade files: FAIL, $faults faults"
  exit 1
}
puts "grade files: pass, $changed lines differ, each only in [join [lmap {old new} $pairs {format "%s -> %s" [string trim $old] [string trim $new]}] {, }]"
