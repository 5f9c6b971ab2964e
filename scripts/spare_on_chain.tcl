# Spare register on a scan chain, for the floorplan check

source flow/settings.tcl
load_libraries
read_db $build/4_2_place.odb
set out $::env(CHECK_BAD_OUT)
set block [ord::get_db_block]

# Find the first spare register and a scan flop on a chain
set spare [$block findInst spare_r00_c00_reg_0]
if {$spare eq "NULL"} {
  error "spare_on_chain: no spare_r00_c00_reg_0 in $build/4_2_place.odb"
}
set flop ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && ![string match spare_r* [$inst getName]] && [$scan_in getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "spare_on_chain: no scan flop on a chain"
}

# Put the spare between the flop and the net that feeds its scan input
set scan_net [[$flop findITerm SCD] getNet]
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $scan_net
set spliced [odb::dbNet_create $block spare_on_chain]
[$spare findITerm Q] connect $spliced
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $spliced
puts "spare_on_chain: [$spare getName] now feeds [$flop getName] from [$scan_net getName]"

file mkdir [file dirname $out]
write_db $out
