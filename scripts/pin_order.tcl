# ============================================================================
# pin_order.tcl   Pin sides and order of a routed level
# ============================================================================
# Environment: PIN_LAYOUT (database), PIN_FILE (output).

read_db $::env(PIN_LAYOUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Each pin goes to the die edge nearest its first shape. North and south
# run west to east, west and east run north to south.
set rows {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "pin order: [$bterm getName] has no shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set gaps [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set edge north
    set nearest [dict get $gaps north]
    dict for {side gap} $gaps {
        if {$gap < $nearest} {
            set edge $side
            set nearest $gap
        }
    }
    set key [expr {$edge in {north south} ? $x : -$y}]
    lappend rows [list $edge $key [$bterm getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set out [open $::env(PIN_FILE) w]
puts $out [format "# %-6s %6s  %-24s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side key name layer x y
        puts $out [format "%-8s %6d  %-24s %-5s %10.3f %10.3f" $side $order $name $layer $x $y]
        incr order
    }
}
close $out
puts "pin order: [llength $rows] pins written to $::env(PIN_FILE)"
