# Clock to output of the top's ports at a placed stage

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set out $::env(CHECK_OUT)
load_stage $stage
estimate_parasitics -placement

# Latest and earliest data arrival at each output group, from an ideal clock edge
set groups {
  {ahb_hreadyout ahb_hresp ahb_hrdata*}
  {code*}
}
set rows {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach group $groups {
    set ports [get_ports $group]
    set late ""
    set early ""
    foreach port $ports {
      foreach {kind delay} {late max early min} {
        set path [lindex [find_timing_paths -to $port -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
          error "placed ports: no path to [get_full_name $port] at $corner"
        }
        set arrival [get_property $path arrival]
        if {$kind eq "late" && ($late eq "" || $arrival > [lindex $late 0])} {
          set late [list $arrival [get_full_name $port]]
        }
        if {$kind eq "early" && ($early eq "" || $arrival < [lindex $early 0])} {
          set early [list $arrival [get_full_name $port]]
        }
      }
    }
    lappend rows [format "%s\t%s\t%d\t%.3f\t%s\t%.3f\t%s" $corner [join $group " "] [llength $ports] \
      [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
  }
}

# Write corner, group, ports, earliest, its port, latest, its port
set channel [open $out w]
puts $channel "corner\tgroup\tports\tearliest_ns\tearliest_port\tlatest_ns\tlatest_port"
foreach row $rows {
  puts $channel $row
  puts "placed ports: $row"
}
close $channel
