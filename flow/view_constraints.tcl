# Input ports' setup and hold tables of a written timing model, taken again
# from the timer of the same session.
#
# The model writer's setup tables of the top depart from the timer's own
# figures for the same paths in two ways, seen on release 1.0.2's layout:
# - at a data slew of 0, some ports' arcs read over the timer's: axi_rvalid,
#   axi_wready and axi_awready by 8 to 13 ps, four ahb_hwdata bits by 2 to
#   4 ps, op_valid by 1.3 ps, a few more by under 1 ps. On axi_rvalid the
#   cause is shown: the writer lets the arcs of a gate's other inputs into
#   the port's arc, here a register's output meeting the port at an AND
#   (scripts/view_side_arcs.tcl);
# - its setup figures grow less with the data slew at the pin than the
#   timer's, where a long wire runs from the pin to the first cell: at
#   scan_in[23] (32 fF of wire) 15 ps less at a slew of 316 ps, so that the
#   view gave more slack than flat timing.
# Every other setup table starts within 0.05 ps of the timer's, and the hold
# tables agree to 0.33 ps at every slew. So each constraint table of each
# input port is filled here from the timer: for each of the table's clock and
# data slews, the worst path from the port to the registers of the arc's
# clock, launched at time 0 of that clock, without clock uncertainty and with
# the session's derating, as the model writer counts them. A setup figure is
# the clock's period less the worst setup slack, a hold figure the negative
# of the worst hold slack. Every data input stands at its table's slew at
# once, as the writer's own figures at a slew of 0 assume. The model's output
# arcs and all else are left as written.
#
# The session's input delays, uncertainty and input slews are changed here,
# so this runs after the model is written and nothing is timed after it.

