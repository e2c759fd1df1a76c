lassign $argv output cell_list
set libraries [lrange $argv 2 end]
if {$output eq "" || $cell_list eq "" || ![llength $libraries]} {
  puts stderr "usage: liberty_models.tcl OUTPUT CELL_LIST LIBERTY..."
  exit 2
}

proc fail {message} {
  puts "liberty_models FAIL: $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "can't read $file"
  }
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Liberty boolean syntax to Verilog
proc expression {text} {
  set text [string trim $text]
  if {![regexp {^[A-Za-z0-9_ !*+^&|()]+$} $text]} {
    fail "unsupported function \"$text\""
  }
  if {$text eq "0" || $text eq "1"} {
    return "1'b$text"
  }
  return [string map {! ~ * & + |} $text]
}

proc attribute {text name} {
  if {[regexp "(?:^|\[\\s;\])$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

# cells wanted, one a line
set wanted [dict create]
foreach line [split [read_text $cell_list] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set wanted $name 1
  }
}
puts "liberty_models: [dict size $wanted] cells wanted from [llength $libraries] libraries"

# cell texts, each from its header to the next cell's
set texts [dict create]
foreach library $libraries {
  set text [read_text $library]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  lappend starts [list [string length $text] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set from [lindex $starts $index 0]
    set to [expr {[lindex $starts $index+1 0] - 1}]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} [string range $text $from [expr {$from + 200}]] -> name
    if {[dict exists $wanted $name] && ![dict exists $texts $name]} {
      dict set texts $name [string range $text $from $to]
    }
  }
}

proc model {name text} {
  # groups in order: pins, ff, latch, statetable
  set marks [regexp -all -indices -inline {\n\s*(?:pin|ff|latch|statetable)\s*\([^)]*\)} $text]
  lappend marks [list [string length $text] 0]
  set header [string range $text 0 [lindex $marks 0 0]]
  set inputs {}
  set outputs {}
  set functions [dict create]
  set storage {}
  set gate_pins [dict create]
  for {set index 0} {$index < [llength $marks] - 1} {incr index} {
    set from [lindex $marks $index 0]
    set body [string range $text $from [expr {[lindex $marks $index+1 0] - 1}]]
    regexp {(pin|ff|latch|statetable)\s*\(([^)]*)\)} $body -> kind arguments
    if {$kind eq "pin"} {
      set pin [string trim $arguments {" }]
      set direction [attribute $body direction]
      foreach role {clock enable test} {
        if {[attribute $body clock_gate_${role}_pin] eq "true"} {
          dict set gate_pins $role $pin
        }
      }
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
        set function [attribute $body function]
        if {$function eq ""} {
          set function [attribute $body state_function]
        }
        if {$function ne ""} {
          dict set functions $pin $function
        }
      } elseif {$direction ne "internal"} {
        fail "$name: pin $pin has direction \"$direction\""
      }
    } elseif {$kind in {ff latch}} {
      lassign [split [string map {\" {}} $arguments] ,] state inverse
      lappend storage [list $kind [string trim $state] [string trim $inverse] $body]
    }
  }

  set ports [concat $outputs $inputs]
  set lines [list "module $name ([join $ports {, }]);"]
  foreach pin $inputs {
    lappend lines "  input $pin;"
  }
  foreach pin $outputs {
    lappend lines "  output $pin;"
  }

  # integrated clock gate: a latch open while the clock is low
  set gating [attribute $header clock_gating_integrated_cell]
  if {$gating ne ""} {
    if {![string match latch_posedge* $gating] || ![dict exists $gate_pins clock] || ![dict exists $gate_pins enable]} {
      fail "$name: unsupported clock gate $gating"
    }
    set clock [dict get $gate_pins clock]
    set enable [dict get $gate_pins enable]
    set test [expr {[dict exists $gate_pins test] ? [dict get $gate_pins test] : "1'b0"}]
    lappend lines "  reg IQ;"
    if {[string match *postcontrol* $gating]} {
      lappend lines "  always @(*) if (!$clock) IQ <= $enable;"
      set open "(IQ | $test)"
    } else {
      lappend lines "  always @(*) if (!$clock) IQ <= $enable | $test;"
      set open IQ
    }
    foreach pin $outputs {
      lappend lines "  assign $pin = $clock & $open;"
    }
    lappend lines "endmodule"
    return [join $lines \n]
  }

  # Flops and latches update 20 ps after their edge, so that a clock tree of
  # zero-delay buffers can't race the data in simulation.
  foreach item $storage {
    lassign $item kind state inverse body
    lappend lines "  reg $state;"
    if {$inverse ne ""} {
      lappend lines "  wire $inverse = ~$state;"
    }
    if {$kind eq "ff"} {
      set clocked [attribute $body clocked_on]
      set next [expression [attribute $body next_state]]
      set clear [attribute $body clear]
      set preset [attribute $body preset]
      if {[regexp {^!\s*([A-Za-z0-9_]+)$} $clocked -> clock_pin]} {
        set events [list "negedge $clock_pin"]
      } elseif {[regexp {^[A-Za-z0-9_]+$} $clocked]} {
        set events [list "posedge $clocked"]
      } else {
        fail "$name: unsupported clocked_on \"$clocked\""
      }
      set body_lines {}
      if {$clear ne ""} {
        lappend lines "  wire ${state}_clear = [expression $clear];"
        lappend events "posedge ${state}_clear"
        lappend body_lines "if (${state}_clear) $state <= #0.02 1'b0;"
      }
      if {$preset ne ""} {
        lappend lines "  wire ${state}_preset = [expression $preset];"
        lappend events "posedge ${state}_preset"
        set prefix [expr {[llength $body_lines] ? "else " : ""}]
        lappend body_lines "${prefix}if (${state}_preset) $state <= #0.02 1'b1;"
      }
      set prefix [expr {[llength $body_lines] ? "else " : ""}]
      lappend body_lines "$prefix$state <= #0.02 $next;"
      lappend lines "  always @([join $events { or }]) begin"
      foreach line $body_lines {
        lappend lines "    $line"
      }
      lappend lines "  end"
    } else {
      set enable [expression [attribute $body enable]]
      set data [expression [attribute $body data_in]]
      lappend lines "  always @(*) if ($enable) $state <= #0.02 $data;"
    }
  }

  foreach pin $outputs {
    if {![dict exists $functions $pin]} {
      fail "$name: output $pin has no function"
    }
    lappend lines "  assign $pin = [expression [dict get $functions $pin]];"
  }
  lappend lines "endmodule"
  return [join $lines \n]
}

set modules {}
dict for {name flag} $wanted {
  if {[dict exists $texts $name]} {
    lappend modules [model $name [dict get $texts $name]]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    # physical cells have no signal pin
    lappend modules "module $name ();\nendmodule"
  } else {
    fail "no Liberty cell $name"
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "`timescale 1ns / 1ps"
puts $channel [join $modules \n\n]
close $channel
puts "liberty_models: [llength $modules] models written to $output"
