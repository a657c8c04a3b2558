# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and threshold
# Both keep the state behind QN, so no inversion is added. The scan input takes the flop's own output until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive threshold]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output_net
    incr swapped
}
global_connect

# Refuse any flop left without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan_swap: $swapped flops swapped"

# Chain ends for the stitch after placement
set scan_chains {
    0 {input scan_in[0] output scan_out[0]}
    1 {input scan_in[1] output scan_out[1]}
}
