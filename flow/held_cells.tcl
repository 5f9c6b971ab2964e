# Output registers and port buffers held at a release's places

# Read the places file of flow/held_places.py: a dict by port of register, buffer and places
proc held_read_places {path} {
  if {![file isfile $path]} {
    error "held: no places file $path"
  }
  set places {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port register cell x y orient buffer buffer_cell buffer_x buffer_y buffer_orient
    dict set places $port [dict create register $register cell $cell x $x y $y orient $orient \
      buffer $buffer buffer_cell $buffer_cell buffer_x $buffer_x buffer_y $buffer_y buffer_orient $buffer_orient]
  }
  close $channel
  return $places
}

# Place an instance at a DEF place in microns and fix it
proc held_put {inst x y orient} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [dict get {N R0 S R180 FS MX FN MY} $orient]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# The driver of a net's signal
proc held_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register behind an output port, through any buffers and inverters
proc held_port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set inst [held_driver $net]
    if {$inst eq ""} {
      return ""
    }
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*dfr* $cell]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Hold each port's register at its place
proc held_place_registers {places} {
  set block [ord::get_db_block]
  dict for {port place} $places {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "held: no port $port"
    }
    set inst [held_port_register $bterm]
    if {$inst eq ""} {
      error "held: no register drives $port"
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$name ne [dict get $place register]} {
      error "held: $port is driven by $name, not by [dict get $place register] as in the places file"
    }
    held_put $inst [dict get $place x] [dict get $place y] [dict get $place orient]
  }
  puts "held: [dict size $places] output registers held"
}

# Hold each port's buffer at its place, with its cell
proc held_place_buffers {places} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict for {port place} $places {
    set inst [held_driver [[$block findBTerm $port] getNet]]
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "held: no port buffer drives $port"
    }
    $inst swapMaster [$db findMaster [dict get $place buffer_cell]]
    held_put $inst [dict get $place buffer_x] [dict get $place buffer_y] [dict get $place buffer_orient]
  }
  puts "held: [dict size $places] port buffers held"
}
