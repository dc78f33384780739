# Read-data capture flops at their SRAM's pins

# Each flop whose D an SRAM output reaches, directly or through buffers that
# placement added, goes beside that output pin, just outside the halo.
# Placement otherwise draws them toward the logic that reads them, and the
# macro's slow read then also drives a long wire.
proc pull_capture_flops {masters halo} {
  set block [ord::get_db_block]
  set pulled 0
  foreach master $masters {
    foreach inst [block_instances $master] {
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
          set y [expr {[$box yMin] - [dbu [expr {$halo + 4.0}]]}]
        } else {
          set y [expr {[$box yMax] + [dbu $halo]}]
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
          set next {}
          foreach net $nets {
            foreach load [$net getITerms] {
              set cell [$load getInst]
              if {$cell eq $inst || ![$load isInputSignal]} {
                continue
              }
              if {[[$load getMTerm] getName] eq "D" && [$cell findITerm SCD] ne "NULL"} {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr pulled
              } elseif {[[$cell getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
                $cell setLocation $x $y
                lappend next [[$cell findITerm X] getNet]
              }
            }
          }
          set nets $next
        }
      }
    }
  }
  puts "capture: $pulled flops beside their SRAM outputs"
  return $pulled
}
