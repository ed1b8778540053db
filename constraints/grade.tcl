# the corner's role comes from sign-off; synthesis and layout time the slow corner.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} else {
  set grade_role slow
}

# cell derates
if {$grade_role eq "slow"} {
  # 15 years of aging at 1.08 V and 125 C on top of 5% OCV: 1.05 x 1.08
  set_timing_derate -late -cell_delay 1.134
} else {
  set_timing_derate -late -cell_delay 1.05
}
set_timing_derate -early -cell_delay 0.95

# net derates
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# design rules
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
set_max_fanout 20 [current_design]
