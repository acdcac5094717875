# Verdict of an own check

set check_name ""
set check_limit ""

proc check_begin {name limit} {
  set ::check_name $name
  set ::check_limit $limit
  puts "$name: started"
}

# Print the verdict, keep it in the report folder and exit
# A check exits 1 on FAIL, so make stops or counts it.
proc check_end {passed figure} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  set line "$verdict $::check_name: $figure (limit $::check_limit)"
  puts $line
  set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/txc/reports"}]
  if {[catch {
    file mkdir [file join $report_dir own]
    set report [open [file join $report_dir own $::check_name.txt] w]
    puts $report $line
    close $report
  } error]} {
    puts "FAIL $::check_name: could not write the verdict ($error) (limit $::check_limit)"
    exit 1
  }
  exit [expr {$passed ? 0 : 1}]
}

# Fail when a check can't run
proc check_cannot_run {reason} {
  check_end 0 "could not run: $reason"
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_cannot_run "$variable is not set"
  }
  set path $::env($variable)
  if {![file exists $path]} {
    check_cannot_run "$path is missing"
  }
  return $path
}

# Standard cells other than fill, decap and taps
proc is_counted_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
