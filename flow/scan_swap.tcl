# Every flop becomes its scan twin in place: same name, same nets, and the scan enable on SCE. The
# chain inputs (SCD) stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop"

# Clock gates that synthesis inferred have their test enable tied off. Each takes scan_en, as the lane gates
# do, so that shift clocks every flop behind it.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set opened 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
if {$opened} { puts "scan: $opened inferred clock gates take scan_en" }
