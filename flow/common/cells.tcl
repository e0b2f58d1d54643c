# Standard cells of a level, for the threshold-voltage and hold-buffer shares

# Counts and areas in um2 as a dict: cells, area_um2, hold_cells, hold_area_um2, and the cells of each threshold
# voltage (L, R, SL). Every standard cell counts, tie and spare cells included, but fill, decap and tap cells only
# pad the rows and are left out, as are the tiles at the top. A hold buffer is a delay cell (HB1 to HB4), whatever
# placed it, or any cell that hold repair inserted under its own name (hold*). The top's port buffers and the tile's
# feedthrough outputs are delay cells too, so they count.
proc level_cells {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set square [expr {double($dbu) * $dbu}]
    set census [dict create cells 0 area_um2 0.0 hold_cells 0 hold_area_um2 0.0 L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        set name [$master getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
            error "no threshold voltage in the cell name $name"
        }
        set size [expr {[$master getWidth] * [$master getHeight] / $square}]
        dict incr census cells
        dict incr census $flavor
        dict set census area_um2 [expr {[dict get $census area_um2] + $size}]
        if {[string match HB* $name] || [string match hold* [string map {\\ {}} [$inst getName]]]} {
            dict incr census hold_cells
            dict set census hold_area_um2 [expr {[dict get $census hold_area_um2] + $size}]
        }
    }
    return $census
}
