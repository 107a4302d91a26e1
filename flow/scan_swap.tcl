set block [ord::get_db_block]
set db [ord::get_db]

proc scan_is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

# SCAN ENABLE NET
# Nothing in the RTL reads scan_en, so synthesis may leave the pad's core pin
# open. The net is then made here.
set scan_en_port [$block findBTerm scan_en]
if {[scan_is_null $scan_en_port]} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
foreach iterm [$scan_en_net getITerms] {
  set pad [$iterm getInst]
  if {![[$pad getMaster] isPad]} {
    continue
  }
  foreach pad_pin [$pad getITerms] {
    if {[$pad_pin getSigType] ne "SIGNAL" || [$pad_pin getIoType] ne "OUTPUT"} {
      continue
    }
    set scan_en_net [$pad_pin getNet]
    if {[scan_is_null $scan_en_net]} {
      set scan_en_net [odb::dbNet_create $block scan_enable]
      $pad_pin connect $scan_en_net
    }
  }
}
puts "scan swap: scan enable net [$scan_en_net getName]"

# SWAP FLOPS
# A scan twin has more pins, so each flop is rebuilt under its own name with
# the same connections. Any timing exception that named the old flop or its
# pins is lost with it, so constraints must reach flops by clock or by query.
set swapped 0
array set swap_count {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$old_master getName] -> only_q drive]} {
    continue
  }
  set new_name sg13g2_sdfrbp${only_q}_${drive}
  set new_master [$db findMaster $new_name]
  if {[scan_is_null $new_master]} {
    error "scan swap: no master $new_name"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set keep [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![scan_is_null $net]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  if {![scan_is_null $module] && ![$module isTop]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  $scan_inst setDoNotTouch $keep

  incr swapped
  incr swap_count($new_name)
}

foreach master [lsort [array names swap_count]] {
  puts "scan swap: $swap_count($master) x $master"
}
puts "scan swap: $swapped flops swapped"

# FLOPS LEFT WITHOUT SCAN
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_df* [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
