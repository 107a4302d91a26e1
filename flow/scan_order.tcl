set block [ord::get_db_block]

proc order_is_null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc order_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Cell behind a net, past plain buffers and delay cells
proc order_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[order_is_null $net]} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {[order_is_null $driver]} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex [order_inputs $inst] 0] getNet]
  }
  return {}
}

# Clock cells from the pad down to the flop, through buffers, inverters and gates
proc order_clock_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[order_is_null $net]} {
      break
    }
    set driver [$net getFirstOutput]
    if {[order_is_null $driver]} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [order_inputs $inst]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $path
}

proc order_connect {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[order_is_null $net]} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $keep
}

proc order_q_net {block flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {[order_is_null $net]} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    order_connect $pin $net
  }
  return $net
}

proc order_is_scan_flop {inst} {
  expr {![order_is_null $inst] && ![order_is_null [[$inst getMaster] findMTerm SCD]]}
}

# Compares two keys, lists of integers, element by element
proc order_compare {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

# CHAINS AS STITCHED

set points {}
foreach inst [$block getInsts] {
  if {[string match *scan_point* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend points $inst
  }
}
if {[llength $points] == 0} {
  error "scan order: no scan points"
}

set moved_links 0
set cross_before 0
set cross_after 0
set removed_buffers 0
set wire_before 0
set wire_after 0
foreach point $points {
  set chain {}
  set flop [order_driver [[$point findITerm A] getNet]]
  while {[order_is_scan_flop $flop]} {
    if {[llength $chain] > 10000} {
      error "scan order: the chain of [$point getName] does not end"
    }
    set chain [linsert $chain 0 $flop]
    set start_net [[$flop findITerm SCD] getNet]
    set flop [order_driver $start_net]
  }
  if {[llength $chain] < 2} {
    error "scan order: the chain of [$point getName] has [llength $chain] flops"
  }

  # Flops joined from Q to D stay together, so a synchronizer keeps its second stage behind it.
  set groups {}
  set group [list [lindex $chain 0]]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    set flop [lindex $chain $index]
    if {[order_driver [[$flop findITerm D] getNet]] eq $previous} {
      lappend group $flop
    } else {
      lappend groups $group
      set group [list $flop]
    }
  }
  lappend groups $group

  # ORDER BY CLOCK BRANCH
  # Each branch of the tree is visited where the chain first reached it, so that flops under one
  # leaf, then under one branch, follow each other and the walk keeps its place order. The first
  # and last flops stay, since they are the chain's port registers beside the scan pads and the
  # stitch kept a synchronizer's first stage off the end.
  array unset first_seen
  set middle [lrange $groups 1 end-1]
  set paths {}
  set position 0
  foreach group $middle {
    set path [order_clock_path [lindex $group 0]]
    lappend paths $path
    foreach node $path {
      if {![info exists first_seen($node)]} {
        set first_seen($node) $position
      }
    }
    incr position
  }
  set keyed {}
  set position 0
  foreach group $middle path $paths {
    set key {}
    foreach node $path {
      lappend key $first_seen($node)
    }
    lappend key $position
    lappend keyed [list $key $group]
    incr position
  }
  set ordered [list [lindex $groups 0]]
  foreach item [lsort -command order_compare $keyed] {
    lappend ordered [lindex $item 1]
  }
  if {[llength $groups] > 1} {
    lappend ordered [lindex $groups end]
  }
  set new_chain [concat {*}$ordered]
  if {[llength $new_chain] != [llength $chain]} {
    error "scan order: the chain of [$point getName] lost flops"
  }

  # CONNECT
  set touched {}
  foreach flop $chain {
    set net [[$flop findITerm SCD] getNet]
    lappend touched $net
    order_connect [$flop findITerm SCD] NULL
  }
  lappend touched [[$point findITerm A] getNet]
  set net $start_net
  foreach flop $new_chain {
    order_connect [$flop findITerm SCD] $net
    set net [order_q_net $block $flop]
  }
  order_connect [$point findITerm A] $net

  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[lindex $chain $index] ne [lindex $new_chain $index]} {
      incr moved_links
    }
    foreach list {chain new_chain} length {wire_before wire_after} {
      set here [[lindex [set $list] $index] getLocation]
      set before [[lindex [set $list] [expr {$index - 1}]] getLocation]
      set $length [expr {[set $length] + abs([lindex $here 0] - [lindex $before 0]) + abs([lindex $here 1] - [lindex $before 1])}]
    }
    foreach list {chain new_chain} counter {cross_before cross_after} {
      set here [[[lindex [set $list] $index] findITerm CLK] getNet]
      set before [[[lindex [set $list] [expr {$index - 1}]] findITerm CLK] getNet]
      if {$here ne $before} {
        incr $counter
      }
    }
  }

  # Buffers that fed only scan inputs are left without loads and go.
  foreach net $touched {
    while {![order_is_null $net] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {[order_is_null $driver]} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        break
      }
      set input_net [[lindex [order_inputs $inst] 0] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_buffers
      set net $input_net
    }
  }
}
set microns [$block getDbUnitsPerMicron]
utl::info FLW 970 "Scan chains ordered by clock branch: $moved_links flops moved, links between leaves $cross_before before and $cross_after after, flop to flop wire [expr {$wire_before / $microns}] um before and [expr {$wire_after / $microns}] um after, $removed_buffers buffers removed."
