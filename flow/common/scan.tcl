# SCAN FLOP SWAP
# Every rising-edge flop becomes the scan cell with SE on the enable port. The scan cell has only
# QN, so a flop that drove Q gets an inverter behind it to keep the function. Clock gate latches
# stay as they are, and any other sequential cell stops the flow, since it has no scan twin.
proc swap_scan_flops {scan_cell enable_port inverter_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster $scan_cell]
  set inverter_master [$db findMaster $inverter_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(ICG|SDFH)} $master_name]} {
      continue
    }
    if {[regexp {^(DFFL|DFFASR|DHL|DLL|SDFL)} $master_name]} {
      error "$master_name [$inst getName] has no rising-edge scan twin"
    }
    if {![regexp {^DFFHQ(N?)x} $master_name -> has_qn]} {
      continue
    }

    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$has_qn eq "N"} {
      set out_net [[$inst findITerm QN] getNet]
    } else {
      set out_net [[$inst findITerm Q] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} [list D $data_net CLK $clock_net SE $enable_net] {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {$has_qn eq "N"} {
      if {$out_net ne "NULL"} {
        [$flop findITerm QN] connect $out_net
      }
    } else {
      set qn_net [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block $inverter_master "${name}_q"]
      [$inverter findITerm A] connect $qn_net
      if {$out_net ne "NULL"} {
        [$inverter findITerm Y] connect $out_net
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan swap: $swapped flops to $scan_cell, $inverted of them with an inverter on Q"
}

# CLOCK DOMAINS
# Walks from a register's clock pin back through clock gates and buffers to the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from $master_name [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# CHAIN ORDER
# The registers of one clock are cut into vertical stripes of equal count, one a chain, and each
# stripe is walked in columns, up and down in turn, so that a chain starts and ends at the south
# edge where its scan ports are.
proc chain_order {flops chain_count columns_per_chain} {
  set by_x [lsort -real -index 1 $flops]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $by_x $first $last]
    set stripe_total [llength $stripe]
    set order {}
    for {set column 0} {$column < $columns_per_chain} {incr column} {
      set column_first [expr {$column * $stripe_total / $columns_per_chain}]
      set column_last [expr {($column + 1) * $stripe_total / $columns_per_chain - 1}]
      set cells [lsort -real -index 2 [lrange $stripe $column_first $column_last]]
      if {$column % 2} {
        set cells [lreverse $cells]
      }
      lappend order {*}$cells
    }
    lappend chains $order
  }
  return $chains
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# The scan output takes the last register through a buffer. A buffer that drives only the port
# (the RTL ties the port low through one) is reused, and a tie cell goes once nothing uses it.
proc drive_scan_output {block port_name source_net buffer_master} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    set driver [$old_net getFirstOutput]
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "NULL" && $loads == 0 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $source_net
      remove_idle_ties $tie_net
      return
    }
    $bterm disconnect
    remove_idle_ties $old_net
  }
  set out_net [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_scan"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $port_name]_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
}

proc remove_idle_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# SCAN STITCH
# chains: clock port, then the chain numbers of its registers; scan_in[n] and scan_out[n] are the
# ends of chain n. Each chain is written to the report with its length, and since every scan cell
# inverts from SI to QN, a chain of odd length inverts.
proc stitch_scan_chains {scan_cell chains buffer_cell report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_cell]
  set dbu [$block getDefUnits]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} {
      continue
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend by_clock [clock_root [$inst findITerm CLK]] [list $inst $x $y]
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "registers on $clock have no chain"
    }
  }

  set out [open $report w]
  foreach {clock numbers} $chains {
    set flops [dict get $by_clock $clock]
    set ordered [chain_order $flops [llength $numbers] 4]

    # The leftmost scan input feeds the leftmost stripe.
    set by_pin {}
    foreach number $numbers {
      set box [[$block findBTerm "scan_in\[$number\]"] getBBox]
      lappend by_pin [list $number [$box xMin]]
    }
    set numbers_by_x {}
    foreach entry [lsort -integer -index 1 $by_pin] {
      lappend numbers_by_x [lindex $entry 0]
    }

    foreach number $numbers_by_x order $ordered {
      set previous_net [port_net $block "scan_in\[$number\]"]
      foreach entry $order {
        set flop [lindex $entry 0]
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $previous_net
        set previous_net [output_net $block [$flop findITerm QN]]
      }
      drive_scan_output $block "scan_out\[$number\]" $previous_net $buffer_master

      set length [llength $order]
      puts $out "chain $number clock $clock length $length inverting [expr {$length % 2}]"
      foreach entry $order {
        puts $out "  [string map {\\ {}} [[lindex $entry 0] getName]]"
      }
      puts "scan chain $number: $length registers on $clock"
    }
  }
  close $out
}
