# The top's Liberty views against flat timing of the same port paths: SIDE=flat
# writes the slacks of the netlists, SIDE=view times the views and compares.

source flow/simd_array/flat_design.tcl

set side $::env(SIDE)
set corners $::env(CORNERS)

# One port of each interface and direction, with its clock, and the scan
# input with the longest wire from its pin (32 fF), on which a setup table's
# data slew counts most
set ports {
  op_valid clk
  op_data[0] clk
  axi_rvalid clk
  ahb_hwdata[0] hclk
  scan_in[23] clk
  op_ready clk
  res_valid clk
  axi_wdata[0] clk
  ahb_hrdata[0] hclk
}

# The lines of the top's constraints that begin with one of $commands, run
# here: the clocks, their uncertainty and the derating, as sign-off reads them.
# A grade's period file, which the clocks read, is sourced too.
proc top_sdc_lines {commands} {
  set sdc [lindex $::env(TOP_SDC) 0]
  set file [open $sdc]
  set ran {}
  foreach line [split [read $file] \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in $commands || ($command eq "source" && [string match */period.sdc [lindex $line 1]])} {
      uplevel #0 $line
      dict incr ran $command
    }
  }
  close $file
  foreach command $commands {
    if {![dict exists $ran $command]} { error "liberty arcs: no $command in $sdc" }
  }
}

# The views' own constraints, less the port budgets and drivers: propagated
# clocks, each port at time 0 of its clock, and sign-off's derating, which
# the level above puts on the views' delays as on any cell's
proc constrain_ports {ports} {
  top_sdc_lines {create_clock set_clock_uncertainty set_timing_derate}
  set_propagated_clock [all_clocks]
  foreach {port clock} $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load 10 [get_ports $port]
    }
  }
}

# Worst slack of the port's paths, or "none" if no path was timed
proc port_slack {port corner delay} {
  set direction [get_property [get_ports $port] direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $through [get_ports $port] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} { return none }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Input ports are timed at two slews at their pins, so that the views'
# tables are read at their first data slew and inside the table; outputs at
# the one.
set input_slews {0 160}

proc measure {ports corners} {
  set slacks {}
  foreach slew $::input_slews {
    set inputs [lmap {port clock} $ports {
      expr {[get_property [get_ports $port] direction] eq "input" ? $port : [continue]}
    }]
    set_input_transition $slew [get_ports $inputs]
    foreach {port clock} $ports {
      if {$port ni $inputs && $slew != [lindex $::input_slews 0]} continue
      foreach corner $corners {
        foreach delay {max min} {
          dict set slacks "$port $corner $delay $slew" [port_slack $port $corner $delay]
        }
      }
    }
  }
  return $slacks
}

if {$side eq "flat"} {
  read_flat_design $::env(TOP_RUN) $::env(PARTITION_RUN) $corners
  constrain_ports $ports
  read_flat_parasitics $::env(TOP_RUN) $::env(PARTITION_RUN) $corners
  set out [open $::env(OUT) w]
  dict for {key slack} [measure $ports $corners] { puts $out "$key $slack" }
  close $out
  puts "liberty arcs: flat slacks written to $::env(OUT)"
  exit 0
}

# View side: the abstract and each corner's view, under a wrapper with the
# final netlist's ports
foreach lef [list $::env(TECH_LEF) $::env(ABSTRACT)] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner [dict get $::env(VIEWS) $corner] }

set netlist [open $::env(NETLIST)]
set header ""
while {[gets $netlist line] >= 0 && ![regexp {^\s*\S+\s+\S+\s*\(\s*$} $line] && ![string match *endmodule* $line]} {
  append header $line \n
}
close $netlist
set declarations [regexp -all -inline {\m(input|output)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $header]
if {[llength $declarations] == 0} { error "liberty arcs: no ports found in $::env(NETLIST)" }
set names {}
set body ""
foreach {match direction range name} $declarations {
  lappend names $name
  append body "  $direction $range $name;\n"
}
set wrapper [file rootname $::env(OUT)]_wrapper.v
set file [open $wrapper w]
puts $file "module liberty_arcs ([join $names {, }]);"
puts -nonewline $file $body
puts $file "  simd_array view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design liberty_arcs

constrain_ports $ports
set view [measure $ports $corners]

set flat {}
set file [open $::env(FLAT)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} { error "liberty arcs: unreadable line in $::env(FLAT): $line" }
  dict set flat [join [lrange $line 0 3]] [lindex $line 4]
}
close $file

set tolerance $::env(TOLERANCE)
set failed 0
set out [open $::env(OUT) w]
puts $out "port corner delay slew_ps flat_ps view_ps difference_ps"
dict for {key slack} $view {
  set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  if {$slack eq "none" || $reference eq "none"} {
    puts $out "$key $reference $slack -"
    puts "FAIL liberty arcs: $key not timed (flat $reference, view $slack)"
    incr failed
    continue
  }
  set difference [expr {$slack - $reference}]
  puts $out [format "%s %.2f %.2f %+.2f" $key $reference $slack $difference]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL liberty arcs: %s view %.2f ps, flat %.2f ps, %+.2f ps apart" $key $slack $reference $difference]
    incr failed
  }
}
close $out
set worst [tcl::mathfunc::max 0 {*}[lmap {key slack} $view {
  if {$slack eq "none" || ![dict exists $flat $key] || [dict get $flat $key] eq "none"} continue
  expr {abs($slack - [dict get $flat $key])}
}]]
if {$failed} {
  puts "FAIL liberty arcs: $failed of [dict size $view] slacks off by more than $tolerance ps or not timed"
  exit 1
}
puts [format "PASS liberty arcs: %d slacks within %s ps of flat timing, the largest difference %.2f ps" [dict size $view] $tolerance $worst]
