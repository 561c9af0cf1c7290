# PCC 1.0 GHz timing ECO, routing of one round
source flow/config.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/eco1g_procs.tcl

set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set stage eco1g_r$round
set route_script [expr {[info exists ::env(ECO_ROUTE_SCRIPT)] ? $::env(ECO_ROUTE_SCRIPT) : "flow/eco_route_procs.tcl"}]
foreach file [list $eco_dir/${stage}_placed.odb $eco_dir/${stage}_nets.txt] {
    if {![file isfile $file]} {
        error "$stage routing: no file $file"
    }
}
set report [open $eco_dir/${stage}_report.txt a]


# Route the nets that the round took up
read_db $eco_dir/${stage}_placed.odb
set list [open $eco_dir/${stage}_nets.txt]
set nets [split [string trim [read $list]] \n]
close $list
source $route_script
set violations [eco_route_changes $nets $eco_dir/$stage.violations.rpt]
say "routing: $violations violations left"
if {$violations != 0} {
    say "stopped after routing: violations left; no database written"
    close $report
    exit 1
}
check_antennas -report_file $eco_dir/${stage}_antennas.rpt
write_db $eco_dir/$stage.odb

# Extract the routed round as the base's routed stages are extracted
extract_routed $eco_dir/$stage.spef $gate_period
say "extraction written to $eco_dir/$stage.spef"
close $report
