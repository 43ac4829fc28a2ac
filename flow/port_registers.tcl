# ==============================================================================
# port_registers.tcl : the registers that the ports reach, for the clock passes
# ==============================================================================

# Sourced by clock_balance.tcl (tree stage) and eco_clock.tcl (repair after
# routing). The registers are found by walking the netlist from each port
# through combinational cells, up to ten levels, in either direction. The
# timer's fan-in search crashed on the tree-stage database after the chains
# were inserted.
proc port_registers {} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in {core_clk hclk test_clk test_mode scan_enable core_rst_n hresetn} ||
            [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen [dict create]
        for {set level 0} {$level < 10 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward == [$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[dict exists $seen $inst] || [$master isBlock]} {
                        continue
                    }
                    dict set seen $inst 1
                    if {[$master isSequential]} {
                        dict set registers $inst 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" &&
                            ![[$other getNet] isSpecial]} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $registers]
}
