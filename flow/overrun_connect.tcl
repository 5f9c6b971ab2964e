# Overrun change: spare connections

source flow/settings.tcl
load_libraries
read_db $::env(FLOW_BASE)
set block [ord::get_db_block]

# Find an instance or net by its netlist name, whose brackets the database keeps escaped
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {\[ \\[ \] \\]} $name] $name] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Read the connections that the change needs
set file [open $::env(FLOW_CONNECTIONS)]
set connections [split [string trim [read $file]] \n]
close $file

# Free the used spares and the nets that they join from the base's marks against change
set touched {}
foreach line $connections {
  lassign $line name pin net_name
  set inst [find_named Inst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "overrun: no pin $name/$pin"
  }
  $inst setDoNotTouch 0
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
  }
  set net [find_named Net $net_name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set touched [$net getName] 1
  } elseif {![string match overrun_* $net_name]} {
    error "overrun: no net $net_name"
  } else {
    dict set touched $net_name 1
  }
}

# Connect each pin, making the new nets
set made 0
foreach line $connections {
  lassign $line name pin net_name
  set iterm [[find_named Inst $name] findITerm $pin]
  set net [find_named Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  $iterm disconnect
  $iterm connect $net
}

# Take the wires off every touched net, so that it is routed again whole
set unwired 0
dict for {net_name _} $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "overrun: [llength $connections] pins connected, $made new nets, [dict size $touched] nets touched, $unwired of them unwired"

set file [open $build/overrun_connect.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $build/overrun_connect.odb
write_def $build/overrun_connect.def
write_verilog $build/overrun_connect.v
