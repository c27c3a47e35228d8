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

# Scan inputs of the level that drive nothing yet, by index. The others carry a partition's chains
# through the level and are wired in the RTL.
proc scan_free_inputs {} {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend free $index }
  }
  foreach index $free {
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} { error "scan: scan_in\[$index\] has no scan_out\[$index\]" }
  }
  return [lsort -integer $free]
}

# Scan flops by the clock that reaches them, largest domain first
proc scan_domains {flops} {
  set block [ord::get_db_block]
  set clock_of {}
  foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} continue
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} { dict set clock_of $inst [get_name $clock] }
    }
  }
  set domains {}
  foreach flop $flops {
    if {![dict exists $clock_of $flop]} { error "scan: no clock reaches [$flop getName]" }
    dict lappend domains [dict get $clock_of $flop] $flop
  }
  return [lsort -stride 2 -index 1 -command scan_by_size $domains]
}

proc scan_by_size {a b} { expr {[llength $b] - [llength $a]} }

# Every domain gets one chain, and each further chain goes to the domain whose chains are longest
proc scan_share_chains {domains count} {
  if {[dict size $domains] > $count} {
    error "scan: [dict size $domains] clock domains but only $count free scan inputs"
  }
  set shares [dict map {clock flops} $domains { set flops 1 }]
  for {set spare [expr {$count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set worst 0
    dict for {clock chains} $shares {
      set length [expr {ceil([llength [dict get $domains $clock]] / double($chains))}]
      if {$length > $worst} { set worst $length; set longest $clock }
    }
    dict incr shares $longest
  }
  return $shares
}

# One chain a free scan input, no chain across clock domains
proc scan_insert_chains {} {
  set free [scan_free_inputs]
  set domains [scan_domains [scan_flops]]
  set shares [scan_share_chains $domains [llength $free]]
  set next 0
  dict for {clock flops} $domains {
    set indices [lrange $free $next [expr {$next + [dict get $shares $clock] - 1}]]
    incr next [llength $indices]
    puts "scan: [llength $flops] flops on $clock in chains $indices"
    scan_stitch $flops [lmap index $indices { set index "scan_in\[$index\]" }] \
      [lmap index $indices { set index "scan_out\[$index\]" }]
  }
}

# Chains by location: the flops are cut into vertical bands of equal count, one chain a band, and each
# band into an even number of upright strips about strip_width wide. The chain walks the strips down
# and up in turn, so that it starts and ends at the band's end nearer the scan pins. Strips of about
# 20 um gave the least wire on the placed partition, a fifth less than rows of 40 um across the band.
proc scan_stitch {flops inputs outputs {strip_width 20.0}} {
  set count [llength $inputs]
  if {![llength $flops]} { return 0 }
  set sorted [lsort -real -index 0 [lmap inst $flops {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $inst
  }]]
  set pin_y [expr {[[[[ord::get_db_block] findBTerm [lindex $inputs 0]] getBBox] yCenter] / 1000.0}]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * [llength $sorted] / $count - 1}]
    set band [lrange $sorted $first $last]
    set first [expr {$last + 1}]

    set width [expr {[lindex $band end 0] - [lindex $band 0 0]}]
    set strips [expr {max(2, 2 * round($width / $strip_width / 2.0))}]
    set ys [lmap entry $band { lindex $entry 1 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set downward [expr {abs($top - $pin_y) < abs($bottom - $pin_y)}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set from [expr {$strip * [llength $band] / $strips}]
      set to [expr {($strip + 1) * [llength $band] / $strips - 1}]
      set order [expr {($strip % 2 == 0) == $downward ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real $order -index 1 [lrange $band $from $to]] { lappend ordered [lindex $entry 2] }
    }

    # A chain may not end on a synchronizer's first stage, whose output must feed its second stage alone
    set tail [llength $ordered]
    while {$tail > 0 && [string match *stage1* [[lindex $ordered $tail-1] getName]]} { incr tail -1 }
    if {$tail == 0} { error "scan: chain $chain holds only synchronizer first stages" }
    if {$tail < [llength $ordered]} {
      set ordered [concat [lreplace $ordered $tail-1 $tail-1] [list [lindex $ordered $tail-1]]]
    }

    set previous [scan_port_net [lindex $inputs $chain]]
    foreach inst $ordered {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_output [lindex $outputs $chain] $previous
    puts "scan: chain [lindex $inputs $chain] holds [llength $ordered] flops"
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
