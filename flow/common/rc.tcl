# Wire and cut RC of both levels

# The platform's RC script gives the estimates a tenth of each cut's
# resistance, and set_layer_rc also writes that figure into the database in
# kilohm, so extraction read 0.002 ohm a cut where the technology LEF gives
# 20. A long top net with many jogs then read half the resistance that
# sign-off reads. Extraction takes each cut layer's resistance from the
# technology LEF again; the estimates keep the platform's figures, which
# placement and repair were tuned on.
source $platform_dir/setRC.tcl

proc lef_cut_resistances {lef} {
  set found [dict create]
  set stream [open $lef]
  set layer ""
  set cut 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $stream
  if {[dict size $found] == 0} {
    error "rc: no cut layer resistance in $lef"
  }
  return $found
}

set tech [ord::get_db_tech]
dict for {layer ohms} [lef_cut_resistances $tech_lef] {
  set cut_layer [$tech findLayer $layer]
  if {$cut_layer eq "NULL"} {
    error "rc: no layer $layer in the database"
  }
  $cut_layer setResistance $ohms
}
