# Where the top's slow view departs from the timer on one input port: the
# setup arc that the model writer gives the port, against the timer's own
# figure for the same paths (period less the worst slack), first as built
# and then with the side inputs' arcs turned off in every gate of the worst
# path (the arcs from the gate's other inputs to the output that the path
# takes). The session carries no derating and no uncertainty, and the port
# is at time 0 of its clock, so the two figures should agree. A probe, not a
# check: it prints figures and judges nothing.
#
# Environment: FINAL (the top's database), SPEF (the slow corner's
# extraction), LIBS_SS, PARTITION_LIB (the partition's slow view), PORT,
# OUT (a folder for the two models).

foreach name {FINAL SPEF LIBS_SS PARTITION_LIB PORT OUT} {
  if {![info exists ::env($name)]} { error "side arcs: no $name given" }
}
set port $::env(PORT)
file mkdir $::env(OUT)

read_db $::env(FINAL)
define_corners slow
foreach lib $::env(LIBS_SS) { read_liberty -corner slow $lib }
read_liberty -corner slow $::env(PARTITION_LIB)
read_spef $::env(SPEF)
# The clocks as the top's constraints define them
set sdc_file [lindex $::env(TOP_SDC) 0]
set sdc [open $sdc_file]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*create_clock\s} $line] || [regexp {^\s*source\s+\S*/period\.sdc\s*$} $line]} { eval $line }
}
close $sdc
if {[llength [all_clocks]] == 0} { error "side arcs: no clock in $sdc_file" }
set period [get_property [get_clocks clk] period]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports $port]

proc worst_path {edge} {
  set paths [find_timing_paths -${edge}_from [get_ports $::port] -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "side arcs: no $edge path from $::port" }
  lindex $paths 0
}

# The timer's setup arc of the port for each data edge
proc timer_arcs {} {
  lmap edge {rise fall} { expr {$::period - [get_property [worst_path $edge] slack]} }
}

# The model's setup arc of the port at zero slews, for each data edge
proc model_arcs {file} {
  write_timing_model -library_name side_arcs -cell_name simd_array $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin [string first "pin(\"$::port\")" $text]
  if {$pin < 0} { error "side arcs: no pin $::port in $file" }
  # The search stays inside the port's own pin group and its setup arc's
  # timing group, so that another pin's arc is never taken for it.
  set pin_end [string first "pin(" $text [expr {$pin + 1}]]
  set pin_text [string range $text $pin [expr {$pin_end < 0 ? "end" : $pin_end - 1}]]
  set setup [string first setup_rising $pin_text]
  if {$setup < 0} { error "side arcs: no setup arc on $::port in $file" }
  set setup_end [string first "timing()" $pin_text $setup]
  set arc_text [string range $pin_text $setup [expr {$setup_end < 0 ? "end" : $setup_end - 1}]]
  lmap table {rise_constraint fall_constraint} {
    set pattern [string map [list @table $table] {@table\(\w+\)\s*\{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $arc_text -> value]} {
      error "side arcs: no $table in the setup arc of $::port in $file"
    }
    set value
  }
}

proc show {label file} {
  lassign [timer_arcs] timer_rise timer_fall
  lassign [model_arcs $file] model_rise model_fall
  puts [format "side arcs: %s: rise timer %.2f model %.2f (%+.2f), fall timer %.2f model %.2f (%+.2f) ps" $label \
    $timer_rise $model_rise [expr {$model_rise - $timer_rise}] $timer_fall $model_fall [expr {$model_fall - $timer_fall}]]
}

show "as built" $::env(OUT)/as_built.lib

# Side inputs of the gates on both edges' worst paths
set disabled 0
foreach edge {rise fall} {
  set pins [lmap point [get_property [worst_path $edge] points] { get_property $point pin }]
  foreach from $pins to [lrange $pins 1 end] {
    if {$to eq ""} continue
    if {[get_property $from direction] ne "input" || [get_property $to direction] ne "output"} continue
    set cell [get_cells -of_objects $from]
    if {$cell ne [get_cells -of_objects $to]} continue
    foreach side [get_pins -of_objects $cell -filter "direction == input"] {
      if {$side eq $from} continue
      set_disable_timing -from [get_property $side lib_pin_name] -to [get_property $to lib_pin_name] $cell
      puts "side arcs: off [get_full_name $side] -> [get_full_name $to]"
      incr disabled
    }
  }
}
if {!$disabled} { error "side arcs: no gate with a side input on the worst paths of $port" }
show "side inputs off" $::env(OUT)/side_inputs_off.lib
