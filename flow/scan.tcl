# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# SDFHx1 has QN only, as the plain flops have, so every stage of a chain
# inverts. No ASAP7 scan flop has an asynchronous reset, so the reset
# synchronizers (DFFASRHQN) keep their flops and stay out of the chains.
set scan_cell        SDFHx1_ASAP7_75t_R
set scan_sources     {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R}
set scan_kept        {DFFASRHQNx1_ASAP7_75t_R}
set scan_enable      scan_en
set scan_core_clock  core_clk
set scan_cfg_clock   cfg_clk
set scan_core_count  7
set scan_first_stage *sync_first*

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Clock port behind a register's CLK pin, through clock gates, buffers and
# inverters (a cell with pin A and four pins at most, supplies included)
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[$cell findITerm A] ne "NULL" && [llength [$cell getITerms]] <= 4} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage has the synchronizer's name or samples a register
# of the other clock, possibly through a buffer or an inverter.
proc is_first_stage {inst root} {
  if {[string match $::scan_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[is_register $cell]} {
      return [expr {[clock_root $cell] ne $root}]
    }
    if {[$cell findITerm A] eq "NULL" || [llength [$cell getITerms]] > 4} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
proc scan_candidates {block} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::scan_sources} {
      lappend candidates $inst
    } elseif {[is_register $inst] && ![[$inst getMaster] isBlock]
              && $master ni $::scan_kept && ![string match SDF* $master]} {
      error "register [$inst getName] ($master) has no scan equivalent"
    }
  }
  return $candidates
}

proc scan_swap {block} {
  set scan_master [[ord::get_db] findMaster $::scan_cell]
  set enable_net  [$block findNet $::scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net for the scan enable port $::scan_enable"
  }

  set count 0
  foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  puts "Scan: $count flops swapped to $::scan_cell"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc chain_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a tie or buffer that drove a scan output and now drives nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return
    }
    set cell  [$driver getInst]
    set input [$cell findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chains 0 to 6 split the core_clk flops into bands from south to north and
# chain 7 takes the cfg_clk flops; each runs west to east, from its scan_in
# on the west edge to its scan_out on the east edge.
proc scan_stitch {block chain_file} {
  set core_flops {}
  set cfg_flops  {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root $inst]
    set box  [$inst getBBox]
    set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
    if {$root eq $::scan_core_clock} {
      lappend core_flops $item
    } elseif {$root eq $::scan_cfg_clock} {
      lappend cfg_flops $item
    } else {
      error "scan flop [$inst getName] has clock root '$root'"
    }
  }

  set chains {}
  set core_flops [lsort -integer -index 2 $core_flops]
  set total      [llength $core_flops]
  for {set chain 0} {$chain < $::scan_core_count} {incr chain} {
    set first [expr {$chain * $total / $::scan_core_count}]
    set last  [expr {($chain + 1) * $total / $::scan_core_count - 1}]
    lappend chains [lsort -integer -index 1 [lrange $core_flops $first $last]]
  }
  lappend chains [lsort -integer -index 1 $cfg_flops]

  set file [open $chain_file w]
  set index 0
  foreach chain $chains {
    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    set end  $last
    while {$end >= 0 && [is_first_stage [lindex $chain $end 0] [lindex $chain $end 3]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan chain $index holds only synchronizer stages"
    }
    if {$end != $last} {
      set item  [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $item
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set position 0
    foreach item $chain {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $net
      set net [chain_net $block [$inst findITerm QN] "scan_chain_${index}_$position"]
      puts $file "$index $position [lindex $item 3] [$inst getName]"
      incr position
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_driver $old_net
    puts "Scan: chain $index holds [llength $chain] flops"
    incr index
  }
  close $file
}
