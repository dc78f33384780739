# RC of the top's wires and cuts
#
# The platform's RC script sets every cut layer to a tenth of what the
# technology LEF gives (2 ohm a cut on Via1 to Via4, 0.4 on TopVia1 and 0.22
# on TopVia2, against 20, 4 and 2.2). On a long top net with many Metal4 and
# Metal5 jogs the flow then read half the resistance that sign-off reads
# (1,191 against 2,423 ohm) and 0.31 ns of slew where sign-off read 1.22.
# The top takes the platform's script and then each cut layer's resistance
# from the technology LEF, for estimates, repair and extraction alike.

source $platform_rc_file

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

# set_layer_rc takes kilohm
dict for {layer ohms} [lef_cut_resistances $tech_lef] {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
