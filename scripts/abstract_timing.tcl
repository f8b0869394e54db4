# PARTITION PINS IN THE TOP, BY GROUP
# Times the top in one mode at one corner, either flat (the partition's
# netlist and parasitics under every instance) or with the partition's
# timing view as a cell, and writes the worst setup and hold slack through
# each pin group of each partition instance. A pin group is a port of the
# partition with its bus index taken off. compare_abstract.py compares the
# two files.
#
# Environment: MODEL (flat or view), CORNER, CELL_LIBS, MACRO_LIBS, DESIGN,
# PARTITION, PARTITION_CLOCKS, TOP_NETLIST, TOP_SPEF, SDC, RESOLVED_SDC, OUT; PARTITION_NETLIST and
# PARTITION_SPEF for flat; PARTITION_LIB for view.
set model $::env(MODEL)
if {$model ne "flat" && $model ne "view"} {
  puts "abstract_timing: FAIL MODEL must be flat or view, not $model"
  exit 1
}

# LIBRARIES AND NETLIST
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$model eq "view"} {
  read_liberty $::env(PARTITION_LIB)
} else {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set instances [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $instances] == 0} {
  puts "abstract_timing: FAIL no instance of $::env(PARTITION) in $::env(DESIGN)"
  exit 1
}

# PARASITICS
if {$model eq "flat"} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
  }
}
read_spef $::env(TOP_SPEF)

# Every driver whose net the SPEF files cover must have its whole net: a net
# that crosses a partition's edge takes wires from both files.
proc check_annotation {file} {
  report_parasitic_annotation > $file
  set text [read [set handle [open $file]]]
  close $handle
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "abstract_timing: FAIL no count of partially unannotated drivers in $file"
    exit 1
  }
  if {$partial > 0} {
    puts "abstract_timing: FAIL $partial drivers have only part of their net's parasitics ($file)"
    exit 1
  }
}
check_annotation $::env(OUT).annotation

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# and the flat top holds the partitions' registers too, so each model would
# pick its own. The view session writes the constraints as it resolved them,
# and the flat session reads that file, so both time the same budgets from
# the same reference register and differ only in the partition's model.
set ::clock_tree_built 1
if {$model eq "view"} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $::env(RESOLVED_SDC)
} else {
  if {![file exists $::env(RESOLVED_SDC)]} {
    puts "abstract_timing: FAIL no constraints from the view session in $::env(RESOLVED_SDC)"
    exit 1
  }
  read_sdc $::env(RESOLVED_SDC)
  set_propagated_clock [all_clocks]
}

# PIN GROUPS
# The ports of the partition by group, from the first instance's pins. The
# partition's clock ports (PARTITION_CLOCKS) are left out: they start and end
# no data path of their own.
set first [lindex $instances 0]
set groups [dict create]
foreach pin [get_pins -of_objects $first] {
  set port [get_property $pin lib_pin_name]
  if {$port eq ""} {
    set port [lindex [split [get_full_name $pin] /] end]
  }
  regsub {\[[0-9]+\]$} $port {} group
  if {[lsearch -exact $::env(PARTITION_CLOCKS) $group] >= 0} {
    continue
  }
  dict set groups $group [get_property $pin direction]
}

proc worst_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# TRACE
# With TRACE set to an instance and some of its output groups, the worst path
# through each group is split where it enters and leaves the partition
# instead: the arrival at the output of the top's last clock cell before the
# partition, at the partition's output (the pin of the view, or the last
# cell inside the partition in the flat design), and at the endpoint, with
# the required time.
if {[info exists ::env(TRACE)] && $::env(TRACE) ne ""} {
  set name [lindex $::env(TRACE) 0]
  set out [open $::env(OUT) w]
  puts $out "group,check,slack,clock_leaf,partition_out,end,required,leaf_pin,out_pin,end_pin"
  foreach group [lrange $::env(TRACE) 1 end] {
    set pins [get_pins "$name/$group $name/$group\\\[*\\\]"]
    foreach side {max min} check {setup hold} {
      # The launch side of the worst path, clock tree included, as the
      # timer reports it.
      set file $::env(OUT).path
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 > $file
      set handle [open $file]
      set text [read $handle]
      close $handle
      set leaf ""
      set inside ""
      set last ""
      set required ""
      set slack ""
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value]} {
          set required $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
          set slack $value
        } elseif {$required eq "" && $last ne "data arrival" &&
                  [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
          if {[string match "$name/*" $pin]} {
            if {$model eq "flat" || [regexp "^$name/$group" $pin]} {
              set inside $pin
              set inside_time $time
            }
          } elseif {$inside eq ""} {
            set leaf $pin
            set leaf_time $time
          }
          set end_pin $pin
          set end_time $time
        } elseif {[string match "*data arrival time*" $line]} {
          set last "data arrival"
        }
      }
      if {$leaf eq "" || $inside eq "" || $required eq "" || $slack eq ""} {
        puts "abstract_timing: FAIL can't split the $check path through $name/$group ($file)"
        exit 1
      }
      puts $out [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%s,%s" $group $check $slack \
        $leaf_time $inside_time $end_time $required $leaf $inside $end_pin]
    }
  }
  close $out
  puts "abstract_timing: $model $::env(CORNER) traced [llength $::env(TRACE)] groups of $name"
  exit 0
}

set out [open $::env(OUT) w]
puts $out "instance,group,direction,pins,check,slack_ps"
set timed 0
foreach instance $instances {
  set name [get_full_name $instance]
  foreach group [lsort [dict keys $groups]] {
    set direction [dict get $groups $group]
    set pins [get_pins "$name/$group $name/$group\\\[*\\\]"]
    if {[llength $pins] == 0} {
      puts "abstract_timing: FAIL no pins of group $group on $name"
      exit 1
    }
    foreach side {max min} check {setup hold} {
      # Inputs of a view are endpoints, so the paths end there; every
      # other pin lies on the paths through it.
      if {$model eq "view" && $direction eq "input"} {
        set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
      } else {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
      }
      set slack [worst_slack $ends]
      if {$slack eq "" || abs($slack) > 1e20} {
        puts $out "$name,$group,$direction,[llength $pins],$check,none"
      } else {
        puts $out [format "%s,%s,%s,%d,%s,%.2f" $name $group $direction [llength $pins] $check $slack]
        incr timed
      }
    }
  }
}
close $out
if {$timed == 0} {
  puts "abstract_timing: FAIL no path through any pin group"
  exit 1
}
puts "abstract_timing: $model $::env(CORNER) wrote $timed group slacks to $::env(OUT)"
