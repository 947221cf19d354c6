# diodes at the SRAM inputs
# The router's antenna checker counts a driver or diode on a net whatever layer joins it, and
# the SRAM views state only part of the metal inside the macro, so a net into an SRAM can break
# the kit's rule in the layout while the checker passes it: the driver may join only through a
# higher metal than the wire that charges the SRAM's gate. Each SRAM input on a net of the
# function therefore gets a diode in the row beside its pin where an estimate of its ratio
# exceeds four fifths of the kit's limit of 200 and no diode on the net lies within 30 um of the
# pin (a net may reach the pins of two macros, or both clock pins of one). The estimate is
# the pin's own cumulative ratio inside the macro (ANTENNAMAXAREACAR of its view, 4 to 82) plus
# the metal of twice the net's half-perimeter in wire 0.2 um wide over the pin's gate area. Tied
# inputs have their tie within one cluster of the pin and get none.
# The global route stage calls sram_input_diodes once its repair is done, and the ECO stage
# after each change, since a buffer that repair puts ahead of a pin leaves the diode behind it.
set sram_antenna_limit 200.0
set sram_antenna_share 0.8
set sram_route_factor 2.0
set sram_wire_width 0.2
set sram_diode_gap 2.0
set sram_diode_reach 30.0

# gate area and cumulative ratio of every SRAM pin, from the views
proc sram_pin_antennas {} {
  set values {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        dict set values $macro/$pin gate $area
      }
      if {[regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
        dict set values $macro/$pin car $ratio
      }
    }
    close $file
  }
  return $values
}

# Places the missing diodes and returns how many. They are left for the caller to legalize.
proc sram_input_diodes {} {
  global sram_antenna_limit sram_antenna_share sram_route_factor sram_wire_width sram_diode_gap sram_diode_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set antennas [sram_pin_antennas]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set added 0
  set spared 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set key [[$macro getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $antennas $key gate] || ![dict exists $antennas $key car]} {
        error "$key: the SRAM view states no gate area or cumulative ratio"
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set skip 0
      set x_low 1e12
      set y_low 1e12
      set x_high -1e12
      set y_high -1e12
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [[$other getInst] getLocation] x y
        }
        if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
          set skip 1
        }
        if {[$master getName] eq "sg13g2_antennanp" && hypot($x - $pin_x, $y - $pin_y) <= $sram_diode_reach * $dbu} {
          set skip 1
        }
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
      }
      if {$skip} {
        continue
      }
      set half_perimeter [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu)}]
      set estimate [expr {[dict get $antennas $key car] + $sram_route_factor * $half_perimeter * $sram_wire_width
        / [dict get $antennas $key gate]}]
      if {$estimate <= $sram_antenna_share * $sram_antenna_limit} {
        incr spared
        continue
      }
      # the row beside the pin, on the side of the macro edge that the pin lies on
      set gap [expr {round($sram_diode_gap * $dbu)}]
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $gap - [$diode_master getHeight]
        : [$box yMax] + $gap}]
      while {[$block findInst sram_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master sram_diode_$index]
      $diode setLocation $pin_x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "SRAM input diodes: $added added, $spared functional inputs without one within\
    [expr {$sram_antenna_share * $sram_antenna_limit}] by estimate"
  return $added
}
