# Holds a level's latest flow database to what CI allows: legal macros and cells, every supply pin on its
# net, and setup and hold slack at the slow and fast corners. Slack that is negative passes only if the
# level's row in signoff/pending (or CHECK_PENDING) begins with a figure in ps that the slack is no worse
# than. Constraints that match nothing and unconstrained endpoints are judged by the early sign-off run in
# CI. Ends with FLOW CHECK PASS or FAIL.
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

# The figure that the key's row admits, "none" without a row, "unreadable" where the row has no figure
proc admitted {key} {
  if {[info exists ::env(CHECK_PENDING)]} {
    set path $::env(CHECK_PENDING)
  } else {
    set path $::env(PROJECT_DIR)/signoff/pending
  }
  if {[catch {open $path} file]} {
    error "cannot read $path"
  }
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[lindex [split [string trim $line]] 0] ne $key} continue
    if {[regexp "^$key\\s+(\[-+\]?\[0-9\]+(\\.\[0-9\]+)?) ps" $line all figure]} {
      return $figure
    }
    return unreadable
  }
  return none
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
    set figure [admitted $key]
    set measured [format "%.1f" $slack_ps]
    if {$slack_ps >= 0.0} {
      result $key 1 "$measured ps"
    } elseif {$figure eq "none"} {
      result $key 0 "$measured ps, not listed"
    } elseif {$figure eq "unreadable"} {
      result $key 0 "$measured ps, the row does not begin with its figure in ps"
    } else {
      result $key [expr {$measured >= $figure}] "$measured ps, the row admits $figure ps"
    }
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL ($failures)"
  exit 1
}
puts "FLOW CHECK PASS"
