# Time a stage script one top-level command at a time
# Usage: PROF_SCRIPT=flow/stitch.tcl BUILD_DIR=... openroad -threads 8 -exit -no_init scripts/profile/timed.tcl
# Prints a PROF line for each command that takes more than 0.3 s. A PROF line printed while the script
# captures its own output (sta::redirect_string_begin) lands in that capture, so a script that judges its
# captured output can report a failure under this wrapper that it does not report alone.
set file [open $::env(PROF_SCRIPT)]
set text [read $file]
close $file
set command ""
set line_number 0
foreach line [split $text \n] {
    incr line_number
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set start [clock milliseconds]
    uplevel #0 $command
    set elapsed [expr {[clock milliseconds] - $start}]
    if {$elapsed > 300 && [string trim $command] ne ""} {
        set shown [string range [string map {\n " "} [string trim $command]] 0 90]
        puts [format "PROF %7.1f s line %d: %s" [expr {$elapsed / 1000.0}] $line_number $shown]
    }
    set command ""
}
