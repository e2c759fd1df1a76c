# ct_config with the reset taken off config_error, which leaves that output
# unknown after reset
lassign $argv source output
set channel [open $source]
set text [read $channel]
close $channel

set reset "    if (!rst_n) begin\n      config_error <= '0;\n    end else begin\n      config_error\[0\]"
set changed [string map [list $reset "    begin\n      config_error\[0\]"] $text]
if {$changed eq $text} {
  puts stderr "four_state_config_error: no config_error reset in $source"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $changed
close $channel
puts "four_state_config_error: $output written without the config_error reset"
