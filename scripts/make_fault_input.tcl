# Bad inputs for the own checks

set script_dir [file dirname [info script]]
source [file join $script_dir own_check.tcl]

set fault $::env(FAULT)
set input_file $::env(FAULT_INPUT)
set output_file $::env(FAULT_OUTPUT)
puts "reading $input_file"
read_db $input_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of a cell in um2
proc cell_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

switch $fault {
  outline {
    # Widen the core by a tenth to the east
    set core [$block getCoreArea]
    set wider [odb::Rect]
    $wider init [$core xMin] [$core yMin] [expr {[$core xMax] + [$core dx] / 10}] [$core yMax]
    $block setCoreArea $wider
    puts [format "core widened from %.3f to %.3f um" [expr {[$core dx] / double($dbu)}] \
      [expr {[$wider dx] / double($dbu)}]]
  }
  slvt {
    # Swap cells to their SLVT twins until 36% of them are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_counted_cell $master]} {
        continue
      }
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set total [expr {[llength $cells] + $slvt}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= 0.36 * $total} {
        break
      }
      set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT, $slvt of $total now SLVT"
  }
  hold {
    # Put a delay cell ahead of flop data pins until delay cells take 9% of the area
    # The cells get ordinary names, so that only their kind marks them. Each sits
    # on its flop, which the area count does not mind.
    set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
    set cell_area 0.0
    set hold_area 0.0
    set flops {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_counted_cell $master]} {
        continue
      }
      set cell_area [expr {$cell_area + [cell_area $master]}]
      if {[regexp {^HB\d+xp\d+_} [$master getName]]} {
        set hold_area [expr {$hold_area + [cell_area $master]}]
      }
      if {[regexp {^SDF[HL]x} [$master getName]]} {
        lappend flops $inst
      }
    }
    set added 0
    foreach flop $flops {
      if {$hold_area >= 0.09 * $cell_area} {
        break
      }
      set data_pin [$flop findITerm D]
      set data_net [$data_pin getNet]
      if {$data_net eq "NULL"} {
        continue
      }
      set delay [odb::dbInst_create $block $delay_master "eco_delay_$added"]
      set location [$flop getLocation]
      $delay setLocation [lindex $location 0] [lindex $location 1]
      $delay setPlacementStatus PLACED
      set delayed_net [odb::dbNet_create $block "eco_delay_net_$added"]
      $data_pin disconnect
      [$delay findITerm A] connect $data_net
      [$delay findITerm Y] connect $delayed_net
      $data_pin connect $delayed_net
      set cell_area [expr {$cell_area + [cell_area $delay_master]}]
      set hold_area [expr {$hold_area + [cell_area $delay_master]}]
      incr added
    }
    puts [format "added %d delay cells, delay cells now %.2f%% of standard-cell area" $added \
      [expr {100 * $hold_area / $cell_area}]]
  }
  clock {
    # Slow one leaf buffer of a tree down to a delay cell
    # The leaf keeps its nets and their routes, so the parasitics stay valid.
    source [file join $script_dir .. flow common.tcl]
    source [file join $script_dir .. flow plan.tcl]
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend leaves [clock_root $clock_pin] [$driver getInst]
    }
    set victim ""
    foreach tree {hclk tap_a_clk tap_b_clk core_clk} {
      if {![dict exists $leaves $tree]} {
        continue
      }
      set counts [dict create]
      foreach leaf [dict get $leaves $tree] {
        dict incr counts $leaf
      }
      if {[dict size $counts] >= 2} {
        set victim [lindex [lsort -integer -stride 2 -index 1 $counts] 0]
        break
      }
    }
    if {$victim eq ""} {
      error "no tree with two leaf buffers"
    }
    set from [[$victim getMaster] getName]
    if {![$victim swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]]} {
      error "could not swap [$victim getName]"
    }
    puts "swapped leaf buffer [$victim getName] of $tree ([dict get $counts $victim] registers) from $from to HB4xp67"
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir [file dirname $output_file]
write_db $output_file
puts "wrote $output_file"
