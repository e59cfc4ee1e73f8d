# Verdicts of a read-back check

set passed 0
set failed 0

proc judge {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
    incr ::passed
  } else {
    puts "FAIL $name: $text"
    incr ::failed
  }
}

# Close the check with its count, which the make target looks for
proc finish {} {
  puts "$::check $::label: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Stop at anything that keeps the check from running
proc cannot_run {name message} {
  judge $name 0 "cannot run: $message"
  finish
}

# Name a few of many
proc some {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [join [lrange $items 0 9] { }]
  if {[llength $items] > 10} {
    append shown " and [expr {[llength $items] - 10}] more"
  }
  return ": $shown"
}