namespace eval view_constraints {
  # Liberty group bodies: from the opening brace at index $open to its match
  proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set at $open} {$at < $length} {incr at} {
      set char [string index $text $at]
      if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} { return $at }
      }
    }
    error "view constraints: unbalanced group from character $open"
  }

  proc numbers {list} {
    lmap value [split $list ,] { expr {double([string trim $value])} }
  }

  # {name {index_1 {...} index_2 {...}}} of the constraint templates
  proc templates {text} {
    set found {}
    foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
      # Two-dimensional tables of clock slew by data slew only
      if {![regexp {variable_1\s*:\s*related_pin_transition\s*;} $body]} continue
      if {![regexp {variable_2\s*:\s*constrained_pin_transition\s*;} $body]} continue
      if {![regexp {index_1\("([^"]*)"\)} $body -> index_1] || ![regexp {index_2\("([^"]*)"\)} $body -> index_2]} {
        error "view constraints: template $name has no index"
      }
      dict set found $name [dict create index_1 [numbers $index_1] index_2 [numbers $index_2]]
    }
    return $found
  }

  # Every setup and hold table of an input pin: a list of dicts with the
  # pin, its clock, kind (setup or hold), data edge, template, the values'
  # first and last character, and the index lists
  proc tables {text templates} {
    set found {}
    foreach pin_match [regexp -all -indices -inline {pin\("[^"]+"\)\s*\{} $text] {
      lassign $pin_match start open_end
      regexp {pin\("([^"]+)"\)} [string range $text $start $open_end] -> pin
      set close [group_end $text $open_end]
      set body_start [expr {$open_end + 1}]
      set body [string range $text $body_start [expr {$close - 1}]]
      if {![regexp {^\s*direction\s*:\s*input\s*;} $body]} continue
      foreach timing_match [regexp -all -indices -inline {timing\(\)\s*\{} $body] {
        lassign $timing_match timing_start timing_open
        set timing_close [group_end $body $timing_open]
        set timing [string range $body $timing_open $timing_close]
        if {![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} { error "view constraints: $pin has an arc without a type" }
        # The clock pins' own checks and latencies stay as written; any other
        # kind of arc is not handled here.
        if {$type in {min_pulse_width minimum_period max_clock_tree_path min_clock_tree_path}} continue
        if {$type ni {setup_rising hold_rising}} { error "view constraints: $pin has a $type arc, which is not handled" }
        set kind [dict get {setup_rising setup hold_rising hold} $type]
        if {![regexp {related_pin\s*:\s*"(\w+)"} $timing -> clock]} { error "view constraints: $pin has an arc without a related pin" }
        set matches [regexp -all -indices -inline {(rise|fall)_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\)\s*;} $timing]
        # Every constraint table of the arc must be read here, or the arc
        # would keep the writer's figures unseen.
        if {[llength $matches] == 0 || [llength $matches] / 4 != [regexp -all {_constraint\(} $timing]} {
          error "view constraints: the $kind arc of $pin to $clock has a table in a form not read here"
        }
        foreach {whole edge_at template_at values_at} $matches {
          set edge [string range $timing {*}$edge_at]
          set template [string range $timing {*}$template_at]
          if {![dict exists $templates $template]} { error "view constraints: $pin uses template $template, which is not a constraint template" }
          set offset [expr {$body_start + $timing_open}]
          set rows [regexp -all -inline {"([^"]*)"} [string range $timing {*}$values_at]]
          set values [lmap {match row} $rows { numbers $row }]
          set index_1 [dict get $templates $template index_1]
          set index_2 [dict get $templates $template index_2]
          set lengths [lsort -unique [lmap row $values { llength $row }]]
          if {[llength $values] != [llength $index_1] || $lengths ne [llength $index_2]} {
            error "view constraints: the $kind $edge table of $pin does not match template $template"
          }
          lappend found [dict create pin $pin clock $clock kind $kind edge $edge index_1 $index_1 index_2 $index_2 \
            values $values first [expr {$offset + [lindex $values_at 0]}] last [expr {$offset + [lindex $values_at 1]}]]
        }
      }
    }
    return $found
  }

  proc worst {pin clock kind edge} {
    set delay [dict get {setup max hold min} $kind]
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "view constraints: the timer has no $kind path from $pin ($edge) to $clock" }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    if {$kind eq "setup"} {
      return [expr {[get_property [get_clocks $clock] period] - $slack}]
    }
    return [expr {-$slack}]
  }

  proc format_values {values} {
    set rows [lmap row $values { format {"%s"} [join [lmap value $row { format %.2f $value }] ,] }]
    return [join $rows ",\\\n "]
  }

  # Rewrites the input ports' constraint tables of the model in $file. The
  # ports in $keep keep the model writer's tables (their paths carry an
  # exception that a Liberty arc can't hold).
  proc rewrite {file keep} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set tables [tables $text [templates $text]]
    if {![llength $tables]} { error "view constraints: no input constraint tables in $file" }
    set written [lsort -unique [lmap table $tables { dict get $table pin }]]
    foreach port $keep {
      if {$port ni $written} { error "view constraints: $port, to be kept, has no constraint table in $file" }
    }
    set tables [lmap table $tables { expr {[dict get $table pin] in $keep ? [continue] : $table} }]

    set_clock_uncertainty 0 [all_clocks]
    set pins [lsort -unique [lmap table $tables { dict get $table pin }]]
    set clocks [lsort -unique [lmap table $tables { dict get $table clock }]]
    set figures {}
    foreach clock $clocks {
      # Each port launched at time 0 of this clock only
      foreach pin $pins {
        unset_input_delay [get_ports $pin]
        set_input_delay 0 -clock $clock [get_ports $pin]
      }
      set own [lmap table $tables { expr {[dict get $table clock] eq $clock ? $table : [continue]} }]
      set sizes [lsort -unique [lmap table $own { llength [dict get $table index_1] }]]
      if {[llength $sizes] != 1} { error "view constraints: $clock's tables have clock indices of different lengths" }
      set data_sizes [lsort -unique [lmap table $own { llength [dict get $table index_2] }]]
      if {[llength $data_sizes] != 1} { error "view constraints: $clock's tables have data indices of different lengths" }
      set source [get_property [get_clocks $clock] sources]
      for {set row 0} {$row < $sizes} {incr row} {
        set clock_slews [lsort -unique -real [lmap table $own { lindex [dict get $table index_1] $row }]]
        if {[llength $clock_slews] != 1} { error "view constraints: $clock's tables differ in clock slew $row: $clock_slews" }
        set_input_transition [lindex $clock_slews 0] $source
        for {set column 0} {$column < $data_sizes} {incr column} {
          # Every port at its own table's data slew of this column
          set slews {}
          foreach table $own {
            set pin [dict get $table pin]
            set slew [lindex [dict get $table index_2] $column]
            if {[dict exists $slews $pin] && [dict get $slews $pin] != $slew} {
              error "view constraints: $pin's tables differ in data slew $column"
            }
            dict set slews $pin $slew
          }
          dict for {pin slew} $slews { set_input_transition $slew [get_ports $pin] }
          foreach table $own {
            set key [lmap name {pin clock kind edge} { dict get $table $name }]
            dict set figures [join $key] $row $column [worst {*}$key]
          }
        }
      }
      set_input_transition 0 $source
    }

    # New text, from the last table back so that earlier offsets hold
    set largest {}
    set moved 0
    set count 0
    foreach table [lsort -decreasing -command {apply {{a b} {
        expr {[dict get $a first] - [dict get $b first]}}}} $tables] {
      dict with table {
        set key "$pin $clock $kind $edge"
        set new {}
        for {set row 0} {$row < [llength $values]} {incr row} {
          set new_row {}
          for {set column 0} {$column < [llength [lindex $values $row]]} {incr column} {
            lappend new_row [dict get $figures $key $row $column]
          }
          lappend new $new_row
        }
        set change 0.0
        foreach old_row $values new_row $new {
          foreach old_value $old_row new_value $new_row {
            set step [expr {$new_value - $old_value}]
            if {abs($step) > 0.01} { incr moved }
            if {abs($step) > abs($change)} { set change $step }
          }
        }
        lappend largest [list $change $key]
        set text [string replace $text $first $last [format_values $new]]
        incr count
      }
    }
    # Said in the file, after its first line
    set note "/* The input ports' setup and hold tables were filled from the static timer by flow/view_constraints.tcl"
    append note [expr {[llength $keep] ? "; [join $keep {, }] kept the model writer's. */" : ". */"}]
    set break [string first \n $text]
    set text [string replace $text $break $break "\n$note\n"]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel

    puts [format "view constraints: %d tables of %d ports filled from the timer, %d values moved by more than 0.01 ps" \
      $count [llength $pins] $moved]
    foreach entry [lsort -real -decreasing -index 0 [lmap entry $largest { list [expr {abs([lindex $entry 0])}] {*}$entry }]] {
      lassign $entry size change key
      if {$size <= 0.5} break
      puts [format "view constraints: %s moved by up to %+.2f ps" $key $change]
    }
    foreach port $keep { puts "view constraints: $port keeps the model writer's tables" }
  }
}
