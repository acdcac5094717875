# Repairs shared by global routing and the repair on the routed database

# Clock cell families, smallest first, for upsizing a clock driver
set clock_families {
  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

# Buffer that drives a far clock sink on its own
set clock_sink_buffer BUFx4_ASAP7_75t_SL

# Return the clock pins of the registers and clock gates, and of the macros when asked
# OpenSTA counts a macro with timing checks among the registers, so its clock pins are
# taken out when they are not asked for.
proc clock_sink_pins {{with_macros 1}} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$with_macros || $db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set is_gate [string match ICG* [$master getName]]
    if {!$is_gate && !([$master isBlock] && $with_macros)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        if {$pin eq "NULL"} {
          error "clock pin [$inst getName]/$pin_name is not in the timing graph"
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Return the slower of a pin's rising and falling edge at a corner, in ps
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set line [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
    error "unread slew line for [get_full_name $pin]: $line"
  }
  return [expr {max($rise, $fall)}]
}

# Return a dictionary from each clock net with a sink edge over the bar at a corner to its
# slowest sink edge
proc slow_clock_nets {pins corner bar} {
  set slow [dict create]
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [pin_slew $pin $corner]
    set net [$db_pin getNet]
    if {$slew > $bar && (![dict exists $slow $net] || [dict get $slow $net] < $slew)} {
      dict set slow $net $slew
    }
  }
  return $slow
}

# Upsize the drivers of clock nets whose slowest sink edge is within the margin of the limit
# A driver takes the next size of its family, or the largest when its sink is over the limit;
# one that is already the largest is reported. Returns the counts of both. The sinks are the
# registers and clock gates, the pins that sign-off holds to its clock slew bar (12,850 in
# r14a, the 12,860 clock pins less the ten macros); a macro clock pin is held to its Liberty
# limit by the electrical check.
proc upsize_slow_clock_drivers {corner limit margin} {
  set upsized 0
  set largest 0
  dict for {net slew} [slow_clock_nets [clock_sink_pins 0] $corner [expr {$limit - $margin}]] {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    foreach family $::clock_families {
      set index [lsearch -exact $family $master]
      if {$index >= 0 && $index + 1 < [llength $family]} {
        set larger [lindex $family [expr {$slew > $limit ? "end" : $index + 1}]]
      }
    }
    if {$larger eq ""} {
      puts [format "clock driver %s (%s) is the largest of its family, slowest sink edge %.1f ps at %s" \
        [$inst getName] $master $slew $corner]
      incr largest
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
    puts [format "clock driver %s from %s to %s, slowest sink edge %.1f ps at %s" \
      [$inst getName] $master $larger $slew $corner]
    incr upsized
  }
  return [list $upsized $largest]
}

# Put a clock sink pin on a buffer of its own, driven from a given net
# The buffer, named NAME, drives the new net NAME_net, which holds the sink pin alone. It is
# placed with its lower left corner at (X, Y) in database units, for legalization to finish.
proc buffer_clock_sink {master name input_net iterm x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set sink_net [odb::dbNet_create $block "${name}_net"]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  $iterm disconnect
  $iterm connect $sink_net
  [$buffer findITerm Y] connect $sink_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give each far register of a slow clock net a buffer of its own
# The tree builder's clusters can hold a register far from the rest: on r14, one tap-tree leaf
# drove 18 registers within 15 um of its buffer and one 67 um away, whose edge was 64.8 ps
# at TT once routed, and a larger driver took it only to 62.1 ps. A register farther than
# the distance from the driver of a net with a sink edge over the bar gets a buffer beside
# it, which the net drives. Macro clock pins keep their nets. Returns the number of
# registers so given a buffer.
proc isolate_far_clock_sinks {corner bar distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_sink_buffer]
  set isolated 0
  dict for {net slew} [slow_clock_nets [clock_sink_pins 0] $corner $bar] {
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$length > $distance} {
        lappend far [list $iterm $x $y $length]
      }
    }
    foreach entry $far {
      lassign $entry iterm x y length
      set name "clkfar_${isolated}"
      buffer_clock_sink $master $name $net $iterm [expr {$x - [$master getWidth] / 2}] \
        [expr {$y - [$master getHeight] / 2}]
      puts [format "clock sink %s/%s on %s, %.1f um from its driver, now on %s (net edge %.1f ps at %s)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $length $name $slew $corner]
      incr isolated
    }
  }
  return $isolated
}

# Buffer that drives a macro clock pin taken off a slow leaf
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# Give each macro clock pin on a slow clock net a leaf buffer of its own
# A FIFO macro's clock pin loads 25 fF, as much as a dozen registers. In the derivative's
# r47, FIFO 2's read clock pin sat at the end of a leaf whose registers near it had edges up
# to 62.7 ps at TT once routed: upsizing the leaf buffer to the largest had not helped, since
# the wire to the macro set those edges, and legalization had put the larger buffer 6.5 um
# further from its sinks. A buffer beside the macro pin,
# driven from the leaf buffer's input net, takes the macro off the leaf at the same depth of
# the tree. The leaf's wires are taken off, so that it is routed again without the macro.
# Only nets driven by a buffer are split. Returns the number of macro pins so moved.
proc split_macro_clock_pins {corner bar} {
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set moved 0
  dict for {net slew} [slow_clock_nets [clock_sink_pins 0] $corner $bar] {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] has no place"
      }
      set box [$inst getBBox]
      if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x $x
      } else {
        set buffer_x [expr {$x - [$master getWidth]}]
      }
      set name "clkmacro_${moved}"
      buffer_clock_sink $master $name [$input getNet] $iterm $buffer_x [expr {$y - [$master getHeight] / 2}]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "macro clock pin %s/%s taken off %s (sink edge %.1f ps at %s), now on %s from %s" \
        [$inst getName] [[$iterm getMTerm] getName] [$net getName] $slew $corner $name \
        [[$input getNet] getName]]
      incr moved
    }
  }
  return $moved
}

