# Damaged class partition for the floorplan check

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Turn the first SRAM so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}

# Move a key pin to the north edge
set die [$block getDieArea]
place_pin -pin_name {lk_key[0]} -layer M5 -force_to_die_boundary \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] / 2}] [ord::dbu_to_microns [$die yMax]]]
puts "Moved lk_key\[0\] to the north edge"

# Cut scan chain 0 at its first flop, behind any input buffers
set net [[$block findBTerm {scan_in[0]}] getNet]
set cut ""
while {$cut eq ""} {
  set follow ""
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set cut $load
    } elseif {[$load isInputSignal]} {
      set follow [[[$load getInst] getFirstOutput] getNet]
    }
  }
  if {$cut eq ""} {
    set net $follow
  }
}
$cut disconnect
puts "Cut scan chain 0 at [[$cut getInst] getName]"

# Stretch the outline to half again its height
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 3 * [$die dy] / 2}]]
puts "Stretched the die to [ord::dbu_to_microns [[$block getDieArea] dy]] um high"

write_db $::env(DAMAGE_OUT)
