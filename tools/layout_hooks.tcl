# ============================================================================
# layout_hooks.tcl : commands and options of laypnr behind the flow's procs
# ============================================================================

# The layout scripts keep to OpenROAD's commands. What only laypnr offers is
# reached through the procs below, so that another router needs only a new
# copy of this file.

# ----------------------------------------------------------------------------
# Timing aim
# ----------------------------------------------------------------------------

# Repairs and reports read setup as sign-off does. Without coupling and with
# 1 % on late data the first routed netlist read -0.248 ns where sign-off
# read -0.148 ns; the default coupling factor put it at -7.5 ns.
proc aim_timing_at_signoff {} {
  set_signoff_aim -share 1.01 -coupling 1
}

# Timing views carry the tables' timing alone
proc aim_timing_off {} {
  set_signoff_aim -off
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The skew limit includes the builder's reserve for routing (CTS-0911). No
# skew is spent on data paths, and clock gates whose registers lie far apart
# are copied, so that every gated branch stays local.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew -useful_skew 0 -clone_clock_gates]
}

# ----------------------------------------------------------------------------
# Extraction and routing
# ----------------------------------------------------------------------------

proc extraction_options {} {
  return {-for_timing}
}

proc route_time_limit_options {seconds} {
  return [list -droute_time_limit $seconds]
}

# ----------------------------------------------------------------------------
# Routed clock tree
# ----------------------------------------------------------------------------

# Rounds are judged by skew alone. The skew limit given is the tree's aim;
# a round that does not lower skew is undone. With more rounds, rounds that
# are made again do not count.
proc even_out_clock_tree {max_skew rounds route_options extract_options} {
  set more [expr {$rounds > 3 ? "-more_rounds" : ""}]
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds $rounds {*}$more \
    -route_args $route_options -extract_args [concat [extraction_options] $extract_options]
}
