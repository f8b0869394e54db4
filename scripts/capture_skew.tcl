# HOLD MARGIN BETWEEN THE SCAN CLOCKS IN CAPTURE
# Every hold path from one scan clock to another, at one corner, with the
# top's extracted SPEF and the partition's view of that corner. Each line
# gives the pair, the endpoint and its slack, so that the skew that the
# pins may add can be read off.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
set limit $::env(SLACK_MAX)
foreach from {0 1 2 3} {
  foreach to {0 1 2 3} {
    if {$from == $to} continue
    set paths [find_timing_paths -path_delay min -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    foreach path $paths {
      puts $out [format "%s scan_clk%d scan_clk%d %.2f %s %s" $corner $from $to [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set all [find_timing_paths -path_delay min -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to] \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "capture_skew %s scan_clk%d to scan_clk%d: %d endpoints, %d within %s ps" $corner $from $to \
      [llength $all] [llength $paths] $limit]
  }
}
close $out
