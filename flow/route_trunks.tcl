# Trunk rule at the default width
# Double-width trunks left Rect Only markers on M4 to M6 where they meet vias, which the router cleared
# slowly (1,142 on M4 after its first pass, 246 after its sixth). Trunks keep double spacing only.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
        $layer_rule setWidth [$layer getWidth]
    }
}
