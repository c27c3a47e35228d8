# Via resistances from the kit's technology LEF. The layout steps' wire settings leave a tenth of them
# (2 ohm for 20 on Via1 to Via4) in the database, and the sign-off extracts with the kit's own.
proc flow_kit_vias {} {
  set handle [open [flow_view lef sg13g2_tech.lef]]
  set text [read $handle]
  close $handle
  set layer ""
  set cut 0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set db_layer [[ord::get_db_tech] findLayer $layer]
      if {$db_layer eq "NULL"} { error "vias: no layer $layer in the database" }
      puts "vias: $layer [$db_layer getResistance] ohm in the database, $ohms in the kit"
      $db_layer setResistance $ohms
      set cut 0
      incr count
    }
  }
  if {$count == 0} { error "vias: no via resistance in the kit's technology LEF" }
}
