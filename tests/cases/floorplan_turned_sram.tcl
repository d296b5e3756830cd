# Placed database with one geometry SRAM turned by 90 degrees

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Find the first geometry SRAM by its master
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set turned $inst
        break
    }
}
if {$turned eq ""} {
    puts "case: FAIL no geometry SRAM in $::env(CASE_DB)"
    exit 1
}

# Turn it in place and keep its status
set status [$turned getPlacementStatus]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus $status
puts "case: [string map {\\ {}} [$turned getName]] turned from $orient to [$turned getOrient]"

write_db $::env(CASE_OUT)
puts "case: written to $::env(CASE_OUT)"
