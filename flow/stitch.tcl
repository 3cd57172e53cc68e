set db [ord::get_db]
set scan_masters [dict values $scan_map]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_behind_pad {inst} {
  set net [[$inst findITerm pad] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# CLOCK DOMAINS
# A flop belongs to the func clock whose port its clock pin traces back to, through clock
# gates (their CLK pin only), muxes and buffers. Test mode muxes core_clk into every domain,
# so the domain tells which flops sit behind another clock tree.
proc clock_ports {net} {
  global clock_ports_seen
  set key [$net getId]
  if {[info exists clock_ports_seen($key)]} {
    return $clock_ports_seen($key)
  }
  set clock_ports_seen($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm p2c] ne "NULL"} {
      lappend ports [port_behind_pad $inst]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend ports {*}[clock_ports [[$inst findITerm CLK] getNet]]
    } elseif {[$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL" && [$inst findITerm GATE_N] eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ports {*}[clock_ports [$iterm getNet]]
        }
      }
    }
  }
  set clock_ports_seen($key) [lsort -unique $ports]
  return $clock_ports_seen($key)
}

proc clock_domain {inst} {
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  foreach domain {sample_clk ring_clk} {
    if {$domain in $ports} {
      return $domain
    }
  }
  return core_clk
}

# A synchronizer's first stage: named so in the synchronizers, or fed straight by an
# asynchronous input or a flop of another domain.
proc first_stage {inst domain} {
  global scan_masters async_inputs
  if {[regexp {u_(sync|rst)\w*\.stage1\M} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[$source findITerm p2c] ne "NULL"} {
      return [expr {[port_behind_pad $source] in $async_inputs}]
    }
    if {$master in $scan_masters} {
      return [expr {[clock_domain $source] ne $domain}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [clock_domain $inst]
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain [first_stage $inst $domain]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops"
}

# Each first stage goes into its chain right ahead of its own second stage, so that it feeds
# that flop and nothing else. A unit is one flop or such a pair; only a unit that ends on
# a first stage may not end a chain.
set second_stage [dict create]
foreach member $flops {
  lassign $member inst x y domain first
  set q_net [[$inst findITerm Q] getNet]
  if {!$first || $q_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 1} {
    dict set second_stage [$inst getName] [lindex $sinks 0]
  }
}
set behind {}
foreach stage [dict values $second_stage] {
  dict set behind [$stage getName] 1
}
set units {}
foreach member $flops {
  lassign $member inst x y domain first
  if {[dict exists $behind [$inst getName]]} {
    continue
  }
  set cells [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend cells [dict get $second_stage [$inst getName]]
    set first 0
  }
  lappend units [list $cells $x $y $domain $first]
}
set unit_count [llength $units]

# CHAINS
# Vertical strips of equal count, west to east, each a serpentine from north to south.
# Domains follow each other within a chain with the core domain between the others, so that
# in func mode every step between domains is a core crossing, which the constraints bound.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set units [lsort -real -index 1 $units]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $unit_count / $scan_chains}]
  set last [expr {($chain + 1) * $unit_count / $scan_chains - 1}]
  set members [lrange $units $first $last]
  set domains [lsort -unique [lmap member $members {lindex $member 3}]]
  if {"core_clk" ni $domains && [llength $domains] > 1} {
    error "chain $chain joins [join $domains { and }] with no core flop between them"
  }
  # Either way round, so that the tail domain has a unit that may end the chain. The data
  # registers of the handshakes count as first stages, and one domain of a strip can hold
  # nothing else.
  foreach domain_order {{sample_clk core_clk ring_clk} {ring_clk core_clk sample_clk}} {
    set order {}
    foreach domain $domain_order {
      set keyed {}
      foreach member $members {
        lassign $member cells x y member_domain
        if {$member_domain ne $domain} {
          continue
        }
        set band [expr {int(floor(($core_top - $y) / $scan_band))}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $member]
      }
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
      }
    }

    # Move a unit of the last domain that may end a chain to the tail where needed.
    if {[lindex $order end 4]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![lindex $order $index 4] && [lindex $order $index 3] eq [lindex $order end 3]} {
          set member [lindex $order $index]
          set order [lreplace $order $index $index]
          lappend order $member
          break
        }
      }
    }
    if {![lindex $order end 4]} {
      break
    }
  }
  if {[lindex $order end 4]} {
    error "chain $chain can only end on a synchronizer stage"
  }
  set chain_order($chain) $order
}

# SCAN PORTS
proc pad_core_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      if {[$core_pin getNet] eq "NULL"} {
        $core_pin connect [odb::dbNet_create $block "${port}_core"]
      }
      return [$core_pin getNet]
    }
  }
  error "no pad on $port"
}

proc new_net {block name} {
  return [odb::dbNet_create $block $name]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# STITCH
set lockups 0
set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [pad_core_net $block "scan_in\[$chain\]" p2c]
  set previous ""
  set previous_domain ""
  set length 0
  foreach inst [concat {*}[lmap member $chain_order($chain) {lindex $member 0}]] {
    set domain [clock_domain $inst]
    incr length
    if {$previous ne "" && $domain ne $previous_domain} {
      # Lockup latch on the launching clock, open while it is low, so the next tree
      # gets half a cycle of hold.
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] $name]
      set tie [odb::dbInst_create $block [$db findMaster $tie_high] "${name}_tie"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie_net [new_net $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [new_net $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] px py
      foreach cell [list $latch $tie] {
        $cell setLocation $px $py
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst Q]
    set previous $inst
    set previous_domain $domain
  }

  # The tail reaches its scan_out pad through a test_mode gate beside the pad, in place of
  # the tie that synthesis left there.
  set pad_pin NULL
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
      set pad_pin [[$iterm getInst] findITerm c2p]
    }
  }
  set tied [$pad_pin getNet]
  $pad_pin disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect [pad_core_net $block test_mode p2c]
  [$gate findITerm B] connect $net
  set gated [new_net $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $pad_pin connect $gated
  set pad_box [[$pad_pin getInst] getBBox]
  set core_box [$block getCoreArea]
  $gate setLocation [expr {max([$core_box xMin], min([$core_box xMax], [$pad_box xMin]))}] [$core_box yMin]
  $gate setPlacementStatus PLACED

  puts $report [format "chain %d flops %d head %s tail %s" $chain $length \
    [[lindex $chain_order($chain) 0 0 0] getName] [$previous getName]]
}
puts $report "lockups $lockups"
close $report
puts "scan: $flop_count flops in $scan_chains chains, [dict size $second_stage] synchronizer pairs, $lockups lockup latches"
