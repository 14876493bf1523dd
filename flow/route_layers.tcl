# GLOBAL ROUTE LAYERS
# The lower layers keep room for pin access and the router's own detours. With
# 0.3 on met1 and met2 the global route put 60% of their capacity to use and
# left met3 and met4 at 30%, and the detailed router then found nine markers in
# ten on met1 (run G4). The partition's adjustments push wires up to met3 and
# met4.
# At the top, met3 held back by 15% left one gcell just above gap 2's copy A
# over by one horizontal track after 100 iterations (run T32), and every later
# global route of the layout then ran all its iterations for it. The top keeps
# 5% of met3.
array set route_adjustment {
  gapfit {met1 0.5 met2 0.4 met3 0.15 met4 0.1}
  mmtp   {met1 0.3 met2 0.3 met3 0.05 met4 0.1 met5 0.1}
}
set top_layer $top_routing_layer($level)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
foreach {layer adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# At the top a few gcells may stay over by a track, and the detailed router
# detours around them. In run T32 one gcell just above gap 2's copy A, where
# the strip's registers and the lanes to column 3 meet, kept 20 wires on 19
# tracks after 100 iterations. More than ten such gcells points at the
# placement, so the stage stops. A global route that may leave gcells over
# does not mark its guides congested, so the detailed router takes them.
set congestion_limit [expr {$level eq "mmtp" ? 10 : 0}]
proc check_congestion {report_file limit} {
  set congested 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set congested [regexp -all -line {overflow:\d+} [read $report]]
    close $report
  }
  puts "route: $congested gcells over in [file tail $report_file] (at most $limit)"
  if {$congested > $limit} {
    error "global routing left $congested gcells over"
  }
}

# The router's maze stage fails on the tree's root nets while repair reroutes
# them (GRT-0183, heap underflow) unless their non-default rules go.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
