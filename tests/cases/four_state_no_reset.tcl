# port_tx_cdc with the reset taken off its write pointer, which leaves the
# TX lanes unknown after reset
lassign $argv source output
set channel [open $source]
set text [read $channel]
close $channel

set reset "    if (core_reset) begin\n      write_pointer <= '0;\n      write_gray    <= '0;\n    end else if (push) begin"
set changed [string map [list $reset "    if (push) begin"] $text]
if {$changed eq $text} {
  puts stderr "four_state_no_reset: no write pointer reset in $source"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $changed
close $channel
puts "four_state_no_reset: $output written without the write pointer reset"
