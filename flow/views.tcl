# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set view $::env(VIEW)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set views_dir [file join $build_dir views]
file mkdir $views_dir

# Load one corner alone, so that the timing model holds only its delays
read_views [list $corner]
read_db [stage_file 8_final.odb]
set ::clock_tree_built 1
set spef [file join $views_dir ${top_module}_$corner.spef]

switch $view {
  abstract {
    # Write the abstract and the netlist without physical-only cells
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $top_module.lef]
    write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $views_dir $top_module.v]
  }

  corner {
    # Extract the routed wires
    # The rules file holds one process corner, so the figures are the same at every
    # corner, and the Liberty of the session sets the delays.
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef

    # Copy the functional constraints without the input driving cell
    # A timing model counts the driving cell into every arc from an input, so the
    # block's inputs would look slower at the top than they are.
    set stream [open $sdc_func]
    set constraints [read $stream]
    close $stream
    set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
    puts "removed $removed set_driving_cell line(s) from [file tail $sdc_func]"
    set model_sdc [file join $views_dir model_func_$corner.sdc]
    set stream [open $model_sdc w]
    puts -nonewline $stream $constraints
    close $stream
    read_sdc $model_sdc

    # Write the timing model
    write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
      [file join $views_dir ${top_module}_$corner.lib]
    file delete $model_sdc
  }

  sdc {
    # Write one mode's constraints with the port budgets resolved
    # The budgets count from the register nearest the mean clock arrival, which
    # needs the slow corner's extracted wires.
    set mode $::env(MODE)
    read_spef $spef
    read_sdc [file join $repo_dir constraints txc_$mode.sdc]
    write_sdc -no_timestamp [file join $views_dir txc_$mode.sdc]
  }

  default {
    error "VIEW must be abstract, corner or sdc, not $view"
  }
}
