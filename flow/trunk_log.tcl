# Report lines of the trunk stage
# Each session sets ::trunk_stage to its name and opens ::trunk_report first.

# Log a line to the console and the report
proc note {text} {
  puts "$::trunk_stage: $text"
  puts $::trunk_report $text
  flush $::trunk_report
}

# Count the markers of a router report
proc markers {file_name} {
  if {![file exists $file_name]} {
    error "$::trunk_stage: the router wrote no report $file_name"
  }
  set handle [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
