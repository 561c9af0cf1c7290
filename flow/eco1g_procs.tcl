# PCC 1.0 GHz timing ECO, procedures of its sessions

# Print a line and add it to the round's report, the open channel in report
proc say {text} {
    global report stage
    puts "$stage: $text"
    puts $report $text
    flush stdout
    flush $report
}
