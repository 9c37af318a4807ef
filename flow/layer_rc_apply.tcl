# ------------------------------------------------------------------------------
# layer_rc_apply.tcl  Puts the fitted layer and via values on each scene
# ------------------------------------------------------------------------------

# The values stand in layer_rc.tcl (::layer_rc_values, one set a corner, and
# ::layer_rc_scenes, the scene names of each corner in both modes). Every
# scene of the session whose name belongs to a corner gets that corner's
# values. A session whose scenes carry none of these names (a timing script
# with one library corner) takes the corner that ::layer_rc_corner or the
# environment's CORNER names, for all its scenes. A session that matches
# neither stops with an error: estimates never fall back to other values.
proc apply_layer_rc { } {
  # The timer lists its scenes as objects in some builds and as names in
  # others.
  set scenes {}
  foreach scene [sta::scenes] {
    if { [catch { $scene name } name] } {
      set name $scene
    }
    lappend scenes $name
  }
  if { [llength $scenes] == 0 } {
    error "apply_layer_rc: the session has no scene; read Liberty first"
  }

  set plan {}
  foreach scene $scenes {
    dict for {corner names} $::layer_rc_scenes {
      if { [lsearch -exact $names $scene] >= 0 } {
        lappend plan $scene $corner
      }
    }
  }
  if { [llength $plan] == 0 } {
    set corner ""
    if { [info exists ::layer_rc_corner] } {
      set corner $::layer_rc_corner
    } elseif { [info exists ::env(CORNER)] } {
      set corner $::env(CORNER)
    }
    if { ![dict exists $::layer_rc_values $corner] } {
      error "apply_layer_rc: scenes {$scenes} match no fitted corner, and no corner is named"
    }
    foreach scene $scenes {
      lappend plan $scene $corner
    }
  } elseif { [llength $plan] != 2 * [llength $scenes] } {
    error "apply_layer_rc: scenes {$scenes} are not all of a fitted corner"
  }

  foreach {scene corner} $plan {
    set values [dict get $::layer_rc_values $corner]
    dict for {name rc} $values {
      lassign $rc resistance capacitance
      switch -glob -- $name {
        Metal* {
          set_layer_rc -corner $scene -layer $name -resistance $resistance -capacitance $capacitance
        }
        Via* {
          set_layer_rc -corner $scene -via $name -resistance $resistance
        }
        signal {
          set_wire_rc -corner $scene -signal -resistance $resistance -capacitance $capacitance
        }
        clock {
          set_wire_rc -corner $scene -clock -resistance $resistance -capacitance $capacitance
        }
        default {
          error "apply_layer_rc: unknown entry $name"
        }
      }
    }
  }
  set ::layer_rc_applied $plan
  puts "layer_rc: fitted values on [join [lmap {s c} $plan {string cat $s = $c}] {, }]"
}
