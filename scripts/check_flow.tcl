# Holds a level's latest flow database to what CI allows: legal macros and cells, every supply pin on its
# net, and setup and hold slack at the slow and fast corners. Slack that is negative passes only if
# signoff/pending lists the level's key for it. Constraints that match nothing and unconstrained endpoints
# are judged by the early sign-off run in CI. Ends with FLOW CHECK PASS or FAIL.
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc pending {key} {
  set file $::env(PROJECT_DIR)/signoff/pending
  if {![file exists $file]} {
    return 0
  }
  foreach line [split [read [open $file]] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
set placement_ok [expr {![catch {check_placement -verbose} message]}]
result placement $placement_ok "check_placement [expr {$placement_ok ? "clean" : $message}]"

# SUPPLIES
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result supplies [expr {$floating == 0}] "$floating supply pins without a net"

# SLACK
foreach corner {slow fast} {
  foreach {kind flag} {setup -max hold -min} {
    set slack_ps [worst_slack $flag -corner $corner]
    set key "flow_${stage}_${kind}_${corner}_$level"
    set ok [expr {$slack_ps >= 0.0 || [pending $key]}]
    result $key $ok [format "%.1f ps%s" $slack_ps [expr {$slack_ps < 0.0 ? " (listed: [pending $key])" : ""}]]
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL ($failures)"
  exit 1
}
puts "FLOW CHECK PASS"
