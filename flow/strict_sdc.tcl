# Constraints read so that a query which matches nothing stops the run

namespace eval strict_sdc {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
}

proc strict_sdc::wrap {} {
  variable queries
  foreach query $queries {
    rename ::$query ::strict_sdc::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_sdc::plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
}

proc strict_sdc::unwrap {} {
  variable queries
  foreach query $queries {
    rename ::$query {}
    rename ::strict_sdc::plain_$query ::$query
  }
}

proc read_sdc_strict {file} {
  strict_sdc::wrap
  set failed [catch {read_sdc $file} message options]
  strict_sdc::unwrap
  if {$failed} { return -options $options $message }
}
