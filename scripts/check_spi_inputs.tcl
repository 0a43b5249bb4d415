set corners [list $::env(CORNER)]
set input_db $::env(DATABASE)
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1

# PARASITICS
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# SPI INPUT PATHS
# Each input must reach spi_clk registers, launched at the falling edge of spi_clk, with slack at or above zero in
# setup and hold. A miss ends in exit 1. An input without such a path, or a report that cannot be read, ends in
# exit 2.
set mode $::env(MODE)
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set status 0
foreach port {spi_mosi spi_cs_n} {
    foreach check {max min} {
        sta::redirect_string_begin
        report_checks -from [get_ports $port] -to [get_clocks spi_clk] -path_delay $check -format full -digits 3
        set text [sta::redirect_string_end]
        set launch ""
        set slack ""
        foreach line [split $text "\n"] {
            if {$launch eq "" && [regexp {clock spi_clk \((rise|fall) edge\)} $line -> edge]} {
                set launch $edge
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
                set slack $value
            }
        }
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        if {$launch eq "" || $slack eq ""} {
            puts "spi inputs: $port $mode $::env(CORNER) $name: no path to spi_clk registers"
            set status 2
            continue
        }
        set verdict ok
        if {$launch ne "fall" || $slack < 0} {
            set verdict MISS
            if {$status == 0} { set status 1 }
        }
        puts "spi inputs: $port $mode $::env(CORNER) $name: launched at the $launch edge, slack $slack ns, $verdict"
    }
}

if {$status} {
    puts "SPI INPUTS FAIL"
} else {
    puts "SPI INPUTS PASS"
}
exit $status
