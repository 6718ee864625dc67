# seq_abort loses its output budget in whichever mode reads this file.
foreach clock {clk_core clk_scan} {
    if {[llength [get_clocks -quiet $clock]]} {
        unset_output_delay -clock [get_clocks $clock] [get_ports seq_abort]
    }
}
