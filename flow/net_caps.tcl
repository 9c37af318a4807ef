# ------------------------------------------------------------------------------
# net_caps.tcl  Estimated wire and total capacitance of every net, by corner
# ------------------------------------------------------------------------------

# write_net_caps FILE SCENES LIBS writes, for every net with one driving pin,
# the estimate that the session holds (set_layer_rc values and the global
# routes, as the last estimate_parasitics left them) at each named scene:
# wire and total capacitance in fF, the driver, its master and its Liberty
# capacitance limit at that scene's corner (0 without one). LIBS is a list of
# scene and standard-cell Liberty file pairs, read for the limits, since the
# timer gives no limit for one pin. scripts/fit_check.py compares the file
# with sign-off's extraction.
proc net_caps_limits { lib_file } {
  set stream [open $lib_file]
  set cell {}
  set pin_name {}
  set default_limit 0.0
  set limits {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      set default_limit [expr { $value * 1e3 }]
    } elseif { [regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell] } {
      set pin_name {}
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin_name] } {
    } elseif { [regexp {^\s*direction\s*:\s*output} $line] && $cell != {} && $pin_name != {}
               && ![dict exists $limits $cell/$pin_name] } {
      dict set limits $cell/$pin_name $default_limit
    } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin_name != {} } {
      dict set limits $cell/$pin_name [expr { $value * 1e3 }]
    }
  }
  close $stream
  if { [dict size $limits] == 0 } {
    error "net_caps: no output pin limits read from $lib_file"
  }
  return $limits
}

proc write_net_caps { out_file scenes libs } {
  set scene_objects {}
  foreach scene $scenes {
    set object [sta::find_scene $scene]
    if { $object == "NULL" || $object == "" } {
      error "net_caps: no scene $scene"
    }
    lappend scene_objects $object
    if { ![dict exists $libs $scene] } {
      error "net_caps: no Liberty named for scene $scene"
    }
    set limits($scene) [net_caps_limits [dict get $libs $scene]]
  }

  set out [open $out_file w]
  puts $out "# net_caps.tcl: wire and total capacitance in fF, and the driver's limit, at scenes $scenes"
  puts $out "# net\tdriver\tmaster\t[join [lmap s $scenes {string cat wire_$s \t total_$s \t limit_$s}] \t]"
  set nets 0
  foreach net [get_nets *] {
    if { [$net is_power] || [$net is_ground] } {
      continue
    }
    set driver {}
    set iterator [$net pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { ![$pin is_top_level_port] && [$pin is_driver] } {
        lappend driver $pin
      }
    }
    $iterator finish
    if { [llength $driver] != 1 } {
      continue
    }
    set driver [lindex $driver 0]
    set master [get_property [$driver instance] ref_name]
    set key $master/[get_property $driver lib_pin_name]
    set fields [list [get_full_name $net] [get_full_name $driver] $master]
    foreach scene $scenes object $scene_objects {
      set limit [expr { [dict exists $limits($scene) $key] ? [dict get $limits($scene) $key] : 0.0 }]
      lappend fields [format %.4f [expr { [$net wire_capacitance $object max] * 1e15 }]] \
        [format %.4f [expr { [$net capacitance $object max] * 1e15 }]] [format %.1f $limit]
    }
    puts $out [join $fields \t]
    incr nets
  }
  close $out
  if { $nets == 0 } {
    error "net_caps: no driven net"
  }
  puts "net_caps: $nets nets written to $out_file"
}
