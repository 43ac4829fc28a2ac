# ==============================================================================
# scan_replace.tcl : swap every flop but the divider for a scan flop
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_enable] getNet]

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavour. The divider is
# an asynchronously cleared DFFASRHQN, which has no scan twin and stays out.
set swapped 0
foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

    set name [$instance getName]
    set data  [[$instance findITerm D]   getNet]
    set clock [[$instance findITerm CLK] getNet]
    set out   [[$instance findITerm QN]  getNet]
    odb::dbInst_destroy $instance

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm CLK] connect $clock
    if {$out ne "NULL"} { [$scan_flop findITerm QN] connect $out }
    [$scan_flop findITerm SE]  connect $scan_enable_net
    incr swapped
}
puts "scan_replace: $swapped flops swapped for SDFH"
