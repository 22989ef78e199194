source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set output $::env(XC_VIEWS)
set database $::env(RESULTS_DIR)/6_final.odb
set view $::env(XC_VIEW)
set corner [expr {$view eq "liberty" ? $::env(XC_CORNER) : "ss"}]

# LIBRARIES OF ONE CORNER
# The top reads its partition through the partition's Liberty view of the same
# corner and revision.
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
source $::env(PLATFORM_TCL)
foreach library $::env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(XC_PARTITION_VIEWS)]} {
  read_liberty $::env(XC_PARTITION_VIEWS)/xc_port_$corner.lib
}
read_db $database
source $::env(XC_ROOT)/flow/spef.tcl

switch $view {
  physical {
    write_verilog -remove_cells [find_physical_only_masters] $output/$design.v
    write_abstract_lef -bloat_occupied_layers $output/$design.lef

    # PARASITICS
    # The kit has one set of extraction rules, so the three corners' SPEF files
    # come from one extraction.
    set rules $::env(RCX_RULES)
    set source [open $rules]
    set models [regexp -all -line {^DensityModel\s} [read $source]]
    close $source
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set record [open $output/extraction.txt w]
    foreach spef_corner {ss tt ff} {
      write_spef $output/${design}_$spef_corner.spef
      puts $record "$spef_corner $rules model 0 of $models"
    }
    close $record
  }

  liberty {
    # CONSTRAINTS WITHOUT DRIVERS
    # write_timing_model folds an input's driving cell into every arc from that
    # input, clock included, so the view is written from a copy of the functional
    # constraints without set_driving_cell.
    set source [open $::env(SDC_FILE)]
    set constraints [split [read $source] "\n"]
    close $source
    set filtered [file join $::env(OBJECTS_DIR) views_[file tail $::env(SDC_FILE)]]
    set copy [open $filtered w]
    puts $copy [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}] "\n"]
    close $copy

    # The scan controls stay free, as in the flow, so the view keeps the scan arcs.
    set ::clock_tree_built 1
    read_sdc $filtered
    xc_read_spef $output/${design}_$corner.spef

    # The chip adds its own latency up to the clock pin.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
  }

  constraints {
    # The constraints as sign-off reads them: scan controls held in func mode.
    set mode $::env(XC_MODE)
    unset -nocomplain ::env(XC_FLOW) ::env(XC_ABSTRACT)
    set ::clock_tree_built 1
    read_sdc $::env(XC_ROOT)/constraints/$design.$mode.sdc
    xc_read_spef $output/${design}_$corner.spef
    write_sdc -no_timestamp $output/${design}_$mode.sdc
  }

  default {
    error "unknown view $view"
  }
}
