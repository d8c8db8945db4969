# The reader of flow/view_constraints.tcl on small Liberty texts: it must
# find every setup and hold table of an input pin, skip the clock pin's own
# arcs, and stop on a table or an arc that it does not read, so that no arc
# keeps the model writer's figures unseen. Run with tclsh from the project's
# root; exits 1 on the first case that goes wrong.

source flow/view_constraints.tcl

set library {library (case) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,20");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,10");
  }
%s
}}
set clock_pin {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("10,11");
        }
      }
    }
}
proc data_pin {type table} {
  return "
    pin(\"d\") {
      direction : input;
      timing() {
        related_pin : \"clk\";
        timing_type : $type;
        $table
        fall_constraint(template_1) {
 values(\"5,6\",\\
 \"7,8\");
        }
      }
    }
"
}
set good_table {rise_constraint(template_1) {
 values("1,2",\
 "3,4");
        }}

set failed 0
proc expect {label pins outcome} {
  set text [format $::library $pins]
  set templates [view_constraints::templates $text]
  if {[catch {view_constraints::tables $text $templates} result]} {
    set got "refused"
  } else {
    set got "[llength $result] tables"
  }
  if {$got ne $outcome} {
    puts "FAIL view constraints reader: $label: $got, not $outcome ($result)"
    incr ::failed
  } else {
    puts "ok: $label: $got"
  }
  return $result
}

set tables [expect "a setup arc" "$clock_pin[data_pin setup_rising $good_table]" "2 tables"]
set first [lindex $tables 0]
if {[dict get $first values] ne {{1.0 2.0} {3.0 4.0}} || [dict get $first edge] ne "rise" || [dict get $first kind] ne "setup"} {
  puts "FAIL view constraints reader: the setup arc's rise table read as $first"
  incr failed
}
expect "a hold arc" "$clock_pin[data_pin hold_rising $good_table]" "2 tables"
expect "a table with its own index" \
  "$clock_pin[data_pin setup_rising [string map {"values(" "index_1(\"0,10\");\n values("} $good_table]]" refused
expect "a recovery arc" "$clock_pin[data_pin recovery_rising $good_table]" refused
expect "a table of another template" "$clock_pin[data_pin setup_rising [string map {template_1 template_2} $good_table]]" refused
expect "a table of the wrong size" "$clock_pin[data_pin setup_rising [string map {{"3,4"} {"3,4,5"}} $good_table]]" refused

if {$failed} { puts "FAIL view constraints reader: $failed cases"; exit 1 }
puts "PASS view constraints reader: 6 cases"