# Raise the hold uncertainty at the macro clock pins for a repair on estimated wires
# On r14's routed database, the extracted hold slack into the table ways' write data was up to
# 15 ps below the global-route estimate of the same paths, where the clock reaches the macro
# by a long leaf wire. The pins take the mode's hold uncertainty plus the allowance, which
# replaces the clock's own at those pins. Returns the pins, for unset_clock_uncertainty.
proc raise_macro_hold_uncertainty {uncertainty allowance} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $allowance}] $pins
  return $pins
}

# Leave the endpoints that fail setup out of the setup check, and return them
# Hold repair undoes a delay cell only when it lowers the worst setup slack, which a path that
# already fails by more keeps from happening. Without the failing endpoints, the worst slack
# that the repair watches is that of the passing ones.
proc exclude_failing_setup {} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend failing [get_property $path endpoint]
  }
  if {[llength $failing]} {
    set_false_path -setup -to $failing
  }
  return $failing
}

# Write the func SDC's port-budget reference pin, for a shift session to time setup as func
# (time_shift_setup_as_func). The pin is the one that at_mean_arrival picked in this session,
# where txc_func.sdc left it in core_outside.
proc write_func_reference {file} {
  if {![info exists ::core_outside]} {
    error "the func SDC's core_outside is not set; read txc_func.sdc first"
  }
  set options [dict create {*}[lrange $::core_outside 2 end]]
  if {[lindex $::core_outside 0] ne "-clock" || ![dict exists $options -reference_pin]} {
    error "core_outside has no reference pin: $::core_outside"
  }
  set stream [open $file w]
  puts $stream [get_full_name [dict get $options -reference_pin]]
  close $stream
}

# Time setup in a shift session as the func SDC times core_clk, for the hold repair's own guard
# The resizer inserts a delay cell only where the setup slack at its loads, less the setup
# margin, exceeds the cell's delay, and takes it out again when the worst setup slack falls
# below the margin. A shift session times setup against scan_clk's 10 ns period, where every
# cell passes. On r16's global routes the shift repair, with the 30 ps input allowance, put two
# HB4xp67 on one path from pair_ready and took func setup to -64.9 ps, although each of their
# nets had over 150 ps of func setup slack (the per-net protection then in use).
# scan_clk reaches every register through the clock muxes and the same trees as the func
# clocks, so raising scan_clk's setup uncertainty by its period less core_clk's gives each
# register-to-register path core_clk's setup requirement. The margin is added to it, because
# the guard itself allows down to zero slack. The inputs and outputs take the pair port's
# budgets, the tightest of the func port budgets, moved from the func SDC's reference register
# (write_func_reference) to the shift SDC's by the larger difference of their clock arrivals.
# The shift SDC's own reference stays, because its sign-off helper refuses to replace or unset
# an input delay against another reference pin. Paths that the func SDC times more loosely (hclk
# and the tap trees' full period) are held tighter here. The half-period paths to and from the
# tap trees' negative-edge registers fail, and exclude_failing_setup leaves them out: their hold
# in shift mode has half a period, so no delay cell goes there.
set func_setup_figures {period 1000 uncertainty 30 input 450 output 400}
# The figures of txc_shift.sdc that time_shift_setup_as_func changes, for restore_shift_setup
set shift_setup_figures {uncertainty 200 input 4000 output 4000}
proc time_shift_setup_as_func {reference_file margin} {
  if {![info exists ::scan_outside] || ![info exists ::shift_inputs]} {
    error "the shift SDC's scan_outside and shift_inputs are not set; read txc_shift.sdc first"
  }
  set stream [open $reference_file]
  set name [string trim [read $stream]]
  close $stream
  set reference [get_pins -quiet $name]
  if {[llength $reference] != 1} {
    error "the func reference pin $name is not in the design"
  }
  set index [lsearch -exact $::scan_outside -reference_pin]
  if {$index < 0} {
    error "scan_outside has no reference pin: $::scan_outside"
  }
  set scan_reference [lindex $::scan_outside [expr {$index + 1}]]
  set differences {}
  foreach property {arrival_max_rise arrival_min_rise} {
    lappend differences [expr {[get_property $reference $property] - [get_property $scan_reference $property]}]
  }
  set later [tcl::mathfunc::max {*}$differences]
  set earlier [tcl::mathfunc::min {*}$differences]
  set scan_clock [get_clocks scan_clk]
  dict with ::func_setup_figures {
    set_clock_uncertainty -setup [expr {[get_property $scan_clock period] - $period + $uncertainty + $margin}] $scan_clock
    set_input_delay {*}$::scan_outside -max [expr {$input + $later}] $::shift_inputs
    set_output_delay {*}$::scan_outside -max [expr {$output - $earlier}] [all_outputs]
  }
  puts [format "setup as func: reference %s, %.1f to %.1f ps after the shift reference" \
    [get_full_name $reference] $earlier $later]
}

# Give the shift session back the SDC's setup figures
proc restore_shift_setup {} {
  dict with ::shift_setup_figures {
    set_clock_uncertainty -setup $uncertainty [get_clocks scan_clk]
    set_input_delay {*}$::scan_outside -max $input $::shift_inputs
    set_output_delay {*}$::scan_outside -max $output [all_outputs]
  }
}
