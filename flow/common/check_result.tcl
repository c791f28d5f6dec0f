# Verdict lines for the placed-database checks
#
# A miss listed in signoff/pending as ${check_prefix}ITEM is reported as open
# and does not fail the check. The caller sets check_prefix first.

set failures 0
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp "^${check_prefix}(\\S+)" $line -> item]} {
      lappend pending $item
    }
  }
  close $file
}

proc result {item passed figure} {
  global failures pending
  if {$passed} {
    puts [format "PASS %-20s %s" $item $figure]
  } elseif {$item in $pending} {
    puts [format "OPEN %-20s %s" $item $figure]
  } else {
    puts [format "FAIL %-20s %s" $item $figure]
    incr failures
  }
}
