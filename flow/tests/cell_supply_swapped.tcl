# the first standard cell has its ground pin on VDD
foreach inst [$block getInsts] {
    if {[$inst findITerm VSS] ne "NULL" && ![[$inst getMaster] isBlock]} break
}
[$inst findITerm VSS] connect [$block findNet VDD]
