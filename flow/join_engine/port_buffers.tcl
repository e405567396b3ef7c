# PORT BUFFERS INTO THE STAGE FENCES
# The port buffers come after synthesis, so they belong to no fence, and global placement had put the east
# bus outputs' buffers about 100 um inside the die. Each buffer on a bus or fabric port joins the fence of
# that port's side, and detailed placement then legalizes it there.
set block [ord::get_db_block]
set groups [dict create west_stage {pass_w_*} east_stage {pass_e_* ahb_* jtag_*}]
set moved 0
dict for {group_name patterns} $groups {
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "no fence $group_name"
  }
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    set net [$bterm getNet]
    if {!$match || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr moved
      }
    }
  }
}
puts "port buffers: $moved joined their stage fences"
