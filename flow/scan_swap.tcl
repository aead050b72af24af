# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Replace an instance by one of another master with the same pins and more
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set new [odb::dbInst_create $block $master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

# Swap every plain flop for its scan twin and hold it in functional capture
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDF* $name]} continue
  set scan_name [scan_master_name $name]
  set scan_master [expr {$scan_name eq "" ? "NULL" : [$db findMaster $scan_name]}]
  if {$scan_master eq "NULL"} {
    lappend refused "[plain_name $inst] ($name)"
    continue
  }
  set inst [replace_master $inst $scan_master]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $refused]} {
  puts "Registers without a scan twin:\n  [join $refused "\n  "]"
  error "[llength $refused] registers have no scan twin"
}
puts "Swapped $swapped flops for scan flops"

# Keep timing repair off scan_en until the stitch builds its tree
$scan_enable setDoNotTouch 1

# Join the supply pins of new cells
global_connect

save_stage
