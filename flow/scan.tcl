# Scan insertion by database edits

set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc scan_output_net {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
  [$inst findITerm Q] connect $net
  return $net
}

# Each plain flop becomes its scan twin under the same name. Until the chains are stitched a flop
# shifts its own output back in, which leaves the functional logic as it was.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend links [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [scan_output_net $inst]
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Scan flops of one clock, found through the net on their clock pins
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

# Chains by location: the flops are cut into equal vertical bands, one chain a band, and each band is
# walked as a serpentine in rows of the given height
proc scan_stitch {flops inputs outputs {row_height 40.0}} {
  set count [llength $inputs]
  if {![llength $flops]} { return 0 }
  set sorted [lsort -real -index 0 [lmap inst $flops {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $inst
  }]]
  set share [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $sorted [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set keyed [lmap entry $band {
      lassign $entry x y inst
      set row [expr {int($y / $row_height)}]
      list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    # A chain may not end on a synchronizer's first stage, whose output must feed its second stage alone
    if {[llength $ordered] > 1 && [string match *stage1* [[lindex $ordered end 2] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
    }
    set previous [scan_port_net [lindex $inputs $chain]]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_output [lindex $outputs $chain] $previous
    puts "scan: chain $chain holds [llength $ordered] flops"
  }
  return [llength $flops]
}

# The RTL ties a scan output low: its driver goes and the chain's last flop drives the port
proc scan_drive_output {name net} {
  set port_net [scan_port_net $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm connect $net
  if {![llength [$port_net getITerms]] && ![llength [$port_net getBTerms]]} { odb::dbNet_destroy $port_net }
}
