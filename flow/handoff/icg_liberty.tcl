# Run-time copies of the kit's sequential Liberty files for the hand-off
# reports, each without the condition on the clock gates' CLK to GCLK delay
# arc (their power and pulse-width conditions stay).
#
# Shift mode holds scan_enable high, and so the SE pin of every ICG. OpenSTA
# then passes no edge through the gate, as that arc's 'when' condition reads,
# and every register behind a clock gate goes untimed and out of the mean
# clock arrival that the port delays count from. The copies are written into
# the session's objects folder, are not kept, and replace the originals in
# the corner's list before read_liberty.tcl reads it. A file whose clock
# gates do not each lose exactly one condition stops the session, since the
# reports would then not time what they claim to.

proc icg_liberty_copies {} {
  set folder $::env(OBJECTS_DIR)/icg_liberty
  file mkdir $folder
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set files {}
    foreach lib_file $::env($key) {
      if {![string match *_SEQ_* [file tail $lib_file]]} {
        lappend files $lib_file
        continue
      }
      if {[file extension $lib_file] ne ".lib"} {
        error "icg_liberty: $lib_file is not a plain Liberty file"
      }
      set channel [open $lib_file]
      set text [read $channel]
      close $channel
      set gates [regexp -all {cell \(ICG[^)]*\)} $text]
      set removed [regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$gates == 0 || $removed != $gates} {
        error "icg_liberty: $lib_file has $gates clock gates and $removed clock-arc conditions"
      }
      set copy $folder/[file tail $lib_file]
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      puts "icg_liberty: $copy, $removed clock-gate arc conditions removed"
      lappend files $copy
    }
    set ::env($key) $files
  }
}
icg_liberty_copies
