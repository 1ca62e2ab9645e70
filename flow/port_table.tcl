# Worst slack through every port

# Find the worst setup or hold slack through one port, in ps
proc port_worst_slack {side direction port} {
  set ends [sta::find_timing_paths -path_delay $side $direction $port -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Write one line a port, and return the count
proc write_port_table {out_file} {
  set channel [open $out_file.part w]
  puts $channel "port\tdirection\tsetup_ps\thold_ps"
  set count 0
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      set option -from
    } elseif {$direction eq "output"} {
      set option -to
    } else {
      error "ports: $port has direction $direction"
    }
    puts $channel "$port\t$direction\t[port_worst_slack max $option $object]\t[port_worst_slack min $option $object]"
    incr count
  }
  close $channel
  file rename -force $out_file.part $out_file
  return $count
}
