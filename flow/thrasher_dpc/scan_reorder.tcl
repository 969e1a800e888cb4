# Chains 32 and 33 were stitched by location before the tree was built, so neighbours on a chain often hang on
# different leaves of it, and each such link needs hold buffers for the skew and the derates between two branches.
# Each chain is regrouped here by the clock net at its registers' pins: the groups follow the order in which the
# location stitch first met them, and keep its order inside. The first and the last register stay in place, so the
# scan ports keep their wiring.
set block [ord::get_db_block]

# The register, or {port NAME}, that feeds a scan input, through buffers and inverter pairs that repairs may have put on
# the way.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  error "scan input [[$iterm getInst] getName]/SI is fed neither by a register nor by a port"
}

# Spare flops are on no chain: their scan inputs hang on their group's tie cell.
set next [dict create]
set chain_heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {[lindex $source 0] eq "port"} {
    dict set chain_heads [lindex $source 1] $inst
  } else {
    dict set next $source $inst
  }
}

set chain_report [open $reports/4_cts_scan_chains.txt w]
dict for {chain clock} [dict create 32 core_clk 33 apb_clk] {
  set port "scan_in\[$chain\]"
  if {![dict exists $chain_heads $port]} {
    error "no register takes $port"
  }
  set old_order [list [dict get $chain_heads $port]]
  while {[dict exists $next [lindex $old_order end]]} {
    lappend old_order [dict get $next [lindex $old_order end]]
  }
  set first [lindex $old_order 0]
  set last [lindex $old_order end]

  # GROUPS BY CLOCK LEAF
  set groups [dict create]
  foreach inst $old_order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set new_order [concat $first [lsearch -all -inline -not -exact [dict get $groups $first_leaf] $first]]
  dict for {leaf members} $groups {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend new_order {*}$members
    }
  }
  if {$last_leaf ne $first_leaf} {
    lappend new_order {*}[lsearch -all -inline -not -exact [dict get $groups $last_leaf] $last]
  } else {
    set new_order [lsearch -all -inline -not -exact $new_order $last]
  }
  lappend new_order $last
  if {[llength $new_order] != [llength $old_order]} {
    error "chain $chain: regrouping lost registers"
  }

  # STITCH
  set crossings_before 0
  set crossings_after 0
  foreach from [lrange $old_order 0 end-1] to [lrange $old_order 1 end] {
    incr crossings_before [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
  }
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    incr crossings_after [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
    if {[dict exists $next $from] && [dict get $next $from] eq $to} {
      continue
    }
    set scan_input [$to findITerm SI]
    $scan_input disconnect
    $scan_input connect [output_net $block [$from findITerm QN]]
  }

  puts $chain_report "chain $chain clock $clock length [llength $new_order] leaf changes $crossings_before before, $crossings_after after"
  foreach inst $new_order {
    puts $chain_report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan chain $chain: [llength $new_order] registers, leaf changes $crossings_before before and $crossings_after after"
}
close $chain_report

# Buffers and inverters that fed only scan inputs of the old order drive nothing now.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    set loads 0
    if {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan reorder: $removed idle buffers removed"
