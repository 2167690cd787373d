source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
set mode_sdc $::env(VIEW_SDC)
file mkdir $::env(VIEW_DIR)

# DESIGN
# Every corner is loaded, so that each budget's reference register is the one
# nearest its clock's mean arrival at all of them.
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)
set view_spef $::env(RESULTS_DIR)/$stage.spef
if { [env_var_exists_and_non_empty VIEW_SPEF] } {
  set view_spef $::env(VIEW_SPEF)
}
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $view_spef
}
read_sdc $mode_sdc

# STANDALONE COPY
# Chip integration reads the constraints without the sign-off helper, so its
# lines are replaced by the reference pins and figures that it gives here.
set source_file [open $mode_sdc]
set lines [split [string trimright [read $source_file] "\n"] "\n"]
close $source_file
set copy [open $::env(VIEW_DIR)/[file tail $mode_sdc] w]
set resolved 0
foreach line $lines {
  if { [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line] } {
    puts $copy "# Port budgets count from the clock pin of the register nearest each clock's"
    puts $copy "# mean arrival at the corners $::env(CORNERS), in the layout of $stage."
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock] } {
    lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
    if { $pin_option ne "-reference_pin" } {
      error "sdc: $clock has no reference register in $stage"
    }
    set pin_name [get_full_name $pin]
    if { [get_full_name [get_pins $pin_name]] ne $pin_name } {
      error "sdc: $pin_name does not name its own pin"
    }
    set means {}
    foreach scene $::env(CORNERS) {
      lappend means "$scene [format %.1f [mean_clock_arrival $clock $scene]]"
    }
    puts $copy "# $clock mean arrival (ps): [join $means {, }]"
    puts $copy "set $name \[list -clock $clock_name -reference_pin \[get_pins {$pin_name}\]\]"
    incr resolved
    continue
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line] } {
    error "sdc: cannot resolve the helper in: $line"
  }
  puts $copy $line
}
close $copy
puts "sdc: [file tail $mode_sdc] written with $resolved reference pins"
