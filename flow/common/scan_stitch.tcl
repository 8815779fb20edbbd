# =============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# =============================================================================

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops by clock, so that no chain crosses from one clock to another
proc scan_domains {flops} {
  set domains [dict create]
  set free    [dict create]
  foreach inst $flops {
    dict set free $inst 1
  }
  foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $free $inst]} {
        lappend members $inst
        dict unset free $inst
      }
    }
    if {[llength $members] > 0} {
      dict set domains [get_name $clock] $members
    }
  }
  if {[dict size $free] > 0} {
    dict set domains unclocked [dict keys $free]
  }
  return $domains
}

# Chains divided by flop count, at least one a domain
proc share_chains {domains chain_count} {
  set total 0
  dict for {name members} $domains {
    incr total [llength $members]
  }
  set shares [dict create]
  set left $chain_count
  set domain_count [dict size $domains]
  set index 0
  set sizes {}
  dict for {name members} $domains {
    lappend sizes [list $name [llength $members]]
  }
  foreach item [lsort -integer -index 1 $sizes] {
    lassign $item name size
    incr index
    set rest [expr {$domain_count - $index}]
    if {$rest == 0} {
      set share $left
    } else {
      set share [expr {max(1, min($left - $rest,
                      int(round(double($chain_count) * $size / $total))))}]
    }
    dict set shares $name $share
    incr left -$share
  }
  return $shares
}

# A U-shaped walk through one strip: up its west half, down its east half,
# zig-zagging across each half in bands of two rows.
proc strip_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed  [lsort -integer -index 0 $keyed]
  set half   [expr {[llength $keyed] / 2}]
  set order  {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {up down} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set bands [lreverse $bands]
    }
    set flip 0
    foreach key $bands {
      set items [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set items [lreverse $items]
      }
      set flip [expr {!$flip}]
      foreach item $items {
        lappend order [lindex $item 2]
      }
    }
  }
  return $order
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The last flop reaches the port through an AND with the scan enable, so
# that the port stays low outside shift. The chain's flops have no reset,
# and their unknown state would otherwise show at the block's outputs after
# power-up. A constant driver that synthesis left on the port is removed.
proc drive_scan_out {block port_name from_net gate_master enable_net} {
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  set stem  [port_stem $port_name]
  set gate  [odb::dbInst_create $block $gate_master ${stem}_gate]
  set gated [odb::dbNet_create $block ${stem}_gated]
  [$gate findITerm A] connect $from_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $gated
      if {$tie_net ne "NULL"} {
        remove_unused_ties $tie_net
      }
      $gate setLocation {*}[$driver getLocation]
      $gate setPlacementStatus PLACED
      return $gate
    }
    $iterm disconnect
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      remove_if_unused $driver
    }
  }
  [$gate findITerm Y] disconnect
  odb::dbNet_destroy $gated
  [$gate findITerm Y] connect $net
  place_at_port $gate $port
  return $gate
}

# scan_in[3] gives scan_in_3. A name that ends in a bit index would be read
# as a bus bit in parasitics files.
proc port_stem {port_name} {
  return [string map {[ _ ] {}} $port_name]
}

# A new port buffer stands at its port, so that the port's net stays short
proc place_at_port {inst port} {
  set box [$port getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# Net that starts a chain: behind the port's buffer, which is added where
# the port has none
proc drive_scan_in {block port_name buffer_master} {
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  set stem [port_stem $port_name]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_buffer]
  set chain_net [odb::dbNet_create $block ${stem}_chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  place_at_port $buffer $port
  return $chain_net
}

proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Tie cells left driving nothing but a net without loads
proc remove_unused_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
      }
    }
    remove_if_unused $tie
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {chain_count port_offset} {
  global scan_in_port scan_out_port
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set gate   [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set flops  [scan_flops $block]
  set domains [scan_domains $flops]
  set shares  [share_chains $domains $chain_count]
  set band    [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set chain $port_offset
  set lengths {}
  dict for {domain members} $domains {
    set count [dict get $shares $domain]
    set keyed {}
    foreach inst $members {
      lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set members {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend members [lindex $item 1]
    }
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set part [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      set order [strip_order $part $band]

      set net [drive_scan_in $block ${scan_in_port}\[$chain\] $buffer]
      foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block $inst QN]
      }
      drive_scan_out $block ${scan_out_port}\[$chain\] $net $gate $enable
      lappend lengths [list $chain $domain [llength $order]]
      incr chain
    }
  }

  puts "scan chains"
  puts [format "  %-6s %-10s %8s" chain clock flops]
  foreach item $lengths {
    puts [format "  %-6s %-10s %8d" {*}$item]
  }
  return $lengths
}
